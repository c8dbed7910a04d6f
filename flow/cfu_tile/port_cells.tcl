# Port cell placement

# Fix each register that drives an output port, with the buffers and inverters between them, and
# each input port's buffer next to the port's pin before global placement, which then draws the
# logic towards them. Left free, the placer puts them among their fan-in or fan-out, and the 60 fF
# on the level network outputs then costs a long wire inside the 120 ps that the tile keeps for
# those ports.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(0.5 * $dbu)}]
set moved_registers 0
set moved_cells 0
set port_cells {}
set input_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$bterm getBPins]] == 0} continue

    # Find the pin's centre, pulled inside the core
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]

    # Take an input port's own buffer
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set inst [[lindex $loads 0] getInst]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend port_cells $inst
            incr input_buffers
        }
        continue
    }
    if {[$bterm getIoType] ne "OUTPUT"} continue

    # Walk back through single-input cells to the register
    set chain {}
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend chain $driver
            incr moved_registers
            break
        }
        if {![regexp {^(BUF|INV)} $master]} {
            set chain {}
            break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain] == 0 || ![string match SDFH* [[[lindex $chain end] getMaster] getName]]} {
        continue
    }
    foreach inst $chain {
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend port_cells $inst
        incr moved_cells
    }
}
puts "port cells: $moved_registers output registers with [expr {$moved_cells - $moved_registers}] buffers, and $input_buffers input buffers fixed at their pins"
