# scan_en and switched test_mode distribution, sourced by the placement stage after the chains are stitched
#
# The always-on part stays on VDD cells in the west region: the port's buffer drives a tree to every
# always-on select pin and test enable, and to the west input clamp. Behind the clamp a switched trunk runs
# along the channel's centre line, one buffer a tile column, and each tile's tap drives a local tree. The
# nets and cells are kept from the repairs, which would otherwise rebuild them for slew alone.

source $flow_dir/tiles.tcl
source $flow_dir/distribution.tcl

set block [ord::get_db_block]
set port_net [[$block findBTerm $scan_enable_port] getNet]
set clamp [$block findInst $scan_enable_clamp]
if {$clamp eq "NULL"} {
    error "no scan enable clamp $scan_enable_clamp"
}
set switched_net [[output_pin $clamp] getNet]
set west [lindex [[$block findRegion aon_west] getBoundaries] 0]
lassign [channel_span] channel_lo channel_hi
set centre_y [expr {($channel_lo + $channel_hi) / 2}]

# Always-on part
set aon_loads {}
foreach iterm [input_loads $port_net] {
    if {[domain_of [$iterm getInst]] ne "aon"} {
        error "scan_en reaches the switched cell [[$iterm getInst] getName] ahead of its clamp"
    }
    lappend aon_loads $iterm
}
set pin_box [[lindex [[$block findBTerm $scan_enable_port] getBPins] 0] getBBox]
lassign [buffer_stage scan_en_aon_root $scan_enable_cell [expr {[$west xMin] + [dbu 10.0]}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $port_net] root root_net
set aon_cells [list $root {*}[buffer_tree $root_net $aon_loads $scan_enable_cell scan_en_aon $cts_cluster_size]]

# Switched trunk
# The clamp moves to the region's east edge on the centre line, and the trunk's first buffer stands
# just outside the region beside it.
set clamp_master [$clamp getMaster]
$clamp setLocation [expr {[$west xMax] - [$clamp_master getWidth] - [dbu 2.0]}] $centre_y
set tile_list [tiles]
set columns {}
foreach tile $tile_list {
    dict set columns [dict get $tile column] [lindex [dict get $tile tap] 0]
}
set switched_loads [input_loads $switched_net]
set trunk_cells {}
set source $switched_net
set x [expr {[$west xMax] + [dbu 10.0]}]
foreach column [lsort -integer [dict keys $columns]] {
    if {$column > 0} {
        set x [dict get $columns $column]
    }
    lassign [buffer_stage scan_en_trunk_$column $scan_enable_trunk_cell $x $centre_y $source] trunk trunk_net
    lappend trunk_cells $trunk
    dict set trunk_of $column $trunk_net
    set source $trunk_net
}

# Taps and local trees
set tile_loads [dict create]
foreach iterm $switched_loads {
    set inst [$iterm getInst]
    if {[domain_of $inst] ne "switched"} {
        error "the switched scan enable reaches the always-on cell [$inst getName]"
    }
    dict lappend tile_loads [tile_of $inst] $iterm
}
set tap_cells {}
set local_cells {}
foreach tile $tile_list {
    set name [dict get $tile name]
    lassign [dict get $tile tap] x y
    lassign [buffer_stage scan_en_tap_$name $scan_enable_trunk_cell $x $y [dict get $trunk_of [dict get $tile column]]] tap tap_net
    lappend tap_cells $tap
    if {![dict exists $tile_loads $name]} {
        error "tile $name has no switched scan enable load"
    }
    lappend local_cells {*}[buffer_tree $tap_net [dict get $tile_loads $name] $scan_enable_cell scan_en_$name $cts_cluster_size]
    puts "scan_en tile $name: [llength [dict get $tile_loads $name]] loads"
}

keep_as_built [list {*}$aon_cells {*}$trunk_cells {*}$tap_cells {*}$local_cells]
$port_net setDoNotTouch 1
$switched_net setDoNotTouch 1

puts "scan_en: [llength $aon_loads] always-on loads under [llength $aon_cells] buffers, [llength $switched_loads]\
      switched loads under [llength $trunk_cells] trunk, [llength $tap_cells] tap and [llength $local_cells] local buffers"

# test_mode behind its clamp
# The switched test_mode reaches the bank read gates along the whole strip, so it runs on a line of its own
# beside the scan_en trunk, one buffer a tile column, each driving its column's loads. Left to the repairs,
# the clamp drove the far gates over 3.5 mm with its own and four repair buffers, at a 2.58 ns edge against
# Liberty's 2.507 ns.
set test_mode_clamps [lmap iterm [input_loads [[$block findBTerm $test_mode_port] getNet]] {
    set inst [$iterm getInst]
    expr {[string match $scan_input_clamp_unit.* [$inst getName]] ? $inst : [continue]}
}]
if {[llength $test_mode_clamps] != 1} {
    error "test_mode meets [llength $test_mode_clamps] west input clamps, where the RTL has one"
}
set test_mode_net [[output_pin [lindex $test_mode_clamps 0]] getNet]
set column_loads [dict create]
foreach iterm [input_loads $test_mode_net] {
    if {[domain_of [$iterm getInst]] ne "switched"} {
        error "the switched test_mode reaches the always-on cell [[$iterm getInst] getName]"
    }
    dict lappend column_loads [dict get [lindex [lmap tile $tile_list {
        expr {[dict get $tile name] eq [tile_of [$iterm getInst]] ? $tile : [continue]}
    }] 0] column] $iterm
}
set test_mode_cells {}
set source $test_mode_net
set x [expr {[$west xMax] + [dbu 10.0]}]
set line_y [expr {$centre_y + [dbu 10.0]}]
foreach column [lsort -integer [dict keys $columns]] {
    if {$column > 0} {
        set x [dict get $columns $column]
    }
    lassign [buffer_stage test_mode_line_$column $scan_enable_trunk_cell $x $line_y $source] cell net
    lappend test_mode_cells $cell
    if {[dict exists $column_loads $column]} {
        foreach iterm [dict get $column_loads $column] {
            move_pin $iterm $net
        }
    }
    set source $net
}
keep_as_built $test_mode_cells
$test_mode_net setDoNotTouch 1
puts "test_mode: [llength [concat {*}[dict values $column_loads]]] switched loads on a line of [llength $test_mode_cells] buffers"
