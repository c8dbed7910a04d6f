# Slot tile global route after repair

set tile_corners {SS FF}
source flow/cfu_tile/setup.tcl
read_db $tile_build/5_1_grt_congested.odb
set ::clock_tree_built 1
source flow/cfu_tile/design_setup.tcl
source flow/cfu_tile/report.tcl
set_propagated_clock [all_clocks]

# Route every net on the repaired netlist with the settings of the first route, and let the router
# stop on any overflow
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M6 0.2
set congestion $tile_build/reports/5_1_grt_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose \
    -critical_nets_percentage 10 -resistance_aware
estimate_parasitics -global_routing
set listed 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    set listed [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
}
puts "grt_reroute: $listed cells in the router's congestion listing"

# Check antennas and report
check_antennas -report_file $tile_build/reports/5_1_grt_antenna.rpt
report_stage 5_1_grt global_route

# Save the routed guides
write_db $tile_build/5_1_grt.odb
puts "grt_reroute: wrote $tile_build/5_1_grt.odb"
