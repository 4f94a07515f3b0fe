# Power intent of sas_former
upf_version 2.1

# Supplies
# VDD_SW is switched on the power board, so the block holds no switch of its own. Both rails are 1.2 V.
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# Domains
create_power_domain PD_SW -include_scope
create_power_domain PD_AON -elements {
    u_clock_reset
    u_cfg_regs
    u_tap
    u_echo_rx
    u_iso_west_in
    u_iso_west_out
    u_iso_east_in
    u_iso_east_out
}
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS

# Isolation
# The clamps stand in the RTL as AND gates on the always-on supply, and pass their data while their enable
# is high. output_pass follows u_clock_reset's iso_active and input_pass its hold_active. Outputs of the
# switched domain are clamped at both ends of the strip. Its inputs are clamped too, so that they stay low
# while VDD_SW comes up. image_tready goes in with the outputs' enable, because the image port is isolated
# as a whole.
set_isolation iso_sw_outputs -domain PD_SW -applies_to outputs \
    -clamp_value 0 -isolation_signal output_pass -isolation_sense low -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -elements {u_iso_west_out u_iso_east_out}
set_isolation iso_sw_inputs -domain PD_SW -applies_to inputs \
    -clamp_value 0 -isolation_signal input_pass -isolation_sense low -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -elements {u_iso_west_in}
set_isolation iso_sw_image_ready -domain PD_SW -applies_to inputs \
    -clamp_value 0 -isolation_signal output_pass -isolation_sense low -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -elements {u_iso_east_in}
use_interface_cell clamp_and -domain PD_SW -strategy {iso_sw_outputs iso_sw_inputs iso_sw_image_ready} \
    -lib_cells sg13g2_and2_1
