# Leaf trees of the clock, built from the registers up
#
# Under a root net (a tap's output, or an always-on delay line's) every register sits the same number of
# buffer levels deep. A clock gate enters the tree at the level whose delay to the registers best matches
# the delay from its own clock pin to its registers, so that its registers see the clock with the others.

proc span {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Input capacitance of a pin in pF, from the first corner's Liberty
proc pin_load {iterm} {
    return [get_property [get_property [sta::db_to_sta_pin $iterm] liberty_port] capacitance]
}

# A pin of a buffer or a clock gate, whose slew sign-off does not bound as it bounds a register's clock pin
proc inner_pin {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    foreach pattern $::leaf_inner_masters {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Smallest buffer for the pins of a group and their wire: of leaf_buffer_loads where the group holds a
# register's or an SRAM's clock pin or stands in a leaf tree below the tree's lowest inner level (or at any
# level where that is none), else of leaf_inner_buffer_loads
proc leaf_master {items level {lowest none}} {
    set load 0.0
    set limits $::leaf_inner_buffer_loads
    if {$level ne "" && ($lowest eq "none" || $level < $lowest)} {
        set limits $::leaf_buffer_loads
    }
    foreach item $items {
        set load [expr {$load + [pin_load [lindex $item 0]]}]
        if {![inner_pin [lindex $item 0]]} {
            set limits $::leaf_buffer_loads
        }
    }
    if {[llength $items] > 1} {
        set load [expr {$load + [span $items] * $::leaf_wire_load}]
    }
    foreach {master limit} $limits {
        if {$load <= $limit} {
            return $master
        }
    }
    return $master
}

# Buffer that drives a group of pins from its centre. Returns the buffer and its input as an item.
proc group_buffer {items name {level ""} {lowest none}} {
    lassign [centroid $items] x y
    set inst [new_buffer $name [leaf_master $items $level $lowest] $x $y]
    set net [new_net ${name}_net]
    move_pin [output_pin $inst] $net
    foreach item $items {
        move_pin [lindex $item 0] $net
    }
    return [list $inst [list [input_pin $inst] $x $y]]
}

# Groups of items no wider than a span, cut at the largest gap along the longer side of their box
proc split_by_span {items limit} {
    if {[llength $items] < 2 || [span $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    return [concat [split_by_span [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                   [split_by_span [lrange $sorted $cut end] $limit]]
}

# Gate subtrees
# A gate stands at the centre of its registers and drives up to a fanout of them directly. More registers
# hang in groups of a fanout from buffers, and a fanout or fewer that spread wider than gate_group_span in
# groups cut at their widest gaps. The groups hang from one buffer beside the gate, because the gates have
# a drive of one. Returns the buffers.
proc gate_subtree {gate prefix} {
    set output [[$gate findITerm $::clock_gate_output_pin] getNet]
    set items [located [input_loads $output]]
    lassign [centroid $items] x y
    set_centre $gate $x $y

    # Gates below this one stay on its output beside its first buffer, where it drives buffers, because their
    # own delay would otherwise leave their registers late (the MBIST sequencer's counters came 0.27 ns after
    # their tile's mean).
    set lower {}
    set direct {}
    foreach item $items {
        if {[[[[lindex $item 0] getInst] getMaster] getName] eq $::inferred_gate_master} {
            lappend lower $item
        } else {
            lappend direct $item
        }
    }
    if {[llength $lower] && [llength $direct] && [llength $lower] < $::cts_cluster_size
            && ([llength $direct] > $::cts_cluster_size || [span $direct] > $::gate_group_span)} {
        set items $direct
    }
    if {[llength $items] > $::cts_cluster_size} {
        set groups [split_groups $items [expr {int(ceil([llength $items] / double($::cts_cluster_size)))}]]
    } else {
        set groups [split_by_span $items $::gate_group_span]
    }
    if {[llength $groups] == 1 && [llength $items] <= $::cts_cluster_size} {
        return {}
    }
    set created {}
    set level 0
    while {1} {
        set next {}
        set index 0
        foreach group $groups {
            lassign [group_buffer $group ${prefix}_${level}_$index] inst item
            lappend created $inst
            lappend next $item
            incr index
        }
        incr level
        if {[llength $next] == 1} {
            break
        }
        set groups [split_groups $next [expr {int(ceil([llength $next] / double($::cts_cluster_size)))}]]
        if {[llength $groups] == 1} {
            lassign [group_buffer [lindex $groups 0] ${prefix}_${level}_0] inst item
            $inst setLocation [[$gate getBBox] xMax] [[$gate getBBox] yMin]
            lappend created $inst
            set next [list $item]
            break
        }
    }
    move_pin [lindex $next 0 0] $output
    return $created
}

# Levels
# Items are {iterm x y level}. Registers are at level 0, a gate at the level that it asks for. The root net
# can take a fanout of items, and the net that drives the root cell (level depth + 1) input_room of them
# beside it. Gates over either limit move down a level, those that ask least first.
proc level_counts {items depth} {
    set counts [lrepeat [expr {$depth + 2}] 0]
    foreach item $items {
        lset counts [lindex $item 3] [expr {[lindex $counts [lindex $item 3]] + 1}]
    }
    for {set level 1} {$level <= $depth} {incr level} {
        set below [expr {int(ceil([lindex $counts [expr {$level - 1}]] / double($::cts_cluster_size)))}]
        lset counts $level [expr {[lindex $counts $level] + $below}]
    }
    return $counts
}

proc fit_levels {items depth asked input_room} {
    set items [lmap item $items {lreplace $item 3 3 [expr {min([lindex $item 3], $depth + 1)}]}]
    foreach {level limit} [list [expr {$depth + 1}] $input_room $depth $::cts_cluster_size] {
        while {[lindex [level_counts $items $depth] $level] > $limit} {
            set lowest ""
            foreach index [lsearch -all -index 3 $items $level] {
                set key [lindex $items $index 0]
                set need [expr {[dict exists $asked $key] ? [dict get $asked $key] : 0}]
                if {$lowest eq "" || $need < $lowest_need} {
                    set lowest $index
                    set lowest_need $need
                }
            }
            if {$lowest eq ""} {
                return ""
            }
            lset items $lowest 3 [expr {$level - 1}]
        }
    }
    return $items
}

# Fewest levels under which the items fit
proc least_depth {items asked input_room} {
    for {set depth 1} {$depth < 8} {incr depth} {
        if {[fit_levels $items $depth $asked $input_room] ne ""} {
            return $depth
        }
    }
    error "no depth fits [llength $items] clock sinks"
}

# Tree from the root net down to the items, level by level from the registers, its buffers from level lowest
# up of leaf_inner_buffer_loads where they drive only buffers and gates. Items of level depth + 1 go onto
# the root cell's input net. Returns the buffers as {inst level}.
proc build_leaves {items depth root_net input_net prefix lowest} {
    set created {}
    set current {}
    for {set level 0} {$level < $depth} {incr level} {
        foreach item $items {
            if {[lindex $item 3] == $level} {
                lappend current [lrange $item 0 2]
            }
        }
        set count [expr {int(ceil([llength $current] / double($::cts_cluster_size)))}]
        set next {}
        set index 0
        if {$count > 0} {
            foreach group [split_groups $current $count] {
                lassign [group_buffer $group ${prefix}_${level}_$index $level $lowest] inst item
                lappend created [list $inst $level]
                lappend next $item
                incr index
            }
        }
        set current $next
    }
    foreach item $items {
        if {[lindex $item 3] == $depth} {
            lappend current [lrange $item 0 2]
        }
    }
    foreach item $current {
        move_pin [lindex $item 0] $root_net
    }
    foreach item $items {
        if {[lindex $item 3] == $depth + 1} {
            set kept [$input_net isDoNotTouch]
            $input_net setDoNotTouch 0
            move_pin [lindex $item 0] $input_net
            $input_net setDoNotTouch $kept
        }
    }
    return $created
}

# Takes a leaf tree out again, with every pin that it drove, and every gate on the root cell's input net,
# back on the root net
proc remove_leaves {created root_net input_net} {
    set cells [lmap entry $created {lindex $entry 0}]
    foreach inst $cells {
        foreach iterm [input_loads [[output_pin $inst] getNet]] {
            if {[$iterm getInst] ni $cells} {
                move_pin $iterm $root_net
            }
        }
    }
    foreach inst $cells {
        set net [[output_pin $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    if {$input_net ne ""} {
        set root_cell [[root_driver $root_net] getInst]
        set kept [$input_net isDoNotTouch]
        $input_net setDoNotTouch 0
        foreach iterm [input_loads $input_net] {
            if {[$iterm getInst] ne $root_cell} {
                move_pin $iterm $root_net
            }
        }
        $input_net setDoNotTouch $kept
    }
}
