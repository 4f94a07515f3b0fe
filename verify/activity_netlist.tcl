# Netlist of a layout stage's database, for the workload run that gives its activity

foreach name {NETLIST_DB NETLIST_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
