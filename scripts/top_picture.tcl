# Top placement picture

set database $::env(PICTURE_DATABASE)
set picture $::env(PICTURE_FILE)
read_db $database
puts "picture: drawing $database"

# Show cells, tiles and pins without wires or the grid
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Draw the die at a quarter micron a pixel, about 1,500 pixels wide
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution 0.25 $picture
puts "picture: wrote $picture, [file size $picture] bytes"
