# Slack by path group, bank bus lengths and global-route overflow of a placed sas_former, slow corner, ideal
# clocks: the figures by which a floorplan trial is judged at placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
set_thread_count $threads

foreach name {GROUPS_DB GROUPS_REPORT SDC} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(GROUPS_DB)
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(GROUPS_REPORT) w]
puts $report "# [file tail $::env(GROUPS_DB)], grade $::env(SAS_GRADE), level $level, slow corner, placement parasitics, ideal clocks"

# Groups
# The read path ends at a bank's read registers, the bank bus at a bank macro's inputs, and the ping path
# starts or ends at a ping buffer's pins.
set bank_pins {gen_bank*.u_bank.u_sram.u_macro/*}
set ping_pins {*gen_ping*.u_ping.u_macro/*}
proc group_slack {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return [list none "" ""]
    }
    set path [lindex $paths 0]
    return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
puts $report [format "slack %-9s %.3f ns" all [worst_slack -max]]
foreach {group arguments} [list \
        read      [list -to [get_pins -hierarchical *.u_bank.rd_data*/D]] \
        bank_bus  [list -to [get_pins $bank_pins]] \
        ping_in   [list -to [get_pins $ping_pins]] \
        ping_out  [list -from [get_pins $ping_pins]]] {
    lassign [group_slack {*}$arguments] slack from to
    puts $report [format "slack %-9s %s ns, %s to %s" $group $slack $from $to]
}
puts $report [format "TNS %.1f ns" [total_negative_slack -max]]

# Bank buses
# Each input of a bank macro is traced back through the logic ahead of it to the registers that launch it. Its
# bus length is the Manhattan distance from the farthest of them to the pin. Hub registers are those that
# reach all eight banks.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [string match sg13g2_dl* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]}]
}
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return ""
}
proc registers_behind {iterm} {
    set found {}
    set seen [dict create]
    set work [list $iterm]
    while {[llength $work]} {
        set work [lassign $work pin]
        set driver [driver_of $pin]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $seen $inst]} {
            continue
        }
        dict set seen $inst 1
        if {[is_register $inst]} {
            lappend found $inst
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend work $input
            }
        }
    }
    return $found
}
set reaches [dict create]
set boxes [dict create]
set lengths {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    regexp {gen_bank\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bank
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] ok px py
        foreach register [registers_behind $iterm] {
            set box [$register getBBox]
            set length [microns [expr {abs($px - ([$box xMin] + [$box xMax]) / 2) + abs($py - ([$box yMin] + [$box yMax]) / 2)}]]
            dict set reaches $register $bank 1
            if {[dict exists $boxes $register]} {
                lassign [dict get $boxes $register] bx0 by0 bx1 by1
                dict set boxes $register [list [expr {min($bx0, $px)}] [expr {min($by0, $py)}] [expr {max($bx1, $px)}] [expr {max($by1, $py)}]]
            } else {
                dict set boxes $register [list $px $py $px $py]
            }
            lappend lengths [list $length $bank [$inst getName]/[[$iterm getMTerm] getName] $register]
        }
    }
}
set lengths [lsort -real -decreasing -index 0 $lengths]
set worst_bound 0.0
set hub_count 0
dict for {register banks} $reaches {
    if {[dict size $banks] == 8} {
        lassign [dict get $boxes $register] bx0 by0 bx1 by1
        set worst_bound [expr {max($worst_bound, [microns [expr {($bx1 - $bx0 + $by1 - $by0) / 2}]])}]
        incr hub_count
    }
}
puts $report [format "hub registers %d, the longest run that the best place of each allows %.0f um" $hub_count $worst_bound]
foreach kind {hub any} {
    set shown 0
    set banks_seen {}
    foreach entry $lengths {
        lassign $entry length bank pin register
        set hub [expr {[dict size [dict get $reaches $register]] == 8}]
        if {$kind eq "hub" && !$hub} {
            continue
        }
        if {$bank in $banks_seen} {
            continue
        }
        lappend banks_seen $bank
        if {$shown == 0} {
            puts $report [format "bank bus longest (%s register) %.0f um, %s from %s" $kind $length $pin [$register getName]]
        }
        puts $report [format "  bank %s %.0f um, %s from %s" $bank $length $pin [$register getName]]
        incr shown
    }
}

# Global route
if {[info exists ::env(GROUPS_ROUTE)] && $::env(GROUPS_ROUTE)} {
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file [file rootname $::env(GROUPS_REPORT)]_congestion.rpt -allow_congestion -verbose
    estimate_parasitics -global_routing
    puts $report [format "global route slack all %.3f ns" [worst_slack -max]]
}
puts $report "# end"
close $report
