The 115 MHz part in a 3:1 outline (release 2.1)
===============================================

Release 2.1 lays out RTL 2 at 115 MHz a third time, as the level
``sas_former_3to1``, in a die of 3,504.00 x 1,168.02 um for a chip whose slot
takes at most 3,515 x 1,172 um. Function, clocks, modes, supplies, test and
port budgets are the 115 MHz part's, and the level is built from the same
constraint file, repair target (+0.50 ns) and hold floor. Only the outline and
what follows from it change. The layout inputs are those of commit 22da428,
and later commits change none of them. The release layout is the level's first
full layout (``make LEVEL=sas_former_3to1 final``, THREADS=8): final DEF md5
40e9435b, GDS md5 4ccd4a02 (``views/layout_digests.txt``). The two 4:1 levels
keep their release 2.0 layouts.

.. image:: outline3_routed.png
   :alt: Routed 3:1 outline, with the ping buffers facing each other in the channel
   :width: 100%

.. image:: outline3_clock_tree.png
   :alt: Clock trunk, H-tree, taps, always-on trunk and scan_en distribution of the 3:1 outline
   :width: 100%

Outline
-------

The base's routed layout (release 2.0, 115 MHz) has 2,091,526 um2 of cells
without fill and macros. At 51.6%, the middle of the 51% to 52% that the
routed layout must end in, that needs 4,053,345 um2 of core. As a 3:1 strip of
whole sites and rows this is 7,280 sites by 307 rows, 3,494.40 x 1,160.46 um
(4,055,111 um2), and with the 4.8 um and 3.78 um margins a die of 3,504.00 x
1,168.02 um (4,092,742 um2). Sized at exactly 52% the core would have been
full before the new placement added a cell. The routed layout measured 51.27%
(685,881 um2 of cells and 1,393,352 um2 of macros, floorplan check on the
final DEF), 50.55% at placement, so the outline stands as planned.

Four banks a row fit, 118.4 to 118.9 um apart (the places are rounded down to
sites). A fifth macro does not: 4 x 784.48 + 702.83 = 3,841 um against the
core's 3,494.40 um. The ping buffers therefore stand in the channel, which
between the bank rows' halos spans y = 235.12 to 932.90 um. They are centred
on the H-tree's west node, a quarter of the core's width from its west edge,
so that the trunk, every branch, node and tap and the centre stay clear of
them, and 175 um from the bank rows' pin edges. The floorplan script selects
this by level (``ping_arrangement`` and ``ping_clearance`` in
``flow/settings.tcl``), and the 4:1 levels keep the pings in their rows.

Ping arrangements at placement
------------------------------

Both arrangements were placed in scratch copies at THREADS=4 and judged by
``make place-groups GROUPS_ROUTE=1`` (``flow/analysis/place_groups.tcl``):
setup slack by group at slow with ideal clocks and placement parasitics, bank
bus lengths, and a quick global route that allows congestion and reports its
overflow. The back-to-back copy set ``ping_arrangement back_to_back``. Its
corridor moved onto the rows just north of the pair (y = 767.34 to 774.90 um),
because the pair covers the centre line, and its pins were placed from its own
netlist. Neither copy ran the floorplan check. Release 2.0's placement gave
937 tracks of overflow in the same global route and routed clean.

.. list-table:: Arrangements at placement (ns at slow, ideal clocks)
   :header-rows: 1

   * - round and arrangement
     - WNS
     - read
     - bank bus
     - ping out
     - ping in
     - TNS
     - overflow
     - global-route WNS
   * - 1, facing
     - -0.341
     - +1.252
     - -0.341
     - +0.708
     - +6.436
     - -0.6
     - 283 tracks on 244 edges
     - -0.085
   * - 1, back to back
     - -0.097
     - +1.261
     - +0.324
     - +0.995
     - +6.654
     - -0.1
     - 607 on 445
     - +0.071
   * - 2, facing (kept)
     - +0.117
     - +1.253
     - +0.117
     - +1.095
     - +6.851
     - 0.0
     - 649 on 465
     - +0.133
   * - 2, back to back
     - -0.143
     - +1.260
     - +0.191
     - +0.982
     - +7.193
     - -0.1
     - 774 on 534
     - +0.038

Round 1 showed the hub's bank buses too long in both arrangements. The worst
bank-bus path of the facing copy ran from ``u_gridder.source_select[1]`` to
``A_DIN[62]`` of bank 7, and the longest run from a register that reaches all
eight banks was 2,373 um (``u_mbist.bist_en`` to bank 3's ``A_BIST_EN``,
2,385 um back to back). Such a register is within about 1,744 um of every pin
it drives only at the centre of those pins: half of 2,709.60 um, the distance
from one pin of bank 0 to the same pin of bank 3, plus half of the 777.78 um
between the rows' pin edges. Global placement had left them up to 630 um off
it. ``flow/hub_registers.tcl`` now places the 65 registers that reach all
eight banks (``write_data_second`` of the bank crossbar and ``bist_en``) on
the free switched sites nearest the centre of the pins each reaches, fixed
through global placement and freed for the legalizer, for this level only. A
first version searched along a row before trying the next and left them up to
190 um off (1,943 um); the release version takes the nearest free site over
the 40 nearest rows, 5.6 um off on average.

In round 2 facing has the better WNS, ping path, global-route slack and TNS,
and back to back the better bank-bus slack and a third more overflow in the
quick route. Facing also keeps the clock trunk, the H-tree's spine and west
node and the always-on corridor on the centre line, which passes between the
pings' halos (y = 547.09 to 620.93 um). Back to back, all of them would have
had to leave the centre line with their mirrors. Facing was kept.

.. image:: outline3_facing_place.png
   :alt: Facing pings at placement, round 2
   :width: 100%

.. image:: outline3_b2b_place.png
   :alt: Back-to-back pings at placement, round 2
   :width: 100%

Tiles, taps and trunks
----------------------

The released tile script took for the channel the widest span of the core's
height that no macro and its halo covers. With the facing pings in the
channel that is one of the two 95 um bands between a bank row's halo and a
ping's halo (235.12 to 330.12 or 837.90 to 932.90 um), which would have
clamped the four taps of the other half into it. This was derived from the
script, not run. ``channel_span`` in ``flow/tiles.tcl`` now leaves the ping
buffers out, and in the 4:1 outline the banks' halos already cover the pings,
so the span there is the same. CI's base digests (synthesized netlist and
placed DEF of the 115 MHz 4:1 level, rebuilt at THREADS=4 from 22da428 in a
scratch copy) matched, and the fresh-clone build of release 2.1 rebuilt both
4:1 layouts equal to their digests (``runs/release-2.1.rst``).

The designed positions follow from the core and the channel. The tiles are
873.6 x 580.23 um, with their taps at their centres, x = 441.6, 1,315.2,
2,188.8 and 3,062.4 um and y = 293.9 and 874.1 um. The trunk runs 1,614 um
from the west region's east edge to the centre, and the H-tree's branches are
873.6, 436.8 and 290.1 um, 1,600.5 um from the centre to every tap. Against
the 4:1 outline's 1,852 um of trunk and 1,766 um to a tap, the trunk is 238 um
and the path from the root to a tap 404 um shorter. The column nodes stand
45 um outside the ping halos and the west node between them. The floorplan
check found every tap in its own tile and every designed cell and branch off
the macro halos, on the placed, tree and final DEFs of the layout and after
every stage of the fresh-clone build.

.. list-table:: Trunk-rule nets on the routed layout (latency trace, um)
   :header-rows: 1

   * - net
     - routed
     - span
     - bound
   * - ``clk_trunk_0_net``
     - 1,673
     - 1,630
     - 1,727
   * - ``clk_htree_0_net`` / ``clk_htree_1_net``
     - 897 / 912
     - 870 / 901
     - 923 / 955
   * - ``clk_aon_trunk_0_net`` / ``_1_net``
     - 1,970 / 1,945
     - 1,965 / 1,938
     - 2,083 / 2,058

The trunk and the H-tree's east-west branches routed mostly on Metal3
(1,626 um of the trunk's 1,673 um).

Layout
------

The first full layout met every target, so it is the release layout. Its
first sign-off run stopped when the disk filled up during the run. Space was
freed and the run repeated. Neither the run nor the design was changed.
The level's floorplan faults then ran 26 of 28. Two new cases gave coordinates
from an earlier trial DEF, and one moved the H-tree node onto the corridor.
Their expected lines were made independent of the legalized positions and the
node's move kept off the corridor. The check's items did not change, and all
28 faults then failed the check as they must.

.. list-table:: Release layouts (sign-off with --record unless noted)
   :header-rows: 1

   * - figure
     - 115 MHz, 4:1 (release 2.0)
     - 3:1 outline
     - target
   * - every check
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed
     - PASS
   * - die
     - 4,046.88 x 1,016.82 um
     - 3,504.00 x 1,168.02 um, 4,092,742 um2
     - within 3,515 x 1,172 um and 4,114,950 um2
   * - routed utilization, spares
     - 51.33%, 1.50%
     - 51.27%, 42 clusters, 936 cells, 1.53%
     - 51% to 52%
   * - setup, func and mbist
     - +0.905 ns
     - +0.732 ns
     - at least +0.50 ns
   * - hold, fast / slow
     - +0.019 / +0.048 ns
     - +0.013 / +0.027 ns
     - met
   * - skew / spread within a tile / tile means
     - 0.251 / 0.235 / 0.078 ns
     - 0.395 / 0.337 / 0.115 ns
     - at most 0.45 / 0.35 / 0.15 ns
   * - late read class
     - bank 7
     - banks 4 and 5, one stage each
     - reported
   * - SRAM clock before its first read register, slow / fast
     - +0.064 / +0.014 ns
     - +0.047 / +0.001 ns (bank 4)
     - no later
   * - longest bus from a hub register
     - 2,790 um at placement
     - 1,763 um (best place 1,744 um)
     - about 1.8 mm
   * - hold repair delay cells
     - 370
     - 377
     - at most 453
   * - static drop VDD / VDD_SW / VSS
     - 1.268 / 0.283 / 0.226%
     - 1.065 / 0.273 / 0.306%
     - within 1.6%
   * - scan
     - 24 chains, longest 259
     - 24 chains, longest 259
     - at most 500
   * - throughput
     - 2,220 cycles
     - 2,220 cycles
     - at most 3,072
   * - mean latency, clock power, total power
     - 2.434 ns, 9.51 mW, 68.37 mW
     - 2.289 ns, 9.33 mW, 67.91 mW
     - pending 1.8 ns and 8.06 mW

Skew, spread and tile means come from the clock report
(``make clock-report``), the read order from its read-register table, the
hub bus from ``make place-groups GROUPS_STAGE=final``, and the utilization and
spares from the floorplan check on the final DEF. The VDD drop is worst at
``clk_aon_trunk_1`` on the corridor (12.8 mV). The regions' densities were
49.2% (west), 2.0% (corridor) and 20.2% (east) at placement and 52.5%, 3.9%
and 27.2% on the final DEF.

The bus from a read register of one bank through the accumulate logic into
another bank's ``A_DIN`` is longer than a hub bus, up to 2,549 um (bank 2's
``bank_rdata[138]`` to bank 4's ``A_DIN[10]``), and release 2.0 had 2,992 um.
The read registers stay at their own SRAMs, so that run was not shortened.

The clock report's spread within a tile is largest in tile 1n (0.337 ns at
slow). Banks 1 and 6 have their SRAM clock about 0.3 ns before their read
registers, which the path skew within a tile shows as 0.319 ns
(``A_CLK`` of bank 1 to ``rd_data[56]``). The latency trace gives 2.193 ns
nominal at slow over the switched registers: port 0.122, root gate 0.265,
trunk 0.325, H-tree 0.300, 0.196 and 0.136, balance 0.092, tap 0.181, leaves
0.184, 0.103 and 0.101, and clock gates 0.091 and 0.097 ns.

Not run
-------

* Neither arrangement's placement ran the floorplan check, and the back-to-back
  arrangement was not carried past placement. Its tree was not built.
* The released tile script was not run on the 3:1 outline. The bands it would
  take are derived above.
* The quick global route of ``place-groups`` is not the route stage's, which
  runs after the tree with its rules and bounds. That one ended at 525 tracks
  of overflow on 407 edges with no edge short of tracks (release 2.0's 115 MHz
  part: 1,052 on 602), and detailed routing ended with no violation.
* Hold at fast (+0.013 ns) is inside the ECO stage's 15 ps margin. It was not
  raised further.
