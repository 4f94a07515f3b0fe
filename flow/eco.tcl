# Setup repair on the routed sas_former, with only the changed cells placed and their nets routed again

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
source $flow_dir/timing.tcl
set out $::env(ECO_DIR)
set_thread_count $threads

foreach corner $signoff_corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
}
read_db $::env(ROUTE_DIR)/route.odb
source $flow_dir/rc.tcl
set ::clock_tree_built 1
time_modes $modes $signoff_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock [join $clock_trunk_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]

# The scaled copies of the route stage's parasitics are written beside the SPEF, so it is copied here first.
file copy -force $::env(ROUTE_DIR)/route.spef $out/route.spef
load_parasitics $out/route.spef $modes $signoff_corners

# Cells and connections before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connections [$net getName] [net_pins $net]
    }
}

# Repair, sizing first
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
    {*}[tool_options repair_timing]
repair_timing -setup -setup_margin $eco_setup_margin {*}[tool_options repair_timing]
repair_hold {*}[tool_options repair_timing]
write_hold_slacks $out/hold_seen.txt [scenes $modes $signoff_corners] $hold_report_bound

# Legalize the new and resized cells alone. The other cells are locked while the legalizer runs, because
# it would otherwise shift neighbours whose wires are kept.
set changed [dict create]
set locked {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        dict set changed $name 1
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
puts "ECO: $added cells added, [expr {[dict size $changed] - $added}] resized, $removed removed"
# assign_domains takes the route stage's diodes out of the always-on areas they stand in, and diode_domains
# puts them back. Without it they are tied to VDD_SW there and short the rails.
assign_domains
diode_domains
connect_supplies
fenced_detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the nets of changed cells and connections
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set reroute [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            set reroute 1
        }
    }
    if {$reroute} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "ECO: $touched nets to route again"
global_route -end_incremental
check_placement -verbose
detailed_route -output_drc $out/eco_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1

# Antennas
check_diodes
if {[check_antennas -report_file $out/antenna.rpt]} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    check_diodes
    detailed_route -output_drc $out/eco_drc.rpt \
        -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
    check_diodes
    check_antennas -report_file $out/antenna.rpt
}

write_db $out/eco.odb
write_def $out/eco.def

# Timing on extracted wires, after the database is written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco.spef
load_parasitics $out/eco.spef $modes $signoff_corners
report_stage eco $out [scenes $modes $signoff_corners]
