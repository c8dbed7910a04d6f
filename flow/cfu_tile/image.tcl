# Slot tile placement picture

set image [file normalize $::env(TILE_BUILD)/cfu_tile_place.png]
file delete -force $image
read_db $::env(TILE_BUILD)/3_place.odb
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
if {![file exists $image]} {
    error "image: $image was not written"
}
puts "image: wrote $image"
