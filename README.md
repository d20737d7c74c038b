# Bulawayo SIC

A four-channel self-interference canceller for an underwater acoustic modem,
as a complete chip in IHP SG13G2. Each hydrophone channel has a 4,096-tap
complex proportionate normalized adaptive filter on the 12-bit transmit
reference at 8 kS/s, which removes the modem's own signal over 512 ms. Two
tap engines with ten 1024x64 SRAMs update 16,384 taps in every sample period
at 102.4 MHz, and each engine's clock is stopped between pass sets. The chip
has about 52,200 logic cells and a 64-pin QFN pad ring. The user guide and
specification are in [doc/](doc/index.rst).

<img src="runs/route.png" width="320" alt="routed chip: pad ring, four SRAM rows, engine channels and spine">

## Release 2.1, in progress

Release 2.1 adds three registers to release 2.0 at the next free addresses:
REVISION (0x0A, reads 0x0001), RANGE (0x0B, a sticky W1C bit for each
channel whose I or Q output reached 32,767 or -32,768) and RANGE_IRQ_ENABLE
(0x0C, resets to 0). STATUS, IRQ_ENABLE and every address that release 2.0
firmware uses stay as they are (doc/interface.rst, doc/integration.rst).
It is made as an engineering change order, ECO 2, on release 2.0's routed
database (doc/eco2.rst): `make` rebuilds release 2.0's database and GDS,
checks them against run S1's SHA-256 (eco/release_2_0.sha256), applies the
RTL and bench patches of eco/ to copies, synthesizes the patched RTL,
copies the cones of the 5 changed and 12 new registers into the database
(213 gates and 12 flops), routes the changed nets with release 2.0's other
wires held, repairs and writes the GDS. Its sign-off configuration is
signoff/sic_chip_eco2.toml. `make signoff` now builds and signs off
release 2.1; `make signoff-release-2.0` is release 2.0's own sign-off.

Release 2.1 is not signed off. The uninterrupted `make -j4 signoff` in a
clean clone has not run. Development runs on run S1's database
(runs/eco2.rst) gave, for the first layout of the ECO (run D1): 19 checks
passed, equiv, rtl, crossings, frozen, slack (+0.287 ns setup, +0.090 ns
hold) and clocks among them; the function group and the faults passed
(coverage 99.2%, mutants 26 of 30 and 18 of 20 with the extra benches, the
three RANGE faults caught); the clock reports passed (func 3.146 ns and
0.486 ns, shift 3.207 ns and 0.546 ns, SRAM clocks 0.307 ns ahead). Its
nets rerouted were 713 against the estimate of 551, since the router moved
about 230 neighbouring nets, and the held route that avoids this had not
converged by the end of the session (runs/eco2.rst, Attempts).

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

Release 1.2 is commit 5c929f9 (run E4, runs/release_1_2.rst), release 1.1
commit 48ff6c5 and release 1.0 commit e2f9920. Each is rebuilt from its
own commit: check it out in a clean clone, with the locked files beside
it, and run `make -j4 signoff` there (about 3 h 17 min for release 1.2,
whose command also rebuilds release 1.0's database and applies ECO 1).

## Targets and results

Figures are of release 2.0 from run S1, with release 1.2's from run E4
beside them.

| target | specification | release 2.0 (run S1) | release 1.2 (run E4) | source |
|---|---|---|---|---|
| tap updates per sample period | at least 16,384 | 16,384 | 16,384 | bench `workload` |
| latency, last received byte to first output byte | at most 8 sclk cycles | 3 | 3 | bench, every traffic run |
| output bit-exact to the reference model | every frame | 8 of 8 cases | 8 of 8 | bench |
| the same over 2,080 sample periods, so that samples reach the second engine's half of the history | every frame | 2,080 of 2,080 frames (RTL only) | 2,080 of 2,080 | sign-off extra bench, in coverage and mutants |
| power, func workload, typical corner | at most 49 mW (release 2.0's goal) | 37.2 mW | 57.6 mW | sign-off power, goal `power_mw` |
| engine clock edges in every pass set and clear | exactly as doc/power.rst gives them | every window exact, two seeds | none (no gate) | gated edge bench, second extra bench |
| engine clock enable one cycle late, one cycle early, held open | each fails a run | 3 of 3 fail the bench | none (no gate) | sign-off faults |
| bench on the synthesized and final netlists | every run passes | 24 of 24 | 24 of 24 | sign-off gatesim |
| final netlist against the RTL | every register | passes (47 of 25,832 points on random cycles) | passes (49 of 25,827) | sign-off rtl |
| setup and hold slack, routed, extracted, every mode and corner | at least 0 | met: worst setup +0.287 ns, worst hold +0.090 ns | +0.380 ns, +0.069 ns | sign-off slack |
| slew, capacitance and fanout | library and SDC limits | met in both modes at every corner | met | sign-off electrical |
| clock-pin slew, typical corner, and port skew | at most 150 ps | met: 58.6 ps | 59.0 ps | sign-off clocks |
| CLK insertion delay, slow corner, func / shift | at most 3.5 ns | 3.146 ns / 3.207 ns | 3.079 ns / 3.230 ns | flow/scripts/clock_report.tcl, extracted |
| CLK skew over every register and SRAM clock pin, gated ones included, func / shift | at most 0.6 ns | 0.486 ns / 0.547 ns | 0.328 ns / 0.556 ns | same |
| SRAM clocks ahead of the registers (R7) | about 0.3 ns | 0.307 ns on average, spread 0.059 ns | 0.227 ns, spread 0.041 ns | same |
| static IR drop, VDD / VSS | at most 3% | 0.14% / 0.14% | 0.22% / 0.21% | sign-off ir |
| grid current density | technology LEF limits | worst 31.8% of the Metal3 limit | 49.5% | own-currents |
| supply pad current | technology LEF limits on the pad's rails, strap and ring | worst 14.0% (8.87 mA on the top VDD pad, Metal4 rail) | 21.7% | own-currents |
| share of each net's current on each core supply pad | 12.5% to 37.5% | 20.9% to 28.6% | 20.9% to 28.6% (ECO 1) | own-pad-shares |
| scan shift through every chain, final netlist | all-ones and alternating patterns | passes, 7,655 of 7,655 flops on the chains | passes | own-scan-shift |
| unknown outputs after reset, RTL, elaborated RTL and netlist | none | none | none | own-xcheck-rtl, -elaborated, -netlist |
| signal routing and ports | Metal1 to Metal5 | passes | passes | sign-off routing |
| router markers, antenna nets | 0 | 0, 0 | 0, 0 | sign-off routing, antenna |
| DRC, kit deck | no marker | passes (760 Pad.fR markers inside the kit's pad cells not counted, as in release 1.2) | passes | sign-off drc |
| TopMetal2 spacing beside lines over 5 um (TM2.bR) | at least 5 um | closest 6.6 um | 6.6 um | own-tm2-spacing |
| LVS | every pin and port on its net | passes, 24 of 24 | 24 of 24 | sign-off lvs |
| core utilization | 52% at RTL freeze | 51.7% | 51.7% | own-utilization |
| die area | 11,884,000 to 11,884,600 um2 | 11,884,291 um2 | 11,884,291 um2 | sign-off goals |
| cells, logic without buffers and ties | about 32,000 planned, 64,000 ceiling | 52,179 (92,593 at four engines), no synthesis buffer | 52,066 (92,232) | synthesis, runs/cell_count.rst |
| coverage, lines and branches | at least 90% | 99.2% and 99.1% | 99.2% and 98.8% | sign-off coverage |
| mutants over all modules | at least 26 of 30 | 26 of 30 with the extra benches; 24 of 30 by the twelve runs alone, which is what a release counts | 27 of 30; 23 of 30 | sign-off mutants |
| mutants in control logic | at least 14 of 20 | 18 of 20 | 17 of 20 | sign-off mutants |

## Closed and open

Closed: the specification of the engine clock gate and the other gates
(doc/power.rst), the review rows P1 to P3 with their tests
(doc/design_review.rst), the gated RTL at two and four engines with its
simulation assertions, the gated edge bench as the second extra bench, the
three engine clock faults, the gated clock tree with its CI trace check,
the pad straps drawn by the grid script, the power baseline of release 1.2
and the estimate before routing, and release 2.0's layout: run S1's `make
-j4 signoff` gave SIGNOFF PASS with every check passed, the goals among
them (power at most 49 mW, die area, throughput, latency), the clock
reports of both modes passed, and the eight own checks passed. The board
timing sheet and the pad list are written from release 2.0's layout.

Open:
- At a release the sign-off command counts no extra bench, so the
  mutants check of a release run counts the twelve runs alone, 24 of 30
  (bar 26), and fails. This is the command's documented rule (`signoff
  help function`, section mutants), not a fault of it.
- Four mutants survive over all modules with the extra benches (26 of 30,
  at the bar) and two in control logic. Five change bits that no input
  can bring to a pin; one, bit 1 of the weighted power term in the
  normalizer, needs a reference of a few LSB over many periods, which no
  case has (tb/README.rst, Faults out of reach). The long-history case and
  the gated edge bench do not run on the netlists (gatesim runs the twelve
  runs only).
- With the RTL's assertions off, the twelve bench runs and the
  long-history run pass with the engine clock enable one cycle late or one
  cycle early; only the assertions and the gated edge bench catch them.
- The gated edge bench counted its edges through a `[sim]` model of the
  kit's clock gate in run S1. It now binds a counter into the kit's cell
  instead, and release 2.0's function group passed again without the
  `[sim]` table on run S1's database, with run S1's coverage and mutants
  (run N1, runs/function_r20_nosim.rst). The extra benches do not run on
  the netlists.

CI (`.ci/run`, `make ci`) passed in a clean clone of commit 369947d with an
empty HOME in 22 min 41 s, and in a clean clone of commit 493eb2e, which
adds records, docs and the power estimate's scripts, in 22 min 7 s, and
in a clean clone of commit 4bea5b1, with run S1's records, in 23 min 16 s.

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
| `make handoff` | release 2.1's hand-off package (the ECO's GDS, views, pad list, board timing) with its manifest in build/handoff |
| `make handoff-release-2.0` | release 2.0's hand-off package in build/handoff |
| `make signoff` | release 2.1 from a clean checkout: release 2.0's layout checked against run S1, ECO 2 on it, the ECO's GDS, views, board timing sheet and pad list, the whole sign-off run of sic_chip_eco2 with `--record`, the clock reports of both modes, the picture of the ECO's changes and the own checks on the ECO's layout |
| `make signoff-release-2.0` | the same for release 2.0 alone, as run S1 ran it |
| `make eco2-sources` | the patched RTL and testbench of release 2.1 in build/eco2 |
| `make eco2` | ECO 2 through the GDS (build/eco2/flow/final.gds) |
| `make ci-function-eco2` | lock, design and bench of sic_chip_eco2 on the patched RTL |
| `make eco2-cell-count` | runs/cell_count_eco2.rst, the patched RTL at two and four engines |
| `make own-checks` | utilization, TopMetal2 spacing, grid and pad currents, each core supply pad's share, unknown outputs and scan shift on the final layout |
| `make own-long-history` | the long-history case built outside the sign-off command, with the speed probe (about 3 minutes); neither `make ci` nor `make signoff` runs it, since the sign-off's extra bench runs the same case |
| `make gate-edges` | the gated edge bench (tests/gate_edges) built with Verilator outside the sign-off command, two runs in about 15 s; the sign-off configuration runs it as its second extra bench |
| `make gate-edges-selftest` | the gated edge bench on the three engine clock faults of tests/faults, built without the RTL's assertions, each of which it must fail at a window |
