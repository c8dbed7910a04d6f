# Top fill, final database and extracted timing

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $build_dir/5_2_route.odb
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Fill the empty sites with plain fillers of every Vt
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Connect the supply pins of every cell, the fillers too
# The global connection skips instances marked do-not-touch, the corridor split buffers among them, so the mark
# is lifted for the connection and put back after it
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set untouched {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend untouched $inst
    }
}
global_connect
foreach inst $untouched {
    $inst setDoNotTouch 1
}
puts "final: supply pins connected, [llength $untouched] do-not-touch instances among them"
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose > 0} {
    error "final: $loose supply pins have no net"
}

# Rename each net that bears the name of an instance, as the split buffers and their output nets do, because
# Yosys cannot read a Verilog netlist in which a wire and a cell share a name
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name "${name}_net"
    if {[$block findNet $new_name] ne "NULL"} {
        error "final: cannot rename net $name, $new_name exists"
    }
    $net rename $new_name
    incr renamed
}
puts "final: $renamed nets renamed apart from the instances of the same name"

# Give M8 and M9 the extraction rules' resistance so that the grid check can run
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Write the results before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def
puts "final: wrote $build_dir/6_final.odb, 6_final.v and 6_final.def"

# Extract and time both corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Time both corners from the written SPEF. Timed straight after the extraction, the session read +45.7 ps
# of setup on a route where the same SPEF, read for each corner, gives -253.9 ps on a corridor lane.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded > $build_dir/reports/6_final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded > $build_dir/reports/6_final_hold.txt
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "final: extracted setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps over both corners" $setup_wns $setup_tns $hold_wns]

# Count cells without fill and taps
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
}
puts "final: $cells cells besides the tiles, fill and taps"
