# Timing repair on the routed sas_former, in rounds that each route the changed cells' nets, extract and time
# again, until setup and hold are met on its own extraction in every mode and corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
source $flow_dir/timing.tcl
source $flow_dir/tiles.tcl
source $flow_dir/distribution.tcl
set out $::env(ECO_DIR)
set_thread_count $threads

foreach corner $signoff_corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
}
read_db $::env(ROUTE_DIR)/route.odb
source $flow_dir/rc.tcl
set ::clock_tree_built 1
time_modes $modes $signoff_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock [join $clock_trunk_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]
set all_scenes [scenes $modes $signoff_corners]

# The scaled copies of the parasitics are written beside the SPEF, so the route stage's is copied here first.
file copy -force $::env(ROUTE_DIR)/route.spef $out/eco.spef
load_parasitics $out/eco.spef $modes $signoff_corners

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc corner_of {scene} {
    return [lindex [split $scene _] end]
}

# Setup misses the target (or the given floor) or hold its corner's margin in some scene
proc unmet {{setup_limit ""}} {
    if {$setup_limit eq ""} {
        set setup_limit $::setup_target
    }
    foreach scene $::all_scenes {
        if {[worst_slack -max -scene $scene] < $setup_limit
                || [worst_slack -min -scene $scene] < [dict get $::hold_margins [corner_of $scene]]} {
            return 1
        }
    }
    return 0
}

proc round_line {round added resized} {
    set setup [tcl::mathfunc::min {*}[lmap scene $::all_scenes {worst_slack -max -scene $scene}]]
    set line [format "ECO round %d: %d cells added, %d resized, setup WNS %.3f ns, hold WNS" $round $added $resized $setup]
    foreach corner $::signoff_corners {
        set hold [tcl::mathfunc::min {*}[lmap scene $::all_scenes {
            if {[corner_of $scene] ne $corner} continue
            worst_slack -min -scene $scene
        }]]
        append line [format " %s %.3f" $corner $hold]
    }
    append line [format ", %d delay cells" [llength [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::hold_cells} continue
        set inst
    }]]]
    return $line
}

# Endpoints that miss hold at their corner's margin, with their setup slack
proc report_conflicts {file} {
    set report [open $file w]
    puts $report [format "# %-60s %-16s %9s %9s" endpoint scene hold setup]
    set count 0
    foreach scene $::all_scenes {
        set margin [dict get $::hold_margins [corner_of $scene]]
        foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $margin] {
            set pin [get_property $path endpoint]
            set setup [get_property [lindex [find_timing_paths -path_delay max -through $pin -scenes $::all_scenes] 0] slack]
            puts $report [format "%-62s %-16s %9.3f %9.3f" [get_full_name $pin] $scene [get_property $path slack] $setup]
            incr count
        }
    }
    close $report
    return $count
}

# Cells and connections before a change
proc snapshot {} {
    set ::masters [dict create]
    foreach inst [$::block getInsts] {
        dict set ::masters [$inst getName] [[$inst getMaster] getName]
    }
    set ::connections [dict create]
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            dict set ::connections [$net getName] [net_pins $net]
        }
    }
}

# Legalizes the new and resized cells alone, routes the nets of changed cells and connections again, and
# extracts. The other cells are locked while the legalizer runs, because it would otherwise shift neighbours
# whose wires are kept. Returns {added resized}, and nothing where nothing changed.
proc commit_changes {label} {
    set changed [dict create]
    set locked {}
    set added 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::masters $name]} {
            dict set changed $name 1
            incr added
        } elseif {[dict get $::masters $name] ne [[$inst getMaster] getName]} {
            dict set changed $name 1
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set touched {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        # A repair that is taken back still leaves the nets that it changed without their wires.
        set reroute [expr {![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net]
                           || ([$net getWire] eq "NULL" && [llength [net_pins $net]] > 1)}]
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [[$iterm getInst] getName]]} {
                set reroute 1
            }
        }
        if {$reroute} {
            lappend touched $net
        }
    }
    if {![dict size $changed] && ![llength $touched]} {
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        global_route -end_incremental
        return {}
    }

    assign_domains
    connect_supplies
    fenced_detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO $label: $added cells added, [expr {[dict size $changed] - $added}] resized, [llength $touched] nets to route again"
    global_route -end_incremental
    check_placement -verbose
    detailed_route -output_drc $::out/eco_drc.rpt \
        -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max -verbose 1

    # Antennas
    check_diodes $::out/eco_drc.rpt
    if {[check_antennas -report_file $::out/antenna.rpt]} {
        repair_antennas $::diode_cell -ratio_margin $::antenna_margin
        check_diodes $::out/eco_drc.rpt
        detailed_route -output_drc $::out/eco_drc.rpt \
            -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max -verbose 1
        check_diodes $::out/eco_drc.rpt
        check_antennas -report_file $::out/antenna.rpt
    }

    # The database is saved before the extraction, which drops the router's patches.
    write_db $::out/eco.odb
    write_def $::out/eco.def
    set ::saved 1
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::out/eco.spef
    load_parasitics $::out/eco.spef $::modes $::signoff_corners
    return [list $added [expr {[dict size $changed] - $added}]]
}

set saved 0

# Clock balance on extracted wires
# The tree stage balances the tiles and the always-on lines on global routes, which price the trunk's wide
# wires apart from extraction by up to 0.1 ns. Each tile is brought to the latest tile, and each line to
# the switched mean, here at slow and at fast together on the route stage's extraction, in up to two rounds.
set tiles [lsort [lmap tile [tiles] {dict get $tile name}]]
set balance [open $out/balance.txt w]
set stage_delays [dict create]
for {set round 1} {$round <= 2} {incr round} {
    set slow [clock_means func_slow 2]
    set fast [clock_means func_fast 2]
    # Each tile's mean without its balance stages, whose delay is measured from the net that feeds them.
    # A tile's stages are priced at their delay as last measured, because the last one drives the gates that
    # hang beside the tap as well, and one that reached a collar gate 460 um away took 0.32 ns at slow, not
    # the 0.12 of a stage that drives the tap alone.
    set natural [dict create]
    foreach tile $tiles {
        set tap [$block findInst clk_tap_$tile]
        set stages [tile_stages $tile]
        set start [input_pin [expr {[llength $stages] ? [lindex $stages end] : $tap}]]
        foreach scene {func_slow func_fast} means [list $slow $fast] {
            set chain [expr {[scene_arrival [input_pin $tap] $scene] - [scene_arrival $start $scene]}]
            dict set natural $tile $scene [expr {[dict get $means $tile] - $chain}]
            if {[llength $stages]} {
                dict set stage_delays $tile $scene [expr {$chain / [llength $stages]}]
            }
        }
    }
    set latest [lindex $tiles 0]
    foreach tile $tiles {
        if {[dict get $natural $tile func_slow] > [dict get $natural $latest func_slow]} {
            set latest $tile
        }
    }
    set changes {}
    foreach tile $tiles {
        set slow_gap [expr {[dict get $natural $latest func_slow] - [dict get $natural $tile func_slow]}]
        set fast_gap [expr {[dict get $natural $latest func_fast] - [dict get $natural $tile func_fast]}]
        set measured {}
        if {[dict exists $stage_delays $tile]} {
            set measured [list [dict get $stage_delays $tile func_slow] [dict get $stage_delays $tile func_fast]]
        }
        set count [expr {[lindex [stage_count $slow_gap $fast_gap 0 $measured] 0] - [llength [tile_stages $tile]]}]
        lappend changes tile $tile $count
        set line [format "Tile %s, round %d: %.3f ns early at slow, %.3f at fast without its stages, %+d delay stages" \
            $tile $round $slow_gap $fast_gap $count]
        puts $line
        puts $balance $line
    }
    foreach name {clk_aon clk_ctl} {
        set slow_gap [expr {[dict get $slow switched] - [dict get $slow $name]}]
        set fast_gap [expr {[dict get $fast switched] - [dict get $fast $name]}]
        set count [lindex [line_change $name $slow_gap $fast_gap] 0]
        lappend changes line $name $count
        set line [format "Line %s, round %d: %.3f ns early at slow, %.3f at fast, %+d delay stages" \
            $name $round $slow_gap $fast_gap $count]
        puts $line
        puts $balance $line
    }
    if {![llength [lsearch -all -not -exact [lmap {kind name count} $changes {set count}] 0]]} {
        break
    }
    snapshot
    global_route -start_incremental
    foreach {kind name count} $changes {
        if {$count} {
            keep_as_built [change_$kind $name $count]
        }
    }
    commit_changes "clock balance, round $round"
}
close $balance

# Read registers after their SRAM
# Where the level asks for it, each SRAM's clock pin must come no later than the earliest of its read
# registers, at slow and at fast. A read gate whose registers come earlier gets delay stages ahead of its
# clock pin, as few as close the gap at both corners.
if {$read_clock_order} {
    source $flow_dir/read_path.tcl
    set order [open $out/read_order.txt w]
    snapshot
    global_route -start_incremental
    set added {}
    foreach inst [read_macros] {
        set registers [lmap pin [read_pins $inst] {lindex $pin 1}]
        set gaps {}
        foreach scene {func_slow func_fast} {
            set first [tcl::mathfunc::min {*}[lmap register $registers {
                scene_arrival [$register findITerm CLK] $scene
            }]]
            lappend gaps [expr {[scene_arrival [read_clock_pin $inst] $scene] - $first}]
        }
        lassign $gaps slow_gap fast_gap
        lassign $clock_delay_stages slow_stage fast_stage
        set count 0
        while {$count * $slow_stage < $slow_gap || $count * $fast_stage < $fast_gap} {
            incr count
        }
        set gate [register_gate [lindex $registers 0]]
        if {$count} {
            set clock_pin [$gate findITerm CLK]
            lassign [$clock_pin getAvgXY] ok x y
            untouched [list $gate [$clock_pin getNet]] {
                for {set index 0} {$index < $count} {incr index} {
                    lassign [buffer_stage [fresh_name $read_clock_prefix] $clock_aon_delay_cell $x $y \
                        [$clock_pin getNet]] stage net
                    move_pin $clock_pin $net
                    lappend added $stage
                }
            }
        }
        set line [format "Read order %s: SRAM clock %+.3f ns at slow, %+.3f at fast after the earliest read register, %d delay stages" \
            [$inst getName] $slow_gap $fast_gap $count]
        puts $line
        puts $order $line
    }
    close $order
    keep_as_built $added
    commit_changes "read order"
}

# Repair rounds
proc repair_rounds {rounds first} {
    for {set round $first} {[unmet]} {incr round} {
        if {$round >= $first + $::eco_rounds} {
            if {![unmet $::setup_floor]} {
                puts "ECO: setup between the level's target and the repairs' margin after $::eco_rounds rounds"
                break
            }
            close $rounds
            set count [report_conflicts $::out/conflicts.rpt]
            error "ECO: setup or hold unmet after $::eco_rounds rounds; $count endpoints in $::out/conflicts.rpt"
        }

        # Repair, sizing first
        snapshot
        global_route -start_incremental
        repair_timing -setup -setup_margin $::setup_target -skip_buffering -skip_gate_cloning -skip_pin_swap \
            {*}[tool_options repair_timing]
        repair_timing -setup -setup_margin $::setup_target {*}[tool_options repair_timing]
        repair_hold -setup_margin $::setup_target {*}[tool_options repair_timing]
        set counts [commit_changes "round $round"]
        if {![llength $counts]} {
            if {![unmet $::setup_floor]} {
                puts "ECO round $round: setup between the level's target and the repairs' margin, and the repairs changed nothing"
                break
            }
            close $rounds
            set count [report_conflicts $::out/conflicts.rpt]
            error "ECO round $round: the repairs changed nothing with setup or hold unmet; $count endpoints in $::out/conflicts.rpt"
        }
        puts $rounds [round_line $round {*}$counts]
        puts [round_line $round {*}$counts]
        flush $rounds
    }
    return $round
}

set rounds [open $out/rounds.txt w]
puts $rounds [round_line 0 0 0]
puts [round_line 0 0 0]
set next [repair_rounds $rounds 1]

# Power recovery
# With setup and hold met on the layout's own extraction, cells on paths with slack are made smaller down to
# the setup target and a small margin, and hold is repaired after it, because smaller cells load their drivers
# less and some paths get faster. The router takes the whole recovery back if its own estimate ends under the
# margin. Repair rounds follow where that left anything unmet.
# The nets of test_mode and scan_en are constant in every timed mode, so they have no slack to guard, and
# the recovery would shrink their buffers and clamps beyond the slew limit, or split their nets with small
# buffers (a buf_1 on the read gates' test enables gave 2.68 ns of slew). Those cells and nets are kept
# from it.
proc constant_cone {ports} {
    set objects {}
    set work [lmap port $ports {[$::block findBTerm $port] getNet}]
    set seen [dict create]
    while {[llength $work]} {
        set net [lindex $work end]
        set work [lrange $work 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend objects $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![llength [lmap pattern $::constant_cone_cells {
                    if {![string match $pattern $master]} continue
                    set pattern
                }]]} {
                continue
            }
            lappend objects $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend work [$output getNet]
                }
            }
        }
    }
    return [lsort -unique $objects]
}

set kept {}
foreach object [constant_cone [list $test_mode_port $scan_enable_port]] {
    if {![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend kept $object
    }
}
puts "Power recovery: [llength $kept] cells and nets of the test_mode and scan_en cone kept as they are"
snapshot
global_route -start_incremental
repair_timing -recover_power $power_recovery_percent -setup_margin [expr {$setup_target + $power_recovery_margin}]
foreach object $kept {
    $object setDoNotTouch 0
}
repair_hold -setup_margin $setup_target {*}[tool_options repair_timing]
set counts [commit_changes "power recovery"]
if {[llength $counts]} {
    puts $rounds "power recovery: [round_line $next {*}$counts]"
    puts "power recovery: [round_line $next {*}$counts]"
    repair_rounds $rounds [expr {$next + 1}]
}
close $rounds

if {!$saved} {
    write_db $out/eco.odb
    write_def $out/eco.def
}
report_stage eco $out $all_scenes
