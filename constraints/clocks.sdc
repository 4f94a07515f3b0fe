# Clocks of sas_former, shared by every mode and both grades. The mode file sets sdc_mode first.

# Periods, setup uncertainties and one-period bounds of the grade that the build selects by SAS_GRADE:
# constraints/grade_115mhz.sdc or constraints/grade_125mhz.sdc
if {![info exists ::env(SAS_GRADE)]} {
    error "SAS_GRADE is not set; it names the grade's constraint file, constraints/grade_<SAS_GRADE>.sdc"
}
source [file join [file dirname [info script]] grade_$::env(SAS_GRADE).sdc]

# Core clock, at the tester's rate in the test modes
set sdc_test_mode [expr {$sdc_mode in {shift capture}}]
if {$sdc_test_mode} {
    set clk_period 50.0
} else {
    set clk_period $grade_clk_period
}
create_clock -name clk -period $clk_period [get_ports clk]

# Control clock
set ctl_gate_out [get_pins u_clock_reset.u_ctl_gate.u_cell/GCLK]
if {$sdc_test_mode} {
    # test_mode holds the control clock gate open, so ctl_clk passes every clk pulse in shift and capture.
    create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 1 $ctl_gate_out
} else {
    # The control clock gate passes every second clk pulse. Its output rises on clk edge 1,
    # falls on edge 2 and rises again on edge 5, so ctl_clk is a clock of twice the core period with a short high phase.
    create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} $ctl_gate_out
}

# Forwarded control clock
create_generated_clock -name cfg_aclk -source $ctl_gate_out -master_clock ctl_clk -divide_by 1 [get_ports cfg_aclk]

# TAP clock
create_clock -name tck -period 50.0 [get_ports tap_tck]

# Uncertainty: setup as the grade's file states it, 1.5 ns on the tester's and the TAP's 50 ns
if {$sdc_test_mode} {
    set_clock_uncertainty -setup 1.5 [all_clocks]
} else {
    set_clock_uncertainty -setup $grade_clk_setup_uncertainty [get_clocks clk]
    set_clock_uncertainty -setup $grade_ctl_setup_uncertainty [get_clocks {ctl_clk cfg_aclk}]
    set_clock_uncertainty -setup 1.5 [get_clocks tck]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
