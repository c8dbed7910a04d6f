# Damaged slot tile database

read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Move flush from the facing edge to the south edge
set bterm [$block findBTerm flush]
if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "damage: no flush pin"
}
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x0 [$box xMin]
set x1 [$box xMax]
set depth [expr {[$box yMax] - [$box yMin]}]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer M5] $x0 0 $x1 $depth
$bpin setPlacementStatus FIRM
puts "damage: flush moved to the south edge at x = [expr {$x0 / 1000.0}] um"

# Swap the first scan flop back to the plain flop, keeping clock, data and output
set victim ""
foreach inst [$block getInsts] {
    if {[regexp {^SDFHx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        set victim $inst
        break
    }
}
if {$victim eq ""} {
    error "damage: no scan flop"
}
set name [$victim getName]
set nets {}
foreach pin {CLK D QN} {
    dict set nets $pin [[$victim findITerm $pin] getNet]
}
set location [$victim getLocation]
set orient [$victim getOrient]
odb::dbInst_destroy $victim
set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_${flavour}] $name]
dict for {pin net} $nets {
    if {$net ne "NULL"} {
        [$plain findITerm $pin] connect $net
    }
}
$plain setOrient $orient
$plain setLocation {*}$location
$plain setPlacementStatus PLACED
puts "damage: $name is now [[$plain getMaster] getName]"

write_db $::env(DAMAGE_OUTPUT)
puts "damage: wrote $::env(DAMAGE_OUTPUT)"
