Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked concrete cases through it. A second reading of the plan against the
requirements added cases D1 to D5. Every case below held for the plan and was
fixed in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - ``tap_tdo`` launched on the falling edge of ``tck`` (25 ns) and sampled
       at the next rising edge must arrive by 50 - 25 - 1.5 = 23.5 ns, before
       its own launch. Slack is about -2 ns in every mode.
     - high
     - ``tap_tdo`` and ``tap_tdo_en`` launch on the rising edge. The sampled
       value is unchanged, and the interface specification states the
       departure from IEEE 1149.1.
     - bench run ``test=tap`` (TDO sampled at rising edges); ``tap_tdo`` slack
       at sign-off in every mode
   * - R2
     - After power-up the banks read X. The first update writes X + wb = X and
       the image transform spreads X over every pixel. A reset mid-frame leaves
       partial sums in the next image.
     - high
     - ``frame_ctrl`` writes zero to all 512 words of all eight banks after
       every release of the switched reset and clears the forwarding valid
       bits. Scatter waits for the clear.
     - bench runs ``test=resets`` and ``test=switched`` (resets mid-frame, then
       a clean frame); power-cycle simulation on the final netlist
   * - R3
     - The isolation register is scanned, so in shift it takes its neighbour's
       bit and clamps every switched chain's ``scan_out`` whenever that bit is
       1. A 0011 flush fails on every switched chain.
     - high
     - The clamp enable is the isolation state and not ``test_mode``, so the
       clamps are open in test mode.
     - scan shift simulation of every chain on the final netlist
   * - R4
     - At three lanes a row of four taps spans two parities and a bank must
       read and write in one cycle. At two lanes, splitting rows by column
       collides when ``fx`` steps by an odd amount.
     - medium
     - ``LANES`` is 2 or 4. At two lanes a row is split by bank pair and the
       parity alternates every cycle. The block is built with two lanes.
     - assertions in ``grid_bank`` and ``gridder`` (no read in a write slot,
       no lost update) in every bench run; the image compared with the model
       with odd steps (``test=stalls``, case ``overlap``); the four-lane build
       through the same bench (``make bench-lanes4``); the gridder unit bench
       at both lane counts
   * - R5
     - Isolation or a switched reset mid-stream breaks both streams. The
       interrupted ping is stored short or misframes every later header, and
       dropping ``image_tvalid`` while ``image_tready`` is low breaks
       AXI4-Stream and truncates the image.
     - medium
     - ``echo_rx`` drops the rest of an interrupted ping up to its
       ``echo_tlast``. Isolation waits until no output pass runs and the image
       port holds no beat, with a pending status bit.
     - bench runs ``test=isolation`` and ``test=switched``
   * - R6
     - MBIST cannot start from the TAP alone, because after ``rst_n`` the
       switched domain is isolated and in reset, so the sequencer never runs.
     - medium
     - The ``MBIST`` instruction releases isolation and the input hold, and
       releases ``mbist`` alone. ``VDD_SW`` must be on.
     - bench run ``test=mbist``; MBIST on the final netlist, once with a faulty
       macro model
   * - R7
     - The west always-on region at 200 x 622 um would hold about 4,165 cells
       at 79% density against 52% for the block.
     - medium
     - The region is sized for its cells at 50% density. The always-on logic
       came to about 2,100 cells, so it is about 160 um wide.
     - region density by the floorplan check (51% after routing,
       ``runs/route-01.rst``)
   * - R8
     - The VDD taps over the west region land on ``u_bank[0]`` and
       ``u_bank[4]``, which are on VDD_SW, so the straps cannot stay in their
       own regions.
     - medium
     - The VDD TopMetal1 straps cross those two banks without vias, the one
       stated exception.
     - sign-off grid, ir and lvs on both rails; the floorplan check
   * - R9
     - The ir check takes the workload's average power, in which scatter is
       idle about half the time, so 1.6% there is about 2.9% at 1.25 times
       full-rate gridding.
     - high
     - The power window is one steady-state scatter interval of the workload,
       bounded by ``FIGURE scatter_start_ns`` and ``scatter_end_ns``.
     - sign-off power and ir with that window
   * - R10
     - The locked ``cells = 62000`` is twice the requirement, so a netlist 50%
       over the plan passes the size check.
     - high
     - No change to the limit, which is a ceiling. The count against the
       planned 31,000 is reported at every synthesis, and ``LANES`` is set to
       come nearest it.
     - the cell count in the README's targets table
   * - D1
     - Four lanes. A frame's last footprint has its origin at (20, 20), so
       bank 0 keeps word 181 with sum S and valid set. The image transform and
       the grid clear write that word through other paths. The next frame's
       first footprint at (20, 22) reads word 181 first, the match replaces
       the zero with S, and S plus the new tap is written.
     - high
     - The forwarding valid bits are cleared whenever another unit writes the
       banks: before the image transform and after every grid clear.
     - bench run ``test=two_frames``, at four lanes (``make bench-lanes4``),
       where the forwarding path is built
   * - D2
     - The output pass has sent 1,000 pixels and ``image_tready`` is held low.
       A switched reset drops ``image_tvalid`` before the beat is taken, and
       the classifier is left with a cut image and no ``image_tlast``.
     - high
     - A switched reset request is pending, like isolation, until the output
       pass has ended and the image port is empty, with ``RST_PENDING`` in
       ``STATUS``. ``rst_n`` stays immediate.
     - bench run ``test=switched`` (reset pending while ``image_tready`` is
       held low)
   * - D3
     - The TAP's MBIST instruction runs March C- while the functional logic is
       live. Echo beats are still taken and their writes lost, and a frame
       made from overwritten memory is sent as valid.
     - high
     - While ``MBIST`` is the instruction the switched functional logic is held
       in reset (after any leaving image) and the echo port is closed. Leaving
       it releases the reset and clears the grid.
     - bench run ``test=mbist`` (MBIST loaded mid-frame, then a clean frame)
   * - D4
     - With ``VDD_SW`` off, always-on nets into the switched region stay at
       1.2 V. An antenna diode to the cell's own supply, which is VDD_SW there,
       is forward biased and feeds the dead rail. No check of the flow sees it.
     - medium
     - Every signal entering the switched domain, its clock included, passes
       an always-on AND clamp that holds it at 0 while ``PWR_CTRL.HOLD`` is in
       effect. Test mode overrides the hold.
     - power-cycle simulation on the final netlist; bench run
       ``test=isolation`` (hold and release order)
   * - D5
     - ``rst_n`` mid-ping clears ``echo_rx``. After release sample 101 is taken
       as the header, and ``echo_tlast`` comes 155 beats later, so either every
       later ping is misaligned or a ping with a false angle enters the frame.
     - medium
     - The beat after every ``echo_tlast`` and after every reset is a header,
       and a ping whose ``echo_tlast`` is not on beat 257 is discarded and
       counted.
     - bench run ``test=framing``

Release 1.1
-----------

The plan for clock gating throughout and the new hold repair was read against
the requirements in the same way. Each case below was fixed before the layout
of release 1.1, and each has the check or run that covers it in that release.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R11
     - Inferred gates with their test enable on ``test_mode`` clock every flop
       in capture too. A 32-bit register loaded under its valid then captures
       D whatever the valid is, so a stuck-at fault on the valid or its cone
       no longer changes the captured word. In release 1.0 the recirculation
       multiplexer made such a fault visible.
     - medium
     - The inferred gates take their domain's ``scan_en`` as test enable, and
       the ten placed gates keep ``test_mode``.
     - ``flow/check_floorplan.py`` on the placed and final DEF (every inferred
       gate's SCE traced to its domain's scan enable), seen to fail on the
       cases ``gate_enable_tied_low`` and ``gate_enable_on_test_mode``; scan
       flush of every chain on the final netlist
   * - R12
     - With the delay cells allowed for the whole flow, the resizer takes
       ``sg13g2_dlygate4sd*`` for buffers, so design repair or setup repair
       can rebuffer a setup-critical net with a cell made to add delay.
     - medium
     - The delay cells stay dont-use everywhere and are freed only around each
       hold repair. A buffer that hold repair sizes into a delay cell takes a
       hold name, and the floorplan check fails on a delay cell with any other
       name.
     - ``flow/check_floorplan.py`` on the final DEF, seen to fail on the case
       ``delay_cell_outside_hold_repair``; setup slack by mode at sign-off
   * - R13
     - A minimum group width from area alone is 2 (30.8 um2 for the gate
       against 2 x 18.1 um2 of multiplexers), while the gate's clock pin
       switches every cycle. On groups that are enabled in almost every cycle
       small gates add power.
     - low
     - The width is derived from area and from the enables' duty in the
       scatter window, starting at four flops. A group that is almost always
       enabled may stay ungated with that figure as its reason.
     - the clock gating section of the specification with
       ``doc/gating_power.rst`` and the per-unit table; sign-off power in the
       scatter window before and after (``runs/gating-01.rst``)
   * - R14
     - A hold margin rule stated on parasitics is risky only on the capture
       clock. A macro pin whose data path estimates at 0.30 ns and extracts at
       0.25 ns at fast keeps no margin and ends at -0.05 ns.
     - low
     - A margin is kept at an endpoint where an earlier run's extracted hold
       slack fell below the slack that its last hold repair saw, and equals
       that difference. Release 1.4 replaces these per-pin margins with one
       margin per corner and hold repair in rounds (R27).
     - hold slack at fast in every mode at sign-off; ``runs/gating-01.rst``
   * - R15
     - Less cell area in the frozen outline cannot stay at 52%. Removing the
       multiplexers frees about 44,400 um2 and the gates put back 4,700 to
       9,400 um2, so utilization falls to about 51%, and a check that holds
       the placed design to 52% would fail, which no added logic may mend.
     - low
     - 52% set the outline at RTL freeze. The floorplan check holds the die
       and core to the frozen sizes and reports utilization as a result.
     - ``flow/check_floorplan.py`` in CI (seen to fail on the case
       ``die_one_site_wider``); utilization in the README's targets table

Release 1.2
-----------

The plan for test-mode sign-off was read against the requirements in the same
way before the constraints of capture were written. Each case below has the
check or run that covers it in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R16
     - The ``scan_en`` paths had never been hold-repaired, because
       ``scan_en`` was a constant in every mode. With a minimum input delay of
       0 ns from the mean clock arrival, a select pin on a flop clocked 0.2 ns
       after the mean needs about 0.4 ns of ``scan_en`` delay plus its hold
       time. A good chip would then take SI at the capture pulse or D at the
       last shift.
     - medium
     - Capture times ``scan_en`` as an input of the tester, and capture is
       one of the modes of the hold repair in the tree, route and ECO stages.
     - hold at fast in capture on all 6,048 select pins and test enables at
       sign-off; worst ``scan_en`` paths in ``runs/test-01.rst``
   * - R17
     - The bank read-register gates take ``test_mode``, so in capture the
       bank read data, the ping buffers' read data and the ping collars'
       compare registers load from macro outputs that hold what the last
       shift cycle's accesses left. A reference from deposited state or from
       the RTL disagrees on these bits for a correct netlist.
     - medium
     - Registers whose data input reaches a macro output within one cycle
       are found from the netlist, masked in the comparison, counted, and
       listed in the integration notes for test generation with the macros
       as black boxes.
     - the capture simulation's list of masked registers (``make
       verify-capture``); the table in the integration notes
   * - R18
     - One load and one capture pulse do not show a misplaced test enable. A
       gate whose SCE is on ``test_mode`` passes shift, equivalence and the
       netlist testbench, and shows in capture only when its functional
       enable is 0.
     - medium
     - The capture simulation runs 20 loads, chosen so that every inferred
       gate captures with its enable at 0 and at 1, and reports the count per
       gate.
     - the broken copy ``gate_on_test_mode`` (``clockgate$_21`` with its SCE
       on ``test_mode``), which the capture simulation fails
   * - R19
     - With ``test_mode`` high, ``rst_n`` reaches all 5,825 reset pins past
       its synchronizers, so a synchronized-reset crossing entry that covers
       capture fails the crossing check there.
     - low
     - The reset-bypass entry covers shift and capture with its reason, and
       the synchronized-reset entry is held to func and mbist.
     - sign-off crossings in every mode
   * - R20
     - In capture, ``ctl_clk`` and ``cfg_aclk`` match only the limits' last
       clock entry, so a capture SDC that kept func's edges {1 2 5} could
       pass if that entry set no period.
     - low
     - The entry for every other clock of shift and capture holds it to
       50 ns, and ``constraints/clocks.sdc`` gives ``ctl_clk`` every ``clk``
       pulse in both test modes.
     - sign-off sdc in capture

Release 1.3
-----------

The plan for the designed clock distribution was read in the same way before
its first layout. Each case below has the check or run that covers it in
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R21
     - A ``scan_en`` trunk of one shape with a tap per tile puts the west
       tiles' taps, in the switched channel, on VDD_SW cells, and the
       always-on west region lies inside those tiles. With VDD_SW off, the
       select pins of the always-on flops and the test enables of the
       ``cfg_regs`` gates would go unknown at the next edge, the scanned
       isolation register with them.
     - high
     - ``scan_en`` is built in two parts split by domain: an always-on tree of
       VDD cells in the west region drives every always-on load, and the
       switched trunk starts behind the west input clamp. Every tile query
       selects by domain as well as by box.
     - ``flow/check_floorplan.py`` in CI on the placed and tree DEFs (seen to
       fail on ``scan_en_buffer_out_of_aon``,
       ``scan_en_buffer_out_of_aon_placed`` and
       ``control_clock_gate_switched``); the power-cycle simulation on the
       final netlist (``make verify``)
   * - R22
     - An always-on branch balanced to the latency at the taps ends about
       0.86 ns ahead of the switched registers. Switched-to-always-on paths
       then lose that much setup at slow, always-on-to-switched paths need
       hold delay on every bit at fast, and the ``scan_`` ports, with port
       registers in both domains, exceed the 0.5 ns port skew.
     - medium
     - The always-on registers and the ``cfg_aclk`` feed hang from delay
       lines sized to the mean at the switched registers, and the tiles are
       balanced against each other.
     - latency by domain and tile at slow and fast in every mode
       (``make clock-report``, ``runs/clock-01.rst``); sign-off port skew and
       hold
   * - R23
     - A 1.6 ns latency target counted the trunk and three cluster levels but
       not the ``clk`` input, the root gate, the tap or the drive-1 inferred
       gate.
     - low
     - The target was set at 1.8 ns from every stage, and the specification
       derives the figure stage by stage. The derivation gives about 2.1 ns
       and the layout measures more (``runs/clock-01.rst``), so the target is
       listed in ``signoff/pending``.
     - the clock report and sign-off's ``clock_latency_ns`` on the final
       layout

Release 1.4
-----------

The review of the plan for balancing the leaves and for a hold repair that
converges in its own layout raised the cases below before the first layout of
release 1.4. Each has the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R24
     - The balance targets can all be met while skew is not. Registers at
       either edge of their tile's spread in two tiles whose means differ
       still differ by the sum, and the always-on and switched trees part at
       the ``clk`` port, so 5% derates on about 2.4 ns of unshared clock path
       add about 0.24 ns to every always-on to switched pair before any
       imbalance.
     - medium
     - The specification derives a skew budget by path class (within a tile,
       across the H-tree, always-on to switched) from the derate floor, and
       holds the tile means to 0.10 ns where a tile may be 0.35 ns wide. The
       always-on side gets a trunk of the same buffer and wire as the
       switched trunk, so that it follows the switched side at slow and at
       fast. The always-on window is measured at the registers that exchange
       data across the domains.
     - sign-off clock skew; the clock report's path skew by class with and
       without derate at slow and fast (``runs/clock-02.rst``)
   * - R25
     - The worst functional path of release 1.3 ran from ``scan_in[20]`` into
       a flop's scan data pin, which the kit's Liberty times with no
       condition on ``scan_en``, so no balance of the leaves could move it.
     - medium
     - func and mbist take the scan data checks out by a false path to the
       ``SCD`` pins, with its reason in the constraints. The equivalence proof
       with ``scan_en`` held at 0 (``make eq``) and the bench's functional
       runs cover it. Shift and capture keep timing them.
     - sign-off slack in func and mbist, whose worst path is now in the FFT
       butterfly; shift and capture slack (``runs/clock-02.rst``)
   * - R26
     - Only cells that a repair creates were bound to their domain, but most
       new cells of this release come from the tree stage, and an always-on
       delay-line buffer on a VDD_SW row would stop ``ctl_clk`` with the rail
       off.
     - medium
     - Every cell created after placement takes its domain from what it
       drives before it is legalized, diodes take theirs from their nets, and
       router diodes on switched rows under always-on nets are moved and
       their nets routed again. The floorplan check ends every stage from
       placement to the final one and now also reads supply pins and the
       rails that cells abut.
     - ``flow/check_floorplan.py`` after each stage, seen to fail on
       ``aon_line_buffer_on_switched_row``; the power-cycle simulation on the
       final netlist (``make verify``)
   * - R27
     - The hold loop exited on hold alone in the last stage and leaned on
       per-pin margins learned from an earlier layout's sign-off, and a
       single margin per corner costs more cells than per-pin margins.
     - medium
     - The ECO stage repairs in rounds, each routed and extracted again,
       until setup meets 0.50 ns and hold its corner's margin in every scene;
       hold repair keeps setup at the target. At its bound it fails and lists
       the endpoints with both slacks. The per-pin margins and their
       generator are gone, and the margin per corner is derived from a
       measured correlation with its cost in cells.
     - the ECO stage's log of rounds (``build/sas_former/eco/rounds.txt``);
       sign-off slack at slow and fast in every mode (``runs/clock-02.rst``)
   * - R28
     - No step of release 1.4 lowered clock power, and moving gates up the
       tree saves nothing.
     - low
     - The specification breaks release 1.3's clock power down by part and
       names the trees' ``sg13g2_buf_16`` as the part to give back; leaf
       buffers are sized by their load.
     - sign-off clock power, with the breakdown by part in
       ``runs/clock-02.rst``

Release 1.5
-----------

The plan for spare cells and for ECO 1 in metal only was reviewed before the
first layout of release 1.5. Each case has the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R29
     - ECO 1 may not fit the west region's spares. Clusters in proportion to
       placed cells give the west region about eight clusters and 72
       combinational cells. With inputs tied low and no AND or OR gate, each
       cleared bit of ``DROP_COUNT`` takes two cells, and the clear also needs
       the decode of word 0x00F and buffers for its loads, so the clear alone
       takes more than half of them, many far from ``cfg_regs``.
     - high
     - ECO 1 is mapped by hand on the release 1.4 netlist first and counted by
       type (43 cells, 29 of them AND gates). The west region gets twice that
       count of each type within reach of ``cfg_regs``: eight clusters with
       eight AND gates each. Every cluster carries AND and OR gates.
     - the mapping against the west region's spares in ``runs/eco-01.rst``;
       ECO 1's sign-off with no cell added
   * - R30
     - Always-on spare flops in the corridor and the east region could never
       be clocked, because no always-on clock reaches the east and the
       corridor's only always-on clock is the trunk.
     - low
     - Corridor and east clusters hold no flop, and their AND gates can serve
       as clamps. The east region's density is checked with its spares.
     - the floorplan check on the final DEF
   * - R31
     - Spare scan flops placed before the tree and stitch stages fall inside
       the queries of the leaf builder, the stitcher and the reports, so they
       would get a clock on pins meant to be tied and join the chains and the
       gating counts.
     - medium
     - Every spare is marked by its name at insertion, and the flow's queries
       leave marked cells out. The floorplan check fails where an unused
       spare's pin is on a clock, reset, scan or functional net.
     - the floorplan check with the broken inputs
       ``spare_switched_cluster_on_aon_row`` and ``spare_flop_clock_on_leaf``;
       the chain flush; the clock report's sink counts
   * - R32
     - The ``[frozen]`` check compares the ECO with the base of the same build.
       If a script or tool change moved one base cell after the masks were
       made, the ECO would still find its spares by query and pass, though it
       no longer matched the masks.
     - low
     - Before ECO 1 is built, the rebuilt base's final DEF and GDS are
       compared with the digests recorded for the release 1.5 masks
       (``eco/base_digests.txt``), and the build stops where they differ.
     - ``make signoff`` from a fresh clone
   * - R33
     - The broken-input cases of the floorplan check were called tests of a
       build script, which the requirements put out of scope.
     - none
     - Not taken. The floorplan check is the project's own check of the
       floorplan and scan targets, which the requirements ask for in CI, and
       a check that the project writes must be seen to fail on a bad input.
       The cases test that check, not a build script.
     - not applicable

Release 1.6
-----------

The plan for the 125 MHz grade was reviewed before the grade's first layout,
with cases worked against its budgets and at the change of grade. One figure of
the plan was corrected after the release 1.5 layout's paths were read again.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R34
     - Uncertainties derived as 3% of a shared period give 0.26085 ns for
       ``clk`` and 0.5217 ns for ``ctl_clk`` at 115 MHz, against 0.261 and
       0.522 ns in the limits. Sign-off's constraint check allows 1e-5 ns, so
       both 115 MHz levels would fail it, and the base's repairs would see less
       uncertainty than at release 1.5 and move its layout off ECO 1's base.
     - high
     - Each grade's constraint file states each uncertainty as its level's
       limits do (``constraints/grade_115mhz.sdc``,
       ``constraints/grade_125mhz.sdc``).
     - sign-off ``sdc`` on all three levels; ECO 1's base digest step
   * - R35
     - The hold repair's setup floor, the read path's placement and any change
       of the leaf builder do not follow from the period. Shared, they would
       rebuild the base differently, its final DEF would miss the release 1.5
       digest and ECO 1's build would stop; kept at +0.50 ns, the floor would
       keep hold repair off the grade's paths between +0.25 and +0.50 ns.
     - high
     - Every such setting is chosen by level at the end of
       ``flow/settings.tcl``, and the base keeps release 1.5's values. CI
       compares the base's synthesized netlist and placed DEF with digests of
       release 1.5's inputs (``make base-digests-check``).
     - CI; ECO 1's base digest step in ``make signoff``
   * - R36
     - A late clock on the read registers, as first planned, breaks the skew
       targets: about 0.41 ns of added capture delay would exceed the 0.35 ns
       spread within a tile and give about 0.53 ns of sign-off skew. On the
       worst read bit the register sat in tile 1s, clocked 0.29 ns before its
       SRAM in tile 0s, behind a ``sg13g2_buf_1`` driving 78 fF (a 0.50 ns edge
       and 0.47 ns of setup).
     - medium
     - The read registers and read gate of each bank are placed at their SRAM's
       ``A_DOUT`` pins, in its tile and on its tap (``flow/read_path.tcl``).
       A late clock is used only where the SRAM's clock would otherwise come
       after its read registers, as delay stages ahead of the read gate, and
       those registers form a class with its own window that the tile figures
       leave out.
     - sign-off setup at slow by bank and the clock report of the grade in
       ``runs/grade125-01.rst``
   * - R37
     - The plan put 185 endpoints below +0.25 ns into five groups, with 317
       read bits and the Stolt mapper among them.
     - low
     - Recounted on the release 1.5 layout at 8.0 ns: 154 read bits, 11 into
       ``A_DIN``, 4 in the weight lookup and 16 in the butterfly; the Stolt
       mapper keeps +0.426 ns.
     - the group table in ``runs/grade125-01.rst``, which counts 158 read bits
       (13 below zero, -0.139 ns) on sign-off's extraction and the other
       groups as the plan does
   * - R38
     - An early sign-off run of the grade on its synthesized netlist finds no
       scan data pins for the exception ``set_false_path -to [get_pins */SCD]``
       in func and mbist, so the constraint check would fail at every landing.
     - low
     - CI runs the grade's flow through placement and its early run on the
       placed database, where the scan flops exist.
     - CI

Release 2.0
-----------

The plan for release 2.0 was read by a reviewer who had no part in it, against
the requirements, the lock and the implementation of release 1.6, with cases
worked through each of its changes.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R39
     - Nothing would hold the released 2.0 layouts to their masks. CI's base
       digests cover only the 115 MHz level's synthesized netlist and placed
       DEF at 4 threads, and the check of a final DEF and GDS against the
       masks left the build with ECO 1. An edit to the ECO stage's late read class, now
       used at 115 MHz too, or to the route stage would keep CI green, and
       ``make signoff`` would sign off a layout that is not the masks. The
       125 MHz level had no digest at all.
     - medium
     - At release the MD5 sums of both levels' final DEF and GDS from the
       release build (``THREADS=4``) go into ``views/layout_digests.txt``
       (``make layout-digests``). Each level's sign-off in ``make signoff``
       runs ``layout-digests-check``, which fails where a rebuilt final DEF or
       GDS differs from them or where the file holds no digests of the level.
       The Makefile and the specification say that CI's base digests guard
       synthesis and placement only.
     - ``make signoff`` from a fresh clone, and ``layout-digests-check``,
       the step of ``make signoff`` that compares the layouts, failing on a
       broken copy of the digest file, both in ``runs/release-2.0.rst``
   * - R40
     - Removing ``eco/`` would break ``make picture-read``, which ran
       ``eco/picture.tcl``, and would drop the ``cfg_regs`` unit bench, the
       one check of the clear cycle by cycle, from every automated run, since
       only ECO 1's sign-off ran it.
     - low
     - The picture script moved to ``flow/picture_nets.tcl`` before ``eco/``
       went, and ``make picture-read`` runs it there. ``make unit-cfg-regs``
       runs the ``cfg_regs`` unit bench alone, and CI and ``make signoff``
       run it.
     - CI and ``make signoff`` (``make unit-cfg-regs``); ``make
       picture-read`` on the release layouts, shown in
       ``runs/release-2.0.rst``
   * - R41
     - The bench change moves the lock under release 1.6, whose ``tb/`` still
       reads ``ID`` 0x5A5F0001, so release 1.6 no longer passes its lock
       check beside the new lock. The change-over is fragile too. RTL 2 with
       ``eco/`` still in place fails ECO 1's patch step, and the new bench
       fails on RTL 1's ``ID``.
     - low
     - Release 1.6 keeps its own lock in the history of the locked files, and
       a rebuild of release 1.6 that is to sign off uses it. RTL 2 lands in
       one change with the bench from the lock, ``+drop_clear`` in the
       registers run of both design descriptions, ECO 1's steps removed
       (``eco/``, its sign-off configuration and limits, ``views/eco1``, its
       make targets and CI steps) and the base digests written again from
       RTL 2's inputs.
     - CI at the first landing; the ``cfg_regs`` unit bench fails on release
       1.6's ``cfg_regs.sv`` at its first read of ``ID``
   * - R42
     - The list of built parts for the integration notes left out release
       1.6's 125 MHz grade, an RTL 1 part with ``ID`` 0x5A5F0001, so a chip
       team reading that ``ID`` from a 125 MHz part would find only the
       115 MHz row.
     - low
     - The part table in ``doc/integration.rst`` (section Parts) has a row for
       RTL 1 at 125 MHz (release 1.6 at ``8986057``, layout ``7db669d``), and
       its row for RTL 1 at 115 MHz gives the release and layout commit of
       every release from 1.0 to 1.5.
     - the part table, its commits checked against the history

Release 2.1
-----------

The plan for release 2.1 was read by a reviewer who had no part in it, against
the requirements, the locked limits and the implementation of release 2.0.
The cases were worked through the plan's first outline (3,477.12 x 1,156.68 um
of core) and two ping arrangements, back to back on the centre line and
facing each other 200 um from each bank's pin edge, so some figures differ
from those of the outline that was built.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R43
     - The tile script built the tiles, taps, trunks, ``scan_en`` taps and
       spare keep-outs in the widest span of the core's height that no macro
       covers. With the pings in the channel that is a band of about 170 um
       (231.34 to 401.37 um back to back, 231.34 to 351.34 um facing), so the
       four north taps would move from y = 867.51 um down to about 396 or
       346 um, 470 to 520 um inside the south tiles. The north leaves would
       then start 360 to 580 um from their tap, about 0.15 ns of latency and
       the whole tile-mean budget, and the placement trial would already
       carry the wrong taps.
     - high
     - ``channel_span`` in ``flow/tiles.tcl`` looks at the bank macros and
       their halos only, so the channel is the span between the bank rows.
       In the 4:1 outline that is the same span, and the released layouts do
       not move. In the facing arrangement kept, no node, branch or tap
       crosses a ping, so none had to move with its mirror.
     - the floorplan check's items "taps inside their own tiles" and "clock
       and ``scan_en`` cells off the macro halos", seen to fail on
       ``tests/cases/def_faults_3to1/tap_in_other_tile.txt`` and
       ``scan_en_tap_on_halo.txt``; the clock report's tile means (0.115 ns
       at slow); the 4:1 layout digests in ``make signoff``
   * - R44
     - Facing each other 200 um from each bank's pin edge, the pings' pin
       edges are 100.06 um apart and their halos leave 20.06 um, five rows.
       That holds about 8,000 um2 of cells at the placement density, against
       about 29,100 um2 for the ping store alone.
     - medium
     - The clearance is 175 um (``ping_clearance``). Facing pings then leave
       73.84 um, 19 rows, between their halos, and 95 um of rows stay in
       front of each bank, where its ``grid_bank`` and collar take about
       28 um.
     - the two arrangements at placement, with the region densities
       (``runs/outline3-01.rst``); the floorplan check's item "ping buffers
       clear of the bank pin edges", seen to fail on
       ``ping_on_bank_pin_edge.txt``
   * - R45
     - A hub register that drives all eight banks is at best (2,692.64 +
       774.0) / 2 = 1,733 um from its farthest bank pin, and only at the
       strip's centre. A ping pair centred there pushes it 177 um (back to
       back) or 227 um (facing) away, to 1.91 or 1.96 mm. That is no better
       than the 4:1 outline's 1.94 mm, and the target of about 1.8 mm fails.
     - medium
     - Both arrangements stand west of the centre, centred on the H-tree's
       west node, with their halos clear of the centre.
       ``flow/hub_registers.tcl`` places the 65 registers that reach all
       eight banks at the centre of their pins through global placement.
       In the outline built the bound there is 1,744 um.
     - the longest bank bus from a hub register on the routed layout,
       1,763 um; setup slack at sign-off, +0.732 ns at worst with the bank
       buses included
   * - R46
     - The released floorplan check holds ``ping0`` above ``ping1``, in R0
       and MX, and the 4:1 die and core sizes. A back-to-back pair breaks
       the orientation or the order, the failed check deletes the placed
       database, and the trial stops at the place stage.
     - low
     - The check takes its outline, macro-row and ping items from a table of
       levels. For the 3:1 level it holds the slot, the rows of four banks
       and the facing pings that were kept.
     - CI's floorplan check of each level with its broken inputs, 28 faults
       on the 3:1 level (11 of its own and the 17 shared), each seen to fail
   * - R47
     - Sized at exactly 52%, the planned core (4,021,915 um2) holds the
       base's routed cells and macros (2,091,526 um2) at 52.003%, above the
       plan's own range of 51% to 52%, before the new placement adds a cell.
     - low
     - The core is 7,280 sites by 307 rows, 3,494.40 x 1,160.46 um, at 51.6%.
       The die of 3,504.00 x 1,168.02 um lies inside the slot and the area
       goal.
     - the floorplan check's utilization on the final DEF, 51.27%; sign-off
       ``goals`` on ``die_width_um``, ``die_height_um`` and ``die_area_um2``
   * - R48
     - The plan's 0.56 mm shorter trunk and H-tree is the difference in
       width. The trunk shortens by about 245 um and the root-to-tap path by
       about 418 um, and by 241 um where the root leaves a centred pair.
     - low
     - The specification derives the figures for the arrangement kept, a
       trunk 238 um and a root-to-tap path 404 um shorter than the 4:1
       outline's (section The 3:1 outline).
     - the latency trace on the routed layout: trunk 1,673 um routed against
       1,614 um designed, H-tree 1,600.5 um from the centre to every tap,
       3,214.5 um from the root to a tap

Release 2.2
-----------

The plan for release 2.2 was read against the requirements, the locked limits
and the sign-off power of release 2.0's 115 MHz layout. The cases are worked
through that layout's figures.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R49
     - Trials judged by the released layout's activity cannot see RTL 3's
       savings. That activity is RTL 2's, pin by pin: the 665 MBIST flops keep
       their full clock rate by name, the new gates' pins and renamed nets fall
       to a default rate, and the 125 MHz level would be read at 8.695 ns.
       Sign-off needs the judged netlist's own activity on 95% of its pins.
     - medium
     - Each trial takes the workload on the stage's own netlist at the level's
       period, dumped over the scatter window (``make power-trial``,
       ``flow/trial_power.mk``), and the power of the stage's database under it
       (``flow/power_trial.tcl``). The trial is refused below 95% of pins
       annotated, clock pins included, and where the activity's clock is more
       than 1% off the level's period. The released activity serves only the
       opening report. The synthesized netlist's activity annotates only 79%
       of a placed design's pins (scan pins, repair buffers, spares), so
       placement trials simulate the placed netlist.
     - the trials' annotated share (100% in every trial of
       ``runs/power-01.rst``); a trial refused at 79.4% with the synthesized
       netlist's activity, at 0% with the wrong scope and on a period 8.7%
       off; sign-off ``power`` at each level
   * - R50
     - The plan's own figures did not reach the clock-power goal. 9.51 - 8.06
       = 1.45 mW is needed, the plan named about 1 mW, and each new gate adds
       3.33 uW. The 665 MBIST flops alone are worth about 1.2 mW of tree
       power, which the plan did not derive.
     - medium
     - The specification derives the clock network's part by tree part
       before the first RTL change (section Power): 1.44 mW for the MBIST,
       priced tree by tree at 1.85 to 3.6 uW a sink, 2.93 mW in all at
       115 MHz against the 1.45, 1.76 and 1.27 mW needed.
     - the derivation in the specification; sign-off ``clock_power_mw`` at
       each level against its goal: 8.00, 8.72 and 7.77 mW against 8.06, 8.76
       and 8.06 mW, the 125 MHz grade with the leaf trees of its four end
       tiles and the 3:1 outline with its leaf trees from level 2 up sized for
       power
   * - R51
     - With ``test_mode`` as test enable, a new placed gate is held open in
       capture, so its functional enable leaves scan test. A stuck-at-0 on a
       ``cfg_regs`` byte gate's enable passes scan test, and that byte never
       takes a write.
     - medium
     - The RTL ties the new gates' test enables low, and scan stitching
       connects every gate but the ten of RTL 2 to its domain's scan enable
       (``test_mode_gates`` in ``flow/settings.tcl``). Stitching stops on a
       placed gate whose test enable is neither a low tie nor ``test_mode``.
       The capture run counts every gate on a scan enable at enable 0 and 1.
     - the floorplan check's "clock gates on their scan enable" and
       "test_mode clock gates"; the capture run's gate coverage (499 of 499
       gates at enable 0 and 1) and its broken copy
       ``new_gate_enable_stuck``, which failed on each final netlist
   * - R52
     - A proof that gated flops hold while their enable is low, run on RTL 3,
       holds for any enable. On RTL 2 it is false by design for a register
       that now loads only under a valid. With the crossbar's write data held
       under the engine's ``wr_valid``, the clear after an image transform
       writes the engine's last word into every cleared bank word and a
       one-frame test still passes.
     - medium
     - Pure gating is proved on RTL 2 with RTL 3's enables as monitors, and
       the valid-qualified registers at their users or against RTL 2 at the
       unit's outputs (``formal/``). Each proof is seen to fail on a broken
       enable. The crossbar's write data loads under any write command, so a
       clear writes zeros through its own path.
     - the proofs and their broken copies (``make proofs``, 38 of 38 as
       required); the locked bench's ``two_frames`` run, which failed on a
       copy with the R52 hold ("image beat 0 of frame 1: got 0x001dfff9,
       expected 0x0000ffe1")
   * - R53
     - The plan priced 238 ``cfg_regs`` registers at 0.65 mW but would gate
       only the 114 writable bits. The 238 are 114 writable, 32 counter, 56
       AXI4-Lite capture and 36 response bits, and the writable bits alone
       give about 0.28 mW after the gates' own power.
     - low
     - The capture and response registers load under their handshakes behind
       five gates on ``ctl_clk``. The report priced them at 0.23 mW against
       about 8 uW of gates. Counters, status and handshake flags stay.
     - the power report by unit before and after: ``u_cfg_regs`` 0.644 to
       0.155 mW at 115 MHz (``runs/power-01.rst``)
