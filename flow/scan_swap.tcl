# Scan flops in place of the plain ones, before the power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
set out $::env(SCAN_DIR)

read_db $::env(FLOORPLAN_DIR)/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set twins [dict create {*}$scan_pairs]
set swapped 0
set kept 0

# The scan twin has the same pins plus SCD and SCE, so the master cannot be swapped in place. A new
# instance takes over the old one's name, nets and region. Until the chains are stitched, SCD is tied to the
# scan enable, which every mode holds constant, so that no scan input floats or counts as unconstrained.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [$inst getName]
    if {[unit_of $name] in $scan_exclude} {
        incr kept
        continue
    }
    set region [$inst getRegion]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect $scan_enable
    if {$region ne "NULL"} {
        $region addInst $scan_flop
    }
    incr swapped
}
puts "Scan: $swapped flops swapped, $kept kept as they are ([join $scan_exclude {, }])"

write_db $out/scan.odb
write_def $out/scan.def
