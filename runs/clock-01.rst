Clock distribution: trunk, H-tree, taps and scan_en, designed
==============================================================

Release 1.2 left the clock to the tree builder's stock topology: 1,555
buffers and inverters on ``clk`` for 5,787 register clock pins, 13 to 15
levels, two inverter levels below nearly every inferred gate, and 1,336
``scan_en`` buffers up to 21 deep that placement's design repair built. This
record covers the designed distribution of ``flow/tree.tcl`` and
``flow/scan_enable.tcl`` on the frozen RTL and outline, as the specification
derives it (section "Clock distribution"). The release layout is that of
commit a4bc473.

The structure
-------------

The switched gate sits at the west region's east edge on the channel's centre
line. One ``sg13g2_buf_16`` drives the 1,852 um trunk to the strip's centre,
and from there an H-tree with one buffer for each branch (2, 4 and 8) reaches
the eight taps at x = 509.5, 1,518.8, 2,528.1 and 3,537.4 um and y = 256.1 and
760.7 um. The 23 designed cells are fixed and kept, and their nets take the
``clock_trunk`` rule on Metal4 and Metal5. The tree builder clusters each
tile's sinks under its tap. The always-on registers on ``clk`` hang from a
delay line of 15 ``sg13g2_buf_2`` stages and those on ``ctl_clk`` from one of
14, sized on global routes to the switched mean. Tile 0s got four delay stages
ahead of its tap, and tiles 1s, 2s and 3n one each.

.. image:: clock_tree.png
   :alt: Trunk, H-tree, taps, always-on delay lines and the scan_en trunk over the macro rows and regions
   :width: 100%

The picture (``make picture-clock``) shows the trunk in yellow, the H-tree in
cyan, the nets below the taps in red, the always-on delay lines in magenta
and the ``scan_en`` trunk, taps and always-on tree in green. The horizontal
branches leave the centre line where the ping macros' halos and the corridor's
straps crowd the channel.

``scan_en`` is built at placement. The port's buffer drives 47 always-on
buffers to the 327 always-on pins and the west input clamp. Behind the clamp
four trunk buffers, eight taps and 824 local buffers reach the 5,721 switched
pins. That is 884 buffers, 3 levels to every always-on pin and 7 to 10 (the
clamp not counted) to every switched one.

Trials
------

Each trial below changed one thing, judged at the tree stage on global routes
and then on the final layout. Latencies here are the clock report's switched
mean at slow with the 5% derate; sign-off's ``clock_latency_ns`` is the mean
over all ``clk`` registers without it.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
     - cause, and what came next
   * - 1
     - two trunk buffers 1 mm apart, one buffer per branch point, the builder
       balancing the gates' own delay, delay lines sized on placement
       estimates
     - tree stage only: 1,020 builder cells, up to 7 levels below a tap of
       50 sinks, always-on lines of 22 stages
     - The builder delayed every plain register by up to four levels to match
       the gates, and placement estimates priced the wide trunk like a signal
       wire (3.13 ns mean against 2.58 on global routes). Next: buffers only,
       balance by clock pins, sizes on global routes.
   * - 2
     - the builder without inverters and without the gates' delay; lines and
       tiles balanced on global routes; a buffer below each gate whose slew
       needs one
     - flow: setup +0.264, hold +0.001 ns; mean 2.58 ns
     - Sign-off left 1,138 nets without parasitics, every one a net named like
       its driver, so its latency and port skew were void. Nets now take a
       ``_net`` suffix.
   * - 3
     - one trunk stage (pitch 2 mm), one buffer for each branch, gates moved
       to the centre of their flops, compact span 35 um
     - flow: setup +0.115, hold -0.008 ns; mean 2.398 ns, 1,045 cells; a
       register spread of 1.78 to 3.11 ns
     - The builder puts a gate's clock pin among the registers, so the flops
       behind a gate and the 64 behind each bank read gate came late. Next:
       late gates move up.
   * - 4
     - a gate whose flops are late by half a stage moves up one level, in
       three rounds, and a cluster buffer it empties goes
     - sign-off: every check but ``record``; setup +0.186, hold +0.0006 ns,
       ``clock_latency_ns`` 2.351, clock power 10.65 mW
     - The hold margins of release 1.2 belonged to the stock tree's pins.
   * - 5
     - trial 4 with ``sg13g2_buf_16`` left out of the builder's cells, for
       power
     - sign-off: clock power 11.97 mW; port skew 0.652 ns in func (limit 0.5)
     - More and weaker cells drew more. Dropped.
   * - 6
     - trial 4 with the hold margins learned from its sign-off (1,958 pins,
       up to 24.8 ps)
     - sign-off: every check but ``record``; setup +0.032, hold +0.0005 ns
     - The release layout.
   * - 7
     - trial 6 with six rounds of late-gate moves
     - sign-off slack, clocks and power: setup +0.559, hold +0.0004 ns;
       ``clock_latency_ns`` 2.432; clock power 10.62 mW
     - The ECO's repair restructured the logic beside the clamp of
       ``out_busy``, and eight switched drivers then fed cells that
       legalization put in the corridor. The floorplan check on its final DEF
       failed on them, so it was not taken, and ``make signoff`` now runs the
       check on the final DEF.

Two more tree-stage runs from trial 4 looked for fewer builder cells: a
cluster diameter of 400 um and a buffer distance of 1,000 um gave 795 cells
each, against 798. Neither was routed.

Latency by domain and tile
--------------------------

From ``make clock-report`` on the release layout, in ns. The whole report is
``runs/clock-01.rpt``. Slow shows the late
arrival, fast the early one, both with the 5% derate. Shift, capture and
mbist give the same figures as func, because no mode's constraints touch the
clock path.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - slow mean
     - slow min to max
     - fast mean
     - fast min to max
   * - switched
     - 5,457
     - 2.433
     - 1.843 to 3.115
     - 1.011
     - 0.791 to 1.260
   * - tile 0s
     - 67
     - 2.300
     - 2.083 to 2.645
     - 0.965
     - 0.888 to 1.089
   * - tile 1s
     - 1,180
     - 2.457
     - 2.155 to 3.044
     - 1.035
     - 0.925 to 1.260
   * - tile 2s
     - 1,004
     - 2.432
     - 2.096 to 3.113
     - 0.999
     - 0.873 to 1.252
   * - tile 3s
     - 248
     - 2.478
     - 1.843 to 3.115
     - 1.032
     - 0.791 to 1.253
   * - tile 0n
     - 369
     - 2.556
     - 2.083 to 2.982
     - 1.058
     - 0.871 to 1.234
   * - tile 1n
     - 990
     - 2.393
     - 2.028 to 2.975
     - 1.007
     - 0.869 to 1.253
   * - tile 2n
     - 1,318
     - 2.403
     - 2.108 to 2.986
     - 0.986
     - 0.871 to 1.257
   * - tile 3n
     - 281
     - 2.447
     - 1.913 to 2.646
     - 1.017
     - 0.805 to 1.091
   * - always-on on ``clk``
     - 67
     - 2.387
     - 2.324 to 2.557
     - 0.882
     - 0.863 to 0.944
   * - on ``ctl_clk``
     - 263
     - 2.395
     - 2.390 to 2.401
     - 0.910
     - 0.905 to 0.914
   * - ``cfg_aclk`` port
     - 1
     - 2.728
     -
     - 1.024
     -

Against the switched mean, the always-on registers lie -0.046 ns (slow) and
-0.129 ns (fast), the ``ctl_clk`` registers -0.038 and -0.101 ns, and
``cfg_aclk`` +0.295 and +0.013 ns. The tile means span 0.256 ns at slow and
0.093 ns at fast. The delay lines were sized on global routes, and the fast
corner shortens the buffer stages of the lines more than the wires of the
trunk, so the always-on branch ends 0.08 ns further ahead at fast.

The spread inside a tile is the weak point. Flops behind a gate, and above
all the 64 behind each bank read gate, see the clock up to 0.6 ns after the
plain registers where the gate's net had no room to move up. Sign-off reads a
clock skew of 1.098 ns against 0.453 at release 1.2, and hold repair added
991 cells against 453.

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
     - +0.0325
     - ``scan_in[20]``
     - ``u_bank_xbar.bank_rdata[231]``
   * - setup, func, fast
     - +2.5615
     - ``scan_in[20]``
     - ``u_bank_xbar.bank_rdata[231]``
   * - hold, func, slow
     - +0.0564
     - ``u_frame_ctrl.grid_scale_frame[13]``
     - ``u_stolt_mapper.scale[13]``
   * - hold, func, fast
     - +0.0005
     - ``u_mbist.gen_ping_collar[1].u_collar.bist_a_enable``
     - ``u_ping_store.gen_ping[1].u_ping.u_macro``

The setup path starts at the reference arrival of 2.49 ns plus the 4.35 ns
input budget and captures at a leaf of tile 2n whose clock arrives at 2.15 ns,
so the early leaf costs it 0.34 ns.

::

     8  329.7287    0.1499    0.1673   10.1738 ^ clk_tap_2n/X (sg13g2_buf_16)
     5   76.7606    0.0817    0.2325   10.4064 ^ clkbuf_1_0_0_clk_tap_2n_net/X (sg13g2_buf_8)
     7   73.2976    0.1365    0.2299   10.6362 ^ clkbuf_4_1__f_clk_tap_2n_net/X (sg13g2_buf_4)
     8   35.0938    0.0803    0.2105   10.8467 ^ clkbuf_leaf_12_clk_tap_2n_net/X (sg13g2_buf_4)
                             -0.2610   10.5876   clock uncertainty
                             -0.6106    9.9770   library setup time
                                       -9.9445   data arrival time
                                        0.0325   slack (MET)

Against release 1.2
-------------------

Release 1.2 is the layout of commit 3bc4e96, release 1.3 that of a4bc473,
both from whole sign-off runs unless the clock report is named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - target
   * - mean latency at the ``clk`` registers, slow (sign-off)
     - 2.381 ns
     - 2.369 ns
     - at most 1.8 ns, missed
   * - switched mean, slow, derated (clock report)
     - 2.508 ns
     - 2.433 ns
     -
   * - buffers and inverters of the ``clk`` tree (clock report)
     - 1,555
     - 1,046
     - at most 900, missed
   * - clock wire (clock report)
     - 150.8 mm
     - 157.6 mm
     -
   * - clock network power, sign-off window
     - 10.07 mW
     - 10.65 mW
     - at most 8.06 mW, missed
   * - total power
     - 68.73 mW
     - 69.17 mW
     -
   * - levels below a gate within its cluster diameter
     - 2
     - 0 (18 gates within 35 um)
     - 0, met
   * - gates driving their flops directly
     - 8
     - 76 (192 through one buffer, 25 through a built tree)
     -
   * - ``scan_en`` buffers, levels
     - 1,336; 1 to 21
     - 884; 3 always-on, 7 to 10 switched
     - at most 1,000 and 11, met
   * - always-on minus switched mean, slow / fast
     - -0.235 / -0.195 ns
     - -0.046 / -0.129 ns
     - reported
   * - tile spread, slow / fast
     - 0.125 / 0.101 ns
     - 0.256 / 0.093 ns
     - reported
   * - hold cells
     - 453 (6,089 um2)
     - 991 (14,600 um2)
     -
   * - cell area
     - 682,069 um2
     - 694,487 um2
     -
   * - setup, slow
     - +0.560 ns
     - +0.032 ns
     - met
   * - hold, fast
     - +0.0008 ns
     - +0.0005 ns
     - met
   * - port skew, func, slow
     - 0.262 ns
     - 0.433 ns
     - 0.5 ns, met
   * - clock slew, typical
     - 68 ps
     - 132 ps
     - 150 ps, met
   * - static drop, worst rail
     - 0.27% (3.29 mV)
     - 0.30% (3.58 mV)
     - 1.6%, met
   * - utilization (floorplan check / sign-off)
     - 50.93% / 78.6%
     - 51.24% / 79.08%
     -

The figures of release 1.2 for the clock report are from a run of
``flow/clock_report.tcl`` on that layout.

The three targets missed
------------------------

Latency. On the extracted release layout the clock leaves the switched gate
at 0.353 ns at slow (derated) and the third H-tree level at 1.461 ns, so the
3,618 um of trunk and H-tree take 1.11 ns, 0.31 ns a millimetre, because each
of the four stages on the way pays the buffer's own delay and the long
branches' wire. A tap then drives at 1.6 to 1.8 ns, and the three cluster
levels below it take about 0.55 ns more. Trials 4, 5, 6 and 7 gave sign-off
figures of 2.351, 2.390, 2.369 and 2.432 ns. The delay stages ahead of four
taps add to the mean too.

Buffers. The builder's trees under the taps are close to the least that a
fanout of eight allows (136 cells for 866 sinks in tile 1s, against 125), but
the 25 wide gate groups took up to 7 cells each for seven or eight flops, and
192 gates need a buffer to meet the clock slew limit with a drive of one. With
inverters and the gates' delay balanced (trial 1) the builder alone took 1,020
cells, and in trials 2 to 7 and the two tree-stage runs above it took 782 to
842. The clock report counted 1,045 cells in trial 3 and 1,046 in trials 4 and
6.

Power. The leaf nets of the 3,194 flops outside a gate, the gates' own clock
pins and the SRAM clock pins switch every cycle. In sign-off's table of
trial 4 the builder's 802 cells and their nets draw 8.32 mW, the 23 designed
cells 0.84 mW and the gates 1.03 mW. With weaker cells (trial 5) the clock
drew more, 11.97 mW. Only two layouts were measured for power.

All three are listed in ``signoff/pending`` with these figures.

Not run
-------

The clock report was not run at typical. The hold margins were learned once,
from trial 4. Trial 7 was signed off for slack, clocks and power only. No
at-speed capture is possible without an on-chip clock controller, as in
release 1.2.
