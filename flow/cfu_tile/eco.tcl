# Slot tile timing ECO on the routed database

set tile_corners {SS FF}
source flow/cfu_tile/setup.tcl
read_db $tile_build/5_route.odb
set ::clock_tree_built 1
source flow/cfu_tile/design_setup.tcl
source flow/cfu_tile/report.tcl

# Extract the routed wires and time them at both corners
set eco_spef $tile_build/5_eco_extracted.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $eco_spef
write_spef $eco_spef
foreach corner {SS FF} {
    read_spef -corner $corner $eco_spef
}
set_propagated_clock [all_clocks]
report_stage 5_eco_before extracted

# Swap thresholds on the failing paths only. An LVT cell and its SLVT twin have the same outline and
# pins, so every routed wire stays as it is and the extracted parasitics still hold after the swap.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Load the global routes first, because repair_timing marks each swapped cell's nets in the global
# router and crashed (signal 11 in GRouteDbCbk::instItermsDirty) on a database read without them
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M6 0.2
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_last_gasp -verbose
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Undo any change of size, since a larger cell would move pins under the routed wires
set undone 0
foreach inst [$block getInsts] {
    set before [dict get $masters [$inst getName]]
    set after [[$inst getMaster] getName]
    regsub {_ASAP7_75t_\w+$} $before {} before_base
    regsub {_ASAP7_75t_\w+$} $after {} after_base
    if {$before_base ne $after_base} {
        replace_cell [get_cells [$inst getName]] [get_lib_cells $before]
        incr undone
    }
}
puts "eco: undid $undone size changes"

# Read the extracted wires again, since the resizer estimated the swapped cells' nets from the global routes
foreach corner {SS FF} {
    read_spef -corner $corner $eco_spef
}
report_stage 5_eco extracted

# Stop if the swaps took the threshold mix past the limit
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
if {$slvt > 0.35 * $cells} {
    error [format "eco: %d SLVT cells of %d is over the 35%% limit" $slvt $cells]
}

write_db $tile_build/5_eco.odb
puts "eco: wrote $tile_build/5_eco.odb"
