# Top libraries and views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(TOP_BUILD)
set_thread_count $::env(THREADS)

# Read the slow corner in the three Vt flavours, and the tile's timing view once it exists
proc read_libraries {} {
    global platform_dir
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*] 0]
        }
    }
    if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} {
        read_liberty $::env(TILE_LIB)
        puts "load: tile timed by $::env(TILE_LIB)"
    } else {
        puts "load: tile is a timing black box"
    }
}

# Read the layouts only for a fresh design
proc read_layouts {} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::env(TILE_LEF)
}

# Wire models with the clock on M5
proc set_wire_models {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Read the constraints and stop on a pattern that matches nothing
proc read_constraints {} {
    utl::redirectStringBegin
    read_sdc $::env(TOP_SDC)
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
    if {$unmatched > 0} {
        error "check: $unmatched constraint patterns match nothing"
    }
    puts "check: every constraint pattern matches"
}
