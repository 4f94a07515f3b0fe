# Hold slack of a routed sas_former on the stages' own extraction, scene by scene at every corner, for
# flow/hold_correlation.py

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl
set_thread_count $threads
set corners {slow typical fast}
set bound 0.5

foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
}
read_db $::env(HOLD_DB)
source $flow_dir/rc.tcl
set ::clock_tree_built 1
time_modes $modes $corners

# The scaled copies of the SPEF are written beside it, so a SPEF from another folder is copied beside the
# output first.
set out_dir [file dirname [file normalize $::env(HOLD_SLACKS)]]
set spef $out_dir/[file tail $::env(HOLD_SPEF)]
if {[file normalize $::env(HOLD_SPEF)] ne $spef} {
    file copy -force $::env(HOLD_SPEF) $spef
}
load_parasitics $spef $modes $corners

# One file a scene, joined as "scene pin slack" lines
set out [open $::env(HOLD_SLACKS) w]
puts $out "# hold slack in ns at each endpoint under $bound ns, by scene"
foreach scene [scenes $modes $corners] {
    set part $out_dir/hold_$scene.txt
    write_hold_slacks $part [list $scene] $bound
    set file [open $part]
    gets $file
    while {[gets $file line] >= 0} {
        puts $out "$scene $line"
    }
    close $file
    file delete $part
}
close $out
