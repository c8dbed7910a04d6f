# Slot tile clock tree

source flow/cfu_tile/setup.tcl
read_db $tile_build/3_place.odb
source flow/cfu_tile/design_setup.tcl
source flow/cfu_tile/threshold.tcl

# Build the tree from strong SLVT buffers, with wires estimated on M5. Against LVT they took the mean
# latency from 304 to 273 ps and the setup on global routes from -157 to -126 ps.
# Clusters of at most 20 sinks within 30 um narrowed the spread of register clock arrivals from 76.0
# to 61.7 ps and lifted setup after the tree from -59.7 to -53.8 ps.
estimate_parasitics -placement
unset_dont_use [get_lib_cells {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}]
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 -balance_levels \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Read the constraints again, so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/cfu_tile/design_setup.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: tree built, setup WNS %.1f ps, TNS %.1f ps at SS" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Leave setup repair to placement. After the tree, a sizing pass ran 7 minutes with the slow corner
# alone, and 45 with both, without finishing its first round.
cap_slvt 0.32 cts

write_db $tile_build/4_1_cts.odb
puts "cts: wrote $tile_build/4_1_cts.odb"
