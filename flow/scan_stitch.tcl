# Scan chains stitched by location, between global and detailed placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [lsort -unique [dict values [dict create {*}$scan_pairs]]]

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Clock root: the clock pin traced back through buffers, inverters and clock gates
proc clock_root {inst} {
    set pin [$inst findITerm CLK]
    while {1} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "[$inst getName] has no clock"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "clock net [$net getName] of [$inst getName] has no driver"
        }
        set source [$driver getInst]
        if {[plain_name [$source getName]] eq $::scan_ctl_clock_gate} {
            return ctl_clk
        }
        set pin [$source findITerm CLK]
        if {$pin eq "NULL"} {
            set inputs {}
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                error "clock of [$inst getName] passes [$source getName], which is no buffer or clock gate"
            }
            set pin [lindex $inputs 0]
        }
    }
}

# Buffers, inverters and ties left without loads, removed backwards from the named nets. Nets go by
# name, because a net that two removed cells shared is destroyed once.
proc remove_unloaded {names} {
    set removed 0
    while {[llength $names]} {
        set net [$::block findNet [lindex $names end]]
        set names [lrange $names 0 end-1]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [load_count $net]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            set inputs {}
            set outputs 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [[$iterm getNet] getName]
                } elseif {[$iterm isOutputSignal]} {
                    incr outputs
                }
            }
            if {[llength $inputs] > 1 || $outputs != 1} {
                continue
            }
            odb::dbInst_destroy $inst
            incr removed
            lappend names {*}$inputs
        }
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# Net that enables a clamp group, taken from the group's member nearest to a point
proc clamp_enable {unit x y} {
    set best ""
    set best_distance 0
    foreach inst [dict get $::clamp_groups $unit] {
        lassign [$inst getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [[$best findITerm $::scan_clamp_enable_pin] getNet]
}

# Clamp at the east edge of the west region, level with the point it serves. Without an enable net
# it takes the enable of its clamp group.
proc add_clamp {name data output y {enable ""}} {
    set region [$::block findRegion aon_west]
    set area [lindex [$region getBoundaries] 0]
    set master [$::db findMaster $::scan_clamp_master]
    set x [expr {[$area xMax] - [$master getWidth] - [dbu 2.0]}]
    set y [expr {min(max($y, [$area yMin]), [$area yMax] - [$master getHeight])}]
    set clamp [odb::dbInst_create $::block $master $name]
    [$clamp findITerm A] connect $data
    if {$enable eq ""} {
        set enable [clamp_enable [unit_of $name] $x $y]
    }
    [$clamp findITerm $::scan_clamp_enable_pin] connect $enable
    [$clamp findITerm X] connect $output
    $clamp setLocation $x $y
    $clamp setPlacementStatus PLACED
    $region addInst $clamp
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by domain and clock, and the clamps of the west groups
set groups [dict create]
set clamp_groups [dict create $scan_input_clamp_unit {} $scan_output_clamp_unit {}]
set old_nets [dict create]
foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {[dict exists $clamp_groups $unit] && [[$inst getMaster] getName] eq $scan_clamp_master} {
        dict lappend clamp_groups $unit $inst
    }
    if {[[$inst getMaster] getName] ni $scan_masters || $unit in $scan_exclude || [is_spare $inst]} {
        continue
    }
    set domain [expr {[region_of $inst] eq "" ? "switched" : "always_on"}]
    dict lappend groups "$domain [clock_root $inst]" $inst
    foreach pin {SCD SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict set old_nets [$net getName] 1
        }
    }
}
set groups [dict create {*}[lsort -stride 2 -index 0 $groups]]

# Chains per group
# Every group gets the chains that its size needs, and the rest go one at a time to the group with the
# longest chains, so that the longest chain, which sets the shift time, is as short as it can be.
set chain_counts [dict create]
dict for {key flops} $groups {
    dict set chain_counts $key [expr {max(1, ([llength $flops] + $scan_chain_length_max - 1) / $scan_chain_length_max)}]
}
while {[tcl::mathop::+ {*}[dict values $chain_counts]] < $scan_chain_count} {
    set worst ""
    dict for {key count} $chain_counts {
        set length [expr {([llength [dict get $groups $key]] + $count - 1) / $count}]
        if {$worst eq "" || $length > $worst_length} {
            set worst $key
            set worst_length $length
        }
    }
    dict incr chain_counts $worst
}
if {[tcl::mathop::+ {*}[dict values $chain_counts]] > $scan_chain_count} {
    error "scan needs [tcl::mathop::+ {*}[dict values $chain_counts]] chains of $scan_chain_length_max"
}

# Order along the serpentine
# Columns run west to east, up the even ones and down the odd ones. A synchronizer's second stage is
# moved to follow its first, so that the first stage's output goes nowhere else.
set column [dbu $scan_column_width]
set chains {}
dict for {key flops} $groups {
    set x0 [tcl::mathfunc::min {*}[lmap inst $flops {lindex [centre $inst] 0}]]
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set index [expr {($x - $x0) / $column}]
        lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    foreach inst $order {
        set name [$inst getName]
        if {![string match $scan_sync_first_stage [plain_name $name]]} {
            continue
        }
        set second ""
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [lsearch -exact $order [$load getInst]] >= 0} {
                set second [$load getInst]
            }
        }
        if {$second eq ""} {
            error "no second stage after the synchronizer stage $name"
        }
        set at [lsearch -exact $order $second]
        set order [lreplace $order $at $at]
        set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
    }

    # Equal runs. A run that would end on a first stage hands it to the next run.
    set count [dict get $chain_counts $key]
    set total [llength $order]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {($index + 1) * $total / $count - 1}]
        if {$index < $count - 1 && [string match $scan_sync_first_stage [plain_name [[lindex $order $end] getName]]]} {
            incr end -1
        }
        lappend chains [list $key [lrange $order $start $end]]
        set start [expr {$end + 1}]
    }
}

# Stitching
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set test_mode_port_net [[$block findBTerm $test_mode_port] getNet]

# test_mode reaches the scan_out gates through a buffer of its own, because repair skips the nets of
# ports under case analysis and the gates would put test_mode over the fanout limit.
set test_mode [odb::dbNet_create $block test_mode_scan_out]
set master [$db findMaster $scan_test_mode_buffer]
set buffer [odb::dbInst_create $block $master $scan_output_clamp_unit.scan_out_test_mode]
[$buffer findITerm A] connect $test_mode_port_net
[$buffer findITerm X] connect $test_mode
set region [$block findRegion aon_west]
set area [lindex [$region getBoundaries] 0]
set pin_box [[lindex [[$block findBTerm $test_mode_port] getBPins] 0] getBBox]
set y [expr {min(max([$pin_box yMin], [$area yMin]), [$area yMax] - [$master getHeight])}]
$buffer setLocation [expr {[$area xMax] - [$master getWidth] - [dbu 6.0]}] $y
$buffer setPlacementStatus PLACED
$region addInst $buffer

# The port's own loads over the fanout limit move behind the same buffer, for the same reason. Timing-driven
# placement has buffered some of them on its own at some levels, but not at every one.
set port_loads [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
    [lmap iterm [$test_mode_port_net getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getInst] ne $buffer ? $iterm : [continue]}
    }]]
set moved_loads 0
while {[llength $port_loads] + 1 > $cts_cluster_size} {
    set iterm [lindex $port_loads 0]
    set port_loads [lrange $port_loads 1 end]
    $iterm disconnect
    $iterm connect $test_mode
    incr moved_loads
}
puts "test_mode: [expr {[llength $port_loads] + 1}] loads on the port, $moved_loads moved behind its buffer"
set switched_enable ""
set clamps 0
set port 0
set listed {}
foreach chain $chains {
    lassign $chain key flops
    lassign $key domain clock
    set last [lindex $flops end]
    if {[string match $scan_sync_first_stage [plain_name [$last getName]]]} {
        error "chain $port ends on the synchronizer stage [$last getName]"
    }
    if {[llength $flops] > $scan_chain_length_max} {
        error "chain $port holds [llength $flops] flops"
    }

    # The switched scan enable is clamped once, beside the first switched chain.
    set enable $scan_enable
    if {$domain eq "switched"} {
        if {$switched_enable eq ""} {
            set switched_enable [odb::dbNet_create $block scan_en_sw]
            add_clamp $scan_input_clamp_unit.scan_iso_en $scan_enable $switched_enable [lindex [centre [lindex $flops 0]] 1]
            incr clamps
        }
        set enable $switched_enable
    }

    # Scan input
    set data [[$block findBTerm "scan_in\[$port\]"] getNet]
    if {$domain eq "switched"} {
        set clamped [odb::dbNet_create $block scan_in_sw_$port]
        add_clamp $scan_input_clamp_unit.scan_iso_in_$port $data $clamped [lindex [centre [lindex $flops 0]] 1]
        incr clamps
        set data $clamped
    }

    # Flop to flop
    foreach inst $flops {
        connect_pin [$inst findITerm SCE] $enable
        connect_pin [$inst findITerm SCD] $data
        set data [[$inst findITerm Q] getNet]
        if {$data eq "NULL"} {
            set data [odb::dbNet_create $block [plain_name [$inst getName]]_scan_q]
            [$inst findITerm Q] connect $data
        }
    }

    # Scan output, which takes over the port from the tie that held it low
    set output [$block findBTerm "scan_out\[$port\]"]
    set tied [[$output getNet] getName]
    $output disconnect
    remove_unloaded [list $tied]
    if {$domain eq "switched"} {
        set clamped $data
        set data [odb::dbNet_create $block scan_out_sw_$port]
        add_clamp $scan_output_clamp_unit.scan_iso_out_$port $clamped $data [lindex [centre $last] 1]
        incr clamps
    }

    # Chains end on registers without a reset, so scan_out is held low outside test mode.
    set gated [odb::dbNet_create $block [expr {[$block findNet $tied] eq "NULL" ? $tied : "scan_out_gated_$port"}]]
    add_clamp $scan_output_clamp_unit.scan_out_gate_$port $data $gated [lindex [centre $last] 1] $test_mode
    incr clamps
    $output connect $gated

    lappend listed [list $port $domain $clock $flops]
    incr port
}

# Clock gates
# Every gate that synthesis inferred, and every gate of the RTL other than the root, control and bank read
# gates, takes its domain's scan enable as test enable, so that shift clocks every flop behind it while
# capture runs through the functional enables. A switched gate takes the clamped copy of the switched chains.
# The RTL ties the test enable of its own such gates low, and the root, control and read gates keep test_mode.
# Timing-driven placement buffers the large tie nets, with buffers and pairs of inverters, so a tie is
# traced back through both and the inversions counted.
proc tied_low {net} {
    set inverted 0
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::tie_low_cell} {
            return [expr {!$inverted}]
        } elseif {$master eq $::tie_high_cell} {
            return $inverted
        } elseif {[string match $::tie_inverter_pattern $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match $::tie_buffer_pattern $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc keeps_test_mode {name} {
    foreach pattern $::test_mode_gates {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set inferred_gates 0
set placed_gates 0
set test_mode_kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $inferred_gate_master || [is_spare $inst]} {
        continue
    }
    set name [plain_name [$inst getName]]
    set pin [$inst findITerm $gate_test_enable_pin]
    set net [$pin getNet]
    set placed [string match $instantiated_gate_pattern $name]
    if {[keeps_test_mode $name]} {
        if {$net eq "NULL" || [tied_low $net]} {
            error "the clock gate $name must keep test_mode as test enable"
        }
        incr test_mode_kept
        continue
    }
    if {$placed && ($net eq "NULL" || ![tied_low $net])} {
        error "the RTL's clock gate $name has a test enable other than a low tie"
    }
    if {$net ne "NULL"} {
        dict set old_nets [$net getName] 1
    }
    if {[region_of $inst] eq ""} {
        if {$switched_enable eq ""} {
            error "the switched clock gate $name has no switched scan enable"
        }
        connect_pin $pin $switched_enable
    } else {
        connect_pin $pin $scan_enable
    }
    if {$placed} {
        incr placed_gates
    } else {
        incr inferred_gates
    }
}
if {$test_mode_kept != 10} {
    error "$test_mode_kept clock gates keep test_mode, where the RTL has ten"
}
puts "Scan: $inferred_gates inferred clock gates and $placed_gates of the RTL take the scan enable of their domain,\
    $test_mode_kept keep test_mode"

# The old scan enable tree, which also held the scan inputs
set removed [remove_unloaded [dict keys $old_nets]]

# Chain list and lengths
set lengths [dict create]
set entries {}
foreach chain $listed {
    lassign $chain port domain clock flops
    dict lappend lengths "$domain $clock" [llength $flops]
    set names [join [lmap inst $flops {format \"%s\" [plain_name [$inst getName]]}] ",\n        "]
    lappend entries [format "    \{\"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\",\
                             \"domain\": \"%s\", \"clock\": \"%s\", \"length\": %d,\n      \"flops\": \[\n        %s\]\}" \
                         $port $port $domain $clock [llength $flops] $names]
}
set file [open $out/scan_chains.json w]
puts $file "\{\"chains\": \[\n[join $entries ",\n"]\n\]\}"
close $file

dict for {key counts} $lengths {
    puts [format "Scan %-18s %5d flops in %2d chains of %s" $key [tcl::mathop::+ {*}$counts] [llength $counts] \
              [join [lsort -unique -integer $counts] " to "]]
}
puts "Scan: [llength $listed] chains, $clamps clamps added, $removed cells of the old scan enable and ties removed"
