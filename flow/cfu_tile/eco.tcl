# Slot tile timing ECO on the routed database

set tile_corners {SS FF}
source flow/cfu_tile/setup.tcl
read_db $tile_build/5_route.odb
source flow/cfu_tile/report.tcl

# Extract the routed wires and time them at both corners. The parasitics are read before the
# constraints too, because the port budgets count from the mean clock arrival that the constraints
# measure when they are read; read after them only, the ports were timed from the unextracted tree.
set eco_spef $tile_build/5_eco_extracted.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $eco_spef
write_spef $eco_spef
foreach corner {SS FF} {
    read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
source flow/cfu_tile/design_setup.tcl
foreach corner {SS FF} {
    read_spef -corner $corner $eco_spef
}
set_propagated_clock [all_clocks]
report_stage 5_eco_before extracted

set block [ord::get_db_block]

# Hold the threshold of every cell on a path with under 15 ps of hold slack, since a faster cell
# there takes hold slack away. Without this the swaps took hold at FF from -3.5 to -15.4 ps on the
# input ports' buffers.
set held_cells [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max 15 -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        set cell [$pin instance]
        if {$cell ne "NULL" && $cell ne [sta::top_instance]} {
            dict set held_cells [get_full_name $cell] 1
        }
    }
}
foreach name [dict keys $held_cells] {
    set_dont_touch [get_cells $name]
}
puts "eco: [dict size $held_cells] cells on paths with under 15 ps of hold slack keep their threshold"

# Swap thresholds on the failing paths only. An LVT cell and its SLVT twin have the same outline and
# pins, so every routed wire stays as it is and the extracted parasitics still hold after the swap.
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
foreach name [dict keys $held_cells] {
    unset_dont_touch [get_cells $name]
}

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

# Write the swaps for a session of their own on the routed database. This session's database holds
# the extraction and the router's state, and the final stage timed a copy of it at -10.9 ps hold
# at FF and 269.7 ps latency against this session's -3.5 ps and 272.3 ps.
set swaps_file $tile_build/5_eco_swaps.tsv
set swaps [open $swaps_file w]
set swapped 0
foreach inst [$block getInsts] {
    set before [dict get $masters [$inst getName]]
    set after [[$inst getMaster] getName]
    if {$before ne $after} {
        puts $swaps "[$inst getName]\t$before\t$after"
        incr swapped
    }
}
close $swaps
puts "eco: wrote $swapped threshold swaps to $swaps_file"
