The 125 MHz grade (release 1.6)
===============================

Release 1.6 builds the block a second time as ``sas_former_125mhz``, with
``clk`` at 8.0 ns (0.240 ns of setup uncertainty) and ``ctl_clk`` at 16.0 ns
(0.480 ns), from the frozen RTL and testbench, in the outline, pins, macro
placement, regions, power grid, taps, trunk and H-tree of release 1.5. The
setup target is +0.25 ns at slow. The settings by grade are in the
specification, section "The 125 MHz grade". The grade's release layout is that
of commit 7db669d (``make LEVEL=sas_former_125mhz final``, THREADS=8), final
DEF md5 abd635e2, GDS md5 1a2da94f.

.. image:: grade125_routed.png
   :alt: Routed 125 MHz grade, the same floorplan as the 115 MHz part
   :width: 100%

Paths at 8.0 ns on release 1.5
-------------------------------

Before the first layout at 8.0 ns we timed the final database of release 1.5
with the grade's constraints (``make grade-paths`` on sign-off's slow SPEF of
that layout, clocks propagated). Every slack falls by 0.674 ns, and the
endpoints under +0.25 ns, the same in func and mbist, are:

.. list-table::
   :header-rows: 1

   * - group
     - under +0.25 ns
     - below zero
     - worst (ns)
   * - bank reads, ``A_DOUT`` into ``rd_data``
     - 158
     - 13
     - -0.139
   * - hub and gridder into the SRAMs' ``A_DIN``
     - 11
     - 0
     - +0.043
   * - gridder weight lookup (``tap_weight``)
     - 4
     - 0
     - +0.068
   * - butterfly sums and products
     - 16
     - 0
     - +0.088
   * - Stolt mapper products
     - 0
     - 0
     - +0.426

The plan counted 154 read bits with 11 below zero and -0.137 ns, measured on
the same layout; our count with sign-off's extraction is four bits higher. By
bank, all 64 bits of ``u_bank[4]`` and 53 of ``u_bank[0]`` were under
+0.25 ns, none of ``u_bank[2]`` or ``u_bank[6]``. The read registers of banks 0
and 4 sat 850 to 880 um (mean) from their ``A_DOUT`` pins, in tile 1, with
their gate on tap 1 while their SRAM took tap 0:

.. list-table:: Worst read bit of two banks on release 1.5 at 8.0 ns
   :header-rows: 1

   * - part of the path (ns)
     - ``u_bank[4]``, bit 52
     - ``u_bank[6]``, bit 62
   * - SRAM clock to ``A_DOUT``
     - 6.782
     - 6.789
   * - ``A_DOUT`` to ``D``
     - 0.465, a ``sg13g2_buf_1`` driving 78 fF over 482 um
     - 0.314, a ``sg13g2_buf_1`` driving 45 fF over 242 um
   * - edge at ``D``, register's setup
     - 0.497, 0.472
     - 0.291, 0.400
   * - clock paths shared down to
     - ``clk_htree_0``
     - ``clk_leaf_2s_3_1``
   * - skew, capture minus launch plus CRPR
     - -0.181
     - +0.043
   * - slack
     - -0.139
     - +0.300

The causes and fixes of each group are in the specification. In short, the
reads lost to placement far from the SRAM (wire, a slow edge at ``D`` and a
clock shared only down to the first H-tree branch), and the other three groups
had never been repaired, because at 115 MHz they held more than the 0.50 ns
that the repairs aim for.

.. image:: grade125_read_base.png
   :alt: Read registers of release 1.5 near banks 4 and 5, far east of bank 4
   :width: 100%

.. image:: grade125_read.png
   :alt: Read registers of the 125 MHz grade in rows at the SRAMs of banks 4 and 5
   :width: 100%

The pictures (``make picture-read``) show the read registers of the west
banks and their output nets, release 1.5 above and the grade below, over banks
4 and 5. In release 1.5 bank 4's registers stood with bank 5's in tile 1s. In
the grade each bank's registers stand in three rows at its own pins.

Latency trace
-------------

The mean ``clk`` latency rose from 2.344 ns (release 1.4) to 2.579 ns
(release 1.5) in sign-off. We rebuilt release 1.4 from commit b9f4a3c (final
DEF md5 e8ec6bbc, equal to its record) and traced both layouts part by part
with ``make latency-trace`` on sign-off's slow SPEF. The trace reproduces the
recorded figures as the mean of the 263 ``ctl_clk`` registers. Means over the
switched registers, nominal delays at slow, in ns:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.4
     - release 1.5
     - 125 MHz grade
   * - root gate
     - 0.263
     - 0.276
     - 0.264
   * - trunk
     - 0.340
     - 0.428
     - 0.341
   * - H-tree, first level
     - 0.321
     - 0.392
     - 0.304
   * - H-tree, second and third levels
     - 0.361
     - 0.382
     - 0.332
   * - balance stages
     - 0.024
     - 0.092
     - 0.048
   * - tap
     - 0.133
     - 0.145
     - 0.143
   * - leaf levels, gates and gate buffers
     - 0.742
     - 0.730
     - 0.733
   * - switched mean
     - 2.295
     - 2.559
     - 2.264
   * - ``ctl_clk`` mean (sign-off ``clock_latency_ns``)
     - 2.344
     - 2.579
     - 2.347

Nothing grew below the taps: the leaves held 466 and 468 buffers, and the tree
stage's estimate on global routes was 2.388 and 2.380 ns. The rise was in the
routed trunk and the west H-tree branch. ``clk_trunk_0_net`` routed 2,434 um
over a span of about 1,870 um in release 1.5 (+31%, against 1,987 um, +6%, in
release 1.4) and ``clk_htree_0_net`` 1,497 um over 1,012 um (+48%, against
+10%), running south around the signal wire on Metal5 along the centre line.
The ECO stage then brought every tile to the latest, which gave tiles 2s and
2n a balance stage and 3s and 3n a second one, and each always-on line two more
``sg13g2_buf_2`` stages. The leaf builder's change of release 1.5 added no
latency.

The grade therefore keeps the leaf builder and bounds the trunk and H-tree
routes at 1.06 times their pins' half perimeter. In the release layout the
trunk routed 1,934 um (bound 1,974 um), ``clk_htree_0_net`` 1,019 um (bound
1,076 um) and ``clk_htree_1_net`` 1,067 um.

Trials
------

Placement, first read path (working tree of 020d1e2, THREADS=4). Registers
spread evenly in pin order over three rows. With ideal clocks and placement
parasitics, against release 1.5's placement timed at 8.0 ns: read group
+0.399 against -0.463 ns, ``A_DIN`` -0.108 against -0.347 ns, butterfly and
FFT engine -0.320 against -0.592 ns, gridder -0.153 against -0.575 ns, image
port -0.508 against -0.652 ns. The read path placement was kept.

Trial 1 (020d1e2, THREADS=8). The ECO stage met +0.253 ns and hold in three
rounds (373 delay cells). Sign-off failed ``electrical``: ``rebuffer7726/X``,
a buffer that the setup repair on global routes left at its 300 fF limit,
came out at 305.6 fF on sign-off's extraction. Setup +0.304 ns, hold
+0.014 ns, skew 0.275 ns, latency 2.335 ns. All groups were over +0.25 ns
(read +0.369 ns), but the SRAM's clock came after its read registers at banks
4 (by 0.044 ns) and 7 (0.063 ns), and the ``A_DOUT`` nets of the evenly spread
rows ran 64 to 143 um on average and up to 233 um. The trunk routed 2,111 um
and ``clk_htree_0_net`` 1,307 um. Fix: 10% of each load limit kept free by the
repairs on global routes, and the bound on the trunk and H-tree routes.

Trial 2 (trial 1 with both fixes, a copy of the working tree). ``electrical``
passed. The trunk routed 2,035 um against its bound of 1,984 um and
``clk_htree_0_net`` 1,030 um, and the switched mean fell by 0.023 ns, but the
always-on lines took one more stage and ``ctl_clk``'s mean rose to 2.422 ns.
Setup +0.281 ns, hold +0.011 ns, skew 0.325 ns (partial sign-off: timing,
electrical, clocks, power). The SRAM-before-registers order was still left to
chance. Fix: each register under its own pin (rows dealt in turn), and delay
stages ahead of a read gate where its SRAM would come after the earliest
register, measured in the ECO stage.

Trial 3 (7db669d, the release layout). The ECO stage put one stage ahead of
bank 4's read gate (its SRAM 0.045 ns after the earliest register at slow,
0.027 ns at fast) and met setup and hold in one round. The first read order
run stopped at an inverter pair that the repairs had put on an ``A_DOUT``
net, which the register search did not follow, and again at a reversed
pattern match; both were fixed before the run that counts.

Release layout
--------------

Sign-off of the grade (``signoff run signoff/sas_former_125mhz.toml
--record``): SIGNOFF PASS, 30 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 at 8.0 ns
     - 125 MHz grade
     - target
   * - setup, func and mbist, slow
     - -0.139 ns (timed only)
     - +0.352 ns
     - at least +0.25 ns
   * - read, ``A_DIN``, weight, butterfly, Stolt (worst of each)
     - -0.139, +0.043, +0.068, +0.088, +0.426
     - +0.471, +0.358, +0.351, +0.387, +0.370
     - at least +0.25 ns
   * - hold, slow and fast
     -
     - +0.136, +0.011 ns, margins 10 and 15 ps in the ECO stage, no per-pin margins
     - met
   * - sign-off skew
     -
     - 0.349 ns
     - at most 0.45 ns
   * - spread within a tile, tile means (clock report, slow)
     -
     - 0.240 ns, 0.140 ns (0.101 and 0.071 ns at fast)
     - at most 0.35 and 0.15 ns
   * - hold repair delay cells
     -
     - 371
     - at most 453
   * - utilization (floorplan check), spares
     -
     - 51.21%; 42 clusters, 936 cells, 10,333 um2, 1.51%
     - at most 52%, spares by release 1.5's rules
   * - static drop, VDD, VDD_SW, VSS
     -
     - 1.348%, 0.326%, 0.246%
     - within 1.6%
   * - clock power, total power
     -
     - 10.29 mW, 73.89 mW
     - reported
   * - mean ``clk`` latency (sign-off)
     - 2.579 ns
     - 2.347 ns
     -

The late read class is bank 4's 64 read registers, behind one
``sg13g2_buf_2`` ahead of their gate. Its window is from the SRAM's clock to
one stage after it. The clock report (``make clock-report``) leaves the class
out of the tile figures above and gives each SRAM against its read registers:

.. list-table:: Read registers after their SRAM's clock, slow (late arrival) and fast (early), ns
   :header-rows: 1

   * - bank
     - class
     - slow, first and last register after the SRAM
     - fast
   * - 0
     - tile
     - +0.082, +0.093
     - +0.036, +0.042
   * - 1
     - tile
     - +0.054, +0.059
     - +0.022, +0.027
   * - 2
     - tile
     - +0.094, +0.102
     - +0.039, +0.043
   * - 3
     - tile
     - +0.144, +0.155
     - +0.046, +0.052
   * - 4
     - late
     - +0.067, +0.080
     - +0.016, +0.024
   * - 5
     - tile
     - +0.077, +0.088
     - +0.033, +0.040
   * - 6
     - tile
     - +0.076, +0.088
     - +0.038, +0.043
   * - 7
     - tile
     - +0.116, +0.128
     - +0.055, +0.061

Bank 4's registers also lie inside tile 0s's range (2.282 to 2.509 ns at
slow), so counting them in would not change the spread there. The ``A_DOUT``
nets run 56 to 147 um on average and 242 um at most, and the edge at ``D`` is
under 0.1 ns on every bank's worst bit.

Clock network power by part (``flow/clock_power.py`` on the sign-off run, mW at
typical):

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - mW
   * - trunk and H-tree
     - 15
     - 0.505
   * - taps
     - 8
     - 0.261
   * - tap trees (``sg13g2_buf_4``, ``_8``, ``_16``)
     - 465
     - 7.114
   * - gate buffers and gate trees
     - 341
     - 0.758
   * - inferred gates, bank read gates, root gates
     - 303
     - 1.109
   * - always-on trunk, lines and their trees
     - 57
     - 0.497
   * - balance stages, the late read stage and the rest
     - 15
     - 0.051
   * - total
     - 1,204
     - 10.293

At 125 MHz the clock network draws 10.29 mW against 9.56 mW at 115 MHz, about
the ratio of the frequencies.

On the grade's final netlist ``make verify`` passed its eight runs (reset with
its two broken copies failing, the power cycle with its two, MBIST with the
stuck cell) and the capture simulation (85 loads, 5,147 bits compared, no
mismatch, each broken copy failing), and ``make scan-sim`` flushed all 24
chains with the cut and crossed copies failing. The capture's broken copy
``select_tied`` was at first not caught on this netlist: chain 5, flop 100 is
a gated flop here, and none of the 19 loads opened its gate with a differing
bit before it. The capture now also chooses loads that show a tied select on
every chain flop where the survey finds one (4,938 of 5,128 on the grade), and
catches it.

Not run
-------

Only the slow corner was traced for latency. The trunk's detour in release 1.5
was not pinned to global or detailed routing. Trial 2 was signed off in part
only. The Stolt mapper and the other groups were not given placement bounds;
the repairs alone brought them over +0.25 ns. 190 chain flops of the grade have
no capture load that shows a tied select (``select_coverage.txt``).
