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

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
