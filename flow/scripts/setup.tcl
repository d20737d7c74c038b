# Views and corners of sic_chip

set_thread_count 8

set flow_out $::env(FLOW_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist

set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $kit_dir/sg13g2_sram/lef/$sram_master.lef]

# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner.
set corner_libs [dict create \
    slow [list \
        $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
    fast [list \
        $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]

proc read_corners {} {
    global corner_libs
    define_corners {*}[dict keys $corner_libs]
    dict for {corner files} $corner_libs {
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}

# Tighten the repair targets
# The cells' pins carry no slew or capacitance limit of their own, so the
# timer sees none, while sign-off holds every pin to the library defaults
# (2.507 ns and 300 fF). Repair aims 20% below them, which leaves room for
# the step from estimated to extracted wires.
proc set_repair_limits {} {
    set_max_transition 2.0 [current_design]
    set_max_capacitance 0.24 [current_design]
}

# Read a stage database with its timing views and the functional constraints
proc read_stage {odb {sdc flow/sdc/func.sdc}} {
    global platform_dir
    read_db $odb
    read_corners
    read_sdc $sdc
    set_repair_limits
    source $platform_dir/setRC.tcl
}

# Routing layers
# Signals stay on Metal2 to Metal5, so the top metals carry only the grid.
proc set_signal_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Supply nets of cells, SRAMs and pads
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    add_global_connection -net VDD -pin_pattern {^vdd$} -power
    add_global_connection -net VSS -pin_pattern {^vss$} -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
    global_connect
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}
