# Slot tile placement

source flow/cfu_tile/setup.tcl
read_db $tile_build/3_1_global.odb
source flow/cfu_tile/design_setup.tcl

# Repair slew, capacitance and long wires, then setup with the clock ideal
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# Resize the paths that still fail with SLVT allowed, sizing and threshold moves only
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -skip_size_down
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Return the SLVT cells with the most slack to LVT until the share is at most 30%, which keeps 5
# points of the 35% limit for repair after clock tree synthesis
set block [ord::get_db_block]
set cells 0
set slvt {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        set worst 1e9
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
        lappend slvt [list $worst $inst]
    }
}
set limit [expr {int(0.30 * $cells)}]
set excess [expr {[llength $slvt] - $limit}]
set returned 0
foreach entry [lsort -real -decreasing -index 0 $slvt] {
    if {$returned >= $excess} break
    set inst [lindex $entry 1]
    regsub {_SL$} [[$inst getMaster] getName] {_L} lvt_name
    replace_cell [get_cells [$inst getName]] [get_lib_cells $lvt_name]
    incr returned
}
puts [format "place: SLVT %d of %d cells (%.1f%%) after returning %d" [expr {[llength $slvt] - $returned}] $cells \
    [expr {100.0 * ([llength $slvt] - $returned) / $cells}] $returned]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Stop on a supply pin that reaches no supply net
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
