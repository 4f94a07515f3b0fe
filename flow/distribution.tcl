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
        if {[$iterm isInputSignal]} {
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
