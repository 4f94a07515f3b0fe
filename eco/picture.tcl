# Nets of ECO 1 over the west end of the final floorplan

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] .. flow]]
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

# New nets with their spares in one colour, the registers' nets that they load in another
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
    lappend legend "[join $patterns] ($count)" [lindex $colours $group]
}

# Legend along the foot of the chosen area, {x0 y0 x1 y1} in um
set resolution $::env(PICTURE_RESOLUTION)
lassign $::env(PICTURE_AREA) x0 y0 x1 y1
set x [expr {$x0 + 5.0}]
foreach {text colour} $legend {
    add_label -position [list $x [expr {$y0 + 8.0}]] -anchor "left center" -color $colour -size 14 $text
    set x [expr {$x + ([string length $text] + 4) * 0.65 * 14 * $resolution}]
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution $resolution $::env(PICTURE_PNG)
