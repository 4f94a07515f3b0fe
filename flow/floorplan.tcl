# Floorplan of sas_former: outline, macro rows, always-on regions and pins

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/domains.tcl
set out $::env(FLOORPLAN_DIR)
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top
set block [ord::get_db_block]

# Areas in the netlist, with the scan flops that replace the plain ones
set scan_masters [dict create {*}$scan_pairs]

proc area_with_scan {inst} {
    set master [$inst getMaster]
    if {[dict exists $::scan_masters [$master getName]] && [unit_of [$inst getName]] ni $::scan_exclude} {
        set master [[ord::get_db] findMaster [dict get $::scan_masters [$master getName]]]
    }
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        set scan_area [expr {$scan_area + [area_with_scan $inst] - $area}]
    }
}

# Outline
# The core is sized for the cells that routing will end with: the netlist, the scan flops and the growth
# from the tree and the repairs.
set final_cell_area [expr {($cell_area + $scan_area) * (1.0 + $cell_growth)}]
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {($final_cell_area + $macro_area) / $utilization}]
    set core_height [expr {sqrt($core_area / $aspect_ratio)}]
    set core_width [expr {$core_area / $core_height}]
}
set row_count [expr {round($core_height / $row_height)}]
set site_count [expr {round($core_width / $site_width)}]
set core_height [expr {$row_count * $row_height}]
set core_width [expr {$site_count * $site_width}]
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin_x}]
set die_uy [expr {$core_uy + $core_margin_y}]
puts [format "Cells %.0f um2 (scan flops add %.0f), macros %.0f um2, core %.2f x %.2f um, utilization at the end %.1f%%" \
    $cell_area $scan_area $macro_area $core_width $core_height \
    [expr {100.0 * ($final_cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# Macros by master, indexed by the generate loop in their names
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq $bank_master && [regexp {gen_bank\[(\d+)\]} $name -> index]} {
        set macro($index) $inst
    } elseif {$master eq $ping_master && [regexp {gen_ping\[(\d+)\]} $name -> index]} {
        set macro(ping$index) $inst
    }
}
if {[array size macro] != 10} {
    error "found [array size macro] of the ten SRAM macros"
}

proc macro_width {key} {
    return [microns [[$::macro($key) getMaster] getWidth]]
}

proc macro_height {key} {
    return [microns [[$::macro($key) getMaster] getHeight]]
}

proc place_on_grid {key x y orient} {
    set x [expr {$::core_lx + floor(($x - $::core_lx) / $::site_width + 1e-6) * $::site_width}]
    place_macro -macro_name [$::macro($key) getName] -location [list $x $y] -orientation $orient -exact
    $::macro($key) setPlacementStatus FIRM
}

# Both rows are flush with the core edges and face the channel, evenly spaced. A level whose core is too narrow
# for the ping buffers in the rows names them in no row and sets ping_arrangement, which places them in the
# channel.
set row_width 0.0
foreach key $bank_row_north {
    set row_width [expr {$row_width + [macro_width $key]}]
}
set gap [expr {($core_width - $row_width) / ([llength $bank_row_north] - 1)}]
if {$gap < $macro_gap_min} {
    error [format "%.1f um between the macros of a row, under the %.1f um of macro_gap_min" $gap $macro_gap_min]
}
set north_row $bank_row_north
set south_row $bank_row_south
set x $core_lx
foreach north $north_row south $south_row {
    place_on_grid $north $x [expr {$core_uy - [macro_height $north]}] R0
    place_on_grid $south $x $core_ly MX
    set x [expr {$x + [macro_width $north] + $gap}]
}

# Ping buffers in the channel (doc/specification.rst, "The 3:1 outline")
proc on_grid_y {y} {
    return [expr {round($y / 0.005) * 0.005}]
}
if {[info exists ping_arrangement]} {
    if {"ping0" in [concat $north_row $south_row] || "ping1" in [concat $north_row $south_row]} {
        error "ping_arrangement is set while a macro row names a ping buffer"
    }
    set north_pins [expr {$core_uy - [macro_height 0]}]
    set south_pins [expr {$core_ly + [macro_height 4]}]
    set x [expr {$core_lx + $ping_centre * $core_width - [macro_width ping0] / 2}]
    switch -- $ping_arrangement {
        facing {
            place_on_grid ping0 $x [on_grid_y [expr {$north_pins - $ping_clearance - [macro_height ping0]}]] R0
            place_on_grid ping1 $x [on_grid_y [expr {$south_pins + $ping_clearance}]] MX
        }
        back_to_back {
            set middle [on_grid_y [expr {($north_pins + $south_pins) / 2}]]
            place_on_grid ping0 $x $middle MX
            place_on_grid ping1 $x [expr {$middle - [macro_height ping1]}] R0
        }
        default {
            error "ping_arrangement $ping_arrangement is neither facing nor back_to_back"
        }
    }
    foreach key {ping0 ping1} {
        set box [$macro($key) getBBox]
        set clear [expr {min($north_pins - [microns [$box yMax]], [microns [$box yMin]] - $south_pins)}]
        if {$clear < $ping_clearance - 1e-6} {
            error [format "%s stands %.2f um from a bank row's pin edge, under ping_clearance" $key $clear]
        }
        puts [format "Ping buffer %s %s at (%.2f, %.2f), %.2f um from the nearer bank pin edge" $key \
            [$macro($key) getOrient] [microns [$box xMin]] [microns [$box yMin]] $clear]
    }
} elseif {"ping0" ni $north_row || "ping1" ni $south_row} {
    error "the ping buffers stand in no macro row and no ping_arrangement is set"
}
puts [format "Macro rows: %.1f um between macros" $gap]

# Halos
set halo [dbu $macro_halo]
foreach key [array names macro] {
    odb::dbBox_create $macro($key) $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Channel, between the halos of the bank rows
set channel_bottom 0
set channel_top [dbu $die_uy]
foreach key {0 1 2 3} {
    set channel_top [expr {min($channel_top, [[$macro($key) getBBox] yMin] - $halo)}]
}
foreach key {4 5 6 7} {
    set channel_bottom [expr {max($channel_bottom, [[$macro($key) getBBox] yMax] + $halo)}]
}

# Always-on regions
# A region starts at the foot of an R0 row and ends at the top of an MX row, so that its outer rails are
# VSS, which both domains share.
set pitch [dbu $row_height]
set origin [dbu $core_ly]
set some_row [lindex [$block getRows] 0]
set some_index [expr {round(([[$some_row getBBox] yMin] - $origin) / double($pitch))}]
set r0_row [expr {($some_index + ([$some_row getOrient] eq "R0" ? 0 : 1)) % 2}]

proc row_index {y round} {
    set index [expr {($y - $::origin) / double($::pitch)}]
    set index [expr {$round eq "up" ? int(ceil($index - 1e-6)) : int(floor($index + 1e-6))}]
    if {($index - $::r0_row) % 2} {
        incr index [expr {$round eq "up" ? 1 : -1}]
    }
    return $index
}

proc row_y {index} {
    return [expr {$::origin + $index * $::pitch}]
}

set bottom_row [row_index $channel_bottom up]
set top_row [row_index $channel_top down]
set middle_row [row_index [expr {($channel_bottom + $channel_top) / 2}] down]
# A corridor on the centre line that would cross a ping buffer's halo moves onto the first rows north of the
# ping buffers' halos, and the east region with it.
set ping_halos {}
foreach key {ping0 ping1} {
    set box [$macro($key) getBBox]
    lappend ping_halos [list [expr {[$box yMin] - [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]]
}
set crossed 0
foreach span $ping_halos {
    lassign $span y0 y1
    if {[row_y $middle_row] < $y1 && [row_y [expr {$middle_row + $aon_corridor_rows}]] > $y0} {
        set crossed 1
    }
}
if {$crossed} {
    set middle_row [row_index [tcl::mathfunc::max {*}[lmap span $ping_halos {lindex $span 1}]] up]
    puts "Corridor moved north of the ping buffers' halos, to row $middle_row"
}
set corridor_lo [row_y $middle_row]
set corridor_hi [row_y [expr {$middle_row + $aon_corridor_rows}]]
set east_lo [row_y [expr {$middle_row - $aon_east_rows / 2}]]
set east_hi [row_y [expr {$middle_row + $aon_east_rows / 2 + $aon_corridor_rows}]]

# The west region keeps its frozen width, which must hold its cells at aon_density, counting scan flops and
# growth.
set aon_area 0.0
dict for {name region} [aon_members] {
    if {$region eq "aon_west"} {
        set aon_area [expr {$aon_area + [area_with_scan [$block findInst $name]]}]
    }
}
set channel_height [microns [expr {[row_y $top_row] - [row_y $bottom_row]}]]
set aon_west_need [expr {max($aon_west_min_width, $aon_area * (1.0 + $cell_growth) / ($aon_density * $channel_height))}]
if {$aon_west_need > $aon_west_frozen_width} {
    error [format "the always-on west cells need a region %.1f um wide, over the frozen %.2f um" \
        $aon_west_need $aon_west_frozen_width]
}
set aon_west_width $aon_west_frozen_width
puts [format "Always-on west: %.0f um2 of cells, which need %.1f um, in the frozen region %.2f um wide" \
    $aon_area $aon_west_need $aon_west_width]
set west_ux [expr {[dbu $core_lx] + [dbu [expr {round($aon_west_width / $site_width) * $site_width}]]}]
set east_lx [expr {[dbu $core_ux] - [dbu [expr {round($aon_east_width / $site_width) * $site_width}]]}]

set aon_boxes [dict create \
    aon_west [list [dbu $core_lx] [row_y $bottom_row] $west_ux [row_y $top_row]] \
    aon_corridor [list $west_ux $corridor_lo $east_lx $corridor_hi] \
    aon_east [list $east_lx $east_lo [dbu $core_ux] $east_hi]]
dict for {name box} $aon_boxes {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    $region setRegionType EXCLUSIVE
    puts [format "Region %s: %.2f %.2f %.2f %.2f" $name {*}[lmap value $box {microns $value}]]
}

# Rows of the two domains end apart
set apart [dbu $domain_gap]
set site_dbu [dbu $site_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    dict for {name area} $aon_boxes {
        lassign $area x0 y0 x1 y1
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && $x0 < [$box xMax] && $x1 > [$box xMin]} {
            lappend spans [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
        }
    }
    if {![llength $spans]} {
        continue
    }
    set pieces {}
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {$x0 > $x} {
            lappend pieces [list $x [expr {$x0 - $apart}]]
        }
        lappend pieces [list $x0 $x1]
        set x [expr {$x1 + $apart}]
    }
    if {$x < [$box xMax]} {
        lappend pieces [list $x [$box xMax]]
    }
    set name [$row getName]
    set orient [$row getOrient]
    set site [$row getSite]
    odb::dbRow_destroy $row
    foreach piece $pieces {
        lassign $piece x0 x1
        set sites [expr {($x1 - $x0) / $site_dbu}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$x0 $site $x0 [$box yMin] $orient HORIZONTAL $sites $site_dbu
        }
    }
}
assign_domains

# Pins
# Every signal pin takes the place frozen in the level's pins file (pins_file, flow/pins.tcl for the 4:1
# levels), so that a change of the netlist cannot move it and the block keeps its place in the chip. A level
# without a pins file yet has them placed from its netlist: west pins across the west region's mouth, image
# pins beside the east region.
if {[info exists frozen_pins]} {
    set frozen [dict create]
    foreach pin $frozen_pins {
        lassign $pin name layer x0 y0 x1 y1
        dict set frozen $name [list $layer $x0 $y0 $x1 $y1]
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] isSpecial]} {
            continue
        }
        set name [$bterm getName]
        if {![dict exists $frozen $name]} {
            error "port $name has no frozen place in flow/$pins_file"
        }
        lassign [dict get $frozen $name] layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        dict unset frozen $name
    }
    if {[dict size $frozen] > 0} {
        error "frozen pins without a port: [dict keys $frozen]"
    }
} else {
    proc ports_matching {patterns} {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]] && ![[$bterm getNet] isSpecial]} {
                    lappend names [$bterm getName]
                    break
                }
            }
        }
        return $names
    }
    set west_box [dict get $aon_boxes aon_west]
    set east_box [dict get $aon_boxes aon_east]
    set_io_pin_constraint -pin_names [ports_matching $west_pins] \
        -region left:[microns [lindex $west_box 1]]-[microns [lindex $west_box 3]]
    set_io_pin_constraint -pin_names [ports_matching $east_pins] \
        -region right:[microns [lindex $east_box 1]]-[microns [lindex $east_box 3]]
    place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance $pin_spacing_tracks -min_distance_in_tracks
    puts "Pins placed from the netlist: the level has no pins file yet"
}

write_db $out/floorplan.odb
write_def $out/floorplan.def
