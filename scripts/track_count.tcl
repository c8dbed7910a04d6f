# Channel track supply and demand of the top

if {![info exists ::env(TRACK_DATABASE)] || ![info exists ::env(TRACK_TABLE)]} {
    error "track_count: set TRACK_DATABASE and TRACK_TABLE"
}
set database $::env(TRACK_DATABASE)
set table_path $::env(TRACK_TABLE)
if {![file exists $database]} {
    error "track_count: no database $database"
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "track_count: reading $database"

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Find the tiles and sort them into columns and rows
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles $inst
    }
}
if {[llength $tiles] != 8} {
    error "track_count: expected 8 tiles, found [llength $tiles]"
}
set lefts {}
set bottoms {}
foreach inst $tiles {
    lappend lefts [[$inst getBBox] xMin]
    lappend bottoms [[$inst getBBox] yMin]
}
set lefts [lsort -integer -unique $lefts]
set bottoms [lsort -integer -unique $bottoms]
if {[llength $lefts] != 2 || [llength $bottoms] != 4} {
    error "track_count: tiles are not in two columns of four rows"
}
foreach inst $tiles {
    set column [lsearch $lefts [[$inst getBBox] xMin]]
    set row [lsearch $bottoms [[$inst getBBox] yMin]]
    dict set place [$inst getName] [list $column $row]
    dict set at $column $row $inst
}

# Channel boxes in database units
set die [$block getDieArea]
set west_tile [dict get $at 0 0]
set east_tile [dict get $at 1 0]
set spine_x0 [[$west_tile getBBox] xMax]
set spine_x1 [[$east_tile getBBox] xMin]
set bottom_y [[[dict get $at 0 0] getBBox] yMin]
set gaps [list \
    [list [[[dict get $at 0 0] getBBox] yMax] [[[dict get $at 0 1] getBBox] yMin]] \
    [list [[[dict get $at 0 2] getBBox] yMax] [[[dict get $at 0 3] getBBox] yMin]]]
set west_edge [[$west_tile getBBox] xMin]

# Channels that can carry a crossing of the spine: the two gaps, and the channel between the row pairs and
# the north margin where they are at least 1 um wide
set crossing_channels [list gap0 {*}[lindex $gaps 0] gap1 {*}[lindex $gaps 1]]
set middle_low [[[dict get $at 0 1] getBBox] yMax]
set middle_high [[[dict get $at 0 2] getBBox] yMin]
if {$middle_high - $middle_low >= $dbu} {
    lappend crossing_channels middle $middle_low $middle_high
}
set north_low [[[dict get $at 0 3] getBBox] yMax]
if {[[$block getDieArea] yMax] - $north_low >= $dbu} {
    lappend crossing_channels north $north_low [[$block getDieArea] yMax]
}
set east_edge [[$east_tile getBBox] xMax]
if {$spine_x1 <= $spine_x0} {
    error "track_count: the columns overlap, no spine"
}

# Corridor width from the tile's inner M6 pins, the inner edge being west in the tile's own orientation
set master [[lindex $tiles 0] getMaster]
set corridor 0
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] eq "M6" && [$geometry xMin] > 0 && [$geometry xMax] < [$master getWidth] && [$mterm getSigType] ni {POWER GROUND}} {
                set corridor [expr {max($corridor, [$geometry xMax])}]
            }
        }
    }
}
set corridor [expr {$corridor + 1000}]
set corridors [list [list [expr {$spine_x0 - $corridor}] $spine_x0] [list $spine_x1 [expr {$spine_x1 + $corridor}]]]
set outers [list [list $west_edge [expr {$spine_x0 - $corridor}]] [list [expr {$spine_x1 + $corridor}] $east_edge]]
puts [format "track_count: spine %.3f um, corridors %.3f um, gaps %.3f and %.3f um" [um [expr {$spine_x1 - $spine_x0}]] [um $corridor] \
    [um [expr {[lindex $gaps 0 1] - [lindex $gaps 0 0]}]] [um [expr {[lindex $gaps 1 1] - [lindex $gaps 1 0]}]]]

# Supply wires on each layer, to take their tracks out of the supply
set power_boxes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict lappend power_boxes [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}

# Free tracks of a layer across a window: vertical layers count x tracks in [low, high] free along [along_low, along_high]
proc free_tracks {layer_name low high along_low along_high} {
    global block tech power_boxes
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set patterns {}
    if {$vertical} {
        for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
            lappend patterns [$grid getGridPatternX $index]
        }
    } else {
        for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
            lappend patterns [$grid getGridPatternY $index]
        }
    }
    set half [expr {[$layer getWidth] / 2}]
    set blocked {}
    if {[dict exists $power_boxes $layer_name]} {
        foreach box [dict get $power_boxes $layer_name] {
            lassign $box x0 y0 x1 y1
            if {$vertical} {
                if {$y1 > $along_low && $y0 < $along_high} {
                    lappend blocked [list $x0 $x1]
                }
            } elseif {$x1 > $along_low && $x0 < $along_high} {
                lappend blocked [list $y0 $y1]
            }
        }
    }
    set free 0
    foreach pattern $patterns {
        lassign $pattern origin count step
        set first [expr {$origin + max(0, ($low + $half - $origin + $step - 1) / $step) * $step}]
        for {set track $first} {$track + $half <= $high} {incr track $step} {
            set clear 1
            foreach span $blocked {
                if {$track + $half > [lindex $span 0] - 24 && $track - $half < [lindex $span 1] + 24} {
                    set clear 0
                    break
                }
            }
            incr free $clear
        }
    }
    return $free
}

# Count a repeater in the spine or a gap as a touch of that channel, and any other cell by its place
proc channel_cell {x y} {
    global spine_x0 spine_x1 gaps bottom_y west_edge east_edge
    if {$x > $west_edge && $x < $east_edge && $y > $bottom_y} {
        foreach gap {0 1} {
            if {$y >= [lindex $gaps $gap 0] && $y <= [lindex $gaps $gap 1]} {
                return [list gap$gap $x $y]
            }
        }
        if {$x >= $spine_x0 && $x <= $spine_x1} {
            return [list spine $x $y]
        }
    }
    return [list cell $x $y]
}

# Classify every signal pin of the tiles, and record where each net touches each channel
set edge_counts {}
set points {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[[$inst getMaster] isBlock]} {
            lassign [dict get $place [$inst getName]] column row
            set outline [$inst getBBox]
            set facing_low [expr {$row % 2 == 1}]
            if {($column == 0 && [$box xMax] >= [$outline xMax]) || ($column == 1 && [$box xMin] <= [$outline xMin])} {
                set side inner
                dict lappend points $name [list spine $x $y]
            } elseif {(!$facing_low && [$box yMax] >= [$outline yMax]) || ($facing_low && [$box yMin] <= [$outline yMin])} {
                set side facing
                dict lappend points $name [list gap[expr {$row / 2}] $x $y]
            } elseif {[$box xMin] > [$outline xMin] && [$box xMax] < [$outline xMax] && [$box yMin] > [$outline yMin] && [$box yMax] < [$outline yMax]} {
                set side corridor
                dict lappend points $name [list corridor$column $x $y]
            } else {
                set side other
            }
            dict incr edge_counts "[$inst getName] $side"
        } elseif {[$inst isPlaced]} {
            dict lappend points $name [channel_cell $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        if {[$box xMax] > [$box xMin]} {
            dict lappend points $name [list cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

# Pins per tile edge
puts ""
puts [format "%-10s %-6s %7s %7s %9s %6s" tile orient inner facing corridor other]
set rows_out {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles] {
    set counts {}
    foreach side {inner facing corridor other} {
        set key "[$inst getName] $side"
        dict set counts $side [expr {[dict exists $edge_counts $key] ? [dict get $edge_counts $key] : 0}]
    }
    puts [format "%-10s %-6s %7d %7d %9d %6d" [$inst getName] [$inst getOrient] \
        [dict get $counts inner] [dict get $counts facing] [dict get $counts corridor] [dict get $counts other]]
    lappend rows_out [list pins [$inst getName] [$inst getOrient] [dict get $counts inner] [dict get $counts facing] [dict get $counts corridor] [dict get $counts other]]
}

# Which strip a top cell sits in
proc strip_of {x y} {
    global spine_x0 spine_x1 west_edge east_edge bottom_y
    if {$y < $bottom_y} {
        return south
    } elseif {$x < $west_edge} {
        return west
    } elseif {$x > $east_edge} {
        return east
    }
    return middle
}

# Turn each net's touches into vertical runs per channel and crossings per gap
set runs {}
set crossings {}
set bridge_nets {}
dict for {name touches} $points {
    set channels {}
    set cells {}
    foreach touch $touches {
        lassign $touch channel x y
        if {$channel eq "cell"} {
            lappend cells [list [strip_of $x $y] $x $y]
        } else {
            dict lappend channels $channel [list $x $y]
        }
    }
    set tile_channels [dict keys $channels]
    if {[llength $tile_channels] == 0} {
        continue
    }

    # A spine net reaches the south strip at the foot of the spine
    if {[dict exists $channels spine]} {
        foreach cell $cells {
            if {[lindex $cell 0] eq "south"} {
                dict lappend channels spine [list [expr {($spine_x0 + $spine_x1) / 2}] $bottom_y]
            }
        }
    }

    # Hold back a net on both corridors until every other crossing is counted
    if {[dict exists $channels corridor0] && [dict exists $channels corridor1]} {
        lappend bridge_nets [list $name [dict get $channels corridor0] [dict get $channels corridor1]]
        dict unset channels corridor0
        dict unset channels corridor1
    }

    # A gap net reaches its strip cells at the gap's end, and south strip cells over the tiles on M7
    foreach gap {0 1} {
        if {![dict exists $channels gap$gap]} {
            continue
        }
        set gap_y [expr {([lindex $gaps $gap 0] + [lindex $gaps $gap 1]) / 2}]
        foreach cell $cells {
            lassign $cell strip x y
            if {$strip eq "west"} {
                dict lappend channels gap$gap [list $west_edge $gap_y]
                dict lappend channels strip_west [list $x $y] [list $x $gap_y]
            } elseif {$strip eq "east"} {
                dict lappend channels gap$gap [list $east_edge $gap_y]
                dict lappend channels strip_east [list $x $y] [list $x $gap_y]
            } elseif {$strip eq "south"} {
                dict lappend channels gap$gap [list $x $gap_y]
                set column [expr {$x < $spine_x0 ? 0 : 1}]
                dict lappend channels outer$column [list $x $bottom_y] [list $x $gap_y]
            }
        }
    }
    dict for {channel places} $channels {
        set xs {}
        set ys {}
        foreach spot $places {
            lappend xs [lindex $spot 0]
            lappend ys [lindex $spot 1]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        if {[string match gap* $channel]} {
            dict lappend crossings $channel [list [lindex $xs 0] [lindex $xs end]]
        } else {
            dict lappend runs $channel [list [lindex $ys 0] [lindex $ys end]]
        }
    }
}

# Count the nets over a cut
proc over_cut {spans cut} {
    set count 0
    foreach span $spans {
        if {[lindex $span 0] < $cut && [lindex $span 1] > $cut} {
            incr count
        }
    }
    return $count
}

# Free horizontal tracks of a crossing channel at the spine
proc spine_supply {y0 y1} {
    global spine_x0 spine_x1
    set cut_x [expr {($spine_x0 + $spine_x1) / 2}]
    set supply 0
    foreach layer {M2 M4 M6} {
        incr supply [free_tracks $layer $y0 $y1 [expr {$cut_x - 100}] [expr {$cut_x + 100}]]
    }
    return $supply
}

# Send each corridor net across the spine in the channel with the most tracks left there
set spine_middle [expr {($spine_x0 + $spine_x1) / 2}]
set room {}
foreach {channel y0 y1} $crossing_channels {
    set spans [expr {[dict exists $crossings $channel] ? [dict get $crossings $channel] : {}}]
    dict set room $channel [expr {[spine_supply $y0 $y1] - [over_cut $spans $spine_middle]}]
    dict set bridges $channel 0
}
foreach bridge $bridge_nets {
    lassign $bridge name west_places east_places
    set best ""
    dict for {channel left} $room {
        if {$best eq "" || $left > [dict get $room $best]} {
            set best $channel
        }
    }
    dict incr room $best -1
    dict incr bridges $best
    foreach {channel y0 y1} $crossing_channels {
        if {$channel eq $best} {
            set cross_y [expr {($y0 + $y1) / 2}]
        }
    }
    dict lappend crossings $best [list [expr {([lindex $corridors 0 0] + [lindex $corridors 0 1]) / 2}] \
        [expr {([lindex $corridors 1 0] + [lindex $corridors 1 1]) / 2}]]
    foreach column {0 1} places [list $west_places $east_places] {
        set ys [list $cross_y]
        foreach spot $places {
            lappend ys [lindex $spot 1]
        }
        set ys [lsort -integer $ys]
        dict lappend runs corridor$column [list [lindex $ys 0] [lindex $ys end]]
    }
}
puts "track_count: [llength $bridge_nets] corridor nets cross the spine, by channel: $bridges"

# Cuts across each vertical channel at the middle of every tile row and gap
set row_cuts {}
foreach row {0 1 2 3} {
    set outline [[dict get $at 0 $row] getBBox]
    lappend row_cuts [list row$row [expr {([$outline yMin] + [$outline yMax]) / 2}]]
}
foreach gap {0 1} {
    lappend row_cuts [list gap$gap [expr {([lindex $gaps $gap 0] + [lindex $gaps $gap 1]) / 2}]]
}
set vertical_channels [list \
    spine $spine_x0 $spine_x1 {M3 M5 M7} \
    corridor0 {*}[lindex $corridors 0] {M7} \
    corridor1 {*}[lindex $corridors 1] {M7} \
    outer0 {*}[lindex $outers 0] {M7} \
    outer1 {*}[lindex $outers 1] {M7} \
    strip_west [$die xMin] $west_edge {M5 M7} \
    strip_east $east_edge [$die xMax] {M5 M7}]

puts ""
puts [format "%-11s %-6s %-9s %7s %7s %6s" channel cut layers supply demand use]
set over 0
set table {}
foreach {channel x0 x1 layers} $vertical_channels {
    set spans [expr {[dict exists $runs $channel] ? [dict get $runs $channel] : {}}]
    foreach cut $row_cuts {
        lassign $cut cut_name cut_y
        set supply 0
        foreach layer $layers {
            incr supply [free_tracks $layer $x0 $x1 [expr {$cut_y - 100}] [expr {$cut_y + 100}]]
        }
        set demand [over_cut $spans $cut_y]
        set use [expr {$supply ? 100.0 * $demand / $supply : ($demand ? 999.0 : 0.0)}]
        puts [format "%-11s %-6s %-9s %7d %7d %5.0f%%" $channel $cut_name [join $layers +] $supply $demand $use]
        lappend table [list $channel $cut_name [join $layers +] $supply $demand [format %.1f $use]]
        if {$demand > $supply} {
            incr over
        }
    }
}

# Cuts across each crossing channel at the spine, the corridor edges and the middle of each column, with the M2 rails of its rows taken out
foreach {gap y0 y1} $crossing_channels {
    set spans [expr {[dict exists $crossings $gap] ? [dict get $crossings $gap] : {}}]
    set gap_cuts [list \
        west_middle [expr {($west_edge + [lindex $corridors 0 0]) / 2}] \
        west_corridor [lindex $corridors 0 0] \
        spine [expr {($spine_x0 + $spine_x1) / 2}] \
        east_corridor [lindex $corridors 1 1] \
        east_middle [expr {([lindex $corridors 1 1] + $east_edge) / 2}]]
    foreach {cut_name cut_x} $gap_cuts {
        set supply 0
        foreach layer {M2 M4 M6} {
            incr supply [free_tracks $layer $y0 $y1 [expr {$cut_x - 100}] [expr {$cut_x + 100}]]
        }
        set demand [over_cut $spans $cut_x]
        set use [expr {$supply ? 100.0 * $demand / $supply : ($demand ? 999.0 : 0.0)}]
        puts [format "%-11s %-6s %-9s %7d %7d %5.0f%%" $gap [string range $cut_name 0 5] M2+M4+M6 $supply $demand $use]
        lappend table [list $gap $cut_name M2+M4+M6 $supply $demand [format %.1f $use]]
        if {$demand > $supply} {
            incr over
        }
    }
}

# Write the table
set handle [open $table_path w]
puts $handle "kind\tchannel\tcut\tlayers\tsupply\tdemand\tuse_pct"
foreach row $rows_out {
    puts $handle [join [list pins [lindex $row 1] [lindex $row 2] inner=[lindex $row 3] facing=[lindex $row 4] corridor=[lindex $row 5] other=[lindex $row 6]] \t]
}
foreach row $table {
    puts $handle "tracks\t[join $row \t]"
}
close $handle
puts "track_count: wrote $table_path"

if {$over > 0} {
    error "track_count: $over cuts have more nets than free tracks"
}
puts "track_count: every cut has enough tracks"
