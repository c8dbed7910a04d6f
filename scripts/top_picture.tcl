# Top placement picture

set database $::env(PICTURE_DATABASE)
set picture $::env(PICTURE_FILE)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "picture: drawing $database"

# Read the gap boxes from the floorplan record beside the database
set gaps {}
set geometry [open [file join [file dirname $database] floorplan.tsv]]
foreach line [lrange [split [string trim [read $geometry]] \n] 1 end] {
    lassign [split $line \t] item x0 y0 x1 y1
    if {[string match gap_* $item]} {
        lappend gaps [list [expr {$x0 * $dbu}] [expr {$y0 * $dbu}] [expr {$x1 * $dbu}] [expr {$y1 * $dbu}]]
    }
}
close $geometry

# Show cells, tiles and pins without wires or the grid
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight the spine's N-network repeaters in one colour and the repeaters in the gaps in another
set spine_repeaters 0
set gap_repeaters 0
foreach inst [$block getInsts] {
    set region [$inst getRegion]
    if {$region ne "NULL" && [$region getName] eq "spine"} {
        gui::highlight_inst [$inst getName] 0
        incr spine_repeaters
        continue
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    foreach box $gaps {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            gui::highlight_inst [$inst getName] 1
            incr gap_repeaters
            break
        }
    }
}
puts "picture: $spine_repeaters spine repeaters in highlight 0, $gap_repeaters repeaters in the gaps in highlight 1"

# Draw the die at 0.35 um a pixel, about 1,060 pixels wide, to keep the file under 300 kB
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution 0.35 $picture
puts "picture: wrote $picture, [file size $picture] bytes"
