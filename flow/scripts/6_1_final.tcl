# Final database, views and reports

source flow/scripts/setup.tcl
source flow/scripts/extract.tcl
set_thread_count $::env(BACK_THREADS)
read_db $flow_out/5_5_eco.odb
read_corners
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc

# Report against the library's default slew and capacitance limits
set_max_transition 2.5074 [current_design]
set_max_capacitance 0.3 [current_design]
set_corner_rc
set_signal_layers
set block [ord::get_db_block]
set report_dir $flow_out/reports/back
file mkdir $report_dir

# Join every new cell to the supplies
connect_supplies
check_placement -verbose

# Write the database and the views before extraction, which drops the
# router's patches
write_db $flow_out/final.odb
write_def $flow_out/final.def
write_verilog $flow_out/final.v
puts "Final: wrote $flow_out/final.odb, final.def and final.v"

# Count the router's markers
set markers 0
set drc_file $report_dir/5_5_drc.rpt
if {![file exists $drc_file]} {
    error "no router report $drc_file"
}
set handle [open $drc_file]
while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $handle

# Time the extracted layout
read_extracted $flow_out/final.spef

# Area without fill
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![string match sg13g2_fill_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set summary [open $report_dir/6_1_final.txt w]
foreach {name value} [list \
    setup_wns_slow_ns [format %.3f [sta::worst_slack -max -scene slow]] \
    setup_tns_slow_ns [format %.3f [sta::total_negative_slack -max -scene slow]] \
    setup_wns_fast_ns [format %.3f [sta::worst_slack -max -scene fast]] \
    hold_wns_slow_ns [format %.3f [sta::worst_slack -min -scene slow]] \
    hold_wns_fast_ns [format %.3f [sta::worst_slack -min -scene fast]] \
    router_markers $markers \
    cell_area_um2 [format %.0f $cell_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]] {
    puts $summary [format "%-24s %s" $name $value]
    puts [format "Final: %-24s %s" $name $value]
}
close $summary
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout} > $report_dir/6_1_setup_paths.txt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded > $report_dir/6_1_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_1_electrical.txt
