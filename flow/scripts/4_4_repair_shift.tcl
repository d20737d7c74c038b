# Hold repair in scan shift

source flow/scripts/setup.tcl
set_thread_count $::env(BACK_THREADS)
read_db $flow_out/4_3_repair.odb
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

# Record the cells before repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

estimate_parasitics -placement
puts "Shift repair: before, setup WNS [format %.3f [sta::worst_slack -max -scene slow]] ns,\
    hold WNS [format %.3f [sta::worst_slack -min -scene slow]] / [format %.3f [sta::worst_slack -min -scene fast]] ns"

# Repair hold at both corners
# In shift the chains cross from the SCLK and SPI trees into clk, and
# neighbours in a chain share no logic, so these paths only get hold cells.
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20

connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set hold_total 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
        incr hold_total
    }
}

set summary [open $report_dir/4_4_repair_shift.txt w]
foreach {name value} [list \
    setup_wns_slow_ns [sta::worst_slack -max -scene slow] \
    hold_wns_slow_ns [sta::worst_slack -min -scene slow] \
    hold_wns_fast_ns [sta::worst_slack -min -scene fast]] {
    puts $summary [format "%-24s %.3f" $name $value]
    puts [format "Shift repair: %-24s %.3f" $name $value]
}
puts $summary [format "%-24s %d" hold_cells $hold_total]
puts "Shift repair: $hold_total hold cells"
close $summary
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded > $report_dir/4_4_setup_paths.txt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded > $report_dir/4_4_hold_paths.txt

write_db $flow_out/4_4_repair_shift.odb
puts "Shift repair: wrote $flow_out/4_4_repair_shift.odb"
