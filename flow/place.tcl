# Global and detailed placement of sas_former

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
set out $::env(PLACE_DIR)
set_thread_count $threads

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(PDN_DIR)/pdn.odb
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set_dont_use $dont_use

# Read registers at their SRAMs, where the level asks for it
if {$read_path_at_macro} {
    source $flow_dir/tiles.tcl
    source $flow_dir/read_path.tcl
    place_read_registers
}

# Hub registers at the centre of their banks, where the level asks for it
if {$hub_at_centre} {
    source $flow_dir/hub_registers.tcl
    place_hub_registers
}

# Global placement
global_placement -timing_driven -density $place_density
if {$read_path_at_macro} {
    free_read_path
}
if {$hub_at_centre} {
    free_hub_registers
}

# Spare cells, fixed before the chains and the legalizer see the placement
source $flow_dir/spares.tcl

# Scan chains by location, and the scan enable's distribution
source $flow_dir/scan_stitch.tcl
source $flow_dir/scan_enable.tcl

estimate_parasitics -placement
repair_design

# New buffers join the domain of what they drive, and the always-on ones the nearest always-on area.
assign_domains
connect_supplies

fenced_detailed_placement
check_placement -verbose
foreach name [list $aon_supply $switched_supply $ground] {
    check_power_grid -net $name
}

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
