sas_former release 1.5
======================

Release 1.5 has two parts. The base is the routed layout of commit 007ebee:
the frozen RTL, outline, pins, regions, modes, limits and clock distribution
of release 1.4, with 42 clusters of spare cells in both domains. ECO 1 is a
metal-only change of that layout on its spares, which makes ``ID`` read
0x5A5F0002 and lets any write clear ``DROP_COUNT``. Its masks below Metal1
are the base's, and its LEF equals the base's. Its layout is made by the
script of commit f0b1fa1 on the base of commit 007ebee.

Release 1.4 stays at commit b9f4a3c (layout of commit 01bedfa), and a build of
that commit gives its layout.

What changed
------------

* Spare cells (``flow/spares.tcl``). 42 clusters, 936 cells with their 221
  tie cells, 10,333 um2 or 1.51% of the cell area: eight in the west region
  sized from ECO 1 (twice its count of each type, eight AND gates a
  cluster), three on the corridor and two in the east region without a flop,
  and 29 in the tiles in proportion to their cells with at least two a tile.
  They are placed from the global placement, off the densest part of their
  area and clear of the clock and ``scan_en`` distribution's designed
  positions, and fixed before detailed placement. Every input is tied low by
  a tie cell of the cluster, and the spare flops are held in reset, on no
  chain.
* Every query of the flow leaves spares out by their name, and the floorplan
  check holds them to their domain, tile, rows, supply and ties, with two new
  broken inputs that it fails.
* The leaf builder keeps a gate's level unless another is 30 ps better and
  always builds the last levels asked for, so its builds settle (four) and
  no gate is left a level late.
* The abstract obstructs each routed layer whole, so that a metal-only ECO
  keeps the LEF.
* ECO 1: the RTL and bench changes are patches in ``eco/`` applied to copies,
  the patched RTL is synthesized again, and ``eco/layout.tcl`` wires 43 west
  spares and routes 105 nets again on Metal2 to Metal5 after checking the
  rebuilt base against the masks' digests. It has its own sign-off
  configuration with a ``[frozen]`` table and goals of no cell added, moved,
  resized or removed. ``make signoff`` builds and signs off both parts.

Sign-off
--------

``signoff run --record`` gave SIGNOFF PASS on both configurations at the
release layouts (``runs/release-1.5.rst``). The records are
``runs/spare-01.rst`` and ``runs/eco-01.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5 base
     - ECO 1
   * - setup slack, func and mbist, slow
     - +0.509 ns
     - +0.537 ns
     - +0.537 ns
   * - hold slack, worst (fast)
     - +0.013 ns
     - +0.005 ns
     - +0.005 ns
   * - sign-off clock skew
     - 0.339 ns
     - 0.329 ns
     - 0.329 ns
   * - register spread within a tile, largest
     - 0.348 ns
     - 0.266 ns
     - the base's clock tree
   * - delay cells of hold repair
     - 335
     - 357
     - 357
   * - spare cells
     - none
     - 936, 10,333 um2 (1.51%)
     - 893 unused, 43 in use
   * - clock network power / total power
     - 9.47 / 68.03 mW
     - 9.56 / 68.44 mW
     - 9.56 / 68.44 mW

Known weaknesses
----------------

* Hold at fast is +5 ps at sign-off, against the stage's own +17 ps. The
  margin of 15 ps at fast that the ECO stage keeps was derived on release
  1.3's layout (specification, section Clock distribution) and left 5 ps here.
* The mean latency at the ``clk`` registers rose from 2.344 to 2.579 ns, and
  its cause was not traced. It is no target of this release, and the 1.8 ns
  of release 1.3 stays pending, with the clock power of 8.06 mW.
* Three of ECO 1's five ``ID`` decode NOR gates sit 150 to 205 um from their
  registers, because the cluster beside the ``read_word`` registers holds only
  two NOR gates. Timing has over 12 ns to spare there.
* The spare positions follow the placement of this release. A change far from
  every cluster of its domain would need long wires.
* The unit bench of ``cfg_regs`` (``tb/unit``) still expects the old ``ID``
  and was not patched or run on ECO 1.
