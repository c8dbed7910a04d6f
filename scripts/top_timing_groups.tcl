# Placed timing of the top by path class

source [file join $::env(TOP_FLOW) load.tcl]

read_libraries
read_db $build_dir/3_place.odb
read_constraints
set_wire_models
estimate_parasitics -placement

# Split the paths by where they start and end
set top_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {![string match u_tile_* [get_full_name $pin]]} {
        lappend top_clock_pins $pin
    }
}
set top_data_pins {}
foreach pin [all_registers -data_pins] {
    if {![string match u_tile_* [get_full_name $pin]]} {
        lappend top_data_pins $pin
    }
}
set tile_clocks [get_pins u_tile_*/clk]
set tile_inputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == input"]
set classes [list \
    tile_to_tile [list -from $tile_clocks -to [get_pins u_tile_*/n*_in*]] \
    strip_to_tile [list -from $top_clock_pins -to $tile_inputs] \
    tile_to_strip [list -from $tile_clocks -to $top_data_pins] \
    ports_in [list -from [all_inputs] -to $top_data_pins] \
    ports_out [list -from $top_clock_pins -to [all_outputs]] \
    strip_to_strip [list -from $top_clock_pins -to $top_data_pins]]
puts [format "%-15s %12s %10s" class setup_wns_ps paths]
foreach {name arguments} $classes {
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts [format "%-15s %12s %10d" $name [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [llength $paths]]
}
