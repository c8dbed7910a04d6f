# Top timing and repair on the global routes

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $build_dir/5_1_route.odb
if {![grt::have_routes]} {
    error "global_route: $build_dir/5_1_route.odb has no global routes"
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_models
set block [ord::get_db_block]
set_dont_use $::env(TOP_DONT_USE)
file mkdir $build_dir/reports
set_routing_layers -signal M2-M8 -clock M2-M8
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M8 1.0

# Time on the global routes before repair
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup and hold on the routed parasitics, rerouting only the nets that change
# The repair is a setting, because on an overflowing route its parasitics are too far from any routable result to guide it.
# Its incremental routes see the tile's own abstract, with M7 halved over the tiles.
if {$::env(ROUTE_REPAIR)} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS_PCT) -max_passes $::env(REPAIR_PASSES)
    if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10} message]} {
        puts "global_route: hold repair stopped: $message"
    }
    detailed_placement -max_displacement {120 60}
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
    check_placement -verbose
} else {
    puts "global_route: no repair on the global routes"
}

# ASAP7's technology LEF has no antenna rules, so this check can only find nothing
check_antennas -report_file $build_dir/reports/5_1_antennas.txt

# Report timing on the final global routes
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} > $build_dir/reports/5_1_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 3 > $build_dir/reports/5_1_hold.txt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global_route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps over both corners" $setup_wns $setup_tns $hold_wns]

write_db $build_dir/5_1_grt.odb
puts "global_route: wrote $build_dir/5_1_grt.odb"
