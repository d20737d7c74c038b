# Release 2.1's clock ECO: three buffers out of two scan-shift spurs
#
# Release 2.0's flow builds release 2.1's layout in the flow folder
# FLOW_ECO_BASE. In test mode its tree builder feeds clk to the SPI port's
# registers through the test inputs of two multiplexers: u_core.u_spi_clk_mux
# for the 49 rising-edge registers and a latch, and a copy of it that the
# tree builder gives the falling-edge register spi_miso. Each test input
# hangs on a spur from the trunk, a chain of buffers (clk_spur_spi_0_late_0
# to _3, then clk_spur_spi_0 to _4; clk_spur_miso_0_0_late_3 to _7, then
# clk_spur_miso_0_0) whose length the builder sets on the placement
# estimate, where those registers sat level with the other clk registers.
# On the routed and extracted layout of that flow (release 2.1's first
# layout) they came later in scan shift, at the slow corner with the late
# derate:
#   registers below u_spi_clk_mux         3.213 to 3.397 ns
#   spi_miso                              3.297 ns
#   every other clk register              2.739 to 3.084 ns
#   SRAM clock pins                       2.682 to 2.734 ns
# a skew of 0.715 ns against the target of 0.6 ns. Each buffer of the
# chains adds about 0.10 ns. This stage takes out two of the first chain
# (_1 and _2) and one of the second (_5), which moves the registers below
# u_spi_clk_mux to about 3.00 to 3.19 ns and spi_miso to about 3.19 ns, for a
# skew near 0.51 ns. A first trial took out only the two of the first chain
# and left spi_miso latest, at a skew of 0.614 ns. The spurs carry the clock
# only in test mode (scan shift and capture): in func, test_mode selects
# spi_sck at both multiplexers, so no functional clock path changes. The
# registers below each multiplexer move together, so timing among them
# stays; hold from them to the rest of clk loses about 0.1 to 0.2 ns of the
# 0.2 to 0.3 ns that they stood late.
#
# The stage reads FLOW_ECO_BASE's routed database (5_5_eco.odb), reroutes
# the two nets that change incrementally with every other wire held, fills
# the freed sites, and writes this flow folder's 5_5_eco.odb, from which
# release 2.0's final stage and GDS stream run unchanged. It stops on any
# overflow, router marker, antenna violation or unrouted net.

source flow/scripts/setup.tcl
source flow/scripts/extract.tcl
set_thread_count $::env(BACK_THREADS)
if {![info exists ::env(FLOW_ECO_BASE)]} {
    error "FLOW_ECO_BASE names no flow folder"
}
set base $::env(FLOW_ECO_BASE)
if {[file normalize $base] eq [file normalize $flow_out]} {
    error "the clock ECO would overwrite its own base $base"
}
read_db $base/5_5_eco.odb
read_corners
set_corner_rc
set_signal_layers
set ::clock_tree_built 1
read_sdc flow/sdc/shift.sdc
set block [ord::get_db_block]
set report_dir $flow_out/reports/back
set eco_dir $flow_out/eco
file mkdir $report_dir $eco_dir

# Registers and latches below the SPI multiplexer, found through the
# buffers and clock gates of its output net
proc spi_sinks {} {
    global block
    set net [$block findNet u_core.spi_clk]
    if {$net eq "NULL"} {
        error "no net u_core.spi_clk"
    }
    set todo [list $net]
    set seen [dict create [$net getName] 1]
    set pins {}
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2)_} $master]} {
                foreach out [$inst getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    set next [$out getNet]
                    if {[dict exists $seen [$next getName]]} continue
                    dict set seen [$next getName] 1
                    lappend todo $next
                }
            } else {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# Clock arrivals in scan shift at the slow corner, late
proc arrival_summary {label} {
    set spi {}
    foreach name [spi_sinks] {
        lappend spi [get_property [get_pins $name] arrival_max_rise]
    }
    set period [get_property [get_clocks clk] period]
    set others {}
    set latest -1.0
    set latest_pin ""
    foreach pin [concat [all_registers -clock clk -clock_pins] [get_pins -hierarchical */A_CLK]] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $period / 2} {
            set arrival [expr {$arrival - $period / 2}]
        }
        lappend others $arrival
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }
    set line [format "%-6s SPI multiplexer registers %d at %.3f to %.3f ns; every clk sink %.3f to %.3f ns, latest %s" \
        $label [llength $spi] [tcl::mathfunc::min {*}$spi] [tcl::mathfunc::max {*}$spi] \
        [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] $latest_pin]
    puts "Clock ECO: $line"
    return $line
}

proc hold_summary {label} {
    set line [format "%-6s shift hold WNS %.3f ns (slow) %.3f ns (fast), setup WNS %.3f ns (slow)" $label \
        [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast] [sta::worst_slack -max -scene slow]]
    puts "Clock ECO: $line"
    return $line
}

read_corner_spefs $base/eco/5_5_eco.spef
set lines [list [arrival_summary before] [hold_summary before]]

# The chains as the tree builder left them: each list runs from a buffer
# that stays, through the buffers that go, to the buffer that stays after
# them
set chains {
    {clk_spur_spi_0_late_0 clk_spur_spi_0_late_1 clk_spur_spi_0_late_2 clk_spur_spi_0_late_3}
    {clk_spur_miso_0_0_late_4 clk_spur_miso_0_0_late_5 clk_spur_miso_0_0_late_6}
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is open"
    }
    return [$iterm getNet]
}
set edits {}
foreach names $chains {
    set chain {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no buffer $name in $base/5_5_eco.odb"
        }
        lappend chain $inst
    }
    foreach driver [lrange $chain 0 end-1] load [lrange $chain 1 end] {
        set net [pin_net $driver X]
        if {[pin_net $load A] ne $net || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
            error "[$driver getName] does not drive [$load getName] alone"
        }
    }
    set removed_nets {}
    foreach inst [lrange $chain 1 end-1] {
        lappend removed_nets [pin_net $inst X]
    }
    lappend edits [list [lindex $chain 0] [lrange $chain 1 end-1] $removed_nets [lindex $chain end]]
}

# Nets that carry no wire in the base, such as the ports, which meet their
# pads' bond pins without one
set unwired_before [dict create]
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
        dict set unwired_before [$net getName] 1
    }
}

remove_fillers
global_route -start_incremental
foreach edit $edits {
    lassign $edit first removed removed_nets last
    set first_net [pin_net $first X]
    [$last findITerm A] disconnect
    foreach inst $removed {
        puts "Clock ECO: removed [$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
    }
    foreach net $removed_nets {
        puts "Clock ECO: removed net [$net getName]"
        odb::dbNet_destroy $net
    }
    [$last findITerm A] connect $first_net
    if {[$first_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$first_net getWire]
    }
    puts "Clock ECO: [$first getName] drives [$last getName] on [$first_net getName]"
}

utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report_dir/5_5_clock_eco_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow "unread"
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
if {$overflow eq "unread"} {
    error "no total overflow in the incremental global route log"
}
if {$overflow > 0} {
    error "global route overflow $overflow after the clock ECO"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

set route_start [clock seconds]
detailed_route -output_drc $report_dir/5_5_drc.rpt -output_maze $report_dir/5_5_maze.log \
    -drc_report_iter_step 10 -verbose 1
set markers [detailed_route_num_drvs]
set route_seconds [expr {[clock seconds] - $route_start}]
puts "Clock ECO: detailed route ended with $markers markers after $route_seconds s"
if {$markers > 0} {
    error "$markers router markers after the clock ECO"
}
if {![file exists $report_dir/5_5_drc.rpt]} {
    error "the router wrote no $report_dir/5_5_drc.rpt"
}
set antennas [check_antennas -report_file $report_dir/5_5_antennas.txt]
if {$antennas > 0} {
    error "$antennas nets break the antenna rule after the clock ECO"
}
set open_nets 0
set kept_unwired [dict size $unwired_before]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[dict exists $unwired_before [$net getName]]} continue
    if {[$net getWire] eq "NULL"} {
        incr open_nets
        puts "Clock ECO: no wire on [$net getName]"
    }
}
if {$open_nets > 0} {
    error "$open_nets nets without a wire after the clock ECO"
}
connect_supplies
write_db $flow_out/5_5_eco.odb
puts "Clock ECO: wrote $flow_out/5_5_eco.odb"

# The same figures on the extracted result
read_extracted $eco_dir/5_5_eco.spef
lappend lines [arrival_summary after] [hold_summary after]
lappend lines "route  $markers router markers, $antennas antenna nets, $route_seconds s of detailed routing, $kept_unwired nets left without a signal wire as in the base (ports at their bond pins, supplies)"
set summary [open $report_dir/5_5_clock_eco.txt w]
puts $summary [join $lines \n]
close $summary
