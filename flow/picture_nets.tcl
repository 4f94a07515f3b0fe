# Groups of nets over an area of a layout stage, from its DEF, each group in a colour of its own with the cells
# that drive it, and a legend inside the picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock "Instances/Physical/Fill cell"} {
    gui::set_display_controls $control visible false
}
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# PICTURE_NETS holds up to four groups of net patterns. In the legend, a group whose patterns share one
# instance is listed under that instance's name.
set colours {green yellow cyan magenta}
set legend {}
foreach patterns $::env(PICTURE_NETS) group {1 2 4 3} {
    if {$patterns eq ""} {
        break
    }
    set count 0
    foreach net [$block getNets] {
        foreach pattern $patterns {
            if {[string match $pattern [$net getName]]} {
                gui::highlight_net [$net getName] $group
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
    if {$count == 0} {
        error "no net matches [join $patterns]"
    }

    set colour [lindex $colours $group]
    set parents [lsort -unique [lmap pattern $patterns {regsub {\.[^.]*$} $pattern ""}]]
    if {[llength $patterns] > 1 && [llength $parents] == 1 && [lindex $parents 0] ne [lindex $patterns 0]} {
        set parent [lindex $parents 0]
        lappend legend "$parent ($count)" $colour 0
        foreach pattern $patterns {
            lappend legend [string range $pattern [string length $parent.] end] $colour 1
        }
    } else {
        lappend legend "[join $patterns] ($count)" $colour 0
    }
}

# Legend in a box at the top right of the chosen area {x0 y0 x1 y1} (um), below the outlines that run
# along its top. The box is a region made in memory only, which the viewer fills as it fills the
# always-on regions, and nothing is written back. The viewer cannot measure text, so the box is sized
# from a generous estimate of the font's width.
set resolution $::env(PICTURE_RESOLUTION)
lassign $::env(PICTURE_AREA) x0 y0 x1 y1
set text_size 11
set line_height [expr {1.7 * $text_size * $resolution}]
set char_width [expr {0.85 * $text_size * $resolution}]
set indent [expr {2 * $char_width}]
set pad [expr {0.5 * $line_height}]
set width 0
foreach {text colour level} $legend {
    set width [expr {max($width, $level * $indent + [string length $text] * $char_width)}]
}
set box_x1 [expr {$x1 - 2.0}]
set box_y1 [expr {$y1 - 30.0}]
set box_x0 [expr {$box_x1 - $width - 2 * $pad}]
set box_y0 [expr {$box_y1 - [llength $legend] / 3 * $line_height - 2 * $pad}]
set dbu [$block getDbUnitsPerMicron]
set box [odb::dbRegion_create $block legend]
odb::dbBox_create $box [expr {round($box_x0 * $dbu)}] [expr {round($box_y0 * $dbu)}] \
    [expr {round($box_x1 * $dbu)}] [expr {round($box_y1 * $dbu)}]

set y [expr {$box_y1 - $pad - 0.5 * $line_height}]
foreach {text colour level} $legend {
    set x [expr {$box_x0 + $pad + $level * $indent}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size $text_size $text
    set y [expr {$y - $line_height}]
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution $resolution $::env(PICTURE_PNG)
