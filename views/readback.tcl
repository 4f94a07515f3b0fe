# Read-back of the abstract and one corner's timing model of sas_former under a top level

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set_thread_count $threads
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# Abstract
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(READBACK_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "FAIL the LEF holds no macro $top"
    exit 1
}

# The pin directions of the LEF are taken before the Liberty is read, because reading it sets them to the
# Liberty's.
set lef_directions {INPUT input OUTPUT output INOUT bidirect}
set lef_pins {}
foreach mterm [$master getMTerms] {
    switch [$mterm getSigType] {
        POWER { set direction power }
        GROUND { set direction ground }
        default { set direction [dict get $lef_directions [$mterm getIoType]] }
    }
    dict set lef_pins [$mterm getName] $direction
}

# Timing model
read_liberty $::env(READBACK_LIB)
set cell [sta::find_liberty_cell $top]
if {$cell eq "NULL"} {
    puts "FAIL the Liberty holds no cell $top"
    exit 1
}

# Pins of the abstract against the model
set pin_count 0
dict for {name expected} $lef_pins {
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL"} {
        fail "LEF pin $name has no Liberty pin"
        continue
    }
    set direction [get_property $port direction]
    if {$direction ne $expected} {
        fail "pin $name is $expected in the LEF and $direction in the Liberty"
        continue
    }
    incr pin_count
}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {![dict exists $lef_pins [$port name]]} {
        fail "Liberty pin [$port name] has no LEF pin"
    }
}
$iterator finish
puts "Pins: [dict size $lef_pins] in the LEF, $pin_count of them in the Liberty with the same direction"

# Timing arcs of the model
set roles {}
set timed_pins {}
foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
    dict set timed_pins [[$arc_set to] name] 1
}
puts "Timing arc sets by role:"
dict for {role count} $roles {
    puts [format "  %-20s %4d" $role $count]
}
set untimed {}
dict for {name direction} $lef_pins {
    if {$direction ni {power ground} && ![dict exists $timed_pins $name]} {
        lappend untimed $name
    }
}
puts "Pins that no arc ends at: [llength $untimed] ([join [lsort -dictionary $untimed] { }])"

# Mode of the model, from its name: sas_former_CORNER for func, sas_former_MODE_CORNER for the test modes
set model_name [file rootname [file tail $::env(READBACK_LIB)]]
if {[regexp "^${top}_(shift|capture)_\\w+\$" $model_name -> mode]} {
} else {
    set mode func
}
puts "Model of the $mode mode"

# Pins that the model must time in its mode. scan_en is a constant in func and shift, and a timed input of
# the tester in capture.
set required_arcs {echo_tvalid image_tvalid}
if {$mode eq "func"} {
    set constant_pins {scan_en test_mode}
} else {
    lappend required_arcs {scan_in[0]} {scan_out[0]}
    if {$mode eq "capture"} {
        lappend required_arcs scan_en
        set constant_pins {test_mode}
    } else {
        set constant_pins {scan_en test_mode}
    }
}
foreach name $required_arcs {
    if {$name ni $untimed} {
        continue
    }
    fail "$name has no timing arc in the $mode model"
}
set timed_constants {}
foreach name $constant_pins {
    if {$name ni $untimed} {
        lappend timed_constants $name
    }
}
if {[llength $timed_constants] > 0} {
    fail "[join $timed_constants {, }] held constant in $mode but timed by the model"
}

# Top level
read_verilog $::env(READBACK_TOP)
link_design ${top}_top

if {$mode eq "func"} {
    # Core clock and the interface's outside budgets of the echo and image ports
    set clock_period 8.695
    create_clock -name clk -period $clock_period [get_ports clk]
    set_input_delay -clock clk -max 3.5 [get_ports {echo_tdata[*] echo_tvalid echo_tlast}]
    set_input_delay -clock clk -min 0.0 [get_ports {echo_tdata[*] echo_tvalid echo_tlast}]
    set_output_delay -clock clk -max 4.0 [get_ports {image_tdata[*] image_tvalid image_tlast image_tuser}]
    set_output_delay -clock clk -min 0.0 [get_ports {image_tdata[*] image_tvalid image_tlast image_tuser}]
    set checked_paths [list \
        "clock to output" [list -from [get_pins u_block/clk] -to [get_ports image_tvalid]] \
        "input to register" [list -from [get_ports echo_tvalid] -to [get_clocks clk]]]
} else {
    # Tester at 20 MHz, half of its period outside on every port
    set clock_period 50.0
    set tester_in [get_ports {echo_tdata[*] echo_tvalid echo_tlast image_tready scan_in[*]}]
    set tester_out [get_ports {echo_tready image_tdata[*] image_tvalid image_tlast image_tuser scan_out[*]}]
    if {$mode eq "capture"} {
        lappend tester_in [get_ports scan_en]
    }
    create_clock -name clk -period $clock_period [get_ports clk]
    set_input_delay -clock clk -max 25.0 $tester_in
    set_input_delay -clock clk -min 0.0 $tester_in
    set_output_delay -clock clk -max 25.0 $tester_out
    set_output_delay -clock clk -min 0.0 $tester_out
    set checked_paths [list \
        "clock to scan output" [list -from [get_pins u_block/clk] -to [get_ports {scan_out[0]}]] \
        "scan input to register" [list -from [get_ports {scan_in[0]}] -to [get_clocks clk]]]
    if {$mode eq "capture"} {
        lappend checked_paths "scan enable to register" [list -from [get_ports scan_en] -to [get_clocks clk]]
    }
}

foreach {label selection} $checked_paths {
    puts "== $label"
    report_checks {*}$selection -path_delay max -fields {slew cap} -digits 3
    report_checks {*}$selection -path_delay min -format end -digits 3
    set paths [find_timing_paths {*}$selection -path_delay max]
    if {[llength $paths] == 0} {
        fail "$label: no timed path"
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "%s with an ideal clock: setup slack %.3f ns" $label $slack]
    if {$slack < 0.0} {
        fail "$label: setup slack $slack ns within the port budget"
    }
    set paths [find_timing_paths {*}$selection -path_delay min]
    if {[llength $paths] > 0} {
        puts [format "%s with an ideal clock: hold slack %.3f ns" $label [get_property [lindex $paths 0] slack]]
    }
}

# Same paths with the clock propagated into the model
set_propagated_clock [get_clocks clk]
foreach {label selection} $checked_paths {
    set paths [find_timing_paths {*}$selection -path_delay max]
    if {[llength $paths] > 0} {
        puts [format "%s with the clock propagated: setup slack %.3f ns" $label [get_property [lindex $paths 0] slack]]
    }
    set paths [find_timing_paths {*}$selection -path_delay min]
    if {[llength $paths] > 0} {
        puts [format "%s with the clock propagated: hold slack %.3f ns" $label [get_property [lindex $paths 0] slack]]
    }
}

if {$failures > 0} {
    puts "Read-back of $::env(READBACK_LIB): $failures failed"
    exit 1
}
puts "Read-back of $::env(READBACK_LIB): passed"
