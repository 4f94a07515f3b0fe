# Synthesis of sas_former at the slow corner, run by make with its settings in the environment
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Libraries, cells first so that they set the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# Cells left to the RTL and the layout steps. sg13g2_dfrbp_2 is barred as in the kit's own flow. The clock
# gate with a test enable is barred by its library alone, which leaves it to the clock gating below.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*
              sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}

# Registers keep their names, values and polarity, so that the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

# Bits of unpacked arrays are named over the whole array, as the RTL reader of the register-by-register
# comparison names them (past_grid[0] to past_grid[13] for past_grid [1:14]).
set rtl_options {}
foreach parameter $::env(SYNTH_PARAMS) {
    lappend rtl_options -parameter $parameter
}
read_rtl -arrays bits -top $::env(SYNTH_TOP) {*}$rtl_options {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The clock gates and clamps are placed by hand in the RTL, and a gate whose enable is constant would
# otherwise be dropped.
set_dont_touch [get_cells -hierarchical {*.u_cell *.gen_bit*.u_and}]

# Clock gating: every group of at least SYNTH_GATE_MIN_BITS registers that load under one enable on one clock
# gets a gate of the kit in place of its recirculation multiplexers, up to SYNTH_GATE_MAX_BITS behind one gate;
# the registers of SYNTH_GATE_EXCEPT keep their multiplexers. The gates' test enables are tied low here and
# are connected to the scan enable of their domain when the chains are stitched.
set gating [list -cells $::env(SYNTH_GATE_CELL) -min_bits $::env(SYNTH_GATE_MIN_BITS) -max_bits $::env(SYNTH_GATE_MAX_BITS)]
if {[llength $::env(SYNTH_GATE_EXCEPT)]} {
    lappend gating -except $::env(SYNTH_GATE_EXCEPT)
}
set_clock_gating {*}$gating

synthesize -stages $out/stages

report_results > $out/results.txt
write_register_record $out/registers.txt
report_cell_usage > $out/cell_usage.txt
write_netlist $out/$::env(SYNTH_TOP).v

# Cell count
set total 0
set buffers 0
set ties 0
foreach cell [get_cells *] {
    incr total
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        incr ties
    }
}
set count [open $out/cell_count.txt w]
puts $count "instances $total"
puts $count "buffers $buffers"
puts $count "ties $ties"
puts $count "without_buffers_ties [expr {$total - $buffers - $ties}]"
close $count
