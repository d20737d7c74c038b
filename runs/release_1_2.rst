Run E4: release 1.2, the long-history case as an extra bench, and make signoff in one go
=========================================================================================

Run E4 builds release 1.2. It adds no RTL, constraint, flow script or
layout change to release 1.1 (commit 48ff6c5): the long-history case
becomes the sign-off's extra bench in both configurations, and `make
signoff` signs off ECO 1's layout alone, with release 1.0's whole
configuration moved to a target of its own. Everything below ran on
2026-12-27 on this machine (15 cores, 47 GB).

The extra bench
---------------

Both sign-off configurations, signoff/sic_chip.toml and
signoff/sic_chip_eco1.toml, name the sign-off bench as it stands as an
``[[extra_bench]]`` (``signoff help function``, section mutants): top
``sic_chip_tb``, tb/sic_chip_tb.sv, include folder tb, timescale 1ns/1ps,
and the one run ``+test=resets +case=long_history +watchdog_us=400000``.
The command builds it with its own cell and SRAM models. The case's
stimulus and expected output are tests/cases/long_history.stim.hex and
.out.hex, written by ``model/gen_vectors.py`` (``make vectors``), committed
with their generator, whose header line says so, and checked by ``make
model`` like the other cases. The generator's own line::

   long_history: 243 nonzero coefficients of engine 1 after 2080 pass sets

Run L2 (runs/mutants_long_history.rst) first ran design, bench, coverage
and mutants of ECO 1's configuration with the extra bench, in 13 min 1 s:
mutants 27 of 30 and 17 of 20, with the pending row then failing as
"nothing fails under the pending row". Both mutants rows left
signoff/pending, which held no other row, so the file went. The own
long-history check and its self-test left ``make ci`` and ``make signoff``.

Which checks build and run the extra bench, from the folders of run L2
and of run E4's sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - extra bench
     - run E4 (whole run, shared machine)
     - run L2 (alone)
   * - bench
     - not built or run (17 items: the twelve runs, the top, three clocks, the reset)
     - 29 s
     - 30 s
   * - coverage
     - built (coverage/line1) and run once: BENCH PASS, 179 ms of chip time
     - 211 s
     - 168 s (the case 148.2 s)
   * - mutants
     - built (mutants/bench1), run twice with no mutant on, then on the mutants that the twelve runs leave alive
     - 1,336 s
     - 780 s (no-mutant runs 143.2 s and 148.8 s)
   * - gatesim
     - not run: 24 items, the twelve runs on the synthesized and the final netlist, as before
     - 769 s
     - not run

Coverage and mutants, before (run E3, ECO 1's sign-off run on commit
48ff6c5) and after (run E4):

.. list-table::
   :header-rows: 1

   * - item
     - run E3
     - run E4
   * - coverage, lines
     - 99.188%, 977 of 985
     - 99.188%, 977 of 985
   * - coverage, branches
     - 98.806%, 331 of 335
     - 98.806%, 331 of 335
   * - mutants over all modules
     - 23 of 30 (76.667%, bar 26), open in signoff/pending
     - 27 of 30 (90%), passes
   * - mutants in control logic
     - 17 of 20 (85%, bar 14)
     - 17 of 20 (85%)
   * - survivors over all modules
     - 11, 14, 16, 19, 21, 26, 29
     - 11, 16, 21
   * - survivors in control logic
     - 96, 97, 101
     - 96, 97, 101

The draw is the same in both runs, number for number (mutants.csv of both
runs, columns number, draw and verdict); only 14, 19, 26 and 29 changed,
each caught by the extra bench's run. The case adds no covered line or
branch. The command's note in both runs gives 76.7% over all modules and
85.0% in control logic "by the design's own bench alone, which is what
binds at a release".

make signoff
------------

Run E4 is ``make -j4 signoff`` in a clean clone of commit 5c929f9 with no
build folder and the locked files beside it (lock passes), 8 threads for
every flow stage, started at 14:37:50 with nothing else running on the
machine. A memory log (free, every 60 s) ran beside it. It ended at
17:54:48 with exit status 0, after 11,818 s (3 h 16 min 58 s)::

   Sign-off: signoff/sic_chip_eco1.toml, log in build/signoff/sic_chip_eco1.log
   SIGNOFF PASS sic_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   Selftest: PASS, the check failed on a skew limit of 1 ps
   own-checks: 1 passed, 0 failed
   own-checks: 8 passed, 0 failed
   ECO 1 targets: MISS pad_vdd_bottom carries 9.5% of VDD, outside 12.5% to 37.5%
   Selftest: PASS, the check failed on its bad input
   exit 0 after 11818 s

Time by stage, from the end times of the stage logs:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - took
   * - synthesis
     - 14:38:44
     - 0 h 01 min
   * - floorplan, power grid, placement
     - 14:43:02
     - 0 h 04 min
   * - scan, clock tree, repair in both modes
     - 14:47:18
     - 0 h 04 min
   * - global routing and its repair
     - 14:56:14
     - 0 h 09 min
   * - detailed routing
     - 15:23:36
     - 0 h 27 min
   * - post-route ECO, three passes
     - 15:55:21
     - 0 h 32 min
   * - final database (release 1.0)
     - 15:56:18
     - 0 h 01 min
   * - views, board timing, ECO 1's database, views and GDS, release 1.0's GDS, the pictures
     - 16:01:50
     - 0 h 06 min
   * - release 1.0's power and ir checks alone
     - 16:06:36
     - 0 h 05 min
   * - ECO 1's sign-off run with --record
     - 17:46:01
     - 1 h 39 min
   * - clock reports and their self-test, own checks, ECO 1's targets and their self-test
     - 17:54:48
     - 0 h 09 min
   * - the whole command
     - 17:54:48
     - 3 h 17 min

The four files whose SHA-256 values release 1.2 requires to come out of `make signoff` unchanged:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - build/flow/final.odb, release 1.0
     - 07e1b26f089d0d56ef5bd719ca28a52e6475f6d4815ddb1a65e9e8d714ddf532
   * - build/flow/final.gds, release 1.0
     - bdc2d559502a0492bcc55dd2da02fc87351990d4b07134286792c08f07d1f2c0
   * - build/eco1/final.odb, ECO 1
     - a7569baab3c3ae5abf3b5ed8c302d65bea81a2863e7793cda9590138807fc1b7
   * - build/eco1/final.gds, ECO 1
     - 7f8dcca1705af554d283eeeb4ed24c79979087127004e5c45548e14f9c274b79

They are those of runs E2 and E3 (and, for release 1.0, of runs F5 and
F6), bit for bit. The committed pictures runs/route.png and
runs/eco1_edges.png came out unchanged, and the clone's runs/signoff.csv
after the record equals the committed file.

Release 1.0's power and ir checks (``make signoff-v1.0-drop``, ``signoff
run signoff/sic_chip.toml --only power,ir --out build/signoff/sic_chip_drop``)::

   PASS  power        5 of 5 items passed, 148 s
   PASS  ir           2 of 2 items passed, 302 s
   figures: power_mw=57.645
   SIGNOFF PARTIAL sic_chip (not signed off): 2 passed; not run: lock, design, ...

Before run E4, the same run on run E3's clone (6 min 52 s, peak resident
size 1.8 GB) fed release 1.0's currents check and ECO 1's targets in
place of release 1.0's whole sign-off run; both gave run E3's files again,
the currents figures line for line and the targets table byte for byte.

ECO 1's sign-off run, each check with its time::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        17 of 17 items passed, 29 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  crossings    9 of 9 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  placement    3 of 3 items passed, 133 s
   PASS  parasitics   3 of 3 items passed, 154 s
   PASS  electrical   19 of 19 items passed, 158 s
   PASS  grid         11 of 11 items passed, 161 s
   PASS  slack        39 of 39 items passed, 162 s
   PASS  corners      12 of 12 items passed, 166 s
   PASS  macros       7 of 7 items passed, 171 s
   PASS  constrained  19 of 19 items passed, 202 s
   PASS  clocks       13 of 13 items passed, 202 s
   PASS  sdc          24 of 24 items passed, 202 s
   PASS  exceptions   3 of 3 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 211 s
   PASS  frozen       19 of 19 items passed, 279 s
   PASS  power        5 of 5 items passed, 406 s
   PASS  gatesim      24 of 24 items passed, 769 s
   PASS  rtl          7 of 7 items passed, 789 s
   PASS  routing      6 of 6 items passed, 843 s
   PASS  ir           2 of 2 items passed, 868 s
   PASS  mutants      2 of 2 items passed, 1336 s
   PASS  lvs          24 of 24 items passed, 2120 s
   PASS  drc          3 of 3 items passed, 5963 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sic_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The checks run side by side, so the times overlap; DRC, with the kit's 863
rules and density, is the longest. It took 5,963 s here against 8,042 s in
run E3 on the same GDS and deck; the cause of the difference was not
looked into. Its figures equal run E3's: worst setup slack +0.380 ns
(func, slow), worst hold slack +0.069 ns (func, fast), power 57.6 mW,
cells_added, cells_removed and cells_moved 0, signal_nets_rerouted 0,
frozen 19 of 19 items with no change, goals 8 of 8.

The clock reports (release 1.0's tree, which ECO 1 leaves as it is)
passed: func 3.079 ns insertion and 0.328 ns skew, shift 3.230 ns and
0.556 ns, with their self-test. Release 1.0's currents check on the power
and ir run passed (worst pad junction 32.1%, grid 79.2%). The own checks
on ECO 1's layout gave ``own-checks: 8 passed, 0 failed``: utilization
51.70%, TopMetal2 spacing (closest 6.600 um), currents (worst grid segment
49.5%, worst pad junction 21.7% at pad_vdd_top), the scan shift of all
four chains (7,654 scan flops, 0 mismatches), the four-state runs on the
RTL, the elaborated RTL and the netlist (29,893 samples, 0 unknown each),
and ECO 1's targets, whose table is runs/eco1_targets.rst again, byte for
byte. The targets' self-test then failed its check on release 1.0's own
pad currents, as it must.

Memory: the log's peak was 32.1 GB in use (32,062 MB at 16:39:51, while
LVS and DRC ran), above 20 GB from 16:21 to 16:57 only; the largest single
process reached a resident size of 15.6 GB.

The release run
---------------

In the same clone, once `make signoff` had ended and with nothing beside
it, ``signoff run signoff/sic_chip_eco1.toml --release --out
build/signoff/release_eco1`` ran from 18:05:04 to 18:36:13 (31 min 8 s;
memory peak 25.9 GB in use, largest process 16.5 GB)::

   PASS  bench        17 of 17 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  gatesim      24 of 24 items passed, 727 s
   FAIL  mutants      1 of 2 items passed, 835 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  lvs          24 of 24 items passed, 1852 s
   PASS  drc          3 of 3 items passed, 1862 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sic_chip_eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

At a release the command counts no extra bench (``signoff help
function``, section mutants), so mutants counts the twelve runs alone, 23
of 30 against the bar of 26, with the seven survivors of run E3. That is
the command's documented rule, and no 'tool:' row stands for it. Every
other check passed, the record of figures among them (the clone's
runs/signoff.csv unchanged). At a release the kit's extra DRC rules are
not run, hence DRC's 1,862 s.

Then `make handoff` built release 1.2's package in build/handoff in 8 s
(14 files and manifest.csv, each with the commit 5c929f9 and its SHA-256;
the GDS is ECO 1's, 7f8dcca1...).

CI
--

``.ci/run`` (``make ci``) ran in a clean clone of commit 5c929f9 with an
empty HOME and a cleared environment, from 18:52:00 to 19:11:14, once the
release run had ended and with nothing beside it: exit status 0 after
1,154 s (19 min 14 s), against 23 min 47 s for the last CI dry run on
commit 210b25c, which still ran the own long-history check and its
self-test. Its function part, ``signoff run signoff/sic_chip.toml --only
lock,design,bench,coverage,mutants``, runs the extra bench in coverage and
mutants, the case's only runs in CI::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 607 s

with 27 of 30 and 17 of 20 in release 1.0's configuration, as in ECO
1's.

Once release 1.0's whole configuration had been recorded (records and
docs alone), ``.ci/run`` ran again the same way in a clean clone of
commit f4821ad, from 21:28:08 to 21:47:23 with nothing beside it: exit
status 0 after 1,155 s.

Release 1.0's whole configuration
---------------------------------

In run E4's clone, once the release run, the hand-off and the CI dry run
had ended and with nothing beside it, ``make signoff-v1.0`` (``signoff
run signoff/sic_chip.toml`` on the database and GDS that `make signoff`
built, then release 1.0's own checks) ran from 19:37:19 to 21:16:08:
exit status 0 after 5,929 s (1 h 38 min 49 s); the largest single
process reached a resident size of 13.5 GB (the machine's total in use
was not logged in this run). Each check with its time::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  bench        17 of 17 items passed, 27 s
   PASS  crossings    9 of 9 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  placement    3 of 3 items passed, 105 s
   PASS  parasitics   3 of 3 items passed, 120 s
   PASS  electrical   19 of 19 items passed, 125 s
   PASS  slack        39 of 39 items passed, 127 s
   PASS  corners      12 of 12 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 153 s
   PASS  clocks       13 of 13 items passed, 184 s
   PASS  constrained  19 of 19 items passed, 184 s
   PASS  sdc          24 of 24 items passed, 186 s
   PASS  exceptions   3 of 3 items passed, 186 s
   PASS  grid         11 of 11 items passed, 198 s
   PASS  macros       7 of 7 items passed, 206 s
   PASS  power        5 of 5 items passed, 335 s
   PASS  routing      6 of 6 items passed, 458 s
   PASS  ir           2 of 2 items passed, 685 s
   PASS  gatesim      24 of 24 items passed, 718 s
   PASS  rtl          7 of 7 items passed, 755 s
   PASS  mutants      2 of 2 items passed, 1263 s
   PASS  lvs          24 of 24 items passed, 1816 s
   PASS  drc          3 of 3 items passed, 5516 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_tap_updates_per_sample=16384 bench_latency_sclk=3 synth_cells=52116 die_area_um2=1.1884e+07 core_area_um2=7.4071e+06 cell_area_um2=1.1902e+06 wire_length_um=5.754e+06 power_mw=57.645 period_ns=9.7656 setup_slack_ns=0.37966 hold_slack_ns=0.069126 timed_endpoints=34362 exceptions=28 excepted_endpoints=3636 max_delays_ns=9.7656
   SIGNOFF PASS sic_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants: 27 of 30 (90%, bar 85%), control 17 of 20 (85%, bar 70%), the
same survivors as ECO 1's run (11, 16 and 21; control 96, 97 and 101);
the command notes 76.7% and 85.0% by the design's own bench alone.
Coverage 99.188% of lines and 98.806% of branches, as before. Run E3's
run of the same configuration on the same files was SIGNOFF OPEN on
mutants alone (23 of 30, under its pending row); the extra bench makes
the difference. The record check passed 17 of 17 without --record: the
figures equal release 1.0's rows of runs/signoff.csv (slow-corner setup
0.380 ns, fast-corner hold 0.069 ns, 57.645 mW), and the clone's
runs/signoff.csv is unchanged. Release 1.0's own checks then gave
``own-checks: 7 passed, 0 failed`` (utilization 51.70%, TopMetal2 spacing
with the closest pair 6.600 um, currents with the worst grid segment at
79.2%, the four-state runs on the RTL, the elaborated RTL and the
netlist, and the scan shift).

``make handoff-v1.0`` then built release 1.0's package in the same clone
in 5 s (build/handoff_v1.0, 14 files and manifest.csv).

The own long-history check and its self-test, which left `make ci` and
`make signoff` in this release, still run by hand: ``make
own-long-history own-long-history-selftest`` in the same clone took 3 min
52 s. The check passed (2,080 output frames bit-exact, wall time 92.2 s);
its self-test's faulted build failed at output frame 2058, as it must
(``Long history selftest: PASS, the boundary fault shows at output frame
2058``).

What was not run
----------------

- The long-history case on the synthesized and final netlists: gatesim
  runs the twelve runs alone, and at a release no check counts the extra
  bench.
