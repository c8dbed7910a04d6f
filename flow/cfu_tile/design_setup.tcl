# Slot tile constraints, repair and wire settings

# Read the constraints, and stop on any name that matches nothing
if {![info exists tile_sdc]} {
    set tile_sdc constraints/cfu_tile_func.sdc
}
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $tile_sdc} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
    error "constraints: $sdc_error"
}
if {[regexp {STA-0366|STA-0367|STA-0368|not found} $sdc_messages]} {
    error "constraints: $tile_sdc names an object that does not exist"
}

# Keep the repair tools to LVT cells that the router handles well. RVT stays loaded for the port
# drivers, and SLVT for the threshold swap after repair, which caps its share.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}]

# Estimate wires with the platform's layer values, and clock wires on M5
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
