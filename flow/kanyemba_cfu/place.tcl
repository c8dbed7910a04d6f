# Top global placement, gap split and scan chains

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

# Stop unless the tiles are locked and the spine is fenced
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {LOCKED FIRM}} {
        error "place: [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
}
set spine_region [$block findRegion spine]
if {$spine_region eq "NULL"} {
    error "place: no spine fence in the floorplan"
}

# Block the spine while the strip logic is placed, because the placers ignore a fence that has no members yet
# The blocked spine rows fail the placement check, so it waits until the blockage is gone
set spine_box [lindex [$spine_region getBoundaries] 0]
set spine_blockage [odb::dbBlockage_create $block [$spine_box xMin] [$spine_box yMin] [$spine_box xMax] [$spine_box yMax]]

# Tile pins that a net reaches through buffers and inverters
proc tile_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend loads $iterm
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[tile_loads $output]
            }
        }
    }
    return $loads
}

# Height of the port behind a flop's data input, directly or through the gate that drives it
proc port_y {inst} {
    global dbu
    set net [[$inst findITerm D] getNet]
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    foreach net $nets {
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    error "place: no port behind the data input of [$inst getName]"
}

# Hold each flop of the east copy of the input register in a gap east of the spine, at the mean x of the tile pins it drives
# Left free, the placer spread the copy along both gaps and into the west strip, up to 330 um from its loads, because its
# wire length is the same anywhere between the map pins and the east tiles.
# A flop with loads in both gaps goes to the one nearer its map pin, and every flop is legalized with the rest after placement.
set east_x0 [lindex [dict get $boxes corridor_east] 2]

# Leave about a scan flop's width before the east strip
set east_x1 [expr {[lindex [dict get $boxes east_strip] 0] - 2.0}]
set held {}
set held_gaps {gap_low 0 gap_high 0}
foreach inst [$block getInsts] {
    if {![string match u_group_input.east_* [$inst getName]]} continue
    set loads [tile_loads [[$inst findITerm QN] getNet]]
    if {[llength $loads] == 0} {
        error "place: [$inst getName] drives no tile pin"
    }
    set sum_x 0.0
    set gaps {}
    foreach iterm $loads {
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        foreach gap {gap_low gap_high} {
            lassign [dict get $boxes $gap] x0 y0 x1 y1
            if {$y >= $y0 - 0.5 && $y <= $y1 + 0.5 && $gap ni $gaps} {
                lappend gaps $gap
            }
        }
    }
    if {[llength $gaps] == 0} {
        error "place: [$inst getName] drives no tile pin in a gap"
    }
    set map_y [port_y $inst]
    set gap ""
    foreach candidate $gaps {
        lassign [dict get $boxes $candidate] x0 y0 x1 y1
        set distance [expr {abs(($y0 + $y1) / 2.0 - $map_y)}]
        if {$gap eq "" || $distance < $gap_distance} {
            set gap $candidate
            set gap_distance $distance
        }
    }
    lassign [dict get $boxes $gap] x0 y0 x1 y1
    set x [expr {min(max($sum_x / [llength $loads], $east_x0), $east_x1)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    dict incr held_gaps $gap
}
if {[llength $held] == 0} {
    error "place: no flop of the east copy u_group_input.east_* found"
}
puts [format "place: %d flops of the east copy held east of x %.1f um, %d in gap_low and %d in gap_high" \
    [llength $held] $east_x0 [dict get $held_gaps gap_low] [dict get $held_gaps gap_high]]

# Hold each copy of the fold-enable register in the gap of the four tiles that it drives, at the inner end
# west of the spine, beside their fold_enable pins.
# With one register left free, the placer put it in the south strip beside the register port, 190 um below
# the upper gap, and tiles 4 to 7 got fold_enable with a slew of 1.02 ns and -57.8 ps of setup slack. Held
# at the lower gap it still missed by 10.3 ps at u_tile_7, since the wire up to the upper gap runs beside the
# spine, where only N-network repeaters may stand. The gap has no rows over the corridor, so the flops stand
# just west of it.
set enable_flops {}
foreach inst [$block getInsts] {
    if {[string match u_csr_registers.fold_enable_q* [$inst getName]] || [string match u_csr_registers.fold_enable_high_q* [$inst getName]]} {
        lappend enable_flops $inst
    }
}
if {[llength $enable_flops] != 8} {
    error "place: [llength $enable_flops] flops of the fold-enable register and its copy, not 8"
}
set enable_x [expr {round(([lindex [dict get $boxes corridor_west] 0] - 3.0) * $dbu)}]
set enable_gaps {gap_low 0 gap_high 0}
foreach inst $enable_flops {
    set loads [tile_loads [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 4} {
        error "place: [$inst getName] drives [llength $loads] tile pins, not 4"
    }
    set gap ""
    foreach iterm $loads {
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set load_gap ""
        foreach candidate {gap_low gap_high} {
            lassign [dict get $boxes $candidate] x0 y0 x1 y1
            if {$y >= $y0 - 0.5 && $y <= $y1 + 0.5} {
                set load_gap $candidate
            }
        }
        if {$load_gap eq "" || ($gap ne "" && $load_gap ne $gap)} {
            error "place: [$inst getName] drives tile pins outside one gap"
        }
        set gap $load_gap
    }
    lassign [dict get $boxes $gap] x0 y0 x1 y1
    $inst setLocation $enable_x [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    dict incr enable_gaps $gap
}
puts [format "place: fold-enable flops held at x %.1f um, %d in gap_low and %d in gap_high" \
    [expr {$enable_x / double($dbu)}] [dict get $enable_gaps gap_low] [dict get $enable_gaps gap_high]]

# Give each tie load a tie cell of its own beside it. Synthesis leaves one TIEHI and one TIELO for the whole
# top, and the slot numbers of all eight tiles then hung on one net each, 570 ps of slew at the tile pins.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set lib_cell [get_lib_cells $cell]
    if {[llength $lib_cell] == 0} {
        error "place: no Liberty cell $cell"
    }
    repair_tie_fanout -separation 1 [get_name [get_property [lindex $lib_cell 0] library]]/$cell/$port
}

# Hold the retirement-side table's entry registers in the south strip, bit b of every entry in the b-th of the 33
# slices under the pins of that bit, eleven rows of three
# Left free, the placer drew 5,361 of the table's 9,017 cells up into the lower gap beside the tiles' restore pins.
# A fence of the strip did not serve, because the global placer counts the spine's blockage into the fence's area
# (GPL-0301), and with the blockage cut down it diverged at 62% overflow (GPL-0305).
set slice_x0 [lindex [dict get $boxes west_strip] 2]
set slice_width [expr {([lindex [dict get $boxes east_strip] 0] - $slice_x0) / 33.0}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set table_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^u_retire_table\.g_group\\?\[(\d)\\?\]\.u_group/g_bit\\?\[(\d)\\?\]\.u_bit/g_entry\\?\[(\d+)\\?\]\.stored} \
            [$inst getName] -> group bit entry]} {
        continue
    }
    set word_bit [expr {8 * $group + $bit}]
    set x [expr {$slice_x0 + $word_bit * $slice_width + 0.5 + (($entry - 1) % 3) * 4.0}]
    set y [expr {(2 + 4 * (($entry - 1) / 3)) * $row_height}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr table_flops
}
if {$table_flops != 33 * 31} {
    error "place: $table_flops entry registers of the retirement-side table found, not [expr {33 * 31}]"
}
puts [format "place: %d entry registers of the retirement-side table held in 33 slices of %.2f um" $table_flops $slice_width]

# Spread the cells around the tiles, timing driven
# Stop at 25% overflow, before the placer's last timing reweight at 21%: past it the placement diverged, once
# reverting to its snapshot at 19.4% and twice stopping on an invalid step (GPL-0305), the last time from 20.7%
# Place again without timing if it diverges all the same, rather than stop the flow
if {[catch {global_placement -timing_driven -density $::env(PLACE_DENSITY) -overflow 0.25 -pad_left 1 -pad_right 1} message]} {
    puts "place: timing-driven global placement failed ($message), placing again without timing"
    global_placement -density $::env(PLACE_DENSITY) -overflow 0.25 -pad_left 1 -pad_right 1
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Split each corridor net at the spine, in the channel where it crosses to the other column
# Left whole, a lane's net runs over both columns with eight tile pins (124 fF) and reached a slew of 1.1 ns.
# A buffer in the spine drives the far column's four pins, and it stands in a crossing channel, so that
# both halves reach it without a horizontal wire over a tile. Locked and untouched, because a repeater
# anywhere else on these nets is out of reach of its trunk. The split follows global placement, because the
# placer diverged (GPL-0305) with the locked buffers standing in the blocked spine.
set corridor_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        lappend corridor_nets $net
    }
}
set corridor_nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $corridor_nets]
if {[llength $corridor_nets] != 512} {
    error "place: [llength $corridor_nets] corridor nets, expected 512"
}
set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
lassign [dict get $boxes spine] spine_x0 spine_y0 spine_x1 spine_y1

# Free sites of each crossing channel inside the spine, one buffer width and a site apart, clear of the taps
proc channel_slots {channel width} {
    global block boxes dbu spine_x0 spine_x1
    lassign [dict get $boxes $channel] x0 y0 x1 y1
    set low_x [expr {round($spine_x0 * $dbu)}]
    set high_x [expr {round($spine_x1 * $dbu)}]
    set near {}
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst_box xMax] > $low_x && [$inst_box xMin] < $high_x && [$inst_box yMax] > round($y0 * $dbu) && [$inst_box yMin] < round($y1 * $dbu)} {
            lappend near $inst_box
        }
    }
    set slots {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < round($y0 * $dbu) || [$box yMax] > round($y1 * $dbu) || [$box xMax] <= $low_x || [$box xMin] >= $high_x} {
            continue
        }
        set step [[$row getSite] getWidth]
        set taken {}
        foreach inst_box $near {
            if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]} {
                lappend taken [list [$inst_box xMin] [$inst_box xMax]]
            }
        }
        lassign [$row getOrigin] origin_x origin_y
        set x [expr {$origin_x + (max($low_x, [$box xMin]) - $origin_x + $step - 1) / $step * $step + $step}]
        while {$x + $width + $step <= min($high_x, [$box xMax])} {
            set clear 1
            foreach span $taken {
                if {$x < [lindex $span 1] + $step && $x + $width + $step > [lindex $span 0]} {
                    set clear 0
                    set x [expr {$origin_x + ([lindex $span 1] - $origin_x + $step - 1) / $step * $step + $step}]
                    break
                }
            }
            if {!$clear} continue
            lappend slots [list $x [$box yMin] [$row getOrient]]
            set x [expr {$x + $width + $step}]
        }
    }
    return $slots
}

# Cross in the channel nearest the driving tile: the lower gap for row 0, the middle channel for rows 1 and 2,
# and the upper gap for row 3
foreach channel {gap_low gap_high middle} {
    dict set free_slots $channel [channel_slots $channel [$split_master getWidth]]
}
set index 0
foreach net $corridor_nets {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "place: corridor net [$net getName] has no driver"
    }
    set driver_box [[$driver getInst] getBBox]
    if {[$driver_box yMax] <= round([lindex [dict get $boxes gap_low] 1] * $dbu)} {
        set channel gap_low
    } elseif {[$driver_box yMin] >= round([lindex [dict get $boxes gap_high] 3] * $dbu)} {
        set channel gap_high
    } else {
        set channel middle
    }
    set slots [dict get $free_slots $channel]
    if {[llength $slots] == 0} {
        error "place: no free site left in the spine part of the $channel channel"
    }
    lassign [lindex $slots 0] x y orient
    dict set free_slots $channel [lrange $slots 1 end]

    # Move the far column's pins to the buffer's output
    set driver_west [expr {[[[$driver getInst] getBBox] xMax] <= round($spine_x0 * $dbu)}]
    set far {}
    foreach iterm [$net getITerms] {
        set west [expr {[[[$iterm getInst] getBBox] xMax] <= round($spine_x0 * $dbu)}]
        if {[$iterm isInputSignal] && $west != $driver_west} {
            lappend far $iterm
        }
    }
    if {[llength $far] != 4} {
        error "place: corridor net [$net getName] has [llength $far] pins in the far column, expected 4"
    }
    set name corridor_split_$index
    set buffer [odb::dbInst_create $block $split_master $name]
    set far_net [odb::dbNet_create $block $name]
    $net setDoNotTouch 0
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    $net setDoNotTouch 1
    $far_net setDoNotTouch 1
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus LOCKED
    $buffer setDoNotTouch 1
    dict incr split_count $channel
    incr index
}
puts "place: $index corridor nets split at the spine, by channel: $split_count"

# Legalize with room to pull cells that the placer left over a tile out to the nearest channel row
detailed_placement -max_displacement {120 60}

# Split every buffer tree that reaches tile pins in both gaps into one branch for each gap
# Buffered as one Steiner tree, such a net fed the lower row pair through the upper gap and a 117 um drop over the east tiles
# The split waits until after global placement, because the placer's timing repair removes buffers that it finds in place
set roots {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && ![regexp {^BUF} [$master getName]]} {
                lappend roots [list $net $iterm]
            }
        }
    }
}
set split_nets 0
set split_removed 0
foreach root $roots {
    lassign $root net driver

    # Follow the buffers below the driver to the tile pins
    set pending [list $net]
    set branches {gap_low {} gap_high {}}
    set other_loads {}
    set repeaters {}
    set inner_nets {}
    while {[llength $pending] > 0} {
        set current [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set output NULL
            if {[regexp {^BUF} [[$load getMaster] getName]]} {
                set output [[$load findITerm Y] getNet]
            }
            if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
                lappend repeaters $load
                lappend pending $output
                lappend inner_nets $output
                continue
            }
            set gap_found ""
            if {[[$load getMaster] isBlock]} {
                set box [$iterm getBBox]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                foreach gap {gap_low gap_high} {
                    lassign [dict get $boxes $gap] x0 y0 x1 y1
                    if {$y >= $y0 - 0.5 && $y <= $y1 + 0.5} {
                        set gap_found $gap
                    }
                }
            }
            if {$gap_found ne ""} {
                dict lappend branches $gap_found $iterm
            } else {
                lappend other_loads $iterm
            }
        }
    }
    if {[llength [dict get $branches gap_low]] == 0 || [llength [dict get $branches gap_high]] == 0} continue

    # Take out the placer's buffers and hang every load on the driver again
    foreach iterm [concat [dict get $branches gap_low] [dict get $branches gap_high] $other_loads] {
        $iterm disconnect
    }
    foreach repeater $repeaters {
        odb::dbInst_destroy $repeater
        incr split_removed
    }
    foreach inner $inner_nets {
        odb::dbNet_destroy $inner
    }
    foreach iterm $other_loads {
        $iterm connect $net
    }

    # Drive each gap's pins from a buffer of its own beside the driver, for repair to buffer along that gap
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach gap {gap_low gap_high} {
        set name "gap_split_${gap}_$split_nets"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SPLIT_BUFFER)] $name]
        $buffer setLocation $driver_x $driver_y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block $name]
        foreach iterm [dict get $branches $gap] {
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
    }
    incr split_nets
}
puts "place: $split_nets nets to both gaps split into a branch for each gap, $split_removed placer buffers removed"

# Stitch the top's chains along the placement and legalize their output buffers
source [file join $::env(TOP_FLOW) scan_stitch.tcl]
detailed_placement
write_db $build_dir/3_1_global.odb
puts "place: wrote $build_dir/3_1_global.odb"
