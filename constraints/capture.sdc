# Scan capture at 20 MHz
set sdc_mode capture
set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# The tester holds test_mode high, which opens the clock gates and the clamps and takes every reset from rst_n.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free and timed here, as an input of the tester against clk (constraints/ports.sdc). It falls
# after the last shift edge and rises after the capture edge, so capture is the cycle that each of its changes
# must meet. Every select pin and every inferred gate's test enable then has setup and hold against the 25 ns
# budget, and the paths through D and SI are both timed. Shift keeps scan_en at 1, as the chains see it there.

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
