# Hub registers at the centre of the banks they drive, fixed through global placement
#
# A register whose logic reaches an input of every bank macro drives a bus across the whole strip. Its
# longest run to a pin is shortest at the centre of the pins' bounding box, so it is placed there before
# global placement, on the nearest free sites of the switched rows, and freed for the legalizer after. Needs
# flow/domains.tcl.

proc hub_is_register {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    return [expr {[$master isBlock] || [string match sg13g2_*df* $name]
                  || ([string match sg13g2_dl* $name] && ![string match sg13g2_dlygate* $name])}]
}

proc hub_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return ""
}

# Registers that launch an input pin, through the logic ahead of it
proc hub_sources {iterm} {
    set found {}
    set seen [dict create]
    set work [list $iterm]
    while {[llength $work]} {
        set work [lassign $work pin]
        set driver [hub_driver $pin]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $seen $inst]} {
            continue
        }
        dict set seen $inst 1
        if {[hub_is_register $inst]} {
            lappend found $inst
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend work $input
            }
        }
    }
    return $found
}

# Registers that reach every bank, each with the box {x0 y0 x1 y1} of the bank pins it reaches
proc hub_registers {} {
    set block [ord::get_db_block]
    set banks {}
    set reach [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::bank_master} {
            continue
        }
        lappend banks $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            foreach register [hub_sources $iterm] {
                if {[[$register getMaster] isBlock]} {
                    continue
                }
                dict set reach $register banks $inst 1
                if {[dict exists $reach $register box]} {
                    lassign [dict get $reach $register box] x0 y0 x1 y1
                    dict set reach $register box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
                        [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
                } else {
                    dict set reach $register box [list $x $y $x $y]
                }
            }
        }
    }
    set hubs {}
    dict for {register entry} $reach {
        if {[dict size [dict get $entry banks]] == [llength $banks] && [region_of $register] eq ""} {
            lappend hubs [list $register [dict get $entry box]]
        }
    }
    return $hubs
}

# Rows of the switched domain by their y, each with its pieces {x0 x1}
proc hub_rows {} {
    set rows [dict create]
    set regions {}
    foreach region [[ord::get_db_block] getRegions] {
        lappend regions {*}[$region getBoundaries]
    }
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set aon 0
        foreach area $regions {
            if {[$box yMin] < [$area yMax] && [$box yMax] > [$area yMin] && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]} {
                set aon 1
            }
        }
        if {!$aon} {
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    return $rows
}

proc place_hub_registers {} {
    set ::hub_fixed {}
    set block [ord::get_db_block]
    set site_dbu [dbu $::site_width]
    set row_dbu [dbu $::row_height]
    set origin [[$block getCoreArea] xMin]
    set rows [hub_rows]
    set row_ys [lsort -integer [dict keys $rows]]
    set taken [dict create]
    set hubs [lsort -integer -index {1 0} [hub_registers]]
    set moved 0.0
    foreach hub $hubs {
        lassign $hub register box
        lassign $box x0 y0 x1 y1
        set target_x [expr {($x0 + $x1) / 2}]
        set target_y [expr {($y0 + $y1) / 2}]
        set width [expr {[[$register getMaster] getWidth] / $site_dbu}]
        set nearest [lsort -integer -index 1 [lmap y $row_ys {list $y [expr {abs($y + $row_dbu / 2 - $target_y)}]}]]
        set want [expr {($target_x - $origin) / $site_dbu - $width / 2}]

        # The free sites nearest to the target in each of the nearest rows, and of those the nearest overall
        set best ""
        foreach candidate [lrange $nearest 0 39] {
            lassign $candidate y distance_y
            if {$best ne "" && $distance_y >= [lindex $best 0]} {
                break
            }
            foreach piece [dict get $rows $y] {
                lassign $piece px0 px1
                set first [expr {($px0 - $origin + $site_dbu - 1) / $site_dbu}]
                set last [expr {($px1 - $origin) / $site_dbu - $width}]
                for {set step 0} {$step < 400} {incr step} {
                    set found ""
                    foreach site [list [expr {$want + $step}] [expr {$want - $step}]] {
                        if {$site < $first || $site > $last} {
                            continue
                        }
                        set free 1
                        for {set index $site} {$index < $site + $width} {incr index} {
                            if {[dict exists $taken $y,$index]} {
                                set free 0
                                break
                            }
                        }
                        if {$free} {
                            set found $site
                            break
                        }
                    }
                    if {$found ne ""} {
                        set cost [expr {$distance_y + $step * $site_dbu}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $y $found]
                        }
                        break
                    }
                }
            }
        }
        set placed [expr {$best ne ""}]
        if {$placed} {
            lassign $best cost y site
            for {set index $site} {$index < $site + $width} {incr index} {
                dict set taken $y,$index 1
            }
            $register setLocation [expr {$origin + $site * $site_dbu}] $y
            $register setPlacementStatus FIRM
            lappend ::hub_fixed $register
            set moved [expr {$moved + [microns $cost]}]
        }
        if {!$placed} {
            error "no free site for the hub register [$register getName] near ([microns $target_x], [microns $target_y])"
        }
    }
    puts [format "Hub registers: %d placed at the centres of the bank pins they reach, %.1f um from them on average" \
        [llength $::hub_fixed] [expr {[llength $::hub_fixed] ? $moved / [llength $::hub_fixed] : 0.0}]]
}

proc free_hub_registers {} {
    foreach inst $::hub_fixed {
        $inst setPlacementStatus PLACED
    }
}
