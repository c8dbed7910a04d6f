# Damaged top-level database

read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]

# Find the spine between the two tile columns
set west_edge {}
set east_edge {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [[$block getDieArea] dx] / 2} {
        lappend west_edge [$box xMax]
    } else {
        lappend east_edge [$box xMin]
    }
}
if {[llength $west_edge] == 0 || [llength $east_edge] == 0} {
    error "damage: no tiles in the database"
}
set spine_x [expr {([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2}]
set middle_y [expr {[[$block getDieArea] dy] / 2}]

# Move one logic gate of a strip into the spine
set victim ""
foreach inst [$block getInsts] {
    if {[regexp {^(AND|OR|NAND|NOR|AO|OA|XOR|XNOR)} [[$inst getMaster] getName]]} {
        set victim $inst
        break
    }
}
if {$victim eq ""} {
    error "damage: no logic gate in the strips"
}
$victim setLocation $spine_x $middle_y
$victim setPlacementStatus PLACED
puts "damage: [$victim getName] ([[$victim getMaster] getName]) moved into the spine"

# Turn one east-column tile to a west-column orientation
set tile [$block findInst u_tile_1]
if {$tile eq "NULL"} {
    error "damage: no u_tile_1"
}
set placed [$tile getLocation]
$tile setPlacementStatus PLACED
$tile setOrient MY
$tile setLocation {*}$placed
$tile setPlacementStatus LOCKED
puts "damage: u_tile_1 turned to MY"

write_db $::env(DAMAGE_OUTPUT)
puts "damage: wrote $::env(DAMAGE_OUTPUT)"
