# Clock distribution of sas_former: port buffers, root, trunk, H-tree, taps, leaf trees and the always-on branch

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
source $flow_dir/timing.tcl
source $flow_dir/tiles.tcl
source $flow_dir/distribution.tcl
set out $::env(TREE_DIR)
set_thread_count $threads

foreach corner $repair_corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
}
read_db $::env(PLACE_DIR)/place.odb
source $flow_dir/rc.tcl
time_modes func $repair_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock [join $clock_trunk_layers -]
set_dont_use $dont_use

# Port buffers
# Every port that switches meets a buffer first, so that its load and drive do not depend on the logic
# behind it. Each buffer joins the domain of what it drives, or of the port that it drives.
buffer_ports

# buffer_ports passes over outputs that case analysis holds constant in functional mode, such as scan_out
# behind its test_mode gate, so these get their buffer beside the port here.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $port_buffer_master]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [string match $port_buffer_pattern [[$driver getMaster] getName]]} {
        continue
    }
    set name [$port getName]
    set buffer [odb::dbInst_create $block $port_buffer [string map {[ _ ] ""} ${name}_buffer]]
    set inner [odb::dbNet_create $block [string map {[ _ ] ""} ${name}_unbuffered]]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "Port buffer on $name, which buffer_ports passed over"
}
assign_domains
connect_supplies
detailed_placement

# Floorplan
set core [$block getCoreArea]
lassign [channel_span] channel_lo channel_hi
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {($channel_lo + $channel_hi) / 2}]
set west [lindex [[$block findRegion aon_west] getBoundaries] 0]
set tile_list [tiles]
set tile_width [expr {double([$core dx]) / $tile_columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
set designed {}
set trunk_nets {}

# Root
# The switched gate moves to the west region's east edge on the channel's centre line, where the trunk
# starts.
set switched_gate [$block findInst $clock_switched_gate]
set gate_master [$switched_gate getMaster]
$switched_gate setLocation [expr {[$west xMax] - [$gate_master getWidth] - [dbu 2.0]}] \
    [expr {$centre_y - [$gate_master getHeight] / 2}]
set switched_net [[$switched_gate findITerm $clock_gate_output_pin] getNet]
set switched_sinks [input_loads $switched_net]

# Trunk
set start_x [expr {[$west xMax] + [dbu 10.0]}]
set length [expr {$centre_x - $start_x}]
set count [expr {max(1, int(ceil($length / double([dbu $clock_trunk_pitch]))))}]
set source $switched_net
for {set index 0} {$index < $count} {incr index} {
    set x [expr {$start_x + $index * $length / $count}]
    lassign [buffer_stage clk_trunk_$index $clock_trunk_cell $x $centre_y $source] cell next
    lappend designed $cell
    lappend trunk_nets $source
    set source $next
}
lappend trunk_nets $source
puts [format "Clock trunk: %d buffers over %.0f um" $count [microns $length]]

# H-tree
# From the centre of each block of tiles, one buffer for each half drives the wire to that half's centre,
# so that no buffer carries two long branches. Blocks are cut across their longer side, down to the tiles,
# whose taps stand at their centres.
proc block_centre {columns rows} {
    lassign $columns first_column last_column
    lassign $rows first_row last_row
    set core [[ord::get_db_block] getCoreArea]
    if {$first_column == $last_column && $first_row == $last_row} {
        foreach tile $::tile_list {
            if {[dict get $tile column] == $first_column && [dict get $tile row] == $first_row} {
                return [dict get $tile tap]
            }
        }
    }
    set x [expr {round([$core xMin] + ($first_column + $last_column + 1) * $::tile_width / 2)}]
    set y [expr {round([$core yMin] + ($first_row + $last_row + 1) * $::tile_height / 2)}]
    return [list $x [expr {min(max($y, $::channel_lo), $::channel_hi)}]]
}

proc htree {source columns rows name} {
    lassign $columns first_column last_column
    lassign $rows first_row last_row
    if {$first_column == $last_column && $first_row == $last_row} {
        set tile [tile_name $first_column $first_row]
        lassign [block_centre $columns $rows] x y
        lassign [buffer_stage clk_tap_$tile $::clock_trunk_cell $x $y $source] cell net
        lappend ::designed $cell
        dict set ::tap_nets $tile $net
        return
    }
    lassign [block_centre $columns $rows] x y
    set column_count [expr {$last_column - $first_column + 1}]
    set row_count [expr {$last_row - $first_row + 1}]
    if {$column_count > 1 && $column_count * $::tile_width >= $row_count * $::tile_height} {
        set middle [expr {$first_column + $column_count / 2}]
        set halves [list [list [list $first_column [expr {$middle - 1}]] $rows] [list [list $middle $last_column] $rows]]
    } else {
        set middle [expr {$first_row + $row_count / 2}]
        set halves [list [list $columns [list $first_row [expr {$middle - 1}]]] [list $columns [list $middle $last_row]]]
    }
    foreach half $halves index {0 1} {
        lassign $half half_columns half_rows
        lassign [buffer_stage clk_htree_$name$index $::clock_trunk_cell $x $y $source] cell net
        lappend ::designed $cell
        lappend ::trunk_nets $net
        htree $net $half_columns $half_rows $name$index
    }
}
set tap_nets [dict create]
htree $source [list 0 [expr {$tile_columns - 1}]] [list 0 [expr {$tile_rows - 1}]] ""

# Sinks to their taps
foreach iterm $switched_sinks {
    set inst [$iterm getInst]
    if {[domain_of $inst] ne "switched"} {
        error "the switched clock reaches the always-on cell [$inst getName]"
    }
    move_pin $iterm [dict get $tap_nets [tile_of $inst]]
}

# Inferred gates
# A gate moves to the centre of its flops and drives them directly, unless they spread over more than two
# sink clusters, where the tree builder takes the group. A group that the drive-1 gate cannot drive within
# the clock slew limit gets one buffer once the tree is built (below).
proc span {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set tree_nets {}
set gate_counts [dict create direct 0 tree 0]
set direct_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $inferred_gate_master} {
        continue
    }
    set net [[$inst findITerm $clock_gate_output_pin] getNet]
    if {[string match $instantiated_gate_pattern [string map {\\ {}} [$inst getName]]]} {
        if {[$inst getName] ni [list $clock_switched_gate $clock_control_gate]} {
            lappend tree_nets [$net getName]
        }
        continue
    }
    set loads [input_loads $net]
    set group [located [list [$inst findITerm $clock_gate_output_pin] {*}$loads]]
    set width [span $group]
    if {$width <= 2 * $cts_cluster_diameter} {
        dict incr gate_counts direct
        lassign [centroid [lrange $group 1 end]] x y
        set_centre $inst $x $y
        lappend direct_gates [list $inst [span [located [list [$inst findITerm $clock_gate_output_pin] {*}$loads]]]]
    } else {
        lappend tree_nets [$net getName]
        dict incr gate_counts tree
    }
}
puts "Inferred gates: [dict get $gate_counts direct] drive their flops, [dict get $gate_counts tree] through a\
      built tree"

# Always-on branch
# The always-on registers on clk and those behind the control clock gate hang from delay lines of their
# own, so that both can be balanced to the switched registers.
set clock_net [[$block findBTerm clk] getNet]
set control_gate [$block findInst $clock_control_gate]
set control_net [[$control_gate findITerm $clock_gate_output_pin] getNet]
lassign [lindex [located [list [$control_gate findITerm $clock_gate_output_pin]]] 0] -> line_x line_y
foreach {name net} [list clk_aon $clock_net clk_ctl $control_net] {
    set loads {}
    foreach iterm [input_loads $net] {
        if {[$iterm getInst] ni [list $switched_gate $control_gate]} {
            lappend loads $iterm
        }
    }
    lassign [buffer_stage ${name}_line_0 $clock_aon_delay_cell $line_x $line_y $net] cell line_net
    foreach iterm $loads {
        move_pin $iterm $line_net
    }
    lappend tree_nets [$line_net getName]
    dict set delay_lines $name [list $net [list $cell]]
}
foreach tile [dict keys $tap_nets] {
    lappend tree_nets [[dict get $tap_nets $tile] getName]
}

assign_domains
connect_supplies
detailed_placement

# The designed cells stay where they stand, kept from the tree builder and the repairs, and their nets take
# the trunk rule on the upper layers.
set factors {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend factors [$layer getName] [expr {[$layer getName] in $clock_trunk_layers ? "*$clock_trunk_rule_factor" : "*1"}]
    }
}
create_ndr -name $clock_trunk_rule -width $factors -spacing $factors
foreach net $trunk_nets {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
}
foreach cell $designed {
    $cell setPlacementStatus FIRM
}
$switched_gate setPlacementStatus FIRM
foreach cell $designed {
    $cell setDoNotTouch 1
}
foreach net $trunk_nets {
    $net setDoNotTouch 1
}

# Leaf trees
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -buf_list $cts_buffer_list \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $tap_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    {*}[tool_options clock_tree_synthesis]
report_cts -out_file $out/tree_builder.rpt

# The tree builder can drive up to ten leaf buffers straight from the port of a small clock, over the
# fanout limit. Such a root is split over buffers, each taking the leaves nearest to it.
foreach clock_port $clock_ports {
    set net [[$block findBTerm $clock_port] getNet]
    set loads [lsort -integer -index 0 [lmap iterm [$net getITerms] {
        list [lindex [$iterm getAvgXY] 1] $iterm
    }]]
    set count [llength $loads]
    if {$count <= $cts_cluster_size} {
        continue
    }
    set groups [expr {($count + $cts_cluster_size - 1) / $cts_cluster_size}]
    set size [expr {($count + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_root_${group}_$clock_port]
        set branch [odb::dbNet_create $block clknet_root_${group}_$clock_port]
        set x 0
        set y 0
        foreach member $members {
            set iterm [lindex $member 1]
            lassign [$iterm getAvgXY] found ix iy
            incr x $ix
            incr y $iy
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    puts "Clock root $clock_port: $count loads split over $groups buffers"
}

assign_domains
connect_supplies
detailed_placement

# Buffers below the gates
# The slew limit at typical, over the kit's ratio of typical to slow transition, bounds the slew at slow
# that a gate may give its flops. A gate within its cluster diameter must meet it unbuffered.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing
set buffered 0
foreach entry $direct_gates {
    lassign $entry gate width
    set net [[$gate findITerm $clock_gate_output_pin] getNet]
    set loads [input_loads $net]
    set slew 0.0
    foreach iterm $loads {
        set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max_rise])}]
    }
    if {$slew <= $gate_slew_limit} {
        continue
    }
    if {$width <= $gate_cluster_diameter} {
        error [format "%s gives its flops %.3f ns within %.1f um" [$gate getName] $slew $width]
    }
    lassign [centroid [located $loads]] x y
    lassign [buffer_stage clk_gate_$buffered $gate_buffer_cell $x $y $net] buffer below
    foreach iterm $loads {
        move_pin $iterm $below
    }
    incr buffered
}
puts "Inferred gates: $buffered of [llength $direct_gates] take a buffer for slew"
assign_domains
connect_supplies
detailed_placement

# Balance
# Latencies at slow from global routes, because placement estimates price the trunk's wide upper-layer
# wires like signal wires. A tile whose registers see their clock earlier than the
# latest tile's by more than half a delay stage gets delay buffers ahead of its tap, and each delay line
# of the always-on branch takes as many stages as bring its registers to the switched mean.
proc register_latencies {} {
    global_route
    estimate_parasitics -global_routing
    set groups [dict create]
    foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        if {$clock ni {clk ctl_clk}} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set group [expr {$clock eq "ctl_clk" ? "clk_ctl" : [domain_of $inst] eq "aon" ? "clk_aon" : [tile_of $inst]}]
        set arrival [get_property $pin arrival_max_rise]
        dict lappend groups $group $arrival
        dict set ::arrivals $iterm [list $group $arrival]
    }
    set means [dict create]
    set switched {}
    dict for {group values} $groups {
        dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$group ni {clk_aon clk_ctl}} {
            lappend switched {*}$values
        }
    }
    dict set means switched [expr {[tcl::mathop::+ {*}$switched] / [llength $switched]}]
    return $means
}

proc report_latencies {means label} {
    set line "Latency $label:"
    foreach group [lsort [dict keys $means]] {
        append line [format " %s %.3f" $group [dict get $means $group]]
    }
    puts $line
}

# Delay stages ahead of a cell's input, of clock_aon_delay_cell, chained beside it
# A kept cell and its input net take the new stages with their marks lifted. Returns the stages, the
# first of the chain first.
proc add_delay {cell count prefix} {
    set added {}
    set input [input_pin $cell]
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    lassign [lindex [located [list $input]] 0] -> x y
    for {set index 0} {$index < $count} {incr index} {
        set source [$input getNet]
        set net_kept [$source isDoNotTouch]
        $source setDoNotTouch 0
        dict incr ::delay_names $prefix
        lassign [buffer_stage ${prefix}_[dict get $::delay_names $prefix] $::clock_aon_delay_cell $x $y $source] stage net
        move_pin $input $net
        $source setDoNotTouch $net_kept
        set input [input_pin $stage]
        lappend added $stage
    }
    $cell setDoNotTouch $kept
    return [lreverse $added]
}

# Register clock pins below a clock net, through buffers, inverters and gates
proc registers_below {net} {
    set found {}
    foreach iterm [input_loads $net] {
        if {[dict exists $::arrivals $iterm]} {
            lappend found $iterm
            continue
        }
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [llength [$inst getITerms]] > 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$output getNet]]
                }
            }
        }
    }
    return $found
}

# Late gates
# The tree builder places a gate's clock pin like a register's, so the gate's own delay, and any tree below
# it, make its flops late. Such a gate moves up one level, onto the net that drives its cluster buffer,
# while its flops are late by more than half a stage and that net has room under the fanout limit.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $inferred_gate_master && [$inst getName] ni [list $clock_switched_gate $clock_control_gate]} {
        lappend gates $inst
    }
}
set stage_delay $clock_delay_stage
for {set round 0} {$round < 3} {incr round} {
    set arrivals [dict create]
    set means [register_latencies]
    set moved 0
    foreach gate $gates {
        set pin [$gate findITerm CLK]
        set registers [registers_below [[$gate findITerm $clock_gate_output_pin] getNet]]
        if {![llength $registers]} {
            continue
        }
        set group [lindex [dict get $arrivals [lindex $registers 0]] 0]
        set late [expr {[tcl::mathop::+ {*}[lmap iterm $registers {lindex [dict get $arrivals $iterm] 1}]] \
                        / [llength $registers] - [dict get $means $group]}]
        if {$late <= $stage_delay / 2} {
            continue
        }
        set driver ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] getName] ni $cts_buffer_list} {
            continue
        }
        set parent [[input_pin $driver] getNet]
        if {[llength [input_loads $parent]] >= $cts_cluster_size} {
            continue
        }
        set old [$pin getNet]
        move_pin $pin $parent
        incr moved

        # A cluster buffer left without loads goes, and so does each one above it that it empties.
        while {![llength [input_loads $old]] && ![llength [$old getBTerms]]} {
            set empty $driver
            set old [[input_pin $empty] getNet]
            odb::dbNet_destroy [[output_pin $empty] getNet]
            odb::dbInst_destroy $empty
            set driver ""
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] getName] ni $cts_buffer_list} {
                break
            }
        }
    }
    puts "Late gates, round $round: $moved moved up one level"
    if {!$moved} {
        break
    }
}

set delay_names [dict create]
set balance_cells {}
set arrivals [dict create]
set means [register_latencies]
report_latencies $means "after the leaf trees"
set latest [tcl::mathfunc::max {*}[lmap tile [dict keys $tap_nets] {dict get $means $tile}]]
foreach tile [dict keys $tap_nets] {
    set count [expr {int(floor(($latest - [dict get $means $tile]) / $stage_delay))}]
    if {$count > 0} {
        set tap [$block findInst clk_tap_$tile]
        lappend balance_cells {*}[add_delay $tap $count clk_balance_$tile]
        puts "Tile $tile: $count delay stages ahead of its tap"
    }
}
for {set round 0} {$round < 3} {incr round} {
    set arrivals [dict create]
    set means [register_latencies]
    set changed 0
    dict for {name line} $delay_lines {
        lassign $line net cells
        set count [expr {int(round(([dict get $means switched] - [dict get $means $name]) / $stage_delay))}]
        if {$count > 0} {
            dict set delay_lines $name [list $net [concat [add_delay [lindex $cells 0] $count ${name}_line] $cells]]
            set changed 1
        } elseif {$count < 0 && [llength $cells] > 1} {
            set count [expr {min(-$count, [llength $cells] - 1)}]
            foreach cell [lrange $cells 0 [expr {$count - 1}]] {
                set input [[input_pin $cell] getNet]
                set output [[output_pin $cell] getNet]
                foreach iterm [input_loads $output] {
                    move_pin $iterm $input
                }
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $output
            }
            dict set delay_lines $name [list $net [lrange $cells $count end]]
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
    assign_domains
    connect_supplies
    detailed_placement
}
set arrivals [dict create]
report_latencies [register_latencies] "balanced"
dict for {name line} $delay_lines {
    lappend balance_cells {*}[lindex $line 1]
}

keep_as_built [list {*}$balance_cells {*}$designed]
check_placement -verbose

estimate_parasitics -placement
report_stage tree $out [scenes func $repair_corners]
write_db $out/tree.odb
write_def $out/tree.def
