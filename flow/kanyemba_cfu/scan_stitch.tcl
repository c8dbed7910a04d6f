# Top scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a flop, through the clock gates
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "scan stitch: no clock port found behind [$inst getName]"
}

# Sort the scan flops by clock, keeping each synchronizer's first stage just ahead of its second
set units {clk {} cfg_clk {}}
set seconds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match *stage_second* $name]} {
        dict set seconds $name $inst
    }
}
set flop_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match *stage_second* $name]} {
        continue
    }
    set members [list $inst]
    if {[string match *stage_first* $name]} {
        set partner [string map {stage_first stage_second} $name]
        if {![dict exists $seconds $partner]} {
            error "scan stitch: $name has no second stage $partner"
        }
        lappend members [dict get $seconds $partner]
        dict unset seconds $partner
    }
    set domain [clock_domain $inst]
    foreach member $members {
        if {[clock_domain $member] ne $domain} {
            error "scan stitch: [$member getName] is not clocked by $domain"
        }
    }
    if {![dict exists $units $domain]} {
        error "scan stitch: $name is clocked by $domain, which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend units $domain [list $x $y $members]
    incr flop_count [llength $members]
}
dict for {name inst} $seconds {
    error "scan stitch: second stage $name has no first stage"
}
puts "scan stitch: $flop_count scan flops, [llength [dict get $units clk]] units on clk, [llength [dict get $units cfg_clk]] on cfg_clk"

# Split the core clock flops at the median x into a west and an east chain
set core_units [lsort -integer -index 0 [dict get $units clk]]
set half [expr {[llength $core_units] / 2}]
set chains [list \
    16 [lrange $core_units 0 [expr {$half - 1}]] \
    17 [lrange $core_units $half end] \
    18 [dict get $units cfg_clk]]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# Remove a driver that no longer reaches anything, and the tie behind it
proc sweep_net {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} return
    foreach inst $drivers {
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            sweep_net $input
        }
    }
    odb::dbNet_destroy $net
}

# Order the units of a chain by nearest neighbour, starting next to its input port
proc nearest_order {units start_x start_y} {
    set order {}
    set x $start_x
    set y $start_y
    while {[llength $units] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach unit $units {
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lassign $unit x y
        lappend order $unit
    }
    return $order
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set total_length 0
foreach {bit units} $chains {
    if {[llength $units] == 0} {
        error "scan stitch: chain $bit has no flops"
    }

    # Feed the first flop from the chain input, and each next flop from the one before
    set input_box [[lindex [[$block findBTerm "scan_in\[$bit\]"] getBPins] 0] getBBox]
    set previous [port_net "scan_in\[$bit\]"]
    set x [$input_box xMin]
    set y [$input_box yMin]
    set length 0
    set count 0
    foreach unit [nearest_order $units $x $y] {
        foreach inst [lindex $unit 2] {
            lassign [$inst getLocation] next_x next_y
            incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
            set x $next_x
            set y $next_y
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [output_net $inst QN]
            incr count
        }
    }

    # Drive the chain output through a new buffer in place of the RTL's constant
    set bterm [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$bterm getNet]
    $bterm disconnect
    set out_net [odb::dbNet_create $block "scan_out_chain_$bit"]
    $bterm connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$old_net ne "NULL"} {
        sweep_net $old_net
    }
    set total_length [expr {$total_length + $length}]
    puts [format "scan stitch: chain %d has %d flops, %.0f um of links" $bit $count [expr {$length / double($dbu)}]]
}
global_connect
