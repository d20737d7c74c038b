# Board timing sheet

set flow_out $::env(FLOW_OUT)
set table_dir $flow_out/board
set corners {slow fast}
set sessions {func_slow func_fast shift_slow shift_fast}

# Ports of each interface, in the order of the pin list
set rx_ports {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_data[4] rx_data[5] rx_data[6] rx_data[7] rx_valid rx_frame}
set ref_ports {ref_data[0] ref_data[1] ref_data[2] ref_data[3] ref_data[4] ref_data[5] ref_data[6] ref_data[7] ref_valid ref_frame}
set out_ports {out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7] out_valid out_frame}
set spi_inputs {spi_cs_n spi_mosi}
set spi_outputs {spi_miso}
set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set mode_inputs [dict create func [concat $rx_ports $ref_ports $spi_inputs] shift $scan_inputs]
set mode_outputs [dict create func [concat $out_ports $spi_outputs] shift $scan_outputs]
set mode_bounded [dict create func {rst_n irq} shift {}]

# Find the worst path end of one check at a port
proc worst_end {port direction delay} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst ""
    foreach path_end [find_timing_paths $side [get_ports $port] -path_delay $delay \
                          -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        error "no $delay path at port $port"
    }
    return $worst
}

# Find the time of a clock edge of one path, from the clock's waveform
# Setup captures on the first edge after launch, hold one period earlier.
proc edge_time {clock transition check} {
    set period [get_property $clock period]
    set time [expr {$transition eq "^" ? 0.0 : $period / 2.0}]
    if {$check eq "max" && $time == 0.0} {
        set time $period
    } elseif {$check eq "min" && $time > 0.0} {
        set time [expr {$time - $period}]
    }
    return $time
}

# Find the clock and edge that launched a path at its first point
proc launch_edge {path_end} {
    set first [lindex [get_property $path_end points] 0]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$first tag] -> clock transition]} {
        error "no launching clock in the tag [$first tag]"
    }
    return [list $clock $transition]
}

# Time one mode at one corner and write its table
if {[info exists ::env(BOARD_CORNER)]} {
    source flow/scripts/setup.tcl
    set_thread_count $::env(BACK_THREADS)
    set mode $::env(BOARD_MODE)
    set corner $::env(BOARD_CORNER)
    set spef $flow_out/views/sic_chip_$corner.spef
    puts "Board timing: mode $mode at the $corner corner, parasitics from $spef"

    read_db $flow_out/final.odb
    define_corners $corner
    foreach file [dict get $corner_libs $corner] {
        read_liberty -corner $corner $file
    }
    set ::clock_tree_built 1
    read_sdc flow/sdc/$mode.sdc
    read_spef $spef

    file mkdir $table_dir
    set table [open $table_dir/${mode}_$corner.tsv.partial w]
    puts $table [join {port direction check role clock edge value budget slack} \t]

    # Inputs: setup before and hold after the capturing edge at the clock pad
    # The first point of an input path is the port, at its input delay after launch.
    foreach port [dict get $mode_inputs $mode] {
        foreach check {max min} {
            set path_end [worst_end $port in $check]
            set clock [get_full_name [get_property $path_end endpoint_clock]]
            set capture [$path_end target_clk_edge]
            set transition [$capture transition]
            set capture_time [edge_time [get_clocks $clock] $transition $check]
            set first [lindex [get_property $path_end points] 0]
            set input_delay [get_property $first arrival]
            set slack [get_property $path_end slack]
            if {$check eq "max"} {
                set budget [expr {$capture_time - $input_delay}]
            } else {
                set budget [expr {$input_delay - $capture_time}]
            }
            set need [expr {$budget - $slack}]
            puts $table [join [list $port in $check [$path_end check_role] $clock $transition \
                                   [format %.3f $need] [format %.3f $budget] [format %.3f $slack]] \t]
        }
        puts "Board timing: $port done"
    }

    # Outputs: delay after the launching edge at the clock pad
    # The board side of an output check has no clock latency, so the required
    # time is the allowed delay.
    foreach port [dict get $mode_outputs $mode] {
        foreach check {max min} {
            set path_end [worst_end $port out $check]
            lassign [launch_edge $path_end] clock transition
            set launch_time [expr {$transition eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
            set delay [expr {[$path_end data_arrival_time] * 1e9 - $launch_time}]
            set allowed [expr {[$path_end data_required_time] * 1e9 - $launch_time}]
            set slack [get_property $path_end slack]
            if {abs(($check eq "max" ? $allowed - $delay : $delay - $allowed) - $slack) > 0.002} {
                error "slack of $port ($check) does not match its delay and required time"
            }
            puts $table [join [list $port out $check [$path_end check_role] $clock $transition \
                                   [format %.3f $delay] [format %.3f $allowed] [format %.3f $slack]] \t]
        }
        puts "Board timing: $port done"
    }

    # Asynchronous pins: delay within their bound
    foreach port [dict get $mode_bounded $mode] {
        set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "in" : "out"}]
        set path_end [worst_end $port $direction max]
        if {![$path_end is_path_delay]} {
            error "the worst path at $port is not bounded by set_max_delay"
        }
        set delay [expr {[$path_end data_arrival_time] * 1e9}]
        set bound [expr {[$path_end data_required_time] * 1e9}]
        puts $table [join [list $port $direction max [$path_end check_role] - - \
                               [format %.3f $delay] [format %.3f $bound] [format %.3f [get_property $path_end slack]]] \t]
        puts "Board timing: $port done"
    }
    close $table
    file rename -force $table_dir/${mode}_$corner.tsv.partial $table_dir/${mode}_$corner.tsv
    puts "Board timing: wrote $table_dir/${mode}_$corner.tsv"
    exit
}

# Read every session's table
foreach session $sessions {
    set file $table_dir/$session.tsv
    if {![file exists $file]} {
        error "no table $file, run the timing sessions first"
    }
    set handle [open $file]
    gets $handle header
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] port direction check role clock edge value budget slack
        dict set results $session $port $check [dict create role $role clock $clock edge $edge \
            value $value budget $budget slack $slack]
    }
    close $handle
}

# Look up one figure of a port
proc figure {mode corner port check key} {
    global results
    set session ${mode}_$corner
    if {![dict exists $results $session $port $check]} {
        error "no $check figure for $port in $session"
    }
    return [dict get $results $session $port $check $key]
}

# Find the budget of a check, which must not depend on the corner
proc budget {mode port check} {
    global corners
    set budgets {}
    foreach corner $corners {
        lappend budgets [figure $mode $corner $port $check budget]
    }
    if {[llength [lsort -unique -real $budgets]] != 1} {
        error "the budget of $port ($check) differs between corners: $budgets"
    }
    return [lindex $budgets 0]
}

# Find the least slack of a check over the corners, and keep the misses
proc margin {mode port check name} {
    global corners misses checks
    set slacks {}
    foreach corner $corners {
        lappend slacks [figure $mode $corner $port $check slack]
    }
    set slack [lindex [lsort -real $slacks] 0]
    incr checks
    if {$slack < 0} {
        lappend misses [list $slack "``$port`` $name"]
    }
    return $slack
}

# Name the reference clock and edge of a port
proc reference {mode port} {
    set names {}
    foreach check {max min} {
        set edge [expr {[figure $mode slow $port $check edge] eq "^" ? "rise" : "fall"}]
        lappend names "``[figure $mode slow $port $check clock]`` $edge"
    }
    if {[lindex $names 0] eq [lindex $names 1]} {
        return [lindex $names 0]
    }
    return "[lindex $names 0] (setup), [lindex $names 1] (hold)"
}

# Rows of an input table
proc input_rows {mode ports} {
    set rows {}
    foreach port $ports {
        set row [list "``$port``" [reference $mode $port]]
        foreach check {max min} {
            foreach corner {slow fast} {
                lappend row [figure $mode $corner $port $check value]
            }
            lappend row [budget $mode $port $check]
        }
        lappend row [margin $mode $port max setup] [margin $mode $port min hold]
        lappend rows $row
    }
    return $rows
}

# Rows of an output table
proc output_rows {mode ports} {
    set rows {}
    foreach port $ports {
        set row [list "``$port``" [reference $mode $port]]
        foreach check {min max} {
            foreach corner {slow fast} {
                lappend row [figure $mode $corner $port $check value]
            }
            lappend row [budget $mode $port $check]
        }
        lappend row [margin $mode $port min "min delay"] [margin $mode $port max "max delay"]
        lappend rows $row
    }
    return $rows
}

# Rows of the bounded pins
proc bounded_rows {ports} {
    global corners
    set rows {}
    foreach port $ports {
        set row [list "``$port``"]
        foreach corner $corners {
            lappend row [figure func $corner $port max value] [figure func $corner $port max budget]
        }
        lappend row [margin func $port max delay]
        lappend rows $row
    }
    return $rows
}

# Write one list-table
proc write_table {title header rows} {
    global page
    puts $page ".. list-table:: $title"
    puts $page "   :header-rows: 1"
    puts $page ""
    foreach row [concat [list $header] $rows] {
        set prefix "   * - "
        foreach cell $row {
            puts $page "$prefix$cell"
            set prefix "     - "
        }
    }
    puts $page ""
}

# Write a heading and its paragraphs
proc write_section {title text} {
    global page
    puts $page $title
    puts $page [string repeat - [string length $title]]
    puts $page ""
    if {$text ne ""} {
        puts $page [string trim $text]
        puts $page ""
    }
}

# Gather every table ahead of the page, so that its summary knows the misses
set misses {}
set checks 0
set input_header {port clock {setup, slow (ns)} {setup, fast (ns)} {setup budget (ns)} \
    {hold, slow (ns)} {hold, fast (ns)} {hold budget (ns)} {setup margin (ns)} {hold margin (ns)}}
set output_header {port clock {min, slow (ns)} {min, fast (ns)} {earliest (ns)} \
    {max, slow (ns)} {max, fast (ns)} {latest (ns)} {min margin (ns)} {max margin (ns)}}
set bounded_header {port {delay, slow (ns)} {allowed, slow (ns)} {delay, fast (ns)} \
    {allowed, fast (ns)} {margin (ns)}}
set rx_rows [input_rows func $rx_ports]
set ref_rows [input_rows func $ref_ports]
set out_rows [output_rows func $out_ports]
set spi_input_rows [input_rows func $spi_inputs]
set spi_output_rows [output_rows func $spi_outputs]
set bounded [bounded_rows {rst_n irq}]
set scan_input_rows [input_rows shift $scan_inputs]
set scan_output_rows [output_rows shift $scan_outputs]

# Summarize the misses, worst first
if {[llength $misses] == 0} {
    set summary "Every margin is positive, so the layout meets every budget below at both corners."
} else {
    set listed {}
    foreach miss [lsort -real -index 0 $misses] {
        lassign $miss slack name
        lappend listed "$name ([format %.3f $slack] ns)"
    }
    set summary "Of the $checks checks, [llength $misses] have a negative margin, which means that the\
        layout misses that budget: [join $listed {, }]."
}

# Name the database that was timed
set database $flow_out/final.odb
set digest [lindex [exec sha256sum $database] 0]
set page_file [expr {[info exists ::env(BOARD_PAGE)] ? $::env(BOARD_PAGE) : "doc/board_timing.rst"}]
set page [open $page_file.partial w]
puts $page ".. Generated by flow/scripts/board_timing.tcl (make board-timing) from final.odb with SHA-256 $digest; do not edit."
puts $page ""
puts $page "Board timing"
puts $page "============"
puts $page ""
puts $page [string trim {
The setup, hold and clock-to-output that ``sic_chip`` achieves at each
signal pad are given below. They come from the routed layout with the
parasitics extracted from its wiring, timed with the sign-off constraints in
functional mode at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -40 C), and in scan shift for the scan ports. Every time counts from
the named edge of the reference clock at its pad. Each input is driven by the
board driver that :doc:`integration` assumes, and each output drives 10 pF.
}]
puts $page ""
puts $page [string trim {
An input's setup is how long before the edge it must be valid, and its hold
how long after the edge it must stay valid. A negative hold means that the
input may change before the edge. The setup budget is what the board leaves
between its latest valid time and the edge, and the hold budget is the
board's earliest change after the edge. An output's min and max are the
earliest and the latest time after the edge at which it changes, and the
earliest and latest columns give the window that the constraints allow. The
constraints take the output delay of a board budget as the setup time that
the board's receiver needs, so the latest time is the next capturing edge
less that output delay and less the clock uncertainty. Each margin is the
least slack over both corners, so it already allows for the clock
uncertainty (3% of the period for setup, 50 ps for hold) and for 5% on-chip
variation. The wiring parasitics come from one nominal extraction, with the
wire capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast
corner, as sign-off reads them.
}]
puts $page ""
puts $page [join $summary]
puts $page ""

write_section "Receive port" ""
write_table "Receive port inputs" $input_header $rx_rows

write_section "Reference port" ""
write_table "Reference port inputs" $input_header $ref_rows

write_section "Output port" ""
write_table "Output port outputs" $output_header $out_rows

write_section "SPI port" {
``spi_cs_n`` clears the SPI shifter asynchronously, so its setup and hold are
the recovery and removal of that clear. ``spi_miso`` is launched by the
falling edge of ``spi_sck`` and captured by the board on the next rising edge.
Its hold is checked at the rising edge before the launching edge, so its
earliest time is negative.
}
write_table "SPI inputs" $input_header $spi_input_rows
write_table "SPI output" $output_header $spi_output_rows

write_section "Asynchronous pins" {
``rst_n`` and ``irq`` have no timing relation to a board clock. Their delays
inside the chip are bounded instead, from the ``rst_n`` pad to the reset
synchronizers and from the ``irq`` register to its pad, without clock
latency. The allowed delay of ``rst_n`` is the bound less the recovery time
of the flop that it reaches, so it differs between the corners.
}
write_table "Bounded delays" $bounded_header $bounded

write_section "Scan shift" {
In scan shift the tester budget of :doc:`integration` applies at 25 MHz on
``clk``. The chain heads whose first flop is clocked on the falling edge are
timed against that edge.
}
write_table "Scan inputs" $input_header $scan_input_rows
write_table "Scan outputs" $output_header $scan_output_rows
close $page
file rename -force $page_file.partial $page_file
puts "Board timing: wrote $page_file from $checks checks, [llength $misses] below zero"
