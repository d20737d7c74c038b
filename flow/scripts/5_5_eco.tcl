# Post-route repair

# Passes
# The ECO runs three times, each pass in a session of its own. The nets
# that a pass splits or creates have no extracted wires, so that pass
# places their buffers on straight Steiner estimates, and times them with
# wire load models by fanout (EST-0027). Where such a net runs round an
# SRAM row, the estimate misses the detour: run C3's single pass left
# buf_1 long-wire buffers driving SRAM data inputs round the row (3.1 ns
# slew against 0.595 ns, at pins that read 0.63 ns or less before the
# ECO). Each later pass extracts the routes of the one before, so it sees
# those detours. In trial E3 two passes took the SRAM data inputs from
# 3.2 ns to 0.71 ns at worst, and the second pass's own new nets left 18
# pins over 300 fF. (Sizing the new nets on the global route in the same
# session stops with RSZ-0074 on a detail-routed database, trial E2, and
# estimating them from placement beside the extraction stops repair with
# EST-0104, trial E4.)
source flow/scripts/setup.tcl
source flow/scripts/extract.tcl
set_thread_count $::env(BACK_THREADS)
set eco_passes 3
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$eco_pass < 1 || $eco_pass > $eco_passes} {
    error "ECO_PASS $eco_pass is not between 1 and $eco_passes"
}
set in_name [expr {$eco_pass == 1 ? "5_4_droute" : "5_5_eco_[expr {$eco_pass - 1}]"}]
set out_name [expr {$eco_pass == $eco_passes ? "5_5_eco" : "5_5_eco_$eco_pass"}]
# Report prefix of this pass and of the stage before it
set rp [expr {$eco_pass == $eco_passes ? "5_5" : "5_5_$eco_pass"}]
set in_rp [expr {$eco_pass == 1 ? "5_4" : "5_5_[expr {$eco_pass - 1}]"}]
puts "ECO: pass $eco_pass of $eco_passes, $in_name.odb to $out_name.odb"
read_db $flow_out/$in_name.odb
read_corners
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
# Repair to 5% inside the cells' own limits
# The parasitics here are the extraction as sign-off reads it, so the 20%
# that the earlier stages keep for the step from estimated to extracted
# wires is not needed. At the earlier stages' limits a pass split about
# 500 nets that sign-off does not count as misses (trial E3). Sign-off
# judges each pin against its Liberty limit (300 fF for a buf_1 or a
# flop's output, 600 fF for a buf_2; 2.507 ns slew, 0.595 ns at an SRAM
# input), so the margin applies to those limits and no design-wide
# capacitance limit is set: run D1's ECO held every net to 285 fF and
# counted 148 misses where sign-off counted 7.
set eco_margin 5
set_corner_rc
set_signal_layers
set block [ord::get_db_block]
# New buffers come no smaller than buf_4
# A net that a pass splits or creates has no extraction, and the timer
# then takes a wire load model by fanout (EST-0027), which knows no length:
# trial E3's first pass drove SRAM data inputs about a millimetre away with
# buf_1 long-wire buffers (up to 3.2 ns slew).
set eco_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1 sg13g2_buf_2}
set_dont_use $eco_dont_use
set report_dir $flow_out/reports/back
set eco_dir $flow_out/eco
file mkdir $report_dir $eco_dir

# Leave the scan paths that cross domains or start at a port out of
# functional timing
# scan_en holds every scan flop on its D input in this mode, so the hops
# through the lockup latches and the paths from scan_in carry no data.
set_false_path -through [get_pins scan_lockup_*/Q]
set_false_path -from [get_ports {scan_in[*]}]

# Extract the routed wires in a session of their own
# Extraction re-orders every wire in the database into long paths, which the
# router misreads: diagonals at about 2,000 SRAM and pad pins (DRT-1010) and
# segments on the wrong layer in 44,000 nets. This session keeps the wires
# as the router wrote them. Each corner reads the nominal extraction with
# its own capacitance scale (flow/scripts/extract.tcl).
set spef $eco_dir/$in_name.spef
set extract_script $eco_dir/${rp}_extract.tcl
set script [open $extract_script w]
puts $script "source flow/scripts/setup.tcl
source flow/scripts/extract.tcl
set_thread_count $::env(BACK_THREADS)
read_db $flow_out/$in_name.odb
extract_nominal $spef"
close $script
file delete -force $spef
exec openroad -no_init -exit $extract_script >@ stdout 2>@ stderr
if {![file exists $spef]} {
    error "the extraction session wrote no $spef"
}
read_corner_spefs $spef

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
puts [format "ECO: pass $eco_pass before, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f / %.3f ns, %d slew and %d capacitance misses" \
    {*}$before_timing {*}$before_electrical]
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout} > $report_dir/${rp}_setup_before.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/${rp}_electrical_before.txt

# Record the cells and the nets' pins before repair
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set old_pins [dict create]
set unwired_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set old_pins [$net getName] [net_pins $net]
    if {[$net getWire] eq "NULL"} {
        dict set unwired_before [$net getName] 1
    }
}

# Nets that need a wire and have none
# The pad nets join their bond pads by abutment and have no wire by
# design; they are the nets without a wire before the repair. The database
# drops a net's wire when the repair moves one of its pins to another net
# (a hold buffer's loads, say), and a net that the repair creates starts
# without one: run F1's second ECO pass inserted a hold buffer and resized a
# cell, counted no changed net, skipped the route and left four nets open.
proc unwired_nets {} {
    global block unwired_before
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL" || [dict exists $unwired_before [$net getName]]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend names [$net getName]
    }
    return $names
}

# Size up the drivers of the misses that the extraction shows
# On a routed net, repair_design counts the misses on the extraction but
# plans its fix on the net's straight estimate with a wire load model
# (EST-0027). On run D1's ECO result, in a session of its own, it counted
# 6 slew and 135 capacitance misses and changed no cell, while a buf_1
# drove 0.56 pF of test-enable wire (3.6 ns slew) and flop and buffer
# outputs stood up to 337 fF against their cells' 300 fF. Here each
# driver on a net over its limit steps up one drive strength a round, timed
# on the extracted wires, until no such net is left or no larger cell of
# its family can be used. Pad pins and ports are left to the pad budgets.
proc size_extracted_misses {report margin rounds} {
    global block eco_dont_use
    set db [ord::get_db]
    set log [open $report w]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set listing [file rootname $report]_round.txt
        report_check_types -max_slew -max_capacitance -max_count 5000 > $listing
        set handle [open $listing]
        set lines [split [read $handle] \n]
        close $handle
        set kind {}
        set drivers [dict create]
        set misses 0
        foreach line $lines {
            if {[regexp {^max (slew|capacitance)} $line -> word]} {
                set kind $word
                continue
            }
            if {$kind eq {} || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name limit value slack]} {
                continue
            }
            if {$value <= $margin * $limit} continue
            if {[string first / $name] < 0} continue
            set slash [string last / $name]
            set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "size_extracted_misses: no instance $inst_name"
            }
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            if {$iterm eq "NULL"} {
                error "size_extracted_misses: no pin $name"
            }
            if {([[$inst getMaster] isPad] || [[$inst getMaster] isBlock]) && [$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set driver {}
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq {}} continue
            set master [$driver getMaster]
            if {[$master isPad] || [$master isBlock]} continue
            incr misses
            dict set drivers [$driver getName] $driver
        }
        puts $log "round $round: [dict size $drivers] drivers of $misses pins over [expr {$margin * 100}]% of their limits"
        if {[dict size $drivers] == 0} break
        set sized 0
        dict for {name driver} $drivers {
            set master [$driver getMaster]
            set master_name [$master getName]
            if {![regexp {^(.*)_(\d+)$} $master_name -> family size]} {
                puts $log "  $name $master_name: no drive strength in the name"
                continue
            }
            set next {}
            foreach lib [$db getLibs] {
                foreach candidate [$lib getMasters] {
                    set candidate_name [$candidate getName]
                    if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $candidate_name -> candidate_size]} continue
                    if {$candidate_size <= $size} continue
                    set banned 0
                    foreach pattern $eco_dont_use {
                        if {[string match $pattern $candidate_name]} {
                            set banned 1
                        }
                    }
                    if {$banned} continue
                    if {$next eq {} || $candidate_size < [lindex $next 0]} {
                        set next [list $candidate_size $candidate]
                    }
                }
            }
            if {$next eq {}} {
                puts $log "  $name $master_name: no larger cell"
                continue
            }
            set new_master [lindex $next 1]
            if {![$driver swapMaster $new_master]} {
                error "size_extracted_misses: $name could not take [$new_master getName]"
            }
            puts $log "  $name $master_name -> [$new_master getName]"
            incr sized
        }
        incr total $sized
        if {$sized == 0} break
    }
    close $log
    return $total
}

# Join the open inputs of the tree builder's copies
# Where a clock gate's or clock mux's sinks lie far apart, the tree builder
# copies the cell with the inputs it had then, and the clock stage had
# lifted the test clock inputs and deferred clock pins off at that moment.
# Each open input of a copy joins the net of the same pin on its original.
set joined 0
foreach inst [$block getInsts] {
    if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name]} continue
    set original [$block findInst $original_name]
    if {$original eq "NULL"} {
        error "no original $original_name for the tree builder's copy [$inst getName]"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set net [[$original findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "the tree builder's copy [$inst getName] has $pin open, and so has its original"
        }
        $iterm connect $net
        puts "ECO: [$inst getName]/$pin joined to [$net getName]"
        incr joined
    }
}
puts "ECO: $joined open inputs of tree builder copies joined"

# Repair slew, capacitance, setup and hold
# The incremental route of the changed nets counts every routed wire as
# usage, so the tracks are not reduced again: with the router's default
# reduction of 15%, run D1's first pass overflowed by 2 on Metal2 and
# Metal3 (GRT-0704 proposed 0%).
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_margin -cap_margin $eco_margin
repair_timing -setup -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
# The sizing reads the checks with the test ports free, so that it also
# sees the nets that this mode's case analysis holds constant and scan
# shift uses: in run F1 a scan-out AND gate, constant here, drove 350 fF in
# shift against its 300 fF limit, and this mode's checks did not list it.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set sized [size_extracted_misses $report_dir/${rp}_sized.txt [expr {1 - $eco_margin / 100.0}] 4]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
puts "ECO: $sized drivers sized up on the extraction"

# Place the new and resized cells
# The other cells are locked, so that the rest of the placement stays.
proc place_changed_cells {} {
    global block old_cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_cells $name]} continue
        lassign [dict get $old_cells $name] status master
        if {$master ne [[$inst getMaster] getName]} continue
        if {$status ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
place_changed_cells

check_placement -verbose
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name]} continue
    if {[lindex [dict get $old_cells $name] 1] ne [[$inst getMaster] getName]} {
        incr resized
    }
}

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
        incr added
    }
}
puts "ECO: $added cells added, $resized resized"

# Find the cells that were added, resized or moved
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name]} {
        dict set changed_cells $name 1
        continue
    }
    lassign [dict get $old_cells $name] status master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]
            || $orient ne [$inst getOrient]} {
        dict set changed_cells $name 1
    }
}

# Find wires that the router would misread
# The router's reader ends a segment at a turn only when the next point has
# no extension, so a jog whose corner carries one reads as a diagonal and
# stops detailed_route (DRT-1010). It also takes the layer after a via from
# the path's first layer, so a path through two vias puts its later
# segments on the wrong layer. The router writes neither, but extraction
# re-orders wires into both.
proc misread_wire {wire} {
    global wire_decoder
    if {![info exists wire_decoder]} {
        set wire_decoder [odb::dbWireDecoder]
    }
    set decoder $wire_decoder
    $decoder begin $wire
    set codes {}
    set vias 0
    set op [$decoder next]
    while {$op != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT} {
            lappend codes [list point {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend codes [list point_ext {*}[lrange [$decoder getPoint_ext] 0 1]]
        } elseif {$op <= 3} {
            lappend codes path
            set vias 0
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            lappend codes via
            if {[incr vias] > 1} {
                return layer
            }
        } else {
            lappend codes other
        }
        set op [$decoder next]
    }
    lappend codes end

    set i 0
    set turn 0
    set last {}
    while {[lindex $codes $i 0] ne "end"} {
        if {$turn} {
            set begin $end
        } else {
            set begin {}
        }
        set end {}
        set turn 0
        while {1} {
            set code [lindex $codes $i]
            switch [lindex $code 0] {
                point - point_ext {
                    if {$begin eq {}} {
                        set begin [lrange $code 1 2]
                    } else {
                        set end [lrange $code 1 2]
                    }
                }
                via {
                    if {$begin eq {}} {
                        set begin $last
                    }
                }
            }
            incr i
            set next [lindex $codes $i]
            set kind [lindex $next 0]
            if {$kind eq "point" && $end ne {}} {
                set turn [expr {([lindex $begin 0] == [lindex $end 0]) != ([lindex $end 0] == [lindex $next 1])}]
            }
            if {$kind in {path via end} || $turn} {
                set last [expr {$end ne {} ? $end : $begin}]
                break
            }
        }
        if {$end ne {} && [lindex $begin 0] != [lindex $end 0] && [lindex $begin 1] != [lindex $end 1]} {
            return diagonal
        }
    }
    return {}
}

# Strip the wires of changed nets and of wires the router would misread
# A net has changed when its pins differ from before the repair or when one
# of its cells was added, resized or moved. The other wires stay, and the
# router's first passes leave them alone.
set changed 0
set unreadable 0
set kept 0
set rerouted_nets [unwired_nets]
set unwired [llength $rerouted_nets]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    set touched [expr {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$touched} break
        set touched [dict exists $changed_cells [[$iterm getInst] getName]]
    }
    if {$touched} {
        incr changed
    } elseif {[misread_wire $wire] ne {}} {
        incr unreadable
    } else {
        incr kept
        continue
    }
    lappend rerouted_nets $name
    odb::dbWire_destroy $wire
}
set rerouted [expr {$changed + $unreadable + $unwired}]
puts "ECO: $changed changed nets, $unwired nets without a wire and $unreadable misread wires to route, $kept nets kept"
set listing [open $report_dir/${rp}_rerouted_nets.txt w]
puts $listing [join $rerouted_nets "\n"]
close $listing

utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report_dir/${rp}_congestion.rpt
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
set markers 0
set route_seconds 0
set full_route 0
if {$rerouted > 0} {
    set route_start [clock seconds]
    detailed_route -output_drc $report_dir/${rp}_drc.rpt -output_maze $report_dir/${rp}_maze.log \
        -drc_report_iter_step 10 -verbose 1
    set markers [detailed_route_num_drvs]
    puts "ECO: incremental route ended with $markers markers after [expr {[clock seconds] - $route_start}] s"

    # Route every signal net again if the incremental route left markers
    # This is a fallback only. It moves every wire and takes about 25
    # minutes at 8 threads.
    if {$markers > 0} {
        set full_route 1
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "ECO: routing every signal net again"
        detailed_route -output_drc $report_dir/${rp}_drc.rpt -output_maze $report_dir/${rp}_maze.log \
            -drc_report_iter_step 10 -verbose 1
        set markers [detailed_route_num_drvs]
    }
    set route_seconds [expr {[clock seconds] - $route_start}]
    puts "ECO: detailed route ended with $markers markers after $route_seconds s"
    if {$markers > 0} {
        error "$markers router markers after the ECO route"
    }

    # Repair antennas on the new routes
    set antennas [check_antennas -report_file $report_dir/${rp}_antennas.txt]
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
        detailed_route -output_drc $report_dir/${rp}_drc.rpt -output_maze $report_dir/${rp}_maze.log \
            -drc_report_iter_step 10 -verbose 1
        set antennas [check_antennas -report_file $report_dir/${rp}_antennas.txt]
    }
    if {$round > 0 && [detailed_route_num_drvs] > 0} {
        error "[detailed_route_num_drvs] router markers after antenna repair"
    }
} else {
    file copy -force $report_dir/${in_rp}_drc.rpt $report_dir/${rp}_drc.rpt
    set antennas [check_antennas -report_file $report_dir/${rp}_antennas.txt]
}
puts "ECO: $antennas nets break the antenna rule"
set open_nets [unwired_nets]
if {[llength $open_nets] > 0} {
    error "[llength $open_nets] nets without a wire after the ECO route, first [lindex $open_nets 0]"
}
connect_supplies
write_db $flow_out/$out_name.odb
puts "ECO: wrote $flow_out/$out_name.odb"

# Time the result
read_extracted $eco_dir/$out_name.spef
set after_timing [timing_figures]
set after_electrical [electrical_misses]
puts [format "ECO: pass $eco_pass after, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f / %.3f ns, %d slew and %d capacitance misses" \
    {*}$after_timing {*}$after_electrical]
set summary [open $report_dir/${rp}_eco.txt w]
foreach name {setup_wns_slow_ns setup_tns_slow_ns hold_wns_slow_ns hold_wns_fast_ns} \
    before $before_timing after $after_timing {
    puts $summary [format "%-24s %8.3f %8.3f" $name $before $after]
}
foreach name {slew_misses capacitance_misses} before $before_electrical after $after_electrical {
    puts $summary [format "%-24s %8d %8d" $name $before $after]
}
puts $summary [format "%-24s %8d" cells_added $added]
puts $summary [format "%-24s %8d" nets_changed $changed]
puts $summary [format "%-24s %8d" nets_unwired $unwired]
puts $summary [format "%-24s %8d" nets_misread $unreadable]
puts $summary [format "%-24s %8d" nets_kept $kept]
puts $summary [format "%-24s %8d" full_route $full_route]
puts $summary [format "%-24s %8d" route_seconds $route_seconds]
puts $summary [format "%-24s %8d" antenna_nets $antennas]
close $summary
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout} > $report_dir/${rp}_setup_paths.txt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded > $report_dir/${rp}_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/${rp}_electrical.txt
