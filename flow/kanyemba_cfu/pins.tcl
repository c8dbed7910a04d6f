# Top pins by interface side

source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bits of one slot's field in a slot-major bus
proc slot_bits {port width slot} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$port\[[expr {$width * $slot + $bit}]\]"
    }
    return $names
}

set map_fields {map_valid 1 map_rd 5 map_rs1 5 map_rs2 5 map_use_rs1 1 map_use_rs2 1 map_write 1 map_class 4 map_branch 1 map_trap 1 map_imm 32}
set dispatch_fields {dsp_valid 1 dsp_rd 5 dsp_rs1 5 dsp_rs2 5 dsp_use_rs1 1 dsp_use_rs2 1 dsp_write 1 dsp_class 4 dsp_branch 1 dsp_trap 1 dsp_imm 32 dsp_folded 1 dsp_value 32 dsp_materialize 1}

# Put each slot's map and dispatch fields beside its tile's row
set placed 0
foreach inst [$block getInsts] {
    if {![regexp {u_tile_(\d+)$} [$inst getName] -> slot]} {
        continue
    }
    set box [$inst getBBox]
    set low [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    set west {}
    foreach {port width} $map_fields {
        lappend west {*}[slot_bits $port $width $slot]
    }
    set east {}
    foreach {port width} $dispatch_fields {
        lappend east {*}[slot_bits $port $width $slot]
    }
    set_io_pin_constraint -region [format "left:%.3f-%.3f" $low $high] -pin_names $west
    set_io_pin_constraint -region [format "right:%.3f-%.3f" $low $high] -pin_names $east
    incr placed [expr {[llength $west] + [llength $east]}]
    puts [format "pins: slot %d, %d west and %d east pins between %.3f and %.3f um" $slot [llength $west] [llength $east] $low $high]
}
if {$placed == 0} {
    error "pins: no tile found to align the slot pins with"
}

set geometry [open $build_dir/floorplan.tsv]
foreach line [split [read $geometry] \n] {
    lassign [split $line \t] item x0 y0 x1 y1
    dict set boxes $item [list $x0 $y0 $x1 $y1]
    if {$item eq "spine"} {
        set spine [list $x0 $x1]
    }
}
close $geometry

# Put the retirement data on the south edge by bit, the eight slots' bit b together in slice b of 33 along the
# strip and the known bits in the last, so that the placer lays the retirement-side table out by bit
# In slot order, each entry spread over 60 to 150 um and 974 nets of the strip's own logic crossed its middle at
# global placement against about 744 horizontal tracks; by bit, at most 681 crossed any cut.
set slice_x0 [lindex [dict get $boxes west_strip] 2]
set slice_width [expr {([lindex [dict get $boxes east_strip] 0] - $slice_x0) / 33.0}]
for {set bit 0} {$bit <= 32} {incr bit} {
    set names {}
    for {set slot 0} {$slot < 8} {incr slot} {
        if {$bit == 32} {
            lappend names "rob_retire_known\[$slot\]"
        } else {
            lappend names "rob_retire_value\[[expr {32 * $slot + $bit}]\]"
        }
    }
    set x0 [expr {$slice_x0 + $bit * $slice_width}]
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $x0 [expr {$x0 + $slice_width}]] -pin_names [get_ports $names]
}

# Put the rest of the reorder buffer on the south edge
set south [get_ports {rob_retire_valid* rob_retire_rd* rob_recover}]
set_io_pin_constraint -region bottom:* -pin_names $south

# Put the register port at the east end of the south edge, next to the registers in the east strip
# Under the spine, its logic sat in the middle of the strip, where the table's picks already fill the tracks,
# and 40 to 60 of its nets crossed every cut from there to the east strip.
set port_x1 [lindex [dict get $boxes east_strip] 0]
set csr_pins [get_ports {csr_*}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$port_x1 - 40}] $port_x1] -pin_names $csr_pins

# Put clocks, resets and test pins under the spine, where the clock trunk starts
lassign $spine spine_x0 spine_x1
set test_pins [get_ports {clk rst_n cfg_clk cfg_rst_n scan_enable test_mode scan_in* scan_out*}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$spine_x0 - 30}] [expr {$spine_x1 + 30}]] -pin_names $test_pins

# Place them on M4 and M5
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Count the pins on each side
set die [$block getDieArea]
set sides {west 0 east 0 south 0 north 0}
foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} {
        dict incr sides west
    } elseif {[$box xMax] >= [$die xMax]} {
        dict incr sides east
    } elseif {[$box yMin] <= [$die yMin]} {
        dict incr sides south
    } else {
        dict incr sides north
    }
}
puts "pins: per side $sides"
if {[dict get $sides north] > 0} {
    error "pins: [dict get $sides north] pins landed on the north edge"
}

write_db $build_dir/2_2_pins.odb
puts "pins: wrote $build_dir/2_2_pins.odb"
