Run D1: wires as sign-off reads them, and the ECO in passes
==========================================================

Run D1 is the first run of `make signoff` in a clean clone with an empty
build folder (8 threads). It carries three changes against run C3, each
found by reading run C3's and trial C4's paths and electrical reports:

- the flow extracts as sign-off does, with the kit's OpenRCX rules, the cut
  resistances of 'signoff help layout' and the wire capacitance scaled by
  1.12 at the slow and by 0.88 at the fast corner
  (flow/scripts/extract.tcl);
- every stage before the route estimates each corner's wires with the same
  capacitance scale and cut resistances (set_corner_rc in
  flow/scripts/setup.tcl), so that placement, the tree and every repair
  see the corner that sign-off judges;
- the post-route ECO runs in passes, each in a session of its own, and each
  later pass reads the extraction of the earlier one's routes.

Why the extraction changed
--------------------------

On run C3 the flow's timer read the worst setup path at +0.124 ns and
sign-off at -0.281 ns. Sign-off's parasitics check writes the reason in its
own files: it extracts with the kit's
``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, sets 20 ohm on each
cut from Via1 to Via4 (the platform's estimate has 2 ohm), and writes the
slow corner's SPEF with ``*C_UNIT 1.12 PF`` and the fast corner's with
``*C_UNIT 0.88 PF``. The flow had extracted with the platform's nominal
rules and read the same SPEF at both corners. Trial E2 below read run C4's
routed database both ways before its ECO:

.. list-table::
   :header-rows: 1

   * - extraction
     - setup WNS slow (ns)
     - setup TNS slow (ns)
   * - platform rules, nominal (run C4's ECO)
     - -0.707
     - -8.500
   * - as sign-off reads it (trial E2)
     - -1.295
     - -31.423

Both scale files are checked when they are written: a SPEF without a
``*C_UNIT 1 PF`` header line, a corner without a scale, a missing rules
file or cut layer, or a line of the platform's estimate that the parser
does not read stops the stage (each was seen to fail on a bad input).

Why the ECO runs in passes
--------------------------

Run C3's SRAM data inputs read at most 0.63 ns before the ECO and up to
3.135 ns after it. The ECO's repair splits a long net and places a buffer
on the straight Steiner estimate, and the new nets have no extraction, so
the timer takes wire load models by fanout for them::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

In run C3 and in trial E3 the new ``wire*`` buffers were ``buf_1`` cells
that drive about a millimetre to the SRAM pin, for example in trial E3::

    net28319: wire28320/X (sg13g2_buf_1, 2597, 2296) -> A_DIN[3] of engine 0's SRAM of channel 3 (1781, 2448)

Three ways to give those nets a wire estimate in the ECO's own session were
tried:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - E2
     - after the first repair, route the new nets globally and repair a second
       time on global-route parasitics
     - stopped: ``[ERROR RSZ-0074] Failed to build tree from global routes
       for pin ... found route to 1 pins, expected 2`` on the detail-routed
       database
   * - E4
     - estimate every net from placement, then read the extraction over it
     - stopped at repair: ``[ERROR EST-0104] inconsistent parasitics state``
   * - E3
     - two passes, each in its own session; the second extracts the first's
       routes
     - ran; see below

Trial E3 ran from run C4's routed database with the extraction as sign-off
reads it (4 threads), and the sign-off checks slack, electrical and clocks
were run on its final layout with a configuration that names that layout
(`signoff run ... --only slack,electrical,clocks`, not a sign-off):

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after pass 1
     - after pass 2
   * - setup WNS slow (ns)
     - -1.295
     - -0.191
     - +0.030
   * - hold WNS slow / fast (ns)
     - +0.043 / -0.008
     - +0.253 / +0.064
     - +0.258 / +0.064
   * - worst SRAM data-input slew (ns, limit 0.595)
     - not read
     - 3.20
     - 0.71
   * - cells added, nets rerouted
     -
     - 195, 243 (71,561 kept)
     - 80, 145 (71,854 kept)

On trial E3's final layout sign-off's slack check passed (setup +0.155 ns,
hold +0.081 ns) and so did its clocks check (13 of 13 items). Electrical
failed with 3 slew misses, all SRAM data inputs (worst 0.706 ns against
0.595 ns), and 18 capacitance misses at the slow corner, every one on a
long-wire buffer that the second pass added (worst wire28535/X, 388.8 fF).
Trial E3 repaired to the earlier stages' limits (240 fF, 2.0 ns), so each
pass split about 500 nets that sign-off does not count as misses.

The ECO in run D1 therefore repairs to 5% inside sign-off's own limits,
uses no buffer below buf_4 for new cells, and runs three passes. Run D1's
first ECO pass, at the router's default track reduction of 15%, stopped on
its incremental global route::

    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 0%
    Error: 5_5_eco.tcl, 327 global route overflow 2 after the repair

The changed nets now route on the full tracks, since every other wire is
already routed and counted as usage.

How run D1 was run
------------------

`make signoff` was started once in a clean clone of commit b3d72fe with an
empty build folder. It built synthesis to the detailed route and stopped in
the first ECO pass on the overflow above. The clone was then moved to
commit a04998d, which changes only the ECO script and its make rules, and
`make signoff` was started a second time in the same clone; the content
stamps of synthesis to the detailed route were unchanged, so it went on
from the ECO. The run is therefore not one command from a clean checkout.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - hold WNS slow / fast (ns)
     - other
   * - placement
     - +0.044
     - -0.750 / -0.315
     - 830 nets across a row, 56 not started by a register (run C3: 790
       and 36), utilization 49.3%
   * - repair after the tree
     - +0.049
     - +0.161 / +0.100
     - 1,071 hold cells, 259 at SRAM inputs (run C3: 895 and 265)
   * - shift repair
     - +0.408 (shift)
     - +0.103 / +0.050 (shift)
     - 671 hold cells
   * - repair at global routing
     - -3.090 before, +0.002 after
     - +0.235 / +0.080
     - 773 buffers, overflow 0, 844 diodes
   * - shift repair at global routing
     - +1.291 (shift)
     - +0.229 / +0.051 (shift)
     - 20 hold cells, overflow 0
   * - routed, extracted, before the ECO
     - -0.299 (TNS -2.026)
     - +0.164 / +0.053
     - 0 markers; antenna nets 92, 6, 2 and 0 in three rounds
   * - ECO pass 1
     - -0.407 (TNS -3.423)
     - +0.164 / +0.054
     - 98 cells added, 95 nets rerouted (72,552 kept), route 312 s
   * - ECO pass 2
     - -0.003
     - +0.164 / +0.052
     - 7 cells added, 15 nets rerouted, route 297 s
   * - ECO pass 3 and final
     - +0.004
     - +0.164 / +0.052
     - 2 cells added, 4 nets rerouted; cell area 1,172,563 um2,
       utilization 51.5%

These are the flow's own figures, on its extraction as sign-off reads it,
with the scan paths left out as in the repair stages. The first pass made
setup worse (-0.299 ns to -0.407 ns): its new nets were timed with wire
load models, and the second pass, which extracted them, repaired it.
Synthesis to the detailed route took 79 minutes at 8 threads (the detailed
route alone 60), the three ECO passes 46, the final database and GDS 7, the
views and the board timing sheet 2 at `make -j4`, and the sign-off run 106
(DRC 6,646 s, LVS 2,575 s, in parallel with the other checks).

Sign-off
--------

The sign-off run in the clone (`signoff run signoff/sic_chip.toml
--record`, from `make signoff`) ended::

    SIGNOFF FAIL sic_chip (not signed off): 24 passed; failed: slack, clocks; open: mutants, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Slack and clocks failed only on their pending rows, which the run met::

    FAIL  slack        39 of 40 items passed, 172 s
            fail pending/*: nothing fails under the pending row sic_chip:slack: remove the row
    FAIL  clocks       13 of 14 items passed, 241 s
            fail pending/*: nothing fails under the pending row sic_chip:clocks: remove the row

Both rows are removed now. With the pending list of this commit, `signoff
run ... --only slack,clocks,electrical` on the same layout in the clone
passes slack (39 of 39 items) and clocks (13 of 13) and leaves electrical
open (a partial run, not a sign-off). Setup slack is +0.206 ns and hold slack
+0.067 ns over both modes and every corner (run C3: -0.281 ns and
-0.194 ns). Electrical stays open::

    OPEN  electrical   13 of 19 items passed, 166 s
            fail slew/func/slow_1p08V_125C: 17 pins over; worst fanout25799/A 3.633 ns (at most 2.507), u_core.g_engine[0].engine.step_gate.u_cell/SCE 3.563 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_core.g_engine[1].engine.power_sum_high[20]$_DFF_P_/Q 337.1 fF (at most 300), place25136/X 335.2 fF (at most 300)

The 17 slew misses at the slow corner are 7 pins of one net of engine 0,
driven by fanout25800, that reaches the test-enable pins (SCE) of its step
and LFSR clock gates, three other cells and a buffer (3.53 to 3.63 ns), 5
pins of a second buffered net (2.55 to 2.58 ns), the enable of engine 0's
reference SRAM (0.719 ns against 0.595 ns) and four SRAM data inputs (0.597
to 0.654 ns). The first net has the cause of the whole class: the fanout
buffer that drives it, fanout25800 (``sg13g2_buf_1`` at (1589, 2676) in
engine 0's channel), reaches two clock gates and three cells in that
channel and the buffer fanout25799 at (1408, 1978), below the SRAM row, so
its route runs round the row. In scan shift a scan-out gate adds
376.6 fF. DRC passed (the 760 Pad.fR markers where a bond pad meets its
I/O cell lie inside the kit's cells and are not counted) and LVS passed
(24 of 24). Power is 57.5 mW on the workload run, and the static IR drop
0.38% on VDD and 0.33% on VSS. Mutants stay at 23 of 30.

The project's own checks after the run: the clock reports pass in both
modes (func insertion 3.120 ns and skew 0.364 ns, shift 3.230 ns and
0.574 ns, SRAM clocks 0.213 ns ahead of the registers on average) and so
does their self-test; utilization (51.46%), TopMetal2 spacing, currents
(worst pad junction 32.0% at a core ground pad's Metal4 pin, worst grid
segment 79.0% of the Metal3 limit), the three four-state runs and the scan
shift pass (7 of 7). The pad list was written from the final layout
afterwards with `make pad-list` in the clone.

`make handoff` then built the hand-off package from this layout in the
clone (14 files and the manifest, each named with commit a04998d); the
slow, typical and fast SPEF files carry ``*C_UNIT 1.12 PF``, ``1 PF`` and
``0.88 PF``. Not run: `signoff run --release`.

Scan-shift clock trial S1
-------------------------

Trial C4's scan-shift skew (0.695 ns, limit 0.6 ns) comes from 24 SPI
registers below the SPI data and address clock gates, at 3.118 to
3.134 ns, while every other register lies between 2.439 ns (the receive
port's bytes 10 and 11) and 2.949 ns; without them the skew would be
0.51 ns. The spur that feeds the SPI mux's test input aims the mean of the
SPI registers at the clk mean, and the gated ones sit about 0.27 ns after
the ungated ones. Trial S1 aimed the middle of each mux domain's spread at
the middle of the clk registers' spread instead, and ran the clock stage
to global routing from run C4's scan database with this run's corner
wires. At the global-route estimate it was worse than run C4's own global
route read with the same wires (shift skew 0.732 ns against 0.670 ns,
insertion 3.740 ns against 3.662 ns, the latest pin now the MISO flop),
so it was not kept.

Capacitance at global routing: trials G1 and G2
------------------------------------------------

Of the 94 pins that run D1's routed layout held over 300 fF before its ECO
(the flow's own count, at the slow corner), 47 had been over the repair
limit of 240 fF at the global-route estimate after the repair at global
routing already, and on all 94 the extraction read 1.42 times the
global-route estimate on average (0.90 to 2.31). Repair finds those nets
over the limit on the global route but places its buffers on the straight
Steiner tree, so a net that runs round an SRAM row stays long. Two trials
repeated run D1's repair at global routing from its global-route database
with a wire-length limit for repair_design, counting nets by their
global-route capacitance at the slow corner after the stage:

.. list-table::
   :header-rows: 1

   * - repair at global routing
     - buffers inserted by repair_design
     - nets over 200 / 240 / 300 fF
     - setup WNS slow (ns)
     - hold WNS slow / fast (ns)
     - overflow
   * - run D1 (no wire limit)
     - 773
     - 876 / 351 / 109
     - +0.002
     - +0.235 / +0.080
     - 0
   * - trial G1, 600 um
     - 4,010
     - 71 / 47 / 36
     - +0.002
     - +0.202 / +0.080
     - 0
   * - trial G2, 1,000 um
     - 1,642
     - 450 / 50 / 38
     - +0.002
     - +0.236 / +0.080
     - 0

Trial G1 added 3,234 cells and 69,666 um2 of cell area against run D1 at
that stage. The flow now repairs at global routing with a wire limit of
1,000 um (trial G2), which has been judged at the global-route estimate
only; no run has routed it yet.

The flow's count and sign-off's differ on the same wires: on run D1's
final layout the flow's report listed 76 pins over 300 fF at the slow
corner and sign-off 7, although both SPEF files give the same total for a
net (0.422 pF at the slow corner for the net of place22435, which sign-off
does not list). Where the difference comes from was not found.
