# Timing repair after the clock tree, functional mode

source flow/scripts/setup.tcl
set_thread_count $::env(BACK_THREADS)
read_db $flow_out/4_2_cts.odb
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

# Leave the scan paths that cross domains or start at a port out of
# functional timing
# scan_en holds every scan flop on its D input in this mode, so the hops
# through the lockup latches and the paths from scan_in, whose tester budget
# exceeds the functional period, carry no data. The functional constraints do
# not say so yet.
set_false_path -through [get_pins scan_lockup_*/Q]
set_false_path -from [get_ports {scan_in[*]}]

# Record the cells before repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

estimate_parasitics -placement
puts "Repair: before, setup WNS [format %.3f [sta::worst_slack -max -scene slow]] ns,\
    hold WNS [format %.3f [sta::worst_slack -min -scene slow]] / [format %.3f [sta::worst_slack -min -scene fast]] ns"

# Repair slew, capacitance and fanout on the new nets
repair_design

# Repair setup, then hold at both corners
# The hold margin covers the step from placement parasitics to the
# extracted ones. With 0.03 ns, the coefficient SRAMs' data inputs still
# missed hold by up to 25 ps after routing.
repair_timing -setup -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20

connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Count the hold cells in front of SRAM inputs
set sram_hold 0
set hold_total 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {[string match hold* [$inst getName]]} {
        incr hold_total
    }
}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while {1} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![string match hold* [$driver getName]] || [dict exists $before [$driver getName]]} break
            incr sram_hold
            set net [[$driver findITerm A] getNet]
        }
    }
}
puts "Repair: $hold_total hold cells, $sram_hold of them in front of SRAM inputs"

# Report the worst paths
set summary [open $report_dir/4_3_repair.txt w]
foreach {name value} [list \
    setup_wns_slow_ns [sta::worst_slack -max -scene slow] \
    setup_tns_slow_ns [sta::total_negative_slack -max -scene slow] \
    setup_wns_fast_ns [sta::worst_slack -max -scene fast] \
    hold_wns_slow_ns [sta::worst_slack -min -scene slow] \
    hold_wns_fast_ns [sta::worst_slack -min -scene fast] \
    hold_tns_fast_ns [sta::total_negative_slack -min -scene fast] \
    hold_cells $hold_total \
    hold_cells_sram $sram_hold] {
    set value [expr {[string is integer $value] ? $value : [format %.3f $value]}]
    puts $summary [format "%-24s %s" $name $value]
    puts [format "Repair: %-24s %s" $name $value]
}
close $summary
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout} > $report_dir/4_3_setup_paths.txt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout} > $report_dir/4_3_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_3_electrical.txt

write_db $flow_out/4_3_repair.odb
puts "Repair: wrote $flow_out/4_3_repair.odb"
