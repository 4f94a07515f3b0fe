# Clock tree of sas_former, timing repair behind it and detailed placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
source $flow_dir/timing.tcl
set out $::env(CTS_DIR)
set_thread_count $threads

foreach corner $repair_corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
}
read_db $::env(PLACE_DIR)/place.odb
source $flow_dir/rc.tcl
time_modes func $repair_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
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

# Tree
# clk, ctl_clk behind the always-on gate and the switched clock behind its own gate form one tree from the
# clk port, so the port registers at both ends of the strip are balanced against each other.
clock_tree_synthesis \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    {*}[tool_options clock_tree_synthesis]
report_cts -out_file $out/cts_tree.rpt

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

# New buffers join the domain of what they drive.
assign_domains
connect_supplies
detailed_placement
check_placement -verbose

# Port budgets follow the tree, so the constraints are read again with propagated clocks. The test modes
# and memory test join here, because the chains' hold, the scan_en paths and the BIST ports' paths are timed
# in those modes alone.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
time_modes {shift capture mbist} $repair_corners
estimate_parasitics -placement

# Repair
# Hold goes first, because the setup repair mends any hold miss that it meets with plain buffers.
repair_hold
repair_timing -setup
assign_domains
connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts $out [scenes $modes $repair_corners]
write_db $out/cts.odb
write_def $out/cts.def
