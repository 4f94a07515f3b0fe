# Power grid of sas_former: VDD in the always-on regions, VDD_SW elsewhere, VSS shared

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
set out $::env(PDN_DIR)
set_thread_count $threads

read_db $::env(SCAN_DIR)/scan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_width [microns [$core dx]]

connect_supplies

# Metal5 pattern
# Metal5 runs along the rails, so a strap over a rail would block that rail's via stack to TopMetal1. Every
# strap therefore sits in the gap between two rails (gap g lies in row g). Counted from c, the corridor's
# first row, always-on VDD takes gaps 0 and 1 of every four, VDD_SW gaps 2, 4, 6 and 7 of every eight and VSS
# gap 3 of every eight. The corridor's VDD straps then line up with those of both always-on regions, and
# the switched grid, which pdngen does not keep out of the thin corridor, leaves gaps 0 and 1 free.
set corridor [lindex [[$block findRegion aon_corridor] getBoundaries] 0]
set corridor_gap [expr {round(([microns [$corridor yMin]] - $core_ly) / $row_height)}]

proc m5_offset {origin gap every} {
    set pitch [expr {$every * $::row_height}]
    set centre [expr {$::core_ly + ($gap + 0.5) * $::row_height}]
    set offset [expr {fmod($centre - $origin, $pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $pitch}]
    }
    return [expr {round($offset / 0.005) * 0.005}]
}

proc add_m5_straps {grid origin net gaps every} {
    foreach gap $gaps {
        add_pdn_stripe -grid $grid -layer Metal5 -nets $net -width $::m5_width \
            -pitch [expr {$every * $::row_height}] -offset [m5_offset $origin [expr {$::corridor_gap + $gap}] $every]
    }
}

# Domains
set_voltage_domain -name Core -power $switched_supply -ground $ground
foreach region {aon_west aon_corridor aon_east} {
    set_voltage_domain -name $region -region $region -power $aon_supply -ground $ground
}

# Switched grid
# The TopMetal1 mesh pitch is the width over an odd multiple of 6, so that its VSS and VDD_SW straps fall on
# the taps at 1/6 to 5/6 of the width. The taps are wider and reach the die edge. They are defined ahead of
# the mesh, because pdngen keeps the first of two straps in one place.
define_pdn_grid -name switched -voltage_domains Core
add_pdn_stripe -grid switched -layer Metal1 -width $rail_width -followpins
add_m5_straps switched $core_ly $switched_supply {2 4 6 7} 8
add_m5_straps switched $core_ly $ground {3} 8
set mesh_pitch [expr {round($core_width / (6 * $tm1_mesh_factor + 3) / 0.01) * 0.01}]
set first_tap [expr {$core_width / 6}]
set west [lindex [[$block findRegion aon_west] getBoundaries] 0]
set west_width [microns [$west dx]]
set half_pitches [expr {int(floor(($first_tap - $west_width - $mesh_margin) / ($mesh_pitch / 2)))}]
set mesh_start [expr {$first_tap - $half_pitches * $mesh_pitch / 2}]
set mesh_first [expr {$half_pitches % 2 ? "POWER" : "GROUND"}]
add_pdn_stripe -grid switched -layer TopMetal1 -nets $ground -width $tm1_tap_width \
    -pitch [expr {round($core_width / 3 / 0.005) * 0.005}] \
    -offset [expr {round($first_tap / 0.005) * 0.005}] -extend_to_boundary
add_pdn_stripe -grid switched -layer TopMetal1 -nets $switched_supply -width $tm1_tap_width \
    -pitch [expr {round($core_width / 3 / 0.005) * 0.005}] \
    -offset [expr {round(2 * $first_tap / 0.005) * 0.005}] -number_of_straps 2 \
    -extend_to_boundary
add_pdn_stripe -grid switched -layer TopMetal1 -width $tm1_width -pitch $mesh_pitch \
    -offset [expr {round($mesh_start / 0.005) * 0.005}] -starts_with $mesh_first
add_pdn_connect -grid switched -layers {Metal1 TopMetal1}
add_pdn_connect -grid switched -layers {Metal5 TopMetal1}

# SRAM macros
# Their supply pins stand upright on Metal4, and the Metal5 above them carries no signals, so their straps
# are wide and dense and serve as the east-west supply buses of the block. Each master and orientation gets
# its own grid, with an offset that puts its straps on one global pitch, so that neighbours line up.
set macro_grids {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set key $master/[$inst getOrient]
    if {![[$inst getMaster] isBlock] || [dict exists $macro_grids $key]} {
        continue
    }
    set bottom [microns [[$inst getBBox] yMin]]
    set offset [expr {fmod($core_ly + $macro_m5_pitch / 4 - $bottom, $macro_m5_pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $macro_m5_pitch}]
    }
    set grid sram_[dict size $macro_grids]
    dict set macro_grids $key $grid
    define_pdn_grid -name $grid -macro -cells $master -orient [$inst getOrient] -voltage_domains Core
    add_pdn_stripe -grid $grid -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
        -offset [expr {round($offset / 0.005) * 0.005}] -starts_with POWER
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# West always-on grid
# Its two VDD taps cross gen_bank[0] and gen_bank[4] to the die edges, where they meet nothing of VDD.
# Every net has at least two TopMetal1 straps in a region, because pdngen trims a Metal5 strap back to its
# outermost vias and drops one that meets a single strap.
set west_ly [microns [$west yMin]]
define_pdn_grid -name aon_west -voltage_domains aon_west
add_pdn_stripe -grid aon_west -layer Metal1 -width $rail_width -followpins
add_m5_straps aon_west $west_ly $aon_supply {0 1} 4
add_m5_straps aon_west $west_ly $ground {3} 8
add_pdn_stripe -grid aon_west -layer TopMetal1 -nets $aon_supply -width $tm1_aon_tap_width \
    -pitch [expr {$west_width / 2}] -offset [expr {$west_width / 4}] -extend_to_boundary
add_pdn_stripe -grid aon_west -layer TopMetal1 -nets $ground -width $tm1_width \
    -pitch [expr {$west_width / 2}] -offset [expr {$west_width / 8}]
add_pdn_connect -grid aon_west -layers {Metal1 TopMetal1}
add_pdn_connect -grid aon_west -layers {Metal5 TopMetal1}

# Corridor
# Rails only. Its few cells draw next to nothing and take VDD along Metal1 from both ends, and the VDD
# bridges below pass over it.
define_pdn_grid -name aon_corridor -voltage_domains aon_corridor
add_pdn_stripe -grid aon_corridor -layer Metal1 -width $rail_width -followpins

# East always-on grid
set east [lindex [[$block findRegion aon_east] getBoundaries] 0]
set east_ly [microns [$east yMin]]
set east_width [microns [$east dx]]
define_pdn_grid -name aon_east -voltage_domains aon_east
add_pdn_stripe -grid aon_east -layer Metal1 -width $rail_width -followpins
add_m5_straps aon_east $east_ly $aon_supply {0 1} 4
add_m5_straps aon_east $east_ly $ground {3} 8
add_pdn_stripe -grid aon_east -layer TopMetal1 -width $tm1_width -pitch [expr {$east_width / 2}] \
    -offset [expr {round($east_width / 8 / 0.005) * 0.005}] -starts_with GROUND
add_pdn_connect -grid aon_east -layers {Metal1 TopMetal1}
add_pdn_connect -grid aon_east -layers {Metal5 TopMetal1}

# Rails that no strap reaches are left to the checks below, which fail on any cell cut off.
pdn::allow_repair_channels 1
pdngen -dont_add_pins

# Bridges
# pdngen keeps each domain's straps apart. The always-on VSS straps are joined to the switched ones, and the
# corridor carries VDD east, by Metal5 pieces in the same gaps, from the last TopMetal1 strap of the net in
# one area to the first in the next. Every piece drawn here is first held clear of the other supplies.
proc supply_boxes {net layer} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

foreach name [list $aon_supply $switched_supply $ground] {
    foreach layer {Metal1 Metal5} {
        set others($name,$layer) {}
        foreach other [list $aon_supply $switched_supply $ground] {
            if {$other ne $name} {
                lappend others($name,$layer) {*}[supply_boxes $other $layer]
            }
        }
    }
}

proc add_piece {net layer x0 y0 x1 y1 shape} {
    foreach box $::others($net,$layer) {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            error "$net piece on $layer at [microns $x0] [microns $y0] would touch another supply"
        }
    }
    set block [ord::get_db_block]
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 $shape
}

proc nearest_strap {net y lo hi toward} {
    set best ""
    foreach box [supply_boxes $net TopMetal1] {
        lassign $box x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        if {$x >= $lo && $x <= $hi && $y > $y0 && $y < $y1} {
            if {$best eq "" || abs($x - $toward) < abs($best - $toward)} {
                set best $x
            }
        }
    }
    return $best
}

proc bridge {net gap from to} {
    set y [dbu [expr {$::core_ly + ($gap + 0.5) * $::row_height}]]
    set start [nearest_strap $net $y {*}$from]
    set end [nearest_strap $net $y {*}$to]
    if {$start eq "" || $end eq ""} {
        error "no TopMetal1 $net strap to bridge at gap $gap"
    }
    set half [expr {[dbu $::m5_width] / 2}]
    add_piece $net Metal5 [expr {min($start, $end)}] [expr {$y - $half}] [expr {max($start, $end)}] \
        [expr {$y + $half}] STRIPE
    return [expr {abs($end - $start)}]
}

set bridged 0
set west_span [list [$west xMin] [$west xMax] [$west xMax]]
set east_span [list [$east xMin] [$east xMax] [$east xMin]]
foreach area [list $west $east] span [list $west_span $east_span] \
    onward [list [list [$west xMax] [$core xMax] [$west xMax]] [list [$core xMin] [$east xMin] [$east xMin]]] {
    set first [expr {round(([microns [$area yMin]] - $core_ly) / $row_height)}]
    set last [expr {round(([microns [$area yMax]] - $core_ly) / $row_height) - 1}]
    for {set gap $first} {$gap <= $last} {incr gap} {
        if {($gap - $corridor_gap - 3) % 8 == 0} {
            bridge $ground $gap $span $onward
            incr bridged
        }
    }
}
foreach gap [list $corridor_gap [expr {$corridor_gap + 1}]] {
    set length [bridge $aon_supply $gap $west_span $east_span]
    incr bridged
}
puts [format "Bridges: %d, corridor %.0f um" $bridged [microns $length]]

# Across the gaps between neighbouring macros of a row, so that the straps over them form one bus
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

proc over_macro {box} {
    lassign $box x0 y0 x1 y1
    foreach area $::macros {
        if {$x0 >= [$area xMin] && $x1 <= [$area xMax] && $y0 >= [$area yMin] && $y1 <= [$area yMax]} {
            return 1
        }
    }
    return 0
}

set gap_limit [dbu [expr {2 * $macro_halo + 10 * $macro_gap_min}]]
set half [expr {[dbu $macro_m5_width] / 2}]
set joined 0
foreach name [list $switched_supply $ground] {
    set straps {}
    foreach box [supply_boxes $name Metal5] {
        lassign $box x0 y0 x1 y1
        if {$y1 - $y0 == [dbu $macro_m5_width] && [over_macro $box]} {
            dict lappend straps [expr {($y0 + $y1) / 2}] [list $x0 $x1]
        }
    }
    dict for {y spans} $straps {
        set spans [lsort -integer -index 0 $spans]
        foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
            set gap [expr {[lindex $right 0] - [lindex $left 1]}]
            if {$gap > 0 && $gap < $gap_limit} {
                add_piece $name Metal5 [lindex $left 1] [expr {$y - $half}] [lindex $right 0] [expr {$y + $half}] STRIPE
                incr joined
            }
        }
    }
}
puts "Macro buses: $joined joins"

# The corridor's rails stop short of the neighbouring areas, so their ends are joined on Metal1 across the gap
# between the domains' rows.
set rail_half [expr {[dbu $rail_width] / 2}]
set reach [expr {[dbu $domain_gap] + [dbu 1]}]
foreach net [list $ground $aon_supply $ground] rail {0 1 2} {
    set y [expr {[$corridor yMin] + $rail * [dbu $row_height]}]
    foreach x [list [$corridor xMin] [$corridor xMax]] {
        add_piece $net Metal1 [expr {$x - $reach}] [expr {$y - $rail_half}] [expr {$x + $reach}] \
            [expr {$y + $rail_half}] FOLLOWPIN
    }
}

# Taps
# A block pin of tm1_tap_length stands at each end of every strap that reaches the die edge.
set die [$block getDieArea]
set tap_length [dbu $tm1_tap_length]
foreach name [list $aon_supply $switched_supply $ground] {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    set taps {south 0 north 0}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            foreach edge {south north} {
                if {$edge eq "south" && [$box yMin] > [$die yMin]} {
                    continue
                }
                if {$edge eq "north" && [$box yMax] < [$die yMax]} {
                    continue
                }
                set y0 [expr {$edge eq "south" ? [$die yMin] : [$die yMax] - $tap_length}]
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] $y0 [$box xMax] [expr {$y0 + $tap_length}]
                $pin setPlacementStatus FIRM
                dict incr taps $edge
            }
        }
    }
    puts "Taps $name: [dict get $taps north] north, [dict get $taps south] south"
}

# Every supply in one piece, every cell on it
foreach name [list $aon_supply $switched_supply $ground] {
    check_power_grid -net $name -floorplanning
}

write_db $out/pdn.odb
write_def $out/pdn.def
