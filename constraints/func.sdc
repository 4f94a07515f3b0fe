# Functional mode
set sdc_mode func
set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# Scan is off in functional use.
set_case_analysis 0 [get_ports test_mode]
# Scan is off in functional use.
set_case_analysis 0 [get_ports scan_en]

# The TAP's MBIST instruction is not loaded in functional use.
set_case_analysis 0 [get_pins {u_tap.u_select_sync.data_out*/Q}]

# Scan data
if {!([info exists sdc_synthesis] && $sdc_synthesis)} {
    # A flop takes its scan data only while scan_en is high, and the cells' scan data checks carry no
    # condition on scan_en, so case analysis leaves them timed. They are cut in this mode, whose function the
    # equivalence proof with scan_en at 0 covers. Shift and capture time them.
    set_false_path -to [get_pins */SCD]
}

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
