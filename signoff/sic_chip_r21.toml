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
# PASS_COUNT checked against release 2.1's outcome allowed at each offset.
# Its two runs put the reset on the first and the last clk edge of its sclk
# cycle.
[[extra_bench]]
top = "entry_reset_tb"
files = ["tests/entry_reset/entry_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+assert_edge=1 +release_2_1", "+assert_edge=4 +release_2_1"]

# The reset phase bench: RESET written with 0x0002 or 0x0003 so that the
# request falls on each of the four clk edges of an sclk cycle and the reset
# takes byte 0, 1, 7, 14, 15 or 16 of an output frame, and with 0x0001 at
# byte 7. out_* may change only in the time step of a rising sclk edge, and
# the cut frame and the whole frames after each reset are checked.
[[extra_bench]]
top = "reset_phase_tb"
files = ["tests/reset_phase/reset_phase_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+reset=2", "+reset=3"]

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

# The ports' SCLK reset synchronizer taking the RESET bit 1 request from its
# clk register again, planted in the patched RTL; the reset phase bench
# sees the outputs cleared between sclk edges
[[fault]]
patch = "tests/faults/sclk_reset_unsynchronized.patch"
command = "tests/reset_phase/run.sh build/reset_phase/fault build/r21/rtl"
says = "between sclk edges"

# A prediction kept on the count and the tag alone, which serves the frame
# after a burst of 4m dropped entries an older entry's prediction
[[fault]]
patch = "tests/faults/stale_prediction.patch"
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

[files]
synth = "build/r21/flow/synth.v"
odb = "build/r21/clock_eco/final.odb"
gds = "build/r21/clock_eco/final.gds"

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
from = ["u_core.u_frame_fifo.read_gray", "u_core.u_frame_fifo.write_gray", "u_core.u_prediction_fifo.read_gray", "u_core.u_prediction_fifo.write_gray", "u_core.u_spi_regs.read_ack_toggle", "u_core.u_spi_regs.read_toggle", "u_core.u_spi_regs.write_toggle"]
reason = "FIFO Gray pointers, the SPI write and read toggles and the read acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.reset_fifo_request", "u_core.u_spi_regs.reset_sclk_request", "u_core.reset_acknowledge"]
reason = "the RESET-bit requests are levels that the register file holds until the FIFO reset acknowledge has crossed back; each enters sclk through one two-flop synchronizer, whose output alone clears the SCLK-side reset synchronizer of the ports or of both FIFOs' SCLK sides and the output port's count, so those sides leave reset at one sclk edge; the acknowledge, one sclk register after the FIFO request's synchronizer, enters clk through the register file's two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "the chip reset is asserted asynchronously and released through a reset synchronizer in each domain"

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
reason = "the held write address and data are copied into clk on the synchronized write toggle, at the third clk edge after it while clk runs, which the specification requires whenever the SPI port is used; the next transaction reloads the address at its eighth spi_sck edge and the data at its 24th, at least 800 ns after the toggle"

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
