# Floorplan and scan rule check

set script_dir [file dirname [file normalize [info script]]]
set root [file dirname $script_dir]
set failures 0
set rules 0
set start_ms [clock milliseconds]

proc say {text} {
    puts "check: $text"
    flush stdout
}

# Print one rule with its measured value and count a failure
proc rule {name measured passed} {
    global failures rules
    incr rules
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} {
        incr failures
    }
    puts [format "rule: %-44s %-60s %s" $name $measured $verdict]
    flush stdout
}

proc read_text {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Read a file of the flow, relative to the repository
proc flow_text {path} {
    return [read_text [file join $::root $path]]
}

# Take one value from a flow file, and stop when the pattern finds none
proc setting {path pattern} {
    if {![regexp -line -- $pattern [flow_text $path] -> value]} {
        error "no setting matching {$pattern} in $path"
    }
    return $value
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc layer_level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        error "layer $name is not a routing layer"
    }
    return [$layer getRoutingLevel]
}

# Name the die edges that a shape touches
proc touched_edges {box} {
    global die
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    return $edges
}

proc port_base {name} {
    regsub {\[[0-9]+\]$} $name {} base
    return $base
}

proc port_bit {name} {
    if {![regexp {\[([0-9]+)\]$} $name -> bit]} {
        return 0
    }
    return $bit
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# List the signal ports with their pin shapes, and count ports without one
proc signal_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes $box
            }
        }
        dict set ports [$bterm getName] $shapes
    }
    return $ports
}

# Check that every shape of the ports matching a pattern list touches only one given edge
proc edge_rule {label ports patterns edge} {
    set count 0
    set wrong {}
    dict for {name shapes} $ports {
        if {![matches_any [port_base $name] $patterns]} continue
        incr count
        foreach box $shapes {
            if {[touched_edges $box] ne [list $edge]} {
                lappend wrong "$name [touched_edges $box]"
                break
            }
        }
    }
    set measured "[expr {$count - [llength $wrong]}] of $count on the $edge edge"
    if {[llength $wrong] > 0} {
        append measured ", first off: [lindex $wrong 0]"
    }
    rule $label $measured [expr {$count > 0 && [llength $wrong] == 0}]
}

# Collect the highest layer of the routing settings that the flow holds
proc routing_settings {level extra} {
    set found $extra
    set config flow/$level/config.mk
    if {[regexp -line {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} [flow_text $config] -> layer]} {
        lappend found [list "$config MAX_ROUTING_LAYER" $layer]
    } else {
        say "$config sets no MAX_ROUTING_LAYER"
    }
    foreach path [lsort [glob -nocomplain -directory [file join $::root flow $level] *.tcl]] {
        set relative flow/$level/[file tail $path]
        set text [flow_text $relative]
        foreach {-> low high} [regexp -all -inline -- {set_routing_layers[^\n]*-signal\s+(\w+)-(\w+)} $text] {
            # A range that ends on a layer given no capacity routes only up to the layer below
            if {[regexp {^M(\d+)$} $high -> number] && \
                [regexp -line "^\\s*set_global_routing_layer_adjustment\\s+$high\\s+1(\\.0*)?\\s*$" $text]} {
                say "routing setting $relative set_routing_layers ends on $high at no capacity"
                set high M[expr {$number - 1}]
            }
            lappend found [list "$relative set_routing_layers" $high]
        }
        foreach {-> horizontal vertical} [regexp -all -inline -- {place_pins[^\n]*-hor_layers\s+(\w+)\s+-ver_layers\s+(\w+)} $text] {
            lappend found [list "$relative place_pins" $horizontal] [list "$relative place_pins" $vertical]
        }
    }
    set limits_file signoff/$level.limits.toml
    if {[file readable [file join $::root $limits_file]]} {
        lappend found [list "$limits_file top_layer" [setting $limits_file {^\s*top_layer\s*=\s*"(\w+)"}]]
    }
    return $found
}

proc layer_rule {label found limit} {
    set highest ""
    set sources {}
    foreach item $found {
        lassign $item source layer
        lappend sources "$layer"
        if {$highest eq "" || [layer_level $layer] > [layer_level $highest]} {
            set highest $layer
        }
    }
    if {$highest eq ""} {
        rule $label "no routing layer setting found" 0
        return
    }
    rule $label "[llength $found] settings, highest $highest ([join [lsort -unique $sources] {, }])" \
        [expr {[layer_level $highest] <= [layer_level $limit]}]
    foreach item $found {
        say "routing setting [lindex $item 0] = [lindex $item 1]"
    }
}

# Report the highest layer of the signal pins and of any wiring in the database
proc database_layer_rules {limit} {
    set block [ord::get_db_block]
    set pin_level 0
    set pin_layer none
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level > $pin_level} {
                    set pin_level $level
                    set pin_layer [[$box getTechLayer] getName]
                }
            }
        }
    }
    rule "signal pin layers up to $limit" "highest $pin_layer" [expr {$pin_level > 0 && $pin_level <= [layer_level $limit]}]

    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    rule "signal wiring up to $limit" "$routed routed signal nets" [expr {$routed == 0}]
    if {$routed > 0} {
        say "routed signal nets are present and their layers are not measured by this check"
    }
}

proc tap_master {master} {
    return [expr {[string match TAPCELL* [$master getName]] || [string match *WELLTAP* [$master getType]]
        || [string match ENDCAP* [$master getType]]}]
}

# Sum the areas of the cells and of the taps and end caps of a block
proc cell_areas {block} {
    set cell_area 0.0
    set tap_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[tap_master $master]} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    return [list $cell_area $tap_area $cells]
}

# Slot tile rules
proc check_tile {} {
    global block dbu die limits
    set limit [dict get $limits cfu_tile]

    # Read the floorplan settings
    set floorplan flow/cfu_tile/floorplan.tcl
    set utilization_setting [setting $floorplan {^set utilization ([0-9.]+)$}]
    regexp -line {^set aspect \[expr \{([0-9.]+) / ([0-9.]+)\}\]$} [flow_text $floorplan] -> aspect_height aspect_width
    if {![info exists aspect_width]} {
        error "no aspect setting in $floorplan"
    }
    set grid [setting $floorplan {^set grid ([0-9.]+)$}]
    set margin_x [setting $floorplan {^set margin_x ([0-9.]+)$}]
    set margin_y [setting $floorplan {^set margin_y ([0-9.]+)$}]
    set row_height [setting $floorplan {^set row_height ([0-9.]+)$}]
    say "floorplan settings: utilization $utilization_setting, aspect $aspect_height by $aspect_width, grid $grid um, margins $margin_x and $margin_y um, row $row_height um"

    # Measure the utilization of the floorplan database the way the floorplan sizes the core, taps and end caps left out
    set default_floorplan [file join [file dirname $::env(CHECK_ODB)] 2_floorplan.odb]
    set floorplan_path [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : $default_floorplan}]
    if {![file readable $floorplan_path]} {
        error "cannot read the floorplan database $floorplan_path"
    }
    say "measuring utilization in $floorplan_path"
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_path
    set floorplan_block [[$floorplan_db getChip] getBlock]
    lassign [cell_areas $floorplan_block] cell_area tap_area cells
    set core [$floorplan_block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set target [dict get $limit utilization_pct]
    set tolerance [dict get $limit utilization_tolerance_pct]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    rule "flow utilization setting" [format "%.1f%% against %.1f%%" [expr {100.0 * $utilization_setting}] $target] \
        [expr {abs(100.0 * $utilization_setting - $target) < 0.01}]
    rule [format "floorplan utilization %.0f%% +- %.0f, taps excluded" $target $tolerance] \
        [format "%.2f%% (%d cells, %.1f of %.1f um2)" $utilization $cells [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]] \
        [expr {$cells > 0 && abs($utilization - $target) <= $tolerance}]
    say [format "floorplan utilization with taps and end caps %.2f%%" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
    lassign [cell_areas $block] placed_area placed_taps placed_cells
    say [format "placed utilization %.2f%% (%d cells), %.2f%% with taps and end caps" [expr {100.0 * $placed_area / $core_area}] \
        $placed_cells [expr {100.0 * ($placed_area + $placed_taps) / $core_area}]]
    set floorplan_die [$floorplan_block getDieArea]
    if {[$floorplan_die dx] != [$die dx] || [$floorplan_die dy] != [$die dy]} {
        error "$floorplan_path has another outline than $::env(CHECK_ODB)"
    }
    odb::dbDatabase_destroy $floorplan_db

    # Compare the outline with the derivation of the floorplan
    set core [$block getCoreArea]
    set aspect [expr {double($aspect_height) / $aspect_width}]
    set core_aspect [expr {double([$core dy]) / [$core dx]}]
    set deviation [expr {100.0 * abs($core_aspect - $aspect) / $aspect}]
    rule "core aspect height over width" [format "%.4f against %.4f, off by %.2f%%" $core_aspect $aspect $deviation] \
        [expr {$deviation <= [dict get $limit aspect_tolerance_pct]}]

    # Derive the outline again from the floorplan's cell area
    set derived_core [expr {$cell_area / $dbu / $dbu / $utilization_setting}]
    set derived_rows [expr {int(ceil(sqrt($derived_core * $aspect) / $row_height))}]
    set derived_height [expr {$derived_rows * $row_height}]
    set derived_width [expr {$grid * ceil(($derived_core / $derived_height + 2 * $margin_x) / $grid)}]
    set derived_height [expr {$derived_height + 2 * $margin_y}]

    # Follow an outline given to the floorplan by the top instead
    if {[info exists ::env(TILE_DIE)] && $::env(TILE_DIE) ne ""} {
        lassign $::env(TILE_DIE) derived_width given_height
        set derived_height [expr {$row_height * floor(($given_height - 2 * $margin_y) / $row_height) + 2 * $margin_y}]
        say "outline given by TILE_DIE $::env(TILE_DIE)"
    }
    rule "outline as derived from the cell area" \
        [format "%.3f x %.3f um against %.3f x %.3f um derived" [um [$die dx]] [um [$die dy]] $derived_width $derived_height] \
        [expr {round($derived_width * $dbu) == [$die dx] && round($derived_height * $dbu) == [$die dy]}]

    set grid_dbu [expr {round($grid * $dbu)}]
    set row_dbu [expr {round($row_height * $dbu)}]
    set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
        [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
    set expected_margins [list [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}] \
        [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]]
    set rows [llength [$block getRows]]
    set on_grid [expr {[$die dx] % $grid_dbu == 0 && [$core dy] % $row_dbu == 0 && $margins eq $expected_margins
        && $rows == [$core dy] / $row_dbu}]
    rule "outline on the flow's grid and margins" \
        [format "die %.3f x %.3f um, %d rows, margins %s nm" [um [$die dx]] [um [$die dy]] $rows [join $margins /]] $on_grid

    # Compare the outline with the abstract that the top places
    set lef_path [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : [file join $::root build/cfu_tile/cfu_tile.lef]}]
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read_text $lef_path] -> lef_width lef_height]} {
        error "no SIZE in $lef_path"
    }
    rule "outline matches the tile abstract" [format "%.3f x %.3f um in %s" $lef_width $lef_height $lef_path] \
        [expr {round($lef_width * $dbu) == [$die dx] && round($lef_height * $dbu) == [$die dy]}]

    # Read the pin plan
    say "checking pins"
    set pins_script flow/cfu_tile/pins.tcl
    set corridor_bits [setting $pins_script {^set corridor_bits ([0-9]+)$}]
    set corridor_width [expr {round([setting $pins_script {^set corridor_width \[expr \{([0-9.]+) \* \$dbu\}\]$}] * $dbu)}]
    set ports [signal_ports]
    set bare {}
    dict for {name shapes} $ports {
        if {[llength $shapes] == 0} {
            lappend bare $name
        }
    }
    rule "every signal port has a pin shape" "[expr {[dict size $ports] - [llength $bare]}] of [dict size $ports]" \
        [expr {[dict size $ports] > 0 && [llength $bare] == 0}]

    # Hold the level networks to the inner edge or the corridor, as the plan splits them
    set network_count 0
    set edge_count 0
    set corridor_count 0
    set misplaced {}
    set off_plan {}
    dict for {name shapes} $ports {
        set base [port_base $name]
        if {$base ni [dict get $limit network_ports]} continue
        incr network_count
        set bit [expr {[port_bit $name] % 33}]
        foreach box $shapes {
            set edges [touched_edges $box]
            set layer [[$box getTechLayer] getName]
            if {$edges eq {west}} {
                incr edge_count
                set place edge
            } elseif {$edges eq {} && $layer eq "M6" && [$box xMax] <= [$die xMin] + $corridor_width} {
                incr corridor_count
                set place corridor
            } else {
                lappend misplaced "$name $layer [format %.3f [um [$box xMin]]] [format %.3f [um [$box yMin]]]"
                continue
            }
            if {($bit < $corridor_bits) != ($place eq "corridor")} {
                lappend off_plan "$name in the $place"
            }
        }
    }
    set measured "$network_count ports, $edge_count inner edge, $corridor_count corridor M6"
    if {[llength $misplaced] > 0} {
        append measured ", [llength $misplaced] elsewhere, first [lindex $misplaced 0]"
    }
    rule "n*_in/n*_out on inner edge or corridor M6" $measured [expr {$network_count > 0 && [llength $misplaced] == 0}]
    rule "n* bits $corridor_bits and up on edge, below in corridor" \
        "[llength $off_plan] off the plan[expr {[llength $off_plan] ? ", first [lindex $off_plan 0]" : ""}]" \
        [expr {$network_count > 0 && [llength $off_plan] == 0}]

    # Hold the other ports to their edges
    edge_rule "grp/slot/restore/fold/flush/out on north" $ports [dict get $limit facing_ports] north
    edge_rule "clk on the inner (west) edge" $ports [dict get $limit inner_ports] west
    edge_rule "scan, scan_enable, rst_n on north (pin plan)" $ports [dict get $limit planned_facing_ports] north
    set known [concat [dict get $limit network_ports] [dict get $limit facing_ports] [dict get $limit inner_ports] \
        [dict get $limit planned_facing_ports]]
    set unplanned {}
    set stray {}
    dict for {name shapes} $ports {
        if {![matches_any [port_base $name] $known]} {
            lappend unplanned $name
        }
        foreach box $shapes {
            set edges [touched_edges $box]
            if {"east" in $edges || "south" in $edges} {
                lappend stray "$name $edges"
            }
        }
    }
    rule "no port outside the pin plan" "[llength $unplanned] unplanned [lrange $unplanned 0 2]" [expr {[llength $unplanned] == 0}]
    rule "no signal pin on the east or south edge" "[llength $stray] shapes [lrange $stray 0 1]" [expr {[llength $stray] == 0}]

    # Check layers of pins, supplies and settings
    say "checking layers"
    database_layer_rules [dict get $limit top_signal_layer]
    set supply_layer [dict get $limit supply_pin_layer]
    set supply {}
    foreach net_name {VDD VSS} {
        set bterm [$block findBTerm $net_name]
        set on_layer 0
        set other 0
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $supply_layer} {
                        incr on_layer
                    } else {
                        incr other
                    }
                }
            }
        }
        dict set supply $net_name [list $on_layer $other]
    }
    set supply_ok 1
    set measured {}
    dict for {net_name counts} $supply {
        lassign $counts on_layer other
        lappend measured "$net_name $on_layer on $supply_layer, $other other"
        if {$on_layer == 0 || $other > 0} {
            set supply_ok 0
        }
    }
    rule "supply pins on $supply_layer" [join $measured {; }] $supply_ok
    set lef_layers [setting scripts/tile_lef_obs.py {^ROUTING_LAYERS = \[(.*)\]$}]
    set owned [lindex [regexp -all -inline {"(\w+)"} $lef_layers] end]
    layer_rule "routing settings up to [dict get $limit top_signal_layer]" \
        [routing_settings cfu_tile [list [list "scripts/tile_lef_obs.py ROUTING_LAYERS" $owned]]] \
        [dict get $limit top_signal_layer]

    # Find the flops and the scan types that the swap uses
    say "checking scan"
    set swap flow/cfu_tile/scan_swap.tcl
    set scan_family [setting $swap {findMaster (SDF[A-Z]+)x\$\{drive\}}]

    # Accept every drive of the scan family, since timing repair resizes the swapped flops
    set scan_pattern "^${scan_family}x\[0-9\]+_ASAP7_75t_\[A-Z\]+\$"
    set flops {}
    set plain {}
    set gates 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            incr gates
        }
        if {![regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master_name]} continue
        if {[regexp $scan_pattern $master_name]} {
            lappend flops $inst
        } else {
            lappend plain "[$inst getName] ($master_name)"
        }
    }
    set total [expr {[llength $flops] + [llength $plain]}]
    rule "every flop is a scan flop $scan_family" \
        "[llength $plain] plain of $total[expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]" \
        [expr {[llength $flops] > 0 && [llength $plain] == 0}]
    say "$gates integrated clock gates, not counted as flops"

    # Trace each chain from its input port to its output port
    set chain_setting [setting flow/cfu_tile/scan_stitch.tcl {for \{set chain 0\} \{\$chain < ([0-9]+)\}}]
    set chain_count [dict get $limit scan_chains]
    rule "flow stitches $chain_count chains" "$chain_setting in scan_stitch" [expr {$chain_setting == $chain_count}]
    set inputs {}
    set outputs {}
    dict for {name shapes} $ports {
        if {[port_base $name] eq "scan_in"} { lappend inputs $name }
        if {[port_base $name] eq "scan_out"} { lappend outputs $name }
    }
    rule "exactly $chain_count scan_in and scan_out ports" "[llength $inputs] in, [llength $outputs] out" \
        [expr {[llength $inputs] == $chain_count && [llength $outputs] == $chain_count}]
    set member_of {}
    set duplicates 0
    set chain_members {}
    set broken {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [trace_chain $chain $scan_pattern] members problem
        if {$problem ne ""} {
            lappend broken "chain $chain: $problem"
        }
        foreach inst $members {
            if {[dict exists $member_of [$inst getName]]} {
                incr duplicates
            }
            dict set member_of [$inst getName] $chain
        }
        lappend chain_members $members
        say "chain $chain: [llength $members] flops traced[expr {$problem eq "" ? " to scan_out\[$chain\]" : ", $problem"}]"
    }
    set lengths {}
    foreach members $chain_members {
        lappend lengths [llength $members]
    }
    rule "chains reach scan_out from scan_in" \
        "[expr {$chain_count - [llength $broken]}] of $chain_count whole[expr {[llength $broken] ? ", [lindex $broken 0]" : ""}]" \
        [expr {[llength $broken] == 0}]
    set missing [expr {$total - [dict size $member_of]}]
    rule "chains cover every flop once" \
        "lengths [join $lengths +], $total flops, $missing missing, $duplicates repeated" \
        [expr {$total > 0 && $missing == 0 && $duplicates == 0}]

    # Check each chain flop is clocked from the scan clock
    set clock_name [dict get $limit scan_clock]
    set clock_nets [port_fanout $clock_name]
    set off_clock {}
    set counted 0
    foreach members $chain_members {
        foreach inst $members {
            incr counted
            set clock_net [[$inst findITerm CLK] getNet]
            if {$clock_net eq "NULL" || ![dict exists $clock_nets [$clock_net getName]]} {
                lappend off_clock [$inst getName]
            }
        }
    }
    rule "chain flops clocked by $clock_name" \
        "[expr {$counted - [llength $off_clock]}] of $counted, clock tree of [dict size $clock_nets] nets" \
        [expr {$counted > 0 && [llength $off_clock] == 0}]

    # Check each clock gate opens in shift
    set enable_nets [port_fanout scan_enable 0]
    set closed {}
    set gate_count 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr gate_count
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
            lappend closed [$inst getName]
        }
    }
    rule "clock gates test-enabled by scan_enable" \
        "[expr {$gate_count - [llength $closed]}] of $gate_count[expr {[llength $closed] ? ", first off [lindex $closed 0]" : ""}]" \
        [expr {[llength $closed] == 0}]
}

proc is_repeater {master_name} {
    return [regexp {^(BUF|INV|HB)[x0-9]} $master_name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Find the scan inputs and output ports that a net reaches through buffers and inverters
proc scan_sinks {net scan_pattern} {
    set sinks {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp $scan_pattern $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks [list flop $inst]
            } elseif {[is_repeater $master_name]} {
                lappend pending [output_net $inst]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [port_base [$bterm getName]] eq "scan_out"} {
                lappend sinks [list port [$bterm getName]]
            }
        }
    }
    return $sinks
}

proc trace_chain {chain scan_pattern} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return [list {} "scan_in\[$chain\] is missing or unconnected"]
    }
    set net [$input getNet]
    set members {}
    set visited {}
    while {1} {
        set flops {}
        set outputs {}
        foreach sink [scan_sinks $net $scan_pattern] {
            lassign $sink kind object
            if {$kind eq "flop"} {
                lappend flops $object
            } else {
                lappend outputs $object
            }
        }
        if {[llength $flops] == 0 && $outputs eq [list "scan_out\[$chain\]"]} {
            return [list $members ""]
        }
        if {[llength $flops] != 1 || [llength $outputs] > 0} {
            set where [expr {[llength $members] ? "after [[lindex $members end] getName]" : "at the input"}]
            return [list $members "[llength $flops] scan inputs and outputs {$outputs} $where"]
        }
        set inst [lindex $flops 0]
        if {[dict exists $visited [$inst getName]]} {
            return [list $members "loop at [$inst getName]"]
        }
        dict set visited [$inst getName] 1
        lappend members $inst
        set net [output_net $inst]
        if {$net eq "NULL"} {
            return [list $members "[$inst getName] drives nothing"]
        }
    }
}

# Collect the nets that a port reaches through repeaters, and through clock gates when asked
proc port_fanout {port {through_gates 1}} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no connected port $port"
    }
    set nets {}
    set pending [list [$bterm getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[is_repeater $master_name]} {
                lappend pending [output_net $inst]
            } elseif {$through_gates && [string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $nets
}

# Top-level rules
proc check_top {} {
    global block dbu die limits
    set limit [dict get $limits kanyemba_cfu]

    # Find the tiles and sort them into columns and rows
    say "checking tiles"
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "cfu_tile"} {
            dict set tiles [$inst getName] $inst
        }
    }
    set expected {}
    for {set slot 0} {$slot < [dict get $limit tile_count]} {incr slot} {
        lappend expected u_tile_$slot
    }
    rule "tiles u_tile_0 to u_tile_[expr {[dict get $limit tile_count] - 1}]" "[dict size $tiles] found: [lsort [dict keys $tiles]]" \
        [expr {[lsort [dict keys $tiles]] eq $expected}]
    if {[dict size $tiles] == 0} {
        error "no tile in the database"
    }
    set statuses {}
    set outside {}
    set row_bottoms {}
    dict for {name inst} $tiles {
        dict lappend statuses [$inst getPlacementStatus] $name
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend outside $name
        }
        lappend row_bottoms [$box yMin]
    }
    set fixed [expr {[dict keys $statuses] in {FIXED LOCKED} || [lsort [dict keys $statuses]] eq {FIXED LOCKED}}]
    set measured {}
    dict for {status names} $statuses {
        lappend measured "[llength $names] $status"
    }
    rule "tiles placed FIXED" [join $measured {, }] $fixed
    rule "tiles inside the die" "[expr {[dict size $tiles] - [llength $outside]}] of [dict size $tiles] inside" [expr {[llength $outside] == 0}]

    # Check each orientation against its column and its place in the row pair
    set row_bottoms [lsort -integer -unique $row_bottoms]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set orientations [dict get $limit orientations]
    set wrong {}
    set columns {west {} east {}}
    set rows {}
    dict for {name inst} $tiles {
        set box [$inst getBBox]
        set column [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
        set row [lsearch -exact $row_bottoms [$box yMin]]
        dict lappend columns $column $inst
        dict lappend rows $row $inst
        set want [lindex [dict get $orientations $column] [expr {$row % 2}]]
        if {[$inst getOrient] ne $want} {
            lappend wrong "$name [$inst getOrient] in the $column column row $row, plan $want"
        }
    }
    set flow_orientations [setting flow/kanyemba_cfu/floorplan.tcl {^set orientations (\{.*\})$}]
    say "floorplan orientations by row, west then east: $flow_orientations"
    rule "tile orientations (east N/FS, west FN/S)" \
        "[expr {[dict size $tiles] - [llength $wrong]}] of [dict size $tiles] in [llength $row_bottoms] rows[expr {[llength $wrong] ? ", [lindex $wrong 0]" : ""}]" \
        [expr {[llength $wrong] == 0 && [llength $row_bottoms] == 4}]

    # Measure the spine and the gaps from the placed boxes
    say "measuring channels"
    set channel_limit [expr {round([dict get $limit channel_um] * $dbu)}]
    set west_right {}
    set east_left {}
    foreach inst [dict get $columns west] { lappend west_right [[$inst getBBox] xMax] }
    foreach inst [dict get $columns east] { lappend east_left [[$inst getBBox] xMin] }
    if {[llength $west_right] == 0 || [llength $east_left] == 0} {
        error "a tile column is empty"
    }
    set spine [expr {[tcl::mathfunc::min {*}$east_left] - [tcl::mathfunc::max {*}$west_right]}]
    rule "spine at most [dict get $limit channel_um] um" [format "%.3f um" [um $spine]] \
        [expr {$spine > 0 && $spine <= $channel_limit}]
    set spine_setting [setting flow/kanyemba_cfu/rules.mk {^SPINE_UM \?= ([0-9.]+)$}]
    set gap_setting [setting flow/kanyemba_cfu/rules.mk {^GAP_UM \?= ([0-9.]+)$}]
    say "flow settings SPINE_UM $spine_setting, GAP_UM $gap_setting"
    set row_tops {}
    set row_lows {}
    foreach row [lsort -integer [dict keys $rows]] {
        set tops {}
        set lows {}
        foreach inst [dict get $rows $row] {
            lappend tops [[$inst getBBox] yMax]
            lappend lows [[$inst getBBox] yMin]
        }
        lappend row_tops [tcl::mathfunc::max {*}$tops]
        lappend row_lows [tcl::mathfunc::min {*}$lows]
    }
    for {set lower 0} {$lower + 1 < [llength $row_tops]} {incr lower} {
        set width [expr {[lindex $row_lows [expr {$lower + 1}]] - [lindex $row_tops $lower]}]
        if {$lower % 2 == 0} {
            rule "gap between rows $lower and [expr {$lower + 1}] at most [dict get $limit channel_um] um" \
                [format "%.3f um" [um $width]] [expr {$width > 0 && $width <= $channel_limit}]
        } else {
            rule "rows $lower and [expr {$lower + 1}] (south edges) at most [dict get $limit channel_um] um" \
                [format "%.3f um apart" [um $width]] [expr {$width >= 0 && $width <= $channel_limit}]
        }
    }
    set strips [list \
        west [expr {[tcl::mathfunc::min {*}[lmap inst [dict get $columns west] {[$inst getBBox] xMin}]] - [$die xMin]}] \
        east [expr {[$die xMax] - [tcl::mathfunc::max {*}[lmap inst [dict get $columns east] {[$inst getBBox] xMax}]]}] \
        south [expr {[lindex $row_lows 0] - [$die yMin]}] \
        north [expr {[$die yMax] - [lindex $row_tops end]}]]
    set measured {}
    foreach {name width} $strips {
        lappend measured [format "%s %.3f" $name [um $width]]
    }
    say "strips between the die edge and the tiles, um: [join $measured {, }]"

    # Hold the ports to their sides
    say "checking pins"
    set ports [signal_ports]
    edge_rule "map_* on the west edge" $ports [dict get $limit west_ports] west
    edge_rule "dsp_* on the east edge" $ports [dict get $limit east_ports] east
    edge_rule "rob/csr/clocks/resets/test/scan on south" $ports [dict get $limit south_ports] south
    set known [concat [dict get $limit west_ports] [dict get $limit east_ports] [dict get $limit south_ports]]
    set unplanned {}
    set north {}
    set bare 0
    dict for {name shapes} $ports {
        if {![matches_any [port_base $name] $known]} {
            lappend unplanned $name
        }
        if {[llength $shapes] == 0} {
            incr bare
        }
        foreach box $shapes {
            if {"north" in [touched_edges $box]} {
                lappend north $name
            }
        }
    }
    rule "every signal port has a pin shape" "[expr {[dict size $ports] - $bare}] of [dict size $ports]" \
        [expr {[dict size $ports] > 0 && $bare == 0}]
    rule "no port outside the side plan" "[llength $unplanned] unplanned [lrange $unplanned 0 2]" [expr {[llength $unplanned] == 0}]
    rule "no pin on the north edge" "[llength $north] [lrange $north 0 2]" [expr {[llength $north] == 0}]

    # Check layers
    say "checking layers"
    database_layer_rules [dict get $limit top_signal_layer]
    layer_rule "routing settings up to [dict get $limit top_signal_layer]" [routing_settings kanyemba_cfu {}] \
        [dict get $limit top_signal_layer]

    # Check the keep-outs: rows clear of the tiles, and only repeaters and taps in the spine
    say "checking keep-outs"
    set halo [expr {round([setting flow/kanyemba_cfu/taps.tcl {-halo_width_x ([0-9.]+)}] * $dbu)}]
    set spine_low [tcl::mathfunc::max {*}[lmap inst [dict get $columns west] {[$inst getBBox] xMax}]]
    set spine_high [tcl::mathfunc::min {*}[lmap inst [dict get $columns east] {[$inst getBBox] xMin}]]
    set spine_bottom [tcl::mathfunc::min {*}[lmap inst [dict values $tiles] {[$inst getBBox] yMin}]]
    set spine_top [tcl::mathfunc::max {*}[lmap inst [dict values $tiles] {[$inst getBBox] yMax}]]
    set near_tile 0
    set row_count 0
    foreach row [$block getRows] {
        incr row_count
        set box [$row getBBox]
        dict for {name inst} $tiles {
            set tile_box [$inst getBBox]
            if {[$box xMin] < [$tile_box xMax] + $halo && [$box xMax] > [$tile_box xMin] - $halo
                && [$box yMin] < [$tile_box yMax] + $halo && [$box yMax] > [$tile_box yMin] - $halo} {
                incr near_tile
                break
            }
        }
    }
    rule [format "rows clear of tiles by the %.1f um tap halo" [um $halo]] "$near_tile of $row_count rows inside a halo" \
        [expr {$row_count > 0 && $near_tile == 0}]
    set on_tile 0
    set in_spine 0
    set spine_logic 0
    set first_logic {}
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        incr cells
        set box [$inst getBBox]
        dict for {name tile} $tiles {
            set tile_box [$tile getBBox]
            if {[$box xMin] < [$tile_box xMax] && [$box xMax] > [$tile_box xMin]
                && [$box yMin] < [$tile_box yMax] && [$box yMax] > [$tile_box yMin]} {
                incr on_tile
                break
            }
        }
        if {[$box xMin] >= $spine_low && [$box xMax] <= $spine_high && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
            incr in_spine
            if {![regexp {^(BUF|INV|HB|TAPCELL)} [$master getName]]} {
                incr spine_logic
                if {$first_logic eq {}} {
                    set first_logic "[$inst getName] ([$master getName])"
                }
            }
        }
    }
    rule "no standard cell over a tile" "$on_tile of $cells cells over a tile" \
        [expr {$cells > 0 && $on_tile == 0}]
    rule "spine holds only repeaters and taps" "$spine_logic of $in_spine spine cells are logic $first_logic" \
        [expr {$in_spine > 0 && $spine_logic == 0}]
    set halos 0
    dict for {name inst} $tiles {
        if {[$inst getHalo] ne "NULL"} {
            incr halos
        }
    }
    say "keep-outs found: [llength [$block getBlockages]] placement blockages,\
        [llength [$block getRegions]] regions, $halos tile halos"

    set plain 0
    foreach inst [$block getInsts] {
        if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
            incr plain
        }
    }
    say "top level holds $plain plain flops, no scan rule applies at this level"
}

# Read the level and the database
proc run_checks {} {
    global block dbu die limits root script_dir
    foreach name {CHECK_LEVEL CHECK_ODB} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    set level $::env(CHECK_LEVEL)
    source [file join $script_dir check_floorplan_rules.tcl]
    if {![dict exists $limits $level]} {
        error "no rules for level $level"
    }
    set database $::env(CHECK_ODB)
    if {![file readable $database]} {
        error "cannot read $database"
    }
    say "reading $database for $level"
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$database holds no block"
    }
    if {[$block getName] ne $level} {
        error "$database holds [$block getName], not $level"
    }
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    say [format "die %.3f x %.3f um, %d instances" [um [$die dx]] [um [$die dy]] [llength [$block getInsts]]]
    if {$level eq "cfu_tile"} {
        check_tile
    } else {
        check_top
    }
}

if {[catch {run_checks} message]} {
    rule "check ran to the end" $message 0
}
say [format "%d rules, %d failed, %.1f s" $rules $failures [expr {([clock milliseconds] - $start_ms) / 1000.0}]]
if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
