sas_former release 1.3
======================

Release 1.3 of the image former is the routed layout of commit a4bc473. It
keeps the frozen RTL, outline, pins, TopMetal1 taps, regions, modes and
limits, and replaces the tree builder's stock clock topology with a designed
distribution. The switched clock gate, moved to the west region's edge on the
channel's centre line, drives one trunk buffer to the centre of the strip, and
an H-tree with one ``sg13g2_buf_16`` for each branch reaches a tap at the
centre of each of eight tiles. The tree builder clusters each tile's sinks
under its tap. The always-on registers on ``clk`` and ``ctl_clk`` hang from
delay lines balanced to the switched registers, and tiles that see the clock
early get delay stages ahead of their taps. ``scan_en`` has the same shape in
two parts split by power domain, built at placement and kept from design
repair.

Release 1.2 stays at commit 25d2813 (layout of commit 3bc4e96), and a build of
that commit gives its layout.

Sign-off
--------

``signoff run signoff/sas_former.toml --record`` on the layout of commit
a4bc473, with its views committed, gave SIGNOFF PASS and wrote
``runs/signoff.csv`` (``runs/clock-01.rst``). The netlist simulations, the
capture simulation, the scan flush and the floorplan check on the final DEF
passed. The fresh-clone build and the release run are recorded in
``runs/release-1.3.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - mean latency at the ``clk`` registers, slow
     - 2.381 ns
     - 2.369 ns
   * - buffers and inverters of the ``clk`` tree
     - 1,555
     - 1,046
   * - clock network power, sign-off window
     - 10.07 mW
     - 10.65 mW
   * - ``scan_en`` buffers, levels
     - 1,336, up to 21
     - 884, at most 10
   * - setup slack, slow corner
     - +0.560 ns (func, mbist), +1.587 ns (shift, capture)
     - +0.032 ns (func, mbist), +1.942 ns (shift, capture)
   * - hold slack, fast corner
     - +0.001 ns
     - +0.0005 ns, every mode
   * - hold cells
     - 453 (6,089 um2)
     - 991 (14,600 um2)
   * - standard-cell area
     - 682,069 um2
     - 694,487 um2
   * - power in the scatter window
     - 68.7 mW
     - 69.2 mW
   * - port skew (func), clock slew, clock skew
     - 0.262 ns, 68 ps, 0.453 ns
     - 0.433 ns, 132 ps, 1.098 ns

What the chip sees
------------------

* The mean latency of ``clk`` at the block's registers is 2.37 ns at slow and
  1.12 ns at fast. The chip's tree must be balanced to it, and the Liberty
  views carry it in their arcs (``doc/integration.rst``).
* ``cfg_aclk`` leaves the block 0.30 ns after the switched mean at slow and
  0.01 ns after it at fast. The AXI4-Lite budgets count from it, as before.
* The outline, pins, taps, regions, modes and port budgets are those of
  release 1.2. The views in ``views/`` were written again from the new layout.

Known weaknesses
----------------

* Three targets of the distribution are missed and listed in
  ``signoff/pending``: the mean latency (2.369 ns against 1.8 ns), the count
  of tree cells (1,046 against 900) and the clock power (10.65 mW against
  8.06 mW). The specification derives about 2.1 ns, the plan's 1.8 ns having
  left out each buffer's own delay, and the causes of all three are in
  ``runs/clock-01.rst``.
* The flops behind a gate, and above all the 64 behind each bank read gate,
  see the clock up to 0.6 ns after the plain registers of their tile, where
  the gate's net had no room to move up a level. Sign-off's clock skew is
  1.098 ns, hold repair added 991 cells, and setup at slow ends at +0.032 ns,
  on the input ``scan_in[20]`` into a leaf of tile 2n that sees the clock
  0.34 ns early.
* Hold at the fast corner ends at +0.0005 ns, at the BIST read enable of a
  ping macro. The margins were learned from one earlier layout of this tree.
* Only 18 inferred gates have their flops within the 35 um that a drive-1
  gate can drive within the clock slew limit. 192 of the others take one
  buffer and 25 a tree from the builder.
* A layout with six rounds of late-gate moves met setup with +0.559 ns, but
  its repair put logic beside the ``out_busy`` clamp into the always-on
  corridor, where switched flops drove it. The floorplan check on its final
  DEF caught it, and ``make signoff`` now runs that check.
* The clock report was not run at typical. Capture still runs at the tester's
  clock, with no on-chip clock controller.
