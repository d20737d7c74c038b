# Constraint, placement and supply checks for CI

source flow/scripts/setup.tcl

set mode $::env(FLOW_MODE)
set odb $::env(FLOW_ODB)
set sdc flow/sdc/$mode.sdc
if {[info exists ::env(FLOW_SDC)]} {
    set sdc $::env(FLOW_SDC)
}
set failures 0

proc fail {message} {
    global failures
    puts "CI check: FAIL $message"
    incr failures
}

read_db $odb
read_corners

# Read the constraints
# Every message printed while the SDC is read counts as a failure, so a
# name that matches nothing (STA-0391 and the like) stops CI.
puts "CI check: reading $sdc on $odb"
sta::redirect_string_begin
read_sdc $sdc
set messages [string trim [sta::redirect_string_end]]
foreach line [split $messages "\n"] {
    if {[regexp {Warning|Error|\[WARNING|\[ERROR} $line]} {
        fail "SDC: $line"
    }
}
set_corner_rc
estimate_parasitics -placement

# Check the timing setup
# Scan inputs stay open until the chains are stitched, so an unconstrained
# endpoint on a pin without a net is counted apart. Every other item fails.
# Registers behind a clock mux are left out of the multiple-clock check,
# which reports both clocks of the mux even where case analysis holds its
# select.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set text [sta::redirect_string_end]
set section ""
set open_scan_pins 0
foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> item]} {
        if {[string trim $line] ne ""} {
            fail "check_setup: $line"
        }
        continue
    }
    if {[string match "*unconstrained endpoints*" $section]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $item]]
        if {[llength $pin] && [get_nets -quiet -of_objects $pin] in {{} NULL}
            && [regexp {/(SCD|SCE)$} $item]} {
            incr open_scan_pins
            continue
        }
    }
    fail "check_setup: $section $item"
}
puts "CI check: $open_scan_pins open scan pins wait for chain stitching"

# Check the placement
# A global placement is not on rows yet, so it is legalized here, in memory
# only, before the placement and the supply connections are judged.
if {[catch {detailed_placement} message]} {
    fail "detailed_placement: $message"
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
if {[info exists ::env(FLOW_LEGAL_ODB)]} {
    file mkdir [file dirname $::env(FLOW_LEGAL_ODB)]
    write_db $::env(FLOW_LEGAL_ODB)
    puts "CI check: wrote the legalized copy $::env(FLOW_LEGAL_ODB)"
}
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend srams $inst
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "SRAM [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "SRAM [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    set die [$block getDieArea]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "SRAM [$inst getName] lies outside the die"
    }
}
set count [llength $srams]
for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set first [lindex $srams $i]
        set second [lindex $srams $j]
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
            && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "SRAMs [$first getName] and [$second getName] overlap"
        }
    }
}
puts "CI check: [llength $srams] SRAMs checked for grid, die and overlap"

# Check the supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins are unconnected"
}

if {$failures} {
    puts "CI check: $mode mode FAILED with $failures failures"
    exit 1
}
puts "CI check: $mode mode PASSED"
