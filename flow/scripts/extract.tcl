# Extraction for timing

# Rules, cut resistances and corner scaling
# The flow extracts as sign-off does ('signoff help timing' and 'signoff
# help layout'): the kit's OpenRCX rules, the cut resistances given there,
# and the wire capacitance scaled by 1.12 at the slow corner (maximum RC)
# and 0.88 at the fast corner (minimum RC) against the nominal extraction.
# Run C3 read its worst setup path 0.405 ns better on the platform's
# nominal rules (+0.124 ns) than sign-off did at the slow corner
# (-0.281 ns), so the post-route repair did not see the miss.
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set rc_corner_scale {slow 1.12 typ 1 fast 0.88}

# Extract the routed wires of the current database into a nominal SPEF
proc extract_nominal {spef} {
    global rc_rules rc_cut_ohms
    if {![file readable $rc_rules]} {
        error "no extraction rules $rc_rules"
    }
    set tech [ord::get_db_tech]
    dict for {name ohms} $rc_cut_ohms {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "no cut layer $name in the technology"
        }
        $layer setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef
}

# Write a corner's copy of a nominal SPEF with its capacitance scale
# The scale goes into the capacitance unit of the header, which the timer
# applies to every capacitance of the file.
proc corner_spef {nominal corner} {
    global rc_corner_scale
    if {![dict exists $rc_corner_scale $corner]} {
        error "no capacitance scale for corner $corner"
    }
    set scale [dict get $rc_corner_scale $corner]
    set out [file rootname $nominal]_$corner.spef
    set in_handle [open $nominal]
    set out_handle [open $out w]
    set changed 0
    set line_count 0
    while {[gets $in_handle line] >= 0} {
        if {$line_count < 40 && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            set line "*C_UNIT $scale PF"
            incr changed
        }
        incr line_count
        puts $out_handle $line
    }
    close $in_handle
    close $out_handle
    if {$changed != 1} {
        file delete $out
        error "no '*C_UNIT 1 PF' line in the header of $nominal"
    }
    return $out
}

# Read a nominal SPEF into every corner of the session, each scaled
proc read_corner_spefs {nominal} {
    foreach corner [sta::scenes] {
        read_spef -corner $corner [corner_spef $nominal $corner]
    }
    utl::teeStringBegin
    report_parasitic_annotation
    set report [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $report -> missing]} {
        error "no annotation count after reading $nominal"
    }
    if {$missing > 200} {
        error "$missing drivers without parasitics after reading $nominal"
    }
    puts "Parasitics: $nominal read at [join [sta::scenes] {, }], $missing drivers without wires"
}

# Extract the routed wires and time with them
# extract_parasitics alone leaves the timer without wires, so the SPEF is
# written and read back for every corner. Only drivers without any wire
# (pins joined by abutment, unused outputs) may stay unannotated.
proc read_extracted {spef} {
    extract_nominal $spef
    read_corner_spefs $spef
}
