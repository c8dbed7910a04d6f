# Top taps and end caps

source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/2_2_pins.odb

# Cut the rows under the tiles and tap every row within 25 um, under the kit's 30 um limit
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 0.5 -halo_width_y 0.5

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
        incr taps
    }
}
puts "taps: $taps tap and end-cap cells"

write_db $build_dir/2_3_taps.odb
puts "taps: wrote $build_dir/2_3_taps.odb"
