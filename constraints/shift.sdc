# Scan shift at 20 MHz
set sdc_mode shift
set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# The tester holds test_mode high, which opens the clock gates and the clamps and takes every reset from rst_n.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
