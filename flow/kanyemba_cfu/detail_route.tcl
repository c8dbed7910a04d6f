# Top detailed routing

source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/5_1_grt.odb
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Stop unless the global routes came with the database
if {![grt::have_routes]} {
    error "detail_route: $build_dir/5_1_grt.odb has no global routes"
}

# Move the global-route guides listed in guide_edits.tsv, each with its reason there
set guide_file $build_dir/5_2_route.guide
exec python3 [file join [file dirname [info script]] .. .. scripts top_guide_edits.py] $build_dir/5_1_route.guide \
    [file join [file dirname [info script]] guide_edits.tsv] $guide_file >@ stdout

# Put each corridor net on one straight M7 trunk over its pins, as scripts/top_trunk_guides.py explains
if {$::env(TRUNK_GUIDES)} {
    set pin_file $build_dir/reports/5_2_tile_pins.txt
    set handle [open $pin_file w]
    set grid [$block getGCellGrid]
    puts $handle "gcell_x [$grid getGridX]"
    puts $handle "gcell_y [$grid getGridY]"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "cfu_tile"} {
            continue
        }
        set box [$inst getBBox]
        puts $handle "tile [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
            set pin_box [$iterm getBBox]
            puts $handle "pin [$net getName] $layer [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]"
        }
    }
    close $handle
    set trunk_file $build_dir/5_2_route_trunks.guide
    exec python3 [file join [file dirname [info script]] .. .. scripts top_trunk_guides.py] $guide_file $pin_file \
        $build_dir/floorplan.tsv $trunk_file >@ stdout
    set guide_file $trunk_file
}
read_guides $guide_file

# Route against abstracts of the tile whose M6 pins are cut back to one via landing on an M7 track of each
# column, as scripts/top_drt_lef.py explains, and put the tiles back on their own abstract after routing
set placement_file $build_dir/reports/5_2_tile_placements.txt
set handle [open $placement_file w]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cfu_tile"} {
        continue
    }
    set box [$inst getBBox]
    puts $handle "inst [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    lappend tiles $inst
}
set grid [$block getGCellGrid]
puts $handle "gcell_x [$grid getGridX]"
set m7_grid [$block findTrackGrid [[$block getTech] findLayer M7]]
lassign [$m7_grid getGridPatternX 0] m7_origin m7_count m7_step
puts $handle "m7_tracks $m7_origin $m7_step"
close $handle
if {[llength $tiles] != 8} {
    error "detail_route: [llength $tiles] tiles found, expected 8"
}
set drt_lef $build_dir/cfu_tile_drt.lef
exec python3 [file join [file dirname [info script]] .. .. scripts top_drt_lef.py] $::env(TILE_LEF) $placement_file $drt_lef cfu_tile_drt >@ stdout
read_lef $drt_lef
set drt_libs {}
set handle [open $drt_lef.map]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line inst_name master_name
    set drt_master [[ord::get_db] findMaster $master_name]
    set inst [$block findInst $inst_name]
    if {$drt_master eq "NULL" || $inst eq "NULL" || ![$inst swapMaster $drt_master]} {
        error "detail_route: $inst_name does not take the routing abstract $master_name"
    }
    dict set drt_libs [[$drt_master getLib] getName] [$drt_master getLib]
}
close $handle
foreach inst $tiles {
    if {![string match cfu_tile_drt_* [[$inst getMaster] getName]]} {
        error "detail_route: [$inst getName] has no routing abstract"
    }
}

# Route on M2 to M7 along the global routes
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -output_maze $build_dir/logs/5_2_maze.log \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1

# Count the violations left in the router's report
set violations 0
if {[file exists $build_dir/reports/5_2_route_drc.rpt]} {
    set handle [open $build_dir/reports/5_2_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
} else {
    error "detail_route: the router wrote no violation report"
}
puts "detail_route: $violations violations left"

# ASAP7's technology LEF has no antenna rules, so this check can only find nothing
check_antennas -report_file $build_dir/reports/5_2_antennas.txt

foreach inst $tiles {
    if {![$inst swapMaster [[ord::get_db] findMaster cfu_tile]]} {
        error "detail_route: [$inst getName] does not return to its own abstract"
    }
}
foreach lib [dict values $drt_libs] {
    odb::dbLib_destroy $lib
}
write_db $build_dir/5_2_route.odb
puts "detail_route: wrote $build_dir/5_2_route.odb"
