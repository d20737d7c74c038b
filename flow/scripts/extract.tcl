# Extraction for timing

# Extract the routed wires and time with them
# extract_parasitics alone leaves the timer without wires, so the SPEF is
# written and read back for every corner. Only drivers without any wire
# (pins joined by abutment, unused outputs) may stay unannotated.
proc read_extracted {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef
    }
    utl::teeStringBegin
    report_parasitic_annotation
    set report [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $report -> missing]} {
        error "no annotation count after reading $spef"
    }
    if {$missing > 200} {
        error "$missing drivers without parasitics after reading $spef"
    }
    puts "Parasitics: $spef read, $missing drivers without wires"
}
