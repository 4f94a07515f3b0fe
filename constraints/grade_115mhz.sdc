# The 115 MHz grade of sas_former (level sas_former): core period, setup uncertainties as the level's
# limits state them (signoff/sas_former.limits.toml), not recomputed from the period. constraints/clocks.sdc
# sources this file, and every bound of one core period takes grade_clk_period.
set grade_clk_period 8.695
set grade_clk_setup_uncertainty 0.261
set grade_ctl_setup_uncertainty 0.522
