# Slot tile timing report

set tile_corners $::env(TILE_CORNER)
source flow/cfu_tile/setup.tcl
read_db $tile_build/$::env(TILE_STAGE).odb
source flow/cfu_tile/design_setup.tcl
estimate_parasitics -placement
set report $tile_build/reports/$::env(TILE_STAGE)_$::env(TILE_CORNER).txt
file mkdir [file dirname $report]

# Summarize slack, area and threshold mix
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr counts $flavour
    }
}
set summary [format "cells %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
puts "timing: $summary"
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slack_line [format "setup WNS %.1f ps, setup TNS %.1f ps, hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]
puts "timing: $slack_line"

# Report the worst setup slack into each register stage
set stages {
    R1_lookup       {r1_*}
    R2_level0       {g_level?0?.*}
    R3_level1       {g_level?1?.*}
    R4_level2       {g_level?2?.*}
    R5_level3       {g_level?3?.*}
    R6_output       {out_*}
    history         {hist_*}
    writer_map      {u_map.*}
    capture         {capture_*}
    table           {u_table.*}
    exclude_count   {exclude_count*}
}
set stage_lines {}
foreach {stage pattern} $stages {
    set pins [get_pins -quiet "${pattern}/D"]
    if {[llength $pins] == 0} {
        lappend stage_lines [format "%-14s no registers match %s" $stage $pattern]
        continue
    }
    set worst 1e9
    set worst_pin ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    lappend stage_lines [format "%-14s %4d D pins, worst %8.1f ps at %s" $stage [llength $pins] $worst $worst_pin]
}
foreach line $stage_lines {
    puts "timing: $line"
}

# Write the full report
set channel [open $report w]
puts $channel "Stage $::env(TILE_STAGE), corner $::env(TILE_CORNER), clock ideal, estimated placement parasitics"
puts $channel $summary
puts $channel $slack_line
puts $channel [join $stage_lines "\n"]
close $channel
sta::redirect_file_append_begin $report
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts "timing: wrote $report"
