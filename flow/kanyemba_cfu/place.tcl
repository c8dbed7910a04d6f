# Top placement and placed timing at SS

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $build_dir/2_floorplan.odb
read_constraints
set_wire_models
set block [ord::get_db_block]

# Channel geometry from the floorplan
set dbu [$block getDbUnitsPerMicron]
set geometry [open $build_dir/floorplan.tsv]
foreach line [lrange [split [string trim [read $geometry]] \n] 1 end] {
    lassign [split $line \t] item x0 y0 x1 y1
    dict set boxes $item [list $x0 $y0 $x1 $y1]
}
close $geometry

# Allowed boxes for top cells, in database units
set allowed {}
foreach strip {west_strip east_strip south_strip} {
    lassign [dict get $boxes $strip] x0 y0 x1 y1
    lappend allowed [list [expr {round($x0 * $dbu)}] [expr {round(max($y0, 0.27) * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# Nearest point of the strips, or of one strip, to a point
proc into_strips {x y {boxes {}}} {
    global allowed
    if {$boxes eq ""} {
        set boxes $allowed
    }
    set best {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set cx [expr {min(max($x, $x0 + 200), $x1 - 600)}]
        set cy [expr {min(max($y, $y0), $y1 - 300)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cx $cy]
        }
    }
    return [lrange $best 1 2]
}

# Gather each movable cell's nets, leaving out clocks and nets of more than 40 pins
set movable {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend movable $inst
    }
}
set net_pins {}
set cell_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 40} {
        continue
    }
    set fixed {}
    set loose {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend loose [$inst getName]
        } else {
            set box [$iterm getBBox]
            lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict set net_pins [$net getName] [list $fixed $loose]
    foreach name $loose {
        dict lappend cell_nets $name [$net getName]
    }
}
puts "place: [llength $movable] movable cells on [dict size $net_pins] nets"

# Start each named cell in the middle of its strip and the rest in the south strip
set patterns [list $::env(STRIP_WEST_CELLS) $::env(STRIP_EAST_CELLS) $::env(STRIP_SOUTH_CELLS)]
foreach inst $movable {
    set name [$inst getName]
    set home($name) {}
    foreach box $allowed strip_patterns $patterns {
        foreach pattern $strip_patterns {
            if {[string match $pattern $name]} {
                set home($name) [list $box]
            }
        }
    }
    lassign [expr {$home($name) eq "" ? [lindex $allowed 2] : [lindex $home($name) 0]}] x0 y0 x1 y1
    set position($name) [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Pull each cell to the mean of its neighbours and back into its strip, or the nearest one
for {set round 1} {$round <= 12} {incr round} {
    foreach inst $movable {
        set name [$inst getName]
        if {![dict exists $cell_nets $name]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach net_name [dict get $cell_nets $name] {
            lassign [dict get $net_pins $net_name] fixed loose
            foreach point $fixed {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
            foreach other $loose {
                if {$other ne $name} {
                    set sum_x [expr {$sum_x + [lindex $position($other) 0]}]
                    set sum_y [expr {$sum_y + [lindex $position($other) 1]}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            set position($name) [into_strips [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $home($name)]
        }
    }
    puts "place: seeding round $round done"
}
# Spread each strip's cells in seeded order over its rows at 60% fill, the south strip in 3 um slices
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set strip_names {west_strip east_strip south_strip}
foreach strip $strip_names box $allowed {
    dict set members $strip {}
    dict set bins $strip {}
}
foreach inst $movable {
    lassign $position([$inst getName]) x y
    foreach strip $strip_names box $allowed {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            dict lappend members $strip [list $inst $x $y]
            break
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach strip $strip_names strip_box $allowed {
        lassign $strip_box x0 y0 x1 y1
        if {[$box xMin] >= $x0 - 1000 && [$box xMax] <= $x1 + 1000 && [$box yMin] >= $y0 && [$box yMax] <= $y1 + 300} {
            if {$strip eq "south_strip"} {
                for {set start [$box xMin]} {$start < [$box xMax]} {incr start 3000} {
                    dict lappend bins $strip [list $start [expr {min($start + 3000, [$box xMax])}] [$box yMin] [$row getOrient]]
                }
            } else {
                dict lappend bins $strip [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
            }
            break
        }
    }
}
foreach strip $strip_names {
    if {$strip eq "south_strip"} {
        set cells [lsort -integer -index 1 [dict get $members $strip]]
        set slots [lsort -integer -index 0 [lsort -integer -index 2 [dict get $bins $strip]]]
        set axis 0
    } else {
        set cells [lsort -integer -index 2 [dict get $members $strip]]
        set slots [lsort -integer -index 2 [dict get $bins $strip]]
        set axis 2
    }
    set cell_width 0
    foreach cell $cells {
        incr cell_width [[[lindex $cell 0] getMaster] getWidth]
    }
    set row_width 0
    foreach piece $slots {
        incr row_width [expr {[lindex $piece 1] - [lindex $piece 0]}]
    }
    if {$cell_width > 0.9 * $row_width} {
        error "place: the $strip holds [expr {$cell_width / 1000}] um of cells in [expr {$row_width / 1000}] um of rows"
    }
    set stretch [expr {min(1.0 / 0.6, 0.9 * $row_width / $cell_width)}]
    set after {}
    set room 0
    foreach piece [lreverse $slots] {
        incr room [expr {[lindex $piece 1] - [lindex $piece 0]}]
        lappend after $room
    }
    set after [lreverse $after]
    set slot 0
    lassign [lindex $slots 0] x0 x1 y orient
    set cursor $x0
    set left $cell_width
    foreach cell $cells {
        set inst [lindex $cell 0]
        set width [[$inst getMaster] getWidth]
        set target [expr {$axis == 0 ? [lindex $cell 1] : [lindex $cell 2]}]
        # Skip ahead towards the cell's seeded place only while the rest still fits behind it
        while {$cursor + $width > $x1 || ($slot + 1 < [llength $slots] && [lindex $slots [expr {$slot + 1}] $axis] <= $target
                && $left * $stretch < [lindex $after [expr {$slot + 1}]])} {
            incr slot
            if {$slot >= [llength $slots]} {
                error "place: the $strip has no room for its cells"
            }
            lassign [lindex $slots $slot] x0 x1 y orient
            set cursor $x0
        }
        $inst setOrient $orient
        $inst setLocation [expr {$x0 + (($cursor - $x0) / $site_width) * $site_width}] $y
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + int($width * $stretch)}]
        incr left -$width
    }
    puts [format "place: %d cells spread over %d of %d row pieces of the %s, stretch %.2f" [llength $cells] [expr {$slot + 1}] [llength $slots] $strip $stretch]
}

# Legalize into the strip rows
# The global placer is not used: cells drawn by the tiles' inner pins sit in row-less tile area where its density field is flat, and it diverged
detailed_placement -max_displacement {40 20}
check_placement -verbose

# Count where each strip's named cells landed
foreach {strip patterns} [list west_strip $::env(STRIP_WEST_CELLS) east_strip $::env(STRIP_EAST_CELLS) south_strip $::env(STRIP_SOUTH_CELLS)] {
    lassign [dict get $boxes $strip] x0 y0 x1 y1
    set inside 0
    set total 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                incr total
                lassign [$inst getLocation] x y
                if {$x >= $x0 * $dbu && $x < $x1 * $dbu && $y >= $y0 * $dbu && $y < $y1 * $dbu} {
                    incr inside
                }
                break
            }
        }
    }
    if {$total == 0} {
        error "place: no cell matches $patterns for the $strip"
    }
    puts [format "place: %d of %d cells of %s in the %s (%.1f%%)" $inside $total $patterns $strip [expr {100.0 * $inside / $total}]]
}

# Stop on an unconstrained endpoint, except those fed only by a tile that has no timing view yet
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::redirectStringEnd]
set waiting 0
set open_endpoints {}
foreach line [split $messages \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "*unconstrained*" $name] || [string match "Warning*" $name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0} {
        lappend open_endpoints $name
        continue
    }
    set from_tiles 1
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
        if {[[[$start instance] cell] name] ne "cfu_tile"} {
            set from_tiles 0
            break
        }
    }
    if {$from_tiles && $::env(TILE_LIB) eq ""} {
        incr waiting
    } else {
        lappend open_endpoints $name
    }
}
if {[llength $open_endpoints] > 0} {
    error "place: [llength $open_endpoints] unconstrained endpoints, first [lindex $open_endpoints 0]"
}
puts "place: no unconstrained endpoint; $waiting endpoints wait for the tile's timing view"

# Buffer long strip-to-strip wires for slew and load, then legalize the buffers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Report placed timing with ideal clocks
estimate_parasitics -placement
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $build_dir/reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 3 > $build_dir/reports/3_place_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "place: SS setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]

# Count cells, area and Vt mix
set cells 0
set area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "place: %d cells, %.1f um2, %.1f%% SLVT" $cells $area [expr {100.0 * $slvt / max($cells, 1)}]]

write_db $build_dir/3_place.odb
puts "place: wrote $build_dir/3_place.odb"
