# Procs of the clock and scan enable distribution, shared by the placement and tree stages

proc new_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "could not create $name of $master"
    }
    set_centre $inst $x $y
    return $inst
}

proc set_centre {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "could not create the net $name"
    }
    return $net
}

proc move_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no input"
}

# Buffer driving a new net, placed at x y: returns the buffer and its net. A net never takes its driver's
# name, because a reader that keeps one namespace for both leaves such nets without parasitics.
proc buffer_stage {name master x y source} {
    set inst [new_buffer $name $master $x $y]
    set net [new_net ${name}_net]
    move_pin [input_pin $inst] $source
    move_pin [output_pin $inst] $net
    return [list $inst $net]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_spare [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Pins as {iterm x y}, at the centre of their instance
proc located {iterms} {
    set result {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend result [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $result
}

# Items {object x y} in count groups of about equal size, by halving the longer side of their box
proc split_groups {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set first [expr {$count / 2}]
    set size [expr {int(ceil([llength $items] * double($first) / $count))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$size - 1}]] $first] \
                   [split_groups [lrange $sorted $size end] [expr {$count - $first}]]]
}

proc centroid {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Buffer tree from a net to its loads, built from the bottom: the loads in groups of at most fanout, a
# buffer at the centre of each group, and those buffers grouped again until the net can drive them.
# The fewest levels for the count follow. Returns the new buffers.
proc buffer_tree {source loads master prefix fanout} {
    set created {}
    set items [located $loads]
    set level 0
    while {[llength $items] > $fanout} {
        set next {}
        set index 0
        foreach group [split_groups $items [expr {int(ceil([llength $items] / double($fanout)))}]] {
            lassign [centroid $group] x y
            set name ${prefix}_${level}_$index
            set inst [new_buffer $name $master $x $y]
            set net [new_net ${name}_net]
            move_pin [output_pin $inst] $net
            foreach item $group {
                move_pin [lindex $item 0] $net
            }
            lappend next [list [input_pin $inst] $x $y]
            lappend created $inst
            incr index
        }
        set items $next
        incr level
    }
    foreach item $items {
        move_pin [lindex $item 0] $source
    }
    return $created
}

# Nets and cells that the repairs must leave as they are
proc keep_as_built {insts} {
    foreach inst $insts {
        $inst setDoNotTouch 1
        [[output_pin $inst] getNet] setDoNotTouch 1
    }
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrival_of {iterm} {
    return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}


# Mean arrival of the rising clock edge at the always-on registers, those on ctl_clk, the switched ones and
# those of each tile, every sample_step-th switched one, late at slow and early at the other corners
# Arrival of the rising clock edge at a pin, late at slow and early at the other corners
proc scene_arrival {iterm scene} {
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    if {![regexp -line {^\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} {
        error "[get_full_name $pin] has no arrival of a rising clock edge in $scene"
    }
    set value [expr {[string match *_slow $scene] ? $late : $early}]
    if {![string is double -strict $value]} {
        error "[get_full_name $pin] has no arrival in $scene: $text"
    }
    return $value
}

proc clock_means {scene sample_step} {
    set side [expr {[string match *_slow $scene] ? "late" : "early"}]
    set groups [dict create]
    set index 0
    foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [set clock [get_name [lindex $clocks 0]]] ni {clk ctl_clk}} {
            continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[is_spare $inst]} {
            continue
        }
        set group [expr {$clock eq "ctl_clk" ? "clk_ctl" : [domain_of $inst] eq "aon" ? "clk_aon" : "switched"}]
        if {$group eq "switched" && [incr index] % $sample_step} {
            continue
        }
        with_output_to_variable text {
            report_arrival -scene $scene -digits 4 $pin
        }
        if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
                || ![string is double -strict [set $side]]} {
            error "[get_full_name $pin] has no $side arrival of $clock in $scene"
        }
        dict lappend groups $group [set $side]
        if {$group eq "switched"} {
            dict lappend groups [tile_of $inst] [set $side]
        }
    }
    return [dict map {group values} $groups {mean_of $values}]
}

# First name of the form prefix_N that no cell and no net of the design has yet
proc fresh_name {prefix} {
    set block [ord::get_db_block]
    set index 1
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {
        incr index
    }
    return ${prefix}_$index
}

# Runs a script with the dont_touch marks of some cells and nets lifted, and puts them back
proc untouched {objects script} {
    set marks [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    uplevel 1 $script
    foreach object $objects mark $marks {
        $object setDoNotTouch $mark
    }
}

# Delay stages of clock_tile_stage_cell between a net and all of its loads, at x y. Returns the stages.
proc delay_loads {net count prefix x y} {
    set loads [input_loads $net]
    set source $net
    set added {}
    untouched [concat $net [lmap iterm $loads {$iterm getInst}]] {
        for {set index 0} {$index < $count} {incr index} {
            lassign [buffer_stage [fresh_name $prefix] $::clock_tile_stage_cell $x $y $source] stage source
            lappend added $stage
        }
        foreach iterm $loads {
            move_pin $iterm $source
        }
    }
    return $added
}

# Stages of a master ahead of a cell's input, one at each of the places given, the first next to the cell.
# Returns the stages, the first of the chain first.
proc stages_ahead {cell master prefix places} {
    set added {}
    set input [input_pin $cell]
    foreach place $places {
        set source [$input getNet]
        untouched [list [$input getInst] $source] {
            lassign [buffer_stage [fresh_name $prefix] $master {*}$place $source] stage net
            move_pin $input $net
        }
        set input [input_pin $stage]
        lappend added $stage
    }
    return [lreverse $added]
}

# Delay stages ahead of a cell's input, of clock_aon_delay_cell, beside it
proc add_delay {cell count prefix} {
    lassign [lindex [located [list [input_pin $cell]]] 0] -> x y
    return [stages_ahead $cell $::clock_aon_delay_cell $prefix [lrepeat $count [list $x $y]]]
}

# Takes out a stage of a chain, its loads going onto its input net
proc remove_stage {cell} {
    set input [[input_pin $cell] getNet]
    set output [[output_pin $cell] getNet]
    set loads [input_loads $output]
    $cell setDoNotTouch 0
    $output setDoNotTouch 0
    untouched [concat $input [lmap iterm $loads {$iterm getInst}]] {
        foreach iterm $loads {
            move_pin $iterm $input
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
}

proc root_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

# Always-on lines
# A line runs from its source through delay stages to name_line_0, which drives its leaf tree. Returns the
# cells from the source on.
proc line_chain {name} {
    set cell [[ord::get_db_block] findInst ${name}_line_0]
    set chain [list $cell]
    while {1} {
        set driver ""
        foreach iterm [[[input_pin $cell] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ${name}_line_* [$driver getName]]} {
            return $chain
        }
        set chain [linsert $chain 0 $driver]
        set cell $driver
    }
}

# Count of delay stages to add (or, below 0, take out, down to least) that closes the gaps by which some
# registers come early at slow and at fast together, and the miss that remains. Returns {stages miss}.
proc stage_count {slow_gap fast_gap least {stage_delays {}}} {
    lassign [expr {[llength $stage_delays] ? $stage_delays : $::clock_delay_stages}] slow fast
    set best [list 0 [expr {max(abs($slow_gap), abs($fast_gap))}]]
    for {set count $least} {$count <= 30} {incr count} {
        set miss [expr {max(abs($slow_gap - $count * $slow), abs($fast_gap - $count * $fast))}]
        if {$miss < [lindex $best 1] - 0.005} {
            set best [list $count $miss]
        }
    }
    return $best
}

proc line_change {name slow_gap fast_gap} {
    return [stage_count $slow_gap $fast_gap [expr {1 - [llength [line_chain $name]]}]]
}

# Adds delay stages ahead of the line or takes them out from its source end. Returns the new cells.
proc change_line {name count} {
    set chain [line_chain $name]
    if {$count > 0} {
        return [add_delay [lindex $chain 0] $count ${name}_line]
    }
    foreach cell [lrange $chain 0 [expr {-$count - 1}]] {
        remove_stage $cell
    }
    return {}
}

# Tiles
# The balance stages of a tile stand between its tap and the net that fed it, named clk_balance_TILE_N.
proc tile_stages {tile} {
    set stages {}
    set cell [[ord::get_db_block] findInst clk_tap_$tile]
    while {1} {
        set driver ""
        foreach iterm [[[input_pin $cell] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clk_balance_${tile}_* [$driver getName]]} {
            return $stages
        }
        lappend stages $driver
        set cell $driver
    }
}

# Adds delay stages ahead of a tile's tap and the gates beside it, or takes them out. Returns the new cells.
proc change_tile {tile count} {
    set stages [tile_stages $tile]
    if {$count < 0} {
        foreach stage [lrange $stages 0 [expr {-$count - 1}]] {
            remove_stage $stage
        }
        return {}
    }
    set tap [[ord::get_db_block] findInst clk_tap_$tile]
    set net [[input_pin [expr {[llength $stages] ? [lindex $stages end] : $tap}]] getNet]
    lassign [lindex [located [list [input_pin $tap]]] 0] -> x y
    return [delay_loads $net $count clk_balance_$tile $x $y]
}
