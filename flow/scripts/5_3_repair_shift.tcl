# Hold repair after global route in scan shift, antenna repair and fill cells

source flow/scripts/setup.tcl
set_thread_count $::env(BACK_THREADS)
read_db $flow_out/5_2_repair.odb
read_corners
set ::clock_tree_built 1
read_sdc flow/sdc/shift.sdc
set_repair_limits
set_corner_rc
set_signal_layers
set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set report_dir $flow_out/reports/back
file mkdir $report_dir
if {![grt::have_routes]} {
    error "no global route in $flow_out/5_2_repair.odb"
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Repair hold at both corners on the routed estimate
# In shift the SCLK and SPI trees arrive later than the clk registers, so
# paths from clk registers into them need hold cells that placement did not
# foresee.
estimate_parasitics -global_routing
puts "Shift repair: before, hold WNS [format %.3f [sta::worst_slack -min -scene slow]] / [format %.3f [sta::worst_slack -min -scene fast]] ns"
set before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report_dir/5_3_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow "unread"
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
if {$overflow eq "unread"} {
    error "no total overflow in the incremental global route log"
}
puts "Shift repair: [expr {[llength [$block getInsts]] - $before}] hold cells, overflow $overflow"

# Repair antennas
# The margin of 50 leaves room for the detour that detailed routing adds.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
check_placement -verbose
check_antennas -report_file $report_dir/5_3_antennas.txt

# Fill the rows
# Decap cells break the kit's rule M1.b, so the rows get plain fill only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

estimate_parasitics -global_routing
set summary [open $report_dir/5_3_repair_shift.txt w]
foreach {name value} [list \
    setup_wns_slow_ns [sta::worst_slack -max -scene slow] \
    hold_wns_slow_ns [sta::worst_slack -min -scene slow] \
    hold_wns_fast_ns [sta::worst_slack -min -scene fast]] {
    puts $summary [format "%-24s %.3f" $name $value]
    puts [format "Shift repair: %-24s %.3f" $name $value]
}
puts $summary [format "%-24s %s" overflow $overflow]
close $summary
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded > $report_dir/5_3_hold_paths.txt

write_db $flow_out/5_3_repair_shift.odb
puts "Shift repair: wrote $flow_out/5_3_repair_shift.odb"
if {$overflow > 0} {
    error "global route overflow $overflow after shift repair"
}
