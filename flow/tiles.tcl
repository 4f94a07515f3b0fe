# Tiles of the clock and scan enable distribution, found from the core box and the macro rows
#
# The core is cut into tile_columns along its length and tile_rows across it. A tile is named by its column
# (0 at the west end) and its half (s or n), such as 2n. Its tap stands at the tile's centre, moved into the
# channel between the macro rows where the centre lies over a macro or its halo. Tile queries take the box
# and the domain together: a switched tile holds only cells outside the always-on regions. Needs
# flow/domains.tcl.

# Channel between the macro rows, {yMin yMax} in DBU: the widest span of the core's height that no bank macro
# with its halo covers. The ping buffers are left out, because a level may stand them inside the channel; where
# they stand in the bank rows, the banks' halos already cover them.
proc channel_span {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set spans [list [list [$core yMin] [$core yMax]]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::bank_master} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set low [$box yMin]
        set high [$box yMax]
        if {$halo ne "NULL"} {
            set low [expr {$low - [$halo yMin]}]
            set high [expr {$high + [$halo yMax]}]
        }
        set cut {}
        foreach span $spans {
            lassign $span y0 y1
            if {$high <= $y0 || $low >= $y1} {
                lappend cut $span
                continue
            }
            if {$low > $y0} {
                lappend cut [list $y0 $low]
            }
            if {$high < $y1} {
                lappend cut [list $high $y1]
            }
        }
        set spans $cut
    }
    set best {}
    foreach span $spans {
        lassign $span y0 y1
        if {$best eq "" || $y1 - $y0 > [lindex $best 1] - [lindex $best 0]} {
            set best $span
        }
    }
    if {$best eq ""} {
        error "no channel between the macro rows"
    }
    return $best
}

proc tile_name {column row} {
    return $column[expr {$row == 0 ? "s" : "n"}]
}

# Every tile as a dict: name, column, row, box {x0 y0 x1 y1} and tap {x y}, all in DBU
proc tiles {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [channel_span] channel_lo channel_hi
    set width [expr {double([$core dx]) / $::tile_columns}]
    set height [expr {double([$core dy]) / $::tile_rows}]
    # A tap keeps a row and a half from the channel's edges, for the tap buffer and its neighbours.
    set keep [dbu [expr {1.5 * $::row_height}]]
    set result {}
    for {set row 0} {$row < $::tile_rows} {incr row} {
        for {set column 0} {$column < $::tile_columns} {incr column} {
            set x0 [expr {round([$core xMin] + $column * $width)}]
            set x1 [expr {round([$core xMin] + ($column + 1) * $width)}]
            set y0 [expr {round([$core yMin] + $row * $height)}]
            set y1 [expr {round([$core yMin] + ($row + 1) * $height)}]
            set tap_x [expr {($x0 + $x1) / 2}]
            set tap_y [expr {min(max(($y0 + $y1) / 2, $channel_lo + $keep), $channel_hi - $keep)}]
            lappend result [dict create name [tile_name $column $row] column $column row $row \
                box [list $x0 $y0 $x1 $y1] tap [list $tap_x $tap_y]]
        }
    }
    return $result
}

# Tile that holds a point, by column and row of the core
proc tile_at {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set column [expr {int(floor(double($x - [$core xMin]) * $::tile_columns / [$core dx]))}]
    set row [expr {int(floor(double($y - [$core yMin]) * $::tile_rows / [$core dy]))}]
    set column [expr {min(max($column, 0), $::tile_columns - 1)}]
    set row [expr {min(max($row, 0), $::tile_rows - 1)}]
    return [tile_name $column $row]
}

# Domain of an instance: aon for a member of an always-on region, switched otherwise
proc domain_of {inst} {
    return [expr {[region_of $inst] eq "" ? "switched" : "aon"}]
}

# Tile of an instance in its domain: the tile name for a switched cell, aon for an always-on one
proc tile_of {inst} {
    if {[domain_of $inst] eq "aon"} {
        return aon
    }
    set box [$inst getBBox]
    return [tile_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
