# The 125 MHz grade of sas_former (level sas_former_125mhz): core period, setup uncertainties as the
# level's limits state them (signoff/sas_former_125mhz.limits.toml), not recomputed from the period.
# constraints/clocks.sdc sources this file, and every bound of one core period takes grade_clk_period.
set grade_clk_period 8.0
set grade_clk_setup_uncertainty 0.240
set grade_ctl_setup_uncertainty 0.480
