# Floorplan picture of a layout stage from its DEF, or chosen nets over its floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Power grid, routing and filler left out
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock "Instances/Physical/Fill cell"} {
    gui::set_display_controls $control visible false
}

# PICTURE_NETS is a list of groups of net name patterns, one colour a group. The viewer's highlight colours
# are fixed by group number, and the legend repeats them by name.
set net_groups {}
if {[info exists ::env(PICTURE_NETS)]} {
    foreach patterns $::env(PICTURE_NETS) {
        if {[llength $patterns] > 0} {
            lappend net_groups $patterns
        }
    }
}
set colours {green yellow cyan magenta red dark_green dark_magenta blue}
set legend {}

# Always-on regions, each in a colour of its own. Their filler is drawn too, so that a region of few cells
# still shows.
if {[llength $net_groups] == 0} {
    set region_groups {3 1 2 6 4 7}
    set index 0
    foreach region [$block getRegions] {
        set group [lindex $region_groups [expr {$index % [llength $region_groups]}]]
        foreach inst [$region getRegionInsts] {
            gui::highlight_inst [$inst getName] $group
        }
        lappend legend [$region getName] [lindex $colours $group]
        incr index
    }
}

# Chosen nets and their drivers over the macro outlines and the regions in grey, without the other cells
set net_groups_max 7
if {[llength $net_groups] > $net_groups_max} {
    error "PICTURE_NETS has [llength $net_groups] groups, at most $net_groups_max can be told apart"
}
if {[llength $net_groups] > 0} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    lappend legend "always-on regions" gray

    set net_colours {1 2 4 3 0 6 7}
    set drawn {}
    set total 0
    foreach patterns $net_groups group [lrange $net_colours 0 [llength $net_groups]-1] {
        set count 0
        foreach net [$block getNets] {
            set name [$net getName]
            if {[dict exists $drawn $name]} {
                continue
            }
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    dict set drawn $name 1
                    gui::highlight_net $name $group
                    foreach iterm [$net getITerms] {
                        if {[$iterm isOutputSignal]} {
                            gui::highlight_inst [[$iterm getInst] getName] $group
                        }
                    }
                    incr count
                    break
                }
            }
        }
        puts "Nets [join $patterns]: $count"
        lappend legend "[join $patterns] ($count)" [lindex $colours $group]
        incr total $count
    }
    if {$total == 0} {
        error "no net matches PICTURE_NETS"
    }
}

# Legend below the core. Labels keep their size in pixels, so their width in um follows the resolution.
set resolution $::env(PICTURE_RESOLUTION)
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set margin [expr {0.025 * ($die_x1 - $die_x0)}]
set label_size 16
set x $die_x0
foreach {text colour} $legend {
    add_label -position [list $x [expr {$die_y0 - $margin}]] -anchor "left center" -color $colour \
        -size $label_size $text
    set x [expr {$x + ([string length $text] + 4) * 0.65 * $label_size * $resolution}]
}

set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - 2 * $margin}] \
    [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]]
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
