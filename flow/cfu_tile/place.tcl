# Slot tile placement

source flow/cfu_tile/setup.tcl
read_db $tile_build/3_1_global.odb
source flow/cfu_tile/design_setup.tcl

# Repair slew, capacitance and long wires, then setup with the clock ideal
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Stop on a supply pin that reaches no supply net
set block [ord::get_db_block]
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered > 0} {
    error "place: $unpowered supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Stop on an endpoint that no constraint reaches
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
    error "place: check_setup found unconstrained or unclocked logic"
}

# Save the placement and its netlist
write_db $tile_build/3_place.odb
write_verilog $tile_build/3_place.v
puts "place: wrote $tile_build/3_place.odb"
