# Supply of every instance of a netlist, one "name supply" line each

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
set out [open $::env(DOMAIN_LIST) w]

# A layout stage knows each supply by the net on the cell's power pin.
if {$::env(DOMAIN_DB) ne ""} {
    read_db $::env(DOMAIN_DB)
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        set supply ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
                set supply [[$iterm getNet] getName]
            }
        }
        if {$supply eq ""} {
            incr open
            set supply NONE
        }
        puts $out "[$inst getName] $supply"
    }
    close $out
    puts "Supplies of [llength [$block getInsts]] instances from [file tail $::env(DOMAIN_DB)], $open without one"
    exit
}

# A netlist before the floorplan gets the membership that the floorplan will give it.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(DOMAIN_NETLIST)
link_design $top
set block [ord::get_db_block]
set aon [aon_members]
foreach inst [$block getInsts] {
    set supply $switched_supply
    if {[dict exists $aon [$inst getName]]} {
        set supply $aon_supply
    }
    puts $out "[$inst getName] $supply"
}
close $out
puts "Supplies of [llength [$block getInsts]] instances by connectivity, [dict size $aon] always-on"
