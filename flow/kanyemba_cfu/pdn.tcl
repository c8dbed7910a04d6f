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
set strap_pitch 10.8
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
        set pairs [expr {int(floor(($span - 1.0) / $strap_pitch))}]
        set pitch $strap_pitch
        set spacing [expr {$strap_pitch / 2.0 - $strap_width}]
        set offset [expr {$low + ($span - $pairs * $strap_pitch) / 2.0}]
    }
    add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $spacing -pitch $pitch -offset $offset -number_of_straps $pairs
    puts [format "pdn: %d M7 strap pairs over %s from %.3f to %.3f um" $pairs $name $low $high]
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
add_pdn_connect -grid top -layers {M2 M7}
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
