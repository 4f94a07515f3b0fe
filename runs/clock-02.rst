Clock distribution: leaves balanced, and hold repair in rounds
==============================================================

Release 1.3 built the trunk, H-tree, taps and ``scan_en`` tree, but left the
tree builder under the taps, and it put each gate's clock pin at the level of
the plain registers. Sign-off's clock skew rose to 1.098 ns, hold repair to
991 cells, and the register spread in one tile to 1.27 ns. This record covers
release 1.4, which builds the leaves from the registers up, gives the
always-on side a trunk of its own, balances tiles and lines again on
extraction, and repairs hold in rounds that end only with setup and hold both
met on the stage's own extraction. The derivations are in the specification's
section "Clock distribution". The release layout is that of commit 01bedfa.

The structure
-------------

The switched gate, trunk, H-tree and taps are those of release 1.3. Under
each tap ``flow/leaves.tcl`` groups the registers' clock pins, the SRAM clock
pins and the gates' clock pins by position into groups of at most eight, four
levels deep in every tile, and sizes each buffer by its load. Each gate
enters at the level whose arrival plus its own measured delay to its
registers comes closest to theirs. The bank read gates enter beside the tap,
on its input net. A ``sg13g2_buf_16`` at the west region's north end drives
trunk-rule wire out to a second one on the corridor 20 um short of the strip's
centre, which drives it back to a third at the region's south end. From there
the control gate and the always-on delay line take the clock, and each line's
registers hang from a tree of their own.

.. image:: clock_tree.png
   :alt: Trunk, H-tree, taps, the always-on trunk and lines, and the scan_en trunk over the macro rows and regions
   :width: 100%

The picture (``make picture-clock``) shows the trunk in yellow, the H-tree in
cyan, the tap nets in red, the always-on trunk and lines in magenta (out
above the centre line and back below it) and the ``scan_en`` trunk, taps and
always-on tree in green.

Trials
------

Each trial was judged at the tree stage on global routes and on the final
layout's own extraction (the clock report), and those that looked right there
by sign-off's slack, clocks and power checks. Latencies below are the clock
report's late arrival at slow and early arrival at fast, derates included.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
     - cause, and what came next
   * - A
     - the tree builder under the taps as in release 1.3, but balancing the
       gates' subtrees by their delay (``-no_insertion_delay`` left out)
     - tree stage only: spread within a tile 0.49 to 0.98 ns, tile means
       0.295 ns apart; the builder reported 1 to 2 ps of skew for each net
     - The builder's own model of the gated subtrees misses the timer's by
       up to a level. Next: a leaf builder of our own.
   * - 1
     - leaves built from the registers up (``flow/leaves.tcl``), gates at
       the level that their measured delay asks, four levels in every tile;
       release 1.3's ECO stage and margins
     - final: spread within a tile up to 0.363 ns, tile means 0.108 ns,
       always-on -0.019 ns from the switched mean at slow, mean 2.337 ns,
       setup +0.473 ns, 375 delay cells
     - The leaves work. Next: the ECO stage in rounds and one margin per
       corner, and setup repair to the 0.50 ns target in every stage.
   * - 2
     - ECO rounds, margins of 10/10/15 ps, setup target 0.50 ns in the cts
       and route stages; leaf ``sg13g2_buf_8`` up to 110 fF; the lines given
       wire as well, ``sg13g2_buf_8`` stages at the two ends of the west
       region
     - sign-off: hold -0.049 ns at fast (``u_cfg_regs`` to ``u_frame_ctrl``,
       79 endpoints), clock slew 169.8 ps, skew 0.480 ns, latency 2.359 ns,
       clock power 10.54 mW, setup +0.549 ns; crossing registers 0.227 ns
       early at fast
     - The west region is 537 um tall, so a wire stage drove 500 um of
       upper-layer wire, whose delay is its driver's and slows with the corner
       as a cell does (0.195 ns at slow, 0.071 at fast). Sign-off's
       extraction also gives the trunk rule's wires 40% more resistance than
       ours, so the H-tree came 0.07 ns later at fast there. A gate whose
       seven flops lay 1.3 mm apart drove them through one buffer. Next: an
       always-on trunk of the switched trunk's kind, and gates' flops split by
       span.
   * - 3
     - always-on trunk out along the corridor and back (2 x 1,862 um), gate
       groups cut beyond 200 um, the lines of stages alone
     - route stage stopped: the router put diodes of its own on VDD_SW rows
       under the always-on trunk; with a diode beside each long net's load:
       crossing registers -0.053 / -0.061 ns at slow / fast, but tile means
       0.199 ns apart
     - The tree stage balanced the tiles on whole latencies, whose trunk and
       H-tree part moved by up to 0.1 ns from one global route to the next.
       Next: tiles by their delay from the tap's input, then again on the
       route stage's extraction in the ECO stage; router diodes under
       always-on nets moved into the always-on areas and their nets routed
       again.
   * - 4
     - as named in the row above
     - final: tile means 0.057 ns, spread within a tile up to 0.340 ns,
       crossing registers +0.048 / -0.007 ns, but mean latency 2.512 ns
     - The ECO stage brought seven tiles up to the latest one, which held a
       stage that it did not need. Next: count each tile's stages from its
       mean without them.
   * - 5
     - as named in the row above
     - sign-off: skew 0.356 ns, latency 2.329 ns, setup +0.520 ns, hold
       +0.0047 ns, 352 delay cells; clock power 10.60 mW
     - The tap trees drew 7.3 mW, 1.76 of it in 47 ``sg13g2_buf_16``. Next:
       each leaf size up to the load that keeps a level's delay, 60 fF for
       ``sg13g2_buf_4`` and 150 fF for ``_8``.
   * - 6
     - as named in the row above
     - sign-off: clock power 9.66 mW, skew 0.391 ns, latency 2.311 ns, setup
       +0.608 ns; hold -0.014 ns at fast, ``echo_tdata[18]`` into an
       always-on register 0.135 ns behind the port's reference register
     - The always-on leaf tree had one level, so the always-on gates could
       not enter higher than their flops. Next: a line's tree as deep as its
       gates ask.
   * - 7
     - as named in the row above
     - the floorplan check stopped the cts stage: 775 scan flops off their
       chains
     - Setup repair to 0.50 ns rebuilt the west input clamps of three
       ``scan_in`` ports into new cells. Next: no repair rebuilds cones of
       logic (``-skip_remap``).
   * - 8
     - as named in the row above
     - sign-off: hold +0.016 ns, clock power 9.63 mW, skew 0.428 ns, setup
       +0.581 ns, latency 2.3704 ns; spread within tile 1n 0.393 ns
     - The 64 flops of bank 0's read gate sat 0.3 ns late: cut by span first,
       they took two levels of groups below the driver, and the gate, moved to
       their centre in tile 1n, still hung from tile 0n's tap. Next: more than
       eight flops grouped by count, and a gate that moves takes its new
       tile's tap.
   * - 9
     - as named in the row above
     - clock report: spread within a tile up to 0.274 ns, tile means
       0.084 ns, crossing registers -0.040 / -0.048 ns, but a switched mean of
       2.465 ns; the sign-off run was stopped when the next trial reused its
       build folder
     - The trunk routed to 2,201 um and the first west H-tree branch to
       1,380 um, 19% and 37% over their planned 1,852 and 1,009 um, in a
       centre line that the always-on trunk shared, so the west tiles came
       0.08 ns late and the others were brought up to them. Next: the
       always-on trunk out and back along the channel's north and south
       parts.
   * - 10
     - as named in the row above
     - sign-off: clock power 9.47 mW, skew 0.339 ns, latency 2.344 ns, setup
       +0.509 ns, hold +0.013 ns, clock slew 132 ps, port skew 0.188 ns; the
       release layout
     - Trunk 1,986 um (+7%), first branches 1,112 and 1,120 um (+10%,
       +11%).

Latency by tile, domain and path class
--------------------------------------

From ``make clock-report`` on the release layout (``runs/clock-02.rpt``), in
ns, late arrival at slow and early arrival at fast with the derates.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - slow mean
     - slow spread
     - fast mean
     - fast spread
   * - tile 0s
     - 67
     - 2.419
     - 0.217
     - 0.988
     - 0.080
   * - tile 1s
     - 1,180
     - 2.349
     - 0.245
     - 0.968
     - 0.105
   * - tile 2s
     - 1,004
     - 2.326
     - 0.281
     - 0.948
     - 0.097
   * - tile 3s
     - 248
     - 2.395
     - 0.131
     - 0.976
     - 0.041
   * - tile 0n
     - 369
     - 2.402
     - 0.254
     - 0.988
     - 0.130
   * - tile 1n
     - 990
     - 2.382
     - 0.191
     - 0.973
     - 0.087
   * - tile 2n
     - 1,318
     - 2.344
     - 0.348
     - 0.960
     - 0.132
   * - tile 3n
     - 281
     - 2.410
     - 0.247
     - 0.978
     - 0.098
   * - switched
     - 5,457
     - 2.359
     - 0.359
     - 0.966
     - 0.168
   * - always-on on ``clk``
     - 67
     - 2.346
     - 0.142
     - 0.932
     - 0.038
   * - on ``ctl_clk``
     - 263
     - 2.358
     - 0.107
     - 0.937
     - 0.043

The tile means lie within 0.092 ns at slow and 0.040 ns at fast. The 154
always-on registers that exchange data with 180 switched ones (309 setup paths
one way and 41 the other) come 0.031 ns before them at slow and 0.040 ns at
fast. Sign-off's register spread, its clock skew, is 0.339 ns.

Path skew by class, over the worst setup path of every endpoint at slow and the
worst hold path at fast, capture latency minus launch latency, is within the
specification's budget in every class:

.. list-table::
   :header-rows: 1

   * - class
     - paths, slow
     - largest at slow, with / without derate
     - largest at fast, with / without derate
     - budget for imbalance
   * - within a tile
     - 4,047
     - -0.303 / -0.192
     - +0.158 / +0.092
     - 0.36
   * - across tiles
     - 2,645
     - -0.340 / -0.203
     - +0.161 / +0.090
     - 0.27
   * - always-on to switched
     - 154
     - -0.327 / -0.104
     - +0.206 / +0.103
     - 0.21

The derates alone take 0.11, 0.14 and 0.22 ns of the slow figures, against
the floors of 0.09, 0.18 and 0.24 ns that the specification derives.

Clock gates
-----------

``runs/clock-02_gates.rpt`` gives every gate's setup slack at its enable at
slow, the arrival at its clock pin and the mean at its registers. None of the
301 is under 0.5 ns: the worst five are ``clockgate$_65``, ``_66``, ``_64``,
``_58`` and ``_57``, from 1.80 ns up, and sign-off's gating checks pass in
every scene. The bank read gates see the clock 0.6 to 0.7 ns before their
flops and keep over 7 ns at their enables. Moving a gate's pin up costs its
enable that time, which none of them lacked.

Worst paths
-----------

From sign-off's tables of the release layout:

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - setup, func, slow
     - +0.509
     - ``gen_bank[0].u_bank.u_sram.u_macro/A_DOUT[37]``
     - ``gen_bank[0].u_bank.rd_data[37]``
   * - setup, func, fast
     - +3.258
     - ``image_tready``
     - ``u_image_tx.fill_count[4]``
   * - hold, func, slow
     - +0.101
     - ``u_ping_store.a_wdata[48]``
     - ``u_ping_store.gen_ping[0].u_ping.u_macro/A_DIN[16]``
   * - hold, func, fast
     - +0.013
     - ``u_ping_store.b_addr[9]``
     - ``u_ping_store.gen_ping[0].u_ping.u_macro/B_ADDR[1]``
   * - clock gating, func, slow (stage's extraction)
     - +1.800
     - ``u_gridder.held_fy[0]``
     - ``clockgate$_65``

The worst functional path is now a bank's read into its read register. At
release 1.3 it was ``scan_in[20]`` into a scan data pin at +0.032 ns; the scan
data checks are out of func and mbist (R25), and shift and capture keep
timing them (+1.550 ns at slow).

Clock power by part
-------------------

``flow/clock_power.py`` on the record run's power report, typical corner, mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.3 cells
     - release 1.3 mW
     - release 1.4 cells
     - release 1.4 mW
   * - trunk and H-tree
     - 15
     - 0.48
     - 15
     - 0.48
   * - taps
     - 8
     - 0.36
     - 8
     - 0.22
   * - tap trees (``sg13g2_buf_4``, ``_8``, ``_16``)
     - 368, 122, 47
     - 7.11
     - 337, 113, 16
     - 6.52
   * - gate slew buffers
     - 192
     - 0.36
     - 195
     - 0.36
   * - trees below gates
     - 204
     - 0.83
     - 132
     - 0.38
   * - inferred and bank read gates
     - 301
     - 1.01
     - 301
     - 1.02
   * - always-on trunk
     - 0
     - 0
     - 3
     - 0.14
   * - always-on lines, their trees, balance stages
     - 89
     - 0.48
     - 58
     - 0.33
   * - the rest (root gates, ``tck``, a port buffer)
     - 11
     - 0.03
     - 11
     - 0.03
   * - total
     - 1,357
     - 10.65
     - 1,189
     - 9.47

The tap trees gave back 0.59 mW and the gate trees 0.45 mW, as the
specification expected of the larger buffers. The gates' own clock pins, about
1 mW, and the leaf nets that reach the flops' clock pins stay.

Hold repair
-----------

The ECO stage's rounds on the release layout (``build/sas_former/eco/rounds.txt``):

::

    ECO round 0: 0 cells added, 0 resized, setup WNS 0.301 ns, hold WNS slow -0.143 typical -0.106 fast -0.104, 329 delay cells
    ECO round 1: 14 cells added, 28 resized, setup WNS 0.506 ns, hold WNS slow 0.114 typical 0.058 fast 0.009, 335 delay cells
    ECO round 2: 1 cells added, 0 resized, setup WNS 0.506 ns, hold WNS slow 0.114 typical 0.058 fast 0.015, 335 delay cells

Round 0 is the route stage's extraction after the stage's clock balance, which
took one delay stage out of each always-on line and so cost hold on paths from
the always-on registers. The stage ends in two rounds with setup at 0.506 ns
and hold at its corners' margins of 10, 10 and 15 ps. Sign-off read +0.509 ns
and +0.013 ns. Hold cells came to 335 (5,338 um2).

The stage was seen to fail at its bound. Run with ``eco_rounds`` at 0 on the
routed layout of trial 6, it stopped with "ECO: setup or hold unmet after 0
rounds; 60 endpoints in conflicts.rpt" and listed each endpoint with both
slacks, the first of them:

::

    # endpoint                                                     scene                 hold     setup
    gen_bank[4].u_bank.u_sram.u_macro/A_BIST_DIN[62]               func_fast           -0.015     7.670

The margins were derived from the correlation on release 1.3's layout. The
same correlation on the release layout (``flow/hold_correlation.py`` against
the record run's tables) leaves no endpoint short near zero at slow at any
margin, none at typical from 10 ps, and at fast 13 at 10 ps and none at 15 ps,
so the fast margin of 15 ps is the one that holds.

Trunk and H-tree as routed
--------------------------

Routed lengths from the final DEF against the planned Manhattan length:

.. list-table::
   :header-rows: 1

   * - net
     - planned (um)
     - routed (um)
     - over
   * - ``clk_trunk_0``
     - 1,852
     - 1,986
     - 7%
   * - ``clk_htree_0``, ``_1``
     - 1,009
     - 1,112, 1,120
     - 10%, 11%
   * - ``clk_htree_00``, ``_01``, ``_10``, ``_11``
     - 505
     - 548, 670, 531, 553
     - 9%, 33%, 5%, 10%
   * - third level (8 nets)
     - 252
     - 242 to 270
     - up to 7%
   * - ``clk_aon_trunk_0``, ``_1``
     - 2,107, 2,115
     - 2,123, 2,121
     - 1%, 0%

The first-level branches and ``clk_htree_01`` leave the centre line where the
corridor's straps and the other clock and ``scan_en`` wires fill its Metal5
tracks, as the picture shows. In trial 9, with the always-on trunk also on the
centre line, the trunk was 19% over and ``clk_htree_0`` 37%. The detours
cost the west tiles time that the balance then gave to every tile.

Against releases 1.2 and 1.3
----------------------------

Release 1.2 is the layout of commit 3bc4e96, release 1.3 that of a4bc473 and
release 1.4 that of 01bedfa, from whole sign-off runs unless the clock report
is named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - release 1.4
     - target
   * - sign-off clock skew, func
     - 0.453 ns
     - 1.098 ns
     - 0.339 ns
     - at most 0.45 ns, met
   * - spread within a tile, largest (clock report)
     -
     - 1.271 ns
     - 0.348 ns
     - at most 0.35 ns, met
   * - tile means, slow / fast (clock report)
     - 0.125 / 0.101 ns
     - 0.256 / 0.093 ns
     - 0.092 / 0.040 ns
     - at most 0.15 ns, met
   * - always-on minus switched at the crossing registers, slow / fast
     -
     - -0.010 / -0.099 ns
     - -0.031 / -0.040 ns
     - within 0.10 ns, met
   * - mean latency at the ``clk`` registers, slow (sign-off)
     - 2.381 ns
     - 2.369 ns
     - 2.344 ns
     - at most 2.369 ns, met
   * - buffers and inverters of the ``clk`` tree (clock report)
     - 1,555
     - 1,046
     - 878
     - at most 1,046, met
   * - clock wire (clock report)
     - 150.8 mm
     - 157.6 mm
     - 154.0 mm
     -
   * - clock network power, sign-off window
     - 10.07 mW
     - 10.65 mW
     - 9.47 mW
     - at most 10.07 mW, met
   * - total power
     - 68.73 mW
     - 69.17 mW
     - 68.03 mW
     -
   * - hold cells
     - 453 (6,089 um2)
     - 991 (14,600 um2)
     - 335 (5,338 um2)
     - at most 453, met
   * - cell area
     - 682,069 um2
     - 694,487 um2
     - 681,267 um2
     -
   * - setup, func and mbist, slow
     - +0.560 ns
     - +0.032 ns
     - +0.509 ns
     - at least +0.50 ns, met
   * - hold, every mode, fast
     - +0.0008 ns
     - +0.0005 ns
     - +0.013 ns
     - met, with no per-pin margins
   * - port skew, func, slow
     - 0.262 ns
     - 0.433 ns
     - 0.188 ns
     - 0.5 ns, met
   * - clock slew, typical
     - 68 ps
     - 132 ps
     - 132 ps
     - 150 ps, met
   * - static drop, worst rail
     - 0.27% (3.29 mV)
     - 0.30% (3.58 mV)
     - 1.27% (15.3 mV, VDD)
     - 1.6%, met
   * - utilization (floorplan check / sign-off)
     - 50.93% / 78.6%
     - 51.24% / 79.08%
     - 50.92% / 78.58%
     -

The release 1.3 crossing-register figures are from the new clock report run
on that layout. The worst drop has moved to the always-on rail, at the
always-on trunk's turn buffer on the corridor, 1.9 mm from the VDD taps over
the west region.

The targets of release 1.3
--------------------------

Two of release 1.3's missed targets stay missed. The mean latency is 2.344 ns
against 1.8 ns, for the reasons that the specification derives. The clock
power is 9.47 mW against 8.06 mW (20% below 10.07 mW): the gates' clock pins
and the flops' leaf nets, about 6 mW together, switch every cycle. Both stay in
``signoff/pending`` with these figures. The third, at most 900 tree cells, is
now met with 878.

Not run
-------

The whole sign-off ran on the release layout alone. Trials 2, 5, 6, 8 and the
release layout before its record run were signed off for slack, clocks, power
and electrical only (trials 2 and 5 also for sdc, exceptions and constrained),
and trials 1, 3, 4 and 9 were judged on the stage's own extraction alone. The
clock report was not run at typical. No at-speed capture is possible without
an on-chip clock controller, as before.
