# Power domain membership and supply connections, shared by the layout stages

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# First level of a flattened name, whatever the separator
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^([^./]+)[./]} $name -> unit]} {
        return $unit
    }
    return ""
}

proc aon_region_name {unit} {
    if {$unit in $::aon_east_units} {
        return aon_east
    }
    if {$unit in $::aon_units} {
        return aon_west
    }
    return ""
}

# Spare cells, marked by their name
proc is_spare {inst} {
    return [string match $::spare_prefix* [$inst getName]]
}

proc region_of {inst} {
    set region [$inst getRegion]
    if {$region eq "NULL"} {
        return ""
    }
    return [$region getName]
}

# Region whose area holds the cell's centre, whatever its membership
proc region_at {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [[ord::get_db_block] getRegions] {
        foreach area [$region getBoundaries] {
            if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
                return [$region getName]
            }
        }
    }
    return ""
}

proc nearest_aon_region {inst} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach name {aon_west aon_corridor aon_east} {
        set region [$block findRegion $name]
        foreach area [$region getBoundaries] {
            set dx [expr {max([$area xMin] - $x, 0, $x - [$area xMax])}]
            set dy [expr {max([$area yMin] - $y, 0, $y - [$area yMax])}]
            set distance [expr {$dx + $dy}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    return $best
}

proc move_to_region {inst name} {
    set block [ord::get_db_block]
    set old [$inst getRegion]
    if {$old ne "NULL"} {
        if {[$old getName] eq $name} {
            return
        }
        $old removeInst $inst
    }
    if {$name ne ""} {
        [$block findRegion $name] addInst $inst
    }
}

# Always-on membership. Cells of the always-on units are named by their unit. A cell with no unit in its
# name (made by synthesis or by repair) is always-on when it drives an always-on input, so that no
# always-on pin floats while VDD_SW is off. The data input of an output clamp is the one exception: it is
# meant to see the switched side. The result maps each always-on cell to the region of its load.
proc aon_members {} {
    set block [ord::get_db_block]
    set aon {}
    set work {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [is_spare $inst]} {
            continue
        }
        set region [aon_region_name [unit_of [$inst getName]]]
        if {$region ne ""} {
            dict set aon [$inst getName] $region
            lappend work $inst
        }
    }

    # Output ports are always-on loads too
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        set region aon_west
        foreach pattern $::east_pins {
            if {[string match $pattern [$bterm getName]]} {
                set region aon_east
            }
        }
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if {[$driver isOutputSignal] && [unit_of [$inst getName]] eq "" && ![dict exists $aon [$inst getName]]} {
                dict set aon [$inst getName] $region
                lappend work $inst
            }
        }
    }

    while {[llength $work]} {
        set inst [lindex $work end]
        set work [lrange $work 0 end-1]
        set region [dict get $aon [$inst getName]]
        set is_clamp [expr {[unit_of [$inst getName]] in $::output_clamp_units}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || ($is_clamp && [[$iterm getMTerm] getName] eq $::clamp_data_pin)} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach driver [$net getITerms] {
                set source [$driver getInst]
                if {![$driver isOutputSignal] || [unit_of [$source getName]] ne ""
                    || [dict exists $aon [$source getName]] || [is_spare $source]} {
                    continue
                }
                dict set aon [$source getName] $region
                lappend work $source
            }
        }
    }
    return $aon
}

# Regions by membership. Placed cells with no unit go to the nearest always-on area, so that the
# isolation enable's repeaters along the channel land in the corridor. Diodes go by their nets, and spares
# keep the domain that they were placed for.
proc assign_domains {} {
    set block [ord::get_db_block]
    set aon [aon_members]
    set counts {aon_west 0 aon_corridor 0 aon_east 0 switched 0}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $::diode_cell || [is_spare $inst]} {
            continue
        }
        set name [$inst getName]
        set region ""
        if {[dict exists $aon $name]} {
            set region [dict get $aon $name]
            if {[unit_of $name] eq "" && [$inst isPlaced]} {
                set region [nearest_aon_region $inst]
            }
        }
        move_to_region $inst $region
        dict incr counts [expr {$region eq "" ? "switched" : $region}]
    }
    puts "Domains: [dict get $counts aon_west] cells in aon_west, [dict get $counts aon_corridor] in aon_corridor,\
          [dict get $counts aon_east] in aon_east, [dict get $counts switched] switched"
    diode_domains
}

# Supplies by script, because a global rule by region leaves cells on the first rule's net
proc connect_supplies {} {
    set block [ord::get_db_block]
    foreach name [list $::aon_supply $::switched_supply $::ground] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        $net setSpecial
        $net setSigType [expr {$name eq $::ground ? "GROUND" : "POWER"}]
        set nets($name) $net
    }

    set counts [dict create $::aon_supply 0 $::switched_supply 0 $::ground 0]
    set open 0
    foreach inst [$block getInsts] {
        set power $nets($::switched_supply)
        if {[region_of $inst] ne ""} {
            set power $nets($::aon_supply)
        }
        set supplies {}
        # A cell kept from the repairs refuses new connections, its supply pins too, until its mark is lifted.
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER {
                    set net $power
                }
                GROUND {
                    set net $nets($::ground)
                }
                default {
                    continue
                }
            }
            $iterm connect $net
            $iterm setSpecial
            lappend supplies [$net getName]
        }
        $inst setDoNotTouch $kept
        if {[llength $supplies] == 0} {
            incr open
        }
        foreach supply [lsort -unique $supplies] {
            dict incr counts $supply
        }
    }
    dict for {supply count} $counts {
        puts "Supply $supply: $count instances"
    }
    if {$open} {
        error "$open instances have no supply pin"
    }
}

# Detailed placement that keeps other cells out of every always-on area. The legalizer honours a fence only
# while the fence has members, so an area that holds no cell yet (the corridor, until the isolation enable
# gets repeaters there) is blocked while it runs. The blockage is taken away again, so that a later stage
# can still put always-on cells there.
proc fenced_detailed_placement {} {
    set block [ord::get_db_block]
    set blockages {}
    foreach region [$block getRegions] {
        if {[llength [$region getRegionInsts]] == 0} {
            foreach area [$region getBoundaries] {
                lappend blockages [odb::dbBlockage_create $block [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
            }
        }
    }
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
}

# The kit's diode has a p+ junction to the well of its row, so a diode on a net that can be high while VDD_SW
# is off must sit on VDD. That holds for nets of always-on drivers and inputs, but not for those of the input
# clamps, which are low then. Every other diode stays in the domain of its rows. Returns the count of diodes
# that must move to an always-on area.
proc diode_domains {} {
    set count 0
    set moved 0
    foreach diode [[ord::get_db_block] getInsts] {
        if {[[$diode getMaster] getName] ne $::diode_cell} {
            continue
        }
        incr count
        set net [[$diode findITerm A] getNet]
        set high_when_off 0
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [region_of $driver] ne ""
                && [unit_of [$driver getName]] ni {u_iso_west_in u_iso_east_in}} {
                set high_when_off 1
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set high_when_off 1
            }
        }
        set here [region_at $diode]
        set wanted $here
        if {$high_when_off && $here eq ""} {
            set wanted [nearest_aon_region $diode]
            lappend ::moved_diodes $diode
            incr moved
        }
        move_to_region $diode $wanted
    }
    puts "Diodes: $count, $moved to move to an always-on area"
    return $moved
}

# The router cures antennas of long nets with diodes of its own. Those that it put on VDD_SW rows under an
# always-on net move into the nearest always-on area, alone, and their nets are routed again.
proc check_diodes {drc_report} {
    set ::moved_diodes {}
    if {[diode_domains]} {
        set block [ord::get_db_block]
        global_route -start_incremental
        set locked {}
        foreach inst [$block getInsts] {
            if {$inst ni $::moved_diodes && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        connect_supplies
        fenced_detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach diode $::moved_diodes {
            set net [[$diode findITerm A] getNet]
            puts "Diode [$diode getName] on [$net getName] moves to [region_of $diode]"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $drc_report \
            -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max -verbose 1
        set ::moved_diodes {}
        if {[diode_domains]} {
            error "diodes added in detailed routing stand on VDD_SW on nets that stay high while it is off"
        }
    }
    connect_supplies
}
