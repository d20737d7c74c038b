# Bulawayo SIC

A four-channel self-interference canceller for an underwater acoustic modem,
as a complete chip in IHP SG13G2. Each hydrophone channel has a 4,096-tap
complex proportionate normalized adaptive filter on the 12-bit transmit
reference at 8 kS/s, which removes the modem's own signal over 512 ms. Two
tap engines with ten 1024x64 SRAMs update 16,384 taps in every sample period
at 102.4 MHz. The chip has about 51,800 logic cells and a 64-pin QFN pad ring.
The user guide and specification are in [doc/](doc/index.rst).

<img src="runs/route.png" width="320" alt="routed chip: pad ring, four SRAM rows, engine channels and spine">

The design is not signed off. Run B4 (flow commit 0c5b006) takes the
frozen RTL from synthesis to a GDS with seal ring and fill, and the full
sign-off run on it (runs/signoff.csv) fails on the items listed under Open.
The RTL is frozen at commit 33f4236: from here on an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Figures are from run B4 unless the row says otherwise. The sign-off rows
come from `make signoff` on that layout, and runs/signoff.csv from a
`signoff run --record` of every check but DRC and LVS on the same files.

| target | specification | measured | source |
|---|---|---|---|
| tap updates per sample period | at least 16,384 | 16,384 | bench `workload` |
| latency, last received byte to first output byte | at most 8 sclk cycles | 3 | bench, every traffic run |
| output bit-exact to the reference model | every frame | 8 of 8 cases | bench |
| bench on the synthesized and final netlists | every run passes | 24 of 24 | sign-off gatesim |
| setup slack, routed, extracted, every mode and corner | at least 0 | -0.063 ns, one endpoint (func, slow) | sign-off slack |
| hold slack, routed, extracted, every mode and corner | at least 0 | +0.036 ns | sign-off slack |
| slew and capacitance, slow corner | library limits | 12 pins over slew, 28 over capacitance | sign-off electrical |
| clock-pin slew, typical corner | at most 150 ps | 160.7 ps on 6 pins | sign-off clocks |
| CLK insertion delay, slow corner, func / shift | at most 3.5 ns | 3.008 ns / 3.886 ns | flow/scripts/clock_report.tcl, extracted |
| CLK skew over registers and SRAM clock pins, func / shift | at most 0.6 ns | 0.646 ns / 1.524 ns | same |
| SRAM clocks ahead of the registers (R7) | about 0.3 ns | 0.326 ns on average | same |
| power, func workload | reported, no limit | 57.4 mW | sign-off power |
| static IR drop | at most 3% | 0.39% (VDD), 0.33% (VSS) | sign-off ir |
| grid current density | technology LEF limits | worst 79.8% of the Metal3 limit | own-currents |
| supply pad current | the kit gives no limit | 12.0 mA per core supply pad, unjudged | own-currents |
| port timing at the pads | the board budgets | every margin positive | doc/board_timing.rst |
| scan shift through every chain, final netlist | all-ones and alternating patterns | passes | own-scan-shift |
| router markers, antenna nets | 0 | 0, 0 | sign-off routing, antenna |
| DRC, kit deck | no marker | passes (the 760 Pad.fR markers where a bond pad meets its I/O cell lie inside the kit's cells and are not counted) | sign-off drc |
| LVS | every pin and port on its net | passes | sign-off lvs |
| core utilization | 52% at RTL freeze | 51.4% | run B4 |
| cells, logic without buffers and ties | about 32,000 planned, 64,000 ceiling | 51,822 (91,027 at four engines) | synthesis, runs/cell_count.rst |
| coverage, lines and branches | at least 90% | passes | sign-off coverage |
| mutants over all modules | at least 26 of 30 | 21 of 30 | sign-off mutants |
| mutants in control logic | at least 14 of 20 | 18 of 20 | sign-off mutants |

## Closed and open

Closed: the specification and review table, the bit-exact model and its
tests, the RTL at full size, the bench (12 runs) and coverage, the
constraints of both modes, the flow from synthesis to the GDS with scan
(four chains of 1,915 and 1,916 flops), the planned clock trunk, repair in
both modes, a post-route ECO stage, an own fill, the hand-off views and the
board timing sheet. Sign-off's lock, design, size, bench, gatesim,
coverage, structure, crossings, equiv, placement, macros, grid, antenna,
power, ir, corners, constrained, sdc and exceptions checks pass on run B4,
and so do DRC and LVS on the filled GDS. The parasitics and DRC checks failed in
that run only on their stale pending rows, since removed.

Open, each listed in signoff/pending with its figure and cause:
- Setup on one engine-1 rounding endpoint (-0.063 ns) and the electrical
  misses, on long nets whose driver and flop stand on either side of an
  SRAM row.
- Clock-pin slew of the gain unit's power registers, 850 um from their tree
  buffer, and the clock tree's skew in func mode (0.646 ns) and skew and
  insertion in shift mode.
- The RTL check: the sequencer state, which synthesis re-encodes one-hot,
  and a few merged registers have no partner, which leaves 1,557 registers
  unproved against the RTL.
- The pad nets on TopMetal2 against the Metal5 signal bound, which the kit's
  I/O cells make unavoidable.
- Mutants over all modules: 21 of 30. The nine survivors need a nonzero
  reference sample in engine 1, which first arrives 2,048 pass sets after a
  reset, far beyond the bench's 40 s, or change bits that never reach a pin.
- The pad part of the current check, for want of a limit from the kit, and
  the four-state run on the RTL itself, which Icarus cannot compile.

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
| `make signoff` | everything from a clean checkout to the GDS and views, then `signoff run --record`, the clock reports and the own checks |
| `make own-checks` | utilization, TopMetal2 spacing, currents, unknown outputs and scan shift |
