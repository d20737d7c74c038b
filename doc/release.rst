Releases
========

Release 2.1
-----------

Release 2.1 adds REVISION, RANGE and RANGE_IRQ_ENABLE to release 2.0 (the
Registers section of :doc:`interface`) and repairs three defects of the
sample ports: a frame after 4m dropped entries took an older entry's
prediction, a RESET bit 0 reset could release the two FIFOs' SCLK sides one
``sclk`` edge apart and leave cancellation off until the next reset, and a
RESET bit 1 reset changed the sample-port outputs between ``sclk`` edges.
The section Sample ports of release 2.0 of :doc:`interface` says what
release 2.0 does in each case. Release 2.0's RTL and scripts stay as they
are. The RTL of release 2.1 is release 2.0's with release_2_1/rtl.patch and
release_2_1/ports.patch, and its testbench release 2.0's with
release_2_1/tb.patch, which ``make r21-sources`` applies to copies in
build/r21. The layout is a new run of release 2.0's flow on that RTL, in
build/r21/flow, with release 2.0's floorplan, pads, constraints and limits,
through the routed and repaired database. A clock ECO on that database,
release_2_1/clock_eco.tcl, then takes three buffers out of the spurs that
feed ``clk`` to the test inputs of the SPI clock multiplexers, which the
flow's tree builder sizes on the placement estimate and which left the SPI
port's registers about 0.3 ns late in scan shift on the routed layout, and
release 2.0's final stage and GDS stream finish the layout in
build/r21/clock_eco. The spurs carry the clock only in test mode.
Its sign-off configuration is signoff/sic_chip_r21.toml, and ``make
signoff`` builds and signs it off. ECO 2, which first added the registers to
release 2.0's routed database, is no longer built (:doc:`eco2`).

The configuration adds to release 2.0's the case ``drop_burst`` in the
bench, two extra benches (tests/release_skew and tests/reset_phase), the
entry reset bench with release 2.1's table, and six faults: the three RANGE
faults and one for each defect, which puts it back into the repaired RTL.
runs/release_2_1.rst records the runs.

Release 2.0
-----------

Release 2.0 is commit 369947d of this repository, a new layout of the same
chip. Each tap engine's registers, its five SRAM clock pins and its half
of the clock tree sit behind ``engine_gate``, which the pass sequencer's
``engine_clock_enable`` opens when it takes a frame entry and closes at
the edge at which ``error_gain`` takes the last channel's sums. Two more
gates stop the step sequence of ``error_gain`` while it is idle and the
pass counters between pass sets (:doc:`power`). The engines perform
exactly the operations of release 1.2 in the same cycles, so nothing
changes at the pins, and the locked bench and cases pass as they are. The
grid script draws the straps to the top and bottom supply pads that ECO 1
added to release 1.1, so release 2.0 needs no engineering change order,
and ``make signoff`` builds and signs off release 2.0 alone. The floorplan,
outline, pads, SRAM places and constraints are release 1.2's.

The sign-off configuration adds the gated edge bench as a second extra
bench, with a model of the kit's clock gate that counts each engine gate's
edges (``[sim]``), three ``[[fault]]`` entries that open the engine clock
one cycle late, close it one cycle early and hold it open, and the goal
``power_mw`` of at most 49 on the workload run with no window.

After release 2.0 the ``[sim]`` model was dropped, because the command
gives ``[sim]`` for delay lines, oscillators and own cells and used the
model in gatesim too. The gated edge bench now binds its own counter into
the kit's cell, and every check simulates the command's model of it. Run
N1 reran the function group and the faults check on run S1's database
with the same results as run S1 (runs/function_r20_nosim.rst).

The sign-off run
~~~~~~~~~~~~~~~~

Run S1 is ``make -j4 signoff`` in a clean clone of commit 369947d with no
build folder and the locked files beside it, 8 threads for every flow
stage. It started at 23:44:42 on 2026-12-27 and ended at 02:37:59 with
exit status 0, after 10,397 s (2 h 53 min 17 s). The flow took 70 minutes
from synthesis to the GDS, views and board timing, and the sign-off run
with ``--record`` gave::

   SIGNOFF PASS sic_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

The clock reports of both modes, their self-test and the eight own checks
on the final layout passed (``own-checks: 8 passed, 0 failed``). The
memory log (free, every 60 s) peaked at 30.4 GB in use on the machine, and
the largest process at 13.1 GB. runs/release_2_0.rst is the run record,
and runs/signoff.csv is as its ``--record`` left it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, run S1
     - release 1.2, run E4
     - limit
   * - power on the workload, typical corner
     - 37.2 mW
     - 57.6 mW
     - at most 49 mW (goal)
   * - worst setup slack, both modes, every corner
     - +0.287 ns
     - +0.380 ns
     - at least 0
   * - worst hold slack, both modes, every corner
     - +0.090 ns
     - +0.069 ns
     - at least 0
   * - clock-pin slew, typical corner
     - 58.6 ps
     - 59.0 ps
     - at most 150 ps
   * - CLK insertion delay, slow corner, func / shift
     - 3.146 / 3.207 ns
     - 3.079 / 3.230 ns
     - 3.5 ns
   * - CLK skew, every register and SRAM clock pin, func / shift
     - 0.486 / 0.547 ns
     - 0.328 / 0.556 ns
     - 0.6 ns
   * - SRAM clocks ahead of the registers
     - 0.307 ns
     - 0.227 ns
     - about 0.3 ns
   * - engine clock enable setup slack, func, worse engine
     - 6.330 ns
     - no gate
     - at least 0
   * - static IR drop VDD / VSS
     - 0.14% / 0.14%
     - 0.22% / 0.21%
     - 3%
   * - core supply pad shares
     - 20.9% to 28.6%
     - 20.9% to 28.6%
     - 12.5% to 37.5%
   * - DRC markers, kit deck, and LVS
     - 0 (760 Pad.fR markers inside the kit's pad cells not counted); 24 of 24 items
     - 0; 24 of 24
     - 0; every item
   * - coverage, lines / branches
     - 99.2% / 99.1%
     - 99.2% / 98.8%
     - 90% / 90%
   * - mutants, all modules / control logic
     - 26 of 30 / 18 of 20 with the extra benches; 24 of 30 / 17 of 20 by the twelve runs alone
     - 27 of 30 / 17 of 20; 23 of 30
     - 26 / 14
   * - faults: engine clock one cycle late, one cycle early, held open
     - 3 of 3 caught by the bench
     - none listed
     - every one caught

The release run
~~~~~~~~~~~~~~~

In run S1's clone, once ``make signoff`` had ended, ``signoff run
signoff/sic_chip.toml --release --out build/signoff/release`` ran alone on
the same layout and gave, in 2,034 s::

   FAIL  mutants      1 of 2 items passed, 810 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL sic_chip (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

It fails on mutants alone, because at a release the command counts no extra
bench, so neither the long-history case nor the gated edge bench counts;
that is the command's documented rule (``signoff help function``, section
mutants), not a fault of it. Its other 30 checks passed, the record of
figures among them, and the control-logic item passed. At a release the
kit's extra DRC rules are not run ("a release of over 10,000 cells"); run
S1's sign-off run ran them. ``make handoff`` then built release 2.0's
package in the same clone: 14 files with the commit 369947d and each
file's SHA-256 (the GDS 873defdd...).

RTL freeze
~~~~~~~~~~

Run S1 is the first routed run of release 2.0, so release 2.0's RTL is
frozen at commit 369947d (rtl/ as that commit has it). A later change to
the RTL needs a reason from a report, a review finding or a failing test,
and is made as an engineering change with its own sign-off.

What is open
~~~~~~~~~~~~

- The release run fails on mutants, since at a release the command counts
  no extra bench (24 of 30 by the twelve runs, bar 26).
- Four mutants survive over all modules with the extra benches, at the
  bar, and two in control logic. Five are out of reach of the pins, and
  one needs a reference of a few LSB over many periods (tb/README.rst).
  The long-history case and the gated edge bench do not run on the
  netlists.
- With the RTL's assertions off, the enable one cycle late or one cycle
  early passes the twelve runs and the long-history run, so only the
  assertions and the gated edge bench catch those faults.

Release 1.2
-----------

Release 1.2 is commit 5c929f9 of this repository. Its layout is release
1.1's, ECO 1's, file for file: no RTL, constraint, flow script or layout
changed. It adds the long-history case to both sign-off configurations as
an extra bench (``[[extra_bench]]``): the sign-off bench as it stands,
playing the committed case tests/cases/long_history over 2,080 pass sets,
so that reference samples reach engine 1's half of the history. The
sign-off command runs that bench in its coverage and mutants checks, where
it catches the four mutants that need engine 1's history (runs/mutants_long_history.rst,
run L2), and mutants passes with 27 of 30 (bar 26); signoff/pending has
no row left, so the file is gone. `make signoff` now signs off ECO 1's layout alone, with
release 1.0's currents and static drop from a run of its power and ir
checks, and `make signoff-v1.0` runs release 1.0's whole configuration.

The sign-off run
~~~~~~~~~~~~~~~~

Run E4 is `make -j4 signoff` in a clean clone of commit 5c929f9 with no
build folder and the locked files beside it, 8 threads for every flow
stage, with nothing else running on the machine. It rebuilt release 1.0's
final database and GDS (SHA-256 07e1b26f... and bdc2d559...) and ECO 1's
(a7569baa... and 7f8dcca1...), the same files as runs E2 and E3, ran
release 1.0's power and ir checks alone, and signed off ECO 1's layout
with `signoff run signoff/sic_chip_eco1.toml --record`::

   SIGNOFF PASS sic_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The clock reports of both modes, release 1.0's currents check, the eight
own checks on ECO 1's layout (ECO 1's targets among them) and the two
self-tests passed, and the command ended with exit status 0 after 3 h 17
min (memory peak 32.1 GB). runs/signoff.csv is as that run's --record
left it, the committed file unchanged. runs/release_1_2.rst gives each
stage's and each check's time.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, run E4
     - limit
   * - worst setup slack, both modes, every corner
     - +0.380 ns
     - at least 0
   * - worst hold slack, both modes, every corner
     - +0.069 ns
     - at least 0
   * - clock-pin slew, typical corner
     - 59.0 ps
     - at most 150 ps
   * - CLK insertion delay and skew, slow corner, func / shift
     - 3.079 / 3.230 ns, 0.328 / 0.556 ns (release 1.0's tree, which ECO 1 leaves as it is)
     - 3.5 ns, 0.6 ns
   * - DRC markers, kit deck, and LVS
     - 0 (760 Pad.fR markers inside the kit's pad cells not counted); 24 of 24 items
     - 0; every item
   * - frozen, against release 1.0's final database
     - 19 of 19 items; 0 cells added, removed or moved; 0 signal nets rerouted
     - the kept items unchanged
   * - power, static IR drop VDD / VSS
     - 57.6 mW, 0.22% / 0.21%
     - none, 3%
   * - coverage, lines / branches
     - 99.2% / 98.8%
     - 90% / 90%
   * - mutants, all modules / control logic
     - 27 of 30 / 17 of 20 with the extra bench; 23 of 30 / 17 of 20 by the twelve runs alone
     - 26 / 14

The release run
~~~~~~~~~~~~~~~

At a release the sign-off command counts no extra bench (`signoff help
function`, section mutants: an extra bench "counts for both checks, but
not at a release"), so a release run's mutants check counts the bench's
twelve runs alone, 23 of 30 against the bar of 26, and fails. That is the
command's documented rule, and no 'tool:' row stands for it.

In run E4's clone, once `make signoff` had ended, `signoff run
signoff/sic_chip_eco1.toml --release --out build/signoff/release_eco1`
ran alone from 18:05 to 18:36 (memory peak 25.9 GB) and gave::

   FAIL  mutants      1 of 2 items passed, 835 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  lvs          24 of 24 items passed, 1852 s
   PASS  drc          3 of 3 items passed, 1862 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sic_chip_eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Every other check passed, the record of figures among them. At a release
the kit's extra DRC rules are not run; `make signoff`'s sign-off run ran
them. Release 1.2 is the commit of both runs, 5c929f9. `make handoff`
then built release 1.2's package in the same clone, each file with that
commit and its SHA-256 (the GDS ECO 1's, 7f8dcca1...).

Release 1.0's whole configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone, with nothing beside it, `make signoff-v1.0` ran
`signoff run signoff/sic_chip.toml` on the database and GDS that `make
signoff` had built (release 1.0's, 07e1b26f... and bdc2d559...), then
release 1.0's own checks: exit status 0 after 1 h 38 min 49 s. The run
counts the extra bench, as `make signoff`'s does::

   PASS  mutants      2 of 2 items passed, 1263 s
   PASS  lvs          24 of 24 items passed, 1816 s
   PASS  drc          3 of 3 items passed, 5516 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sic_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants 27 of 30 and 17 of 20, with the survivors of ECO 1's run; the
record check found release 1.0's committed figures again. The own checks
gave ``own-checks: 7 passed, 0 failed``. `make handoff-v1.0` then built
release 1.0's package. Each check with its time is in runs/release_1_2.rst.

What is open
~~~~~~~~~~~~

- The release run fails on mutants, since at a release the command counts
  no extra bench (23 of 30 by the twelve runs, bar 26).
- Three mutants survive with the extra bench; no input brings their bits
  to a pin (tb/README.rst, Faults out of reach). The long-history case
  does not run on the netlists.
- ECO 1 places no TopMetal1 fill tile back beside its straps, where none
  fits; the density rules pass without them.

Release 1.1
-----------

Release 1.1 is commit 48ff6c5 of this repository. It is
release 1.0's layout with one engineering change order, ECO 1, which adds
straps on the top metals between the core ring and the pads of the top and
bottom edges, so that each edge's core supply pair feeds its own side of
the core. Release 1.0's RTL, constraints and the scripts that build its
database are unchanged, and `make signoff` still rebuilds release 1.0's
database bit for bit before it applies the ECO. Like release 1.0, release
1.1 is not signed off: every check of both sign-off configurations passes
but mutants, which stays open for the same reason.

What ECO 1 changes
~~~~~~~~~~~~~~~~~~

In release 1.0 the ring is strapped to the pad rails on the left and right
edges only, and the top and bottom core supply pads reach the core round
the corners of the pad ring, carrying 9% to 11% of each net's current.
ECO 1 puts a 5 um VDD strap on TopMetal2 and a 5 um VSS strap on TopMetal1,
with TopVia2 landings, at each of the 35 pads of the top and bottom edges
(:doc:`floorplan` gives the geometry, runs/eco1_straps.rst the cause and
the trial). In the GDS, TopMetal1 and TopMetal2 fill within 5 um of a strap
is removed and drawn again where it fits; no lower layer changes. No cell,
pin or signal wire changes, so :doc:`pads` and :doc:`board_timing` hold
for release 1.1 as written from release 1.0's layout.

The ECO's own targets, from run E2, whose files run E3 rebuilt bit for bit (eco/eco1_targets.py, which reads both
layouts' currents checks, both sign-off reports and both DEFs):

.. include:: ../runs/eco1_targets.rst

Both layouts give the same figures but for the supply currents and the
static drop, and for at most 0.14 ps in the hand-off timing models, whose
parasitics change on the 21 signal nets that run under the new straps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, run E2
     - limit
   * - worst setup slack, both modes, every corner
     - +0.380 ns
     - at least 0
   * - worst hold slack, both modes, every corner
     - +0.069 ns
     - at least 0
   * - pins over slew, capacitance or fanout
     - 0
     - 0
   * - clock-pin slew, typical corner
     - 59.0 ps
     - at most 150 ps
   * - CLK insertion delay and skew, slow corner, func / shift
     - 3.079 / 3.230 ns, 0.328 / 0.556 ns
     - 3.5 ns, 0.6 ns
   * - DRC markers, kit deck
     - 0 (760 Pad.fR markers inside the kit's pad cells not counted)
     - 0
   * - LVS
     - 24 of 24 items
     - every item
   * - frozen, against release 1.0's final database
     - 19 of 19 items; 0 cells added, removed, resized or moved; VDD and VSS rerouted
     - the kept items unchanged
   * - power, functional workload, typical corner
     - 57.6 mW
     - none
   * - static IR drop, VDD / VSS
     - 0.22% / 0.21%
     - 3%
   * - core utilization
     - 51.7%
     - 52% at RTL freeze
   * - mutants, all modules / control logic
     - 23 of 30 / 17 of 20
     - 26 / 14


The release run
~~~~~~~~~~~~~~~

Run E3 is the release run: a clean clone of commit 48ff6c5 with no build
folder, in which `make -j4 signoff` ran (8 threads for every flow stage)
with nothing beside it. It rebuilt release 1.0's final database and GDS,
the same files as runs F5, F6 and E2, applied ECO 1 (the same files as run
E2), wrote the views of both layouts and ran the two sign-off runs one
after the other. ECO 1's gave SIGNOFF OPEN: 29 checks passed, lock, frozen
and the metal-only goals among them, and mutants stays open. Release 1.0's,
on the rebuilt files, gave SIGNOFF OPEN with 28 checks passed and mutants
open, the verdict of run F6 with the lock check added, and recorded the
same figures as run F6. The clock reports of both modes and release 1.0's
eight own checks passed. The session that had started the run then ended,
and the run stopped with it in the ECO's scan-shift check, so `make
signoff` gave no exit status. The last two targets of its recipe, `make
own-checks-eco1` and `make eco1-targets-selftest`, then ran in the same
clone on the same build folder and passed: the ECO's six own checks
(utilization, TopMetal2 spacing, currents, scan shift, the four-state
netlist run and ECO 1's targets, with the same table as before) and the
targets' self-test. Every target of `make signoff` has so run and passed in
run E3's clone, though not in one uninterrupted command; the whole
command takes about 7 hours on this machine. runs/eco1_straps.rst gives
the timeline and the tool's lines.

In the same clone, once both sign-off runs had recorded their figures,
the release run, `signoff run signoff/sic_chip_eco1.toml --release`,
ended with SIGNOFF FAIL on mutants alone, since at a release an open item
fails; its other 30 checks passed, the record of figures among them. At a
release the kit's extra DRC rules are not run; both sign-off runs of run
E3 ran them. `make handoff` then built release 1.1's package and `make
handoff-v1.0` release 1.0's, each file with the commit 48ff6c5 and its
SHA-256 in the manifest.

Run E2, an earlier `make signoff` of commit 13e3a8c that ran the two
sign-off runs side by side, lost both to the machine's memory; its ECO run
was repeated by hand, and its release run on the same files gave the same
verdict as run E3's.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

The repository at the release commit holds release 1.0's sources and flow
unchanged, and adds the ECO's stage and its own checks (eco/), its sign-off
configuration (signoff/sic_chip_eco1.toml with the same limits as
signoff/sic_chip.toml) and its row in signoff/pending. `make handoff` now
collects release 1.1's package in build/handoff, with the same files as
release 1.0's (the list below) built from the ECO's layout; `make
handoff-v1.0` still builds release 1.0's package in build/handoff_v1.0.

What is open
~~~~~~~~~~~~

- Mutants over all modules, 23 of 30 (bar 26), with the same survivors and
  cause as in release 1.0. The item stands in signoff/pending for both
  configurations, and the release runs fail on it.
- ECO 1 places no TopMetal1 fill tile back beside its straps, where none
  fits; the density rules pass without them.
- The release run of release 1.1 fails on mutants, since at a release an
  open item fails.
- Run E3's `make signoff` stopped with the session that had started it,
  in its last own checks; those and the targets' self-test then ran by
  hand in the same clone and passed. The command takes about 7 hours with
  its two sign-off runs one after the other, which side by side exceed
  the machine's memory.

Release 1.0
-----------

Release 1.0 is commit e2f9920 of this repository. It is not
signed off. From a clean clone of the release commit, `make signoff` ran
once and gave SIGNOFF OPEN: every check passed but mutants, which stays
open (the bench catches 23 of 30 injected design faults, and the bar is
26). The release run, `signoff run signoff/sic_chip.toml --release`,
ended with SIGNOFF FAIL on mutants alone, since at a release an open item
fails; its other 28 checks passed, the record of figures among them. No
figure of the chip misses its limit.

Release 1.0 was first made at commit 7639e91, whose release run failed on a
stale record of figures as well and whose `make signoff` had to run its
sign-off part twice (runs/route_eco_sizing.rst). Commit e2f9920 differs
from it only in documentation and run records, and its layout is the same
file (the final database has the same SHA-256 in both runs).

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

The repository at the release commit holds everything that builds the chip
and judges it: the RTL (rtl/), the bit-exact reference model and its tests
(model/), the bench and its vectors (tb/, tests/), the constraints of both
modes (flow/sdc/), the flow from synthesis to the GDS with its scripts and
own checks (flow/, signoff/), the sign-off configuration and the list of
open items (signoff/), and this documentation (doc/). Nothing built is
committed. From a clean clone, `make signoff` builds the layout and its
views and runs every check, and `make handoff` then collects the package
for the modem team in build/handoff:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - final.gds
     - the layout with seal ring and fill
   * - sic_chip.v, sic_chip_pwr.v
     - the flat netlist, without and with supply pins
   * - sic_chip.lef
     - the abstract
   * - sic_chip_slow.lib, sic_chip_typ.lib, sic_chip_fast.lib
     - timing models in functional mode at the three corners
   * - sic_chip_slow.spef, sic_chip_typ.spef, sic_chip_fast.spef
     - parasitics at the three corners
   * - sic_chip_func.sdc, sic_chip_shift.sdc
     - the constraints of both modes
   * - pads.rst, board_timing.rst
     - the pad list and the board timing sheet
   * - manifest.csv
     - each file with its generator, make target, source, commit and SHA-256

:doc:`integration` tells the board and firmware engineers how to use the
chip, :doc:`pads` lists the pads and :doc:`board_timing` the timing at each
pad; both pages were written from the release run's layout.

The release run
~~~~~~~~~~~~~~~

Run F5 is the release run: a clean clone of commit e2f9920 with no build
folder, in which `make -j4 signoff` ran once (8 threads for every flow
stage) with nothing beside it, and then, once its sign-off run had ended,
`signoff run signoff/sic_chip.toml --release` ran on the same layout with
its own output folder and no other sign-off run beside it. runs/signoff.csv holds the figures of the `make
signoff` run, and runs/release_run.rst the run record with its log
excerpts and what was not run.

.. list-table::
   :header-rows: 1

   * - figure
     - run F5
     - limit
   * - worst setup slack, both modes, every corner
     - +0.380 ns
     - at least 0
   * - worst hold slack, both modes, every corner
     - +0.069 ns
     - at least 0
   * - pins over slew, capacitance or fanout
     - 0
     - 0
   * - clock-pin slew, typical corner
     - 59.0 ps
     - at most 150 ps
   * - CLK insertion delay and skew, slow corner, func / shift
     - 3.079 / 3.230 ns, 0.328 / 0.556 ns
     - 3.5 ns, 0.6 ns
   * - DRC markers, kit deck
     - 0 (760 Pad.fR markers inside the kit's pad cells not counted)
     - 0
   * - LVS
     - 24 of 24 items
     - every item
   * - power, functional workload, typical corner
     - 57.6 mW
     - none
   * - static IR drop, VDD / VSS
     - 0.39% / 0.33%
     - 3%
   * - core utilization
     - 51.7%
     - 52% at RTL freeze
   * - mutants, all modules / control logic
     - 23 of 30 / 17 of 20
     - 26 / 14

The release run's figures and the `make signoff` run's come from the same
layout. At a release the kit's extra DRC rules are not run (signoff's own
note: "a release of over 10,000 cells"); the `make signoff` run runs them.

What is open
~~~~~~~~~~~~

- Mutants over all modules, 23 of 30 (bar 26). Four survivors need a
  nonzero reference sample in engine 1's half of the history or at engine
  0's boundary, which first arrives 2,048 pass sets (about 17 million clk
  cycles, 165 ms) after a reset. At the bench's 1.4 to 1.7 ms of chip time
  a second, one run to that sample would take 100 to 120 s alone, against
  40 s for all twelve runs together, and the bench may not preload
  memories inside the chip; three change bits that no input can bring to a
  pin. The item stands in signoff/pending, and the release run fails on
  it.

After the release
~~~~~~~~~~~~~~~~~

Commit 9354208 adds the long-history run (``make own-long-history``), an own
check outside the sign-off bench that replays 2,080 sample periods on the
RTL, bit-exact against the model, so that reference samples reach engine
1's half of the history. It fails on each of the four mutants above that
need such a sample, when run by hand on the sign-off's mutated bench, but
takes about 100 to 130 s, beyond the 40 s of the bench's twelve runs, so the
mutants item stays open (runs/mutants_long_history.rst). No file of the
design, the flow or the sign-off bench changed. Run F6, `make -j4 signoff`
in a clean clone of that commit, rebuilt the same final database (the same
SHA-256) and gave the same verdict, SIGNOFF OPEN on mutants alone, with all
eight own checks passing (runs/closing_run.rst). The release's contents are
unchanged; no release run was made on commit 9354208.
