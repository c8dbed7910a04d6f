# Slot tile floorplan

source flow/cfu_tile/setup.tcl
read_verilog $::env(TILE_NETLIST)
link_design cfu_tile
source flow/cfu_tile/design_setup.tcl

# Swap the flops for scan flops before sizing, so that the outline holds them
source flow/cfu_tile/scan_swap.tcl

# Size the core for 52% utilization, at the core aspect that gives the top a die about 1.6 times as
# wide as tall
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set utilization 0.52
set aspect [expr {51.3 / 195.3}]
set core_area [expr {$cell_area / $utilization}]
set row_height 0.27
set rows [expr {int(ceil(sqrt($core_area * $aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]

# Round the width so that sites and the M3, M5 and M7 tracks repeat evenly, for the mirrored copies
set grid 1.728
set margin_x 0.864
set margin_y 1.08
set die_width [expr {$grid * ceil(($core_area / $core_height + 2 * $margin_x) / $grid)}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Keep an outline that the top has already planned around, when one is given
if {[info exists ::env(TILE_DIE)] && $::env(TILE_DIE) ne ""} {
    lassign $::env(TILE_DIE) die_width die_height
    set core_height [expr {$row_height * floor(($die_height - 2 * $margin_y) / $row_height + 1e-6)}]
    set rows [expr {int(round($core_height / $row_height))}]
    set die_height [expr {$core_height + 2 * $margin_y}]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: scan cell area %.1f um2, die %.3f x %.3f um, %d rows, utilization %.1f%%" \
    $cell_area $die_width $die_height $rows \
    [expr {100.0 * $cell_area / (($die_width - 2 * $margin_x) * $core_height)}]]

# Insert taps every 25 um along each row
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Build the grid, then place the pins between its straps
source flow/cfu_tile/pdn.tcl
source flow/cfu_tile/pins.tcl

# Save the floorplan and the early abstract
write_db $tile_build/2_floorplan.odb
write_abstract_lef $tile_build/cfu_tile_raw.lef
exec $::env(PYTHON_EXE) scripts/tile_lef_obs.py $tile_build/cfu_tile_raw.lef $tile_build/cfu_tile.lef >@ stdout
puts "floorplan: wrote $tile_build/2_floorplan.odb and $tile_build/cfu_tile.lef"
