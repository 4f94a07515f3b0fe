# ECO 1 of sas_former in metal alone, on the always-on spares of the release 1.5 layout

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
source $flow_dir/timing.tcl
source $flow_dir/distribution.tcl
set base $::env(ECO_BASE_DIR)
set out $::env(ECO_FINAL_DIR)
set_thread_count $threads

foreach corner $signoff_corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
}
read_db $base/final.odb
source $flow_dir/rc.tcl
set ::clock_tree_built 1
time_modes $modes $signoff_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock [join $clock_trunk_layers -]
set block [ord::get_db_block]
set all_scenes [scenes $modes $signoff_corners]

# The kit's Liberty allows a fanout of 8.
set fanout_limit 8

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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [cell_centre $a] ax ay
    lassign [cell_centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Cells as they stand, to prove at the end that none was added, removed, moved or resized
proc placement_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc placement_changes {before} {
    set after [placement_snapshot]
    set changes {}
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            lappend changes "$name added ([lindex $cell 0])"
        } elseif {[dict get $before $name] ne $cell} {
            lappend changes "$name changed from [dict get $before $name] to $cell"
        }
    }
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            lappend changes "$name removed"
        }
    }
    return $changes
}

set base_cells [placement_snapshot]

# Wires as they stand, to find the nets that the router moves beside the ones it routes again
proc wire_signatures {} {
    set wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            dict set wires [$net getName] [list [$wire getLength] [$wire length]]
        }
    }
    return $wires
}

set base_wires [wire_signatures]

# Registers of cfg_regs, by their name in the RTL
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_cfg_regs\.(.+)\$_DFF} [string map {\\ {}} [$inst getName]] -> name]} {
        dict lappend registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "ECO 1: no single register u_cfg_regs.$name"
    }
    return [lindex [dict get $::registers $name] 0]
}

# The mapping onto the kit's cells, inputs first. An input names another cell of the mapping, a register
# (its Q), or a register's D pin (its present next state). A cell that drives a register takes its D pin.
set mapping {}
proc map {label master pins {drives ""}} {
    lappend ::mapping [list $label sg13g2_$master $pins $drives]
}

# Write of word 0x00F
map n1 nor2_1 {A write_word[9] B write_word[8]}
map n2 nor2_1 {A write_word[7] B write_word[6]}
map n3 nor2_1 {A write_word[5] B write_word[4]}
map a1 and2_1 {A write_word[3] B write_word[2]}
map a2 and2_1 {A write_word[1] B write_word[0]}
map a3 and2_1 {A write_address_full B write_data_full}
map a4 and2_1 {A n1 B n2}
map a5 and2_1 {A n3 B a1}
map a6 and2_1 {A a2 B a3}
map a7 and2_1 {A a4 B a5}
map clear and2_1 {A a6 B a7}
map clear_n inv_1 {A clear}
map b1 buf_4 {A clear_n}
map b2 buf_4 {A clear_n}

# DROP_COUNT cleared, its first bit set by a drop in the same cycle
map m0 mux2_1 {A0 drop_count[0].D A1 ping_dropped_sampled S clear} drop_count\[0\]
for {set bit 1} {$bit < 16} {incr bit} {
    map x$bit and2_1 [list A drop_count\[$bit\].D B [expr {$bit <= 8 ? "b1" : "b2"}]] drop_count\[$bit\]
}

# Read of word 0x000, which returns 0x5A5F0002
map r1 nor2_1 {A read_word[9] B read_word[8]}
map r2 nor2_1 {A read_word[7] B read_word[6]}
map r3 nor2_1 {A read_word[5] B read_word[4]}
map r4 nor2_1 {A read_word[3] B read_word[2]}
map r5 nor2_1 {A read_word[1] B read_word[0]}
map c1 and2_1 {A r1 B r2}
map c2 and2_1 {A r3 B r4}
map c3 and2_1 {A r5 B read_address_full}
map c4 and2_1 {A c1 B c2}
map hit and2_1 {A c3 B c4}
map hit_n inv_1 {A hit}
map y0 and2_1 {A cfg_rdata[0].D B hit_n} cfg_rdata\[0\]
map y1 or2_1 {A cfg_rdata[1].D B hit} cfg_rdata\[1\]

set labels [lmap cell $mapping {lindex $cell 0}]
set counts [dict create]
foreach cell $mapping {
    dict incr counts [lindex $cell 1]
}
puts "ECO 1: [llength $mapping] cells, [join [lmap {master count} $counts {format "%s %d" $master $count}] {, }]"

# Nets of the registers, found before any pin moves. A register whose Q net has no room for its new
# loads gives its signal from a buffer of that net that has.
set uses [dict create]
foreach cell $mapping {
    foreach {pin name} [lindex $cell 2] {
        if {$name ni $labels} {
            dict incr uses $name
        }
    }
}
set signals [dict create]
dict for {name count} $uses {
    if {[regexp {^(.+)\.D$} $name -> register_name]} {
        dict set signals $name [[[register $register_name] findITerm D] getNet]
        continue
    }
    set net [[[register $name] findITerm Q] getNet]
    if {[load_count $net] + $count > $fanout_limit} {
        set copy ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
                    && [load_count [[output_pin $inst] getNet]] + $count <= $fanout_limit} {
                set copy [[output_pin $inst] getNet]
                break
            }
        }
        if {$copy eq ""} {
            error "ECO 1: $name drives [load_count $net] loads, and no buffer of it has room for $count more"
        }
        puts "ECO 1: $name drives [load_count $net] loads, so its signal is taken from [[driver_of $copy] getName]"
        set net $copy
    }
    dict set signals $name $net
}

# Unused always-on spares of the west region: every input on a tie net, and the output open
proc unused_spare {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [driver_of $net] eq ""
                    || [[[driver_of $net] getMaster] getName] ne $::spare_tie} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

set free [dict create]
set spare_names [lmap inst [$block getInsts] {
    if {![string match ${spare_prefix}w_* [$inst getName]]} continue
    $inst getName
}]
foreach name [lsort -dictionary $spare_names] {
    set inst [$block findInst $name]
    if {[region_of $inst] eq "aon_west" && [unused_spare $inst]} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
set unused_before [dict map {master spares} $free {llength $spares}]
dict for {master count} $counts {
    set spares [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}]
    if {$spares < $count} {
        error "ECO 1: $count cells of $master mapped, $spares unused in the west region"
    }
}

# Registers at the end of a mapped cell's fan-out
proc sinks {label} {
    set cells {}
    foreach cell $::mapping {
        lassign $cell other master pins drives
        if {$other eq $label && $drives ne ""} {
            lappend cells [register $drives]
        }
        if {$label in [dict values $pins]} {
            lappend cells {*}[sinks $other]
        }
    }
    return [lsort -unique $cells]
}

# A mapped cell stands at its spare, and until it has one, at the centre of the registers that it ends at.
set chosen [dict create]
proc position {label} {
    if {[dict exists $::chosen $label]} {
        return [cell_centre [dict get $::chosen $label]]
    }
    set cells [sinks $label]
    set x 0
    set y 0
    foreach inst $cells {
        lassign [cell_centre $inst] cell_x cell_y
        incr x $cell_x
        incr y $cell_y
    }
    return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# Places that a mapped cell is wired to: the drivers of its inputs, the register that it drives and the
# mapped cells that it drives
proc wired_places {cell} {
    lassign $cell label master pins drives
    set places {}
    foreach {pin name} $pins {
        if {$name in $::labels} {
            lappend places [position $name]
        } else {
            lappend places [cell_centre [driver_of [dict get $::signals $name]]]
        }
    }
    if {$drives ne ""} {
        lappend places [cell_centre [register $drives]]
    }
    foreach other $::mapping {
        if {$label in [dict values [lindex $other 2]]} {
            lappend places [position [lindex $other 0]]
        }
    }
    return $places
}

# Spares, inputs first: each cell takes the unused spare of its type with the least sum of distances to
# the places it is wired to.
foreach cell $mapping {
    lassign $cell label master
    set places [wired_places $cell]
    set best ""
    foreach spare [dict get $free $master] {
        lassign [cell_centre $spare] spare_x spare_y
        set cost 0
        foreach place $places {
            lassign $place x y
            incr cost [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $spare
            set best_cost $cost
        }
    }
    dict set chosen $label $best
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
}

proc wire_cost {label} {
    lassign [cell_centre [dict get $::chosen $label]] spare_x spare_y
    set cost 0
    foreach place [wired_places [lsearch -inline -index 0 $::mapping $label]] {
        lassign $place x y
        incr cost [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    }
    return $cost
}

# The first choice, taken before the cells after it had spares, is then improved: each cell moves to a
# free spare of its type, or swaps spares with a cell of its type, where that shortens their wiring most,
# until no move gains.
for {set pass 1} {$pass <= 10} {incr pass} {
    set moves 0
    foreach cell $mapping {
        lassign $cell label master
        set own [dict get $chosen $label]
        set owners [dict create]
        foreach other $mapping {
            if {[lindex $other 1] eq $master && [lindex $other 0] ne $label} {
                dict set owners [dict get $chosen [lindex $other 0]] [lindex $other 0]
            }
        }
        set best ""
        set best_gain 0
        foreach spare [concat [dict get $free $master] [dict keys $owners]] {
            set other [expr {[dict exists $owners $spare] ? [dict get $owners $spare] : ""}]
            set before [wire_cost $label]
            if {$other ne ""} {
                set before [expr {$before + [wire_cost $other]}]
                dict set chosen $other $own
            }
            dict set chosen $label $spare
            set after [wire_cost $label]
            if {$other ne ""} {
                set after [expr {$after + [wire_cost $other]}]
                dict set chosen $other $spare
            }
            dict set chosen $label $own
            if {$before - $after > $best_gain} {
                set best $spare
                set best_gain [expr {$before - $after}]
            }
        }
        if {$best eq ""} {
            continue
        }
        if {[dict exists $owners $best]} {
            dict set chosen [dict get $owners $best] $own
        } else {
            dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
            dict lappend free $master $own
        }
        dict set chosen $label $best
        incr moves
    }
    puts "ECO 1: spare choice, pass $pass: $moves moves"
    if {!$moves} {
        break
    }
}

# Timing of the changed paths: into the D pins of the changed registers, and through the outputs of
# the registers that feed new loads
set ends [lmap cell $mapping {
    if {[lindex $cell 3] eq ""} continue
    get_pins [[register [lindex $cell 3]] getName]/D
}]
set sources [lmap name [lsort -dictionary [dict keys $signals]] {
    if {[string match *.D $name]} continue
    set driver [driver_of [dict get $signals $name]]
    get_pins [$driver getName]/[[[output_pin $driver] getMTerm] getName]
}]

proc worst_path_slack {side pin corner} {
    set option [expr {$pin in $::ends ? "-to" : "-through"}]
    set slack ""
    foreach path [find_timing_paths -path_delay $side $option $pin -scenes [scenes $::modes $corner]] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

proc path_slacks {} {
    set slacks [dict create]
    foreach pin [concat $::ends $::sources] {
        foreach corner {slow fast} {
            foreach side {max min} {
                dict set slacks [get_full_name $pin] $corner $side [worst_path_slack $side $pin $corner]
            }
        }
    }
    return $slacks
}

# The base is timed on its own extraction, so that the changed paths can be compared with it.
foreach corner $signoff_corners {
    foreach mode $modes {
        read_spef -corner ${mode}_$corner $base/final_$corner.spef
    }
}
set slacks_before [path_slacks]

# Connections
# The spares and their tie nets are dont-touch, so the mark is lifted for the edit and set again after it,
# because the tie nets keep serving the spares that stay unused.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set touched [dict create]
set tie_nets [dict create]
foreach cell $mapping {
    lassign $cell label master pins drives
    set spare [dict get $chosen $label]
    $spare setDoNotTouch 0
    foreach {pin name} $pins {
        set iterm [$spare findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        dict set tie_nets [$tie getName] $tie
        set net [expr {$name in $labels ? [$block findNet eco1_$name] : [dict get $signals $name]}]
        move_pin $iterm $net
        dict set touched [$net getName] $net
    }
    set net [new_net eco1_$label]
    [output_pin $spare] connect $net
    dict set touched [$net getName] $net
    if {$drives ne ""} {
        move_pin [[register $drives] findITerm D] $net
    }
}
dict for {name tie} $tie_nets {
    $tie setDoNotTouch 1
    dict set touched $name $tie
}
dict for {label spare} $chosen {
    $spare setDoNotTouch 1
}

dict for {name net} $touched {
    if {[load_count $net] > $fanout_limit} {
        error "ECO 1: $name drives [load_count $net] loads, over the limit of $fanout_limit"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO 1: [dict size $touched] nets to route again, [dict size $tie_nets] of them tie nets"
global_route -end_incremental

# A tie net whose spares are all in use keeps its driver alone, and its old guides would stand for a
# wire that is no longer there.
dict for {name tie} $tie_nets {
    if {![load_count $tie]} {
        $tie clearGuides
    }
}

# Detailed route and antennas
# Diodes would add cells, so the router cures an antenna violation as it routes, by a jump to a higher
# layer alone (the stage's options for this call). A repair on the global routes is left out: on the
# routed database it puts jumps into the old guides of about 190 nets that the ECO does not touch, and the
# router then routes them all again.
detailed_route -output_drc $out/eco1_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1 \
    {*}[tool_options detailed_route_metal]
set antenna_count [check_antennas -report_file $out/antenna.rpt]

# Checks
set changes [placement_changes $base_cells]
if {[llength $changes]} {
    error "ECO 1: [llength $changes] cells added, removed, moved or resized: [join [lrange $changes 0 9] {; }]"
}
set file [open $out/eco1_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$drc_count} {
    error "ECO 1: $drc_count routing violations in $out/eco1_drc.rpt"
}
if {$antenna_count} {
    error "ECO 1: $antenna_count nets break the antenna rules"
}
check_placement -verbose
foreach name [list $aon_supply $switched_supply $ground] {
    check_power_grid -net $name
}

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
foreach mode $modes {
    write_sdc -mode $mode $out/final_$mode.sdc
}

# Parasitics and timing at every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
load_parasitics $out/final.spef $modes $signoff_corners
report_stage final $out $all_scenes
set slacks_after [path_slacks]

# Report of the change
set report [open $out/eco1.rpt w]
puts $report "# ECO 1 on $base/final.odb"
puts $report ""
puts $report "# spares of the west region: type, mapped, unused before and after"
dict for {master count} $counts {
    puts $report [format "%-16s %3d %3d %3d" $master $count [dict get $unused_before $master] \
        [expr {[dict get $unused_before $master] - $count}]]
}
puts $report ""
puts $report "# cells: label, function, spare, and the distance in um to the drivers of its inputs and to its loads"
set label_of [dict create]
dict for {label spare} $chosen {
    dict set label_of [$spare getName] $label
}
foreach cell $mapping {
    lassign $cell label master pins drives
    set spare [dict get $chosen $label]
    set served {}
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend served [driver_of $net]
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend served [$load getInst]
                }
            }
        }
    }
    set function "[string map {sg13g2_ {}} $master]([join [dict values $pins] {, }])"
    if {$drives ne ""} {
        append function " -> $drives"
    }
    puts $report [format "%-8s %-58s %-22s %s" $label $function [$spare getName] [join [lmap inst $served {
        set name [$inst getName]
        if {[dict exists $label_of $name]} {
            set name [dict get $label_of $name]
        }
        format "%s %.1f" $name [microns [distance $spare $inst]]
    }] {, }]]
}

puts $report ""
puts $report "# nets routed again: loads, wire length in um, and length by layer"
dict for {name net} $touched {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                set long [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
                dict incr lengths [[$shape getTechLayer] getName] $long
            }
        }
    }
    set total [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    puts $report [format "%-44s %2d %8.1f  %s" $name [load_count $net] [microns $total] \
        [join [lmap layer [lsort [dict keys $lengths]] {format "%s %.1f" $layer [microns [dict get $lengths $layer]]}] {, }]]
}

set moved [dict keys [dict filter [wire_signatures] script {name signature} {
    expr {![dict exists $touched $name] && (![dict exists $base_wires $name] || [dict get $base_wires $name] ne $signature)}
}]]
puts $report ""
puts $report "# nets that the router moved beside them: [llength $moved]"
foreach name $moved {
    puts $report $name
}

puts $report ""
puts $report "# changed paths: worst slack in ns over the modes, on the base and after ECO 1"
puts $report [format "# %-48s %17s %17s %17s %17s" pin "setup slow" "setup fast" "hold slow" "hold fast"]
puts $report [format "# %-48s%s" "" [string repeat "     base      ECO" 4]]
set short_hold {}
dict for {pin before} $slacks_before {
    set line [format "%-50s" $pin]
    foreach side {max min} {
        foreach corner {slow fast} {
            set old [dict get $before $corner $side]
            set new [dict get $slacks_after $pin $corner $side]
            append line [format " %8s %8s" [expr {$old eq "" ? "-" : [format %.3f $old]}] \
                [expr {$new eq "" ? "-" : [format %.3f $new]}]]
            if {$side eq "min" && $new ne "" && $new < [dict get $hold_margins $corner]} {
                lappend short_hold "$pin $corner [format %.3f $new]"
            }
        }
    }
    puts $report $line
}
puts $report ""
foreach scene $all_scenes {
    puts $report [format "%-16s setup WNS %7.3f ns  hold WNS %7.3f ns" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $report

# Setup and hold met in metal alone
set failing {}
foreach scene $all_scenes {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
        lappend failing $scene
    }
}
if {[llength $failing]} {
    error "ECO 1: setup or hold missed in [join $failing {, }]"
}
if {[llength $short_hold]} {
    error "ECO 1: hold under the corner's margin on changed paths: [join $short_hold {; }]"
}
puts "ECO 1: [llength $mapping] spares wired, [dict size $touched] nets routed again, $drc_count routing violations, no antenna violation"
