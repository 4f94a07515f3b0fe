# Limits of the 125 MHz grade of the SAS image former, from its specification. One flat level.
kind = "block"
kit = "ihp-sg13g2"

# About 31,000 instances planned; the ceiling is twice that, because
# synthesis settings alone move the count by half.
cells = 62000

[limits]
# 2% per rail at 1.25 times the full-rate gridding power. Static drop is
# linear in current, so this is 1.6% at the workload's full-rate power.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks. The first entry that matches a clock and mode binds.
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.

# Scan shift and capture: the tester clocks every scanned register at 20 MHz
# through clk, for the shift and for the capture pulse alike.
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Core clock, 125 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# Control clock, divided by two from clk, and its copy forwarded on cfg_aclk.
[[timing.clock]]
name = ["ctl_clk", "cfg_aclk"]
modes = ["func", "mbist"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# TAP clock, 20 MHz, asynchronous to clk.
[[timing.clock]]
name = ["tck"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Any other clock of the test modes runs at the tester's 20 MHz: ctl_clk
# and cfg_aclk take every clk pulse while test_mode holds the control
# clock gate open.
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Port budgets. The first entry that matches a port and mode binds.

# TAP, 25 ns in every mode.
[[timing.port]]
name = ["tap_*"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Scan shift and capture: every other port, scan_en among them, is driven
# and strobed by the tester at 20 MHz, with the same half-period budget as
# the TAP.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Echo port on clk.
[[timing.port]]
name = ["echo_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Image port on clk.
[[timing.port]]
name = ["image_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# AXI4-Lite on the control clock, counted from its forwarded edge at cfg_aclk.
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
against = "pin"

# Neighbouring blocks drive and load every port alike.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput: mean cycles from one ping's header beat to the next,
# printed by the workload run as 'FIGURE ping_cycles N'.
[[goal]]
figure = "bench_ping_cycles"
max = 3072

# Outline, fixed at RTL freeze for 52% utilization: a core of
# 4,037.28 x 1,009.26 um inside a die of 4,046.88 x 1,016.82 um.
[[goal]]
figure = "die_area_um2"
max = 4114950

# Power in the scatter window of the workload, at the typical corner: at
# least 8% below the 74.17 mW of the RTL 2 layout, and clock network power
# at the 115 MHz part's 8.06 mW scaled to 125 MHz. 8.06 mW is 20% below the
# 10.07 mW of the first designed-tree release.
[[goal]]
figure = "power_mw"
max = 68.2

[[goal]]
figure = "clock_power_mw"
max = 8.76
