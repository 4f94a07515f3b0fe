# Memory test through the macros' BIST ports
set sdc_mode mbist
set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# Scan is off during memory test.
set_case_analysis 0 [get_ports test_mode]
# Scan is off during memory test.
set_case_analysis 0 [get_ports scan_en]

# The TAP holds its MBIST instruction, which releases the memory test logic and isolation.
set_case_analysis 1 [get_pins {u_tap.u_select_sync.data_out*/Q}]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
