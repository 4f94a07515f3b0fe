# Read registers at their SRAMs (doc/specification.rst, "The 125 MHz grade")
#
# Each bank's read registers go into rows just outside its SRAM's halo, under the A_DOUT pins, in the tile
# that holds the SRAM's clock pin, and its read gate into the middle of them. They are fixed through global
# placement, so that the logic they drive is placed around them, and freed before the detailed placement
# legalizes them. Needs flow/domains.tcl and flow/tiles.tcl.

# The registers that a pin drives, through the buffers, inverters and delay cells that repairs put in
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
        } elseif {[llength [lmap pattern $::read_path_through {
                      expr {[string match $pattern [$master getName]] ? $pattern : [continue]}}]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[registers_behind $output]
                }
            }
        }
    }
    return $found
}

# An SRAM's data pins with the register that each drives, {x register} by position along the edge
proc read_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match $::read_path_data_pins $name]} {
            continue
        }
        set registers [registers_behind $iterm]
        if {[llength $registers] != 1} {
            error "[$inst getName]/$name drives [llength $registers] registers, not one"
        }
        lassign [$iterm getAvgXY] ok x y
        lappend pins [list $x [lindex $registers 0] $y]
    }
    return [lsort -integer -index 0 $pins]
}

proc read_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[string match $::read_path_clock_pin [[$iterm getMTerm] getName]]} {
            return $iterm
        }
    }
    error "[$inst getName] has no pin $::read_path_clock_pin"
}

# The clock gate that a register hangs from, through the buffers of its subtree
proc register_gate {register} {
    set net [[$register findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "the clock of [$register getName] comes from no clock gate"
        }
        if {[string match *gcp* [[$driver getMaster] getName]]} {
            return $driver
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

proc read_macros {} {
    set block [ord::get_db_block]
    return [lmap macro [get_cells $::read_path_macros] {$block findInst [get_full_name $macro]}]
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

# Span {x0 x1} of the row {y0 y1} within {x0 x1} that no always-on area crosses with the gap that the domains
# keep, the widest piece
proc free_span {x0 x1 y0 y1} {
    set gap [dbu $::domain_gap]
    set pieces [list [list $x0 $x1]]
    foreach region [[ord::get_db_block] getRegions] {
        foreach area [$region getBoundaries] {
            if {[$area yMax] + $gap <= $y0 || [$area yMin] - $gap >= $y1} {
                continue
            }
            set ax0 [expr {[$area xMin] - $gap}]
            set ax1 [expr {[$area xMax] + $gap}]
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
    }
    set best {}
    foreach piece $pieces {
        if {$best eq "" || [lindex $piece 1] - [lindex $piece 0] > [lindex $best 1] - [lindex $best 0]} {
            set best $piece
        }
    }
    return $best
}

# Each register goes under its pin, in one of the rows in turn, so that neighbours in a row stand as far
# apart as the rows are many. Where the pins reach out of the rows' common span (past the tile's edge or into
# an always-on region), their positions are scaled into it.
proc place_read_registers {} {
    set ::read_path_fixed {}
    set block [ord::get_db_block]
    set row_dbu [dbu $::row_height]
    set site_dbu [dbu $::site_width]
    set core [$block getCoreArea]
    foreach inst [read_macros] {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set pins [read_pins $inst]
        set count [llength $pins]
        set width [[[lindex $pins 0 1] getMaster] getWidth]
        lassign [[read_clock_pin $inst] getAvgXY] ok clock_x clock_y
        set tile [tile_at $clock_x $clock_y]
        lassign [dict get $tile box] tile_x0 tile_y0 tile_x1 tile_y1
        set edge_y [lindex $pins 0 2]
        set below [expr {abs($edge_y - [$box yMin]) < abs($edge_y - [$box yMax])}]
        set pin_x0 [lindex $pins 0 0]
        set pin_x1 [lindex $pins end 0]
        set x0 [expr {max($pin_x0 - $width, $tile_x0 + $site_dbu)}]
        set x1 [expr {min($pin_x1 + $width, $tile_x1 - $site_dbu)}]

        # Rows outside the halo on the pins' side, until they hold the registers at the fill
        set rows {}
        set room 0
        for {set step 0} {$room < $count * $width / $::read_path_row_fill} {incr step} {
            if {$step >= 10} {
                error "[$inst getName]: no room for $count read registers within ten rows of its halo"
            }
            if {$below} {
                set top [expr {[$box yMin] - [$halo yMin] - $step * $row_dbu}]
                set y [expr {[$core yMin] + ($top - [$core yMin]) / $row_dbu * $row_dbu - $row_dbu}]
            } else {
                set bottom [expr {[$box yMax] + [$halo yMax] + $step * $row_dbu}]
                set y [expr {[$core yMin] + ($bottom - [$core yMin] + $row_dbu - 1) / $row_dbu * $row_dbu}]
            }
            if {$y < $tile_y0 || $y + $row_dbu > $tile_y1} {
                error "[$inst getName]: its read registers leave tile [dict get $tile name]"
            }
            set span [free_span $x0 $x1 $y [expr {$y + $row_dbu}]]
            if {$span eq ""} {
                error "[$inst getName]: an always-on region covers its read registers' row at [microns $y]"
            }
            lassign $span x0 x1
            lappend rows $y
            set room [expr {[llength $rows] * ($x1 - $x0)}]
        }

        # Positions along the rows' common span
        set scale [expr {min(1.0, double($x1 - $x0 - $width) / max(1, $pin_x1 - $pin_x0))}]
        set offset [expr {$scale < 1.0 ? $x0 + $width / 2 - $scale * $pin_x0 : 0}]
        set index 0
        foreach pin $pins {
            lassign $pin x register
            set x [expr {round($offset + $scale * $x - $width / 2.0)}]
            set x [expr {min(max($x, $x0), $x1 - $width)}]
            set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_dbu * $site_dbu}]
            $register setLocation $x [lindex $rows [expr {$index % [llength $rows]}]]
            $register setPlacementStatus FIRM
            lappend ::read_path_fixed $register
            incr index
        }

        # The read gate beside the middle of the rows
        set gate [register_gate [lindex $pins 0 1]]
        set middle [expr {[$core xMin] + (($x0 + $x1) / 2 - [$core xMin]) / $site_dbu * $site_dbu}]
        $gate setLocation $middle [lindex $rows end]
        $gate setPlacementStatus FIRM
        lappend ::read_path_fixed $gate
        puts [format "Read path %s: %d registers in %d rows from y %.2f, x %.2f to %.2f (scale %.2f), tile %s, gate %s" \
            [$inst getName] $count [llength $rows] [microns [lindex $rows 0]] [microns $x0] [microns $x1] $scale \
            [dict get $tile name] [$gate getName]]
    }
}

# Frees what place_read_registers fixed, for the detailed placement to legalize
proc free_read_path {} {
    foreach inst $::read_path_fixed {
        $inst setPlacementStatus PLACED
    }
}
