# Top floorplan

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_layouts
read_verilog $::env(TOP_NETLIST)
link_design kanyemba_cfu
read_constraints

# Swap the top's flops for scan flops before sizing the strips
source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Convert microns to database units
proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# Measure the tile
set tile_master [[ord::get_db] findMaster cfu_tile]
if {$tile_master eq "NULL"} {
    error "floorplan: no cfu_tile abstract in $::env(TILE_LEF)"
}
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
puts [format "floorplan: tile %.3f x %.3f um from %s" $tile_width $tile_height $::env(TILE_LEF)]

# Measure the corridor from the tile's inner M6 pins, the inner edge being west in the tile's own orientation
set corridor 0.0
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] eq "M6" && [$geometry xMin] > 0 && [$geometry xMax] < [$tile_master getWidth]} {
                set corridor [expr {max($corridor, [$geometry xMax] / double($dbu))}]
            }
        }
    }
}
set corridor [expr {ceil(($corridor + 1.0) / 0.064) * 0.064}]
puts [format "floorplan: corridor %.3f um from the tile's inner M6 pins" $corridor]

# Find the tiles by master and number them by slot
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cfu_tile"} {
        continue
    }
    if {![regexp {u_tile_(\d+)$} [$inst getName] -> slot]} {
        error "floorplan: tile [$inst getName] has no slot number in its name"
    }
    dict set tiles $slot $inst
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
    error "floorplan: expected tiles u_tile_0 to u_tile_7, found [dict size $tiles]"
}

# Channel widths from the track counts
set west_strip $::env(STRIP_WEST_UM)
set east_strip $::env(STRIP_EAST_UM)
set south_strip $::env(STRIP_SOUTH_UM)
set north_margin $::env(NORTH_MARGIN_UM)
set spine $::env(SPINE_UM)
set gap $::env(GAP_UM)
set middle $::env(MIDDLE_UM)
foreach {name width} [list spine $spine gap $gap middle $middle west $west_strip east $east_strip south $south_strip north $north_margin] {
    if {$width > 12.0} {
        error "floorplan: $name channel of $width um is over the 12 um limit"
    }
}

# Derive the outline on the site grid
set site_width 0.054
set row_height 0.270
set die_width [expr {$west_strip + 2 * $tile_width + $spine + $east_strip}]
set die_height [expr {$south_strip + 4 * $tile_height + 2 * $gap + $middle + $north_margin}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]

# Keep the rows one row height inside the die, so that the outer rails are not cut by its edge
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

# Column and row origins
set column_x [list $west_strip [expr {$west_strip + $tile_width + $spine}]]
set row_y [list $south_strip]
lappend row_y [expr {[lindex $row_y 0] + $tile_height + $gap}]
lappend row_y [expr {[lindex $row_y 1] + $tile_height + $middle}]
lappend row_y [expr {[lindex $row_y 2] + $tile_height + $gap}]

# Mirror the west column about the vertical axis and the upper row of each pair about the horizontal axis
set orientations {{MY R0} {R180 MX} {MY R0} {R180 MX}}

# Put slots 2k and 2k + 1 side by side in row k, the even slot in the west column, as column and row of each slot
# The order is fixed, because the RTL feeds the odd slots from the east copy of the input register.
set slot_order {{0 0} {1 0} {0 1} {1 1} {0 2} {1 2} {0 3} {1 3}}
puts "floorplan: slot order by rows, odd slots in the east column"

# Track origin and step of a layer along one axis, in database units
proc track_pattern {layer_name axis} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list $origin $step]
}

# Least common multiple of two track steps
proc common_step {first second} {
    set a $first
    set b $second
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return [expr {$first / $a * $second}]
}

# Shift a tile along each axis, within one common track period, so that every M4 and M5 edge pin and corridor bar and as many M6 pins as possible sit on the top's tracks
proc align_tile {inst} {
    set outline [$inst getBBox]
    set checks {x {} y {}}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inner [expr {[$box xMin] > [$outline xMin] + 1000 && [$box xMax] < [$outline xMax] - 1000}]
        # The router reaches an M4 or M5 edge pin only along its own track, and an M6 pin also off its track by a via from M7
        switch -- $layer {
            M4 { dict lappend checks y [list required M4 $centre_y] }
            M5 { dict lappend checks x [list required M5 $centre_x] }
            M6 {
                dict lappend checks y [list preferred M6 $centre_y]
                if {$inner} {
                    dict lappend checks x [list bar M7 [list [$box xMin] [$box xMax]]]
                }
            }
        }
    }
    set shift {}
    set misses {}
    foreach axis {x y} {
        set layers [lsort -unique [lmap check [dict get $checks $axis] {lindex $check 1}]]
        set period 1
        foreach layer $layers {
            lassign [track_pattern $layer $axis] origin step
            set period [common_step $period $step]
            dict set patterns $layer [list $origin $step]
        }

        # Score every shift: a missed required pin outweighs all preferred ones
        # A tile flipped about the x axis can't have both its M4 and its M6 pins on track, because its height is no multiple of 16 nm
        set best ""
        for {set delta 0} {$delta < $period} {incr delta} {
            set required_missed 0
            set preferred_missed 0
            foreach check [dict get $checks $axis] {
                lassign $check kind layer position
                lassign [dict get $patterns $layer] origin step
                if {$kind eq "bar"} {
                    lassign $position low high
                    set first [expr {$origin + (($low + $delta + 16 - $origin + $step - 1) / $step) * $step}]
                    set fits [expr {$first + 16 <= $high + $delta}]
                } else {
                    set fits [expr {($position + $delta - $origin) % $step == 0}]
                }
                if {!$fits} {
                    if {$kind eq "preferred"} {
                        incr preferred_missed
                    } else {
                        incr required_missed
                    }
                }
            }
            set score [expr {$required_missed * 100000 + $preferred_missed}]
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $delta $required_missed $preferred_missed]
            }
        }
        lappend shift [lindex $best 1]
        lappend misses "$axis [lindex $best 2] required [lindex $best 3] preferred"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [lindex $shift 0]}] [expr {$y + [lindex $shift 1]}]
    puts "floorplan: [$inst getName] shifted $shift nm, misses [join $misses {, }] of its pins on the top's tracks"
    return $shift
}

# Count a tile's pins that miss the top's tracks
proc off_track_pins {inst} {
    set missed {required 0 preferred 0}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inner [expr {[$box xMin] > [[$inst getBBox] xMin] + 1000 && [$box xMax] < [[$inst getBBox] xMax] - 1000}]
        switch -- $layer {
            M4 { set checks [list [list y M4 $centre_y required]] }
            M5 { set checks [list [list x M5 $centre_x required]] }
            M6 { set checks [expr {$inner ? [list [list y M6 $centre_y preferred] [list bar M7 $box required]] : [list [list y M6 $centre_y preferred]]}] }
            default { set checks {} }
        }
        set kinds {}
        foreach check $checks {
            lassign $check axis track centre kind
            if {$axis eq "bar"} {
                # A corridor bar must hold a whole M7 trunk width over one track
                lassign [track_pattern $track x] origin step
                set first [expr {$origin + (([$centre xMin] + 16 - $origin + $step - 1) / $step) * $step}]
                set fits [expr {$first + 16 <= [$centre xMax]}]
            } else {
                lassign [track_pattern $track $axis] origin step
                set fits [expr {($centre - $origin) % $step == 0}]
            }
            if {!$fits && $kind ni $kinds} {
                lappend kinds $kind
                dict incr missed $kind
            }
        }
    }
    return $missed
}

# Place the tiles row by row, each row starting above the aligned row below it
# A row after a channel starts one alignment period (192 nm, the common step of the M4 and M6 tracks) short of
# the channel width, so that the shift that puts its pins on track keeps the channel within its width.
set row_start [um $south_strip]
foreach row {0 1 2 3} {
    set row_top $row_start
    foreach slot {0 1 2 3 4 5 6 7} {
        lassign [lindex $slot_order $slot] column tile_row
        if {$tile_row != $row} {
            continue
        }
        set inst [dict get $tiles $slot]
        $inst setOrient [lindex $orientations $row $column]
        $inst setLocation [um [lindex $column_x $column]] $row_start
        dict set shifts $slot [align_tile $inst]
        set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
    set row_start [expr {$row_top + [um [expr {$row % 2 == 0 ? $gap : $middle}]] - 192}]
}

# Check each tile's pins against the tracks
foreach slot {0 1 2 3 4 5 6 7} {
    lassign [lindex $slot_order $slot] column row
    set inst [dict get $tiles $slot]
    set shift [dict get $shifts $slot]
    # Lock the tile: OpenDB names the DEF status FIXED as FIRM, and only LOCKED reads as fixed by that name
    $inst setPlacementStatus LOCKED
    set missed [off_track_pins $inst]
    if {[dict get $missed required] > 0} {
        error "floorplan: [dict get $missed required] M4 or M5 edge pins or corridor bars of [$inst getName] miss their tracks"
    }
    set box [$inst getBBox]
    puts [format "floorplan: %s slot %d at (%.3f, %.3f) %s, column %d row %d, shifted %s nm, %d M6 pins off track" \
        [$inst getName] $slot [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [$inst getOrient] $column $row $shift [dict get $missed preferred]]
}

# Check the tiles lie inside the die, apart and on the manufacturing grid
set die [$block getDieArea]
set boxes {}
dict for {slot inst} $tiles {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "floorplan: [$inst getName] leaves the die"
    }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "floorplan: 8 tiles inside the die with no overlap"

# Channel boxes from the placed tiles
set edges {}
dict for {slot inst} $tiles {
    lassign [lindex $slot_order $slot] column row
    set box [$inst getBBox]
    dict lappend edges column_$column [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    dict lappend edges row_$row [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
proc edge {name side} {
    global edges
    set values [lsort -real [dict get $edges $name]]
    return [expr {$side eq "low" ? [lindex $values 0] : [lindex $values end]}]
}
set spine_x0 [edge column_0 high]
set spine_x1 [edge column_1 low]
set inner_top [edge row_3 high]
set channels [list \
    spine [list $spine_x0 [edge row_0 low] $spine_x1 $inner_top] \
    gap_low [list $west_strip [edge row_0 high] [expr {$die_width - $east_strip}] [edge row_1 low]] \
    middle [list $west_strip [edge row_1 high] [expr {$die_width - $east_strip}] [edge row_2 low]] \
    gap_high [list $west_strip [edge row_2 high] [expr {$die_width - $east_strip}] [edge row_3 low]] \
    north [list $west_strip $inner_top [expr {$die_width - $east_strip}] $die_height] \
    corridor_west [list [expr {$spine_x0 - $corridor}] [edge row_0 low] $spine_x0 $inner_top] \
    corridor_east [list $spine_x1 [edge row_0 low] [expr {$spine_x1 + $corridor}] $inner_top]]

# Fence the spine for the N-network trunks and their repeaters, so that no strip cell lands there
lassign [dict get $channels spine] x0 y0 x1 y1
set spine_region [odb::dbRegion_create $block spine]
odb::dbBox_create $spine_region [um $x0] [um $y0] [um $x1] [um $y1]
$spine_region setRegionType INCLUSIVE
puts [format "floorplan: spine fence %.3f to %.3f um, from %.3f to %.3f um" $x0 $x1 $y0 $y1]

# Cut the rows of each horizontal channel over the corridors, where the corridor nets cross the spine
# Left whole, these rows took half of the top's logic next to the tile pins, and its nets then filled the tracks
# that the crossings need at the spine. Rows are cut rather than blocked, because taps placed later would stand
# in a blockage and fail the placement check.
proc cut_rows_across {x0 x1 y0 y1} {
    set block [ord::get_db_block]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set site [$row getSite]
        set step [$site getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set orient [$row getOrient]
        set right_x [expr {$origin_x + (($x1 - $origin_x + $step - 1) / $step) * $step}]
        set left_sites [expr {max(0, ($x0 - $origin_x) / $step)}]
        set right_sites [expr {max(0, ([$box xMax] - $right_x) / $step)}]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_a $site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_b $site $right_x $origin_y $orient HORIZONTAL $right_sites $step
        }
        incr cut
    }
    return $cut
}
foreach name {gap_low middle gap_high north} {
    lassign [dict get $channels $name] x0 y0 x1 y1
    set cut 0
    incr cut [cut_rows_across [um [expr {$spine_x0 - $corridor}]] [um $spine_x0] [um $y0] [um $y1]]
    incr cut [cut_rows_across [um $spine_x1] [um [expr {$spine_x1 + $corridor}]] [um $y0] [um $y1]]
    puts [format "floorplan: %d rows of the %s channel cut over the corridors" $cut $name]
}

# Keep repeaters off the corridor nets
# A repeater of a corridor net stands either over a tile, where no horizontal wire reaches it from the trunk, or
# in a channel, where its own wires take the crossings' tracks.
set corridor_terms {}
foreach mterm [$tile_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] eq "M6" && [$geometry xMin] > 0 && [$geometry xMax] < [$tile_master getWidth]} {
                dict set corridor_terms [$mterm getName] 1
            }
        }
    }
}
set untouched 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "cfu_tile" && [dict exists $corridor_terms [[$iterm getMTerm] getName]]} {
            $net setDoNotTouch 1
            incr untouched
            break
        }
    }
}
if {$untouched != 512} {
    error "floorplan: $untouched corridor nets found, expected 512"
}
puts "floorplan: $untouched corridor nets kept free of repeaters"

# Record the channel geometry for the later stages and the track count
set geometry [open $build_dir/floorplan.tsv w]
puts $geometry "item\tx0_um\ty0_um\tx1_um\ty1_um"
puts $geometry "die\t0\t0\t$die_width\t$die_height"
dict for {name box} $channels {
    puts $geometry "$name\t[join $box \t]"
}
puts $geometry "west_strip\t0\t$south_strip\t$west_strip\t$die_height"
puts $geometry "east_strip\t[expr {$die_width - $east_strip}]\t$south_strip\t$die_width\t$die_height"
puts $geometry "south_strip\t0\t0\t$die_width\t$south_strip"
close $geometry

write_db $build_dir/2_1_floorplan.odb
puts "floorplan: wrote $build_dir/2_1_floorplan.odb"
