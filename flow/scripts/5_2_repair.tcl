# Repair after global route, functional mode

source flow/scripts/setup.tcl
set_thread_count $::env(BACK_THREADS)
read_db $flow_out/5_1_groute.odb
read_corners
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_repair_limits
set_corner_rc
set_signal_layers
set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set report_dir $flow_out/reports/back
file mkdir $report_dir
if {![grt::have_routes]} {
    error "no global route in $flow_out/5_1_groute.odb"
}

# Leave the scan paths that cross domains or start at a port out of
# functional timing
# scan_en holds every scan flop on its D input in this mode, so the hops
# through the lockup latches and the paths from scan_in, whose tester budget
# exceeds the functional period, carry no data. The functional constraints do
# not say so yet.
set_false_path -through [get_pins scan_lockup_*/Q]
set_false_path -from [get_ports {scan_in[*]}]

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Repair on the routed estimate
# Routes around the SRAM rows come out longer than placement foresaw, so
# slew, capacitance and timing are repaired again and the touched nets
# rerouted.
# Repair places its buffers on the straight Steiner tree, so a net that
# runs round an SRAM row stays long and over the limit on its route: after
# run D1's repair here 351 nets stood over 240 fF on the global route. A
# wire limit of 1,000 um splits the long ones (trial G2: 50 left over
# 240 fF, 1,642 buffers against 773), judged at this stage only.
estimate_parasitics -global_routing
puts "Repair: before repair, setup WNS [format %.3f [sta::worst_slack -max -scene slow]] ns,\
    hold WNS [format %.3f [sta::worst_slack -min -scene slow]] / [format %.3f [sta::worst_slack -min -scene fast]] ns"
global_route -start_incremental
repair_design -max_wire_length 1000
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 20
detailed_placement
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report_dir/5_2_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow "unread"
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
if {$overflow eq "unread"} {
    error "no total overflow in the incremental global route log"
}
puts "Repair: overflow $overflow after repair"

# Route every net again if the incremental route overflowed
# The incremental route keeps the other nets' routes, so a hot spot near the
# new cells can stay. A full route spreads them again.
if {$overflow > 0} {
    utl::teeStringBegin
    global_route -allow_congestion -verbose -congestion_report_file $report_dir/5_2_congestion.rpt
    set route_log [utl::teeStringEnd]
    set overflow "unread"
    regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
    if {$overflow eq "unread"} {
        error "no total overflow in the global route log"
    }
    puts "Repair: overflow $overflow after a full global route"
}

# Time the routed estimate
estimate_parasitics -global_routing
set summary [open $report_dir/5_2_repair.txt w]
foreach {name value} [list \
    setup_wns_slow_ns [sta::worst_slack -max -scene slow] \
    setup_tns_slow_ns [sta::total_negative_slack -max -scene slow] \
    hold_wns_slow_ns [sta::worst_slack -min -scene slow] \
    hold_wns_fast_ns [sta::worst_slack -min -scene fast]] {
    puts $summary [format "%-24s %.3f" $name $value]
    puts [format "Repair: %-24s %.3f" $name $value]
}
puts $summary [format "%-24s %s" overflow $overflow]
set diodes 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_antennanp [[$inst getMaster] getName]]} {
        incr diodes
    }
}
puts $summary [format "%-24s %s" diodes $diodes]
close $summary
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout} > $report_dir/5_2_setup_paths.txt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded > $report_dir/5_2_hold_paths.txt

write_db $flow_out/5_2_repair.odb
puts "Repair: wrote $flow_out/5_2_repair.odb"
if {$overflow > 0} {
    error "global route overflow $overflow after repair"
}
