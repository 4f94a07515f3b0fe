Spare cells in both domains (release 1.5 base)
==============================================

Release 1.5 adds spare clusters to the layout of release 1.4, so that ECO 1
and any later fix can be made in metal alone. The RTL, outline, pins, regions,
limits, modes and clock distribution are those of release 1.4. The spares are
placed by ``flow/spares.tcl`` between global and detailed placement; their
composition, counts and placement rules are in the specification's section
"Spare cells". The release base is the layout of commit 007ebee.

.. image:: spares.png
   :alt: Spare clusters over the final floorplan, always-on in yellow, switched in cyan, with the trunk, H-tree and taps in red
   :width: 100%

The picture (``make picture-spares``) draws each cluster by its tie cells and
tie nets: always-on clusters in yellow (eight in the west region, three on the
corridor, two in the east region), switched clusters in cyan, and the clock
trunk, H-tree and tap nets in red.

The spares
----------

From ``build/sas_former/place/spares.rpt`` and the floorplan check on the final
DEF (``flow/check_floorplan.py``):

.. list-table::
   :header-rows: 1

   * - area
     - placed cells
     - clusters
     - spare cells with ties
     - area (um2)
   * - west region (``cfg_regs`` cells)
     - 261
     - 8
     - 232
     - 2,482
   * - corridor
     - 0 at global placement
     - 3
     - 57
     - 512
   * - east region
     - 50
     - 2
     - 38
     - 341
   * - tiles 0s, 1s, 2s, 3s
     - 419, 4,107, 8,688, 824
     - 2, 3, 6, 2
     - 42, 63, 126, 42
     - 3,378
   * - tiles 0n, 1n, 2n, 3n
     - 1,751, 8,703, 6,932, 930
     - 2, 7, 5, 2
     - 42, 147, 105, 42
     - 3,620
   * - all
     -
     - 42
     - 936 (221 ties)
     - 10,333

By type: 84 each of NAND2, NOR2, OR2 and INV, 132 AND2, 42 each of AOI21,
OAI21, MUX2, XOR2 and ``sg13g2_buf_4``, 37 scan flops with reset and 221 tie
cells. The spares are 1.51% of the final standard-cell area (the check's
figure, 10,333 of 685,000 um2 without them), under the 2% bound. The east
region holds 32.3% of its area in cells with its spares (0.60 allowed), and
utilization is 51.29% against 50.92% at release 1.4. Every spare passes the
floorplan check's new rules on the placed, tree and final DEFs: in its
area's region or tile, on rows of its own supply, fixed, every input on a tie
of its own cluster, no output load, no spare flop on a chain, and no spare in
use in the base layout.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
     - cause, and what came next
   * - 1
     - spares as above, the leaf builder of release 1.4 (three measured
       builds)
     - final layout signed off except the committed views; spread within
       tile 2s 0.398 ns (at most 0.35), sign-off skew 0.394 ns
     - ``clockgate$_139`` and two more gates of tile 2s hung a level late
       (their registers 0.18 ns after the tile's mean). After the third build
       9 gates still asked for another level, and the loop stopped without
       building what they asked. Next: more builds.
   * - 2a
     - five measured builds
     - failed the new floorplan check at placement: 51 cells of 9 switched
       clusters outside their tiles
     - a run of a cluster near a tile's edge took the nearest free row place
       across the edge. Runs are now held to their area's box.
   * - 2
     - five measured builds, runs held to their area
     - spread 0.372 ns (tile 2s); after five builds 7 gates still asked for
       another level
     - Gates about halfway between two levels swapped from build to build,
       because each move shifts the levels' arrivals (a level is 0.15 to
       0.23 ns). Next: keep a gate's level unless the other is clearly
       better, and always build the last levels asked for.
   * - 3
     - a gate moves only for a gain of 30 ps, four measured builds, the last
       levels asked for are built
     - settled after four builds (0 asks); spread 0.266 ns (tile 2n), tile
       means 0.095 / 0.033 ns, every sign-off check passed but the committed
       views and the record
     - taken. The views' abstract was then made to obstruct each routed
       layer whole (for ECO 1's LEF), and the release run (commit 007ebee)
       rebuilt trial 3's final DEF and GDS bit for bit.

Cost against release 1.4
------------------------

Sign-off figures of the release base (``signoff run signoff/sas_former.toml
--record``), and the clock report (``make clock-report``) and floorplan check
on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (01bedfa)
     - release 1.5 base (007ebee)
     - target
   * - setup, func and mbist, slow
     - +0.509 ns
     - +0.537 ns (+0.526 ns on the ECO stage's extraction)
     - at least +0.50 ns, met
   * - hold, every mode, worst (fast)
     - +0.013 ns
     - +0.005 ns, no per-pin margins
     - met
   * - sign-off clock skew, func
     - 0.339 ns
     - 0.329 ns
     - at most 0.45 ns, met
   * - spread within a tile, max (slow)
     - 0.348 ns (2n)
     - 0.266 ns (2n)
     - at most 0.35 ns, met
   * - tile means, slow / fast
     - 0.092 / 0.040 ns
     - 0.095 / 0.033 ns
     - at most 0.15 ns, met
   * - always-on minus switched at the crossing registers, slow / fast
     - -0.031 / -0.040 ns
     - -0.016 / -0.076 ns
     - within 0.10 ns, met
   * - delay cells of hold repair (hold-named cells, buffers included)
     - 335 (476)
     - 357 (471)
     - at most 453, met
   * - mean latency at the ``clk`` registers (sign-off)
     - 2.344 ns
     - 2.579 ns
     - not a target of this release; 1.8 ns stays pending
   * - clock network power / total power
     - 9.47 / 68.03 mW
     - 9.56 / 68.44 mW
     - (8.06 mW stays pending)
   * - cell area (sign-off)
     - 681,267 um2
     - 696,428 um2, of it 10,333 of spares
     -
   * - utilization (floorplan check)
     - 50.92%
     - 51.29%
     - at most 52%, met
   * - static IR drop, worst rail
     - 1.27% (VDD)
     - 1.245% (VDD)
     - within the locked limit, met

The mean latency rose by 0.24 ns. Its cause was not traced: the tree stage's
own estimate on global routes gives a switched mean of 2.380 ns at slow, and
the rise appears between that estimate and the extracted layout, together
with the leaf builder's change (trial 1, with the old builder, gave 2.488 ns).
The spares themselves cost little. They draw only leakage, and setup, hold
and skew stay within release 1.4's targets with them in place.

Not run
-------

The clock report was not run at typical. The positions of the spares were
judged on the picture and the floorplan check, not on the distance of each
cluster to the logic that a future change would need.
