# Slot tile global route

set tile_corners {SS FF}
source flow/cfu_tile/setup.tcl
read_db $tile_build/4_cts.odb
set ::clock_tree_built 1
source flow/cfu_tile/design_setup.tcl
source flow/cfu_tile/report.tcl
set_propagated_clock [all_clocks]

# Route signals on M2 to M6 and the clock on M4 to M6, below the top's M7 trunks. M2 and M3 keep a
# little more room for pin access than the upper layers. At 0.5 on M2 the router's demand there
# (209,000 at 0.25) no longer fitted.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M6 0.2

# Count the congested routing cells that the router marks in a report
proc congested_cells {report} {
    set count 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^\s*violation type} $line]} {
                incr count
            }
        }
        close $channel
    }
    return $count
}

# Route with the worst tenth of the nets by slack put first and on the upper, less resistive layers.
# Without this the lookup and level paths lost about 90 ps from placement estimates to the routes
# (setup -52.6 ps after the tree, -142.9 ps on the routes); with it they lost 8.5 ps.
set congestion $tile_build/reports/5_1_grt_congestion.rpt
file mkdir [file dirname $congestion]
file delete -force $congestion
estimate_parasitics -placement
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $congestion -verbose \
    -critical_nets_percentage 10 -resistance_aware
set overflow [congested_cells $congestion]
puts "grt: $overflow congested routing cells"
estimate_parasitics -global_routing
report_stage 5_1_grt_routed global_route

# Hold the clock tree and the registers in place, so that legalizing the repaired logic leaves the
# clock routes as they are. An earlier repair here let the clock nets be rerouted and the mean latency
# rose from 337 to 581 ps.
set held {}
set held_widths [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set clocked [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {$clocked && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
        dict set held_widths [$inst getName] [[$inst getMaster] getWidth]
    }
}
puts "grt: held [llength $held] registers and clock buffers"

# Repair slew and the long nets on route parasitics, and hold in the first round. The reroute of
# each round can lengthen other nets past the slew limit (one net of 24 loads reached 590 ps and cost
# 90 ps of setup), so the rounds go on until no slew violation is left.
for {set round 1} {$round <= 4} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    if {$round == 1} {
        repair_timing -hold -hold_margin 10
    }
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion -resistance_aware
    estimate_parasitics -global_routing
    set slew_violations [sta::max_slew_violation_count]
    puts [format "grt: round %d, setup WNS %.1f ps, %d slew violations" $round \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] $slew_violations]
    if {$slew_violations == 0} break
}
report_stage 5_1_grt_slew global_route

# Repair setup on the routes, by sizing and threshold swaps with SLVT allowed, on the worst endpoint
# only. With every endpoint in the repair no pass finished in 20 minutes.
global_route -start_incremental
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_gate_cloning -verbose
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Release the held registers whose width the repair changed, since the legalizer does not move a held
# cell and a wider register overlaps its neighbour
set released 0
foreach inst $held {
    if {[[$inst getMaster] getWidth] != [dict get $held_widths [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "grt: released $released held cells that the repair resized"
detailed_placement
utl::teeStringBegin
global_route -end_incremental -allow_congestion -congestion_report_file $congestion -resistance_aware
set route_messages [utl::teeStringEnd]
estimate_parasitics -global_routing
puts [format "grt: after setup repair, setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the router's congestion listing. It can name a few cells one track over their summed capacity
# while the router's layer table shows no overflow, and the router accepts such a route, so the
# router's own warning decides below.
puts "grt: [congested_cells $congestion] cells in the router's congestion listing after repair"

# Check antennas on the global route
check_antennas -report_file $tile_build/reports/5_1_grt_antenna.rpt
report_stage 5_1_grt global_route

# Save the routed guides. Where the router reports overflow after the repair, save the database for
# a full route in a session of its own (grt_reroute.tcl). The incremental route reroutes only the
# nets that the repair touched. A full route in this session lengthened other nets (setup -27.8 to
# -222.7 ps on one tile), where one in a new session kept the repair's timing.
if {[regexp {GRT-0115} $route_messages]} {
    write_db $tile_build/5_1_grt_congested.odb
    puts "grt: the router reports overflow after the repair, wrote $tile_build/5_1_grt_congested.odb"
} else {
    write_db $tile_build/5_1_grt.odb
    puts "grt: wrote $tile_build/5_1_grt.odb"
}
