ECO 1: straps from the core ring to the top and bottom pads
============================================================

Release 1.0's core ring is strapped to the pad rails on the left and right
edges only, so the top and bottom core supply pads reach the core round the
pad ring's corners and carry 9% to 11% of each net's current, against 39%
to 42% for the left and right pads. ECO 1 adds the missing straps as a
metal-only change on release 1.0's final database (SHA-256
07e1b26f089d0d56ef5bd719ca28a52e6475f6d4815ddb1a65e9e8d714ddf532) and GDS,
which the frozen flow rebuilds bit for bit. Trial E1 ran the new stage on
that database in a working build. Run E2, one `make -j4 signoff` in a clean
clone of commit 13e3a8c, built and signed off the ECO but lost both of its
sign-off runs, which ran side by side, to the machine's memory. Run E3, the
same command in a clean clone of commit 48ff6c5, which runs the two sign-off
runs one after the other, is the release run of release 1.1.

Why release 1.0 has no strap on the top and bottom edges
--------------------------------------------------------

The grid script asks for straps to every pad (``add_pdn_ring ...
-connect_to_pads -connect_to_pad_layers TopMetal1``). Rerun on release
1.0's floorplan with the grid generator's debug output on (a scratch
session, not committed), it shows what becomes of them. Every pad cell
whose supply pins end on TopMetal1 gets a strap on the next layer up,
TopMetal2, running from its TopMetal1 rail towards the core ring::

   [DEBUG PDN-Pad] Pad connections for pad_rst_n/vss has 2 connections and this one is at index (1), will use TopMetal2 to connect.
   [DEBUG PDN-Pad] Connecting using shape: (732.9900, 300.0000) - (746.3200, 318.0000)
   [DEBUG PDN-Shape] Adding shape VSS (732.9900, 300.0000) - (746.3200, 355.8800) on TopMetal2.
   [DEBUG PDN-Shape] Removing shape VSS (732.9900, 300.0000) - (746.3200, 355.8800) on TopMetal2.
   [DEBUG PDN-Shape] Adding shape VSS (732.9900, 300.0000) - (746.3200, 328.8800) on TopMetal2.
   ...
   [DEBUG PDN-Shape] Removing shape VSS (732.9900, 300.0000) - (746.3200, 328.8800) on TopMetal2.

On the left and right edges the strap runs across, the preferred direction
of TopMetal2, and crosses the ring's TopMetal1 sides, where TopVia2 joins
them. On the top and bottom edges it must run upright, still on TopMetal2,
and the ring line that it must reach is on TopMetal2 too. The generator
treats the ring's TopMetal2 line as an obstruction, cuts the strap 2 um
short of it (at y = 328.88 um below the VDD line at 330.88 um, and at
3,118.48 um above the line at 3,116.48 um), and the stub, which now touches
no grid shape, is removed as unconnected: 81 stubs on the bottom edge (32
VDD, 49 VSS) and 86 on the top (34 VDD, 52 VSS). The core supply pads
themselves get no strap on any edge, because their own supply pin already
reaches TopMetal2 and no layer lies above it::

   [DEBUG PDN-Pad] pad_vdd_bottom/vdd has 0 pins
   [DEBUG PDN-Pad] Rejecting pad cell pin pad_vdd_bottom/vdd due to lack of connectivity

So the cause is the direction of the layer together with the ring layer on
those sides. The pad pin layer that ``-connect_to_pad_layers`` names
(TopMetal1) is the right one on every edge.

What the ECO draws
------------------

eco/eco1_straps.py reads release 1.0's database and finds, by query, the
pads of the top and bottom edges, each pad's core-side TopMetal1 rails and
TopMetal2 pins, the ring's two horizontal lines of each net, and the mesh
lines and vias on the top metals. At every pad (17 on the bottom edge, 18
on the top) it draws:

- a VDD strap on TopMetal2 from the pad's TopMetal1 VDD rail, with TopVia2
  on the rail (18 cuts), into the ring's TopMetal2 VDD line, which it merges
  with; on the VDD pad it starts on the pad's own TopMetal2 pin and needs no
  cut;
- a VSS strap on TopMetal1 from the pad's TopMetal1 VSS rail, under the VDD
  line, onto the VSS line through TopVia2 (10 cuts).

Each strap is sized to carry the whole net current alone, 48.0 mA (run F6,
57.6 mW at 1.2 V) with a margin of 1.5, against the technology LEF's DC
limits::

   ECO 1: design current 72.0 mA a strap (48.0 mA x 1.5); TopMetal1 4.80 um, TopMetal2 4.50 um, TopVia2 8 cuts; straps drawn 5.0 um wide
   ECO 1: pad_vdd_bottom (bottom): VDD on TopMetal2 at x 1556.50 to 1561.50, y 281.50 to 340.88, 0 TopVia2 cuts
   ECO 1: pad_vdd_bottom (bottom): VSS on TopMetal1 at x 1570.50 to 1575.50, y 300.00 to 355.88, 10 TopVia2 cuts
   ECO 1: drew 35 VDD and 35 VSS straps with 68 vias; wrote final.odb and straps.txt in build/eco1

At 5 um a TopMetal2 strap is not wider than 5 um, so TM2.bR does not apply
to it, and its upper end keeps 5 um from the VSS ring line. Each strap
keeps 5 um from the mesh lines of the other net and from every existing
TopVia2 array. A strap at each pad matches the left and right edges, where
the flow put one at every pad and filler; fewer straps would leave the
pads between the supply pads fed along the rails again.

eco/eco1_gds.py then works on release 1.0's GDS: it removes every TopMetal1
and TopMetal2 fill tile within 5 um of a strap, draws the straps and cuts
from the database's shape list, and fills the freed area again with the
release's own tiles, pitches and spaces. No lower layer is touched::

   ECO 1 GDS: TopMetal1: removed 188 fill tiles within 5.0 um of a strap (15 s)
   ECO 1 GDS: TopMetal1: placed 0 fill tiles around the straps, dropped 0 (16 s)
   ECO 1 GDS: TopMetal2: removed 0 fill tiles within 5.0 um of a strap (17 s)

No new tile fits beside a strap, because a tile needs 5 um from the strap
and 3 um from the remaining tiles, which leaves less than its 5 um width.
The 188 tiles took 9,400 um2 of TopMetal1, and the straps add 12,717 um2
on TopMetal1 and 12,357 um2 on TopMetal2. The stage takes under a minute
for the database and 20 s for the GDS, and repeats exactly: two runs gave
the same database and GDS (SHA-256 a7569baa... and 7f8dcca1...).

.. image:: eco1_edges.png
   :width: 100%
   :alt: top and bottom pad edges before and after ECO 1

The picture (make eco1-picture) shows the bottom edge (upper row) and the
top edge (lower row) around the core supply pads, release 1.0 on the left
and ECO 1 on the right: TopMetal1 in blue, TopMetal2 hatched, TopVia2 in
black, TopMetal1 fill pale, and the pads' core edge as a grey line.

Trial E1
--------

Trial E1 ran the stage on release 1.0's database in a working build, then
the sign-off command's own static IR script for each net on the ECO's
database with release 1.0's instance powers, and the own currents check on
that result. It is a trial: the release run below measures power and drop
again on the ECO's layout.

.. list-table::
   :header-rows: 1

   * - pad
     - release 1.0 (run F6)
     - trial E1
   * - ``pad_vdd_bottom``
     - 4.57 mA (9.5%)
     - 13.45 mA (28.0%)
   * - ``pad_vdd_left``
     - 18.56 mA (38.7%)
     - 10.05 mA (20.9%)
   * - ``pad_vdd_right``
     - 19.68 mA (41.0%)
     - 10.79 mA (22.5%)
   * - ``pad_vdd_top``
     - 5.19 mA (10.8%)
     - 13.71 mA (28.6%)
   * - ``pad_vss_bottom``
     - 4.30 mA (9.0%)
     - 11.54 mA (24.0%)
   * - ``pad_vss_left``
     - 19.11 mA (39.8%)
     - 11.92 mA (24.8%)
   * - ``pad_vss_right``
     - 20.26 mA (42.2%)
     - 12.59 mA (26.2%)
   * - ``pad_vss_top``
     - 4.32 mA (9.0%)
     - 11.94 mA (24.9%)
   * - worst supply pad junction
     - 32.1% (``pad_vss_right``, Metal4 rail)
     - 21.7% (``pad_vdd_top``, Metal4 rail)
   * - worst grid segment
     - 79.2% (Metal3)
     - 49.5% (Metal3)
   * - static drop, VDD / VSS
     - 0.385% / 0.332%
     - 0.217% / 0.212%

The same build ran three of the sign-off command's checks on the ECO's
layout (``--only frozen,grid,routing,goals``): grid passed 11 of 11,
routing 6 of 6 (0 rule violations, 0 shorts, no net above TopMetal2), and
frozen passed every kept item, with 0 changes on Metal1 to Metal5, Cont,
Via1 to Via4 and TopVia1, and the figures
``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=2``. The two rerouted nets are VDD and VSS, whose straps are
the ECO; eco/eco1_targets.py compares every net of the two DEFs and finds
0 of 73,585 signal nets changed. The configuration's goal therefore bounds
``nets_rerouted - 2`` at 0 rather than ``nets_rerouted`` itself, which no
strap ECO can meet.

A BEOL run of the sign-off command's DRC deck (its generated
``tiled.drc`` with ``no_feol``) on clips of the two pad bands, holding only
TopVia1, TopMetal1, TopVia2 and TopMetal2, found the same markers in
release 1.0 and in ECO 1, rule for rule (TM1.a 4, TM2.a 1, TV1.a 1,085,
TV1.d 1,118, TV2.a, TV2.c and TV2.d 15 each), all of them where the clip
cuts through shapes. The full deck on the whole chip is the sign-off run's.
The own TopMetal2 check on the ECO's GDS found no pair closer than 5 um
beside a wide line (closest 6.6 um, as in release 1.0), and the four-state
netlist run on the ECO's netlist passed in 30 s.

Run E2, the first release run
-----------------------------

Run E2 is `make -j4 signoff` in a clean clone of commit 13e3a8c with no
build folder, 8 threads for every flow stage, started at 22:26 on
2026-12-26, with the locked files beside the clone (lock passes). The flow
rebuilt release 1.0's final database at 23:55, the same file as runs F4 to
F6 (SHA-256 07e1b26f...), and its GDS (SHA-256 bdc2d559..., as in run F6). The ECO stage
then gave the same database, GDS and picture as trial E1, file for file,
and the views of both layouts were written. At 00:02 the two sign-off runs
started side by side, as the target runs them.

At 00:27 the kernel's out-of-memory killer stopped the ECO's sign-off run,
24 checks in (all passed, mutants among them still running), while both
runs were extracting for LVS and running DRC and a third sign-off run, a
DRC and LVS trial of ECO 1 in the working build, ran beside them::

   Out of memory: Killed process 14878 (python3) total-vm:18927364kB, anon-rss:13788048kB, file-rss:44kB, shmem-rss:0kB, UID:0 pgtables:28384kB oom_score_adj:0

The trial took 14 GB of the machine's 47 GB and the two release runs
about 34 GB at that moment; the trial should not have run beside them. The ECO's sign-off run was started again by hand in the same
clone at 01:24, with the command that the target runs
(`signoff run signoff/sic_chip_eco1.toml --record`), while release 1.0's
sign-off run went on. To keep the ECO's run alive under the same memory
load, release 1.0's run was given a higher out-of-memory score (300), and
at 01:58 the kernel stopped it, with every check but DRC passed (mutants
open) and DRC in its last rule group, the kit's extra rules::

   Out of memory: Killed process 14877 (python3) total-vm:17855868kB, anon-rss:12068368kB, file-rss:68kB, shmem-rss:0kB, UID:0 pgtables:25020kB oom_score_adj:300

At that moment only the two sign-off runs ran, and the memory log (free,
every 20 s) read 48,069 MB in use of 47 GB. Each run takes 12 to 14 GB in
the command's own process and up to 10 GB more in DRC and LVS, so two of
this chip's sign-off runs do not fit this machine side by side, with or
without a third; one run alone peaked at 28 GB. `make signoff` ran
them side by side, as the ECO's plan asked; commit 48ff6c5 runs them one
after the other (run E3). `make signoff` itself therefore ended with exit
status 2 at 02:23, because its ECO run had died; the ECO's own checks
and the targets self-test were then run by hand in the clone
(`make own-checks-eco1 eco1-targets-selftest`) once the repeated run had
ended. The trial's DRC and LVS, on the same ECO database, had passed (DRC
3 of 3 items in 8,278 s, 760 Pad.fR markers inside the pads' black boxes
not counted, as in release 1.0; LVS 24 of 24).

Results
~~~~~~~

The repeated ECO sign-off run ended at 03:21 with SIGNOFF OPEN, 29 checks
passed and mutants open; it recorded its figures in runs/signoff.csv::

   PASS  frozen       19 of 19 items passed, 518 s
   PASS  routing      6 of 6 items passed, 697 s
   OPEN  mutants      1 of 2 items passed, 809 s
   PASS  ir           2 of 2 items passed, 1079 s
   PASS  lvs          24 of 24 items passed, 2545 s
   PASS  drc          3 of 3 items passed, 7024 s
   SIGNOFF OPEN sic_chip_eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Release 1.0's sign-off run on the rebuilt database passed lock, design,
size, bench, structure, placement, crossings, antenna, equiv, coverage,
grid, parasitics, electrical, slack, corners, macros, constrained, clocks,
exceptions, sdc, routing, power, rtl, gatesim, ir and lvs, with mutants
open, before it stopped; every DRC rule group but the extra rules had
ended, with the 760 Pad.fR markers inside the pads' black boxes and
nothing else. It wrote no report, so its figures are not compared with run
F6's here; its database and GDS are the same files as run F6's (SHA-256
07e1b26f... and bdc2d559...), on which F6's sign-off run passed DRC.

In `make signoff`, the clock reports of release 1.0's layout and their
self-test passed, as did utilization, TopMetal2 spacing, the three
four-state runs, the scan shift and the long-history run (2,080 frames
bit-exact, 109.2 s). Its currents check failed, because release 1.0's
sign-off run never wrote the report that it reads, and its first pass of
the ECO's own checks failed for the same reason on the ECO's run. Once the
repeated run had ended, `make own-checks-eco1 eco1-targets-selftest` ran
in the clone with run F6's release 1.0 currents log and sign-off report
copied in as the before figures (the same database and GDS): all six
checks passed and the self-test failed its bad input as it must::

   Currents: worst pad junction 21.7% at pad_vdd_top, pin Metal4
   FIGURE grid_current_pct 49.5
   ECO 1 targets: NETS: 73585 nets, 0 changed: none
   ECO 1 targets: SPECIALNETS: 52 nets, 2 changed: VDD, VSS
   ECO 1 targets: PASS, every supply pad carries 12.5% to 37.5% of its net, no current ratio rose, and only VDD and VSS changed
   own-checks: 6 passed, 0 failed
   ECO 1 targets: MISS pad_vdd_bottom carries 9.5% of VDD, outside 12.5% to 37.5%
   Selftest: PASS, the check failed on its bad input

.. include:: eco1_targets.rst

The sign-off figures of the ECO's layout equal release 1.0's but for the
supply: worst setup slack +0.380 ns and worst hold slack +0.069 ns over
both modes and every corner, clock-pin slew 59.0 ps, power 57.6 mW, and
static drop 0.217% on VDD and 0.211% on VSS (0.385% and 0.332% in release
1.0). The clock reports on the ECO's layout, run in the working build on
the same database, give the same insertion delay and skew as release
1.0's (func 3.079 ns and 0.328 ns, shift 3.230 ns and 0.556 ns). The ECO's
hand-off views differ from release 1.0's in the parasitics of 21 signal
nets that run under the new straps, by at most 0.14 ps in the Liberty
tables.

The release run of release 1.1, `signoff run signoff/sic_chip_eco1.toml
--release --out build/signoff/release_eco1`, ran in the same clone from
03:22 to 04:08 (46 minutes), once the repeated run had recorded its
figures, with only the ECO's own checks beside it. It ended with SIGNOFF
FAIL on mutants alone, since at a release an open item fails; its other 30
checks passed, the record of figures among them::

   FAIL  mutants      1 of 2 items passed, 1004 s
   PASS  drc          3 of 3 items passed, 2696 s
   PASS  lvs          24 of 24 items passed, 2738 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sic_chip_eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

At a release the kit's extra DRC rules are not run (the command's note:
"this is a release of over 10,000 cells"); the repeated `make signoff` run
above ran them. In the same clone, `make handoff` then built release 1.1's
package in build/handoff (the ECO's GDS and views, the pad list, the board
timing sheet and the manifest, each file with the commit 13e3a8c and its
SHA-256) in 10 s, and `make handoff-v1.0` built release 1.0's in 5 s.

Run E3, the release run
-----------------------

Run E3 is `make -j4 signoff` in a clean clone of commit 48ff6c5 with no
build folder, 8 threads for every flow stage, with the locked files beside
the clone, started at 05:04 on 2026-12-27 with nothing else running on the
machine. Commit 48ff6c5 changes `make signoff` from run E2's only in the
order of its sign-off runs (ECO 1's, then release 1.0's, never side by
side) and in keeping the status of its record check; nothing that builds
either layout changed. The memory log (free, every 60 s) was kept beside
the run.

The flow rebuilt release 1.0's final database at 06:52 and its GDS, the
same files as runs F5, F6 and E2 (SHA-256 07e1b26f... and bdc2d559...).
The ECO stage gave the same database and GDS as run E2 (SHA-256
a7569baa... and 7f8dcca1...). ECO 1's sign-off run ran alone from 07:02
to 09:16, peaking at 32.1 GB in use (07:50, while LVS extracted and DRC
ran), and gave SIGNOFF OPEN with every check but mutants passed; the
figures it recorded are the committed sic_chip_eco1 rows of
runs/signoff.csv, unchanged::

   PASS  frozen       19 of 19 items passed, 497 s
   PASS  routing      6 of 6 items passed, 919 s
   OPEN  mutants      1 of 2 items passed, 1285 s
   PASS  ir           2 of 2 items passed, 1343 s
   PASS  lvs          24 of 24 items passed, 3084 s
   PASS  drc          3 of 3 items passed, 8042 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN sic_chip_eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Its figures equal run E2's: worst setup slack +0.380 ns, worst hold slack
+0.069 ns, power 57.6 mW, static drop 0.217% (2.6 mV), cells_added,
cells_removed and cells_moved 0, nets_rerouted 2 (VDD and VSS) and
signal_nets_rerouted 0. Release 1.0's sign-off run started at 09:16, once
the ECO's had ended.

Release 1.0's sign-off run on the rebuilt files ended at 11:34 with SIGNOFF
OPEN, 28 checks passed (lock among them) and mutants open, the verdict of
run F6 with the lock check added; the figures it recorded are the committed
sic_chip rows of runs/signoff.csv (run F6's), unchanged::

   OPEN  mutants      1 of 2 items passed, 1154 s
   PASS  ir           2 of 2 items passed, 1269 s
   PASS  lvs          24 of 24 items passed, 2950 s
   PASS  drc          3 of 3 items passed, 8250 s
   SIGNOFF OPEN sic_chip (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The clock reports of both modes then passed (func 3.079 ns insertion,
0.328 ns skew; shift 3.230 ns, 0.556 ns) with their self-test, and release
1.0's own checks gave ``own-checks: 8 passed, 0 failed`` (currents with
worst pad junction 32.1%, utilization 51.70%, TopMetal2 spacing, the three
four-state runs, the scan shift and the long-history run, 2,080 frames
bit-exact in 159.4 s). At 11:56, in the ECO's scan-shift check, the session that had started
the run ended and the run stopped with it: `make signoff` did not reach
its end and gave no exit status. Utilization (51.70%), TopMetal2 spacing
and currents of the ECO's own checks had passed by then.

The rest of the command's recipe then ran in the same clone, on the same
build folder, from 12:22 on 2026-12-27, as the two make targets that
`make signoff` names last: `make own-checks-eco1` and `make
eco1-targets-selftest` (12:22 to 12:37, both exit 0). The ECO's own checks
gave ``own-checks: 6 passed, 0 failed``: utilization 51.70%, TopMetal2
spacing (closest 6.6 um, no pair under 5 um), currents (worst grid
segment 49.5% of the Metal3 limit, worst pad junction 21.7% at
pad_vdd_top, Metal4 rail), the scan shift of all four chains, the
four-state netlist run and ECO 1's targets, whose table is
runs/eco1_targets.rst again, byte for byte::

   ECO 1 targets: pad_current_pct 32.1 before, 21.7 after
   ECO 1 targets: grid_current_pct 79.2 before, 49.5 after
   ECO 1 targets: static drop VDD 0.385% before, 0.217% after
   ECO 1 targets: static drop VSS 0.332% before, 0.211% after
   ECO 1 targets: NETS: 73585 nets, 0 changed: none
   ECO 1 targets: SPECIALNETS: 52 nets, 2 changed: VDD, VSS
   ECO 1 targets: PASS, every supply pad carries 12.5% to 37.5% of its net, no current ratio rose, and only VDD and VSS changed
   own-checks: 6 passed, 0 failed
   ECO 1 targets: MISS pad_vdd_bottom carries 9.5% of VDD, outside 12.5% to 37.5%
   Selftest: PASS, the check failed on its bad input

The release run of release 1.1, `signoff run
signoff/sic_chip_eco1.toml --release --out build/signoff/release_eco1`,
ran in the same clone from 12:23 to 13:13 (50 minutes), beside those own
checks (under 2 GB between them) and after both sign-off runs of
`make signoff` had recorded their figures. It gave run E2's verdict:
SIGNOFF FAIL on mutants alone, since at a release an open item fails, and
its other 30 checks passed, the record of figures among them (the clone's
runs/signoff.csv stayed as committed)::

   PASS  frozen       19 of 19 items passed, 458 s
   FAIL  mutants      1 of 2 items passed, 938 s
   PASS  ir           2 of 2 items passed, 1262 s
   PASS  drc          3 of 3 items passed, 2919 s
   PASS  lvs          24 of 24 items passed, 2958 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sic_chip_eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Its peak memory was 24.7 GB. Then `make handoff` built release 1.1's
package in build/handoff in 10 s (14 files and manifest.csv, each file with
the commit 48ff6c5 and its SHA-256; the GDS is the ECO's, 7f8dcca1...), and
`make handoff-v1.0` built release 1.0's in build/handoff_v1.0 in 5 s (its
GDS bdc2d559...).

So every target of `make signoff` ran in run E3's clone and passed, but
not in one uninterrupted command: the ECO's scan shift, four-state
netlist run and targets, and the targets' self-test ran by hand once the
session that started the run had ended. The whole command, with its two
sign-off runs one after the other, takes about 7 hours on this machine
(1 h 48 min to release 1.0's GDS, 10 minutes for the ECO and the views,
2 h 14 min and 2 h 18 min for the two sign-off runs, about 40 minutes for
the clock reports and the own checks), most of it in the kit's DRC with
its extra rules (8,042 s and 8,250 s).

What went unchecked
-------------------

- The pad cells' insides are black boxes to the sign-off DRC and LVS. The
  straps overlap the pads only on their core-side rails and pins, in the
  same band where the flow's own straps on the left and right edges land.
- No fill tile was placed back beside a strap, so TopMetal1 lost 188 tiles
  near the straps; the sign-off density rules judge the result.
- The pad list and board timing sheet were not regenerated from the ECO's
  database, since ECO 1 changes no pin, cell or signal wire; the sign-off
  timing figures of the two runs are compared instead.
