# Asynchronous inputs and the crossings between tck and the core clocks

# Each bound is one core clock period of the grade (constraints/clocks.sdc reads it), which keeps every
# synchronizer's first stage close to its source.
set sync_bound $grade_clk_period

if {[info exists sdc_synthesis] && $sdc_synthesis} {
    # Synthesis alone times rst_n and test_mode as inputs of clk. The switched registers are reset through
    # the test-mode choice between rst_n and the power control's reset, and synthesis gates the clock of a
    # register only where its reset is timed to the clock (constraints/synth.sdc).
    set_input_delay 0.0 -clock clk [get_ports {rst_n test_mode}]
} else {
    # rst_n asserts at once and is released through a two-flop synchronizer on each clock, so only its wires
    # are bounded.
    set_max_delay -ignore_clock_latency $sync_bound -from [get_ports rst_n]
    # rst_n has no clock, so its loads have no hold relation to it.
    set_false_path -hold -from [get_ports rst_n]
}

# tap_trst_n resets the TAP and its synchronizers on both sides at once and is released through synchronizers.
set_max_delay -ignore_clock_latency $sync_bound -from [get_ports tap_trst_n]
# tap_trst_n has no clock, so its loads have no hold relation to it.
set_false_path -hold -from [get_ports tap_trst_n]

# The MBIST start and instruction select cross from tck into clk through two-flop synchronizers.
set_max_delay -ignore_clock_latency $sync_bound -from [get_clocks tck] -to [get_clocks clk]
# tck and clk have no phase relation, so a hold check across the synchronizers means nothing.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The MBIST done and fail bits return to tck through two-flop synchronizers.
set_max_delay -ignore_clock_latency $sync_bound -from [get_clocks clk] -to [get_clocks tck]
# As above, the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
