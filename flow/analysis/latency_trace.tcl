# Clock latency of a routed sas_former at the slow corner, part by part from the clk port to the registers

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
source $flow_dir/tiles.tcl
source $flow_dir/timing.tcl
set_thread_count $threads

foreach name {TRACE_DB TRACE_SPEF TRACE_REPORT SDC} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(TRACE_DB)
source $flow_dir/rc.tcl
set ::clock_tree_built 1
time_modes func slow
read_spef -corner func_slow $::env(TRACE_SPEF)

# The SPEF must belong to the database: every net that a cell drives, spares apart, needs its parasitics,
# or the figures would mix extracted and estimated wires.
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set missing [lmap line [split $text "\n"] {
    set pin [string trim $line]
    expr {[string match */* $pin] && ![string match $spare_prefix* $pin] ? $pin : [continue]}
}]
if {[llength $missing]} {
    error "[file tail $::env(TRACE_SPEF)] leaves [llength $missing] drivers of [file tail $::env(TRACE_DB)] without parasitics, first [lindex $missing 0]"
}
set block [ord::get_db_block]

# Register clock pins
# Every clock pin of a flop or SRAM on clk or ctl_clk, spares apart, by tile, always-on or ctl_clk
set sinks {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    if {$clock ni {clk ctl_clk}} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[is_spare $inst]} {
        continue
    }
    set group [expr {$clock eq "ctl_clk" ? "ctl" : [tile_of $inst]}]
    lappend sinks [list $iterm $group [[$inst getMaster] isBlock]]
}
set tile_names [lmap tile [tiles] {dict get $tile name}]
set group_names [list {*}$tile_names aon ctl]

# Clock paths
# Each cell on the way from the port, with the pin that its clock enters by
proc clock_input {inst} {
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "[$inst getName] has neither CLK nor A"
}

set driver_cache [dict create]
proc clock_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {![dict exists $::driver_cache $net]} {
            set found ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set found [$other getInst]
                }
            }
            dict set ::driver_cache $net $found
        }
        set driver [dict get $::driver_cache $net]
        if {$driver eq ""} {
            break
        }
        set chain [linsert $chain 0 $driver]
        set net [[clock_input $driver] getNet]
    }
    return $chain
}

# Part of the distribution that a cell belongs to, by its name
proc part_of {inst} {
    set name [$inst getName]
    if {$name eq $::clock_switched_gate} {
        return root
    } elseif {$name eq $::clock_control_gate} {
        return ctl_gate
    } elseif {[regexp {^clk_trunk_} $name]} {
        return trunk
    } elseif {[regexp {^clk_htree_(\d+)$} $name -> path]} {
        return htree[string length $path]
    } elseif {[regexp {^clk_balance_} $name]} {
        return balance
    } elseif {[regexp {^clk_tap_} $name]} {
        return tap
    } elseif {[regexp {^clk_aon_trunk_\d+$} $name]} {
        return aon_trunk
    } elseif {[regexp {^clk_(aon|ctl)_line_} $name]} {
        return line
    } elseif {[regexp {^clk_leaf_.+_(\d+)_\d+$} $name -> level]} {
        return leaf$level
    } elseif {[[$inst getMaster] getName] eq $::inferred_gate_master} {
        return gate
    } elseif {[regexp {^clk_gate_} $name]} {
        return gate_buffer
    }
    return other
}
set parts {root trunk htree1 htree2 htree3 balance tap aon_trunk ctl_gate line leaf3 leaf2 leaf1 leaf0 gate gate_buffer
           other}

proc arrival {iterm} {
    return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# Mean over each group's registers of the cells and the delay of each part on their clock path, and the mean
# arrival at each part's first cell. A cell's delay runs from its clock input to the next cell's, its wire
# included, and the port's from the edge to the first cell.
proc trace {} {
    set arrivals [dict create]
    set totals [dict create]
    foreach sink $::sinks {
        lassign $sink iterm group macro
        set chain [clock_chain $iterm]
        set inputs [lmap inst $chain {clock_input $inst}]
        set times [lmap input $inputs {
            if {![dict exists $arrivals $input]} {
                dict set arrivals $input [arrival $input]
            }
            dict get $arrivals $input
        }]
        set latency [arrival $iterm]
        lappend times $latency
        set row [dict create port [list 0 [lindex $times 0] 0.0]]
        set seen {}
        foreach inst $chain start [lrange $times 0 end-1] end [lrange $times 1 end] {
            set part [part_of $inst]
            lassign [expr {[dict exists $row $part] ? [dict get $row $part] : {0 0.0 0.0}}] count delay at
            if {$part ni $seen} {
                set at $start
                lappend seen $part
            }
            dict set row $part [list [expr {$count + 1}] [expr {$delay + $end - $start}] $at]
        }
        foreach key [lsort -unique [list $group [expr {$group in {aon ctl} ? $group : "switched"}]]] {
            dict lappend totals $key [list $row $latency [llength $chain] $macro]
        }
    }
    return $totals
}

proc summary {totals group} {
    set entries [dict get $totals $group]
    set result [dict create sinks [llength $entries]]
    set latencies [lmap entry $entries {lindex $entry 1}]
    dict set result latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set result spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
    set flops [lmap entry $entries {expr {[lindex $entry 3] ? [continue] : [lindex $entry 1]}}]
    dict set result flops [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set depths [lmap entry $entries {lindex $entry 2}]
    dict set result cells [expr {[tcl::mathop::+ {*}$depths] / double([llength $depths])}]
    foreach part [list port {*}$::parts] {
        set count 0
        set delay 0.0
        set at 0.0
        set through 0
        foreach entry $entries {
            set row [lindex $entry 0]
            if {[dict exists $row $part]} {
                lassign [dict get $row $part] cells time start
                incr count $cells
                set delay [expr {$delay + $time}]
                set at [expr {$at + $start}]
                incr through
            }
        }
        set total [llength $entries]
        dict set result $part [list [expr {$count / double($total)}] [expr {$delay / $total}] \
            [expr {$through ? $at / $through : ""}] $through]
    }
    return $result
}

# Report
set lines {}
proc line {args} {
    lappend ::lines [format {*}$args]
}
set groups [list switched {*}$group_names]
proc present {summaries} {
    return [lmap part $::parts {
        set used 0
        foreach group $::groups {
            if {[lindex [dict get $summaries $group $part] 3]} {
                set used 1
            }
        }
        expr {$used ? $part : [continue]}
    }]
}

line "# clock latency of %s at slow, %s" [file tail $::env(TRACE_DB)] [file tail $::env(TRACE_SPEF)]
line "# means over the register clock pins of each group (SRAM clock pins included) of the rising clk edge"
line ""

# Nominal delays, as sign-off reports its mean latency, then the late ones that setup sees
set results [dict create]
foreach {state factor} [list nominal 1.0 late [expr {1.0 + $ocv_derate}]] {
    set_timing_derate -late -cell_delay $factor
    set_timing_derate -late -net_delay $factor
    set totals [trace]
    foreach group $groups {
        dict set results $state $group [summary $totals $group]
    }
}
set used [present [dict get $results nominal]]

line "# mean latency (ns)"
line "%-9s %6s %9s %9s %9s %9s" group pins nominal "(flops)" late spread
foreach group $groups {
    set nominal [dict get $results nominal $group]
    set late [dict get $results late $group]
    line "%-9s %6d %9.3f %9.3f %9.3f %9.3f" $group [dict get $nominal sinks] [dict get $nominal latency] \
        [dict get $nominal flops] [dict get $late latency] [dict get $late spread]
}
line ""

proc part_table {title state field format last} {
    line "# %s" $title
    set text [format "%-9s %7s" group port]
    foreach part $::used {
        append text [format " %7s" [string range $part 0 6]]
    }
    line "%s %7s" $text $last
    foreach group $::groups {
        set summary [dict get $::results $state $group]
        set text [format "%-9s" $group]
        foreach part [list port {*}$::used] {
            set value [lindex [dict get $summary $part] $field]
            if {$value eq "" || ($field != 2 && $value == 0)} {
                append text [format " %7s" -]
            } else {
                append text [format " $format" $value]
            }
        }
        append text [format " $format" [dict get $summary [expr {$field ? "latency" : "cells"}]]]
        line "%s" $text
    }
    line ""
}
foreach state {nominal late} {
    part_table "arrival at the first cell of each part, mean over the pins whose path passes it, $state delays (ns)" \
        $state 2 %7.3f mean
    part_table "delay of each part, cells and wire, mean over every pin, $state delays (ns)" $state 1 %7.3f mean
}
part_table "cells of each part on the path, mean over every pin" nominal 0 %7.2f cells

# Leaf levels of the switched tiles and of the always-on lines: buffers by size, their loads and wire
line "# leaf buffers by level: count by cell, mean fanout, wire of the nets they drive (um, mean and total)"
set levels [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^clk_leaf_(.+)_(\d+)_\d+$} [$inst getName] -> root level]} {
        continue
    }
    set side [expr {$root in {clk_aon clk_ctl} ? $root : "tiles"}]
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set fanout [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
    dict lappend levels [list $side $level] [list [[$inst getMaster] getName] $fanout $length]
}
line "%-8s %5s %6s %-44s %7s %8s %9s" side level count cells fanout wire "wire sum"
foreach key [lsort -index 1 -integer -decreasing [lsort -index 0 [dict keys $levels]]] {
    set entries [dict get $levels $key]
    set masters [dict create]
    foreach entry $entries {
        dict incr masters [lindex $entry 0]
    }
    set fanouts [lmap entry $entries {lindex $entry 1}]
    set lengths [lmap entry $entries {lindex $entry 2}]
    set count [llength $entries]
    line "%-8s %5s %6d %-44s %7.2f %8.1f %9.0f" {*}$key $count \
        [join [lmap {master number} [lsort -stride 2 $masters] {string cat [string map {sg13g2_ ""} $master]:$number}] " "] \
        [expr {[tcl::mathop::+ {*}$fanouts] / double($count)}] [expr {[tcl::mathop::+ {*}$lengths] / $count}] \
        [tcl::mathop::+ {*}$lengths]
}
line ""

# Trunk, H-tree and always-on trunk: routed length against the Manhattan span from the driver to each load
line "# clock nets of the trunk rule: routed length against the Manhattan span to the farthest load (um)"
line "%-22s %9s %9s %7s  %s" net routed span over layers
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $clock_trunk_rule && [string match clk_* [$net getName]]} {
        lappend trunk_nets [list [$net getName] $net]
    }
}
foreach net [lmap entry [lsort -index 0 $trunk_nets] {lindex $entry 1}] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] - x y
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list $x $y]
        }
    }
    set span 0
    foreach load $loads {
        set span [expr {max($span, abs([lindex $load 0] - [lindex $driver 0]) + abs([lindex $load 1] - [lindex $driver 1]))}]
    }
    set layers [dict create]
    set wire [$net getWire]
    set routed 0
    if {$wire ne "NULL"} {
        set routed [$wire getLength]
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set last ""
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set layer [[$decoder getLayer] getName]
                set last ""
            } elseif {$opcode == $odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
                if {$last ne ""} {
                    dict incr layers $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                }
                set last $point
            }
        }
    }
    line "%-22s %9.0f %9.0f %6.0f%%  %s" [$net getName] [microns $routed] [microns $span] \
        [expr {$span ? 100.0 * ($routed - $span) / $span : 0}] \
        [join [lmap {layer length} [lsort -stride 2 $layers] {format "%s %.0f" $layer [microns $length]}] ", "]
}
line ""

# Rows for a later comparison: group, part, cells and nominal delay
foreach group $groups {
    set summary [dict get $results nominal $group]
    foreach part [list port {*}$parts] {
        lassign [dict get $summary $part] cells delay
        line "row %s %s %.4f %.4f" $group $part $cells $delay
    }
    line "row %s total %.4f %.4f" $group [dict get $summary cells] [dict get $summary latency]
}

# Against an earlier trace
if {[info exists ::env(TRACE_BASE)]} {
    set base [dict create]
    set file [open $::env(TRACE_BASE)]
    foreach text [split [read $file] "\n"] {
        if {[regexp {^row (\S+) (\S+) (\S+) (\S+)$} $text -> group part cells delay]} {
            dict set base $group $part [list $cells $delay]
        }
    }
    close $file
    line ""
    line "# nominal delay (ns) and cells of each part, this layout minus %s" [file tail $::env(TRACE_BASE)]
    set text [format "%-9s %7s" group port]
    foreach part $used {
        append text [format " %7s" [string range $part 0 6]]
    }
    line "%s %7s" $text total
    foreach group $groups {
        foreach field {1 0} {
            set text [format "%-9s" [expr {$field ? $group : ""}]]
            foreach part [list port {*}$used total] {
                if {$part eq "total"} {
                    set now [list [dict get $results nominal $group cells] [dict get $results nominal $group latency]]
                } else {
                    set now [lrange [dict get $results nominal $group $part] 0 1]
                }
                set before [expr {[dict exists $base $group $part] ? [dict get $base $group $part] : {0 0}}]
                append text [format " %+7.3f" [expr {[lindex $now $field] - [lindex $before $field]}]]
            }
            line "%s%s" $text [expr {$field ? "" : "  cells"}]
        }
    }
}

set file [open $::env(TRACE_REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join [lrange $lines 0 [lsearch -start 3 $lines ""]] "\n"]
