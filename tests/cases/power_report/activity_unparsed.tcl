set "::so::activity(cfg_aclk)" {1.15004e+08 0.25002}
set "::so::activity(cfg_arready)" {0 1}
set "::so::activity(cfg_arvalid)" {0 0}
set "::so::activity(cfg_awready)" {0 1}
set "::so::activity(cfg_awvalid)" {0 0}
set "::so::activity(cfg_bready)" {0 0}
set "::so::activity(cfg_bvalid)" {0 0}
set "::so::activity(cfg_irq)" {0 0}
set "::so::activity(clk)" {2.30009e+08}
set "::so::activity(cfg_rready)" {0 0}
set "::so::activity(cfg_rvalid)" {0 0}
set "::so::activity(cfg_wready)" {0 1}
set "::so::activity(cfg_wvalid)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
