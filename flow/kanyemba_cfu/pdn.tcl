# Top power grid and bump feed points

source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/2_3_taps.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Channel geometry from the floorplan
set geometry [open $build_dir/floorplan.tsv]
foreach line [lrange [split [string trim [read $geometry]] \n] 1 end] {
    lassign [split $line \t] item x0 y0 x1 y1
    dict set boxes $item [list $x0 $y0 $x1 $y1]
}
close $geometry
lassign [dict get $boxes die] die_x0 die_y0 die_width die_height

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip rails, with the mesh pinned out on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Place M7 straps over the strips and the outer part of each tile column, clear of the spine and the corridors
set strap_width 0.544
set strap_pitch 5.4
set groups [list \
    west_strip [lindex [dict get $boxes west_strip] 0] [lindex [dict get $boxes west_strip] 2] \
    west_tiles [lindex [dict get $boxes gap_low] 0] [lindex [dict get $boxes corridor_west] 0] \
    east_tiles [lindex [dict get $boxes corridor_east] 2] [lindex [dict get $boxes gap_low] 2] \
    east_strip [lindex [dict get $boxes east_strip] 0] [lindex [dict get $boxes east_strip] 2]]
foreach {name low high} $groups {
    set span [expr {$high - $low}]
    if {$span < $strap_pitch} {
        set pairs 1
        set pitch $span
        set spacing [expr {$span / 2.0 - $strap_width - 0.5}]
        set offset [expr {$low + 0.5}]
    } else {
        set pairs [expr {int(floor(($span - 2.0) / $strap_pitch))}]
        set pitch $strap_pitch
        set spacing [expr {$strap_pitch / 2.0 - $strap_width}]
        set offset [expr {$low + ($span - $pairs * $strap_pitch) / 2.0}]
    }

    # Start the tile columns' straps 1 um from the corridor, so that the tile's M6 is fed across the boundary
    set first_centre [expr {$strap_width / 2.0 + 1.0}]
    if {$name eq "east_tiles"} {
        set offset [expr {$low + $first_centre}]
    } elseif {$name eq "west_tiles"} {
        set offset [expr {$high - $first_centre - $pitch / 2.0 - ($pairs - 1) * $pitch}]
    }
    add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $spacing -pitch $pitch -offset $offset -number_of_straps $pairs
    puts [format "pdn: %d M7 strap pairs over %s from %.3f to %.3f um" $pairs $name $low $high]
}

# Place M7 straps in the corridors: a pair between each tile's inner edge and its first trunk column,
# then one strap in each seven-track slot that the tile leaves after every three columns and one past
# the last column, VDD and VSS in turn. Without them the corridor's M6 straps were fed from one end, 47 um away, and the tile
# dropped 7.1% on VDD there.
set corridor_width 0.288
set corridor_straps 0
foreach corridor {corridor_west corridor_east} {
    lassign [dict get $boxes $corridor] corridor_x0 corridor_y0 corridor_x1 corridor_y1
    set sample ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "cfu_tile"} continue
        set box [$inst getBBox]
        if {[$box xMin] / double($dbu) < $corridor_x1 && [$box xMax] / double($dbu) > $corridor_x0} {
            set sample $inst
            break
        }
    }
    if {$sample eq ""} {
        error "pdn: no tile under $corridor"
    }

    # Find the trunk columns from the tile's lane-input stubs
    set box [$sample getBBox]
    set stubs {}
    foreach iterm [$sample getITerms] {
        if {![regexp {^n[0-3]_in} [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] <= [$box xMin] || [$pin xMax] >= [$box xMax]} continue
        lappend stubs [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    }
    set stubs [lsort -real -unique $stubs]
    if {[llength $stubs] == 0} {
        error "pdn: no corridor stubs in [$sample getName]"
    }
    set inner_is_low [expr {$corridor eq "corridor_east"}]
    if {$inner_is_low} {
        set inner_edge [expr {[$box xMin] / double($dbu)}]
        set positions [list [expr {$inner_edge + 0.6}] [expr {$inner_edge + 1.3}]]
    } else {
        set inner_edge [expr {[$box xMax] / double($dbu)}]
        set positions [list [expr {$inner_edge - 0.6}] [expr {$inner_edge - 1.3}]]
    }
    set slots {}
    foreach low [lrange $stubs 0 end-1] high [lrange $stubs 1 end] {
        if {$high - $low > 0.3} {
            lappend slots [expr {($low + $high) / 2.0}]
        }
    }
    if {$inner_is_low} {
        lappend slots [expr {[lindex $stubs end] + 0.4}]
    } else {
        set slots [lreverse [concat [expr {[lindex $stubs 0] - 0.4}] $slots]]
    }
    set positions [concat $positions $slots]

    set net_names {VDD VSS}
    set index 0
    foreach x $positions {
        # The offset of a single strap places its centre
        set snapped [expr {round($x / 0.004) * 0.004}]
        add_pdn_stripe -grid top -layer M7 -width $corridor_width -pitch $die_width -offset $snapped \
            -number_of_straps 1 -nets [lindex $net_names [expr {$index % 2}]]
        incr index
    }
    incr corridor_straps $index
    puts [format "pdn: %d M7 straps over %s, placed from %s" $index $corridor [$sample getName]]
}

# Feed the spine's rows by one M3 pair down its middle, which meets the gap rails and the M7 straps beyond
set spine_box [dict get $boxes spine]
set spine_middle [expr {([lindex $spine_box 0] + [lindex $spine_box 2]) / 2.0}]
set spine_strap_width 0.090
set spine_strap_spacing 0.126
add_pdn_stripe -grid top -layer M3 -width $spine_strap_width -spacing $spine_strap_spacing -pitch $die_width -number_of_straps 1 \
    -offset [expr {$spine_middle - $spine_strap_width - $spine_strap_spacing / 2.0}]
puts [format "pdn: one M3 strap pair in the spine at %.3f um" $spine_middle]

# Mesh on M8 and M9 at a 10 um pair pitch
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5

# Connect rails to M7 through stacked vias in the strips, and up the mesh
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Drop the M7 straps onto the tile supply pins on M6, with the via pitch the deck's V6 spacing needs
define_pdn_grid -name tile -macro -cells cfu_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Give M8 and M9 the extraction rules' resistance so that the grid check can run
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Stop on a supply pin without a net or a grid in pieces
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose > 0} {
    error "pdn: $loose supply pins have no net"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "pdn: every supply pin is connected and both grids are whole"

# Record the feed points under each 16 um bump pad on the M9 straps
set pad_half 8.0
set feeds [open $build_dir/power_sources.tsv w]
puts $feeds "net\tlayer\tx_um\ty_um\tbump_i\tbump_j"
set points {VDD {} VSS {}}
for {set i 0} {25 + 50 * $i + $pad_half <= $die_width} {incr i} {
    for {set j 0} {25 + 50 * $j + $pad_half <= $die_height} {incr j} {
        set centre_x [expr {25.0 + 50 * $i}]
        set centre_y [expr {25.0 + 50 * $j}]
        set net_name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                    continue
                }
                set strap_x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
                if {abs($strap_x - $centre_x) > $pad_half} {
                    continue
                }
                foreach offset {-6.0 0.0 6.0} {
                    set y [expr {$centre_y + $offset}]
                    puts $feeds [format "%s\tM9\t%.3f\t%.3f\t%d\t%d" $net_name $strap_x $y $i $j]
                    dict lappend points $net_name [format {["M9", %.3f, %.3f]} $strap_x $y]
                }
            }
        }
    }
}
close $feeds
set sources [open $build_dir/power_sources.toml w]
foreach net_name {VDD VSS} {
    puts $sources "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
    puts "pdn: [llength [dict get $points $net_name]] feed points on $net_name"
}
close $sources

write_db $build_dir/2_floorplan.odb
puts "pdn: wrote $build_dir/2_floorplan.odb"
