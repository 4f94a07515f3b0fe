# Setup endpoints of a routed sas_former near zero slack at the slow corner, by group, with their worst paths

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
source $flow_dir/tiles.tcl
source $flow_dir/timing.tcl
set_thread_count $threads

foreach name {GRADE_DB GRADE_SPEF GRADE_OUT SDC SAS_GRADE} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set bound [expr {[info exists ::env(GRADE_SLACK)] ? $::env(GRADE_SLACK) : 0.25}]
set out $::env(GRADE_OUT)
file mkdir $out/paths

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(GRADE_DB)
source $flow_dir/rc.tcl
set ::clock_tree_built 1
set grade_modes {func mbist}
time_modes $grade_modes slow
# The SPEF is the slow corner's own, its capacitance already scaled, so it is read as it is.
foreach mode $grade_modes {
    read_spef -corner ${mode}_slow $::env(GRADE_SPEF)
}
set grade_scenes [scenes $grade_modes slow]

# The SPEF must belong to the database: every net that a cell drives, spares apart, needs its parasitics,
# or the figures would mix extracted and estimated wires.
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set missing [lmap line [split $text "\n"] {
    set pin [string trim $line]
    expr {[string match */* $pin] && ![string match $spare_prefix* $pin] ? $pin : [continue]}
}]
if {[llength $missing]} {
    error "[file tail $::env(GRADE_SPEF)] leaves [llength $missing] drivers of [file tail $::env(GRADE_DB)] without parasitics, first [lindex $missing 0]"
}
set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

# Groups by endpoint, the first match wins
set group_patterns {
    read      {*.u_bank.rd_data*}
    din       {*/A_DIN*}
    weight    {u_gridder.tap_*}
    butterfly {u_fft_engine.u_butterfly.*}
    stolt     {u_stolt_mapper.*}
}
set group_names [list {*}[dict keys $group_patterns] other]

proc group_of {endpoint} {
    dict for {group pattern} $::group_patterns {
        if {[string match $pattern $endpoint]} {
            return $group
        }
    }
    return other
}

# Endpoints
# Every endpoint within a wide window is kept, so that each group's worst slack is known even where it
# lies above the bound.
set window [expr {max($bound, 1.0)}]
set endpoints [dict create]
foreach scene $grade_scenes {
    set rows {}
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $window] {
        set endpoint [get_full_name [get_property $path endpoint]]
        lappend rows [list [get_property $path slack] $endpoint [get_full_name [get_property $path startpoint]] \
            [group_of $endpoint]]
    }
    dict set endpoints $scene [lsort -real -index 0 $rows]
}

proc under {rows limit} {
    return [lmap row $rows {expr {[lindex $row 0] < $limit ? $row : [continue]}}]
}

# Pins, positions and clock paths
proc iterm_of {name} {
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL"} {
        error "no pin $name in the database"
    }
    return $iterm
}

proc position {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc distance {first second} {
    lassign [position $first] x0 y0
    lassign [position $second] x1 y1
    return [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

proc centre {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [format "(%.0f, %.0f)" [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
        [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
}

proc place_text {inst} {
    set box [$inst getBBox]
    return [format "(%.0f, %.0f)" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The database keeps some names with their brackets escaped, and the timer none.
proc plain_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

# Cells that drive a clock pin, from the pin up to the port, through the clock input of every gate
proc clock_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        lappend chain [plain_name [$inst getName]]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    return $chain
}

proc tap_of {chain} {
    foreach name $chain {
        if {[regexp {^clk_tap_(\S+)$} $name -> tile]} {
            return $tile
        }
        if {[regexp {^clk_(aon|ctl)_line_} $name -> line]} {
            return $line
        }
    }
    return -
}

# Last cell that two clock paths share, from the port down
proc shared_cell {first second} {
    set shared clk
    foreach a [lreverse $first] b [lreverse $second] {
        if {$a ne $b} {
            break
        }
        set shared $a
    }
    return $shared
}

proc average {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_arrival {iterm} {
    return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# A name as a glob pattern that matches it alone
proc literal {name} {
    return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# Paths
# A path's report is read back into records of {fanout cap slew delay time pin master}, launch side and
# capture side apart.
proc path_text {start end scene} {
    set from [literal $start]
    set to [literal $end]
    with_output_to_variable text {
        report_checks -path_delay max -scenes $scene -through [get_pins $from] -to [get_pins $to] \
            -fields {slew cap input_pins fanout} -digits 3 -format full_clock_expanded
    }
    return $text
}

proc path_parts {text} {
    set parts [dict create launch {} capture {} edges {} crpr 0.0 uncertainty 0.0 setup 0.0]
    set side launch
    foreach line [split $text "\n"] {
        if {[regexp {data arrival time} $line]} {
            set side capture
        } elseif {[regexp {^\s+([-\d.]+)\s+[-\d.]+\s+clock \S+ \((?:rise|fall) edge\)} $line -> edge]} {
            dict lappend parts edges $edge
        } elseif {[regexp {^\s+([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $line -> value]} {
            dict set parts crpr $value
        } elseif {[regexp {^\s+([-\d.]+)\s+[-\d.]+\s+clock uncertainty} $line -> value]} {
            dict set parts uncertainty $value
        } elseif {[regexp {^\s+([-\d.]+)\s+[-\d.]+\s+library setup time} $line -> value]} {
            dict set parts setup $value
        } elseif {[regexp {^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} \
                $line -> fanout cap slew delay time pin master]} {
            dict lappend parts $side [list $fanout $cap $slew $delay $time $pin $master]
        }
    }
    return $parts
}

proc instance_of {pin} {
    return [string range $pin 0 [string last / $pin]-1]
}

# Summary of a path: its clocks and their skew, the data path's stages and where its time goes
proc path_summary {start end scene} {
    set text [path_text $start $end $scene]
    set parts [path_parts $text]
    lassign [dict get $parts edges] launch_edge capture_edge
    set launch [dict get $parts launch]
    set start_cell [instance_of $start]
    set first [lsearch -index 5 -glob $launch "[literal $start_cell]/*"]
    if {$first < 0} {
        error "the path to $end has no launch clock pin of $start_cell"
    }
    set end_cell [instance_of $end]
    set capture_record [lsearch -inline -index 5 -glob [dict get $parts capture] "[literal $end_cell]/*"]
    if {$capture_record eq ""} {
        error "the path to $end has no capture clock pin of $end_cell"
    }
    set launch_pin [lindex $launch $first 5]
    set capture_pin [lindex $capture_record 5]
    set launch_chain [clock_chain [iterm_of $launch_pin]]
    set capture_chain [clock_chain [iterm_of $capture_pin]]
    set launch_latency [expr {[lindex $launch $first 4] - $launch_edge}]
    set capture_latency [expr {[lindex $capture_record 4] - $capture_edge}]
    set crpr [dict get $parts crpr]

    # Stages: each cell with the wire that leaves it
    set data [lrange $launch $first+1 end]
    set stages {}
    set cell_delay 0.0
    set wire_delay 0.0
    set length 0.0
    for {set index 0} {$index < [llength $data] - 1} {incr index 2} {
        lassign [lindex $data $index] fanout cap slew delay time pin master
        lassign [lindex $data $index+1] - - load_slew wire load_time load_pin
        set driver [iterm_of $pin]
        set hop [distance $driver [iterm_of $load_pin]]
        set wire_object [[$driver getNet] getWire]
        set routed [expr {$wire_object eq "NULL" ? 0.0 : [microns [$wire_object getLength]]}]
        lappend stages [list [instance_of $pin] $master $fanout $cap $slew $delay $wire $hop $routed $load_slew]
        set cell_delay [expr {$cell_delay + $delay}]
        set wire_delay [expr {$wire_delay + $wire}]
        set length [expr {$length + $hop}]
    }
    lassign [lindex $data end] - - end_slew - end_time
    set worst [lindex [lsort -real -decreasing -index 5 [lrange $stages 1 end]] 0]
    return [dict create text $text start $start end $end stages $stages \
        launch_pin $launch_pin capture_pin $capture_pin \
        launch_tap [tap_of $launch_chain] capture_tap [tap_of $capture_chain] \
        launch_tile [tile_of [[iterm_of $launch_pin] getInst]] capture_tile [tile_of [[iterm_of $capture_pin] getInst]] \
        shared [shared_cell $launch_chain $capture_chain] \
        launch_latency $launch_latency capture_latency $capture_latency crpr $crpr \
        skew [expr {$capture_latency - $launch_latency + $crpr}] \
        clock_to_output [lindex $stages 0 5] data_delay [expr {$end_time - [lindex $launch $first 4]}] \
        cells [expr {[llength $stages] - 1}] cell_delay $cell_delay wire_delay $wire_delay length $length \
        worst_stage $worst end_slew $end_slew setup [expr {-[dict get $parts setup]}] \
        uncertainty [expr {-[dict get $parts uncertainty]}]]
}

proc write_path {file summary} {
    set report [open $file w]
    puts $report [dict get $summary text]
    puts $report "# stages of the data path: cell, its output's fanout, load (pF), slew and delay, then the wire to the"
    puts $report "# next pin: its delay, the pins' distance and the net's routed length (um), and the slew at that pin"
    puts $report [format "%-58s %-20s %4s %7s %7s %7s %7s %8s %8s %7s" cell master fanout load slew delay wire \
        distance routed "slew in"]
    foreach stage [dict get $summary stages] {
        puts $report [format "%-58s %-20s %4s %7.3f %7.3f %7.3f %7.3f %8.1f %8.1f %7.3f" {*}$stage]
    }
    puts $report ""
    foreach {label key} {"launch clock pin" launch_pin "capture clock pin" capture_pin} {
        set chain [clock_chain [iterm_of [dict get $summary $key]]]
        puts $report "# $label [dict get $summary $key], tile [dict get $summary [string map {_pin _tile} $key]]:"
        puts $report "#   [join [lreverse $chain] { > }]"
    }
    puts $report [format "# launch %.3f ns, capture %.3f ns, CRPR %.3f ns, skew %+.3f ns, shared to %s" \
        [dict get $summary launch_latency] [dict get $summary capture_latency] [dict get $summary crpr] \
        [dict get $summary skew] [dict get $summary shared]]
    close $report
}

proc summary_line {group summary slack} {
    lassign [dict get $summary worst_stage] cell master fanout cap slew delay
    return [format "%-9s %7.3f  %s -> %s\n          clock: launch %s tap %s %.3f, capture %s tap %s %.3f, CRPR %.3f, skew %+.3f, shared to %s\n          data: %.3f ns in %d cells (clock to output %.3f, cells %.3f, wires %.3f), %.0f um pin to pin, worst stage %s %s fanout %s %.3f pF %.3f ns\n          end: slew %.3f, setup %.3f, uncertainty %.3f" \
        $group $slack [dict get $summary start] [dict get $summary end] \
        [dict get $summary launch_tile] [dict get $summary launch_tap] [dict get $summary launch_latency] \
        [dict get $summary capture_tile] [dict get $summary capture_tap] [dict get $summary capture_latency] \
        [dict get $summary crpr] [dict get $summary skew] [dict get $summary shared] \
        [dict get $summary data_delay] [dict get $summary cells] [dict get $summary clock_to_output] \
        [dict get $summary cell_delay] [dict get $summary wire_delay] [dict get $summary length] \
        $cell $master $fanout $cap $delay [dict get $summary end_slew] [dict get $summary setup] \
        [dict get $summary uncertainty]]
}

# Tables
set lines {}
proc table_line {args} {
    lappend ::lines [format {*}$args]
}
table_line "# setup at slow, %s, %s, clk %.3f ns (SAS_GRADE %s), clocks propagated" [file tail $::env(GRADE_DB)] \
    [file tail $::env(GRADE_SPEF)] $period $::env(SAS_GRADE)
table_line ""

# Endpoints by group
table_line "# endpoints under %+.3f ns, by group: count, below zero, worst slack (ns), and the worst slack of every" $bound
table_line "# endpoint of the group"
set header [format "%-10s" ""]
set columns [format "%-10s" group]
foreach scene $grade_scenes {
    append header [format " %-26s" $scene]
    append columns [format " %8s %6s %10s" count <0 worst]
}
table_line "%s" $header
table_line "%s" $columns
set scene_rows [dict create]
foreach scene $grade_scenes {
    dict set scene_rows $scene [under [dict get $endpoints $scene] $bound]
}
foreach group [list {*}$group_names all] {
    set line [format "%-10s" $group]
    foreach scene $grade_scenes {
        set every [dict get $endpoints $scene]
        if {$group ne "all"} {
            set every [lsearch -all -inline -index 3 $every $group]
        }
        set rows [under $every $bound]
        set zero [llength [under $rows 0.0]]
        if {[llength $every]} {
            set worst [format %+.3f [lindex $every 0 0]]
        } else {
            set worst [format ">%+.3f" $window]
        }
        append line [format " %8d %6d %10s" [llength $rows] $zero $worst]
    }
    table_line "%s" $line
}
set names [lmap scene $grade_scenes {lsort [lmap row [dict get $scene_rows $scene] {lindex $row 1}]}]
table_line "endpoints under the bound in %s: %s" [join $grade_scenes " and "] \
    [expr {[llength [lsort -unique [concat {*}$names]]] == [llength [lindex $names 0]] \
        && [llength [lindex $names 0]] == [llength [lindex $names end]] ? "the same set" : "different sets"}]
table_line ""

# Endpoints by unit of their register, start and end
table_line "# endpoints under %+.3f ns in %s by register of the endpoint and of the startpoint, bits apart" $bound \
    [lindex $grade_scenes 0]
set kinds [dict create]
foreach row [dict get $scene_rows [lindex $grade_scenes 0]] {
    lassign $row slack endpoint startpoint group
    set key [list $group [regsub -all {\[\d+\]} [regsub {\$_\S*$} $endpoint ""] {[*]}] \
        [regsub -all {\[\d+\]} [regsub {\$_\S*$} $startpoint ""] {[*]}]]
    dict lappend kinds $key $slack
}
table_line "%-10s %5s %8s  %s" group count worst "endpoint <- startpoint"
foreach key [lsort -index 0 [dict keys $kinds]] {
    set slacks [dict get $kinds $key]
    table_line "%-10s %5d %+8.3f  %s <- %s" [lindex $key 0] [llength $slacks] [tcl::mathfunc::min {*}$slacks] \
        [lindex $key 1] [lindex $key 2]
}
table_line ""

# Read group by bank
set banks {}
while {[$block findInst "gen_bank\[[llength $banks]\].u_bank.u_sram.u_macro"] ne "NULL"} {
    lappend banks [llength $banks]
}
set scene [lindex $grade_scenes 0]
set bank_rows {}
set bank_places {}
set bank_paths [dict create]
foreach bank [lsort -integer $banks] {
    set prefix "gen_bank\[$bank\].u_bank"
    set macro [$block findInst $prefix.u_sram.u_macro]
    set macro_clock [$macro findITerm A_CLK]
    set macro_chain [clock_chain $macro_clock]
    set registers {}
    set distances {}
    set places [dict create]
    for {set bit 0} {$bit < 64} {incr bit} {
        set register [$block findInst "$prefix.rd_data\[$bit\]\$_DFF_P_"]
        if {$register eq "NULL"} {
            error "$prefix has no read register of bit $bit"
        }
        lappend registers $register
        set pin [$macro findITerm "A_DOUT\[$bit\]"]
        lappend distances [distance $pin [$register findITerm D]]
        dict lappend places dout [position $pin]
        dict lappend places d [position [$register findITerm D]]
        foreach iterm [[[$register findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                dict lappend places loads [position $iterm]
            }
        }
    }
    set pattern "[literal $prefix].rd_data*"
    set onward [find_timing_paths -path_delay max -scenes $scene -from [get_cells $pattern]]
    lappend bank_places [list $bank {*}[lmap key {dout d loads} {centre [dict get $places $key]}] \
        [llength [dict get $places loads]] [get_property [lindex $onward 0] slack]]
    set tiles [dict create]
    set taps [dict create]
    set arrivals {}
    foreach register $registers {
        set chain [clock_chain [$register findITerm CLK]]
        dict incr tiles [tile_of $register]
        dict incr taps [tap_of $chain]
        lappend arrivals [clock_arrival [$register findITerm CLK]]
    }
    set gate [$block findInst "$prefix.u_read_gate.u_cell"]
    set gate_chain [clock_chain [$gate findITerm CLK]]
    set rows [lsearch -all -inline -index 1 -glob [dict get $scene_rows $scene] $pattern]
    set every [lsearch -all -inline -index 1 -glob [dict get $endpoints $scene] $pattern]
    set worst [lindex $every 0]
    set summary [path_summary [lindex $worst 2] [lindex $worst 1] $scene]
    dict set bank_paths $bank $summary
    lassign [lindex [dict get $summary stages] 0] - - - dout_load dout_slew
    lassign [lindex [dict get $summary stages] 1] first_cell first_master - first_load first_slew
    # A_DOUT may drive D with no cell between
    if {$first_load eq ""} {
        lassign {- - -} first_master first_load first_slew
    } else {
        set first_load [format %.3f $first_load]
        set first_slew [format %.3f $first_slew]
    }
    lappend bank_rows [list $bank [llength $rows] [llength [under $rows 0.0]] [lindex $worst 0] \
        [tile_of $macro] [tap_of $macro_chain] [clock_arrival $macro_clock] \
        [tile_of $gate] [place_text $gate] [tap_of $gate_chain] \
        [join [lmap {key count} $tiles {set _ $key:$count}] " "] [join [lmap {key count} $taps {set _ $key:$count}] " "] \
        [average $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [average $distances] [tcl::mathfunc::max {*}$distances] \
        [lindex $worst 1] $dout_load $first_master $first_load $first_slew [dict get $summary end_slew] \
        [dict get $summary setup] [dict get $summary launch_latency] [dict get $summary capture_latency] \
        [dict get $summary skew] [dict get $summary shared] [dict get $summary cells]]
}

table_line "# read registers by bank in %s: bits under %+.3f ns and below zero, worst slack; tile and tap of the" $scene $bound
table_line "# macro, late clock arrival at its A_CLK; the read gate's tile, place (um) and tap; the registers' tiles"
table_line "# and taps, late clock arrival at their CLK (mean, min, max) and distance from A_DOUT to D (mean, max, um)"
table_line "%-4s %5s %3s %7s  %-5s %-4s %6s  %-5s %-12s %-4s  %-14s %-14s %6s %6s %6s  %6s %6s" bank bits <0 worst \
    macro tap A_CLK gate place tap "register tiles" taps mean min max A>D max
foreach row $bank_rows {
    lassign $row bank count zero worst macro_tile macro_tap macro_arrival gate_tile gate_place gate_tap tiles taps \
        mean low high distance far
    table_line "%-4s %5d %3d %+7.3f  %-5s %-4s %6.3f  %-5s %-12s %-4s  %-14s %-14s %6.3f %6.3f %6.3f  %6.1f %6.1f" \
        $bank $count $zero $worst $macro_tile $macro_tap $macro_arrival $gate_tile $gate_place $gate_tap $tiles $taps \
        $mean $low $high $distance $far
}
table_line ""
table_line "# worst read bit of each bank in %s: A_DOUT's load (pF), the first cell after it with its load and" $scene
table_line "# output slew, cells to D, slew at D, the flop's setup time, launch and capture clock latency, skew"
table_line "# (capture - launch + CRPR) and the last cell that both clock paths share"
table_line "%-4s %-40s %6s %-16s %6s %6s %5s %6s %6s %6s %6s %7s  %s" bank endpoint A_DOUT "first cell" load slew \
    cells "D slew" setup launch capt. skew shared
foreach row $bank_rows {
    lassign [lrange $row 17 end] endpoint dout_load first_master first_load first_slew end_slew setup launch capture \
        skew shared cells
    table_line "%-4s %-40s %6.3f %-16s %6s %6s %5d %6.3f %6.3f %6.3f %6.3f %+7.3f  %s" [lindex $row 0] \
        [regsub {\$_\S*$} $endpoint ""] $dout_load $first_master $first_load $first_slew $cells $end_slew $setup \
        $launch $capture $skew $shared
}
table_line ""

table_line "# where each bank's read data runs in %s: centre of the A_DOUT pins, of the read registers' D pins and of" $scene
table_line "# the loads of their Q (um), and the worst setup slack of the paths that the read registers launch (ns)"
table_line "%-4s %-14s %-14s %-14s %6s %8s" bank A_DOUT registers loads loads slack
foreach row $bank_places {
    table_line "%-4s %-14s %-14s %-14s %6d %+8.3f" {*}$row
}
table_line ""

# Worst paths of each group
set path_count 2
table_line "# worst %d paths of each group in %s (ns, um)" $path_count $scene
foreach group $group_names {
    set rows [lrange [lsearch -all -inline -index 3 [dict get $endpoints $scene] $group] 0 $path_count-1]
    set index 0
    if {$group eq "other" && ![llength [lsearch -all -index 3 [dict get $scene_rows $scene] other]]} {
        continue
    }
    foreach row $rows {
        lassign $row slack endpoint startpoint
        if {[string first / $endpoint] < 0 || [string first / $startpoint] < 0} {
            continue
        }
        set summary [path_summary $startpoint $endpoint $scene]
        write_path $out/paths/${group}_[incr index].rpt $summary
        table_line "%s" [summary_line $group $summary $slack]
    }
}
dict for {bank summary} $bank_paths {
    write_path $out/paths/read_bank$bank.rpt $summary
}
table_line ""

# Every endpoint under the bound
set file [open $out/endpoints.txt w]
puts $file [format "# setup endpoints under %+.3f ns at slow, clk %.3f ns, %s" $bound $period [file tail $::env(GRADE_SPEF)]]
puts $file [format "%-11s %8s %-10s %-60s %s" scene slack group endpoint startpoint]
foreach scene $grade_scenes {
    foreach row [dict get $scene_rows $scene] {
        lassign $row slack endpoint startpoint group
        puts $file [format "%-11s %+8.3f %-10s %-60s %s" $scene $slack $group $endpoint $startpoint]
    }
}
close $file

set file [open $out/groups.txt w]
puts $file [join $lines "\n"]
close $file
puts [join [lrange $lines 0 [lsearch $lines ""]] "\n"]
