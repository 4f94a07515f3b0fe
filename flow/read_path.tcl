# Read registers at their SRAMs (doc/specification.rst, "The 125 MHz grade")
#
# Each bank's read registers go into rows just outside its SRAM's halo, beside the A_DOUT pins, in the
# tile that holds the SRAM's clock pin, and its read gate into the middle of them. They are fixed through
# global placement, so that the logic they drive is placed around them, and freed before the detailed
# placement legalizes them. Needs flow/domains.tcl and flow/tiles.tcl.

# The registers that a pin drives, through buffers
proc registers_behind {iterm} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            lappend found $inst
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[registers_behind $output]
                }
            }
        }
    }
    return $found
}

proc tile_at {x y} {
    foreach tile [tiles] {
        lassign [dict get $tile box] x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $tile
        }
    }
    error "no tile holds ([microns $x], [microns $y])"
}

# Always-on areas, each {x0 y0 x1 y1}, widened by the gap that the domains keep
proc aon_areas {} {
    set gap [dbu $::domain_gap]
    set areas {}
    foreach region [[ord::get_db_block] getRegions] {
        foreach area [$region getBoundaries] {
            lappend areas [list [expr {[$area xMin] - $gap}] [expr {[$area yMin] - $gap}] \
                [expr {[$area xMax] + $gap}] [expr {[$area yMax] + $gap}]]
        }
    }
    return $areas
}

# Span {x0 x1} of the row {y0 y1} within {x0 x1} that no always-on area crosses, the widest piece
proc free_span {x0 x1 y0 y1} {
    set pieces [list [list $x0 $x1]]
    foreach area [aon_areas] {
        lassign $area ax0 ay0 ax1 ay1
        if {$ay1 <= $y0 || $ay0 >= $y1} {
            continue
        }
        set cut {}
        foreach piece $pieces {
            lassign $piece p0 p1
            if {$ax1 <= $p0 || $ax0 >= $p1} {
                lappend cut $piece
                continue
            }
            if {$ax0 > $p0} {
                lappend cut [list $p0 $ax0]
            }
            if {$ax1 < $p1} {
                lappend cut [list $ax1 $p1]
            }
        }
        set pieces $cut
    }
    set best {}
    foreach piece $pieces {
        if {$best eq "" || [lindex $piece 1] - [lindex $piece 0] > [lindex $best 1] - [lindex $best 0]} {
            set best $piece
        }
    }
    return $best
}

set read_path_fixed {}
set block [ord::get_db_block]
set row_dbu [dbu $row_height]
set site_dbu [dbu $site_width]
set core [$block getCoreArea]
foreach macro [get_cells $read_path_macros] {
    set inst [$block findInst [get_full_name $macro]]
    set box [$inst getBBox]
    set halo [$inst getHalo]

    # Data pins, each with its register, by position along the edge
    set pins {}
    set edge_y {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[string match $read_path_clock_pin $name]} {
            lassign [$iterm getAvgXY] ok clock_x clock_y
        }
        if {![string match $read_path_data_pins $name]} {
            continue
        }
        set registers [registers_behind $iterm]
        if {[llength $registers] != 1} {
            error "[$inst getName]/$name drives [llength $registers] registers, not one"
        }
        lassign [$iterm getAvgXY] ok x y
        lappend pins [list $x [lindex $registers 0]]
        set edge_y $y
    }
    set pins [lsort -integer -index 0 $pins]
    set count [llength $pins]

    # Rows outside the halo on the pins' side, in the tile of the clock pin, clear of the always-on areas
    set tile [tile_at $clock_x $clock_y]
    lassign [dict get $tile box] tile_x0 tile_y0 tile_x1 tile_y1
    set below [expr {abs($edge_y - [$box yMin]) < abs($edge_y - [$box yMax])}]
    set width [[[lindex $pins 0 1] getMaster] getWidth]
    set x0 [expr {max([lindex $pins 0 0] - $width / 2, $tile_x0 + $site_dbu)}]
    set x1 [expr {min([lindex $pins end 0] + $width / 2, $tile_x1 - $site_dbu)}]
    set rows {}
    set room 0
    set step 0
    while {$room < $count * $width / $read_path_row_fill} {
        if {$below} {
            set top [expr {[$box yMin] - [$halo yMin] - $step * $row_dbu}]
            set y [expr {[$core yMin] + ($top - [$core yMin]) / $row_dbu * $row_dbu - $row_dbu}]
        } else {
            set bottom [expr {[$box yMax] + [$halo yMax] + $step * $row_dbu}]
            set y [expr {[$core yMin] + ($bottom - [$core yMin] + $row_dbu - 1) / $row_dbu * $row_dbu}]
        }
        incr step
        if {$y < $tile_y0 || $y + $row_dbu > $tile_y1} {
            error "[$inst getName]: its read registers leave tile [dict get $tile name]"
        }
        set span [free_span $x0 $x1 $y [expr {$y + $row_dbu}]]
        if {$span eq "" || [lindex $span 1] - [lindex $span 0] < 8 * $width} {
            continue
        }
        lappend rows [list $y {*}$span]
        incr room [expr {[lindex $span 1] - [lindex $span 0]}]
        if {$step > 10} {
            error "[$inst getName]: no room for $count read registers within ten rows of its halo"
        }
    }

    # Registers in the order of their pins, dealt over the rows, each row spread evenly over its span
    set row_count [llength $rows]
    for {set row 0} {$row < $row_count} {incr row} {
        lassign [lindex $rows $row] y span_x0 span_x1
        set members {}
        for {set index $row} {$index < $count} {incr index $row_count} {
            lappend members [lindex $pins $index 1]
        }
        set pitch [expr {double($span_x1 - $span_x0) / [llength $members]}]
        set slot 0
        foreach register $members {
            set x [expr {$span_x0 + round(($slot + 0.5) * $pitch - $width / 2.0)}]
            set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_dbu * $site_dbu}]
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            lappend read_path_fixed $register
            incr slot
        }
    }

    # The read gate between the registers' rows, at the middle of the pins
    set gate {}
    foreach driver [[[[lindex $pins 0 1] findITerm CLK] getNet] getITerms] {
        if {[$driver isOutputSignal]} {
            set gate [$driver getInst]
        }
    }
    if {$gate eq "" || ![string match *gcp* [[$gate getMaster] getName]]} {
        error "[$inst getName]: the clock of its read registers comes from no clock gate"
    }
    lassign [lindex $rows end] y
    $gate setLocation [expr {[$core xMin] + (($x0 + $x1) / 2 - [$core xMin]) / $site_dbu * $site_dbu}] $y
    $gate setPlacementStatus FIRM
    lappend read_path_fixed $gate
    puts [format "Read path %s: %d registers in %d rows at y %.2f to %.2f, x %.2f to %.2f, tile %s, gate %s" \
        [$inst getName] $count $row_count [microns [lindex $rows 0 0]] [microns [lindex $rows end 0]] \
        [microns $x0] [microns $x1] [dict get $tile name] [$gate getName]]
}

# Frees what the placement above fixed, for the detailed placement to legalize
proc free_read_path {} {
    foreach inst $::read_path_fixed {
        $inst setPlacementStatus PLACED
    }
}
