# One layout stage: names the checks that end the run, then runs the stage's script

# Messages that the stages pass:
# - STA-9719 and STA-1556: the stages after placement read the libraries of several corners and time a
#   scene for each mode and corner, which names its own libraries. Commands and end checks that name no
#   scene take the first, the functional mode at the slow corner.
# - DRT-9890: the detailed router names the technology LEF's density, current and preferred enclosure
#   rules, which no step of ours holds. Sign-off reads density and current itself.
# - LPN-0006: a timing view leaves out the exceptions that end inside the block, which here are the
#   crossings between tck and clk and touch no port.
# - STA-3192: the ECO stage connects new delay stages to nets of the extracted design. The timer estimates
#   those nets until they are routed and extracted again, before any figure is taken from them.
check_run -allow {STA-9719 STA-1556 DRT-9890 LPN-0006 STA-3192} $::env(PNR_CHECKS)

# Options of the router's own that the stage scripts add to OpenROAD's commands. No repair rebuilds cones
# of logic: rebuilt cones took in the isolation clamps of the scan inputs, which cut three chains, and in
# release 1.3 put switched logic into the always-on corridor. Repair on the routed database also keeps
# every cell where it stands and leaves the clock tree alone, because only the new and resized cells are
# legalized and only their nets are routed again. The metal-only ECO's detailed route cures an antenna by
# a jump to a higher layer and never by a diode, which would add a cell.
proc tool_options {command} {
    switch $command {
        repair_timing {
            return [list -skip_cell_moves -skip_remap]
        }
        repair_timing_placed {
            return [list -skip_remap]
        }
        detailed_route_metal {
            return [list -bridge_antennas]
        }
        default {
            return {}
        }
    }
}

# Longest routed length of a net in microns, which the global and detailed routers keep to as far as they
# can by routing the net first and making it give way last
proc keep_route_length {net length} {
    set_net_routing -max_length $length $net
}

source $::env(PNR_SCRIPT)
