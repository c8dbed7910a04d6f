# Pin shape rules that the detailed router cannot mend

# Pairs of M6 signal pin shapes that lie in each other's end keep-out: a shape narrower than 50 nm keeps
# metal out within 32.25 nm of its long sides and 48 nm along them from each end (the technology's M6
# EOLKEEPOUT, corner regions only). Shapes are taken as horizontal, the layer's direction.
proc m6_keepout_pairs {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set shapes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M6"} {
                    lappend shapes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$bterm getName]]
                }
            }
        }
    }
    set shapes [lsort -real -index 1 $shapes]
    set pairs {}
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 a_name
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $shapes $j] bx0 by0 bx1 by1 b_name
            if {$by0 - $ay1 >= 0.03225 + 1e-6} break
            if {$by0 < $ay1 - 1e-6 || $by0 - $ay1 >= 0.03225 - 1e-6} continue
            set near 0
            foreach end [list $ax0 $ax1] {
                if {$ay1 - $ay0 < 0.05 && $bx1 > $end - 0.048 && $bx0 < $end + 0.048} { set near 1 }
            }
            foreach end [list $bx0 $bx1] {
                if {$by1 - $by0 < 0.05 && $ax1 > $end - 0.048 && $ax0 < $end + 0.048} { set near 1 }
            }
            if {$near} {
                lappend pairs [list $a_name $b_name]
            }
        }
    }
    return $pairs
}
