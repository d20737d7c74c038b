# Floorplan, pad ring, SRAMs and scan flops

source flow/scripts/setup.tcl
source flow/scripts/macros.tcl
source flow/scripts/pads.tcl

# Read the netlist
foreach lef $lef_files {
    read_lef $lef
}
read_corners
read_verilog $flow_out/synth.v
link_design sic_chip
read_sdc flow/sdc/func.sdc
set_corner_rc
set block [ord::get_db_block]

# Replace flops by scan flops
# This comes before any supply connection, since scan_replace crashes on
# this kit once cells are joined to the supply nets. The chains are
# stitched after placement.
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

# Measure the logic
# The synthesis buffers are left out, since they are removed below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![string match sg13g2_buf_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: cells %.0f um2 with scan flops, SRAMs %.0f um2" $cell_area $macro_area]

# Set the outline
# The outline is fixed at the RTL freeze, derived in the floorplan document,
# so that a new synthesis cannot move it. The core must still hold the SRAM
# rows and bands, and the estimate below is only reported.
set core_side 2721.60
set core_margin 362.88
set die_side [expr {$core_side + 2 * $core_margin}]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set side_for_rows [expr {$clock_column + 3 * $sram_width + 2 * $sram_gap}]
set side_for_bands [expr {4 * $sram_height + 2 * $channel_height + 500.0}]
if {$core_side < max($side_for_rows, $side_for_bands)} {
    error [format "core side %.2f um cannot hold the SRAM rows (%.1f um) and bands (%.1f um)" \
        $core_side $side_for_rows $side_for_bands]
}

# Estimate the utilization
# Timing repair, ties, hold cells and the clock tree grow the cell area by
# about a quarter after scan replacement.
set cell_growth 1.25
set estimate [expr {100.0 * ($macro_area + $cell_growth * $cell_area) / ($core_side * $core_side)}]
puts [format "Floorplan: core side %.2f um (rows %.1f, bands %.1f), die side %.2f um, estimated utilization %.1f%%" \
    $core_side $side_for_rows $side_for_bands $die_side $estimate]

initialize_floorplan \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]] \
    -site CoreSite

# Make the routing tracks
# Metal1 to Metal5 use the cells' own grid (0.48 um across, 0.42 um up).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_signal_layers

# Build the pad rows
connect_supplies
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $pad_offset

# Place the pads
# Each edge is split into equal slots, one pad centred in each, so that the
# bond wires fan out evenly to the 16 leads of a side.
set edge_start [expr {$pad_offset + $pad_depth}]
set edge_length [expr {$die_side - 2 * $edge_start}]
dict for {edge pads} $pad_edges {
    set row [dict get $pad_rows $edge]
    set slot [expr {$edge_length / [llength $pads]}]
    set index 0
    foreach pad $pads {
        set name [lindex $pad 0]
        set location [expr {round($edge_start + ($index + 0.5) * $slot - $pad_width / 2)}]
        place_pad -row $row -location $location $name
        incr index
    }
    puts [format "Floorplan: %s edge, %d pads at a %.1f um pitch" $edge [llength $pads] $slot]
}
place_corners sg13g2_Corner

# Fill between the pads
# Every gap between two pads gets a filler, because some supply pads break
# the kit's rules where they abut another pad.
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} pad_*

# Move the signal ports down to Metal5
# place_bondpad puts each port on the bond pad's TopMetal2, above the signal
# layers. The pad pin has one rectangle on every metal from Metal2 up, and the
# bond pad abuts it on each, so the port takes the Metal5 one and no wire is
# needed between pad and bond pad.
set port_layer [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} continue
    set iterm [$inst findITerm pad]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set corners {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $port_layer} continue
            foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                set point [odb::new_Point $x $y]
                [$inst getTransform] apply $point
                lappend corners [$point x] [$point y]
            }
        }
    }
    if {[llength $corners] != 4} {
        error "[$inst getName]/pad has no single Metal5 shape"
    }
    lassign $corners x0 y0 x1 y1
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $port_layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
            [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
        $bpin setPlacementStatus FIRM
        incr moved
    }
}
if {$moved == 0} {
    error "no signal port found on a pad pin"
}
puts "Floorplan: $moved signal ports moved to the pad pins on Metal5"
remove_io_rows

# Place the SRAMs
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set row_bottom [dict create \
    D $core_bottom \
    C [expr {$core_bottom + $sram_height + $channel_height}] \
    B [expr {$core_top - 2 * $sram_height - $channel_height}] \
    A [expr {$core_top - $sram_height}]]

# Row D stands against the right edge to leave the clock column on the left,
# row A is centred, and the two-SRAM rows B and C are centred.
set row_left [dict create \
    A [expr {($core_left + $core_right - 3 * $sram_width - 2 * $sram_gap) / 2}] \
    B [expr {($core_left + $core_right - 2 * $sram_width - $sram_gap) / 2}] \
    C [expr {($core_left + $core_right - 2 * $sram_width - $sram_gap) / 2}] \
    D [expr {$core_right - 3 * $sram_width - 2 * $sram_gap}]]

set placed 0
foreach inst [sram_instances] {
    set name [$inst getName]
    lassign [sram_role $name] engine role
    lassign [sram_place $engine $role] row slot orientation facing
    set x [expr {[dict get $row_left $row] + $slot * ($sram_width + $sram_gap)}]
    set x [expr {0.48 * floor($x / 0.48)}]
    set y [dict get $row_bottom $row]
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM

    # Check the pin edge against its channel
    set side [pin_side $inst]
    if {$side ne $facing} {
        error "SRAM $name ($role of engine $engine) has its pins $side, not $facing towards its channel"
    }
    puts [format "Floorplan: %-13s engine %d row %s slot %d %s at (%.2f, %.2f), pins %s: %s" \
        $role $engine $row $slot $orientation $x $y $side $name]
    incr placed
}
if {$placed == 0} {
    error "no SRAM instance of $sram_master found"
}

# Cut the rows under the SRAMs and their keep-outs
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Place the capture flops beside the read data pins
# The read path leaves no time for wire, and left to itself the placer pulls
# each capture flop towards the datapath it feeds, hundreds of um from its
# pin. Each flop that a read data pin drives is placed in one of the three
# rows nearest the pin edge, as close to its pin as the row allows, and held
# during global placement.
proc place_capture_flops {sram facing} {
    global sram_halo_y
    set block [ord::get_db_block]
    set box [$sram getBBox]
    set site [dbu 0.48]

    # Rows nearest the pin edge, outside the keep-out
    set levels {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        if {$facing eq "down"} {
            set gap [expr {[$box yMin] - [dbu $sram_halo_y] - [$row_box yMax]}]
        } else {
            set gap [expr {[$row_box yMin] - [$box yMax] - [dbu $sram_halo_y]}]
        }
        if {$gap < 0} continue
        dict lappend levels $gap $row
    }
    set levels [lrange [lsort -integer -stride 2 -index 0 $levels] 0 5]
    set cursors [lrepeat [expr {[llength $levels] / 2}] 0]

    # Flops in the order of their pins
    set flops {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [$iterm getBBox]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
            lappend flops [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst]
        }
    }

    set placed 0
    foreach flop [lsort -integer -index 0 $flops] {
        lassign $flop pin_x inst
        set width [[$inst getMaster] getWidth]
        set best ""
        set level 0
        foreach {gap rows} $levels {
            set cursor [lindex $cursors $level]
            foreach row $rows {
                set row_box [$row getBBox]
                set origin [$row_box xMin]
                set x [expr {max($pin_x - $width / 2, $cursor, $origin)}]
                set x [expr {$origin + $site * (($x - $origin + $site - 1) / $site)}]
                if {$x + $width > [$row_box xMax]} continue
                set cost [expr {abs($x + $width / 2 - $pin_x) + $gap}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $level $row $x]
                }
            }
            incr level
        }
        if {$best eq ""} {
            error "no row beside [$sram getName] for [$inst getName]"
        }
        lassign $best cost level row x
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setOrient [$row getOrient]
        $inst setPlacementStatus FIRM
        lset cursors $level [expr {$x + $width}]
        incr placed
    }
    return $placed
}

foreach inst [sram_instances] {
    lassign [sram_role [$inst getName]] engine role
    set facing [lindex [sram_place $engine $role] 3]
    set count [place_capture_flops $inst $facing]
    puts "Floorplan: $count capture flops beside the $role SRAM of engine $engine"
}

# Place the MISO flop below the chip-select pad
# spi_cs_n clears the falling-edge MISO flop, and its release must reach the
# flop within 5 ns of the SPI budget, less the clock uncertainty. The flop
# that drives the spi_miso pad is therefore held in the row nearest the
# spi_cs_n pad, in the column beside row A.
set miso_net [[[$block findInst pad_spi_miso] findITerm c2p] getNet]
set miso_flop ""
foreach iterm [$miso_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set miso_flop [$iterm getInst]
    }
}
if {$miso_flop eq "" || ![string match sg13g2_*df* [[$miso_flop getMaster] getName]]} {
    error "no flop drives the spi_miso pad"
}
set cs_pin [[[$block findInst pad_spi_cs_n] findITerm p2c] getBBox]
set cs_x [expr {([$cs_pin xMin] + [$cs_pin xMax]) / 2}]
set width [[$miso_flop getMaster] getWidth]
set nearest ""
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set x [expr {max([$row_box xMin], min($cs_x - $width / 2, [$row_box xMax] - $width))}]
    set x [expr {[$row_box xMin] + [dbu 0.48] * (($x - [$row_box xMin]) / [dbu 0.48])}]
    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
    set distance [expr {abs($x + $width / 2 - $cs_x) + [$cs_pin yMin] - [$row_box yMax]}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $row $x]
    }
}
lassign $nearest distance row x
$miso_flop setLocation $x [[$row getBBox] yMin]
$miso_flop setOrient [$row getOrient]
$miso_flop setPlacementStatus FIRM
puts [format "Floorplan: MISO flop %s placed %.1f um from the spi_cs_n pad" [$miso_flop getName] [microns $distance]]

# Spread tie cells
# Ties come one per load, before the synthesis buffers go.
set tie_lo [get_lib_pins */sg13g2_tielo/L_LO]
set tie_hi [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 0 [lindex $tie_lo 0]
repair_tie_fanout -separation 0 [lindex $tie_hi 0]

# Remove the synthesis buffers
remove_buffers

write_db $flow_out/2_1_floorplan.odb
puts "Floorplan: wrote $flow_out/2_1_floorplan.odb"
