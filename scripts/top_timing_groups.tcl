# Timing of the top by path class

source [file join $::env(TOP_FLOW) load.tcl]
source [file join $::env(TOP_FLOW) corners.tcl]

# Choose the stage: placement with ideal clocks at the slow corner, or a built tree at both corners
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "place"}]
set databases [dict create place 3_place.odb cts 4_2_shift_hold.odb global_route 5_1_grt.odb final 6_final.odb]
if {![dict exists $databases $stage]} {
    error "timing: unknown stage $stage, expected one of [dict keys $databases]"
}
set database [expr {[info exists ::env(TIMING_DATABASE)] ? $::env(TIMING_DATABASE) : "$build_dir/[dict get $databases $stage]"}]
puts "timing: $stage stage from $database"

if {$stage eq "place"} {
    read_libraries
    read_db $database
    read_constraints
    set_wire_models
    estimate_parasitics -placement
    set hold_corner ""
} else {
    read_corner_libraries
    read_db $database
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_wire_models
    switch -- $stage {
        cts { estimate_parasitics -placement }
        global_route { estimate_parasitics -global_routing }
        final {
            # Read the final stage's SPEF for each corner, because timing straight after an extraction in the
            # session read far better than the same SPEF read back
            foreach corner {slow fast} {
                read_spef -corner $corner [file rootname $database].spef
            }
        }
    }
    set hold_corner fast
}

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
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk cfg_clk}} {
        lappend data_inputs $port
    }
}
set classes [list \
    tile_to_tile [list -from $tile_clocks -to [get_pins u_tile_*/n*_in*]] \
    strip_to_tile [list -from $top_clock_pins -to $tile_inputs] \
    tile_to_strip [list -from $tile_clocks -to $top_data_pins] \
    strip_to_strip [list -from $top_clock_pins -to $top_data_pins] \
    ports_in [list -from $data_inputs] \
    ports_out [list -to [all_outputs]]]

# Report the worst slack, the negative total and the worst path of each class, setup at the slow corner and hold at the fast one
proc class_slack {arguments delay corner} {
    set scene [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    set paths [find_timing_paths {*}$arguments -path_delay $delay {*}$scene -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set total 0.0
    set failing 0
    set worst_path ""
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    return [list [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [format %.1f $total] [llength $paths] $failing $worst_path]
}

set setup_corner [expr {$hold_corner eq "" ? "" : "slow"}]
puts [format "%-15s %12s %14s %10s %10s  %s" class setup_wns_ps setup_tns_ps endpoints failing worst_path]
foreach {name arguments} $classes {
    puts [format "%-15s %12s %14s %10d %10d  %s" $name {*}[class_slack $arguments max $setup_corner]]
}
if {$hold_corner ne ""} {
    puts ""
    puts [format "%-15s %12s %14s %10s %10s  %s" class hold_wns_ps hold_tns_ps endpoints failing worst_path]
    foreach {name arguments} $classes {
        puts [format "%-15s %12s %14s %10d %10d  %s" $name {*}[class_slack $arguments min $hold_corner]]
    }
}
