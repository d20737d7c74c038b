# Elaborated RTL for Icarus

# Icarus cannot read every construct of the RTL, so the synthesis front end
# elaborates it and writes processes and operators as plain Verilog, without
# optimization or mapping. Multiplexers written this way pass an unknown
# select on as unknown, which is stricter than an if statement in the RTL.
yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(OWN_ELABORATED)

# Read the kit cells as black boxes
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib

# Elaborate
set rtl_dir [expr {[info exists ::env(OWN_RTL_DIR)] ? $::env(OWN_RTL_DIR) : "rtl"}]
read_slang --top sic_chip {*}[lsort [glob $rtl_dir/*.sv]]
hierarchy -check -top sic_chip
yosys proc
opt_clean

file mkdir [file dirname $out]
write_verilog -noattr $out
puts "Elaborated: wrote $out"
