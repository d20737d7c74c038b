Release 2.1: RANGE registers and repaired sample ports, new layout
===================================================================

Release 2.1 is release 2.0's chip with REVISION, RANGE and RANGE_IRQ_ENABLE
(release_2_1/rtl.patch) and a repair of three defects of the sample ports
(release_2_1/ports.patch), laid out anew by release 2.0's flow on the
patched RTL (run R1), then finished by a clock ECO on run R1's routed
database (run R2). Release 2.0's RTL and scripts are unchanged. Everything
below ran on this machine (15 cores, 47 GB), in one build folder: on
2026-12-29 at commit a9d72f5 for run R1's layout and at the later commits of
that day for the tests and run R1's sign-off, and on 2026-12-30 at commit
7ff9abd for run R2 and its sign-off.

The defects and their repair
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - defect
     - cause
     - repair
   * - After 4m dropped entries, the next frame takes the prediction made for an entry four frames older, so its output is wrong and it is not marked late.
     - ``out_port`` keeps a prediction when its count of written entries is 1 and the two-bit tag matches; dropped entries move neither.
     - A register ``latest_written`` notes whether the latest entry pushed was written or dropped, and a prediction is kept only when it is set. It clears with the count.
   * - A RESET bit 0 reset can release the frame FIFO's write side and the prediction FIFO's read side one ``sclk`` edge apart; the count then takes an entry that the FIFO did not keep, and every later frame is late.
     - ``cdc_fifo`` gave each side its own reset synchronizer, and the count was cleared from the prediction FIFO's side alone.
     - ``cdc_fifo`` takes its side resets as inputs. One synchronizer on ``sclk`` resets both FIFOs' SCLK sides and the count, and one on ``clk`` both CLK sides.
   * - A RESET bit 1 reset clears ``out_valid``, ``out_frame`` and ``out_data`` at a ``clk`` edge between ``sclk`` edges, and unreset registers of ``out_port`` sample logic that clears in mid-cycle.
     - The CLK registers ``reset_sclk_request`` and ``reset_fifo_request`` cleared the SCLK-side reset synchronizers asynchronously.
     - Each request passes a two-flop ``sclk`` synchronizer first, so every SCLK-side reset starts just after an ``sclk`` edge. The FIFO reset acknowledge is a register one edge behind the FIFO request's synchronizer.

The SCLK sides and the ports now enter reset after the second ``sclk`` edge
after the request and leave it at the seventh, two edges later than before
(tests/reset_phase/README.rst gives the measured schedule, and the
Interface page, section Frame entries during a FIFO reset, the table).

Tests before and after the repair
---------------------------------

Each test ran on the RTL before the repair (rtl/ with release_2_1/rtl.patch
alone) and after it (build/r21/rtl). Each also has a ``[[fault]]`` entry in
signoff/sic_chip_r21.toml that puts its defect back into the repaired RTL,
and the sign-off faults check saw each fail.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - test
     - before the repair
     - after the repair
     - fault
   * - case ``drop_burst`` in the bench (nine frames 36 to 50 cycles apart, entries 5 to 8 dropped, then frames at the normal rate), reference model with the repaired rule
     - ``BENCH FAIL: output frame 16 mismatch``: burst frame 9 leaves as d[9] minus pass set 4's prediction
     - passes, frame 9 late with output d and a zero step, the three later frames cancelled by 16 to 29 dB
     - ``stale_prediction.patch``, fails the bench
   * - extra bench tests/release_skew: RESET bit 0 at 20 offsets of an entry write, the first stage of an ``sclk`` reset synchronizer held one edge late
     - ``+late=1`` fails at offset -5, frames late from frame 2 on and output equal to d
     - passes, no frame late at any offset
     - ``split_fifo_reset.patch``, fails at offset -7
   * - extra bench tests/reset_phase: RESET = 0x0002 and 0x0003 with the request at each quarter of ``sclk`` and at six bytes of an output frame, ``out_*`` watched against the ``sclk`` edges
     - 16 changes between ``sclk`` edges in every run, at ENGINES 2 and 4
     - passes, no change outside the time step of a rising edge
     - ``sclk_reset_unsynchronized.patch``, fails "between sclk edges"

The entry reset bench (tests/entry_reset) takes release 2.1's table of
outcomes with ``+release_2_1``: its lost offsets start at -6 instead of -4,
since the SCLK sides leave reset two edges later. With release 2.0's table
it fails release 2.1 at offset -6 in both runs, and release 2.0 still
passes its own.

The function runs on the final configuration, ``--only
lock,design,bench,coverage,mutants,faults`` (build/signoff/r21_function) and
``--only lock,design,mutants`` (build/signoff/r21_mutants), gave::

   PASS  bench        17 of 17 items passed, 94 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  faults       6 of 6 items passed, 127 s
   PASS  mutants      2 of 2 items passed, 1511 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release

The bench's twelve runs took 44 s on a loaded machine, over the 40 s that
the command asks for, which makes gatesim and mutants slower; the case
``drop_burst`` adds 1.38 ms of chip time (3% of the bench).

The layout run R1
-----------------

Run R1 is release 2.0's flow on the patched RTL, 8 threads a stage, started
at 15:10 and ending with the GDS at 17:36, while the tests above were being
written on the same machine. Synthesis gave 52,353 logic cells (52,179 in
release 2.0) and 7,666 registers.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow
     - hold WNS, slow / fast
     - note
   * - 3_2_dplace
     - -0.980 ns
     - -0.750 / -0.315 ns
     - ideal clocks, utilization 49.3%, overflow 0
   * - 5_2_repair
     - -0.030 ns
     - +0.174 / +0.080 ns
     - global route, overflow 0
   * - 5_5_eco, pass 1
     - -0.325 to +0.046 ns
     - +0.218 / +0.056 ns
     - detailed route 74 min, 0 antenna nets
   * - 6_1_final
     - +0.035 ns
     - +0.218 / +0.057 ns
     - 0 router markers, cell area 1,183,901 um2, 51.6%

A clock report of the final layout was started with ``BACK_THREADS=4``
through make, which changed the thread setting in the stamps of the stages
after placement and redid scan, tree and repair at 4 threads before it was
stopped. Those four stages were redone at 8 threads and gave the same
figures and database sizes as run R1, and the later databases, which the
stop never reached, are run R1's. The clock reports below ran on run R1's
final database directly.

Clock reports
-------------

Run R1's final layout, extracted, slow corner, every register and SRAM clock pin of
``clk``::

   func   sinks  6415  insertion 3.084 ns (limit 3.500)  skew 0.401 ns (limit 0.600)
   func   registers 2.791 to 3.084 ns, mean 3.013; SRAM clocks 2.682 to 2.734 ns, mean 2.707, 0.306 ns ahead
   shift  sinks  7688  insertion 3.397 ns (limit 3.500)  skew 0.715 ns (limit 0.600)
   shift  registers 2.739 to 3.397 ns, mean 3.013; SRAM clocks 2.682 to 2.734 ns, mean 2.707, 0.306 ns ahead
   shift   latest u_core.u_spi_regs.write_data_hold[15]$_DFF_P_/CLK
   shift   FAIL: skew over the limit

Scan shift missed the skew target by 0.115 ns. The registers that the
test clock reaches through ``u_spi_clk_mux`` (49 registers and a lockup
latch, 3.213 to 3.397 ns) and the falling-edge register ``spi_miso``,
which hangs on a copy of that multiplexer (3.297 ns), came after every
other ``clk`` register (2.739 to 3.084 ns), while the SRAM clocks started at
2.682 ns. The tree builder feeds each multiplexer's test input from the
trunk through a spur of ``sg13g2_buf_16`` buffers, about 0.10 ns each,
whose length it sets on the placement estimate at the first clock tree;
there the same registers sat level with the others (about 3.86 ns against
3.90 ns after its last spur buffer).

The clock ECO, run R2
---------------------

Run R2 is ``release_2_1/clock_eco.tcl`` on run R1's routed and repaired
database (``5_5_eco.odb``), with release 2.0's final stage and GDS stream
after it, in build/r21/clock_eco, 8 threads a stage, at commit 7ff9abd
(``make r21-layout``). It takes ``clk_spur_spi_0_late_1`` and ``_2`` out of
the spur of ``u_spi_clk_mux`` and ``clk_spur_miso_0_0_late_5`` out of the
spur of ``spi_miso``'s multiplexer, joins each chain's buffers on either
side, and routes the two changed nets incrementally with every other wire
held (0 markers after 420 s of detailed routing, 0 antenna nets). The spurs
carry the clock only in test mode; in ``func`` the multiplexers pass
``spi_sck``. The stage's own report, on the extraction of its input and of
its output, shift mode::

   before SPI multiplexer registers 50 at 3.213 to 3.397 ns; every clk sink 2.682 to 3.397 ns
   before shift hold WNS 0.232 ns (slow) 0.057 ns (fast), setup WNS 2.358 ns (slow)
   after  SPI multiplexer registers 50 at 3.004 to 3.188 ns; every clk sink 2.682 to 3.188 ns
   after  shift hold WNS 0.234 ns (slow) 0.057 ns (fast), setup WNS 2.358 ns (slow)

The stage's first run stopped after routing on its own check of nets
without a wire, which counted the 48 port nets that meet their bond pins
without one in run R1's database too; the check now leaves out the nets
that have no wire in its input. The next trial took out the two buffers of
the first spur only. It left ``spi_miso`` latest at 3.296 ns, a skew of 0.614 ns, so the
third buffer was added to the stage; that trial's folder was deleted. The
final stage of run R2 gave setup WNS +0.035 ns (slow), hold WNS +0.218 /
+0.057 ns (slow / fast), 0 router markers and a cell area of 1,183,765 um2
(51.6%), three buffers less than run R1.

Clock reports of run R2's final layout (``make r21-clock-report``),
extracted, slow corner, every register and SRAM clock pin of ``clk``::

   func   sinks  6415  insertion 3.083 ns (limit 3.500)  skew 0.401 ns (limit 0.600)
   func   registers 2.790 to 3.083 ns, mean 3.013; SRAM clocks 2.682 to 2.734 ns, mean 2.706, 0.306 ns ahead
   shift  sinks  7688  insertion 3.188 ns (limit 3.500)  skew 0.506 ns (limit 0.600)
   shift  registers 2.740 to 3.188 ns, mean 3.011; SRAM clocks 2.682 to 2.734 ns, mean 2.706, 0.304 ns ahead
   shift   latest u_core.u_spi_regs.write_data_hold[15]$_DFF_P_/CLK

Both modes pass. The clock report's self-test failed as it must on run
R1's first tree with a skew limit of 1 ps. Both sign-off runs are below:
run R1's layout first, then run R2's, which is release 2.1's.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization
     - PASS, 51.62% (at most 60%)
   * - TopMetal2 spacing
     - PASS, closest 6.600 um
   * - unknown outputs, RTL, elaborated RTL, synthesized netlist
     - PASS, 0 unknown in 29,893 samples
   * - scan shift, final netlist
     - PASS, chains of 1,916, 1,917, 1,916 and 1,917 flops, 7,666 of 7,666 on the chains, 0 mismatches
   * - grid and pad currents
     - PASS, grid worst 31.6% of the Metal3 limit, pad junction worst 13.8% (top VDD pad, Metal4)
   * - share of each core supply pad
     - PASS, 20.9% to 28.5% (12.5% to 37.5%)

The table is run R1's. On run R2's layout all eight passed: utilization
51.62%, TopMetal2 spacing closest 6.600 um, unknown outputs 0 in 29,893
samples each, scan shift on the same chains (7,666 of 7,666 flops), grid
worst 31.5% of the Metal3 limit, pad junction worst 13.8% (top VDD pad,
Metal4), pad shares 20.9% to 28.5%. The currents and pad shares read the
sign-off run's report.json, which is written at the run's end; started
before it, they failed for want of it, and passed once it was there.

The first run of the unknown-outputs check on the netlist read the final
netlist, with its bond pads, which Icarus cannot compile, and failed; the
check reads the synthesized netlist, as release 2.0's does, and passed.

Run R1's sign-off run
---------------------

``signoff run signoff/sic_chip_r21.toml --record`` at commit 09629d8 on run
R1's layout, in the same build folder, started at 17:42 and ended with exit status 0 after
7,188 s, of which DRC took 7,083 s::

   PASS  slack        39 of 39 items passed, 177 s
   PASS  gatesim      24 of 24 items passed, 1104 s
   PASS  lvs          24 of 24 items passed, 2764 s
   PASS  drc          3 of 3 items passed, 7083 s
           note: not counted: 760 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       6 of 6 items passed, 96 s
   figures: ... power_mw=36.795 ... setup_slack_ns=0.33894 hold_slack_ns=0.080626 ...
   SIGNOFF PASS sic_chip_r21: 30 passed; not applicable: frozen, rebuilt, levels, record

The mutants check of that run caught 27 of 30 over all modules and 18 of 20
in control logic with the extra benches, and 25 of 30 and 17 of 20 with the
twelve runs alone, which is what a release counts. The survivors are the
three and two that it names (bit 3 of the Q part of the engine's rounded
increment before its shift, the history write stuck at 1 in the clear, the
step register without reset, bit 1 of the normalizer's power gain, and the
reference SRAM's enable stuck at 1). runs/signoff.csv holds the run's
figures as ``--record`` wrote them. Static IR drop was 0.14% on VDD and
0.13% on VSS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1, run R1
     - release 2.0, run S1
   * - power on the workload, typical corner
     - 36.8 mW
     - 37.2 mW
   * - worst setup / hold, every mode and corner
     - +0.339 / +0.081 ns
     - +0.287 / +0.090 ns
   * - insertion, func / shift
     - 3.084 / 3.397 ns
     - 3.146 / 3.207 ns
   * - skew, func / shift
     - 0.401 / 0.715 ns (shift over the 0.6 ns target)
     - 0.486 / 0.547 ns
   * - SRAM clocks ahead
     - 0.306 ns
     - 0.307 ns
   * - cell area, utilization
     - 1,183,901 um2, 51.6%
     - 1,188,131 um2, 51.7%
   * - logic cells at two / four engines
     - 52,353 / 92,864
     - 52,179 / 92,593

``make handoff`` then built release 2.1's package in build/handoff from run
R2's layout, with the GDS of SHA-256 29e62762... and the manifest of commit
7ff9abd. The board timing sheet (every margin positive; the ECO moved port
margins by 1 ps at most against run R1's) and the pad list were written
from the same layout.

Run R2's sign-off run
---------------------

``signoff run signoff/sic_chip_r21.toml --record`` at commit 7ff9abd on run
R2's layout, in the same build folder, started at 00:50 on 2026-12-30
while a CI dry run shared the machine for its first 41 minutes, and ended
with exit status 0 at 03:27, of which DRC took 9,250 s::

   PASS  slack        39 of 39 items passed, 250 s
   PASS  ir           2 of 2 items passed, 1466 s
   PASS  gatesim      24 of 24 items passed, 1495 s
   PASS  mutants      2 of 2 items passed, 2351 s
   PASS  lvs          24 of 24 items passed, 3218 s
   PASS  drc          3 of 3 items passed, 9250 s
           note: not counted: 760 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       6 of 6 items passed, 111 s
   figures: ... power_mw=36.741 ... setup_slack_ns=0.3389 hold_slack_ns=0.080626 ...
   SIGNOFF PASS sic_chip_r21: 30 passed; not applicable: frozen, rebuilt, levels, record

Mutants and coverage are as in run R1's run (the RTL is the same): 27 of 30
and 18 of 20 with the extra benches, 25 of 30 and 17 of 20 by the twelve
runs alone, the same survivors; lines 99.2%, branches 98.9%. Static IR drop
was 0.14% on VDD and 0.13% on VSS. ``--record`` replaced the sic_chip_r21
rows of runs/signoff.csv with this run's figures.

What was not run or not checked
-------------------------------

- The clock ECO's list of buffers is measured on run R1's database; the
  flow's tree builder still sizes the test-input spurs on the placement
  estimate.
- No uninterrupted ``make -j4 signoff`` in a clean clone has run for
  release 2.1, and no release run (``--release``).
- The reset phase bench runs one ``sclk`` phase against ``clk``, and at four
  engines only outside the command; the release skew bench holds a first
  stage one edge late at one ``clk`` phase, and judges cancellation as an
  output that differs from d. A request inside the first synchronizer
  stage's setup window, which cuts the reset one edge later, was reasoned
  and not simulated.
- The extra benches do not run on the netlists.
