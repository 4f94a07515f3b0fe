# Clock distribution of sas_former: port buffers, root, trunk, H-tree, taps, leaf trees and the always-on branch

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
source $flow_dir/timing.tcl
source $flow_dir/tiles.tcl
source $flow_dir/distribution.tcl
source $flow_dir/leaves.tcl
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

# Clock gates
# Every gate below the taps, inferred or placed by the RTL, gets its subtree first, so that the delay from
# its clock pin to its registers is known when its tap's tree is built.
set gates {}
set gate_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $inferred_gate_master || [is_spare $inst] \
            || [$inst getName] in [list $clock_switched_gate $clock_control_gate]} {
        continue
    }
    set net [[$inst findITerm $clock_gate_output_pin] getNet]
    if {$net eq "NULL" || ![llength [input_loads $net]]} {
        continue
    }
    lappend gates $inst
    dict set gate_buffers $inst [gate_subtree $inst clk_gate_[llength $gates]]

    # A switched gate that moved into another tile takes that tile's tap.
    set pin [$inst findITerm CLK]
    if {[domain_of $inst] eq "switched" && [lsearch -exact [dict values $tap_nets] [$pin getNet]] >= 0} {
        move_pin $pin [dict get $tap_nets [tile_of $inst]]
    }
}
set buffered [llength [lmap {gate cells} $gate_buffers {if {[llength $cells]} {set gate} continue}]]
puts "Clock gates: [llength $gates], $buffered of them with buffers below"

# Always-on branch
# The always-on registers see the clock through the same wire as the switched ones: a trunk of
# clock_trunk_cell from the west region to the always-on corridor at the strip's centre and back, on the
# trunk rule. It leaves and returns along the channel's north and south edges, because along the centre
# line it crowded the switched trunk and H-tree into detours of up to 37%. Its delay then follows the switched trunk's from corner to corner, and from one extraction to
# another, where delay stages alone come 0.1 to 0.2 ns early at fast once balanced at slow. The control gate
# and the always-on delay line hang from its end, and the registers on clk and those behind the control
# gate from delay lines of their own, so that both can be balanced to the switched registers.
set clock_net [[$block findBTerm clk] getNet]
set control_gate [$block findInst $clock_control_gate]
set control_net [[$control_gate findITerm $clock_gate_output_pin] getNet]
set corridor [lindex [[$block findRegion aon_corridor] getBoundaries] 0]
set corridor_y [expr {([$corridor yMin] + [$corridor yMax]) / 2}]
set aon_loads {}
foreach iterm [input_loads $clock_net] {
    if {[$iterm getInst] ni [list $switched_gate $control_gate]} {
        lappend aon_loads $iterm
    }
}
set source $clock_net
set inset [dbu $clock_aon_trunk_inset]
set places [list [list [expr {[$west xMax] - $inset}] [expr {min([$west yMax], $channel_hi) - $inset}]] \
                 [list [expr {$centre_x - $inset}] $corridor_y] \
                 [list [expr {[$west xMax] - $inset}] [expr {max([$west yMin], $channel_lo) + $inset}]]]
# The always-on trunk's nets keep the default width. Sign-off extracts a net of the trunk rule at the
# default width, and on this trunk, out and back over the strip, that made it 0.04 ns a segment slower at
# fast than the layout's own timing saw (1,227 against 783 ohms), so the always-on registers at the echo
# port missed hold at sign-off by 0.014 ns. At the default width both see the same wires.
set aon_trunk_nets {}
foreach place $places index {0 1 2} {
    lassign [buffer_stage clk_aon_trunk_$index $clock_trunk_cell {*}$place $source] cell net
    lappend designed $cell
    if {$index < 2} {
        lappend aon_trunk_nets $net
    }
    set source $net
}
set aon_trunk_net $source
move_pin [$control_gate findITerm CLK] $aon_trunk_net

# The router would cure the long always-on nets' antennas with diodes of its own, which cannot move out of the
# switched rows that the wires cross. Each gets a diode beside its load instead.
set diode_master [[ord::get_db] findMaster $diode_cell]
foreach index {1 2} {
    set load [$block findInst clk_aon_trunk_$index]
    set diode [odb::dbInst_create $block $diode_master clk_aon_trunk_${index}_diode]
    $diode setLocation [[$load getBBox] xMax] [[$load getBBox] yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [[input_pin $load] getNet]
}
puts [format "Always-on trunk: out and back over %.0f um" [microns [expr {[lindex $places 1 0] - [lindex $places 0 0]}]]]

lassign [lindex [located [list [$control_gate findITerm $clock_gate_output_pin]]] 0] -> line_x line_y
foreach {name net loads} [list clk_aon $aon_trunk_net $aon_loads clk_ctl $control_net [input_loads $control_net]] {
    lassign [buffer_stage ${name}_line_0 $clock_aon_delay_cell $line_x $line_y $net] cell line_net
    foreach iterm $loads {
        move_pin $iterm $line_net
    }
    dict set delay_lines $name [list $net [list $cell]]
    dict set line_nets $name $line_net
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
foreach net [concat $trunk_nets $aon_trunk_nets] {
    $net setDoNotTouch 1
}

# The tree builder can drive up to ten leaf buffers straight from the port of a small clock, over the
# fanout limit. Such a root is split over buffers, each taking the loads nearest to it, and the split is
# repeated one level up while the port still drives more than a cluster (tap_tck reaches 82 registers).
foreach clock_port $clock_ports {
    set net [[$block findBTerm $clock_port] getNet]
    set level 0
    while {[llength [$net getITerms]] > $cts_cluster_size} {
        set loads [lsort -integer -index 0 [lmap iterm [$net getITerms] {
            list [lindex [$iterm getAvgXY] 1] $iterm
        }]]
        set count [llength $loads]
        set groups [expr {($count + $cts_cluster_size - 1) / $cts_cluster_size}]
        set size [expr {($count + $groups - 1) / $groups}]
        set prefix [expr {$level == 0 ? "" : "level${level}_"}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set name ${prefix}${group}_$clock_port
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_root_$name]
            set branch [odb::dbNet_create $block clknet_root_$name]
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
        incr level
    }
}

assign_domains
connect_supplies
detailed_placement

# Leaf trees
# Under each tap and each always-on delay line the tree is built from the registers up. The first build
# gives each gate the level that the cells below it suggest. Later builds measure, on global routes at
# slow, each gate's delay to its registers and each level's arrival, and build again until no gate moves.
set_propagated_clock [all_clocks]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set roots [dict create]
foreach tile [dict keys $tap_nets] {
    set net [dict get $tap_nets $tile]
    dict set roots $tile [list $net [[input_pin [[root_driver $net] getInst]] getNet] [expr {$cts_cluster_size - 1}]]
}
dict for {name net} $line_nets {
    dict set roots $name [list $net "" 0]
}

proc is_gate {inst} {
    return [expr {[[$inst getMaster] getName] eq $::inferred_gate_master}]
}

# Register clock pins below a net, through buffers and gates
proc sinks_below {net} {
    set found {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_gate $inst] || [string match $::port_buffer_pattern [[$inst getMaster] getName]]} {
            lappend found {*}[sinks_below [[output_pin $inst] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc buffers_below {net} {
    set loads [input_loads $net]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match $::port_buffer_pattern [[$inst getMaster] getName]]} {
        return [expr {1 + [buffers_below [[output_pin $inst] getNet]]}]
    }
    foreach iterm $loads {
        if {[string match $::port_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
            return [expr {1 + [buffers_below [[output_pin [$iterm getInst]] getNet]]}]
        }
    }
    return 0
}

proc root_loads {name} {
    lassign [dict get $::roots $name] root_net input_net
    set loads [input_loads $root_net]
    if {$input_net ne ""} {
        set root_cell [[root_driver $root_net] getInst]
        foreach iterm [input_loads $input_net] {
            if {[$iterm getInst] ne $root_cell} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# Items of a root, each gate at its asked level, and the gates' delays for the order of their moves
proc root_items {name} {
    set items {}
    foreach entry [located [root_loads $name]] {
        set iterm [lindex $entry 0]
        lappend items [list {*}$entry [expr {[dict exists $::asked $iterm] ? [dict get $::asked $iterm] : 0}]]
    }
    return $items
}

proc gate_delays {} {
    set delays [dict create]
    foreach gate $::gates {
        dict set delays [$gate findITerm CLK] [dict get $::gate_delays $gate]
    }
    return $delays
}

proc build_roots {} {
    set levels [dict create]
    dict for {name root} $::roots {
        lassign $root root_net input_net input_room
        set depth [dict get $::depths $name]
        set items [fit_levels [root_items $name] $depth [gate_delays] $input_room]
        if {$items eq ""} {
            error "the clock sinks of $name do not fit under $depth levels"
        }
        foreach item $items {
            dict set levels [lindex $item 0] [lindex $item 3]
        }
        set lowest [expr {[dict exists $::leaf_inner_levels $name] ? [dict get $::leaf_inner_levels $name] : $::leaf_inner_level}]
        dict set ::leaf_cells $name [build_leaves $items $depth $root_net $input_net clk_leaf_$name $lowest]
    }
    assign_domains
    connect_supplies
    detailed_placement
    global_route
    estimate_parasitics -global_routing
    return $levels
}

# Arrival of each level of a root: its registers at level 0, the inputs of the buffers of level - 1 above
# them, and the root cell's input at depth + 1
proc level_arrivals {name} {
    lassign [dict get $::roots $name] root_net input_net
    set depth [dict get $::depths $name]
    set by_level [dict create]
    foreach entry [dict get $::leaf_cells $name] {
        lassign $entry inst level
        dict lappend by_level [expr {$level + 1}] [arrival_of [input_pin $inst]]
        foreach iterm [input_loads [[output_pin $inst] getNet]] {
            if {$level == 0 && ![is_gate [$iterm getInst]]} {
                dict lappend by_level 0 [arrival_of $iterm]
            }
        }
    }
    if {$input_net ne ""} {
        dict set by_level [expr {$depth + 1}] [arrival_of [input_pin [[root_driver $root_net] getInst]]]
    }
    set arrivals {}
    for {set level 0} {$level <= $depth + ($input_net ne "")} {incr level} {
        if {![dict exists $by_level $level]} {
            error "$name has nothing at level $level"
        }
        lappend arrivals [mean_of [dict get $by_level $level]]
    }
    return $arrivals
}

# Gates and their first asks
set gate_delays [dict create]
set asked [dict create]
foreach gate $gates {
    set delay [expr {$clock_gate_delay + [buffers_below [[$gate findITerm $clock_gate_output_pin] getNet]] * $clock_level_delay}]
    dict set gate_delays $gate $delay
    dict set asked [$gate findITerm CLK] [expr {int(round($delay / $clock_level_delay))}]
}
# The SRAMs' BIST clock pins hang macro_bist_clock_level levels up, behind a buffer of their own at the
# macro. The collars' registers that drive the BIST inputs sit behind their collar's gate, whose subtree
# reaches them about 0.3 ns before the SRAM's own leaf, and the BIST inputs ask 0.27 to 0.32 ns of hold at
# fast. The buffer takes back part of that lead at slow, where it only widens the tile's spread, and less
# at fast, where the hold is needed. The functional clock pins stay with the registers unless the level
# names macro_clock_buffer (below).
set bist_clock_pins 0
set bist_pins_of [dict create]
dict for {name root} $roots {
    foreach iterm [root_loads $name] {
        if {[[$iterm getInst] isBlock] && [[$iterm getMTerm] getName] in $macro_bist_clock_pins} {
            dict lappend bist_pins_of [$iterm getInst] $iterm
            incr bist_clock_pins
        }
    }
}
set bist_index 0
dict for {macro pins} $bist_pins_of {
    set source [[lindex $pins 0] getNet]
    if {$macro_bist_clock_buffer eq ""} {
        foreach iterm $pins {
            dict set asked $iterm $macro_bist_clock_level
        }
        continue
    }
    set box [[lindex $pins 0] getBBox]
    lassign [buffer_stage clk_bist_$bist_index $macro_bist_clock_buffer \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $source] buffer net
    foreach iterm $pins {
        move_pin $iterm $net
    }
    dict set asked [input_pin $buffer] $macro_bist_clock_level
    incr bist_index
}
puts "SRAM BIST clock pins: $bist_clock_pins at level $macro_bist_clock_level, behind $bist_index buffers"

# Where the level names macro_clock_buffer, each SRAM's own clock pins hang one level up behind a buffer of
# their own at the macro, so that they see the clock a little before the registers of their leaf level and
# not after them, as the last pin at the end of a leaf's longest wire
set macro_clock_index 0
if {$macro_clock_buffer ne ""} {
    set clock_pins_of [dict create]
    dict for {name root} $roots {
        foreach iterm [root_loads $name] {
            if {[[$iterm getInst] isBlock] && [[$iterm getMTerm] getName] ni $macro_bist_clock_pins} {
                dict lappend clock_pins_of [$iterm getInst] $iterm
            }
        }
    }
    dict for {macro pins} $clock_pins_of {
        set box [[lindex $pins 0] getBBox]
        lassign [buffer_stage clk_sram_$macro_clock_index $macro_clock_buffer \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [[lindex $pins 0] getNet]] buffer net
        foreach iterm $pins {
            move_pin $iterm $net
        }
        dict set asked [input_pin $buffer] 1
        incr macro_clock_index
    }
}
puts "SRAM clock pins behind $macro_clock_index buffers of their own"
set gate_root [dict create]
dict for {name root} $roots {
    foreach iterm [root_loads $name] {
        if {[is_gate [$iterm getInst]]} {
            dict set gate_root $iterm $name
        }
    }
}
set depths [dict create]
set tile_depth 0
dict for {name root} $roots {
    set items [root_items $name]
    set depth [least_depth $items [gate_delays] [lindex $root 2]]
    if {[dict exists $tap_nets $name]} {
        set tile_depth [expr {max($tile_depth, $depth)}]
    } else {
        # A delay line has no room beside its last cell, so its tree is as deep as its gates ask.
        set depth [tcl::mathfunc::max $depth {*}[lmap item $items {lindex $item 3}]]
    }
    dict set depths $name $depth
}
foreach tile [dict keys $tap_nets] {
    dict set depths $tile $tile_depth
}
puts "Leaf trees: [join [lmap {name depth} $depths {format "%s %d" $name $depth}] {, }] levels"
set leaf_cells [dict create]
set levels [build_roots]

# Buffers below the gates
# The slew limit at typical, over the kit's ratio of typical to slow transition, bounds the slew at slow
# that a gate may give its registers. A gate within its cluster diameter must meet it unbuffered.
set buffered 0
foreach gate $gates {
    set net [[$gate findITerm $clock_gate_output_pin] getNet]
    if {[llength [dict get $gate_buffers $gate]]} {
        continue
    }
    set loads [input_loads $net]
    set slew 0.0
    foreach iterm $loads {
        set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max_rise])}]
    }
    if {$slew <= $gate_slew_limit} {
        continue
    }
    set width [span [located [list [$gate findITerm $clock_gate_output_pin] {*}$loads]]]
    if {$width <= $gate_cluster_diameter} {
        error [format "%s gives its registers %.3f ns within %.1f um" [$gate getName] $slew $width]
    }
    lassign [group_buffer [located $loads] clk_gate_slew_$buffered] buffer item
    move_pin [lindex $item 0] $net
    dict set gate_buffers $gate [list $buffer]
    incr buffered
}
puts "Clock gates: $buffered take a buffer for slew"

# Measured builds
for {set pass 1} {$pass <= $leaf_passes} {incr pass} {
    if {$pass > 1} {
        assign_domains
        connect_supplies
        detailed_placement
        global_route
        estimate_parasitics -global_routing
    }
    set moved 0
    set spread 0.0
    dict for {name root} $roots {
        set arrivals [level_arrivals $name]
        set target [lindex $arrivals 0]
        foreach gate $gates {
            # A gate below another gate (the MBIST sequencer's counters) is timed with the gate above it.
            set pin [$gate findITerm CLK]
            if {![dict exists $gate_root $pin] || [dict get $gate_root $pin] ne $name} {
                continue
            }
            # The delay runs to the middle of the earliest and latest registers below the gate, so that a late
            # group (the counters behind the gates below the MBIST sequencer's gate) is not left late by the mean.
            set below [lmap iterm [sinks_below [[$gate findITerm $clock_gate_output_pin] getNet]] {arrival_of $iterm}]
            set delay [expr {([tcl::mathfunc::min {*}$below] + [tcl::mathfunc::max {*}$below]) / 2.0 - [arrival_of $pin]}]
            dict set gate_delays $gate $delay
            set best 0
            for {set level 1} {$level < [llength $arrivals]} {incr level} {
                if {abs([lindex $arrivals $level] + $delay - $target) < abs([lindex $arrivals $best] + $delay - $target)} {
                    set best $level
                }
            }
            set late [expr {[lindex $arrivals [dict get $levels $pin]] + $delay - $target}]
            set spread [expr {max($spread, abs($late))}]
            # A gate about halfway between two levels keeps its level unless the other is clearly better,
            # because every move shifts the levels' arrivals and such gates would swap from build to build.
            set gain [expr {abs($late) - abs([lindex $arrivals $best] + $delay - $target)}]
            if {$best != [dict get $asked $pin] && $gain > $leaf_level_gain} {
                dict set asked $pin $best
                incr moved
            }
        }
    }
    puts [format "Leaf trees, pass %d: gates up to %.3f ns off their registers' level, %d ask another level" \
        $pass $spread $moved]
    if {!$moved} {
        break
    }
    dict for {name root} $roots {
        lassign $root root_net input_net
        remove_leaves [dict get $leaf_cells $name] $root_net $input_net
    }
    set levels [build_roots]
}
set leaf_count 0
dict for {name cells} $leaf_cells {
    incr leaf_count [llength $cells]
}
puts "Leaf trees: $leaf_count buffers, [llength [concat {*}[dict values $gate_buffers]]] below the gates"

# Balance
# Latencies from global routes, because placement estimates price the trunk's wide upper-layer wires like
# signal wires. A tile whose registers see their clock earlier than the latest tile's by more than half a
# delay stage gets delay stages ahead of its tap and the gates beside it. Each delay line of the always-on
# branch takes the count of stages that brings its registers closest to the switched mean at slow and at
# fast together, because a line of small buffers speeds up more from slow to fast than the trunk's wires.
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
        if {[is_spare $inst]} {
            continue
        }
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


# Tiles
# Each tile's registers are brought to the latest tile's, by their delay from the tap's input and the tiles'
# own delay stages, in up to three rounds. The trunk and H-tree are the same for every tile by design, and
# their long wires vary from one global route to the next by up to 0.1 ns, so they are left out here. The
# ECO stage balances the tiles again on extracted wires.
for {set round 0} {$round < 3} {incr round} {
    set arrivals [dict create]
    set means [register_latencies]
    set natural [dict create]
    set stage_delay [dict create]
    foreach tile [dict keys $tap_nets] {
        set tap [$block findInst clk_tap_$tile]
        set stages [tile_stages $tile]
        set start [expr {[llength $stages] ? [lindex $stages end] : $tap}]
        set chain [expr {[arrival_of [input_pin $tap]] - [arrival_of [input_pin $start]]}]
        dict set stage_delay $tile [expr {[llength $stages] ? $chain / [llength $stages] : $clock_delay_stage}]
        dict set natural $tile [expr {[dict get $means $tile] - [arrival_of [input_pin $tap]]}]
    }
    report_latencies $natural "from the taps, round $round"
    set latest [tcl::mathfunc::max {*}[dict values $natural]]
    set changed 0
    foreach tile [dict keys $tap_nets] {
        set want [expr {int(floor(($latest - [dict get $natural $tile]) / [dict get $stage_delay $tile] + 0.5))}]
        set count [expr {$want - [llength [tile_stages $tile]]}]
        if {$count} {
            change_tile $tile $count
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
set balance_stages [dict create]
foreach tile [dict keys $tap_nets] {
    dict set balance_stages $tile [tile_stages $tile]
}
set balance_cells [concat {*}[dict values $balance_stages]]
puts "Tiles: [join [lmap {tile stages} $balance_stages {format "%s %d" $tile [llength $stages]}] {, }] delay stages"

# Always-on lines
# Each line takes the count of delay stages that brings its registers closest to the switched mean at slow
# and at fast together, in up to four rounds. The ECO stage balances the lines again on extracted wires.
for {set round 0} {$round < 4} {incr round} {
    set arrivals [dict create]
    set means [register_latencies]
    set fast [clock_means func_fast 8]
    set changed 0
    foreach name [dict keys $delay_lines] {
        set slow_gap [expr {[dict get $means switched] - [dict get $means $name]}]
        set fast_gap [expr {[dict get $fast switched] - [dict get $fast $name]}]
        set count [lindex [line_change $name $slow_gap $fast_gap] 0]
        puts [format "Line %s: %.3f ns early at slow, %.3f at fast, %+d delay stages" $name $slow_gap $fast_gap $count]
        if {$count} {
            change_line $name $count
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
report_latencies [register_latencies] "balanced at slow"
report_latencies [clock_means func_fast 1] "balanced at fast"
foreach name [dict keys $delay_lines] {
    lappend balance_cells {*}[line_chain $name]
}

keep_as_built [list {*}$balance_cells {*}$designed]
check_placement -verbose

estimate_parasitics -placement
report_stage tree $out [scenes func $repair_corners]
write_db $out/tree.odb
write_def $out/tree.def
