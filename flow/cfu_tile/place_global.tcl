# Slot tile global placement

source flow/cfu_tile/setup.tcl
read_db $tile_build/2_floorplan.odb
source flow/cfu_tile/design_setup.tcl

# Spread the cells with timing and routability in view, the pins held
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# Stitch the chains along the placement; the timer sees the new nets in the next session
source flow/cfu_tile/scan_stitch.tcl
write_db $tile_build/3_1_global.odb
puts "place: wrote $tile_build/3_1_global.odb"
