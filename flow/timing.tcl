# Modes, corners and reports of the layout stages after placement

# A scene for each mode and corner, named MODE_CORNER. The mode files sit beside the main SDC.
proc time_modes {modes corners} {
    set folder [file dirname $::env(SDC)]
    foreach mode $modes {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libs $corner]
        }
    }
    foreach mode $modes {
        read_sdc -mode $mode [file join $folder $mode.sdc]
    }
    set_mode [lindex $::modes 0]
}

proc scenes {modes corners} {
    set names {}
    foreach mode $modes {
        foreach corner $corners {
            lappend names ${mode}_$corner
        }
    }
    return $names
}

# Extracted parasitics for each scene. The kit's rules are nominal, so each corner's copy of the SPEF
# scales capacitance by the corner's factor in corner_capacitance.
proc load_parasitics {spef modes corners} {
    set file [open $spef]
    set text [read $file]
    close $file
    foreach corner $corners {
        set scale [dict get $::corner_capacitance $corner]
        set count [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" copy]
        if {$count != 1} {
            error "$spef gives its capacitance in another unit than 1 PF"
        }
        set scaled [file rootname $spef]_$corner.spef
        set file [open $scaled w]
        puts -nonewline $file $copy
        close $file
        foreach mode $modes {
            read_spef -corner ${mode}_$corner $scaled
        }
    }
}

# Slack of every scene, limits, clocks, and the worst setup and hold paths
proc report_stage {stage folder scenes} {
    set report [open $folder/$stage.rpt w]
    puts $report "# $stage"
    set worst_setup [lindex $scenes 0]
    set worst_hold [lindex $scenes 0]
    foreach scene $scenes {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        set line [format "%-12s setup WNS %7.3f ns  TNS %9.2f ns  hold WNS %7.3f ns  TNS %8.2f ns" $scene \
            $setup [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene]]
        puts $report $line
        puts "$stage $line"
        if {$setup < [worst_slack -max -scene $worst_setup]} {
            set worst_setup $scene
        }
        if {$hold < [worst_slack -min -scene $worst_hold]} {
            set worst_hold $scene
        }
    }
    puts $report ""

    with_output_to_variable text {
        report_design_area
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    puts $report $text
    foreach scene $scenes {
        with_output_to_variable text {
            report_clock_latency -scenes $scene
            report_clock_skew -scenes $scene
        }
        puts $report "# clocks in $scene"
        puts $report $text
    }

    foreach scene [list $worst_setup $worst_hold] side {max min} {
        with_output_to_variable text {
            report_checks -path_delay $side -scenes $scene -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
                -fields {slew cap fanout} -format full_clock_expanded -digits 3
        }
        puts $report "# $side paths in $scene"
        puts $report $text
    }
    close $report
}
