# Scan chain stitching

# Two chains, the lower and the upper half of the tile, each snaking through bands of ten rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(2.7 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend flops [list $band $key $inst]
}
if {[llength $flops] < 2} {
    error "scan stitch: [llength $flops] scan flops"
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set half [expr {([llength $flops] + 1) / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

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

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < 2} {incr chain} {
    set members [lindex $chains $chain]

    # Buffer the chain input at its pin, since the RTL leaves the port without a load
    set port_bterm [$block findBTerm "scan_in\[$chain\]"]
    set port [port_net "scan_in\[$chain\]"]
    if {[llength [$port getITerms]] > 0} {
        error "scan stitch: scan_in\[$chain\] already has [llength [$port getITerms]] loads"
    }
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $port
    [$buffer findITerm Y] connect $previous
    set box [lindex [[lindex [$port_bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - round(1.0 * $dbu), [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - round(1.0 * $dbu), [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Feed the first flop from the buffered input, and each next flop from the one before
    foreach entry $members {
        set inst [lindex $entry 2]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [output_net $inst QN]
    }

    # Drive the chain output through a new buffer in place of the RTL's constant
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$bterm getNet]
    $bterm disconnect
    set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $bterm connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $members end 2] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$old_net ne "NULL"} {
        sweep_net $old_net
    }
    puts "scan stitch: chain $chain has [llength $members] flops"
}
global_connect
