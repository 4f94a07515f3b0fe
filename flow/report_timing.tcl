# Timing of a placed stage of sas_former at the slow corner, ideal clocks

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
estimate_parasitics -placement

# The SDC sets the same derate. It is set again here, so that this report holds to the target whatever SDC
# it is given.
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set report [open $::env(TIMING_REPORT) w]
puts $report "# [file tail $::env(TIMING_DB)], [file tail $::env(SDC)], grade $::env(SAS_GRADE), slow corner, placement parasitics"
puts $report [format "# OCV derate %.0f%%, setup uncertainty as the grade's constraints set it" [expr {100 * $ocv_derate}]]
foreach clock [all_clocks] {
    puts $report [format "# clock %-9s period %7.3f ns" [get_name $clock] [get_property $clock period]]
}

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts $report [format "WNS %.3f ns" $wns]
puts $report [format "TNS %.1f ns" $tns]
puts $report [format "hold WNS %.3f ns (ideal clocks)" $hold]
puts $report ""
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
        -format full_clock_expanded -digits 3
}
puts $report $paths
puts $report "# end"
close $report
puts [format "Placed timing: WNS %.3f ns, TNS %.1f ns" $wns $tns]
