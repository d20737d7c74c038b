# Bulawayo SIC

A four-channel self-interference canceller for an underwater acoustic modem,
as a complete chip in IHP SG13G2. Each hydrophone channel has a 4,096-tap
complex proportionate normalized adaptive filter on the 12-bit transmit
reference at 8 kS/s, which removes the modem's own signal over 512 ms. Two
tap engines with ten 1024x64 SRAMs update 16,384 taps in every sample period
at 102.4 MHz. The chip has about 52,100 logic cells and a 64-pin QFN pad ring.
The user guide and specification are in [doc/](doc/index.rst).

<img src="runs/route.png" width="320" alt="routed chip: pad ring, four SRAM rows, engine channels and spine">

The design is not signed off. Run D1 built the chip from an empty build
folder in a clean clone, with the flow's wires estimated and extracted as
sign-off reads them at each corner and the post-route ECO in three passes.
Its sign-off run (runs/signoff.csv, recorded from that run, with DRC and
LVS) meets setup, hold and the clock checks in every mode and corner for
the first time. Its verdict is SIGNOFF FAIL: the pending rows of slack and
clocks, which the run met, were still listed, and electrical and mutants
stay open. Run D1 is not one command from a clean checkout: its first
`make signoff` at commit b3d72fe stopped in the ECO on a global-route
overflow of 2, and after the fix (commit a04998d, which changes only the
ECO script and its make rules) `make signoff` went on in the same clone
from the ECO, the last part with `make -j4 signoff`
(runs/route_signoff_rc.rst). The RTL was frozen at commit 33f4236, with
one later change to three packed-array selects in the tap engine, proved
equivalent. The figures below come from run D1 at flow commit a04998d.
Since then the repair at global routing splits wires longer than 1,000 um
(trial G2, judged at the global-route estimate), which no run has routed
yet.

## Targets and results

Figures are from run D1 unless the row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| tap updates per sample period | at least 16,384 | 16,384 | bench `workload` |
| latency, last received byte to first output byte | at most 8 sclk cycles | 3 | bench, every traffic run |
| output bit-exact to the reference model | every frame | 8 of 8 cases | bench |
| bench on the synthesized and final netlists | every run passes | 24 of 24 | sign-off gatesim |
| final netlist against the RTL | every register | passes (49 of 25,827 points on random cycles) | sign-off rtl |
| setup and hold slack, routed, extracted, every mode and corner | at least 0 | met: worst setup +0.206 ns, worst hold +0.067 ns over both modes and every corner | sign-off slack |
| slew, capacitance and fanout | library and SDC limits | slow corner, func: 17 pins over slew (worst 3.633 ns against 2.507 ns on engine 0's test-enable net to two clock gates; an SRAM enable and four SRAM data inputs up to 0.719 ns against 0.595 ns), 7 over capacitance (worst 337.1 fF); shift: 8 over capacitance (worst 376.6 fF) | sign-off electrical |
| clock-pin slew, typical corner, and port skew | at most 150 ps | met | sign-off clocks |
| CLK insertion delay, slow corner, func / shift | at most 3.5 ns | 3.120 ns / 3.230 ns | flow/scripts/clock_report.tcl, extracted |
| CLK skew over registers and SRAM clock pins, func / shift | at most 0.6 ns | 0.364 ns / 0.574 ns | same |
| SRAM clocks ahead of the registers (R7) | about 0.3 ns | 0.213 ns on average, spread 0.105 ns | same |
| nets across an SRAM row not started by a register | none planned | 56 at placement (365 in run B4, 36 in run C3) | placement report |
| power, func workload | reported, no limit | 57.5 mW | sign-off power |
| static IR drop | at most 3% | 0.38% (VDD), 0.33% (VSS) | sign-off ir |
| grid current density | technology LEF limits | worst 79.0% of the Metal3 limit | own-currents |
| supply pad current | technology LEF limits on the pad's rails, strap and ring | worst 32.0% (20.2 mA on a core ground pad, Metal4 rail) | own-currents |
| scan shift through every chain, final netlist | all-ones and alternating patterns | passes | own-scan-shift |
| unknown outputs after reset, RTL, elaborated RTL and netlist | none | none | own-xcheck-rtl, -elaborated, -netlist |
| signal routing and ports | Metal1 to Metal5 | passes, every port on its pad pin's Metal5 | sign-off routing |
| router markers, antenna nets | 0 | 0, 0 | sign-off routing, antenna |
| DRC, kit deck | no marker | passes (the 760 Pad.fR markers where a bond pad meets its I/O cell lie inside the kit's cells and are not counted) | sign-off drc |
| LVS | every pin and port on its net | passes, 24 of 24 | sign-off lvs |
| core utilization | 52% at RTL freeze | 51.5% | own-utilization |
| cells, logic without buffers and ties | about 32,000 planned, 64,000 ceiling | 52,066 (92,232 at four engines), no synthesis buffer | synthesis, runs/cell_count.rst |
| coverage, lines and branches | at least 90% | passes | sign-off coverage |
| mutants over all modules | at least 26 of 30 | 23 of 30 | sign-off mutants |
| mutants in control logic | at least 14 of 20 | 17 of 20 | sign-off mutants |

## Closed and open

Closed: the specification and review table, the bit-exact model and its
tests, the RTL at full size, the bench (12 runs) and coverage, the
constraints of both modes, the flow from synthesis to the GDS with scan
(four chains), the planned clock trunk with SRAM clocks built by
construction, repair in both modes with each corner's wires as sign-off
reads them, an incremental post-route ECO in three passes, an own fill,
the hand-off package (`make handoff`), the board timing sheet and the pad
list written from the final layout. On run D1 every item of every sign-off
check passes but those of electrical and mutants. The checks design, size,
bench, coverage, gatesim, structure, crossings, equiv, rtl, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
constrained, sdc, exceptions and goals pass; slack and clocks pass every
item and fail only on their pending rows, which run D1 made stale and which
are now removed; the lock check had nothing to compare in the clone's
folder (N/A). Of the project's own checks, utilization, TopMetal2 spacing,
grid and pad currents, the four-state runs on the RTL, the elaborated RTL
and the netlist, the scan shift and the clock reports of both modes pass;
the scan-shift clock tree meets its insertion and skew targets for the
first time.

Open, each listed in signoff/pending with its figure and cause:
- Electrical: slew on engine 0's test-enable net to its step and LFSR
  clock gates, on an SRAM enable and four SRAM data inputs, and a few
  nets over 300 fF. Repair places its buffers on straight Steiner
  estimates at every stage, while the routes of such nets run round an SRAM
  row: on the nets over 300 fF before run D1's ECO the extraction read 1.42
  times the global-route estimate on average, and half of them were over
  the repair limit at global routing already. The repair at global
  routing now splits wires longer than 1,000 um, which took the nets over
  300 fF at the global-route estimate from 109 to 38 for 869 more buffers
  (trial G2); no run has routed it yet.
- Mutants over all modules. The survivors need a nonzero reference sample
  in engine 1, which first arrives 2,048 pass sets after a reset, far
  beyond the bench's 40 s, or change bits that never reach a pin.
- No `make signoff` has run in one command from a clean checkout on the
  current commit, and no `signoff run --release`, so release 1.0 has not
  been made.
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
| `make own-checks` | utilization, TopMetal2 spacing, currents, unknown outputs and scan shift |
