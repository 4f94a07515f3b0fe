ECO 1 in metal alone on the release 1.5 base
============================================

ECO 1 makes ``ID`` read 0x5A5F0002 and lets any write clear ``DROP_COUNT``
(doc/interface.rst, section ECO 1). The frozen RTL, bench and scripts stay as
they are. ``eco/eco1_rtl.patch`` and ``eco/eco1_tb.patch`` are applied to
copies, the patched RTL is synthesized again for the equivalence check, and
``eco/layout.tcl`` makes the change on the final database of the release 1.5
base (layout of commit 007ebee), whose DEF and GDS digests it first checks
against ``eco/base_digests.txt``.

The unit bench of ``cfg_regs`` now runs on the patched copies too (``make
eco-unit``, which ``make eco-signoff`` runs), with the new ``ID`` and tests of
the clear aimed at the clock edges of the write, a read and a dropped ping. It
passed on the patched RTL and failed at its first read of ``ID`` on the
unpatched RTL (85 errors when let run on, every clear case among them), as the
unpatched bench failed on the patched RTL.

.. image:: eco1.png
   :alt: ECO 1's new nets and the register nets that they read, over the always-on west region
   :width: 40%

The picture (``make picture-eco``) shows the west region: ECO 1's 43 new nets
with the spares that drive them in yellow, and the 24 register output nets
that gained a load in cyan.

Mapping against the west region's spares
----------------------------------------

The change was mapped by hand on the release 1.4 netlist first (the
specification's section ECO 1 gives the logic), and the west region was
sized from the count. ``eco/layout.tcl`` applies the same mapping by query on
the release 1.5 base, from ``build/sas_former_eco1/final/eco1.rpt``:

.. list-table::
   :header-rows: 1

   * - type
     - ECO 1 takes
     - west spares
     - left after ECO 1
   * - ``sg13g2_nor2_1``
     - 8
     - 16
     - 8
   * - ``sg13g2_and2_1``
     - 29
     - 64
     - 35
   * - ``sg13g2_inv_1``
     - 2
     - 16
     - 14
   * - ``sg13g2_buf_4``
     - 2
     - 8
     - 6
   * - ``sg13g2_mux2_1``
     - 1
     - 8
     - 7
   * - ``sg13g2_or2_1``
     - 1
     - 16
     - 15

The counter ``drop_count`` has no clock gate. ``ctl_clk`` registers are not
gated (specification, section Clock gating), so its enable lies in the
next-state logic, and the plan's "enable of the counter's inferred clock
gate" has nothing to change. The clear reaches the 16 data inputs only.

Each mapped cell took the nearest unused west spare of its type, and three
passes then swapped spares while that shortened the wiring (19, 3 and 0
moves). Distances from each cell to the drivers of its inputs and to its
loads, centre to centre:

* the write decode: 2 to 76 um to its registers and neighbours, but 122 um
  from ``a7`` to the clear and 125 um from the clear to the bit-0 mux;
* the clear's buffers: 13 to 25 um to ten of their loads, 129 to 180 um to
  the other five;
* the 15 data ANDs: 32 to 95 um to their register;
* the ``ID`` decode: 150 to 205 um for three of its five NOR gates, because
  the one cluster beside the ``read_word`` registers holds only two.

The longest reach is 205 um, on paths with more than 12 ns of setup slack.

Routing
-------

105 nets were routed again, on Metal2 to Metal5, none above: the 43 new nets,
24 register outputs that gained a load, 18 next-state nets whose register
input moved, and 20 tie nets whose loads changed (4 of them now drive
nothing). Together 7,046 um of wire: 1,799 um on Metal2, 2,320 on Metal3,
2,755 on Metal4 and 172 on Metal5. The detailed router also moved 3 nets that
the ECO did not touch, beside them (``scan_en_aon_0_22_net``, ``net11189``,
``net12273``), so sign-off counts 108 rerouted nets. It left no violation and
no antenna. A repair of antennas on the global routes with jumps only was
tried on a trial base and left out: on the routed database it put jumps into
the old guides of 194 untouched nets, which the router then routed again.

The ``[frozen]`` table
----------------------

``signoff/sas_former_eco1.toml`` starts from the base's final DEF and keeps
ports, pins, pin order, outline, placement, base layers and the clock tree.
Its goals bound cells added, moved, resized and removed at 0.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 108
   * - frozen items
     - 7 of 7 passed

Timing of the changed paths
---------------------------

Worst slack over the modes at each changed register input and each register
output that gained a load, on the base and after ECO 1 (``eco1.rpt``, the
stage's own extraction), in ns:

.. list-table::
   :header-rows: 1

   * - pins
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - ``drop_count[15:0]/D``
     - 12.742 to 15.784 → 12.399 to 14.625
     - 15.248 to 16.442 → 15.127 to 16.011
     - 0.669 to 0.772 → 0.869 to 1.106
     - 0.244 to 0.277 → 0.318 to 0.389
   * - ``cfg_rdata[1:0]/D``
     - 13.374, 13.482 → 12.917, 12.785
     - 15.527, 15.559 → 15.377, 15.329
     - 0.761, 0.885 → 1.085, 1.256
     - 0.270, 0.319 → 0.381, 0.441
   * - the 24 register outputs
     - 12.243 to 13.703 → 12.162 to 13.511
     - 15.107 to 15.649 → 15.079 to 15.591
     - 0.502 to 0.761 → 0.552 to 0.942
     - 0.175 to 0.270 → 0.192 to 0.330

Setup and hold are met in metal alone, and no spare was needed as a delay.
The design's worst slacks are unchanged: func and mbist setup +0.526 ns at
slow, hold +0.017 ns at fast.

Trials
------

The script was developed on copies of two trial bases. On the first, the
ECO's abstract had three more Metal3 obstructions over the west region than
the base's, because the abstract followed the routing. The views now obstruct
each routed layer whole, and both abstracts are equal byte for byte. The
router's own antenna cure by diodes is switched off for this route (an option
of the router's, in ``tools/``), so an antenna could only be cured by a jump;
none arose.

Not run
-------

The hold margin check on changed paths never fired, and the branch that takes
a signal from a buffer where a register's output is at the fanout limit never
ran (the busiest output went from 6 to 7 loads).
