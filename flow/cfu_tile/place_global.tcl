# Slot tile global placement

source flow/cfu_tile/setup.tcl
read_db $tile_build/2_floorplan.odb
source flow/cfu_tile/design_setup.tcl

# Buffer every signal port at its pin, so that the driver outside sees one small input and the
# first gate inside gets a sharp edge
buffer_ports -inputs -outputs

# Spread the cells with timing and routability in view, the pins and the port cells held
source flow/cfu_tile/port_cells.tcl
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# Free the port cells for legalization
foreach inst $port_cells {
    $inst setPlacementStatus PLACED
}

# Stitch the chains along the placement; the timer sees the new nets in the next session
source flow/cfu_tile/scan_stitch.tcl
write_db $tile_build/3_1_global.odb
puts "place: wrote $tile_build/3_1_global.odb"
