include = "signoff/sic_chip_eco2.limits.toml"
design = "release_2_1/design.json"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The long-history case: the sign-off bench as it stands, playing the case
# long_history of tests/cases (2,080 pass sets, about 179 ms of chip time),
# so that reference samples reach engine 1's half of the history. It takes
# far longer than the 40 s that the bench's twelve runs share, so it is a
# bench of its own; it counts for coverage and mutants, not at a release.
[[extra_bench]]
top = "sic_chip_tb"
files = ["build/r21/tb/sic_chip_tb.sv"]
inc = ["build/r21/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=resets +case=long_history +cases=tests/cases/release_2_1 +watchdog_us=400000"]

# The gated edge bench: counts each engine's clock edges in every pass set
# and clear against the exact counts of the engine clock gate, so an enable
# one cycle early or late fails it even where every output holds. A counter
# that the bench binds into the kit's clock gate cell counts the edges of
# each engine gate's output.
[[extra_bench]]
top = "gate_edges_tb"
files = ["tests/gate_edges/gate_edges_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# The entry reset bench: RESET bit 0 asserted at each sclk offset from -10
# to +10 of a frame entry write with an abort waiting, with STATUS and
# PASS_COUNT checked against the outcome allowed at each offset. Its two
# runs put the reset on the first and the last clk edge of its sclk cycle.
[[extra_bench]]
top = "entry_reset_tb"
files = ["tests/entry_reset/entry_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+assert_edge=1", "+assert_edge=4"]

# The release skew bench: RESET bit 0 while frames flow, at each sclk offset
# from -10 to +9 of an entry write, with the first stage of a reset
# synchronizer on sclk held one edge late at each release. A module bound
# into the kit's flop cell finds those stages by path and clock, and each
# run picks which of the ones in reset are late. After every reset at most
# one frame may be late, and cancellation must resume.
[[extra_bench]]
top = "release_skew_tb"
files = ["tests/release_skew/release_skew_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+late=1", "+late=2"]

# The Q output left out of the range event, a clear that wins over an event
# in the same cycle, and RANGE_IRQ_ENABLE resetting to 1, each planted in
# the patched RTL
[[fault]]
patch = "tests/faults/range_q_missing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/range_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/range_enable_reset.patch"
fails = "bench"

# The frame FIFO's write side released by a reset synchronizer of its own,
# apart from the prediction FIFO's read side and the output port's count
[[fault]]
patch = "tests/faults/split_fifo_reset.patch"
command = "tests/release_skew/run.sh build/release_skew/fault build/r21/rtl"
says = "resets stopped cancellation"

# Power of release 2.1 on the workload run of the bench, with no window, as
# release 2.0 was measured
[power]
workload = "test=workload,cases=release_2_1"

[[goal]]
figure = "power_mw"
max = 49

# ECO 2 on release 2.0's routed database
# files.synth is the synthesis of the patched RTL, whose cones the ECO
# copied, so equiv compares the ECO's layout with it.
[files]
synth = "build/r21/flow/synth.v"
odb = "build/r21/flow/final.odb"
gds = "build/r21/flow/final.gds"

# Release 2.0's layout as the start
# The removed cells are the gates of release 2.0's read multiplexer and
# interrupt term that drove only the changed registers, and the hold delay
# cell on one of their nets; the ECO stage logs them. The added flops are
# the twelve new registers on clk leaf nets.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pin_order", "pins", "outline", "placement", "clock_tree"]
except = ["_45885_", "_45886_", "_45887_", "_45888_", "_45889_", "_45890_", "_45891_", "_45892_", "_45893_",
    "_45894_", "_45895_", "_45896_", "_45897_", "_45898_", "_45899_", "_45901_", "_45903_", "_45904_", "_45905_",
    "_45909_", "_45910_", "_45911_", "_45912_", "_45913_", "_45914_", "_45915_", "_45916_", "_45917_", "_45918_",
    "_45919_", "_47040_", "_47041_", "_47042_", "_47043_", "_47044_", "hold28206",
    "u_core.sequencer.range_set*", "u_core.u_spi_regs.reg_range*"]
reason = "ECO 2 removes the 36 cells of release 2.0 that drove only the changed read value bits 3:0 and irq, and clocks its 12 new registers from clk leaf nets; every other cell, pin and clock sink of release 2.0 stays"

# Cells added and nets rerouted within the estimate from the first synthesis
# of the patched RTL (doc/eco2.rst)
[[goal]]
figure = "cells_added"
max = 237

[[goal]]
figure = "nets_rerouted"
max = 551

[[mode]]
name = "func"
sdc = "flow/sdc/func.sdc"

[[mode]]
name = "shift"
sdc = "flow/sdc/shift.sdc"

# Pad cells are timed and simulated from the kit's IO library at each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Tester budget of the scan ports
# The tester drives inputs 2 ns to 10 ns after the clk edge and strobes
# outputs 5 ns before the next one.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 5.0]

# Tester budget of the functional ports in scan shift
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.macro_pin]]
name = ["pad_out_data_*/pad", "pad_out_valid/pad", "pad_out_frame/pad", "pad_irq/pad", "pad_spi_miso/pad", "pad_scan_out_*/pad"]
reason = "The board load of 10 pF lies beyond the output pad's Liberty limit of 2.1 pF but inside its tables, which reach 15 pF."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in at the floorplan, the four chains are stitched after placement, and each chain end passes an AND gate that test_mode opens, so scan_out stays 0 in functional operation."

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_frame_fifo.read_gray", "u_core.u_frame_fifo.write_gray", "u_core.u_prediction_fifo.read_gray", "u_core.u_prediction_fifo.write_gray", "u_core.u_reset_acknowledge.g_clear.g_stage[2].u_flop", "u_core.u_spi_regs.read_ack_toggle", "u_core.u_spi_regs.read_toggle", "u_core.u_spi_regs.reset_fifo_request", "u_core.u_spi_regs.write_toggle"]
reason = "FIFO Gray pointers, the SPI write and read toggles, the read acknowledge and the RESET handshake, each into a two- or three-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.u_spi_regs.reset_fifo_request", "u_core.u_spi_regs.reset_sclk_request"]
reason = "the chip reset and the RESET-bit requests are asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_frame_fifo.g_word[*].stored_word"]
reason = "frame entries are read in clk only behind the synchronized write pointer, and hold still until the read pointer passes them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_prediction_fifo.g_word[*].stored_word"]
reason = "predictions are read in sclk only behind the synchronized write pointer, and hold still until the read pointer passes them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.address_hold", "u_core.u_spi_regs.write_data_hold"]
reason = "the held write address and data are copied into clk only on the synchronized write toggle, and the next write cannot change them for 24 spi_sck edges"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.read_data_hold"]
reason = "the held read value is shifted onto spi_miso only once the synchronized read acknowledge has returned"

[[crossing]]
scheme = "other"
from = ["u_core.u_clk_reset.u_stage_last"]
reason = "the clk-domain chip reset clears the SPI toggles and the shifter asynchronously; spi_sck idles while rst_n is low and until the first transaction after it, so the release is never sampled"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each chain's bit where it passes between clock trees in scan shift"
