# Global route, repair on its wires, antenna repair and detailed route of sas_former

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
source $flow_dir/timing.tcl
set out $::env(ROUTE_DIR)
set_thread_count $threads

foreach corner $repair_corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
}
read_db $::env(CTS_DIR)/cts.odb
source $flow_dir/rc.tcl
set ::clock_tree_built 1
time_modes $modes $repair_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock [join $clock_trunk_layers -]
set_dont_use $dont_use

# Trunk and H-tree kept near their shortest, where the level bounds them
if {$clock_route_bound > 0} {
    foreach net [get_nets $clock_bounded_nets] {
        set xs {}
        set ys {}
        foreach iterm [[[ord::get_db_block] findNet [get_full_name $net]] getITerms] {
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        keep_route_length $net [format %.1f [expr {$clock_route_bound * [microns $span]}]]
        puts [format "Route bound %s: %.1f um" [get_full_name $net] [expr {$clock_route_bound * [microns $span]}]]
    }
}

# Global route
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route $out [scenes $modes $repair_corners]

# Repair on the global routes
global_route -start_incremental
repair_design
repair_hold
repair_timing -setup -setup_margin $setup_target {*}[tool_options repair_timing_placed]
if {$design_cap_margin > 0} {
    repair_design -cap_margin $design_cap_margin
}
assign_domains
connect_supplies
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

# Antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
global_route -start_incremental
assign_domains
connect_supplies
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $out/antenna_global.rpt

# Detailed route
detailed_route -output_drc $out/route_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1

check_diodes $out/route_drc.rpt
if {[check_antennas -report_file $out/antenna.rpt]} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    check_diodes $out/route_drc.rpt
    detailed_route -output_drc $out/route_drc.rpt \
        -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
    check_diodes $out/route_drc.rpt
    check_antennas -report_file $out/antenna.rpt
}

write_db $out/route.odb
write_def $out/route.def

# Timing on extracted wires. The database is written first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/route.spef
load_parasitics $out/route.spef $modes $repair_corners
report_stage route $out [scenes $modes $repair_corners]
