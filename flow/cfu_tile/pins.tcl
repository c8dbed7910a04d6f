# Slot tile pins

# In the tile's own N orientation the west edge is the inner edge, beside the spine, and the north
# edge faces the shared gap. Value bits 15 to 0 of every lane are served by M7 trunks over the
# corridor, the inner 45 um of the tile, so their pins are M6 shapes under those trunks. Everything
# else on the level networks, and the clock, stays on the inner edge.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set corridor_bits 16
set corridor_width [expr {45.0 * $dbu}]
set pin_depth [expr {round(0.2 * $dbu)}]

# Collect the strap intervals of one layer along one axis, widened by a keep-out
proc strap_intervals {layer_name axis keepout} {
    set intervals {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                if {$axis eq "y"} {
                    lappend intervals [list [expr {[$box yMin] - $keepout}] [expr {[$box yMax] + $keepout}]]
                } else {
                    lappend intervals [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
                }
            }
        }
    }
    return $intervals
}

proc is_free {position intervals} {
    foreach interval $intervals {
        if {$position >= [lindex $interval 0] && $position <= [lindex $interval 1]} {
            return 0
        }
    }
    return 1
}

# List the free track centres of a layer between two bounds, every step-th track
proc free_tracks {offset pitch low high step intervals} {
    set tracks {}
    set index [expr {int(ceil(double($low - $offset) / $pitch))}]
    set count 0
    for {set position [expr {$offset + $index * $pitch}]} {$position <= $high} {incr position $pitch} {
        if {[is_free $position $intervals]} {
            if {$count % $step == 0} {
                lappend tracks $position
            }
            incr count
        }
    }
    return $tracks
}

proc add_pin_shape {name layer_name x0 y0 x1 y1} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: no port $name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer_name] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}

# Spread an ordered pin list over an ordered candidate list
proc spread {names candidates} {
    set count [llength $names]
    set room [llength $candidates]
    if {$count > $room} {
        error "pins: $count pins for $room places"
    }
    set picked {}
    for {set i 0} {$i < $count} {incr i} {
        set slot [expr {$count == 1 ? $room / 2 : int(round(double($i) * ($room - 1) / ($count - 1)))}]
        lappend picked [lindex $candidates $slot]
    }
    return $picked
}

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "${name}\[$bit\]"
    }
    return $bits
}

# Clear pins from an earlier run
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
}

# Split the level networks between the corridor and the inner edge
set corridor_inputs {}
set corridor_outputs {}
set edge_inputs {}
set edge_outputs {}
foreach network {0 1 2 3} {
    for {set bit 0} {$bit < 33} {incr bit} {
        if {$bit < $corridor_bits} {
            lappend corridor_outputs [list $network $bit]
        } else {
            lappend edge_outputs "n${network}_out\[$bit\]"
        }
    }
}
foreach network {0 1 2 3} {
    set lanes {}
    for {set lane 0} {$lane < 8} {incr lane} {
        for {set bit $corridor_bits} {$bit < 33} {incr bit} {
            lappend lanes "n${network}_in\[[expr {33 * $lane + $bit}]\]"
        }
    }
    dict set edge_inputs $network $lanes
}

# Place the inner edge, alternating M4 and M6 between the M6 straps
set m4_width [[$tech findLayer M4] getWidth]
set m6_width [[$tech findLayer M6] getWidth]
set m6_keepout [expr {round(0.08 * $dbu) + $m6_width}]
set m6_straps [strap_intervals M6 y $m6_keepout]
set low [expr {$die_y0 + round(0.3 * $dbu)}]
set high [expr {$die_y1 - round(0.3 * $dbu)}]
set edge_places {}
foreach y [free_tracks [expr {round(0.012 * $dbu)}] [expr {round(0.048 * $dbu)}] $low $high 2 {}] {
    lappend edge_places [list $y M4]
}
foreach y [free_tracks [expr {round(0.016 * $dbu)}] [expr {round(0.064 * $dbu)}] $low $high 2 $m6_straps] {
    lappend edge_places [list $y M6]
}
set edge_places [lsort -integer -index 0 $edge_places]
set middle [concat [lrange $edge_outputs 0 33] clk [lrange $edge_outputs 34 end]]
set edge_order [concat [dict get $edge_inputs 0] [dict get $edge_inputs 1] $middle \
    [dict get $edge_inputs 2] [dict get $edge_inputs 3]]
foreach name $edge_order place [spread $edge_order $edge_places] {
    lassign $place y layer_name
    set half [expr {[[$tech findLayer $layer_name] getWidth] / 2}]
    add_pin_shape $name $layer_name $die_x0 [expr {$y - $half}] [expr {$die_x0 + $pin_depth}] [expr {$y + $half}]
}
set inner_count [llength $edge_order]

# Place the facing edge on M5 between the M5 straps, from the inner end outwards
set m5_width [[$tech findLayer M5] getWidth]
set m5_straps [strap_intervals M5 x [expr {round(0.08 * $dbu) + $m5_width}]]
set facing_order [concat [bus_bits scan_in 2] [bus_bits scan_out 2] scan_enable rst_n [bus_bits slot_id 3] \
    flush [bus_bits fold_enable 4] restore_valid [bus_bits restore_row 2] restore_known [bus_bits restore_value 32] \
    out_valid out_folded [bus_bits out_value 32] [bus_bits out_rd 5] [bus_bits out_rs1 5] [bus_bits out_rs2 5] \
    out_use_rs1 out_use_rs2 out_write [bus_bits out_class 4] out_branch out_trap [bus_bits out_imm 32] \
    [bus_bits grp_valid 8] [bus_bits grp_rd 40] [bus_bits grp_rs1 40] [bus_bits grp_rs2 40] [bus_bits grp_use_rs1 8] \
    [bus_bits grp_use_rs2 8] [bus_bits grp_write 8] [bus_bits grp_class 32] [bus_bits slot_imm 32] slot_branch slot_trap]
set facing_places [free_tracks [expr {round(0.012 * $dbu)}] [expr {round(0.048 * $dbu)}] \
    [expr {$die_x0 + round(1.0 * $dbu)}] [expr {$die_x1 - round(1.0 * $dbu)}] 1 $m5_straps]
set m5_half [expr {$m5_width / 2}]
foreach name $facing_order x [spread $facing_order $facing_places] {
    add_pin_shape $name M5 [expr {$x - $m5_half}] [expr {$die_y1 - $pin_depth}] [expr {$x + $m5_half}] $die_y1
}
set facing_count [llength $facing_order]

# Place the corridor shapes: one column of eight M7 trunk positions for each network and bit, lane
# inputs as M6 stubs on four rows, the tile's own lane as one M6 bar across all eight, since the lane
# it drives depends on the slot it is placed in.
# Stubs on one row are four tracks apart and 0.128 um long, so that each spans two M5 tracks and the
# router can drop to M5 or extend the stub without meeting the next one. With 0.08 um stubs two tracks
# apart, 890 of the 893 M6 markers of the third detailed route were stubs run into their neighbours.
# Rows and the bar keep a free track between them: on adjacent tracks, 32 nm apart, each stub's line
# end lies in its neighbour's end keep-out on M6 (EOLKEEPOUT, 32.25 nm to the side).
# After every three columns seven tracks stay free for an M7 supply strap of the top, which feeds the
# corridor's M6 straps from above.
set m7_pitch [expr {round(0.064 * $dbu)}]
set m7_offset [expr {round(0.016 * $dbu)}]
set m6_pitch [expr {round(0.064 * $dbu)}]
set m6_offset [expr {round(0.016 * $dbu)}]
set stub_half [expr {round(0.064 * $dbu)}]
set bar_half [expr {round(0.04 * $dbu)}]
set columns_per_strap 3
set strap_tracks 7
set first_trunk [expr {int(ceil(double($die_x0 + round(2.0 * $dbu) - $m7_offset) / $m7_pitch))}]
set m6_rows [free_tracks $m6_offset $m6_pitch [expr {$die_y0 + round(1.0 * $dbu)}] [expr {$die_y1 - round(1.0 * $dbu)}] 1 $m6_straps]
set corridor_count 0
set group 0
foreach pair $corridor_outputs {
    lassign $pair network bit
    set trunk [expr {$first_trunk + 8 * $group + $strap_tracks * ($group / $columns_per_strap)}]
    set trunk_x0 [expr {$m7_offset + $trunk * $m7_pitch}]
    if {$trunk_x0 + 8 * $m7_pitch > $die_x0 + $corridor_width} {
        error "pins: corridor full at n${network} bit $bit"
    }

    # Find nine adjacent free M6 tracks in this group's band
    set band [expr {$group % 8}]
    set target [expr {$die_y0 + ($die_y1 - $die_y0) * (2 * $band + 1) / 16}]
    set best ""
    foreach y $m6_rows {
        set free 1
        for {set step 1} {$step <= 8} {incr step} {
            if {[lsearch -exact $m6_rows [expr {$y + $step * $m6_pitch}]] < 0} {
                set free 0
            }
        }
        if {!$free} continue
        if {$best eq "" || abs($y - $target) < abs($best - $target)} {
            set best $y
        }
    }
    if {$best eq ""} {
        error "pins: no free M6 tracks for the corridor"
    }

    for {set lane 0} {$lane < 8} {incr lane} {
        set x [expr {$trunk_x0 + $lane * $m7_pitch}]
        set y [expr {$best + ($lane % 4) * 2 * $m6_pitch}]
        add_pin_shape "n${network}_in\[[expr {33 * $lane + $bit}]\]" M6 [expr {$x - $stub_half}] \
            [expr {$y - $m6_width / 2}] [expr {$x + $stub_half}] [expr {$y + $m6_width / 2}]
        incr corridor_count
    }
    set y [expr {$best + 8 * $m6_pitch}]
    add_pin_shape "n${network}_out\[$bit\]" M6 [expr {$trunk_x0 - $bar_half}] [expr {$y - $m6_width / 2}] \
        [expr {$trunk_x0 + 7 * $m7_pitch + $bar_half}] [expr {$y + $m6_width / 2}]
    incr corridor_count
    incr group
}
set corridor_right [expr {($m7_offset + ($trunk + 7) * $m7_pitch - $die_x0) / double($dbu)}]

# Stop on two M6 pin shapes that lie in each other's end keep-out, which the router cannot mend
source flow/cfu_tile/pin_rules.tcl
set keepout_pairs [m6_keepout_pairs]
if {[llength $keepout_pairs] > 0} {
    error "pins: [llength $keepout_pairs] pairs of M6 pin shapes in each other's end keep-out, first [lindex $keepout_pairs 0]"
}
puts "pins: no two M6 pin shapes in each other's end keep-out"

# Promote the M6 straps to supply pins
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
            incr straps
        }
    }
    if {$straps == 0} {
        error "pins: no M6 straps on $net_name"
    }
    puts "pins: $net_name on $straps M6 straps"
}

# Check that every signal port has a shape
set missing 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        puts "pins: [$bterm getName] has no shape"
        incr missing
    }
}
if {$missing > 0} {
    error "pins: $missing ports without a shape"
}
puts [format "pins: inner edge %d of %d places, facing edge %d of %d places, corridor %d shapes up to x = %.2f um" \
    $inner_count [llength $edge_places] $facing_count [llength $facing_places] $corridor_count $corridor_right]
