# Fill, final checks and the written views of the routed sas_former

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
source $flow_dir/timing.tcl
set out $::env(FINAL_DIR)
set_thread_count $threads

foreach corner $signoff_corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
}
read_db $::env(ECO_DIR)/eco.odb
source $flow_dir/rc.tcl
set ::clock_tree_built 1
time_modes $modes $signoff_corners
set block [ord::get_db_block]

# Fill
# Decap cells break the kit's Metal1 spacing rule (M1.b), so the rows get plain fill alone. Fill in an
# always-on area joins that area, so that it sits on the area's rail.
filler_placement $fill_cells
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        move_to_region $inst [region_at $inst]
        incr fill_count
    }
}
puts "Fill: $fill_count cells"
connect_supplies

# Checks
check_placement -verbose
foreach name [list $aon_supply $switched_supply $ground] {
    check_power_grid -net $name
}
set antenna_count [check_antennas -report_file $out/antenna.rpt]
if {$antenna_count} {
    error "$antenna_count nets break the antenna rules"
}

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
foreach mode $modes {
    write_sdc -mode $mode $out/final_$mode.sdc
}

# Parasitics and timing at every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
load_parasitics $out/final.spef $modes $signoff_corners
report_stage final $out [scenes $modes $signoff_corners]
report_gating $out/gating.rpt [scenes $modes $signoff_corners]
report_macro_clocks $out/macro_clocks.rpt func_fast

