# Layout settings of sas_former, by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ping_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$bank_master.lef $sram_dir/lef/$ping_master.lef]
# The kit's own SRAM views, because the platform's copy of the bank's Liberty gives A_DOUT a load limit of
# 6.4e-14 pF.
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib \
    $sram_dir/lib/${ping_master}_slow_1p08V_125C.lib]
set typical_libs [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${bank_master}_typ_1p20V_25C.lib \
    $sram_dir/lib/${ping_master}_typ_1p20V_25C.lib]
set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib \
    $sram_dir/lib/${ping_master}_fast_1p32V_m55C.lib]
set site CoreSite
set row_height 3.78
set site_width 0.48
set threads 8
if {[info exists ::env(THREADS)]} {
    set threads [expr {min($::env(THREADS), $threads)}]
}

# Floorplan
set top sas_former
set utilization 0.52
set aspect_ratio 4.0
# Area that the clock tree and the repairs after placement add to the cells (15 to 20% on this kit).
set cell_growth 0.15
# The outline fixed at RTL freeze, {width height} of the core in um, replaces the derived one. The routed
# design of the frozen RTL had 725,370 um2 of cells without fill and 1,393,352 um2 of macros, so a core of
# 2,118,722 / 0.52 = 4,074,465 um2 in a 4:1 strip, rounded to whole sites and rows (8,411 x 267).
set core_size {4037.28 1009.26}
set core_margin_x [expr {10 * $site_width}]
set core_margin_y $row_height
set macro_halo 40.0
set macro_gap_min 20.0
# Row pieces narrower than the TopMetal1 mesh pitch may meet no strap of their net.
set row_min_width 120.0
set bank_row_north {0 1 ping0 2 3}
set bank_row_south {4 5 ping1 6 7}

# Always-on regions
# The always-on units are the elements of PD_AON in the power intent.
set upf [open [file join [file dirname [file normalize [info script]]] .. constraints sas_former.upf]]
regexp {create_power_domain PD_AON -elements \{([^\}]*)\}} [read $upf] -> aon_units
close $upf
set aon_units [list {*}$aon_units]
set aon_east_units {u_iso_east_in u_iso_east_out}
set output_clamp_units {u_iso_west_out u_iso_east_out}
set clamp_data_pin A
set aon_density 0.5
set aon_west_min_width 100.0
# The west region keeps the width that RTL 2's always-on cells gave it (x = 4.80 to 162.24 um in the 4:1
# outline at 115 MHz, set again by level below), because the regions, the grid and the trunk's start are
# frozen with the outline. RTL 3's always-on cells need less, and the floorplan stops if they ever need more.
set aon_west_frozen_width 157.44
set aon_east_width 40.0
set aon_east_rows 24
set aon_corridor_rows 2
# Rows of the two domains stay this far apart, so that their rails never touch.
set domain_gap [expr {4 * $site_width}]

# Pins
# West pins stand across the channel's mouth, image pins beside the east clamps. Their places were frozen
# with the RTL and are kept in flow/pins.tcl, which the level may replace with a file of its own (pins_file,
# read at the end). A level without one yet ("") has its pins placed from its netlist, at least
# pin_spacing_tracks tracks apart.
set west_pins {clk rst_n echo_* cfg_* tap_* test_mode scan_en scan_in* scan_out*}
set east_pins {image_*}
set pin_layer Metal3
set pin_spacing_tracks 3
set pins_file pins.tcl

# Scan
# The TAP's registers set the test modes, so u_tap stays off the chains. Its clk-side synchronizers and
# start detector stay off too, because they carry mbist_select into the power control and are reset by
# tap_trst_n alone, which test_mode does not replace with rst_n as it does every other reset.
set scan_exclude {u_tap}
set scan_pairs {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_chain_count 24
set scan_chain_length_max 500
# Flops are ordered up and down columns of this width, west to east, and each chain takes a run of them.
# Columns of 20 to 30 um gave the shortest links on the first placement, about 103 mm over the switched
# chains against 116 mm at 40 um and 170 mm at 80 um.
set scan_column_width 25.0
# Gate whose output is ctl_clk. Every other scanned flop traces back to the clk port.
set scan_ctl_clock_gate u_clock_reset.u_ctl_gate.u_cell
# First stages of the two-flop synchronizers, which must never end a chain
set scan_sync_first_stage {*_sync.stage1_q*}
# Switched chains enter and leave through clamps of the west input and output groups.
set scan_input_clamp_unit u_iso_west_in
set scan_output_clamp_unit u_iso_west_out
set scan_clamp_master sg13g2_and2_1
set scan_clamp_enable_pin B
set scan_test_mode_buffer sg13g2_buf_4
# Clock gates that synthesis infers, told from those that the RTL places by their name, and their test enable
set inferred_gate_master sg13g2_slgcp_1
set instantiated_gate_pattern {*.u_cell}
set gate_test_enable_pin SCE
set tie_low_cell sg13g2_tielo
set tie_high_cell sg13g2_tiehi
set tie_buffer_pattern sg13g2_buf_*
set tie_inverter_pattern sg13g2_inv_*
# The RTL's root, control and bank read gates keep test_mode as test enable. Every other gate, inferred or
# placed, takes its domain's scan enable, so that capture runs through its functional enable.
set test_mode_gates {u_clock_reset.u_ctl_gate.u_cell u_clock_reset.u_sw_gate.u_cell gen_bank*.u_bank.u_read_gate.u_cell}

# Power grid
# The first placement drew 116 mW from VDD_SW at the typical corner with every data net toggling once in
# five cycles (76 mW of it in the SRAMs, which draw it on every clock), and 4.5 mW from VDD. That is 97 mA
# on VDD_SW and VSS, against a drop of 1.6% of 1.2 V, 19.2 mV, per rail.
# VDD_SW enters only at 2/6 and 4/6 of the width, so a third of its current runs up to 1.3 mm east on
# Metal5 (0.103 ohm/sq). With W of strap width across the core that drops I R / 2 = 32 mA x 0.103 x 1300 /
# W / 2, 7 mV for W = 300 um: 2.6 um straps in four of every eight rail gaps of the channel give 200 um, and
# 4 um straps every 15.12 um over the SRAM rows, where Metal5 carries no signals, give 100 um.
# Each VDD_SW tap carries 24 mA down about 500 um of its 30 um TopMetal1 strap (0.021 ohm/sq): 4 mV.
# VSS has six taps and half the run, so one gap in eight does. flow/ir_estimate.tcl measured 12.3 mV on
# VDD_SW, 10.4 mV on VSS and 3.4 mV on VDD, away from the switched clock gate, which drives the whole clock
# net until the tree is built.
set aon_supply VDD
set switched_supply VDD_SW
set ground VSS
set rail_width 0.44
set m5_width 2.6
set macro_m5_width 4.0
set macro_m5_pitch 15.12
set tm1_width 4.0
set tm1_tap_width 30.0
set tm1_aon_tap_width 10.0
set tm1_tap_length 10.0
set tm1_mesh_factor 6
set mesh_margin 30.0
set ir_activity 0.2

# Placement and routing layers
set signal_layer_min Metal2
set signal_layer_max Metal5
set place_density 0.60
# Registers that drive every bank stand at the centre of the pins they reach through global placement
# (flow/hub_registers.tcl), where the level asks for it.
set hub_at_centre 0
# Cut resistance in ohms, as the technology LEF gives it (flow/rc.tcl)
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp
              sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}

# Spare cells (doc/specification.rst, "Spare cells")
# A spare is marked by its name, which every query of the flow and its reports leaves out. The west
# region's clusters carry eight AND gates, for twice the count that ECO 1 takes there.
set spare_prefix spare_
set spare_cluster {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 2 sg13g2_or2_1 2 sg13g2_inv_1 2
                   sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1}
set spare_west_cluster {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 8 sg13g2_or2_1 2 sg13g2_inv_1 2
                        sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1}
set spare_flop sg13g2_sdfrbpq_1
set spare_flopless_areas {aon_corridor aon_east}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_aon_clusters {aon_west 8 aon_corridor 3 aon_east 2}
set spare_switched_clusters 29
set spare_min_clusters 2
set spare_west_unit u_cfg_regs
# Spots: bins of this size, of which the densest share is passed over, and this far from every
# designed position of the clock and scan_en distribution
set spare_bin 25.0
set spare_dense_share 0.85
set spare_keep 30.0
set spare_row_margin 4
set spare_run_width 30.0

# Timing
set ocv_derate 0.05
# The setup slack that the repairs after the tree aim for (setup_target) is set by level, at the end.
set modes {func shift capture mbist}
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
# Repairs time the slow and fast corners. The final stage adds the typical one, at which sign-off judges
# clock slew.
set repair_corners {slow fast}
set signoff_corners {slow typical fast}
# The kit's extraction rules are nominal. Its other rule sets spread capacitance by about 12% either way, which
# the slow and fast parasitics take.
set corner_capacitance {slow 1.12 typical 1.0 fast 0.88}

# Port buffers
set port_buffer_master sg13g2_buf_1
set port_buffer_pattern sg13g2_buf_*

# Clock tree
# The kit's Liberty allows a fanout of 8, clock nets included.
set cts_cluster_size 8
set clock_ports {clk tap_tck}
set clock_root_buffer sg13g2_buf_4

# Clock and scan enable distribution (doc/specification.rst, "Clock distribution")
# The core is cut into tiles, four along the strip and two across it, each with a tap at its centre.
set tile_columns 4
set tile_rows 2
# The RTL's two root gates in the always-on west region
set clock_switched_gate u_clock_reset.u_sw_gate.u_cell
set clock_control_gate u_clock_reset.u_ctl_gate.u_cell
set clock_gate_output_pin GCLK
# Trunk and H-tree: the kit's strongest buffer at most this far apart, on the upper signal layers with
# twice the width and spacing of a signal wire.
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_pitch 2000.0
set clock_trunk_layers {Metal4 Metal5}
set clock_trunk_rule clock_trunk
set clock_trunk_rule_factor 2
# Always-on lines and tile balance: delay stages of this buffer, each about this much at slow and at fast
# with the derates, for the count of stages that a latency difference needs
set clock_aon_delay_cell sg13g2_buf_2
set clock_delay_stages {0.12 0.05}
set clock_delay_stage [lindex $clock_delay_stages 0]
# A tile's balance stages drive its tap and the gates that hang beside the tap on its input net, which can
# reach a collar gate 460 um away, so they are of a stronger buffer than the lines' stages.
set clock_tile_stage_cell sg13g2_buf_4
# The always-on trunk's buffers stand this far inside the west region's east edge, and its turn this far
# short of the strip's centre, on the corridor.
set clock_aon_trunk_inset 20.0
# A gate drives its flops directly where their clock pins and its output lie within this span (half the
# perimeter of their bounding box). A wider group whose slew at slow exceeds gate_slew_limit gets one
# buffer, sized by its load.
set gate_cluster_diameter 35.0
set gate_slew_limit 0.20
# Registers of one gate further apart than this are split into groups, each with a buffer of its own
set gate_group_span 200.0
# Leaf trees: a buffer of each size drives up to this load in pF, pins and wire, the wire at this much a um
# of the group's half perimeter. The first build takes a gate's delay to its registers as its own delay
# and a level for each buffer below it. Each build is then measured and built again with the levels that
# the gates ask for, until none asks another or leaf_passes builds have been measured.
set leaf_buffer_loads {sg13g2_buf_4 0.060 sg13g2_buf_8 0.150 sg13g2_buf_16 0.250}
set leaf_wire_load 0.00024
# A group of nothing but buffers' and clock gates' inputs takes its buffer from leaf_inner_buffer_loads.
# Sign-off bounds the slew at the registers' clock pins, 150 ps at typical, which the sizes above keep; at a
# buffer's or a gate's input only Liberty's limit binds, and a buffer's internal energy moves by 5% at most for
# input edges from 0.02 to 0.33 ns (typical Liberty, sg13g2_buf_4). At slow each size then gives an edge of
# 0.17 to 0.21 ns at its limit, against 0.12 to 0.13 ns at the registers' limits. Sized as for registers,
# the 3:1 tap trees' 99 buffers above their leaf level took 1.02 mW of internal power (layout of commit
# 1fe714a, runs/mend-01.rst).
set leaf_inner_masters {sg13g2_buf_* sg13g2_slgcp_1 sg13g2_lgcp_1}
set leaf_inner_buffer_loads {sg13g2_buf_4 0.100 sg13g2_buf_8 0.250 sg13g2_buf_16 0.400}
# Lowest level of a leaf tree whose buffers take leaf_inner_buffer_loads (none: no level). A level so sized
# slows every register below it, while a gate's subtree so sized only asks its gate in higher, so a level
# sets the lowest that its clock network goal asks for (trials in runs/mend-02.rst).
set leaf_inner_level none
# Trees (tiles by name) whose lowest such level differs from leaf_inner_level. A tile whose registers see
# the clock well before the latest tile's takes delay stages ahead of its tap, so that its trees can be sized
# lower at no cost in latency.
set leaf_inner_levels {}
set clock_gate_delay 0.25
set clock_level_delay 0.15
set leaf_passes 4
# Level of the SRAMs' BIST clock pins in their tile's tree (flow/tree.tcl). At level 1 the 3:1 level still
# took 462 delay cells, 148 of them at BIST inputs, and at level 2 372 in all. Each macro's BIST clock pins
# hang from a buffer of macro_bist_clock_buffer at that level (none where it is empty).
set macro_bist_clock_pins {A_BIST_CLK B_BIST_CLK}
set macro_bist_clock_level 2
set macro_bist_clock_buffer sg13g2_buf_2
# Buffer of each SRAM's own clock pins, one level up (none where it is empty)
set macro_clock_buffer ""
# A gate moves to the level that its measured delay asks for only where that brings its registers this
# much closer to the others (ns).
set leaf_level_gain 0.03
# scan_en: always-on tree in the west region, switched trunk behind the west input clamp with a tap per
# tile, and a local tree under each tap, of this cell, at most cts_cluster_size loads a net.
set scan_enable_clamp u_iso_west_in.scan_iso_en
set scan_enable_trunk_cell sg13g2_buf_16
set scan_enable_cell sg13g2_buf_4
# Hold repair: the kit's delay cells, freed for hold repair alone, and the hold margin of each corner against
# sign-off's extraction (doc/specification.rst, "Clock distribution")
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_margins {slow 0.010 typical 0.010 fast 0.015}
# Setup slack that the repairs aim for above the level's setup target (setup_floor), which the ECO stage must
# reach. On the 125 MHz layout of commit 1fe714a sign-off read the worst path, echo_tvalid to
# u_echo_rx.ready_q, 0.026 ns below the layout's own timing.
set setup_margin 0.03

# Routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_margin 20

# ECO
# Rounds of repair on the routed database, each routed and extracted again, until setup meets setup_target
# and hold its corner's margin in every scene, or the rounds run out with setup at least setup_floor. Hold
# repair keeps setup at the target. Power recovery then spends the slack of every path down to setup_target,
# and more rounds mend what it left unmet.
set eco_rounds 4
set power_recovery_percent 100
set power_recovery_margin 0.03
# Buffers, inverters and clamps on the test_mode and scan_en nets, which power recovery leaves alone
set constant_cone_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_and2_*}

# Final
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read path (doc/specification.rst, "Read registers")
# Each bank's read registers in rows beside its SRAM's A_DOUT pins, in the SRAM's tile (flow/read_path.tcl)
set read_path_at_macro 1
set read_path_macros {gen_bank*.u_bank.u_sram.u_macro}
set read_path_data_pins {A_DOUT*}
set read_path_clock_pin A_CLK
set read_path_row_fill 0.6
set read_path_through {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
# Delay stages ahead of a read gate, where its SRAM's clock pin would otherwise come after the earliest of
# its read registers at slow or at fast (flow/eco.tcl). They make those registers a class of their own in
# the clock report.
set read_clock_order 1
set read_clock_prefix clk_read

# Clock routes and load margin
# Routed length of the trunk and H-tree nets, at most this factor times the half perimeter of their pins
# (0 leaves them to the router), and the share of each load limit that the repairs on global routes keep free
set clock_route_bound 1.06
set clock_bounded_nets {clk_trunk_* clk_htree_* clk_aon_trunk_*}
set design_cap_margin 10

# Levels
# The 115 MHz part (sas_former), its 125 MHz grade (sas_former_125mhz) and the 115 MHz part in a 3:1 outline
# (sas_former_3to1) share every setting above. Their periods and the settings derived from them come from the
# constraints (constraints/grade_*.sdc); here each level sets the setup slack that the repairs after the tree
# aim for, which is also the floor that hold repair keeps setup at: the specification's setup target of the
# level and setup_margin. The 3:1 level also sets what its outline changes. The Makefile names the level in
# SAS_LEVEL.
if {![info exists ::env(SAS_LEVEL)]} {
    error "SAS_LEVEL is not set; it names the level, sas_former, sas_former_125mhz or sas_former_3to1"
}
set level $::env(SAS_LEVEL)
switch -- $level {
    sas_former {
        set setup_floor 0.50
        set setup_target [expr {$setup_floor + $setup_margin}]
    }
    sas_former_125mhz {
        set setup_floor 0.25
        set setup_target [expr {$setup_floor + $setup_margin}]
        # West region of release 2.0's grade, x = 4.80 to 162.72 um
        set aon_west_frozen_width 157.92
        # For the clock network goal, the leaf trees of the tiles whose registers see the clock before the
        # latest tile's take the larger loads: 0n and 3n at their top level, and 0s and 3s from level 2 up.
        # Sized as for registers, these four tiles came 0.12 to 0.27 ns early and took delay stages; tiles 1
        # and 2, which set the latency, keep their trees so sized (trials in runs/mend-02.rst).
        set leaf_inner_level none
        set leaf_inner_levels {0n 3 0s 2 3n 3 3s 2}
    }
    sas_former_3to1 {
        set setup_floor 0.50
        set setup_target [expr {$setup_floor + $setup_margin}]
        # Outline (doc/specification.rst, "The 3:1 outline"): the chip's slot of at most 3,515 x 1,172 um. The
        # base's routed layout had 2,091,526 um2 of cells and macros; 7,280 sites by 307 rows hold them at
        # 51.6%, the middle of the 51% to 52% that the routed layout must end in.
        set aspect_ratio 3.0
        set core_size {3494.40 1160.46}
        # Four macros a row: 4 x 784.48 + 702.83 um no longer fits the core's width, so the ping buffers stand
        # in the channel, ping_clearance from the bank rows' pin edges, centred on the west node of the
        # H-tree (ping_centre of the core's width), where no branch, tap or trunk crosses them. "facing" puts
        # ping0 R0 and ping1 MX with their pins towards each other across the ping store; "back_to_back" puts
        # them on the channel's centre line with their pins towards the banks.
        set bank_row_north {0 1 2 3}
        set bank_row_south {4 5 6 7}
        set ping_arrangement facing
        set ping_clearance 175.0
        set ping_centre 0.25
        # A register that drives all eight banks is within about 1.8 mm of every bank pin only at the centre of
        # their pins, and global placement left them up to 2.37 mm away.
        set hub_at_centre 1
        # Pins placed from this level's netlist by its first floorplan and frozen there (flow/freeze_pins.py)
        set pins_file pins_3to1.tcl
        # West region of release 2.1's layout, x = 4.80 to 127.68 um
        set aon_west_frozen_width 122.88
        # The leaf trees take the larger loads from level 2 up, for the clock network goal. The SRAMs' own clock
        # pins hang behind buffers of their own, which gives the write data into A_DIN more hold and leaves hold
        # repair room for the BIST clock buffers (trials in runs/mend-02.rst). A_DIN has 0.7 ns of setup slack
        # here, and 0.3 ns in the 125 MHz grade, which keeps the pins with their registers.
        set leaf_inner_level 2
        set macro_clock_buffer sg13g2_buf_4
    }
    default {
        error "level $level is neither sas_former, sas_former_125mhz nor sas_former_3to1"
    }
}
if {$pins_file ne ""} {
    source [file join [file dirname [file normalize [info script]]] $pins_file]
}
