# Global route and clock tune

source flow/scripts/setup.tcl
source flow/scripts/4_2_clock_tools.tcl
set_thread_count $::env(BACK_THREADS)
read_db $flow_out/4_4_repair_shift.odb
read_corners
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_repair_limits
set_corner_rc
set_signal_layers
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster sg13g2_buf_16]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set report_dir $flow_out/reports/back
file mkdir $report_dir

# Put a diode beside every driven SRAM input
# The router's checker reads the SRAM's gate areas from its LEF, but the
# kit's deck counts the gates inside the macro, so each input gets its own
# diode at the pin.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driven 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set driven 1
            }
        }
        if {!$driven} continue
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
    }
}
puts "Global route: $diodes diodes beside SRAM inputs"
connect_supplies
detailed_placement
check_placement -verbose

# Route
# Metal2 and Metal3 carry most pin access, so they keep the most headroom.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $report_dir/5_1_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow "unread"
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
if {$overflow eq "unread"} {
    error "no total overflow in the global route log"
}
puts "Global route: overflow $overflow"

# Tune the clock tree on the routed estimate
# Placement parasitics put the long clock wires about 0.4 ns late, so the
# clock gates are hung again with the routed figures, the SRAM clock
# chains all grow or shrink by the same number of buffers, and the spurs to
# the clock muxes' test inputs are timed again for scan shift. Only the clk
# gates more than 0.1 ns off move. The SCLK and SPI trees carry no long
# wires, and a gate moved there at this stage came out up to 0.5 ns late,
# because the timer does not see a move until the routing ends.
estimate_parasitics -global_routing
global_route -start_incremental
hang_gates "Global route" 0.1 clk
set changes [expr {abs([retime_srams "Global route"])}]
estimate_parasitics -global_routing
incr changes [retime_spurs "Global route"]
if {$changes != 0} {
    connect_supplies
    detailed_placement
}
set means [register_arrivals]
puts [format "Global route: free registers of clk at %.3f ns on average" [dict get $means free clk]]
global_route -end_incremental -allow_congestion

write_db $flow_out/5_1_groute.odb
puts "Global route: wrote $flow_out/5_1_groute.odb"
if {$overflow > 0} {
    error "global route overflow $overflow"
}
