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
source $platform_dir/setRC.tcl
time_modes func $repair_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set_dont_use $dont_use

# Port buffers
# Every port that switches meets a buffer first, so that its load and drive do not depend on the logic
# behind it. Each buffer joins the domain of what it drives, or of the port that it drives.
buffer_ports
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

# New buffers join the domain of what they drive.
assign_domains
connect_supplies
detailed_placement
check_placement -verbose

# Port budgets follow the tree, so the constraints are read again with propagated clocks. Shift and memory
# test join here, because the chains' hold and the BIST ports' paths are timed in those modes alone.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
time_modes {shift mbist} $repair_corners
estimate_parasitics -placement

# Repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
assign_domains
connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts $out [scenes $modes $repair_corners]
write_db $out/cts.odb
write_def $out/cts.def
