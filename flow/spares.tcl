# Spare cells of sas_former, sourced by the placement stage between global and detailed placement
#
# Each area (a switched tile, or one of the always-on regions) gets clusters of the kit's cells at spots
# found from the global placement. A cluster sits in one row of its domain, its cells side by side and
# fixed, every input tied low through tie cells of its own. Needs flow/domains.tcl and flow/tiles.tcl.

source $flow_dir/tiles.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set site_dbu [dbu $site_width]

# Cells of a cluster, in the order they stand in the row
proc cluster_masters {area} {
    set masters {}
    set composition $::spare_cluster
    if {$area eq "aon_west"} {
        set composition $::spare_west_cluster
    }
    foreach {master count} $composition {
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $master
        }
    }
    if {$area ni $::spare_flopless_areas} {
        lappend masters $::spare_flop
    }
    return $masters
}

proc input_count {master} {
    set count 0
    foreach mterm [[$::db findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Areas: the always-on regions and the switched tiles, each with its box and the cells that say where
# its logic lies. The west region's spares serve cfg_regs, so its cells alone count there.
set region_boxes [dict create]
foreach region [$block getRegions] {
    set area [lindex [$region getBoundaries] 0]
    dict set region_boxes [$region getName] [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
}
set area_boxes [dict create]
set area_cells [dict create]
foreach name {aon_west aon_corridor aon_east} {
    dict set area_boxes $name [dict get $region_boxes $name]
    dict set area_cells $name {}
}
foreach tile [tiles] {
    dict set area_boxes [dict get $tile name] [dict get $tile box]
    dict set area_cells [dict get $tile name] {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_spare $inst]} {
        continue
    }
    set region [region_of $inst]
    set key [expr {$region eq "" ? [tile_of $inst] : $region}]
    if {$key eq "aon_west" && [unit_of [$inst getName]] ne $spare_west_unit} {
        continue
    }
    dict lappend area_cells $key $inst
}

# Clusters by area
# The always-on regions take fixed counts. The switched tiles share the rest in proportion to their cells,
# by largest remainder, and a tile whose share falls under the floor takes the floor and leaves the share.
set counts [dict create {*}$spare_aon_clusters]
set tile_names [lmap tile [tiles] {dict get $tile name}]
set sharing $tile_names
set left $spare_switched_clusters
while {1} {
    set cells 0
    foreach name $sharing {
        incr cells [llength [dict get $area_cells $name]]
    }
    set floored {}
    foreach name $sharing {
        if {double($left) * [llength [dict get $area_cells $name]] / $cells < $spare_min_clusters} {
            lappend floored $name
        }
    }
    if {![llength $floored]} {
        break
    }
    foreach name $floored {
        dict set counts $name $spare_min_clusters
        incr left -$spare_min_clusters
    }
    set sharing [lmap name $sharing {expr {$name in $floored ? [continue] : $name}}]
}
set shares {}
foreach name $sharing {
    set share [expr {double($left) * [llength [dict get $area_cells $name]] / $cells}]
    dict set counts $name [expr {int(floor($share))}]
    lappend shares [list $name [expr {$share - floor($share)}]]
}
set left [expr {$left - [tcl::mathop::+ 0 {*}[lmap name $sharing {dict get $counts $name}]]}]
foreach item [lsort -real -decreasing -index 1 $shares] {
    if {$left <= 0} {
        break
    }
    dict incr counts [lindex $item 0]
    incr left -1
}

# Keep-outs: the designed positions of the clock trunk, the H-tree's nodes, the taps, the always-on trunk
# and the scan_en trunk, which the tree and scan stages place later and legalize around fixed cells.
set core [$block getCoreArea]
lassign [channel_span] channel_lo channel_hi
set centre_y [expr {($channel_lo + $channel_hi) / 2}]
set west_box [dict get $region_boxes aon_west]
set corridor_box [dict get $region_boxes aon_corridor]
set keep_points {}
foreach tile [tiles] {
    lappend keep_points [dict get $tile tap]
}
set half_tile [expr {double([$core dx]) / $tile_columns / 2}]
for {set index 1} {$index < 2 * $tile_columns} {incr index} {
    lappend keep_points [list [expr {round([$core xMin] + $index * $half_tile)}] $centre_y]
}
set inset [dbu $clock_aon_trunk_inset]
lappend keep_points [list [lindex $west_box 2] $centre_y] \
    [list [expr {[lindex $west_box 2] + [dbu 10.0]}] $centre_y] \
    [list [expr {[lindex $west_box 2] - $inset}] [expr {min([lindex $west_box 3], $channel_hi) - $inset}]] \
    [list [expr {[lindex $west_box 2] - $inset}] [expr {max([lindex $west_box 1], $channel_lo) + $inset}]] \
    [list [expr {([$core xMin] + [$core xMax]) / 2 - $inset}] [expr {([lindex $corridor_box 1] + [lindex $corridor_box 3]) / 2}]]
set keep [dbu $spare_keep]
set keep_boxes [lmap point $keep_points {
    lassign $point x y
    list [expr {$x - $keep}] [expr {$y - $keep}] [expr {$x + $keep}] [expr {$y + $keep}]
}]

# Spots within an area: bins of the placed cells' area, of which those of the densest part and those under
# a keep-out are passed over. The first spot is the bin nearest the logic's centre of area, and each next
# one the bin farthest from the spots taken, so that the clusters spread over the logic.
proc spots {cells box count} {
    set bin [dbu $::spare_bin]
    lassign $box x0 y0 x1 y1
    set fill [dict create]
    set total 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        set cell_box [$inst getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        set area [expr {double([$cell_box dx]) * [$cell_box dy]}]
        dict incr fill [list [expr {($x - $x0) / $bin}] [expr {($y - $y0) / $bin}]] [expr {round($area / 1e4)}]
        set total [expr {$total + $area}]
        set sum_x [expr {$sum_x + $area * $x}]
        set sum_y [expr {$sum_y + $area * $y}]
    }
    # An area that holds no cell yet (the corridor, before its repeaters) is taken whole.
    if {$total == 0} {
        for {set x $x0} {$x < $x1} {incr x $bin} {
            for {set y $y0} {$y < $y1} {incr y $bin} {
                dict set fill [list [expr {($x - $x0) / $bin}] [expr {($y - $y0) / $bin}]] 1
            }
        }
        set total 1.0
        set sum_x [expr {($x0 + $x1) / 2.0}]
        set sum_y [expr {($y0 + $y1) / 2.0}]
    }
    set levels [lsort -integer [dict values $fill]]
    set dense [expr {[lindex $levels end] == [lindex $levels 0] ? [lindex $levels end] + 1
                     : [lindex $levels [expr {int([llength $levels] * $::spare_dense_share)}]]}]
    set candidates {}
    dict for {key level} $fill {
        lassign $key column row
        # Centre of the bin's part inside the area
        set x [expr {($x0 + $column * $bin + min($x0 + ($column + 1) * $bin, $x1)) / 2}]
        set y [expr {($y0 + $row * $bin + min($y0 + ($row + 1) * $bin, $y1)) / 2}]
        if {$level >= $dense || ![inside $x $y $box]} {
            continue
        }
        set clear 1
        foreach keep_box $::keep_boxes {
            if {[inside $x $y $keep_box]} {
                set clear 0
            }
        }
        if {$clear} {
            lappend candidates [list $x $y]
        }
    }
    set candidates [lsort -integer -index 1 [lsort -integer -index 0 $candidates]]
    if {[llength $candidates] < $count} {
        error "[llength $candidates] spots for $count spare clusters in the area [join $box]"
    }
    set centre_x [expr {$sum_x / $total}]
    set centre_y [expr {$sum_y / $total}]
    set best ""
    foreach candidate $candidates {
        lassign $candidate x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    set taken [list $best]
    while {[llength $taken] < $count} {
        set best ""
        foreach candidate $candidates {
            lassign $candidate x y
            set nearest ""
            foreach spot $taken {
                lassign $spot sx sy
                set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$best eq "" || $nearest > $best_distance} {
                set best $candidate
                set best_distance $nearest
            }
        }
        lappend taken $best
    }
    return $taken
}

# Rows of each domain, with what already stands on them: macros with their halos and the clusters placed
# so far. A row belongs to the region that holds its centre, or to the switched domain.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set domain ""
    dict for {name region_box} $region_boxes {
        if {[inside $x $y $region_box]} {
            set domain $name
        }
    }
    lappend rows [list $row $domain [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
set taken_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend taken_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                  [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}

# Free place within an area's box nearest a spot, for a run of the given width: {row x} or an error
proc free_place {domain box x y width} {
    lassign $box ax0 ay0 ax1 ay1
    set margin [expr {$::spare_row_margin * $::site_dbu}]
    set best ""
    foreach item $::rows {
        lassign $item row row_domain row_box
        if {$row_domain ne $domain} {
            continue
        }
        lassign $row_box rx0 ry0 rx1 ry1
        if {$ry0 < $ay0 || $ry1 > $ay1} {
            continue
        }
        set dy [expr {abs(($ry0 + $ry1) / 2 - $y)}]
        if {$best ne "" && $dy >= $best_cost} {
            continue
        }
        set origin [lindex [$row getOrigin] 0]
        set low [expr {max($rx0 + $margin, $ax0)}]
        set high [expr {min($rx1 - $margin, $ax1) - $width}]
        if {$high < $low} {
            continue
        }
        set blocked {}
        foreach box [concat $::taken_boxes $::keep_boxes] {
            lassign $box bx0 by0 bx1 by1
            if {$by0 < $ry1 && $ry0 < $by1} {
                lappend blocked [list $bx0 $bx1]
            }
        }
        # Candidate starts: the one nearest the spot, and each edge of what blocks the row
        set starts [list [expr {$x - $width / 2}]]
        foreach span $blocked {
            lappend starts [expr {[lindex $span 1] + $::site_dbu}] [expr {[lindex $span 0] - $width - $::site_dbu}]
        }
        foreach start $starts {
            set start [expr {min(max($start, $low), $high)}]
            set start [expr {$origin + (($start - $origin + $::site_dbu - 1) / $::site_dbu) * $::site_dbu}]
            if {$start > $high || $start < $low} {
                continue
            }
            set clear 1
            foreach span $blocked {
                if {$start < [lindex $span 1] && [lindex $span 0] < $start + $width} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            set cost [expr {$dy + abs($start + $width / 2 - $x)}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $row $start]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "no free row of [expr {$domain eq "" ? "the switched domain" : $domain}] for a spare cluster near [microns $x] [microns $y]"
    }
    return $best
}

# Clusters
set tie_master [$db findMaster $spare_tie]
set tie_pin [[lindex [lmap mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set mterm
}] 0] getName]
set placed [dict create]
set spare_area 0.0
set report [open $out/spares.rpt w]
puts $report [format "# %-16s %-13s %6s %6s  %s" cluster area cells ties "runs at x y"]
foreach name [concat {aon_west aon_corridor aon_east} $tile_names] {
    set region [expr {[string match aon_* $name] ? $name : ""}]
    set label [string map {aon_west w aon_corridor c aon_east e} $name]
    set masters [cluster_masters $name]

    # Each tie stands ahead of the cells whose inputs it takes, at most spare_tie_fanout of them, and the
    # row of a cluster is cut into runs that fit beside what already stands on the rows.
    set groups {}
    set group {}
    set loads 0
    foreach master $masters {
        set count [input_count $master]
        if {$loads + $count > $spare_tie_fanout} {
            lappend groups $group
            set group {}
            set loads 0
        }
        lappend group $master
        incr loads $count
    }
    lappend groups $group
    set runs {}
    set run {}
    set run_width 0
    foreach group $groups {
        foreach master [concat $spare_tie $group] {
            set width [[$db findMaster $master] getWidth]
            if {$run_width + $width > [dbu $spare_run_width]} {
                lappend runs $run
                set run {}
                set run_width 0
            }
            lappend run $master
            incr run_width $width
        }
    }
    lappend runs $run

    set index 0
    foreach spot [spots [dict get $area_cells $name] [dict get $area_boxes $name] [dict get $counts $name]] {
        set cluster $spare_prefix${label}_$index
        lassign $spot x y
        set number [dict create]
        set tie_net ""
        set created {}
        set tie_nets {}
        set cell_count 0
        set tie_count 0
        set places {}
        foreach run $runs {
            set width [tcl::mathop::+ {*}[lmap master $run {[$db findMaster $master] getWidth}]]
            lassign [free_place $region [dict get $area_boxes $name] $x $y $width] row start
            set row_y [[$row getBBox] yMin]
            set orient [$row getOrient]
            lappend places [format "%.2f %.2f" [microns $start] [microns $row_y]]
            set x_next $start
            foreach master $run {
                set master_object [$db findMaster $master]
                set short [string map {sg13g2_ ""} $master]
                set count [dict get [dict incr number $short] $short]
                set inst [odb::dbInst_create $block $master_object ${cluster}_${short}_[expr {$count - 1}]]
                $inst setOrient $orient
                $inst setLocation $x_next $row_y
                $inst setPlacementStatus FIRM
                if {$region ne ""} {
                    [$block findRegion $region] addInst $inst
                }
                incr x_next [$master_object getWidth]
                set spare_area [expr {$spare_area + [microns [$master_object getWidth]] * [microns [$master_object getHeight]]}]
                dict incr placed $master
                lappend created $inst

                # Every input low: data, selects, a flop's clock, scan pins and its reset, which holds it cleared
                if {$master eq $spare_tie} {
                    set tie_net [odb::dbNet_create $block [$inst getName]_net]
                    [$inst findITerm $tie_pin] connect $tie_net
                    lappend tie_nets $tie_net
                    incr tie_count
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                incr cell_count
            }
            lappend taken_boxes [list $start $row_y $x_next [expr {$row_y + [[$row getBBox] dy]}]]
        }
        foreach net $tie_nets {
            $net setDoNotTouch 1
        }
        foreach inst $created {
            $inst setDoNotTouch 1
        }
        puts $report [format "%-18s %-13s %6d %6d  %s" $cluster $name $cell_count $tie_count [join $places ", "]]
        incr index
    }
}
close $report
puts [format "Spares: %d clusters, %.0f um2, %s" [expr {[tcl::mathop::+ {*}[dict values $counts]]}] $spare_area \
    [join [lmap {master count} $placed {format "%s %d" [string map {sg13g2_ ""} $master] $count}] ", "]]
puts "Spare clusters by area: [join [lmap {name count} $counts {format "%s %d" $name $count}] ", "]"
puts "Placed cells by tile: [join [lmap name $tile_names {format "%s %d" $name [llength [dict get $area_cells $name]]}] ", "]"
set report [open $out/spares.rpt a]
foreach name [concat {aon_west aon_corridor aon_east} $tile_names] {
    puts $report [format "# area %-13s %6d cells %3d clusters" $name [llength [dict get $area_cells $name]] [dict get $counts $name]]
}
close $report
