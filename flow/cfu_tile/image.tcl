# Slot tile placement picture

set image [file normalize $::env(TILE_BUILD)/cfu_tile_place.png]
file delete -force $image
read_db $::env(TILE_BUILD)/3_place.odb
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
if {![file exists $image]} {
    error "image: $image was not written"
}

# Reduce the picture to eight colours, since the cell texture otherwise takes over 400 kB
exec convert $image -colors 8 $image

# Keep the picture small enough to attach to the notes
set size [file size $image]
if {$size > 300000} {
    error "image: $image has $size bytes, over 300 kB"
}
puts "image: wrote $image ($size bytes)"
