# Slot tile threshold swaps onto the routed database

source flow/cfu_tile/setup.tcl
read_db $tile_build/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each listed cell to its twin, which has the same outline and pins, so no wire moves
set swaps_file $tile_build/5_eco_swaps.tsv
set swaps [open $swaps_file]
set count 0
foreach line [split [string trim [read $swaps]] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] name before after
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_apply: no instance $name in 5_route.odb"
    }
    if {[[$inst getMaster] getName] ne $before} {
        error "eco_apply: $name is [[$inst getMaster] getName], the list expects $before"
    }
    set master [$db findMaster $after]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        error "eco_apply: $name does not take $after"
    }
    incr count
}
close $swaps
puts "eco_apply: swapped $count cells"

write_db $tile_build/5_eco.odb
puts "eco_apply: wrote $tile_build/5_eco.odb"
