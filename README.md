# Bulawayo SIC

A four-channel self-interference canceller for an underwater acoustic modem,
as a complete chip in IHP SG13G2. Each hydrophone channel has a 4,096-tap
complex proportionate normalized adaptive filter on the 12-bit transmit
reference at 8 kS/s, which removes the modem's own signal over 512 ms. Two
tap engines with ten 1024x64 SRAMs update 16,384 taps in every sample period
at 102.4 MHz. The chip has about 52,100 logic cells and a 64-pin QFN pad ring.
The user guide and specification are in [doc/](doc/index.rst).

<img src="runs/route.png" width="320" alt="routed chip: pad ring, four SRAM rows, engine channels and spine">

The design is not signed off: one sign-off item stays open. The current
release is 1.1, commit 48ff6c5 (tag v1.1): release 1.0's layout with one
engineering change order, ECO 1, which adds straps on the top metals
between the core ring and the 35 pads of the top and bottom edges, so that
each edge's core supply pair feeds its own side of the core. Run E3 built
it with one command, `make -j4 signoff` (8 threads a stage), in a clean
clone with no build folder. The command rebuilt release 1.0's final
database and GDS bit for bit (SHA-256 07e1b26f..., as runs F5, F6 and E2),
applied the ECO (the same files as run E2), and ran the two sign-off
configurations one after the other: signoff/sic_chip_eco1.toml on the
ECO's layout, then signoff/sic_chip.toml on release 1.0's. ECO 1's run
gave SIGNOFF OPEN: every check passed but mutants, which stays open in
signoff/pending (23 of 30 caught, bar 26), with lock, frozen and the
metal-only goals among the 29 passed. Release 1.0's gave SIGNOFF OPEN with
28 passed and the same recorded figures as run F6. In run E3 the clock
reports and release 1.0's eight own checks passed; the run then stopped
with the session that had started it, in the ECO's own checks, so the
last two targets of the command (`make own-checks-eco1`, six passed, and
`make eco1-targets-selftest`) ran by hand in the same clone and passed. In
that clone the release run, `signoff run signoff/sic_chip_eco1.toml
--release`, gave SIGNOFF FAIL on mutants alone (30 passed, the record of
figures among them), and `make handoff` and `make handoff-v1.0` built both
packages (runs/eco1_straps.rst, doc/release.rst).

Release 1.0 is commit e2f9920 (tag v1.0), built and released by run F5
(runs/release_run.rst); run F6 rebuilt the same database on commit 9354208,
which added the long-history run (runs/closing_run.rst). The RTL was frozen
at commit 33f4236, with one later change to three packed-array selects in
the tap engine, proved equivalent. The figures below come from run E3 at
commit 48ff6c5 (the sic_chip_eco1 rows of runs/signoff.csv, recorded by
the ECO's sign-off run and equal to run E2's; the sic_chip rows are run
F6's, recorded again unchanged by run E3).

## Targets and results

Figures are of release 1.1 (ECO 1's layout) from run E3. Where a row gives release 1.0's figure too, it is run F6's.

| target | specification | measured | source |
|---|---|---|---|
| tap updates per sample period | at least 16,384 | 16,384 | bench `workload` |
| latency, last received byte to first output byte | at most 8 sclk cycles | 3 | bench, every traffic run |
| output bit-exact to the reference model | every frame | 8 of 8 cases | bench |
| the same over 2,080 sample periods, so that samples reach the second engine's half of the history | every frame | 2,080 of 2,080 frames in 159 s (RTL only) | own-long-history, outside the sign-off bench |
| bench on the synthesized and final netlists | every run passes | 24 of 24 | sign-off gatesim |
| final netlist against the RTL | every register | passes (49 of 25,827 points on random cycles) | sign-off rtl |
| setup and hold slack, routed, extracted, every mode and corner | at least 0 | met: worst setup +0.380 ns, worst hold +0.069 ns over both modes and every corner (as release 1.0) | sign-off slack |
| slew, capacitance and fanout | library and SDC limits | met: no pin over in either mode at any corner | sign-off electrical |
| clock-pin slew, typical corner, and port skew | at most 150 ps | met: 59.0 ps | sign-off clocks |
| CLK insertion delay, slow corner, func / shift | at most 3.5 ns | 3.079 ns / 3.230 ns (release 1.0's tree, unchanged by ECO 1) | flow/scripts/clock_report.tcl, extracted |
| CLK skew over registers and SRAM clock pins, func / shift | at most 0.6 ns | 0.328 ns / 0.556 ns | same |
| SRAM clocks ahead of the registers (R7) | about 0.3 ns | 0.227 ns on average, spread 0.041 ns | same |
| nets across an SRAM row not started by a register | none planned | 56 at placement (365 in run B4, 36 in run C3) | placement report |
| power, func workload | reported, no limit | 57.6 mW | sign-off power |
| static IR drop | at most 3% | 0.22% (VDD), 0.21% (VSS); release 1.0 0.39%, 0.33% | sign-off ir |
| grid current density | technology LEF limits | worst 49.5% of the Metal3 limit (release 1.0 79.2%) | own-currents |
| supply pad current | technology LEF limits on the pad's rails, strap and ring | worst 21.7% (13.7 mA on the top core supply pad, Metal4 rail); release 1.0 32.1% | own-currents |
| share of each net's current on each core supply pad (ECO 1) | 12.5% to 37.5% | 20.9% to 28.6% (release 1.0 9.0% to 42.2%) | eco1-targets |
| metal-only change (ECO 1) | no cell added, removed or moved, no signal net rerouted | 0, 0, 0, 0 (the frozen check also counts VDD and VSS, which carry the straps) | sign-off frozen, eco1-targets |
| scan shift through every chain, final netlist | all-ones and alternating patterns | passes | own-scan-shift |
| unknown outputs after reset, RTL, elaborated RTL and netlist | none | none | own-xcheck-rtl, -elaborated, -netlist |
| signal routing and ports | Metal1 to Metal5 | passes, every port on its pad pin's Metal5 | sign-off routing |
| router markers, antenna nets | 0 | 0, 0 | sign-off routing, antenna |
| DRC, kit deck | no marker | passes | sign-off drc |
| TopMetal2 spacing beside lines over 5 um (TM2.bR) | at least 5 um | closest 6.6 um | own-tm2-spacing |
| LVS | every pin and port on its net | passes, 24 of 24 | sign-off lvs |
| core utilization | 52% at RTL freeze | 51.7% | own-utilization |
| cells, logic without buffers and ties | about 32,000 planned, 64,000 ceiling | 52,066 (92,232 at four engines), no synthesis buffer | synthesis, runs/cell_count.rst |
| coverage, lines and branches | at least 90% | passes (99.2% and 98.8%) | sign-off coverage |
| mutants over all modules | at least 26 of 30 | 23 of 30 (the long-history run, outside the bench, fails on the other 4 that need engine 1's history, by hand) | sign-off mutants, runs/mutants_long_history.rst |
| mutants in control logic | at least 14 of 20 | 17 of 20 | sign-off mutants |

## Closed and open

Closed: the specification and review table, the bit-exact model and its
tests, the RTL at full size, the bench (12 runs) and coverage, the
constraints of both modes, the flow from synthesis to the GDS with scan
(four chains), the planned clock trunk with SRAM clocks built by
construction, repair in both modes with each corner's wires as sign-off
reads them and wires split at 1,000 um after global routing, an
incremental post-route ECO in three passes that sizes drivers on the
extraction, an own fill, ECO 1 (the straps to the top and bottom pads, a
metal-only stage on release 1.0's database with a sign-off configuration
of its own), the hand-off package (`make handoff`), the board timing sheet
and the pad list written from the final layout. On run E3 every sign-off
check of ECO 1's configuration passes but mutants: lock, design, size,
bench, coverage, gatesim, structure, crossings, equiv, rtl, frozen,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and
goals. Release 1.0's configuration passed the same checks but frozen (not
configured) in run E3, as in run F6 on the
same files. Of the project's own checks, utilization, TopMetal2
spacing, grid and pad currents, the scan shift and the four-state netlist
run pass on both layouts, the four-state runs on the RTL and the elaborated
RTL, the long-history run and the clock reports of both modes pass, and
ECO 1's targets pass (runs/eco1_straps.rst).

Open (the mutants rows stand in signoff/pending with their figure and
cause, one for each configuration):
- Mutants over all modules: 23 of 30 caught, bar 26 (control logic 17 of
  20, bar 14). Four survivors need a nonzero reference sample in engine
  1's half of the history or at engine 0's boundary, which first arrives
  in the 2,049th pass set after a reset, at least 16.8 million clk cycles
  (164 ms) later. Three attempts: two rounds of better tests took the
  count from 17 to 21 (test mode, stray writes, a restarted reference) and
  from 21 to 23 (the saturation case at the least shift); the third, run
  L1, built the long-history run, which fails on all four when run by hand
  on the sign-off's mutated bench (at output frames 2,051 to 2,059), but
  takes about 100 to 130 s, while the design alone simulates 2.0 to 3.2 ms of
  chip time a second, so no run to that sample fits the 40 s that the
  bench's twelve runs share, and the bench may not preload memories inside
  the chip (runs/mutants_long_history.rst). Three survivors change bits
  that no input can bring to a pin (bit 3 of a rounded increment that
  every shift of 4 or more drops, the reset of a synchronizer stage that
  the first spi_sck edge overwrites before use, and engine-1 reference
  reads turned into writes with every mask bit low); see tb/README.rst,
  Faults out of reach.
- The release runs of releases 1.0 and 1.1 fail on mutants alone, since at
  a release an open item fails (release 1.1's, run E3: 30 checks passed,
  the record of figures among them).
- ECO 1 removes 188 TopMetal1 fill tiles beside its straps and places none
  back, since no tile fits there; the density rules still pass.
- The frozen check counts VDD and VSS as rerouted nets (2), since the
  straps are their wires; ECO 1's goal bounds the other nets, 0 of 73,585
  signal nets changed (eco1-targets compares every net of the two DEFs).
- `make signoff` runs its two sign-off runs one after the other, since side
  by side they exceeded the machine's memory in run E2 (48 GB in use of
  47 GB; ECO 1's alone peaks at 32.1 GB). The whole command so takes about
  7 hours, most of it in the kit's DRC with its extra rules (over 8,000 s
  in each run). Run E3's stopped with the session that had started it, in
  the ECO's own checks, and gave no exit status; its last two targets
  then ran by hand in the same clone and passed.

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
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make back-eco` | the back end through the post-route ECO |
| `make views` | the hand-off views: LEF, netlist, Liberty and SPEF at three corners, SDC of both modes |
| `make board-timing` | doc/board_timing.rst from the final layout |
| `make pad-list` | doc/pads.rst from the final layout, checked against the pad table |
| `make eco1` | ECO 1 on release 1.0's final database: build/eco1/final.odb, the GDS, DEF and netlist |
| `make eco1-views` | the hand-off views of ECO 1's layout |
| `make handoff` | release 1.1's hand-off package with its manifest in build/handoff |
| `make handoff-v1.0` | release 1.0's package in build/handoff_v1.0 |
| `make signoff` | everything from a clean checkout to both layouts and their views, then the two sign-off runs one after the other (ECO 1's first) with `--record`, the clock reports and the own checks on both layouts |
| `make own-checks` | utilization, TopMetal2 spacing, currents, unknown outputs, scan shift and the long-history run |
| `make own-checks-eco1` | the layout's own checks on ECO 1's layout, and ECO 1's targets against release 1.0 |
| `make own-long-history` | the bench's vector player over 2,080 pass sets, outside the sign-off bench (about 3 minutes) |
