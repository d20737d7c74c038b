# Post-route repair

source flow/scripts/setup.tcl
source flow/scripts/extract.tcl
set_thread_count $::env(BACK_THREADS)
read_db $flow_out/5_4_droute.odb
read_corners
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_repair_limits
source $platform_dir/setRC.tcl
set_signal_layers
set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set report_dir $flow_out/reports/back
set eco_dir $flow_out/eco
file mkdir $report_dir $eco_dir

# Leave the scan paths that cross domains or start at a port out of
# functional timing
# scan_en holds every scan flop on its D input in this mode, so the hops
# through the lockup latches and the paths from scan_in carry no data.
set_false_path -through [get_pins scan_lockup_*/Q]
set_false_path -from [get_ports {scan_in[*]}]

# Extract the routed wires
# Both corners read the same extraction, as the kit's rules are nominal.
read_extracted $eco_dir/5_4_droute.spef

proc electrical_misses {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc timing_figures {} {
    return [list \
        [sta::worst_slack -max -scene slow] \
        [sta::total_negative_slack -max -scene slow] \
        [sta::worst_slack -min -scene slow] \
        [sta::worst_slack -min -scene fast]]
}

set before_timing [timing_figures]
set before_electrical [electrical_misses]
puts [format "ECO: before, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f / %.3f ns, %d slew and %d capacitance misses" \
    {*}$before_timing {*}$before_electrical]
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout} > $report_dir/5_5_setup_before.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_5_electrical_before.txt

# Record the cells before repair
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# Repair slew, capacitance, setup and hold
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# Place the new and resized cells
# The other cells are locked, so that the rest of the placement stays.
set locked {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name]} continue
    lassign [dict get $old_cells $name] status master
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        continue
    }
    if {$status ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
        incr added
    }
}
puts "ECO: $added cells added, $resized resized"

# Strip every signal wire
# The router cannot read back its own off-grid jogs at SRAM and pad pins
# (DRT-1010), and a run that kept the untouched wires ended its first pass
# with 510,000 markers, so every signal net is routed again from the
# updated global route. The nets from the pads to the bond pads and ports
# join by abutment and have no wire.
set changed 0
if {$added > 0 || $resized > 0} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr changed
        }
    }
}
puts "ECO: $changed nets to route again"

utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report_dir/5_5_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow "unread"
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
if {$overflow eq "unread"} {
    error "no total overflow in the incremental global route log"
}
if {$overflow > 0} {
    error "global route overflow $overflow after the repair"
}

# Fill the rows and route
# Decap cells break the kit's rule M1.b, so the rows get plain fill only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
set antennas 0
if {$changed > 0} {
    detailed_route -output_drc $report_dir/5_5_drc.rpt -output_maze $report_dir/5_5_maze.log \
        -drc_report_iter_step 10 -verbose 1

    # Repair antennas on the new routes
    set antennas [check_antennas -report_file $report_dir/5_5_antennas.txt]
    set round 0
    while {$antennas > 0 && $round < 3} {
        incr round
        puts "ECO: $antennas nets break the antenna rule, repair round $round"
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        detailed_placement
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        connect_supplies
        check_placement -verbose
        detailed_route -output_drc $report_dir/5_5_drc.rpt -output_maze $report_dir/5_5_maze.log \
            -drc_report_iter_step 10 -verbose 1
        set antennas [check_antennas -report_file $report_dir/5_5_antennas.txt]
    }
} else {
    file copy -force $report_dir/5_4_drc.rpt $report_dir/5_5_drc.rpt
    set antennas [check_antennas -report_file $report_dir/5_5_antennas.txt]
}
puts "ECO: $antennas nets break the antenna rule"
connect_supplies
write_db $flow_out/5_5_eco.odb
puts "ECO: wrote $flow_out/5_5_eco.odb"

# Time the result
read_extracted $eco_dir/5_5_eco.spef
set after_timing [timing_figures]
set after_electrical [electrical_misses]
puts [format "ECO: after, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f / %.3f ns, %d slew and %d capacitance misses" \
    {*}$after_timing {*}$after_electrical]
set summary [open $report_dir/5_5_eco.txt w]
foreach name {setup_wns_slow_ns setup_tns_slow_ns hold_wns_slow_ns hold_wns_fast_ns} \
    before $before_timing after $after_timing {
    puts $summary [format "%-24s %8.3f %8.3f" $name $before $after]
}
foreach name {slew_misses capacitance_misses} before $before_electrical after $after_electrical {
    puts $summary [format "%-24s %8d %8d" $name $before $after]
}
puts $summary [format "%-24s %8d" cells_added $added]
puts $summary [format "%-24s %8d" nets_rerouted $changed]
puts $summary [format "%-24s %8d" antenna_nets $antennas]
close $summary
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout} > $report_dir/5_5_setup_paths.txt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded > $report_dir/5_5_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_5_electrical.txt
