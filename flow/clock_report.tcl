# Clock and scan_en distribution of a layout of sas_former, at the slow and fast corners in every mode

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
source $flow_dir/tiles.tcl
source $flow_dir/timing.tcl
set_thread_count $threads

foreach name {CLOCK_DB CLOCK_REPORT SDC} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set corners {slow fast}
set spef_prefix [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef_prefix ne ""} {
    foreach corner $corners {
        if {![file readable ${spef_prefix}_$corner.spef]} {
            error "CLOCK_SPEF: ${spef_prefix}_$corner.spef is missing"
        }
    }
}

foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
}
read_db $::env(CLOCK_DB)
source $flow_dir/rc.tcl
set ::clock_tree_built 1
time_modes $modes $corners
set block [ord::get_db_block]
set all_scenes [scenes $modes $corners]

# Parasitics
# Global routes are estimated from only where no net has a detailed wire yet. The routed stages keep the
# routes of their global routing, which the router finds out of date after the repairs that follow it.
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
    }
    if {[llength [$net getGuides]]} {
        set guided 1
    }
    if {$routed && $guided} {
        break
    }
}
if {$spef_prefix ne ""} {
    foreach corner $corners {
        foreach mode $modes {
            read_spef -corner ${mode}_$corner ${spef_prefix}_$corner.spef
        }
    }
    set parasitics "extracted, [file tail $spef_prefix]_slow.spef and [file tail $spef_prefix]_fast.spef"
} elseif {$guided && !$routed} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# Cell and pin kinds, from the libraries
set kinds [dict create]
proc kind_of {master} {
    if {[dict exists $::kinds $master]} {
        return [dict get $::kinds $master]
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
        set kind none
    } elseif {[get_property $cell is_clock_gate]} {
        set kind gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind buffer
    } elseif {[get_property $cell is_sequential] || [get_property $cell is_memory]} {
        set kind register
    } else {
        set kind logic
    }
    dict set ::kinds $master $kind
    return $kind
}

set pin_flags [dict create]
proc pin_flag {iterm flag} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]/$flag"
    if {![dict exists $::pin_flags $key]} {
        set port [lindex [get_lib_pins -quiet */[string range $key 0 [string last / $key]-1]] 0]
        dict set ::pin_flags $key [expr {$port ne "" && [get_property $port $flag]}]
    }
    return [dict get $::pin_flags $key]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

foreach name [list $clock_switched_gate $clock_control_gate $scan_enable_clamp] {
    if {[$block findInst $name] eq "NULL"} {
        error "$name is not in [file tail $::env(CLOCK_DB)]"
    }
}

# clk tree
# Each sink keeps the buffers and inverters and the clock gates on its way from the port, the root it
# hangs from (switched below the switched gate, ctl below the control gate, aon for the rest) and the
# gates above it other than the two root gates.
set clock_nets [dict create]
set clock_sinks {}
set clock_ports {}
set clock_buffers [dict create]
set clock_gates [dict create]
set gate_clock_pins [dict create]
set clock_other [dict create]
set work [list [list [[$block findBTerm clk] getNet] 0 0 aon {}]]
while {[llength $work]} {
    lassign [lindex $work end] net buffers gates root above
    set work [lrange $work 0 end-1]
    if {[dict exists $clock_nets $net]} {
        continue
    }
    dict set clock_nets $net 1
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend clock_ports [list [$bterm getName] $buffers $gates $root]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set kind [kind_of [[$inst getMaster] getName]]
        if {$kind eq "buffer"} {
            dict set clock_buffers $name $root
            foreach next [output_nets $inst] {
                lappend work [list $next [expr {$buffers + 1}] $gates $root $above]
            }
        } elseif {$kind eq "gate" && [pin_flag $iterm is_clock]} {
            set below $root
            set gates_below $above
            if {$name eq $clock_switched_gate} {
                set below switched
            } elseif {$name eq $clock_control_gate} {
                set below ctl
            } else {
                lappend gates_below $name
            }
            dict set clock_gates $name $root
            dict set gate_clock_pins $name $iterm
            foreach next [output_nets $inst] {
                lappend work [list $next $buffers [expr {$gates + 1}] $below $gates_below]
            }
        } elseif {$kind eq "register" && [pin_flag $iterm is_clock] && ![is_spare $inst]} {
            lappend clock_sinks [list $iterm $buffers $gates $root $above]
        } else {
            dict incr clock_other "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# TAP clock, for the account of register clock pins alone
set tck_pins {}
set tck_buffers 0
set work [list [[$block findBTerm tap_tck] getNet]]
set tck_nets [dict create]
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $tck_nets $net]} {
        continue
    }
    dict set tck_nets $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kind [kind_of [[$inst getMaster] getName]]
        if {![$iterm isInputSignal]} {
            continue
        } elseif {$kind eq "buffer" || ($kind eq "gate" && [pin_flag $iterm is_clock])} {
            incr tck_buffers [expr {$kind eq "buffer"}]
            lappend work {*}[output_nets $inst]
        } elseif {$kind eq "register" && [pin_flag $iterm is_clock]} {
            lappend tck_pins $iterm
        }
    }
}

# Every register clock pin hangs from clk or tap_tck, spare flops aside, whose clock is tied low
set reached [dict create]
foreach sink $clock_sinks {
    dict set reached [lindex $sink 0] 1
}
foreach iterm $tck_pins {
    dict set reached $iterm 1
}
set unclocked {}
foreach inst [$block getInsts] {
    if {[kind_of [[$inst getMaster] getName]] ne "register" || [is_spare $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [pin_flag $iterm is_clock] && ![dict exists $reached $iterm]} {
            lappend unclocked "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unclocked]} {
    error "[llength $unclocked] register clock pins hang from neither clk nor tap_tck, first [lindex $unclocked 0]"
}

# Groups of register clock pins
set tile_names {}
foreach tile [tiles] {
    lappend tile_names [dict get $tile name]
}
# Read registers whose gate has delay stages of its own ahead of it (flow/eco.tcl) are a class apart, which
# the tile figures and path skews leave out.
set late_read_gates {}
dict for {name iterm} $gate_clock_pins {
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match ${read_clock_prefix}_* [[$driver getInst] getName]]} {
            lappend late_read_gates $name
        }
    }
}
set group_names [list switched {*}$tile_names aon ctl]
if {[llength $late_read_gates]} {
    lappend group_names read
}
set groups [dict create]
set misplaced 0
foreach sink $clock_sinks {
    lassign $sink iterm buffers gates root above
    set inst [$iterm getInst]
    dict lappend groups $root $sink
    if {$root eq "switched"} {
        if {[domain_of $inst] ne "switched"} {
            incr misplaced
            continue
        }
        if {[llength [lmap gate $above {expr {$gate in $late_read_gates ? $gate : [continue]}}]]} {
            dict lappend groups read $sink
            continue
        }
        dict lappend groups [tile_of $inst] $sink
    } elseif {[domain_of $inst] ne "aon"} {
        incr misplaced
    }
}
foreach group $group_names {
    if {![dict exists $groups $group]} {
        error "no register clock pin in group $group"
    }
}
set cfg_aclk {}
foreach port $clock_ports {
    if {[lindex $port 0] eq "cfg_aclk"} {
        set cfg_aclk $port
    }
}
if {$cfg_aclk eq "" || [lindex $cfg_aclk 3] ne "ctl"} {
    error "cfg_aclk is not fed from the control gate's tree"
}

proc stats {values} {
    set count [llength $values]
    return [list $count [expr {[tcl::mathop::+ {*}$values] / double($count)}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc histogram {values} {
    set counts [dict create]
    foreach value [lsort -integer $values] {
        dict incr counts $value
    }
    set text {}
    dict for {value count} $counts {
        lappend text $value:$count
    }
    return [join $text " "]
}

# Latency
# Slow gives the late arrival and fast the early one, both with the constraints' derates, so that the
# differences are those that setup and hold see at each corner.
proc side_of {scene} {
    return [expr {[string match *_slow $scene] ? "late" : "early"}]
}

proc arrival {pin scene clock} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> name early late] && $name eq $clock} {
            set value [expr {[side_of $scene] eq "late" ? $late : $early}]
            if {![string is double -strict $value]} {
                error "[get_full_name $pin] has no [side_of $scene] arrival of the rising $clock edge in $scene: $line"
            }
            return $value
        }
    }
    error "[get_full_name $pin] has no rising edge of $clock in $scene"
}

# The clock network delay that report_checks prints at the launch (or with -capture, the capture) of the
# worst path through a pin, on the side that the scene reports. Empty where no path is timed.
proc network_delay {scene args} {
    set capture [expr {[lindex $args 0] eq "-capture"}]
    if {$capture} {
        set args [lrange $args 1 end]
    }
    set late [expr {[side_of $scene] eq "late"}]
    # A setup path launches late and captures early, a hold path the other way round.
    set path [expr {$late != $capture ? "max" : "min"}]
    if {[llength [find_timing_paths -path_delay $path -scenes $scene {*}$args]] == 0} {
        return ""
    }
    with_output_to_variable text {
        report_checks -path_delay $path -scenes $scene {*}$args -format full -digits 4
    }
    set delays [regexp -all -inline {([-\d.]+)\s+[-\d.]+\s+clock network delay} $text]
    if {[llength $delays] < ($capture ? 4 : 2)} {
        return ""
    }
    return [lindex $delays [expr {$capture ? "end" : 1}]]
}

set group_clocks [dict create switched clk aon clk ctl ctl_clk read clk]
foreach tile $tile_names {
    dict set group_clocks $tile clk
}
set clock_pins [dict create]
foreach sink $clock_sinks {
    dict set clock_pins [lindex $sink 0] [sta::db_to_sta_pin [lindex $sink 0]]
}

proc sink_pins {sinks} {
    return [lmap sink $sinks {dict get $::clock_pins [lindex $sink 0]}]
}

set sink_latency [dict create]
set latency [dict create]
set checks {}
foreach scene $all_scenes {
    foreach sink $clock_sinks {
        set pin [dict get $clock_pins [lindex $sink 0]]
        dict set sink_latency $scene $pin [arrival $pin $scene [dict get $group_clocks [lindex $sink 3]]]
    }
    foreach group $group_names {
        set values [lmap pin [sink_pins [dict get $groups $group]] {dict get $sink_latency $scene $pin}]
        dict set latency $scene $group [stats $values]
    }
    dict set latency $scene cfg_aclk [list 1 [arrival [get_ports cfg_aclk] $scene cfg_aclk]]

    # Cross-check with report_checks on the first pins of each domain that launch a timed path
    foreach group {switched aon ctl} {
        set found 0
        foreach sink [lrange [dict get $groups $group] 0 9] {
            set pin [sta::db_to_sta_pin [lindex $sink 0]]
            set delay [network_delay $scene -from $pin]
            if {$delay eq ""} {
                continue
            }
            set value [arrival $pin $scene [dict get $group_clocks $group]]
            lappend checks [list $scene [get_full_name $pin] $value $delay]
            set found 1
            break
        }
        if {!$found} {
            lappend checks [list $scene "$group: no timed path from its first ten pins" "" ""]
        }
    }
    set delay [network_delay $scene -capture -to [get_clocks cfg_aclk]]
    if {$delay eq ""} {
        lappend checks [list $scene "cfg_aclk: no timed path captured by it" "" ""]
    } else {
        lappend checks [list $scene cfg_aclk [lindex [dict get $latency $scene cfg_aclk] 1] $delay]
    }
}
foreach check $checks {
    lassign $check scene pin value delay
    if {$delay ne "" && abs($value - $delay) > 0.001} {
        error "$pin in $scene: arrival $value ns against a clock network delay of $delay ns in report_checks"
    }
}

proc mean {scene group} {
    return [lindex [dict get $::latency $scene $group] 1]
}

proc spread {scene group} {
    lassign [dict get $::latency $scene $group] count average low high
    return [expr {$high - $low}]
}

set differences [dict create]
foreach scene $all_scenes {
    set switched [mean $scene switched]
    set tile_means {}
    set tile_spreads {}
    foreach tile $tile_names {
        lappend tile_means [mean $scene $tile]
        lappend tile_spreads [spread $scene $tile]
    }
    dict set differences $scene [list [expr {[mean $scene aon] - $switched}] [expr {[mean $scene ctl] - $switched}] \
        [expr {[mean $scene cfg_aclk] - $switched}] \
        [expr {[tcl::mathfunc::max {*}$tile_means] - [tcl::mathfunc::min {*}$tile_means]}] \
        [tcl::mathfunc::max {*}$tile_spreads]]
}

# Register clock pins of the timing graph, by tile or always-on group, and by instance
set pin_places [dict create]
set instance_pins [dict create]
foreach group [list {*}$tile_names aon ctl] {
    foreach pin [sink_pins [dict get $groups $group]] {
        dict set pin_places $pin $group
        dict lappend instance_pins [$pin instance] $pin
    }
}

proc always_on {place} {
    return [expr {$place in {aon ctl}}]
}

proc clock_of {pin} {
    return [expr {[dict get $::pin_places $pin] eq "ctl" ? "ctl_clk" : "clk"}]
}

set func_scenes {func_slow func_fast}

# Spread of all clk register clock pins but the SRAMs', as sign-off measures clock skew
set register_spread [dict create]
foreach scene $func_scenes {
    set values {}
    foreach sink $clock_sinks {
        if {[lindex $sink 3] ne "ctl" && ![[[[lindex $sink 0] getInst] getMaster] isBlock]} {
            lappend values [dict get $sink_latency $scene [dict get $clock_pins [lindex $sink 0]]]
        }
    }
    lassign [stats $values] count average low high
    dict set register_spread $scene [expr {$high - $low}]
}

# Registers that exchange data across the domains
# An always-on register counts where a setup path in func joins it to a switched register in either
# direction. Reset pins are left out, because the always-on side resets every switched register.
set crossing_always_on [dict create]
set crossing_switched [dict create]
set crossing_paths [dict create out 0 in 0]
foreach sink [concat [dict get $groups aon] [dict get $groups ctl]] {
    set iterm [lindex $sink 0]
    set pin [dict get $clock_pins $iterm]
    foreach end [find_timing_paths -from $pin -path_delay max -scenes func_slow -group_path_count 1000000 \
        -endpoint_path_count 1] {
        set capture [get_property $end endpoint_clock_pin]
        if {[$end check_role] eq "setup" && [dict exists $pin_places $capture] \
            && ![always_on [dict get $pin_places $capture]]} {
            dict set crossing_always_on $pin 1
            dict set crossing_switched $capture 1
            dict incr crossing_paths out
        }
    }

    set inputs {}
    foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && ![pin_flag $input is_clock] && [$input getNet] ne "NULL"} {
            lappend inputs [sta::db_to_sta_pin $input]
        }
    }
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {![dict exists $pin_places $start] || [always_on [dict get $pin_places $start]]} {
            continue
        }
        foreach end [find_timing_paths -from $start -to $inputs -path_delay max -scenes func_slow \
            -group_path_count 1000000 -endpoint_path_count 1] {
            if {[$end check_role] eq "setup"} {
                dict set crossing_always_on $pin 1
                dict set crossing_switched $start 1
                dict incr crossing_paths in
            }
        }
    }
}
if {[dict size $crossing_always_on] == 0} {
    error "no always-on register has a setup path to or from a switched register in func_slow"
}

proc pins_mean {scene pins} {
    return [lindex [stats [lmap pin $pins {dict get $::sink_latency $scene $pin}]] 1]
}

set crossing_sides [dict create aon {} ctl {}]
foreach pin [dict keys $crossing_always_on] {
    dict lappend crossing_sides [dict get $pin_places $pin] $pin
}
dict set crossing_sides always-on [dict keys $crossing_always_on]
dict set crossing_sides switched [dict keys $crossing_switched]
set crossing [dict create]
foreach scene $func_scenes {
    dict for {side pins} $crossing_sides {
        if {[llength $pins]} {
            dict set crossing $scene $side [pins_mean $scene $pins]
        }
    }
    dict set crossing $scene difference \
        [expr {[dict get $crossing $scene always-on] - [dict get $crossing $scene switched]}]
}

# Clock gates
# Every gate of the clk tree but the two root gates, with the setup slack at its enable and the late
# arrival at its clock pin against the mean of the register clock pins below it.
set gate_scene func_slow
set gate_registers [dict create]
foreach sink $clock_sinks {
    foreach name [lindex $sink 4] {
        dict lappend gate_registers $name [dict get $clock_pins [lindex $sink 0]]
    }
}
set enable_gates [dict create]
dict for {name root} $clock_gates {
    if {$name in [list $clock_switched_gate $clock_control_gate]} {
        continue
    }
    set enables {}
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && ![pin_flag $iterm is_clock]
            && [[$iterm getMTerm] getName] ne $gate_test_enable_pin} {
            lappend enables $iterm
        }
    }
    if {[llength $enables] != 1} {
        error "clock gate $name has [llength $enables] enable pins"
    }
    dict set enable_gates [sta::db_to_sta_pin [lindex $enables 0]] $name
}
set gate_slacks [dict create]
foreach end [find_timing_paths -to [dict keys $enable_gates] -path_delay max -scenes $gate_scene \
    -group_path_count 1000000 -endpoint_path_count 1] {
    dict set gate_slacks [dict get $enable_gates [get_property $end endpoint]] [get_property $end slack]
}
set gate_rows {}
foreach name [dict values $enable_gates] {
    if {![dict exists $gate_slacks $name]} {
        error "the enable of clock gate $name has no setup path in $gate_scene"
    }
    if {![dict exists $gate_registers $name]} {
        error "clock gate $name has no register clock pin below it"
    }
    set clock [expr {[dict get $clock_gates $name] eq "ctl" ? "ctl_clk" : "clk"}]
    set gate_pin [sta::db_to_sta_pin [dict get $gate_clock_pins $name]]
    set gate_arrival [arrival $gate_pin $gate_scene $clock]
    set registers [dict get $gate_registers $name]
    set register_mean [pins_mean $gate_scene $registers]
    lappend gate_rows [list [get_full_name [$gate_pin instance]] [tile_of [$block findInst $name]] \
        [dict get $gate_slacks $name] $gate_arrival \
        [llength $registers] $register_mean [expr {$register_mean - $gate_arrival}]]
}
set gate_rows [lsort -real -index 2 $gate_rows]

# Skew
# report_clock_skew of clk takes setup at slow and hold at fast. Path skew is the capture latency minus the
# launch latency with the CRPR credit, on the worst path of each endpoint between two registers of
# clk and ctl_clk, reset pins apart.
proc clock_skew {scene} {
    set check [expr {[side_of $scene] eq "late" ? "setup" : "hold"}]
    with_output_to_variable text {
        report_clock_skew -$check -scenes $scene -clocks clk -digits 4
    }
    set pattern {(\S+) source latency (\S+)[^\n]*\n\s*(\S+) target latency (\S+)[^\n]*\n}
    append pattern {\s*(\S+) clock uncertainty\s*\n\s*(\S+) CRPR\s*\n[^\n]*\n\s*(\S+) (?:setup|hold) skew}
    if {![regexp $pattern $text -> source source_pin target target_pin uncertainty crpr skew]} {
        error "report_clock_skew gives no $check skew of clk in $scene: $text"
    }
    return [list $skew $source [expr {-$target}] $uncertainty $crpr $source_pin $target_pin]
}

set class_names {"within a tile" "across tiles" "always-on and switched"}

proc path_class {launch capture} {
    if {[always_on $launch] && [always_on $capture]} {
        return ""
    }
    if {[always_on $launch] || [always_on $capture]} {
        return "always-on and switched"
    }
    return [expr {$launch eq $capture ? "within a tile" : "across tiles"}]
}

set plain_latency [dict create]
proc launch_latency {scene pin} {
    if {$::derated} {
        return [dict get $::sink_latency $scene $pin]
    }
    if {![dict exists $::plain_latency $scene $pin]} {
        dict set ::plain_latency $scene $pin [arrival $pin $scene [clock_of $pin]]
    }
    return [dict get $::plain_latency $scene $pin]
}

# An SRAM has several clock pins, and the path itself tells which one launched it.
proc launch_pin {end} {
    set start [get_property $end startpoint]
    set instance [$start instance]
    if {![dict exists $::instance_pins $instance]} {
        return ""
    }
    set pins [dict get $::instance_pins $instance]
    if {[llength $pins] == 1} {
        return [lindex $pins 0]
    }
    set path_pins [[$end path] pins]
    set pin [lindex $path_pins [lsearch -exact $path_pins $start]+1]
    if {$pin ni $pins} {
        error "no clock pin of [get_full_name $instance] launches its path to\
            [get_full_name [get_property $end endpoint]]"
    }
    return $pin
}

proc path_skews {scene} {
    set delay [expr {[side_of $scene] eq "late" ? "max" : "min"}]
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
    set classes [dict create]
    set always_on_pairs 0
    foreach end $ends {
        if {[$end check_role] ni {setup hold}} {
            continue
        }
        set capture [get_property $end endpoint_clock_pin]
        set launch [launch_pin $end]
        if {$launch eq "" || ![dict exists $::pin_places $capture]} {
            continue
        }
        set class [path_class [dict get $::pin_places $launch] [dict get $::pin_places $capture]]
        if {$class eq ""} {
            incr always_on_pairs
            continue
        }
        set skew [expr {([$end target_clk_delay] + [$end check_crpr]) * 1e9 - [launch_latency $scene $launch]}]
        dict lappend classes $class [list $skew $launch $capture [get_property $end endpoint]]
    }
    set result [dict create ends [llength $ends] always-on $always_on_pairs]
    foreach class $::class_names {
        if {![dict exists $classes $class]} {
            error "no timed path in class $class in $scene"
        }
        set paths [lsort -real -index 0 [dict get $classes $class]]
        set low [lindex $paths 0]
        set high [lindex $paths end]
        set largest [expr {abs([lindex $low 0]) > abs([lindex $high 0]) ? $low : $high}]
        dict set result $class [list [llength $paths] [lindex $low 0] [lindex $high 0] {*}$largest]
    }
    return $result
}

# The largest path skew of a class against the clock network delays and CRPR that report_checks prints
proc check_skew {scene launch endpoint skew} {
    set delay [expr {[side_of $scene] eq "late" ? "max" : "min"}]
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $scene -from $launch -to $endpoint -format full -digits 4
    }
    set delays [regexp -all -inline {([-\d.]+)\s+[-\d.]+\s+clock network delay} $text]
    if {[llength $delays] != 4 || ![regexp {([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $text -> crpr]} {
        error "report_checks shows no clock network delays from [get_full_name $launch] to\
            [get_full_name $endpoint] in $scene"
    }
    set printed [expr {[lindex $delays 3] - [lindex $delays 1] + $crpr}]
    if {abs($printed - $skew) > 0.001} {
        error "path skew from [get_full_name $launch] to [get_full_name $endpoint] in $scene: $skew ns,\
            against $printed ns in report_checks"
    }
    return $printed
}

set start_time [clock milliseconds]
set skews [dict create]
set skew_checks {}
proc measure_skews {state} {
    foreach scene $::func_scenes {
        dict set ::skews $scene $state clock [clock_skew $scene]
        dict set ::skews $scene $state paths [path_skews $scene]
        foreach class $::class_names {
            lassign [dict get $::skews $scene $state paths $class] count low high skew launch capture endpoint
            lappend ::skew_checks [list $scene $state $class $skew [check_skew $scene $launch $endpoint $skew]]
        }
    }
}

set derated 1
measure_skews timed

# The derates are read back from the mode as the constraints set them, to be put back after the
# measurement without them.
set_mode func
set sdc_file [file tempfile sdc_name]
close $sdc_file
write_sdc -mode func $sdc_name
set sdc_file [open $sdc_name]
set derates [regexp -all -inline -line {^set_timing_derate .*$} [read $sdc_file]]
close $sdc_file
file delete $sdc_name
unset_timing_derate
set derated 0
measure_skews plain

unset_timing_derate
foreach line $derates {
    eval $line
}
set derated 1
foreach scene $func_scenes {
    if {[clock_skew $scene] ne [dict get $skews $scene timed clock]} {
        error "report_clock_skew in $scene changed once the derates were put back"
    }
}
puts [format "Skew by class: %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]

# Tree cells and wire
set part_names {aon "outside the root gates" switched "below the switched gate" ctl "below the control gate"}
set buffer_masters [dict create]
set buffer_parts [dict create]
set buffer_area 0.0
dict for {name root} $clock_buffers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $buffer_masters $master]} {
        dict set buffer_masters $master {0 0.0}
    }
    lassign [dict get $buffer_masters $master] count total
    dict set buffer_masters $master [list [expr {$count + 1}] [expr {$total + [area $inst]}]]
    dict incr buffer_parts $root
    set buffer_area [expr {$buffer_area + [area $inst]}]
}
set gate_classes [dict create]
dict for {name root} $clock_gates {
    set inst [$block findInst $name]
    if {$name in [list $clock_switched_gate $clock_control_gate]} {
        set class "root gate $name"
    } elseif {[string match $instantiated_gate_pattern $name]} {
        set class "other RTL gates [dict get $part_names $root]"
    } else {
        set class "inferred gates [dict get $part_names $root]"
    }
    if {![dict exists $gate_classes $class]} {
        dict set gate_classes $class [list 0 0.0 [[$inst getMaster] getName]]
    }
    lassign [dict get $gate_classes $class] count total master
    dict set gate_classes $class [list [expr {$count + 1}] [expr {$total + [area $inst]}] $master]
}

set wire 0
set unrouted 0
foreach net [dict keys $clock_nets] {
    set route [$net getWire]
    if {$route eq "NULL"} {
        incr unrouted
    } else {
        incr wire [$route getLength]
    }
}
if {$unrouted == [dict size $clock_nets]} {
    set wire_text "not routed"
} elseif {$unrouted} {
    error "$unrouted of [dict size $clock_nets] clock nets have no wire in a routed database"
} else {
    set wire_text [format "%.0f um" [microns $wire]]
}

# scan_en
# The kit's scan flops and clock gates both take scan_en on SCE. Other loads are listed apart.
set select_pin SCE
set scan_buffers [dict create]
set scan_pins [dict create]
set scan_other [dict create]
set clamp_reached 0
set scan_nets [dict create]
set work [list [list [[$block findBTerm $scan_enable_port] getNet] 0 0]]
while {[llength $work]} {
    lassign [lindex $work end] net buffers clamp
    set work [lrange $work 0 end-1]
    if {[dict exists $scan_nets $net]} {
        continue
    }
    dict set scan_nets $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set kind [kind_of $master]
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "buffer"} {
            dict set scan_buffers [$inst getName] [expr {$clamp ? "switched" : "aon"}]
            foreach next [output_nets $inst] {
                lappend work [list $next [expr {$buffers + 1}] $clamp]
            }
        } elseif {[$inst getName] eq $scan_enable_clamp} {
            set clamp_reached 1
            foreach next [output_nets $inst] {
                lappend work [list $next $buffers 1]
            }
        } elseif {$pin eq $select_pin && $kind in {register gate}} {
            set domain [domain_of $inst]
            set kind_name [expr {$kind eq "gate" ? "test enable" : "select pin"}]
            foreach group [lsort -unique [list $domain [tile_of $inst]]] {
                dict lappend scan_pins $group [list $buffers $clamp $kind_name]
            }
        } else {
            dict incr scan_other $master/$pin
        }
    }
}
if {!$clamp_reached} {
    error "scan_en does not reach the clamp $scan_enable_clamp"
}
foreach group [list aon switched {*}$tile_names] {
    if {![dict exists $scan_pins $group]} {
        error "no scan_en load in group $group"
    }
}
set scan_masters [dict create]
set scan_misplaced 0
dict for {name part} $scan_buffers {
    set inst [$block findInst $name]
    dict incr scan_masters "$part [[$inst getMaster] getName]"
    if {[domain_of $inst] ne $part} {
        incr scan_misplaced
    }
}

# Report
set lines {}
proc report_line {args} {
    lappend ::lines [format {*}$args]
}

proc label {group} {
    if {$group in $::tile_names} {
        return "  tile $group"
    }
    return [dict get {switched switched aon always-on ctl "on ctl_clk" read "late read class"} $group]
}

proc levels {sinks index} {
    return [lmap sink $sinks {lindex $sink $index}]
}

proc cells {sinks} {
    return [lmap sink $sinks {expr {[lindex $sink 1] + [lindex $sink 2]}}]
}

proc span {values} {
    return "[tcl::mathfunc::min {*}$values] to [tcl::mathfunc::max {*}$values]"
}

report_line "# clocks of [file tail $::env(CLOCK_DB)], parasitics %s" $parasitics
report_line "# latency of the rising clk edge in ns: the late arrival at slow, the early one at fast, derates included"
report_line ""
report_line "# summary"
report_line "%-50s %s" figure [join [lmap scene $all_scenes {format %13s $scene}] ""]
set figures {
    "switched mean latency (ns)" {mean $scene switched}
    "always-on minus switched (ns)" {lindex [dict get $differences $scene] 0}
    "ctl_clk minus switched (ns)" {lindex [dict get $differences $scene] 1}
    "cfg_aclk minus switched (ns)" {lindex [dict get $differences $scene] 2}
    "tile means, largest - smallest (ns)" {lindex [dict get $differences $scene] 3}
    "register spread within a tile, largest (ns)" {lindex [dict get $differences $scene] 4}
}
foreach {figure script} $figures {
    report_line "%-50s %s" $figure [join [lmap scene $all_scenes {format %13.3f [eval $script]}] ""]
}
report_line "%-50s %s" "figure in func" [join [lmap scene $func_scenes {format %13s $scene}] ""]
set rows [list "clk register spread, SRAMs apart (ns)" [lmap scene $func_scenes {dict get $register_spread $scene}] \
    "crossing registers, always-on - switched (ns)" [lmap scene $func_scenes {dict get $crossing $scene difference}]]
foreach state {timed plain} suffix {"" ", no derate"} {
    lappend rows "clk skew, report_clock_skew$suffix (ns)" \
        [lmap scene $func_scenes {lindex [dict get $skews $scene $state clock] 0}]
}
foreach class $class_names {
    foreach state {timed plain} suffix {"" ", no derate"} {
        lappend rows "path skew, $class$suffix (ns)" \
            [lmap scene $func_scenes {lindex [dict get $skews $scene $state paths $class] 3}]
    }
}
foreach {figure values} $rows {
    report_line "%-50s %s" $figure [join [lmap value $values {format %13.3f $value}] ""]
}
set macro_pins 0
foreach sink $clock_sinks {
    incr macro_pins [[[[lindex $sink 0] getInst] getMaster] isBlock]
}
report_line "clk register clock pins            %d (%d switched, %d always-on, %d on ctl_clk; %d of SRAMs)" \
    [llength $clock_sinks] [llength [dict get $groups switched]] [llength [dict get $groups aon]] \
    [llength [dict get $groups ctl]] $macro_pins
report_line "clk tree buffers and inverters     %d, %.0f um2" [dict size $clock_buffers] $buffer_area
report_line "clk tree clock gates               %d" [dict size $clock_gates]
report_line "clk levels, buffers and inverters  %s (switched %s)" [span [levels $clock_sinks 1]] \
    [span [levels [dict get $groups switched] 1]]
report_line "clk levels, clock gates            %s" [span [levels $clock_sinks 2]]
report_line "clk levels, all cells              %s" [span [cells $clock_sinks]]
report_line "clk wire                           %s, %d nets" $wire_text [dict size $clock_nets]
set scan_all {}
foreach group {aon switched} {
    lappend scan_all {*}[dict get $scan_pins $group]
}
set scan_parts [dict values $scan_buffers]
report_line "scan_en buffers and inverters      %d (%d always-on, %d switched)" [dict size $scan_buffers] \
    [llength [lsearch -all $scan_parts aon]] [llength [lsearch -all $scan_parts switched]]
report_line "scan_en pins                       %d (%d always-on, %d switched)" [llength $scan_all] \
    [llength [dict get $scan_pins aon]] [llength [dict get $scan_pins switched]]
report_line "scan_en levels                     %s always-on, %s switched, the clamp before %d of them" \
    [span [levels [dict get $scan_pins aon] 0]] [span [levels [dict get $scan_pins switched] 0]] \
    [tcl::mathop::+ {*}[levels [dict get $scan_pins switched] 1]]
report_line "%-34s %d always-on (%d on clk, %d on ctl_clk), %d switched" "crossing registers" \
    [llength [dict get $crossing_sides always-on]] [llength [dict get $crossing_sides aon]] \
    [llength [dict get $crossing_sides ctl]] [llength [dict get $crossing_sides switched]]
set gate_slack_floor 0.5
set low_gates 0
foreach row $gate_rows {
    incr low_gates [expr {[lindex $row 2] < $gate_slack_floor}]
}
report_line "%-34s %d of %d under %.1f ns of setup slack in %s, the worst five:" \
    "clock gates below the root gates" $low_gates [llength $gate_rows] $gate_slack_floor $gate_scene
foreach row [lrange $gate_rows 0 4] {
    lassign $row name tile slack
    report_line "  %7.3f ns  %-40s tile %s" $slack $name $tile
}
report_line ""

# Latency by scene
foreach scene $all_scenes {
    report_line "# latency in %s, %s arrival (ns)" $scene [side_of $scene]
    report_line "%-22s %6s %8s %8s %8s %8s" group pins mean min max spread
    foreach group $group_names {
        lassign [dict get $latency $scene $group] count average low high
        report_line "%-22s %6d %8.3f %8.3f %8.3f %8.3f" [label $group] $count $average $low $high \
            [expr {$high - $low}]
    }
    report_line "%-22s %6d %8.3f" "cfg_aclk port" 1 [mean $scene cfg_aclk]
    lassign [dict get $differences $scene] aon ctl port spread largest
    report_line "always-on - switched %+.3f, ctl_clk - switched %+.3f, cfg_aclk - switched %+.3f, tile spread %.3f" \
        $aon $ctl $port $spread
    report_line "register spread within a tile, largest %.3f" $largest
    report_line ""
}
# Read registers against their SRAM, where the level places them at it, those of the late read class marked
if {$read_clock_order} {
    source $flow_dir/read_path.tcl
    foreach scene $func_scenes {
        report_line "# read registers in %s, %s arrival (ns): the SRAM's clock pin, its read registers' earliest,\
            mean and latest, and how far they come after the SRAM's clock" $scene [side_of $scene]
        report_line "%-40s %-6s %8s %8s %8s %8s %8s %8s" SRAM class clock first mean last "first -" "last -"
        foreach inst [read_macros] {
            set gate [register_gate [lindex [read_pins $inst] 0 1]]
            set class [expr {[$gate getName] in $late_read_gates ? "late" : "tile"}]
            set values [lmap pin [read_pins $inst] {
                arrival [sta::db_to_sta_pin [[lindex $pin 1] findITerm CLK]] $scene clk
            }]
            lassign [stats $values] count average low high
            set clock [arrival [sta::db_to_sta_pin [read_clock_pin $inst]] $scene clk]
            report_line "%-40s %-6s %8.3f %8.3f %8.3f %8.3f %+8.3f %+8.3f" [$inst getName] $class $clock $low $average $high \
                [expr {$low - $clock}] [expr {$high - $clock}]
        }
        report_line ""
    }
}
report_line "# arrivals against report_checks' clock network delay (ns)"
foreach check $checks {
    lassign $check scene pin value delay
    if {$delay eq ""} {
        report_line "%-14s %s" $scene $pin
    } else {
        report_line "%-14s %-70s %8.4f %8.4f" $scene $pin $value $delay
    }
}
report_line ""

# Crossing registers
report_line "# registers that exchange data across the domains: always-on registers with a setup path in func_slow"
report_line "# to or from a switched register, reset pins apart, and the switched registers at the other ends"
report_line "%-22s %6s %12s %12s" side pins {*}$func_scenes
foreach side {always-on aon ctl switched} {
    set pins [dict get $crossing_sides $side]
    set name [dict get {always-on always-on aon "  on clk" ctl "  on ctl_clk" switched switched} $side]
    set text [format "%-22s %6d" $name [llength $pins]]
    if {[llength $pins]} {
        append text [join [lmap scene $func_scenes {format %12.3f [dict get $crossing $scene $side]}] ""]
    }
    report_line "%s" $text
}
report_line "%-29s %s" "always-on - switched" \
    [join [lmap scene $func_scenes {format %12.3f [dict get $crossing $scene difference]}] ""]
report_line "setup paths: %d from always-on to switched, %d from switched to always-on" \
    [dict get $crossing_paths out] [dict get $crossing_paths in]
report_line ""

# Skew
report_line "# clk skew in func from report_clock_skew, setup at slow and hold at fast (ns)"
report_line "%-10s %-9s %8s %8s %8s %8s %8s  %s" scene derate skew source target uncert. CRPR \
    "source pin -> target pin"
foreach scene $func_scenes {
    foreach state {timed plain} {
        lassign [dict get $skews $scene $state clock] skew source target uncertainty crpr source_pin target_pin
        report_line "%-10s %-9s %8.4f %8.4f %8.4f %8.4f %8.4f  %s -> %s" $scene \
            [expr {$state eq "timed" ? "as timed" : "1.0"}] $skew $source $target $uncertainty $crpr \
            $source_pin $target_pin
    }
}
report_line ""
report_line "# path skew by class in func: the worst setup path of every endpoint in func_slow and the worst hold"
report_line "# path in func_fast between two registers of clk or ctl_clk, reset pins apart; capture latency minus"
report_line "# launch latency, CRPR credited (ns)"
report_line "%-10s %-9s %-23s %6s %8s %8s %8s  %s" scene derate class paths min max largest "launch -> capture"
foreach scene $func_scenes {
    foreach state {timed plain} {
        foreach class $class_names {
            lassign [dict get $skews $scene $state paths $class] count low high skew launch capture
            report_line "%-10s %-9s %-23s %6d %8.3f %8.3f %8.3f  %s -> %s" $scene \
                [expr {$state eq "timed" ? "as timed" : "1.0"}] $class $count $low $high $skew \
                [get_full_name $launch] [get_full_name $capture]
        }
    }
}
foreach scene $func_scenes {
    foreach state {timed plain} {
        set paths [dict get $skews $scene $state paths]
        set used [tcl::mathop::+ {*}[lmap class $class_names {lindex [dict get $paths $class] 0}]]
        report_line "%s, derate %s: %d path ends, %d of them in the classes above, %d between always-on registers,\
            the rest at ports, clock gates, reset pins or tck" $scene [expr {$state eq "timed" ? "as timed" : "1.0"}] \
            [dict get $paths ends] $used [dict get $paths always-on]
    }
}
report_line ""
report_line "# largest path skew of each class against report_checks (ns)"
foreach check $skew_checks {
    lassign $check scene state class skew printed
    report_line "%-10s %-9s %-23s %8.4f %8.4f" $scene [expr {$state eq "timed" ? "as timed" : "1.0"}] $class \
        $skew $printed
}
report_line ""

# Levels
report_line "# levels from the clk port: buffers and inverters, clock gates apart, and both together"
report_line "%-18s %6s %-10s %-40s %-18s %s" group pins buffers histogram gates "all cells"
foreach group $group_names {
    set sinks [dict get $groups $group]
    set buffers [levels $sinks 1]
    report_line "%-18s %6d %-10s %-40s %-18s %s" [label $group] [llength $sinks] [span $buffers] [histogram $buffers] \
        [histogram [levels $sinks 2]] [histogram [cells $sinks]]
}
lassign $cfg_aclk name buffers gates
report_line "%-18s %6d %-10s %-40s %-18s %s" "cfg_aclk port" 1 $buffers $buffers:1 $gates:1 [expr {$buffers + $gates}]:1
report_line "register clock pins whose domain differs from their root gate: %d" $misplaced
report_line "tap_tck, not counted above: %d register clock pins, %d buffers and inverters" [llength $tck_pins] \
    $tck_buffers
report_line ""

# Tree cells
report_line "# clk tree cells"
report_line "%-44s %6s %10s" master count "area um2"
dict for {master entry} [lsort -stride 2 $buffer_masters] {
    report_line "%-44s %6d %10.1f" $master {*}$entry
}
report_line "%-44s %6d %10.1f" "buffers and inverters" [dict size $clock_buffers] $buffer_area
foreach part {aon switched ctl} {
    set count [expr {[dict exists $buffer_parts $part] ? [dict get $buffer_parts $part] : 0}]
    report_line "%-44s %6d" "  [dict get $part_names $part]" $count
}
dict for {class entry} [lsort -stride 2 $gate_classes] {
    lassign $entry count area master
    report_line "%-44s %6d %10.1f  %s" $class $count $area $master
}
report_line "clock nets %d, wire %s" [dict size $clock_nets] $wire_text
if {[dict size $clock_other]} {
    dict for {pin count} $clock_other {
        report_line "other load of the clk tree: %s %d" $pin $count
    }
}
report_line ""

# scan_en
report_line "# scan_en buffers and inverters"
dict for {key count} [lsort -stride 2 $scan_masters] {
    report_line "%-44s %6d" $key $count
}
report_line "buffers and inverters whose domain differs from their side of the clamp: %d" $scan_misplaced
report_line ""
report_line "# scan_en levels: buffers and inverters from the port, the clamp apart"
report_line "%-18s %6s %6s %6s %4s %4s %6s  %s" group pins select enable min max clamp histogram
foreach group [list aon switched {*}$tile_names] {
    set loads [dict get $scan_pins $group]
    set values [levels $loads 0]
    set selects [llength [lsearch -all -index 2 $loads "select pin"]]
    report_line "%-18s %6d %6d %6d %4d %4d %6d  %s" [label $group] [llength $loads] $selects \
        [expr {[llength $loads] - $selects}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [tcl::mathop::+ {*}[levels $loads 1]] [histogram $values]
}
dict for {pin count} $scan_other {
    report_line "other load of scan_en: %s %d" $pin $count
}
report_line ""
report_line "# end"

set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines "\n"]
close $report

# Clock gates, beside the report
set gate_file [file rootname $::env(CLOCK_REPORT)]_gates[file extension $::env(CLOCK_REPORT)]
set report [open $gate_file w]
puts $report "# clock gates of clk in [file tail $::env(CLOCK_DB)] below the root gates, by setup slack at the enable\
    in $gate_scene"
puts $report "# late arrival at the gate's clock pin and mean late arrival at the register clock pins below it (ns)"
puts $report [format "%-44s %-6s %8s %8s %9s %8s %10s" gate tile slack "gate CLK" registers mean "mean - CLK"]
foreach row $gate_rows {
    puts $report [format "%-44s %-6s %8.3f %8.3f %9d %8.3f %10.3f" {*}$row]
}
close $report
set first [lsearch $lines "# summary"]
puts [join [lrange $lines $first [lsearch -start $first $lines ""]-1] "\n"]
