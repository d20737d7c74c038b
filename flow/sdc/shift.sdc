# sic_chip scan shift mode

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.200 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode pins
# Hold test_mode and scan_en high: every domain runs on clk through its clock mux, rst_n is the only clear and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Port budgets count from the clock's edge at its pad, as the tester sees it
set clk_arrival [list -clock clk]

# Tester budget
# The tester drives every input from 2 ns to 10 ns after the clk edge and strobes every output 5 ns before the next one.
# The strobe stands late because spi_miso, launched by the falling edge, settles about 30 ns after the rising edge into 10 pF at the slow corner.
set tester_inputs [get_ports {scan_in[*] rx_data[*] rx_valid rx_frame ref_data[*] ref_valid ref_frame spi_cs_n spi_mosi}]
set tester_outputs [get_ports {scan_out[*] out_data[*] out_valid out_frame spi_miso irq}]
set_input_delay {*}$clk_arrival -max 10.0 $tester_inputs
set_input_delay {*}$clk_arrival -min 2.0 $tester_inputs
set_output_delay {*}$clk_arrival -max 5.0 $tester_outputs
set_output_delay {*}$clk_arrival -min 0.0 $tester_outputs

# Asynchronous pins
# rst_n is asserted asynchronously and, with the synchronizers bypassed, reaches the flops directly, so only its delay is bounded and it has no hold check.
set_max_delay 9.765625 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
