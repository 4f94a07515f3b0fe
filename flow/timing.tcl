# Modes, corners and reports of the layout stages after placement

# A scene for each mode and corner, named MODE_CORNER. The mode files sit beside the main SDC.
set loaded_modes {}
proc time_modes {modes corners} {
    set folder [file dirname $::env(SDC)]
    foreach mode $modes {
        if {$mode ni $::loaded_modes} {
            lappend ::loaded_modes $mode
        }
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

# Hold repair
# The kit's delay cells are freed around the hold repair alone: everywhere else they stay dont-use, because
# the resizer would take them for buffers on setup-critical nets. Every endpoint is repaired to hold_margin
# above the clock uncertainty, the larger of the corners' margins against sign-off's extraction
# (doc/specification.rst, "Clock distribution").
proc repair_hold {args} {
    # Hold repair also sizes buffers that other repairs placed into delay cells. Those take a hold name too,
    # so that every delay cell in the layout carries the name of the hold repair that chose it.
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin [tcl::mathfunc::max {*}[dict values $::hold_margins]] -hold_missed_only {*}$args
    set_dont_use $::dont_use
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ni $::hold_cells || [string match hold* $name]} {
            continue
        }
        if {[dict exists $before $name] && [dict get $before $name] in $::hold_cells} {
            continue
        }
        $inst rename hold_$name
        incr renamed
    }
    puts "Hold repair: $renamed buffers sized into delay cells take a hold name"
}

# Hold slack of every endpoint under the given bound, worst over the scenes, as "pin slack" lines
proc write_hold_slacks {file scenes bound} {
    set worst [dict create]
    foreach scene $scenes {
        with_output_to_variable text {
            report_checks -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $bound -format end -digits 4
        }
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(\S+)\s+(?:\(\S+\)\s+)?[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s+\((?:MET|VIOLATED)\)\s*$} $line -> pin slack]} {
                if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                    dict set worst $pin $slack
                }
            }
        }
    }
    set out [open $file w]
    puts $out "# hold slack in ns at each endpoint under $bound ns, worst of [join $scenes {, }]"
    dict for {pin slack} $worst {
        puts $out "$pin $slack"
    }
    close $out
    puts "Hold slacks: [dict size $worst] endpoints under $bound ns in $file"
}

# Clock-gating checks: the worst setup and hold path into the enable of every clock gate, by scene
proc report_gating {file scenes} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::inferred_gate_master} {
            lappend gates [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/GATE]
        }
    }
    set report [open $file w]
    puts $report "# clock-gating checks on the enables of [llength $gates] clock gates"
    foreach scene $scenes {
        with_output_to_variable setup {
            report_checks -path_delay max -scenes $scene -to $gates -format end -digits 3
        }
        with_output_to_variable hold {
            report_checks -path_delay min -scenes $scene -to $gates -format end -digits 3
        }
        puts $report "# $scene"
        puts $report $setup
        puts $report $hold
    }
    with_output_to_variable text {
        report_checks -path_delay max -scenes [lindex $scenes 0] -to $gates -format full_clock_expanded -digits 3
    }
    puts $report "# worst enable path in [lindex $scenes 0]"
    puts $report $text
    close $report
}

# Clock arrival at each macro against the registers that drive it: the worst hold path into each macro,
# with its launch and capture clock latency
proc report_macro_clocks {file scene} {
    set report [open $file w]
    puts $report [format "# %-48s %8s %8s %8s  (ns, %s)" macro launch capture slack $scene]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {[ \\[ ] \\]} [$inst getName]]
        with_output_to_variable text {
            report_checks -path_delay min -scenes $scene -to [get_pins $name/*] -format full -digits 3
        }
        set latencies [regexp -all -inline {([-\d.]+)\s+[-\d.]+\s+clock network delay} $text]
        regexp {([-\d.]+)\s+slack} $text -> slack
        puts $report [format "%-50s %8.3f %8.3f %8.3f" [$inst getName] [lindex $latencies 1] [lindex $latencies 3] $slack]
    }
    close $report
}
