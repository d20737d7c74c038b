# Hand-off views

source flow/scripts/setup.tcl
source flow/scripts/extract.tcl
set_thread_count $::env(BACK_THREADS)

set view_dir $flow_out/views
file mkdir $view_dir
set started [clock seconds]

# Typical corner beside the flow's two
dict set corner_libs typ [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]

# Report the time of each step
proc step_done {what} {
    global started
    puts "Views: $what after [expr {[clock seconds] - $started}] s"
}

# Read the layout and exactly one corner
# write_timing_model mixes every corner that is loaded, so each corner and
# each mode's SDC gets a session of its own.
if {[info exists ::env(VIEWS_MODE)]} {
    set mode $::env(VIEWS_MODE)
    set corner slow
} else {
    set mode ""
    set corner $::env(VIEWS_CORNER)
}
if {![dict exists $corner_libs $corner]} {
    error "no corner $corner, expected one of [dict keys $corner_libs]"
}
read_db $flow_out/final.odb
define_corners $corner
foreach file [dict get $corner_libs $corner] {
    read_liberty -corner $corner $file
}
set ::clock_tree_built 1

# Write one mode's constraints as the flow reads them
# The copy names every object of the final netlist and states the propagated
# clocks, which the flow's SDC sets only where ::clock_tree_built is 1.
if {$mode ne ""} {
    read_sdc flow/sdc/$mode.sdc
    write_sdc -no_timestamp -digits 6 $view_dir/sic_chip_$mode.sdc
    step_done "wrote sic_chip_$mode.sdc"
    exit
}
puts "Views: corner $corner from $flow_out/final.odb"

# Write the abstract and the netlists once, ahead of extraction
# The powered netlist adds the supply pins of every cell, SRAM and pad.
if {$corner eq "slow"} {
    write_abstract_lef $view_dir/sic_chip.lef
    step_done "wrote sic_chip.lef"
    write_verilog $view_dir/sic_chip.v
    step_done "wrote sic_chip.v"
    write_verilog -include_pwr_gnd $view_dir/sic_chip_pwr.v
    step_done "wrote sic_chip_pwr.v"
}

# Read the functional constraints without the board's driver
# A driving cell on the clock ports adds its delay to every arc of the model,
# which the reader's own driver then counts again.
set model_sdc $view_dir/func_model.sdc
set source [open flow/sdc/func.sdc]
set target [open $model_sdc.$corner w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[string match set_driving_cell* [string trim $line]]} {
        incr dropped
        continue
    }
    puts $target $line
}
close $source
close $target
if {$dropped != 1} {
    error "expected one set_driving_cell line in flow/sdc/func.sdc, found $dropped"
}
read_sdc $model_sdc.$corner
file delete $model_sdc.$corner

# Extract and read back the parasitics
# The rules are nominal, so each corner's SPEF carries the nominal
# extraction with that corner's capacitance scale in its header, as
# sign-off reads it (flow/scripts/extract.tcl). The extractor annotates no
# net for the timer in this OpenROAD (every driver reads as unannotated),
# so the timer reads the written SPEF instead.
set spef $view_dir/sic_chip_$corner.spef
set nominal_spef $view_dir/sic_chip_${corner}_nominal.spef
extract_nominal $nominal_spef
file rename -force [corner_spef $nominal_spef $corner] $spef
file delete $nominal_spef
step_done "wrote [file tail $spef]"
read_spef $spef

# Check that every routed net has its parasitics
# Nets without wires (pad connections by abutment, unused SRAM outputs, clock
# buffers left without loads) have nothing to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no annotation report for $spef"
}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "some nets are only partly annotated from $spef"
}
set block [ord::get_db_block]
set missing 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set slash [string last / $name]
    if {$slash < 0} {
        set net [[$block findBTerm $name] getNet]
    } else {
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        puts "Views: routed net at $name has no parasitics"
        incr missing
    }
}
if {$missing > 0} {
    error "$missing routed nets have no parasitics from $spef"
}
puts "Views: every routed net annotated, $unannotated drivers without wires"

# Write the timing model of the chip in functional mode
set lib $view_dir/sic_chip_$corner.lib
write_timing_model -library_name sic_chip_$corner -cell_name sic_chip $lib
step_done "wrote [file tail $lib]"
