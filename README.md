# Bulawayo SIC

A four-channel self-interference canceller for an underwater acoustic modem,
as a complete chip in IHP SG13G2. Each hydrophone channel has a 4,096-tap
complex proportionate normalized adaptive filter on the 12-bit transmit
reference at 8 kS/s, which removes the modem's own signal over 512 ms. Two
tap engines with ten 1024x64 SRAMs update 16,384 taps in every sample period
at 102.4 MHz, and each engine's clock is stopped between pass sets. The chip
has about 52,350 logic cells and a 64-pin QFN pad ring. The user guide and
specification are in [doc/](doc/index.rst).

<img src="runs/route.png" width="320" alt="routed chip: pad ring, four SRAM rows, engine channels and spine">

## Release 2.1

Release 2.1 adds three registers to release 2.0 at the next free addresses:
REVISION (0x0A, reads 0x0001), RANGE (0x0B, a sticky W1C bit for each
channel whose I or Q output reached 32,767 or -32,768) and RANGE_IRQ_ENABLE
(0x0C, resets to 0). STATUS, IRQ_ENABLE and every address that release 2.0
firmware uses stay as they are. It also repairs three defects of the sample
ports that release 2.0 has (doc/interface.rst, section Sample ports of
release 2.0):

- After a burst in which 4m entries were dropped on a full frame FIFO, the
  next frame took the prediction made for an older entry. A prediction now
  serves only the frame that directly follows its entry's frame, and that
  frame is late.
- A RESET bit 0 reset could release the two FIFOs' SCLK sides one `sclk`
  edge apart, after which every frame was late until the next reset. One
  synchronizer on each clock now resets both FIFOs' sides, and the output
  port's count of outstanding entries with the SCLK sides.
- A RESET-bit reset changed `out_valid`, `out_frame` and `out_data` between
  `sclk` edges. The requests now pass a two-flop `sclk` synchronizer, so the
  sample ports and the FIFOs' SCLK sides enter reset just after the second
  `sclk` edge and leave it at the seventh, two edges later than in release
  2.0.

Release 2.0's RTL and scripts stay as they are. Release 2.1's RTL is
release 2.0's with release_2_1/rtl.patch and release_2_1/ports.patch, its
testbench release 2.0's with release_2_1/tb.patch, and its layout a new run
of release 2.0's flow on the patched RTL (build/r21/flow), with release
2.0's floorplan, pads, constraints and limits, through the routed and
repaired database, then a clock ECO on that database
(release_2_1/clock_eco.tcl), which takes three buffers out of the two
scan-shift spurs of the SPI clock multiplexers, and release 2.0's final
stage and GDS stream (build/r21/clock_eco). The sign-off configuration is
signoff/sic_chip_r21.toml, and `make signoff` builds and signs it off
(doc/release.rst). ECO 2, which first added the registers to release 2.0's
routed database, is no longer built: its scripts stay in eco/ outside the
build and CI and run at commit d697274 (eco/README.rst, doc/eco2.rst).

Run R1 laid out release 2.1 at commit a9d72f5 with release 2.0's flow,
whose scripts are those of this commit. Its scan shift skew was 0.715 ns,
over the 0.6 ns target: the SPI port's registers, which the test clock
reaches through the SPI clock multiplexers, came about 0.3 ns after the
other registers. Run R2, the clock ECO on run R1's routed database at
commit 7ff9abd (`make r21-layout`), moved them 0.1 to 0.2 ns earlier. Its
sign-off run, `signoff run signoff/sic_chip_r21.toml --record` at commit
7ff9abd on run R2's layout in the same build folder, started at 00:50 and
ended with exit status 0 after 2 h 36 min, of which DRC took 9,250 s (on a
machine that also ran a CI dry run), and gave:

    SIGNOFF PASS sic_chip_r21: 30 passed; not applicable: frozen, rebuilt, levels, record

The clock reports pass in both modes: `func` insertion 3.083 ns, skew
0.401 ns, SRAM clocks 0.306 ns ahead; scan shift insertion 3.188 ns, skew
0.506 ns. The eight own checks passed on run R2's layout. The layout, sign-off run, clock reports
and own checks ran in steps in one build folder, not as one `make -j4
signoff` in a clean clone. The figures below come from run R2 (the
sic_chip_r21 rows of runs/signoff.csv, recorded by its sign-off run, and
runs/release_2_1.rst).

## Release 2.0

Release 2.0 is commit 369947d: a new layout of release 1.2's chip with
each tap engine's registers, SRAM clocks and branch of the clock tree
behind a clock gate (`engine_gate`) that the pass sequencer opens when it
takes a frame entry and closes at the engines' last operation of the pass
set, and with gates on the step sequence of `error_gain` and on the pass
counters (doc/power.rst). The function, outline, pads, SRAM places,
constraints and every target of release 1.2 are held, and the grid script
now draws the straps to the top and bottom supply pads that release 1.1
added by an engineering change order. Run S1 built and signed it off with
one command, `make -j4 signoff` (8 threads a stage), in a clean clone with
no build folder and the locked files beside it:

    SIGNOFF PASS sic_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

The workload draws 37.2 mW at the typical corner, against 57.6 mW for
release 1.2 and the aim of at most 49 mW. The clock reports of both modes
and the eight own checks on the final layout passed, and the command ended
with exit status 0 after 2 h 53 min. The memory in use on the machine
peaked at 30.4 GB, and its largest process at 13.1 GB
(runs/release_2_0.rst). The figures below come from run S1 at commit
369947d (the sic_chip rows of runs/signoff.csv, recorded by its sign-off
run).

At a release the sign-off command counts no extra bench (`signoff help
function`, section mutants), so a release run judges mutants on the
bench's twelve runs alone and fails on it; that is the command's
documented rule (doc/release.rst). In run S1's clone, the release run
`signoff run signoff/sic_chip.toml --release --out build/signoff/release`
gave, in 34 min:

    FAIL  mutants      1 of 2 items passed, 810 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL sic_chip (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

`make handoff` then built release 2.0's package there.

Run S1 is release 2.0's first routed run, so its RTL is frozen at commit
369947d: a later RTL change needs a reason from a report, a review finding
or a failing test.

Release 2.0 is rebuilt from commit 369947d in a clean clone with the
locked files beside it by `make -j4 signoff` (2 h 53 min in run S1), and
from this commit by `make signoff-release-2.0`.

Release 1.2 is commit 5c929f9 (run E4, runs/release_1_2.rst), release 1.1
commit 48ff6c5 and release 1.0 commit e2f9920. Each is rebuilt from its
own commit: check it out in a clean clone, with the locked files beside
it, and run `make -j4 signoff` there (about 3 h 17 min for release 1.2,
whose command also rebuilds release 1.0's database and applies ECO 1).

## Targets and results

Figures are of release 2.1 from run R2, with release 2.0's from run S1
beside them.

| target | specification | release 2.1 (run R2) | release 2.0 (run S1) | source |
|---|---|---|---|---|
| tap updates per sample period | at least 16,384 | 16,384 | 16,384 | bench `workload` |
| latency, last received byte to first output byte | at most 8 sclk cycles | 3 | 3 | bench, every traffic run |
| output bit-exact to the reference model | every frame | 12 of 12 runs, with release 2.1's cases | 8 of 8 cases | bench |
| the same over 2,080 sample periods, so that samples reach the second engine's half of the history | every frame | 2,080 of 2,080 frames (RTL only) | 2,080 of 2,080 | sign-off extra bench, in coverage and mutants |
| frame after 4m dropped entries | late, output d | late, output d (case `drop_burst`) | takes an older entry's prediction | bench; fault `stale_prediction` |
| FIFO reset with one side's synchronizer one edge late | at most one late frame, then cancelled | none late at 20 offsets | all later frames late at offset -5 | tests/release_skew, extra bench; fault `split_fifo_reset` |
| sample-port outputs under a RESET-bit reset | change only after a rising sclk edge | no change between edges in 28 trials of each run | 16 changes between edges in each run | tests/reset_phase, extra bench; fault `sclk_reset_unsynchronized` |
| power, func workload, typical corner | at most 49 mW (release 2.0's goal) | 36.7 mW | 37.2 mW | sign-off power, goal `power_mw` |
| engine clock edges in every pass set and clear | exactly as doc/power.rst gives them | every window exact, two seeds | every window exact | gated edge bench, extra bench |
| bench on the synthesized and final netlists | every run passes | 24 of 24 | 24 of 24 | sign-off gatesim |
| final netlist against the RTL | every register | passes (47 of 25,865 points on random cycles) | passes (47 of 25,832) | sign-off rtl |
| setup and hold slack, routed, extracted, every mode and corner | at least 0 | met: worst setup +0.339 ns, worst hold +0.081 ns | met: worst setup +0.287 ns, worst hold +0.090 ns | sign-off slack |
| slew, capacitance and fanout | library and SDC limits | met in both modes at every corner | met | sign-off electrical |
| clock-pin slew, typical corner, and port skew | at most 150 ps | met | met: 58.6 ps | sign-off clocks |
| CLK insertion delay, slow corner, func / shift | at most 3.5 ns | 3.083 ns / 3.188 ns | 3.146 ns / 3.207 ns | flow/scripts/clock_report.tcl, extracted |
| CLK skew over every register and SRAM clock pin, gated ones included, func / shift | at most 0.6 ns | 0.401 ns / 0.506 ns (0.715 ns on run R1, before the clock ECO) | 0.486 ns / 0.547 ns | same |
| SRAM clocks ahead of the registers (R7) | about 0.3 ns | 0.306 ns on average | 0.307 ns | same |
| static IR drop, VDD / VSS | at most 3% | 0.14% / 0.13% | 0.14% / 0.14% | sign-off ir |
| grid current density | technology LEF limits | worst 31.5% of the Metal3 limit | 31.8% | own-currents |
| supply pad current | technology LEF limits on the pad's rails, strap and ring | worst 13.8% (8.72 mA on the top VDD pad, Metal4 rail) | worst 14.0% | own-currents |
| share of each net's current on each core supply pad | 12.5% to 37.5% | 20.9% to 28.5% | 20.9% to 28.6% | own-pad-shares |
| scan shift through every chain, final netlist | all-ones and alternating patterns | passes, 7,666 of 7,666 flops on the chains | passes, 7,655 | own-scan-shift |
| unknown outputs after reset, RTL, elaborated RTL and netlist | none | none | none | own-xcheck-rtl, -elaborated, -netlist |
| signal routing and ports | Metal1 to Metal5 | passes | passes | sign-off routing |
| router markers, antenna nets | 0 | 0, 0 | 0, 0 | sign-off routing, antenna |
| DRC, kit deck | no marker | passes (760 Pad.fR markers inside the kit's pad cells not counted, as in release 2.0) | passes | sign-off drc |
| TopMetal2 spacing beside lines over 5 um (TM2.bR) | at least 5 um | closest 6.6 um | 6.6 um | own-tm2-spacing |
| LVS | every pin and port on its net | passes, 24 of 24 | 24 of 24 | sign-off lvs |
| core utilization | 52% at RTL freeze | 51.6% | 51.7% | own-utilization |
| die area | 11,884,000 to 11,884,600 um2 | 11,884,291 um2 | 11,884,291 um2 | sign-off goals |
| cells, logic without buffers and ties | about 32,000 planned, 64,000 ceiling | 52,353 (92,864 at four engines) | 52,179 (92,593) | synthesis, runs/cell_count_r21.rst |
| coverage, lines and branches | at least 90% | 99.2% and 98.9% | 99.2% and 99.1% | sign-off coverage |
| mutants over all modules | at least 26 of 30 | 27 of 30 with the extra benches; 25 of 30 by the twelve runs alone, which is what a release counts | 26 of 30; 24 of 30 | sign-off mutants |
| mutants in control logic | at least 14 of 20 | 18 of 20 | 18 of 20 | sign-off mutants |

## Closed and open

Closed: release 2.1's RTL with the three registers and the repair of the
three defects of the sample ports, the specification of both (doc/
interface.rst, doc/integration.rst, doc/processing.rst) with the sections
that release 2.0 keeps, a test for each defect that fails on the RTL before
the repair and passes after it, with a fault in the configuration for
each, the crossing entries of the repaired reset structure, the entry
reset bench with release 2.1's table, and release 2.1's layout (run R1 and
the clock ECO of run R2), whose sign-off run gave the verdict above, with
both clock reports and the own checks passing. The board timing sheet, the pad list and the
pictures are written from release 2.1's layout.

Open:
- Release 2.0's flow still sizes the test-input spurs of the SPI clock
  multiplexers on the placement estimate; release 2.1 corrects them by the
  clock ECO on the routed database, with the buffers to remove named for
  run R1's database, so a new run of the flow on other RTL would need the
  stage's list measured again.
- The layout, its sign-off run, the clock reports and the own checks ran in
  steps in one build folder. One uninterrupted `make -j4 signoff` in a clean
  clone has not run for release 2.1, and neither has its release run
  (`--release`), which would fail on mutants as release 2.0's does: at a
  release the command counts no extra bench, and the twelve runs alone
  catch 25 of 30 (bar 26).
- The bench's twelve runs took 44 s on a loaded machine, over the 40 s that
  the command asks for (a note, which makes gatesim and mutants slower).
- The release skew bench holds a first stage one edge late at one `clk`
  phase and judges cancellation as an output that differs from d, not
  against the model. The reset phase bench runs one phase of `sclk`
  against `clk`, and at four engines only outside the command. The cut of a
  reset one edge later, when the request falls in the first synchronizer
  stage's setup window, is reasoned, not simulated.
- Three mutants survive over all modules with the extra benches and two in
  control logic (runs/release_2_1.rst). The long-history case and the extra
  benches do not run on the netlists.
- With the RTL's assertions off, the twelve bench runs and the long-history
  run pass with the engine clock enable one cycle late or one cycle early;
  only the assertions and the gated edge bench catch them.

CI (`.ci/run`, `make ci`) passed in a clean clone of commit 7ff9abd, with
the clock ECO, with an empty HOME in 41 min 20 s on a machine loaded by the
sign-off run, and before that in a clean clone of commit fc6b1bc, with
release 2.1's tests, with an empty HOME in 46 min 36 s, on a machine loaded
by the layout and sign-off runs, and in a clean clone of commit 5f11654,
with release 2.1's sign-off records, in 28 min 30 s; release 2.0's commits
took about 23 min on an idle machine.

## Using the repository

The tools come from the machine: OpenROAD, OpenROAD-flow-scripts, Yosys,
Verilator, Icarus, KLayout, the IHP SG13G2 kit, and the `signoff` command,
which is the project's sign-off. Only its SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run` (the test command) |
| `make model` | reference model tests |
| `make vectors` | regenerate the bench's vectors in tests/cases/ |
| `make bench` | `signoff run signoff/sic_chip.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement |
| `make power-estimate` | the workload power at the typical corner of a placed database with its clock tree (`POWER_ODB`, default build/flow/4_4_repair_shift.odb), with placement parasitics; `make power-estimate-selftest` shows it failing on five bad inputs |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make check-clock-gates` | every engine register and SRAM clock pin traced to the `clk` pad through its own engine gate (`make check-clock-gates-selftest` for its bad inputs) |
| `make clock-report-stage` | insertion delay and skew of both modes on the clock tree's database (`CLOCK_STAGE=5_1_groute` for the global route) |
| `make clock-picture` | runs/clock_tree.png, the clock tree with its gates, from the tree's database |
| `make back-eco` | the back end through the post-route ECO |
| `make views` | the hand-off views: LEF, netlist, Liberty and SPEF at three corners, SDC of both modes |
| `make board-timing` | doc/board_timing.rst from the final layout |
| `make pad-list` | doc/pads.rst from the final layout, checked against the pad table |
| `make handoff` | release 2.1's hand-off package (GDS, views, pad list, board timing) with its manifest in build/handoff |
| `make handoff-release-2.0` | release 2.0's hand-off package in build/handoff |
| `make signoff` | release 2.1 from a clean checkout: the patched RTL, release 2.0's flow on it through the routed database (build/r21/flow), the clock ECO and the final stage, GDS, views, board timing sheet and pad list (build/r21/clock_eco), the whole sign-off run of sic_chip_r21 with `--record`, the clock reports of both modes with their self-test, and the own checks on the final layout |
| `make signoff-release-2.0` | the same for release 2.0 alone, as run S1 ran it |
| `make r21-sources` | the patched RTL and testbench of release 2.1 in build/r21 |
| `make r21-layout` | release 2.1's layout: release 2.0's flow through the routed database, the clock ECO (release_2_1/clock_eco.tcl), then the GDS, route picture, views, board timing sheet and pad list |
| `make ci-function-r21` | lock, design and bench of sic_chip_r21 on the patched RTL |
| `make r21-cell-count` | runs/cell_count_r21.rst, the patched RTL at two and four engines |
| `make reset-phase` | the reset phase bench (tests/reset_phase) with Verilator alone on release 2.1's RTL at two and four engines; `make reset-phase-selftest` shows it failing on the RTL before the repair |
| `make release-skew` | the release skew bench (tests/release_skew) with Verilator alone on release 2.1's RTL; `make release-skew-selftest` shows it failing on the RTL before the repair |
| `make own-checks` | utilization, TopMetal2 spacing, grid and pad currents, each core supply pad's share, unknown outputs and scan shift on the final layout |
| `make own-long-history` | the long-history case built outside the sign-off command, with the speed probe (about 3 minutes); neither `make ci` nor `make signoff` runs it, since the sign-off's extra bench runs the same case |
| `make gate-edges` | the gated edge bench (tests/gate_edges) built with Verilator outside the sign-off command, two runs in about 15 s; the sign-off configuration runs it as its second extra bench |
| `make gate-edges-selftest` | the gated edge bench on the three engine clock faults of tests/faults, built without the RTL's assertions, each of which it must fail at a window |
