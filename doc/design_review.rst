Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was worked as a concrete case,
and the plan was fixed before the RTL was written. A second reading of the
plan added cases C1 to C5. The last column names the test or run that covers
each finding. A row whose cover is not yet in place says so.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In R0 every SRAM pin lies on the bottom edge, so rows facing the wrong way leave up to 1 mm of wire on each read data bit, beyond the 1.5 ns read budget.
     - serious
     - Rows A and C in R0, rows B and D in MX. The floorplan script finds each pin edge by query.
     - The CI floorplan check (fails on a flipped macro) and the placed SRAM read-path slack.
   * - R2
     - A prediction formed with the coefficients from before the update never cancels a tone at a step of 1 (error 1, 1, 0, -1, -1, 0 repeating).
     - serious
     - The prediction accumulates the updated coefficients w'.
     - Model test R2 (a tone cancels within a few samples at a step of 1) and the bit-exact bench.
   * - R3
     - A reset synchronizer on the idle SPI clock ate the first two edges of the first command.
     - serious
     - The shifter has no synchronizer and no reset. It is cleared while ``spi_cs_n`` is high.
     - Bench run ``rst_first_spi`` (first transaction a write that reads back, then back-to-back transactions).
   * - R4
     - Resetting one side of a four-deep FIFO alone changed three Gray bits under the other side's synchronizer, which then saw stale entries.
     - serious
     - Each FIFO resets as a unit. A RESET bit stays set until both sides have been reset and released.
     - Bench runs ``resets`` and ``reset_sweep`` (each reset alone and together, at minimum length, in each cycle of a transfer).
   * - R5
     - Matching frames, references and predictions by FIFO order alone shifted every later output by a period after one late frame.
     - serious
     - One frame entry per receive frame, tagged predictions, stale ones dropped, a primed zero after reset, late frames run with a zero step.
     - Bench runs ``late_frames`` and ``missing_doubled``, and start-up in every case, bit-exact against the model.
   * - R6
     - The RESET bits and the ``spi_cs_n`` clear, driven by flops inside the chains, cleared flops in mid-shift.
     - serious
     - In test mode those clears are gated off and ``rst_n`` is the only clear.
     - Scan shift simulation through every chain on the final netlist (``make own-scan-shift``), which passes on runs B4, F4, F5 and F6.
   * - R7
     - SRAM input hold is long at the slow corner too (0.85 to 1.11 ns), about 0.75 ns more than a neighbouring flop gives, on about 1,400 pins.
     - serious
     - A_BM tied high on the coefficient SRAMs, SRAM clock pins taken about 0.3 ns early, the remaining delay cells counted in the area.
     - Hold slack at both corners after the clock tree and the hold-cell count in the run records. Each SRAM clock now comes from a chain of equal length off its channel's tap, retimed to stand 0.3 ns ahead of the registers; run F4 met hold after the tree with 1,071 hold cells, 259 of them in front of SRAM inputs (run C3: 895 and 265; run B4: 1,371 and 280), and sign-off's hold at every corner (+0.069 ns); its SRAM clocks stand 0.227 ns ahead of the registers on average.
   * - R8
     - Plain rounding to 16 bits loses every increment under half an LSB, so a -6 dBFS echo stops near 18 dB of cancellation.
     - serious
     - Dithered rounding from a per-engine LFSR, on the taps that carry the echo (see C2).
     - Model test R8 (cancellation of a fixed path keeps improving past 18 dB) and the bit-exact bench.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - failing case
     - fix
     - covered by
   * - A 16-bit prediction saturated before the subtraction gives -2,767 for d = 30,000 and y = 40,000, where -10,000 is right.
     - The prediction crosses at 18 bits and the output saturates once.
     - Bench run ``saturation``.
   * - A gain floor of zero never starts adaptation from cleared coefficients, and a silent reference makes the normalizer zero.
     - GAIN_FLOOR resets to a nonzero value (a write of 0 stores 1), and the normalizer has a floor of 65,536.
     - Bench run ``workload`` (adapts from the clear) and ``freeze_regs``.
   * - -32,768 and the conjugate of -2,048 overflow their widths.
     - Coefficients saturate to plus or minus 32,767, and the conjugate is formed inside the product.
     - Bench run ``saturation``.
   * - Gains without normalization make the step scale with the echo level.
     - The normalizer includes the channel's gain sum.
     - Model tests and the bit-exact bench.
   * - An EWMA much faster than the span inflates the step in the reverberant tail.
     - Weight 2^-12, given in the specification.
     - Bit-exact bench.
   * - Gaps in ``rx_valid`` were unbounded.
     - A receive frame completes within 64 ``sclk`` cycles of its first byte.
     - Specification rule, exercised by the bench's frame driver.
   * - The floorplan bands summed to more than the core.
     - The spine takes what remains, about 760 um in a 2.55 mm core.
     - Floorplan stage and the CI floorplan check.
   * - The SCLK tree spans 2.4 mm of ports, and the 2 ns input hold is shorter than its insertion.
     - A balanced SCLK tree, and delay cells on the SCLK and SPI inputs.
     - Port timing at sign-off (the slack check in both modes) and doc/board_timing.rst, generated from the final layout.
   * - Metal5 is the horizontal layer.
     - The trunk runs upright on Metal4 and across on Metal5.
     - Clock tree stage (flow/scripts/4_2_cts.tcl), which builds the trunk with double width and spacing.
   * - The leaf level under the fanout limit of 8 takes about 1.0 ns, leaving 0.35 ns of insertion margin.
     - The trunk is measured at the first clock tree.
     - The clock report (flow/scripts/clock_report.tcl) on the extracted layout, in both modes.
   * - The 10 pF board load exceeds the output pads' Liberty limit.
     - The output pad pins are listed as macro pins, inside the tables' 15 pF.
     - Sign-off electrical check.
   * - Bonding ``clk`` to the left side took it off the bottom side.
     - The two surplus top pads bond to the left side, and the bottom edge's rightmost pad to the right side.
     - Pad list.
   * - In shift, paths between former domains are timed as ``clk`` paths.
     - They meet timing at 40 ns or get an exception with its reason.
     - Shift-mode timing.
   * - A falling-edge MISO flop inside a chain loses a bit in shift.
     - Falling-edge flops stand at chain heads.
     - Scan shift simulation through every chain on the final netlist (``make own-scan-shift``).

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - After 10 s of silence P is near zero. When the reference restarts, P times the gain sum sees 64 samples of energy, while the taps that hold half of the gain sum already see all of it, so the effective step is about 16 and the filter diverges. A start from cleared coefficients has equal gains and hides this.
     - serious
     - Each pass also accumulates Q, the sum of g times the tap's sample power, and the normalizer takes the larger of Q and P times the gain sum.
     - Model test of a restart after silence.
   * - C2
     - Dithering every tap adds a jump with the probability of its mean increment on all 4,096 taps, which settles the residual near 24 dB below the echo at any step size.
     - serious
     - Only pairs of taps with a coefficient at or above DITHER_THRESHOLD are dithered. The others are rounded to nearest.
     - Model test of the noise floor over 16,000 samples (2 s): 51 dB below the echo with the pair rule, 23 dB with every tap dithered. The same runs set the reset values of DITHER_THRESHOLD (16) and GAIN_FLOOR (2).
   * - C3
     - After an SCLK-only reset the coefficients are kept, but the first frame takes the primed zero, so its error is the whole echo and the pass set corrects good coefficients for it.
     - serious
     - The primed frame is marked in its entry and runs with a zero step, without a status bit.
     - Model test of an SCLK reset after convergence, and the bench run ``resets``.
   * - C4
     - A receive frame broken off after five bytes was counted by the SCLK side but gave no entry, so the two sides' period numbers differed for good and every later prediction was dropped as stale.
     - serious
     - The entry carries the SCLK side's frame number, the prediction returns with that number plus one, and the primed prediction is accepted whatever its tag. Because a two-bit tag repeats after four frames, the SCLK side also keeps a prediction only while it belongs to the latest written entry.
     - Model test of a broken-off frame, the bench run ``aborts`` (with an overrun), and the unit bench of ``out_port``.
   * - C5
     - A write held as a level that ``spi_cs_n`` clears can vanish before CLK samples it, or be cleared while CLK stores from it, if chip select rises soon after the last clock edge.
     - serious
     - A finished write crosses as a toggle with its address and data held, not cleared by ``spi_cs_n``. CLK's history flop follows the toggle while the register file is in reset.
     - Bench run ``spi_timing`` (chip select rising 5 ns and 25 ns after the last edge).

Release 2.0, power recovery
---------------------------

The part of the plan that stops each engine's clock between pass sets was
reviewed against the requirements, the rest of the plan and release 1.2's
RTL, clock script and run records.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The gate opened two cycles before the history write, but every pass set starts with the history read that the sequencer sends from START four cycles earlier, and ``boundary_q`` loads from it. The read is lost, so engine 1 stores a wrong x[n-2048]. After a reset those samples are zero for 2,048 pass sets, so the twelve bench runs pass and only the long-history case fails, near frame 2,050.
     - serious
     - The enable is set when the sequencer takes the frame entry, exactly two cycles ahead of the read reaching the engine.
     - The RTL's assertions on engine operations while the gate is closed and on the enable's schedule. The ``[[fault]]`` that opens the gate one cycle late fails the bench through them (``engine clock stopped during a pass set``), and the gated edge bench fails it on its counts with the assertions off (``make gate-edges-selftest``).
   * - P2
     - Behind the gate, the engine flops and all ten SRAM clock pins leave the ``clk`` pad net, where the released clock script finds its tap loads and SRAM chains. The taps get no registers, the SRAM chain mean divides by zero, one leaf tree of about 1,930 sinks per engine spans 2.7 mm, and the gate would be moved up its tree. Shift skew has 0.044 ns left.
     - serious
     - Build trunk, H-tree, taps and SRAM chains as before, then insert the gate between the centre and each engine's stem (or one copy per tap), keep it out of the leaf trees and the gate-moving step, and balance the registers behind it as free ones.
     - The clock reports of both modes at the first clock tree and at global route, with the per-tap register counts against release 1.2's (runs/clock_gated.rst, runs K1 to K3), the clock reports of the final layout in ``make signoff``, and ``make check-clock-gates`` in CI, which traces every engine register and SRAM clock pin through its own engine gate and fails on eight planted faults (``make check-clock-gates-selftest``).
   * - P3
     - With slack in the enable's schedule (a drain two cycles past the last sums, two lead cycles), an enable one or two cycles early at the end or one cycle late at the start changes no output, and with mutants near the bars two such draws fail them. A count that fails only on a gate open too long misses those, and would also fail the correct design, whose gate is open through the clear after a reset.
     - serious
     - The enable falls with the engine's last operation. The edge-count bench is exact and two-sided for each pass set, with the clear as its own window, and the assertions also fail on a gate open with no work pending.
     - The gated edge bench (tests/gate_edges) as the second extra bench of signoff/sic_chip.toml, in coverage and mutants, and the three ``[[fault]]`` entries (one cycle late, one cycle early, held open), each of which fails the bench. The sign-off runs of bench, coverage and mutants on commits 38e57b4 and 1141c01 each gave 27 of 30 mutants over all modules and 18 of 20 in control logic, and the gated edge bench alone caught one of them (the sequencer's phase stuck at 0). Run S1 on commit 369947d, with the gates of ``error_gain`` and the sequencer, gave 26 of 30 and 18 of 20, and its faults check caught all three. ``make gate-edges-selftest`` shows the bench failing all three faults on its counts with the assertions off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - failing case
     - fix
     - covered by
   * - At 49 mW the saving needed (8.6 mW) is close to the engines' whole idle share of clock and register power.
     - Estimate on the gated netlist at placement, rank other register groups by a power run of release 1.2's layout, and gate those that load in under half of their cycles.
     - The power estimate on the gated netlist after the clock tree and its repair, before routing (runs/power_estimate.rst), and the sign-off power check with its goal of at most 49 mW on release 2.0's layout.
   * - The plan said fill goes beside the pad straps, where release 1.1 found that no fill tile fits.
     - The grid script draws the straps, and fill goes where it fits, as the density rules require.
     - The grid script draws the straps (runs/grid_straps.rst), the fill script fills the gaps beside them, and the sign-off density and DRC checks judge release 2.0's layout in ``make signoff``.
   * - The plan let the SRAM capture flops share the gate's delay and also keep a free leaf clock.
     - They stay under the engine gate with the SRAMs, with no gate of their own.
     - In the RTL, every register of ``tap_engine`` is clocked by the engine gate or by a gate below it, and ``make check-clock-gates`` in CI traces every engine register and SRAM clock pin through its engine's gate on the placed design.
   * - power/instances.tsv is a build output, not in the repository.
     - The baseline comes from a power run of release 1.2's rebuilt layout, with excerpts committed under runs/.
     - The power run of release 1.2's layout (run E4's database) and its excerpt by group, unit and register group in runs/power_baseline.rst, written by flow/scripts/power_by_unit.py.

Release 2.1, functional change
------------------------------

The plan of release 2.1, which added REVISION, RANGE and RANGE_IRQ_ENABLE by
an engineering change order on release 2.0's routed database, was reviewed
once against the requirements, the whole plan and release 2.0's interface
and RTL. The first draft put a SATURATED bit in STATUS, its enable in bit 5
of IRQ_ENABLE and REVISION at 0x0A, with the flag formed in ``out_port`` and
carried through the frame FIFO. Release 2.1 is now a new layout of release
2.0's flow on the patched RTL (:doc:`release`), so the covers that belonged
to the engineering change order alone (F5 and the last table) applied to
ECO 2 at commit d697274 and no longer run. The last column names each cover
and what the runs showed of it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The locked cases fix release 2.0's register map. The case ``rst_first_spi`` writes IRQ_ENABLE = 0xFFEA and expects 0x000A, and reads 0 at 0x0A. The SPI timing run (``spi_timing``) expects 0 at 0x0A to 0x0F, and the cases ``resets`` and ``long_history`` read STATUS = 0x0000 at the end, after outputs at the rails. A new STATUS or IRQ_ENABLE bit, or any register at 0x0A, fails them, and a model that writes the new values would rewrite locked files, so ``make model`` would fail in CI.
     - serious
     - STATUS and IRQ_ENABLE are unchanged. The reference model has a release switch with release 2.0 as its default, release 2.1's cases are generated into a folder of their own, the bench change is a patch in eco/, and each configuration runs its own bench and cases.
     - ``make model``, which checks release 2.0's and release 2.1's generated cases (tests/cases and tests/cases/release_2_1), and CI, which runs lock, design and bench of both configurations (signoff/sic_chip.toml and signoff/sic_chip_r21.toml). Both passed in a CI run in a clean clone.
   * - F2
     - With an abort waiting, a write of RESET bit 0 whose FIFO reset holds the frame FIFO's write side at the entry write (near step 15 of an output frame) keeps the write pointers at zero. The FIFO never reads full, the push counts as written and clears the abort flag, and the entry is lost. The table of meeting requests said that a CLK-domain reset keeps those flags. This is release 2.0's behaviour.
     - serious
     - Stated in the specification of both releases (:doc:`interface`, section Resets, Frame entries during a FIFO reset, and the corrected table of meeting requests) and not changed in release 2.1, whose FIFO reset still loses an entry pushed while the frame FIFO's write side is in reset, with its flags.
     - The directed bench tests/entry_reset in both configurations, which resets the CLK domain at each ``sclk`` offset from -10 to +10 cycles around the entry write of a frame with an abort waiting and checks STATUS after the next entry, and the specification's statement. Release 2.1's SCLK sides enter and leave a FIFO reset two ``sclk`` edges later, so its table of outcomes (``+release_2_1``) loses the flag from offset -6 instead of -4. The bench passes each release on its own table.
   * - F3
     - Release 2.0 lets firmware write 0xFFFF to IRQ_ENABLE, since unused bits ignore writes. With the enable in bit 5, such firmware gets the new interrupt, clears STATUS with 0x001F and leaves ``irq`` at 1 for good.
     - serious
     - The enable is RANGE_IRQ_ENABLE at 0x0C, which resets to 0, and IRQ_ENABLE is unchanged.
     - The release 2.1 case ``range_legacy_firmware``, which writes IRQ_ENABLE = 0xFFFF, brings an output to full scale, clears STATUS with 0x001F, and checks that ``irq`` is 0 and that IRQ_ENABLE reads 0x001F. It passed in the bench of run F1.
   * - F4
     - With d = 32,767 and no prediction the difference lies in range, so a flag on the clipped difference stays 0, although the plan's purpose included a received sample at the rail.
     - serious
     - The event is an output at full scale (32,767 or -32,768), which includes a received sample at the rail with no prediction and a late frame's output. The specification says that clipping of the received sample under a nonzero prediction whose difference lies in range is not reported.
     - Release 2.1 cases with outputs at each rail from primed and late frames and under predictions of the same and the opposite sign, each followed by a RANGE read (the case ``range_rails``), and RANGE reads over the saturating run of the case ``saturation``. Both passed in the bench of run F1, and the fault that leaves the Q output out of the event fails ``saturation``.
   * - F5
     - Formed in ``out_port`` from the 19-bit difference, the flag's fan-in cone reaches back through the receive value multiplexer and the prediction gating, about 115 cells and 150 rerouted nets, because copied gates cannot share the unnamed nets of the routed copy. The first estimate of under 100 cells could not hold.
     - serious
     - The RANGE events are formed in the CLK domain from the pass sequencer's named error registers in the cycle after the take, so each copied cone starts at named flops, and the estimate comes from the first synthesis of the patched RTL before the ECO runs (:doc:`eco2`, section ECO 2 estimate).
     - The frozen figures ``cells_added`` and ``nets_rerouted`` as goals of ``sic_chip_eco2``, and the cone sizes logged by the ECO stage. The estimate is 237 cells and 551 nets. Run D1 added 228 cells and rerouted 713 nets, so the held route of the later runs is needed (runs/eco2.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - failing case
     - fix
     - covered by
   * - Leaf clock nets are clustered at 8 sinks, the kit's fanout limit, so a new flop on a full leaf net breaks the fanout check.
     - New flops go on leaf nets with room or on a new leaf buffer, balanced within the shift skew margin of about 0.05 ns.
     - The fanout check and the clock reports of both modes on the ECO's layout, with the new flops among the registers of ``clk``. Both passed on run D1's layout, where the new flops joined six leaf nets with room.
   * - The locked SDC and the crossing entries find registers by name.
     - New flops keep the names of the resynthesized patched RTL.
     - The timing and crossing checks of ``sic_chip_eco2`` on the ECO's netlist, which passed on run D1's layout.
   * - The incremental router also moves neighbouring wires and clock trunks.
     - Untouched nets are held, and the nets rerouted are counted against the estimate.
     - The goal ``nets_rerouted`` of ``sic_chip_eco2``, and the timing, DRC and LVS sign-off of the ECO's layout. Run D1's incremental route moved about 230 neighbouring nets, and the held route (eco/eco2_hold_route.py) holds release 2.0's wires on every unchanged net.
   * - The first draft's flop count missed the status stage and a register's own clock gate.
     - The count and the gates come from the first synthesis of the patched RTL.
     - The ECO 2 estimate (:doc:`eco2`): 12 flops, 213 gates, 237 cells and 551 nets.
