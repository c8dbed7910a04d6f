# Top clock trees and repair at both corners

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $build_dir/3_place.odb
read_constraints
set_wire_models
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(TOP_DONT_USE)

# Channel geometry from the floorplan
set geometry [open $build_dir/floorplan.tsv]
foreach line [lrange [split [string trim [read $geometry]] \n] 1 end] {
    lassign [split $line \t] item x0 y0 x1 y1
    dict set boxes $item [list $x0 $y0 $x1 $y1]
}
close $geometry

# Take the tile clock pins off the clock net before the tree is built
# The tree builder puts them on a macro tree with the clock gates and pads the register tree with delay buffers to match it,
# which on the placed tile views gave over a thousand buffers and several nanoseconds of latency, so they get a branch of their own below
set clock_net [$block findNet clk]
set tile_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend tile_pins $iterm
    }
}
if {[llength $tile_pins] != 8} {
    error "cts: expected 8 tile clock pins on clk, found [llength $tile_pins]"
}
foreach iterm $tile_pins {
    $iterm disconnect
}
puts "cts: [llength $tile_pins] tile clock pins held off the register tree"

# Build the register trees of both clocks
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) {*}$::env(CTS_OPTIONS)

# Time the ports from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Place a clock buffer and connect its input and output
proc add_clock_buffer {name master_name x y input output} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "cts: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc add_clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# Build the tile branch: a root at the foot of the spine, an H up the spine and one leaf buffer at each tile clock pin
# Every leaf then has the same wire length from the centre, since the pins of each row pair face each other across the spine
lassign [dict get $boxes spine] spine_x0 spine_y0 spine_x1 spine_y1
set spine_x [um [expr {($spine_x0 + $spine_x1) / 2.0 - 1.0}]]
set pin_ys {}
foreach iterm $tile_pins {
    set box [$iterm getBBox]
    lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set pin_ys [lsort -integer -unique $pin_ys]
if {[llength $pin_ys] != 4} {
    error "cts: expected the tile clock pins on 4 rows, found [llength $pin_ys]"
}
set port_net [[$block findBTerm clk] getNet]
set branch_input [add_clock_net clk_tile_input]
set trunk [add_clock_net clk_tile_trunk]
set buffer $::env(TILE_CLOCK_BUFFER)
add_clock_buffer clk_tile_root $buffer $spine_x [um [expr {$spine_y0 + 0.5}]] $branch_input $trunk
set centre_y [expr {([lindex $pin_ys 1] + [lindex $pin_ys 2]) / 2}]
set centre_net [add_clock_net clk_tile_centre]
add_clock_buffer clk_tile_centre $buffer $spine_x $centre_y $trunk $centre_net
foreach pair {0 1} {
    set low [lindex $pin_ys [expr {2 * $pair}]]
    set high [lindex $pin_ys [expr {2 * $pair + 1}]]
    set pair_net [add_clock_net clk_tile_pair_$pair]
    add_clock_buffer clk_tile_pair_$pair $buffer $spine_x [expr {($low + $high) / 2}] $centre_net $pair_net
    foreach iterm $tile_pins {
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y != $low && $y != $high} continue
        set tile [[$iterm getInst] getName]
        set leaf_net [add_clock_net clk_tile_leaf_$tile]
        set leaf_x [expr {[$box xMin] < $spine_x ? $spine_x - [um 3.0] : $spine_x + [um 3.0]}]
        add_clock_buffer clk_tile_leaf_$tile $::env(TILE_CLOCK_LEAF_BUFFER) $leaf_x $y $pair_net $leaf_net
        $iterm connect $leaf_net
    }
}

# Feed the branch from the clock port through one delay buffer, the first of the padding chain
set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TILE_CLOCK_DELAY_BUFFER)] clk_tile_delay_0]
$feed setLocation $spine_x [um [expr {$spine_y0 + 0.5}]]
$feed setPlacementStatus PLACED
[$feed findITerm A] connect $port_net
[$feed findITerm Y] connect $branch_input
puts "cts: tile branch of [expr {8 + 4}] buffers and one delay buffer built from the clock port"

# Tile insertion delay from its Liberty, midway between the early and late clock tree paths
proc tile_insertion {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            error "cts: no $kind rise arc in $path"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set fast_view [expr {[info exists ::env(TILE_FAST_LIB)] && [file exists $::env(TILE_FAST_LIB)] ? $::env(TILE_FAST_LIB) : $::env(TILE_LIB)}]
set insertion [dict create slow [tile_insertion $::env(TILE_LIB)] fast [tile_insertion $fast_view]]
puts [format "cts: tile insertion delay %.1f ps slow, %.1f ps fast, from the tile's Liberty" [dict get $insertion slow] [dict get $insertion fast]]

# Mean arrival at the tile clock pins, in ps, at one corner
proc tile_arrival {corner} {
    # Bring the timing up to date after the last buffer, since reading a pin's arrival does not
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin [get_pins u_tile_*/clk] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk $corner]} {
            error "cts: no clk arrival at [get_full_name $pin] at the $corner corner"
        }
        set total [expr {$total + [sta::time_sta_ui [dict get $times clk $corner]]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Mean arrival at one corner of the register clock pins on each leaf net of clk, and their count
proc leaf_arrivals {corner} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![dict exists $corners $corner]} continue
        dict lappend times [[$iterm getNet] getName] [sta::time_sta_ui [dict get $corners $corner]]
    }
    set leaves {}
    dict for {name values} $times {
        dict set leaves $name [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
    }
    return $leaves
}

proc leaf_range {leaves} {
    set means {}
    foreach entry [dict values $leaves] {
        lappend means [lindex $entry 0]
    }
    return [list [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# Delay the early leaves of clk towards the late ones
# The builder leaves the strips' leaves about 100 ps apart, the latest in the south strip behind a long-wire buffer.
# Port registers must stay within 50 ps of the mean, and the early ones pulled hold buffers into every input port,
# so an early leaf buffer gets delay buffers in front of its input until it is within one step of a target 30 ps
# under the latest leaf, at both corners.
estimate_parasitics -placement
set balance_buffers 0
set targets {}
foreach corner {slow fast} step {15.0 9.0} {
    lassign [leaf_range [leaf_arrivals $corner]] earliest latest
    dict set targets $corner [list [expr {$latest - 30.0 * $step / 15.0}] $step]
    puts [format "cts: clk leaves from %.1f to %.1f ps at the %s corner before balancing" $earliest $latest $corner]
}
for {set round 0} {$round < 12} {incr round} {
    set slow_leaves [leaf_arrivals slow]
    set fast_leaves [leaf_arrivals fast]
    set added 0
    dict for {name entry} $slow_leaves {
        lassign $entry slow_mean registers
        lassign [dict get $targets slow] slow_target slow_step
        lassign [dict get $targets fast] fast_target fast_step
        if {$slow_mean >= $slow_target - $slow_step} continue
        if {![dict exists $fast_leaves $name] || [lindex [dict get $fast_leaves $name] 0] >= $fast_target - $fast_step} continue

        # Only a net that clocks registers alone, besides the builder's dummy loads, is a leaf, since delay in front of
        # any other net reaches later leaves too
        set driver ""
        set loads 0
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {![string match clkload* [[$iterm getInst] getName]]} {
                incr loads
            }
        }
        if {$loads != $registers || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue

        # Insert the delay buffer between the leaf buffer and its parent net
        set input [$driver findITerm A]
        set parent [$input getNet]
        set step_net [add_clock_net clk_balance_net_$balance_buffers]
        $input disconnect
        $input connect $step_net
        lassign [$driver getLocation] x y
        add_clock_buffer clk_balance_$balance_buffers $::env(TILE_CLOCK_DELAY_BUFFER) $x $y $parent $step_net
        incr balance_buffers
        incr added
    }
    estimate_parasitics -placement
    if {$added == 0} break
}
foreach corner {slow fast} {
    lassign [leaf_range [leaf_arrivals $corner]] earliest latest
    puts [format "cts: clk leaves from %.1f to %.1f ps at the %s corner after %d delay buffers" $earliest $latest $corner $balance_buffers]
}

# Pad the register tree at its root while the tile registers, at the tile pin plus the insertion delay, come after the mean of
# the top's registers at the slow corner
# The routed tile's own tree takes about 290 ps, more than the top's register tree, and even the shortest branch up the
# spine reaches the tile pins at about 265 ps, so the top's registers are the ones to move.
estimate_parasitics -placement
set register_loads {}
foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne "clk_tile_delay_0"} {
        lappend register_loads $iterm
    }
}
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]
set root_y [expr {max([$clock_pin_box yMin], [um 1.0])}]
set root_delays 0
while {1} {
    set register_mean [mean_clock_arrival clk slow]
    set target [expr {$register_mean - [dict get $insertion slow] + $::env(TILE_CLOCK_SHIFT_PS)}]
    set arrival [tile_arrival slow]
    if {$arrival <= $target + 10.0 || $root_delays >= 40} {
        break
    }
    set step_net [add_clock_net clk_register_delay_$root_delays]
    set input [expr {$root_delays == 0 ? $port_net : [$block findNet clk_register_delay_[expr {$root_delays - 1}]]}]
    foreach iterm $register_loads {
        $iterm disconnect
        $iterm connect $step_net
    }
    add_clock_buffer clk_register_delay_$root_delays $::env(CTS_ROOT_BUFFER) $root_x $root_y $input $step_net
    incr root_delays
    estimate_parasitics -placement
}
puts [format "cts: %d delay buffers at the register tree's root, register mean %.1f ps, tile pins %.1f ps, target %.1f ps" \
    $root_delays $register_mean $arrival $target]

# Pad the branch at its foot until the tile registers meet the mean of the top's registers at the slow corner
# A nonzero shift moves the tiles later than that on purpose, which the group broadcast gains and the tile outputs lose
set delays 1
while {1} {
    set arrival [tile_arrival slow]
    puts [format "cts: tile pins at %.1f ps, target %.1f ps (register mean %.1f ps) with %d delay buffers" $arrival $target $register_mean $delays]
    if {$arrival >= $target - 10.0 || $delays >= 40} {
        break
    }
    set last [$block findInst clk_tile_delay_[expr {$delays - 1}]]
    set step_net [add_clock_net clk_tile_delay_$delays]
    set previous_input [[$last findITerm A] getNet]
    [$last findITerm A] disconnect
    [$last findITerm A] connect $step_net
    add_clock_buffer clk_tile_delay_$delays $::env(TILE_CLOCK_DELAY_BUFFER) $spine_x [um [expr {$spine_y0 + 0.5}]] $previous_input $step_net
    incr delays
    estimate_parasitics -placement
}
if {$arrival < $target - 10.0} {
    error [format "cts: tile pins still %.1f ps early after %d delay buffers" [expr {$target - $arrival}] $delays]
}

# Legalize the tree
detailed_placement -max_displacement {120 60}
check_placement -verbose
estimate_parasitics -placement

# Report the trees at both corners
proc report_trees {label} {
    foreach corner {slow fast} {
        set line [format "cts: %s, %s corner:" $label $corner]
        foreach clock_name {clk cfg_clk} {
            append line [format " %s register mean %.1f ps," $clock_name [mean_clock_arrival $clock_name $corner]]
        }
        append line [format " tile pins %.1f ps" [tile_arrival $corner]]
        puts $line

        # Spread of the register clock pins alone, since the skew reports below count the tile pins too
        set arrivals {}
        dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
            if {[dict exists $corners $corner]} {
                lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
            }
        }
        set arrivals [lsort -real $arrivals]
        puts [format "cts: %s, %s corner: clk registers from %.1f to %.1f ps, a spread of %.1f ps" $label $corner \
            [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
    report_clock_skew -setup -scenes slow -digits 1
    report_clock_skew -hold -scenes fast -digits 1
    report_clock_latency -scenes slow -digits 1
    report_clock_latency -scenes fast -digits 1
}
report_trees "after the tree"

# Source the constraints again, so that the port budgets count from the legalized tree
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner, then hold at the fast corner
repair_timing -setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS_PCT) -max_passes $::env(REPAIR_PASSES)
# Repair hold within a fifth of the cells in buffers, and report what is left rather than stop
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20} message]} {
    puts "cts: hold repair stopped: $message"
}
detailed_placement -max_displacement {120 60}
check_placement -verbose
estimate_parasitics -placement
report_trees "after repair"

# Report the timing of the tree stage
file mkdir $build_dir/reports
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded > $build_dir/reports/4_cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded > $build_dir/reports/4_cts_hold.txt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps over both corners" $setup_wns $setup_tns $hold_wns]

# Count the clock buffers and every cell
set cells 0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match clkbuf* [$inst getName]] || [string match clk_tile_* [$inst getName]] || [string match clk_register_* [$inst getName]] || [string match clk_balance_* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
        incr clock_buffers
    }
}
puts "cts: $cells cells, $clock_buffers of them clock and delay buffers"

write_db $build_dir/4_cts.odb
puts "cts: wrote $build_dir/4_cts.odb"
