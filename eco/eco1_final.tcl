# ECO 1 database views

set eco_out $::env(ECO_OUT)
read_db $eco_out/final.odb
set block [ord::get_db_block]

# Find the physical-only masters, such as fill and corner cells
# The bond pad has a pin on the pad's net but is passive metal with no model.
set physical {bondpad_70x70}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
puts "ECO 1: [llength $physical] physical-only masters left out of the netlist"

# Write the DEF and the logical netlist
write_def $eco_out/final.def
write_verilog -remove_cells $physical $eco_out/final.v
puts "ECO 1: wrote $eco_out/final.def and final.v"
