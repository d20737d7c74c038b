# Bulawayo SIC

A four-channel self-interference canceller for an underwater acoustic modem,
as a complete chip in IHP SG13G2. Each hydrophone channel has a 4,096-tap
complex proportionate normalized adaptive filter on the 12-bit transmit
reference at 8 kS/s, which removes the modem's own signal over 512 ms. Two
tap engines with ten 1024x64 SRAMs update 16,384 taps in every sample period
at 102.4 MHz. The chip has about 52,100 logic cells and a 64-pin QFN pad ring.
The user guide and specification are in [doc/](doc/index.rst).

<img src="runs/route.png" width="320" alt="routed chip: pad ring, four SRAM rows, engine channels and spine">

The design is not signed off: one sign-off item stays open. Release 1.0
is commit e2f9920 (tag v1.0). Run F5 built it with one command,
`make -j4 signoff` (8 threads a stage), in a clean clone with no build
folder: its sign-off run passes every check but mutants, which stays open
in signoff/pending (23 of 30 caught, bar 26), and its verdict is SIGNOFF
OPEN. Setup, hold, the clock checks and the electrical check are met in
both modes at every corner, and DRC and LVS pass. Its release run,
`signoff run --release` in the same clone on the same layout, ended with
SIGNOFF FAIL on mutants alone, since at a release an open item fails; its
other 28 checks passed, the record of figures among them
(runs/release_run.rst, doc/release.rst). Commit 9354208 adds the
long-history run, an own check that replays 2,080 sample periods so that
reference samples reach the second engine's half of the history; it
changes no file of the design, the flow or the sign-off bench. Run F6, the
same one command in a clean clone of commit 9354208, rebuilt the same final
database (the same SHA-256 as run F5) and gave the same verdict, SIGNOFF
OPEN on mutants alone, with all eight own checks passing
(runs/closing_run.rst). The RTL was frozen at commit 33f4236, with one
later change to three packed-array selects in the tap engine, proved
equivalent. The figures below come from run F6 at commit 9354208
(runs/signoff.csv, recorded by its sign-off run), and equal run F5's.

## Targets and results

Figures are from run F6 unless the row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| tap updates per sample period | at least 16,384 | 16,384 | bench `workload` |
| latency, last received byte to first output byte | at most 8 sclk cycles | 3 | bench, every traffic run |
| output bit-exact to the reference model | every frame | 8 of 8 cases | bench |
| the same over 2,080 sample periods, so that samples reach the second engine's half of the history | every frame | 2,080 of 2,080 frames, 107 s of simulation (RTL only) | own-long-history, outside the sign-off bench |
| bench on the synthesized and final netlists | every run passes | 24 of 24 | sign-off gatesim |
| final netlist against the RTL | every register | passes (49 of 25,827 points on random cycles) | sign-off rtl |
| setup and hold slack, routed, extracted, every mode and corner | at least 0 | met: worst setup +0.380 ns, worst hold +0.069 ns over both modes and every corner | sign-off slack |
| slew, capacitance and fanout | library and SDC limits | met: no pin over in either mode at any corner (run D1: 17 over slew, 7 over capacitance) | sign-off electrical |
| clock-pin slew, typical corner, and port skew | at most 150 ps | met: 59.0 ps | sign-off clocks |
| CLK insertion delay, slow corner, func / shift | at most 3.5 ns | 3.079 ns / 3.230 ns | flow/scripts/clock_report.tcl, extracted |
| CLK skew over registers and SRAM clock pins, func / shift | at most 0.6 ns | 0.328 ns / 0.556 ns | same |
| SRAM clocks ahead of the registers (R7) | about 0.3 ns | 0.227 ns on average, spread 0.041 ns | same |
| nets across an SRAM row not started by a register | none planned | 56 at placement (365 in run B4, 36 in run C3) | placement report |
| power, func workload | reported, no limit | 57.6 mW | sign-off power |
| static IR drop | at most 3% | 0.39% (VDD), 0.33% (VSS) | sign-off ir |
| grid current density | technology LEF limits | worst 79.2% of the Metal3 limit | own-currents |
| supply pad current | technology LEF limits on the pad's rails, strap and ring | worst 32.1% (20.3 mA on a core ground pad, Metal4 rail) | own-currents |
| scan shift through every chain, final netlist | all-ones and alternating patterns | passes | own-scan-shift |
| unknown outputs after reset, RTL, elaborated RTL and netlist | none | none | own-xcheck-rtl, -elaborated, -netlist |
| signal routing and ports | Metal1 to Metal5 | passes, every port on its pad pin's Metal5 | sign-off routing |
| router markers, antenna nets | 0 | 0, 0 | sign-off routing, antenna |
| DRC, kit deck | no marker | passes | sign-off drc |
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
extraction, an own fill, the hand-off package (`make handoff`), the board
timing sheet and the pad list written from the final layout. On run F6
every sign-off check passes but mutants: design, size, bench, coverage,
gatesim, structure, crossings, equiv, rtl, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions and goals; lock had
nothing to compare in the clone's folder (N/A). Of the project's own
checks, utilization, TopMetal2 spacing, grid and pad currents, the
four-state runs on the RTL, the elaborated RTL and the netlist, the scan
shift, the long-history run and the clock reports of both modes pass.

Open (the mutants row stands in signoff/pending with its figure and cause;
the other two items are not sign-off checks):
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
- The release run of release 1.0 fails on mutants, since at a release an
  open item fails.
- The top and bottom core supply pads have no strap of their own to the
  core ring and reach it round the corners of the pad ring, so the left and
  right pads carry most of the current. Every pad is within its limits.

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
| `make handoff` | the hand-off package with its manifest in build/handoff |
| `make signoff` | everything from a clean checkout to the GDS and views, then `signoff run --record`, the clock reports and the own checks |
| `make own-checks` | utilization, TopMetal2 spacing, currents, unknown outputs, scan shift and the long-history run |
| `make own-long-history` | the bench's vector player over 2,080 pass sets, outside the sign-off bench (about 3 minutes) |
