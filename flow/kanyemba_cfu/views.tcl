# Top hand-off views

source [file join [file dirname [info script]] load.tcl]

# Read one corner alone, because with several corners loaded the fast view takes the slow delays
set corner $::env(VIEW_CORNER)
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
    }
}
read_liberty $::env(VIEW_TILE_LIB)
puts "views: tile timed at $corner by $::env(VIEW_TILE_LIB)"

read_db $build_dir/6_final.odb

# Time the view without the port drivers, which write_timing_model would count into every arc
file mkdir $build_dir/views
set view_sdc $build_dir/views/kanyemba_cfu_func_view.sdc
set source_channel [open $::env(TOP_SDC)]
set view_channel [open $view_sdc w]
foreach line [split [read $source_channel] "\n"] {
    if {[string match "set_driving_cell *" [string trim $line]]} continue
    puts $view_channel $line
}
close $source_channel
close $view_channel
set ::env(TOP_SDC) $view_sdc

# Time the final layout on its extracted parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write this corner's timing model, and the abstract with the slow corner
write_timing_model -library_name kanyemba_cfu_$corner $build_dir/views/kanyemba_cfu_$corner.lib
puts "views: wrote $build_dir/views/kanyemba_cfu_$corner.lib"
if {$corner eq "SS"} {
    write_abstract_lef $build_dir/views/kanyemba_cfu.lef
    puts "views: wrote $build_dir/views/kanyemba_cfu.lef"
}
