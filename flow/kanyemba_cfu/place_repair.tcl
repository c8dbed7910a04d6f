# Top repair, fences and placed timing at SS

source [file join [file dirname [info script]] load.tcl]

# Start a fresh session on the global placement, because repair_design crashed (signal 11 in repairDriver) in the session
# that had edited the netlist through OpenDB
read_libraries
read_db $build_dir/3_1_global.odb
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

# Find the spine fence and the blockage that kept the strip logic out of it
set spine_region [$block findRegion spine]
if {$spine_region eq "NULL"} {
    error "place: no spine fence in the floorplan"
}
set spine_box [lindex [$spine_region getBoundaries] 0]
set spine_blockage ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$spine_box xMin] && [$box yMin] == [$spine_box yMin] && [$box xMax] == [$spine_box xMax] && [$box yMax] == [$spine_box yMax]} {
        set spine_blockage $blockage
    }
}
if {$spine_blockage eq ""} {
    error "place: no blockage over the spine in $build_dir/3_1_global.odb"
}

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

# Fence every repeater of an N network into the spine, following each tree from the tile outputs
proc fence_network_repeaters {} {
    global block spine_region
    set pending {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^n[0-3]_out} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    set network_nets [llength $pending]
    set repeaters 0
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} continue
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                error "place: N-network net [$net getName] reaches [$inst getName], which is not a repeater"
            }
            dict set seen [$inst getName] 1
            if {[$inst getRegion] eq "NULL"} {
                $spine_region addInst $inst
            }
            incr repeaters
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    puts "place: $repeaters repeaters on $network_nets N-network nets fenced into the spine"
}

# Cells in the spine other than taps and fenced N-network repeaters
proc spine_intruders {} {
    global block spine_box
    set intruders {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$inst getRegion] ne "NULL"} continue
        set box [$inst getBBox]
        if {[$box xMax] > [$spine_box xMin] && [$box xMin] < [$spine_box xMax] && [$box yMax] > [$spine_box yMin] && [$box yMin] < [$spine_box yMax]} {
            lappend intruders [$inst getName]
        }
    }
    return $intruders
}

# Legalize, then push out of the spine any other cell that the legalizer let in
# The legalizer keeps fence members inside the fence but not other cells out, so hold the repeaters and block the spine for a second pass
proc legalize_with_spine {} {
    global block spine_box spine_region
    detailed_placement -max_displacement {120 60}
    set intruders [spine_intruders]
    set members {}
    foreach inst [$spine_region getRegionInsts] {
        if {[$inst getPlacementStatus] ne "LOCKED"} {
            lappend members $inst
        }
    }
    if {[llength $intruders] > 0} {
        foreach inst $members {
            $inst setPlacementStatus FIRM
        }
        set blockage [odb::dbBlockage_create $block [$spine_box xMin] [$spine_box yMin] [$spine_box xMax] [$spine_box yMax]]
        detailed_placement -max_displacement {120 60}
        odb::dbBlockage_destroy $blockage
        foreach inst $members {
            $inst setPlacementStatus PLACED
        }
        puts "place: [llength $intruders] other cells moved out of the spine"
    }

    # Pull the repeaters that the legalizer left outside back into the spine, holding every other cell
    set strays {}
    foreach inst $members {
        set box [$inst getBBox]
        if {[$box xMin] < [$spine_box xMin] || [$box xMax] > [$spine_box xMax] || [$box yMin] < [$spine_box yMin] || [$box yMax] > [$spine_box yMax]} {
            lappend strays $inst
        }
    }
    if {[llength $strays] == 0} {
        return
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getRegion] eq "NULL"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    foreach inst $strays {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max($x, [$spine_box xMin] + 200), [$spine_box xMax] - $width - 200)}]
        set y [expr {min(max($y, [$spine_box yMin]), [$spine_box yMax] - 300)}]
        $inst setLocation $x $y
    }
    detailed_placement -max_displacement {120 60}
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set outside 0
    foreach inst $members {
        set box [$inst getBBox]
        if {[$box xMin] < [$spine_box xMin] || [$box xMax] > [$spine_box xMax] || [$box yMin] < [$spine_box yMin] || [$box yMax] > [$spine_box yMax]} {
            incr outside
        }
    }
    puts "place: [llength $strays] N-network repeaters pulled into the spine, $outside of [llength $members] still outside"
}

# Buffer long wires for slew, load and length. The functional mode holds scan_enable and test_mode by case
# analysis, and repair_design leaves a constant net alone: scan_enable reached 3,000 scan inputs at a slew of
# 31 ns. Release both for the repair, and hold them again after it.
estimate_parasitics -placement
set test_ports [get_ports {scan_enable test_mode}]
unset_case_analysis $test_ports
repair_design -max_wire_length $::env(MAX_WIRE_UM)
set_case_analysis 0 $test_ports

# Open the spine to the N-network repeaters alone and legalize
odb::dbBlockage_destroy $spine_blockage
fence_network_repeaters
legalize_with_spine
check_placement -verbose
write_db $build_dir/3_2_buffered.odb

# Repair setup with the clocks ideal
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS_PCT) -max_passes $::env(REPAIR_PASSES)
fence_network_repeaters
legalize_with_spine
check_placement -verbose

# Repair slew and setup once more, since pulling repeaters into the spine and the setup repair left slews of
# up to 510 ps, over the 320 ps limit, at the far ends of long strip nets (u_recovery.copy_row into the
# retirement-side table read, and restore_value at u_tile_7). A slew repair alone cost 29 ps of setup.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_UM)
fence_network_repeaters
legalize_with_spine
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS_PCT) -max_passes $::env(REPAIR_PASSES)
fence_network_repeaters
legalize_with_spine
check_placement -verbose

# Stop on a cell in the spine other than a tap or an N-network repeater
if {[llength [spine_intruders]] > 0} {
    error "place: [llength [spine_intruders]] cells other than N-network repeaters in the spine, first [lindex [spine_intruders] 0]"
}
puts "place: the spine holds only N-network repeaters and taps"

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
puts "place: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations at SS"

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
