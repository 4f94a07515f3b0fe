sas_former release 1.4
======================

Release 1.4 of the image former is the routed layout of commit 01bedfa. It
keeps the frozen RTL, outline, pins, TopMetal1 taps, regions, modes, limits,
trunk, H-tree and tap positions of release 1.3, and rebuilds what lies below
the taps. Each tap's tree is built from the registers up, four levels deep in
every tile, with buffers sized by their load, and each clock gate enters it at
the level that its own delay to its flops asks for, the bank read gates beside
the tap. The always-on registers take the clock through an always-on trunk of
the switched trunk's buffer and wire, so that they follow the switched ones at
slow and at fast. The tiles and the always-on lines are balanced on global
routes in the tree stage and again on the extracted layout in the ECO stage.
Hold repair runs in rounds, each routed and extracted again, until setup and
hold are both met on the stage's own extraction, with one margin per corner in
place of per-pin margins learned from an earlier layout. func and mbist no
longer time the scan data pins.

Release 1.3 stays at commit 2274598 (layout of commit a4bc473), and a build of
that commit gives its layout.

Sign-off
--------

``signoff run signoff/sas_former.toml --record`` on the layout of commit
01bedfa, with its views committed, gave SIGNOFF PASS and wrote
``runs/signoff.csv`` (``runs/clock-02.rst``). The netlist simulations, the
capture simulation, the scan flush and the floorplan check after every stage
passed. The fresh-clone build and the release run are recorded in
``runs/release-1.4.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - sign-off clock skew
     - 1.098 ns
     - 0.339 ns
   * - register spread within a tile, largest
     - 1.271 ns
     - 0.348 ns
   * - tile means, slow / fast
     - 0.256 / 0.093 ns
     - 0.092 / 0.040 ns
   * - always-on minus switched at the crossing registers, slow / fast
     - -0.010 / -0.099 ns
     - -0.031 / -0.040 ns
   * - mean latency at the ``clk`` registers, slow
     - 2.369 ns
     - 2.344 ns
   * - buffers and inverters of the ``clk`` tree
     - 1,046
     - 878
   * - clock network power, sign-off window
     - 10.65 mW
     - 9.47 mW
   * - setup slack, slow corner
     - +0.032 ns (func, mbist), +1.942 ns (shift, capture)
     - +0.509 ns (func, mbist), +1.550 ns (shift, capture)
   * - hold slack, fast corner
     - +0.0005 ns, with per-pin margins
     - +0.013 ns, every mode, with one margin per corner
   * - hold cells
     - 991 (14,600 um2)
     - 335 (5,338 um2)
   * - standard-cell area
     - 694,487 um2
     - 681,267 um2
   * - power in the scatter window
     - 69.2 mW
     - 68.0 mW
   * - port skew (func), clock slew
     - 0.433 ns, 132 ps
     - 0.188 ns, 132 ps
   * - static drop, worst rail
     - 0.30% (VDD_SW)
     - 1.27% (VDD)

What the chip sees
------------------

* The mean latency of ``clk`` at the block's registers is 2.30 ns at slow and
  1.07 ns at fast (2.37 and 1.12 ns at release 1.3). The chip's tree must be
  balanced to it, and the Liberty views carry it in their arcs
  (``doc/integration.rst``).
* ``cfg_aclk`` leaves the block 0.28 ns after the switched mean at slow and
  0.06 ns after it at fast. The AXI4-Lite budgets count from it, as before.
* The always-on rail drops 15.3 mV inside the block at full-rate gridding,
  which leaves the chip 4.9 mV of the 24 mV budget at 1.25 times that power.
* The outline, pins, taps, regions, modes and port budgets are those of
  release 1.3. The views in ``views/`` were written again from the new layout.

Known weaknesses
----------------

* Two targets carried from release 1.3 stay missed and listed in
  ``signoff/pending``: the mean latency (2.344 ns against 1.8 ns) and the clock
  power (9.47 mW against 8.06 mW). The third, at most 900 tree cells, is met
  with 878.
* Setup at slow ends at +0.509 ns, 9 ps over the target, on bank 0's read
  into its read register. The register spread within tile 2n is 0.348 ns,
  2 ps under its target. Small changes to the flow moved the within-tile
  spread between 0.27 and 0.39 ns from one trial to the next.
* The tree stage's global routes price the trunk's and H-tree's wires
  differently from one run to the next by up to 0.1 ns, so the balance of the
  tiles and lines is set again on extraction in the ECO stage. The routed
  H-tree still takes a detour of 33% on one second-level branch.
* Sign-off's extraction gives the trunk rule's wires about 40% more resistance
  and 15% less capacitance than the stages' extraction. The always-on trunk
  carries the same rule so that both sides move together, but a path between
  a trunk-rule wire and an ordinary one can still read up to 37 ps worse at
  fast in sign-off than in the stage (the correlation in ``runs/clock-02.rst``).
* The hold margin of 15 ps at fast is the least that left no endpoint short on
  both layouts measured; 10 ps would have left 13 short on this one.
* The always-on trunk's buffer on the corridor puts the worst static drop of
  the block on VDD (1.27%, 15.3 mV), within the limit but far above the
  switched rail's 0.29%.
* No repair rebuilds cones of logic any more, because a rebuilt cone took in
  isolation clamps twice. The repairs lose that move.
* Sign-off's comparison of the final netlist with the RTL is not a full
  proof: 238 of its 20,446 compare points, all in the FFT butterfly's
  products, rest on 20,000 random cycles. The project's own equivalence proof
  (``make eq``) is of the placed netlist.
* The clock report was not run at typical. Capture still runs at the tester's
  clock, with no on-chip clock controller.
