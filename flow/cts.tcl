# Timing repair of sas_former behind its clock tree, and detailed placement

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
read_db $::env(TREE_DIR)/tree.odb
source $flow_dir/rc.tcl
time_modes func $repair_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock [join $clock_trunk_layers -]
set_dont_use $dont_use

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
repair_timing -setup -setup_margin $setup_target {*}[tool_options repair_timing_placed]
assign_domains
connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts $out [scenes $modes $repair_corners]
write_db $out/cts.odb
write_def $out/cts.def
