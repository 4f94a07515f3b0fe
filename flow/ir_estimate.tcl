# Power and static drop of the placed design at the typical corner, fed at the taps only

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
set out [file dirname $::env(IR_REPORT)]
set_thread_count $threads

foreach lib $typical_libs {
    read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
estimate_parasitics -placement

# Without the workload, every data net toggles in one cycle of ir_activity, which is more than the
# steady scatter interval shows for most of the block.
set_power_activity -global -activity $ir_activity
set report [open $::env(IR_REPORT) w]
with_output_to_variable power {report_power}
puts $report $power

# The chip's straps land on the tap pins, so each pin is a source.
set block [ord::get_db_block]
set supply_volts 1.2
foreach name [list $aon_supply $switched_supply $ground] {
    set sources $out/$name.vsrc
    set file [open $sources w]
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set volts [expr {$name eq $ground ? 0.0 : $supply_volts}]
            puts $file "$x, $y, [microns [$box getDX]], $volts"
        }
    }
    close $file
    set_pdnsim_net_voltage -net $name -voltage [expr {$name eq $ground ? 0.0 : $supply_volts}]
    with_output_to_variable drop {analyze_power_grid -net $name -vsrc $sources -voltage_file $out/$name.voltage.csv}
    puts $report "== $name"
    puts $report $drop
}
close $report
