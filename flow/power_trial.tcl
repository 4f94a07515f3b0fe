# Power of a placed or tree-stage sas_former at the typical corner, under the activity of a simulated window

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

foreach name {POWER_DB POWER_ACTIVITY POWER_OUT SDC} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set stage place
if {[info exists ::env(POWER_STAGE)]} {
    set stage $::env(POWER_STAGE)
}
set scope activity_window/sas_former_tb/dut
if {[info exists ::env(POWER_SCOPE)]} {
    set scope $::env(POWER_SCOPE)
}
set min_share 95.0
if {[info exists ::env(POWER_MIN_SHARE)]} {
    set min_share $::env(POWER_MIN_SHARE)
}
set out $::env(POWER_OUT)
file mkdir $out

# Design and parasitics
foreach lib $typical_libs {
    read_liberty $lib
}
read_db $::env(POWER_DB)
# Clocks are ideal until the tree stage has built the tree.
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
estimate_parasitics -placement

# Activity
set activity $::env(POWER_ACTIVITY)
if {[regexp {\.saif(\.gz)?$} $activity]} {
    read_saif -scope $scope $activity
} else {
    read_vcd -scope $scope $activity
}

# Annotated share
# The timer's annotation report counts every connected pin and port, clock pins included, and lists those
# that the file reached and those that it did not. Its names escape the brackets of bus bits.
proc annotation_list {flag} {
    with_output_to_variable text {report_activity_annotation $flag}
    set counts [dict create]
    set names {}
    set listing 0
    foreach line [split $text "\n"] {
        if {[string match "*nnotated pins:*" $line]} {
            set listing 1
        } elseif {$listing} {
            if {[regexp {(\S+)\s*$} $line -> name]} {
                lappend names [string map {\\[ [ \\] ]} $name]
            }
        } elseif {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
            dict set counts $origin $count
        }
    }
    return [list $counts $names]
}
lassign [annotation_list -report_annotated] counts annotated_names
lassign [annotation_list -report_unannotated] counts unannotated
set missing [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : 0}]
set annotated [expr {[tcl::mathop::+ {*}[dict values $counts]] - $missing}]
set pins [expr {$annotated + $missing}]
if {$pins == 0 || [llength $unannotated] != $missing || [llength $annotated_names] != $annotated} {
    error "the annotation report counts $annotated and $missing pins but lists [llength $annotated_names] and [llength $unannotated]"
}
set share [expr {100.0 * $annotated / $pins}]

# The activity must run the core clock at the level's period, within 1%. The timer gives the clock's own
# rate to the pins of an ideal clock net, so the rate is taken at the fastest register clock pin that the
# file reached.
set period [get_property [get_clocks clk] period]
set clk_rate 0.0
foreach pin [all_registers -clock_pins] {
    lassign [get_property $pin activity] density duty origin
    if {$origin in {vcd saif}} {
        set clk_rate [expr {max($clk_rate, $density)}]
    }
}
set simulated [expr {$clk_rate > 0 ? 2e9 / $clk_rate : 0.0}]
set period_error [expr {abs($simulated - $period) / $period}]

set file [open $out/unannotated.txt w]
foreach name [lsort $unannotated] {
    puts $file $name
}
close $file

# Activity by pin (instance.pin) and port, as the timer uses it, wherever the file reached
set reached [dict create]
foreach name $annotated_names {
    dict set reached $name 1
}
set file [open $out/activity.tsv w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $reached $name]} {
        lassign [get_property $port activity] density duty
        puts $file [format "%s\t%.6g\t%.4f" $name $density $duty]
    }
}
foreach pin [get_pins -hierarchical *] {
    set name [get_full_name $pin]
    if {![dict exists $reached $name]} {
        continue
    }
    lassign [get_property $pin activity] density duty
    set cut [string last / $name]
    puts $file [format "%s.%s\t%.6g\t%.4f" [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end] \
        $density $duty]
}
close $file

# Power by instance
set scene [sta::cmd_scene]
set rows {}
set sum 0.0
foreach inst [get_cells -hierarchical *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    lappend rows [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage $total]
    set sum [expr {$sum + $total}]
}
set file [open $out/instances.tsv w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach row [lsort -index 0 $rows] {
    puts $file [join $row \t]
}
close $file

# Totals, by the names of sign-off's figures
# design_power gives internal, switching, leakage and total power of the whole design, then of its
# sequential, combinational, clock, macro and pad groups.
set groups [sta::design_power $scene]
lassign $groups internal switching leakage total
set figures [list power_mw $total internal_power_mw $internal switching_power_mw $switching leakage_power_mw $leakage]
foreach group {sequential combinational clock macro pad} index {7 11 15 19 23} {
    lappend figures ${group}_power_mw [lindex $groups $index]
}
with_output_to_variable power {report_power}
set refusals {}
if {$share < $min_share} {
    lappend refusals [format "%.2f%% of %d pins annotated, below %.0f%%" $share $pins $min_share]
}
if {$period_error > 0.01} {
    lappend refusals [format "clk runs at %.3f ns in the activity, the constraints give %.3f ns" $simulated $period]
}
set log [open $out/power.log w]
puts $log "PINS $pins"
puts $log "ANNOTATED $annotated"
puts $log [format "SHARE %.2f" $share]
puts $log [format "PERIOD %.3f ns, %.3f ns in the activity" $period $simulated]
puts $log "STAGE $stage"
puts $log "DATABASE $::env(POWER_DB)"
puts $log "ACTIVITY $activity"
puts $log $power
foreach {name watts} $figures {
    puts $log [format "FIGURE %s %.4f" $name [expr {$watts * 1e3}]]
}
puts $log [format "FIGURE instances_power_mw %.4f" [expr {$sum * 1e3}]]
if {[llength $refusals]} {
    puts $log "TRIAL REFUSED: [join $refusals {; }]"
} else {
    puts $log [format "TRIAL ACCEPTED: %.2f%% of %d pins annotated" $share $pins]
}
close $log
puts [format "Power trial: %.3f mW, clock %.3f mW, %d of %d pins annotated (%.2f%%)" \
    [expr {$total * 1e3}] [expr {[lindex $groups 15] * 1e3}] $annotated $pins $share]

# A refused trial ends in an error, so that its figure is never taken for a layout's.
if {[llength $refusals]} {
    puts "TRIAL REFUSED: [join $refusals {; }]"
    exit 1
}
