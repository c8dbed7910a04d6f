# Pin rule check on a tile floorplan database, and on a copy with one stub added beside a lane input,
# which must be found

read_db $::env(PIN_RULES_DB)
source flow/cfu_tile/pin_rules.tcl
set pairs [m6_keepout_pairs]
if {$::env(PIN_RULES_MODE) eq "bad"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm {n0_in[0]}]
    if {$bterm eq "NULL"} {
        error "pin rules: no port n0_in\[0\]"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ne "M6"} {
        error "pin rules: n0_in\[0\] has no M6 stub"
    }

    # A second stub of the same port, one M6 track up and one M7 track east, as the first tile floorplan had them
    set step [expr {round(0.064 * $dbu)}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$box getTechLayer] [expr {[$box xMin] + $step}] [expr {[$box yMin] + $step}] \
        [expr {[$box xMax] + $step}] [expr {[$box yMax] + $step}]
    set pairs [m6_keepout_pairs]
}
puts "pin rules: [llength $pairs] pairs of M6 pin shapes in each other's end keep-out"
foreach pair [lrange $pairs 0 4] {
    puts "pin rules:   $pair"
}
if {[llength $pairs] > 0} {
    puts "pin rules: FAIL"
    exit 1
}
puts "pin rules: PASS"
