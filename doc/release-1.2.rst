sas_former release 1.2
======================

Release 1.2 of the image former is the routed layout of commit 3bc4e96. It
keeps the frozen RTL and outline and signs off the scan test. A fourth mode,
``capture``, times the capture pulse at the tester's 50 ns with
``test_mode`` high and ``scan_en`` as an input of the tester, so the
``scan_en`` tree to every select pin and every inferred gate's test enable
now has setup and hold. Capture joins the hold repair of the tree, route and
ECO stages, and the hold margins were learned again from the first layout
with it. A capture simulation on the final netlist checks every captured bit
against the synthesized netlist, and the views gain Liberty models of shift
and capture.

Release 1.1 stays at commit 08ad9b6, and a build of that commit gives its
layout.

Sign-off
--------

``signoff run signoff/sas_former.toml -j 8 --record`` on the layout of commit
3bc4e96, with its views committed, gave SIGNOFF PASS and wrote
``runs/signoff.csv`` (``runs/test-01.rst``). The netlist simulations, the
capture simulation and the scan flush passed on its final netlist. The
fresh-clone build and the release run are recorded in
``runs/release-1.2.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, slow corner
     - +0.377 ns (func, mbist), +1.754 ns (shift)
     - +0.560 ns (func, mbist), +1.587 ns (shift, capture)
   * - hold slack, fast corner
     - +0.004 ns
     - +0.001 ns, every mode
   * - ``scan_en``, setup (slow) and hold (fast)
     - not timed
     - +18.408 ns, +0.224 ns
   * - capture simulation
     - none
     - 20 loads, 5,147 bits compared and 608 masked, no mismatch; every
       inferred gate captured with its enable at 0 and at 1
   * - hold cells
     - 435 (5,815 um2)
     - 453 (6,089 um2)
   * - standard-cell area
     - 674,278 um2
     - 682,069 um2
   * - power in the scatter window
     - 68.6 mW
     - 68.7 mW
   * - port skew, clock slew, clock latency
     - 0.253 ns, 70 ps, 2.37 ns
     - 0.306 ns, 68 ps, 2.38 ns

What the chip sees
------------------

* ``doc/integration.rst`` gives the test protocol: entry with ``tap_trst_n``
  low and ``test_mode`` raised while ``clk`` is stopped, then shift and
  capture at 50 ns with ``scan_en`` timed like any other tester input, so
  ``clk`` need not stop around it.
* 608 bits of 14 registers load from macro outputs within the capture cycle
  and must be masked, with the macros as black boxes. The integration notes
  list them.
* ``views/`` holds Liberty models of shift and capture at the slow and fast
  corners beside the three functional ones. The outline, pins, taps and
  regions are those of release 1.1.
* The block has no on-chip clock controller. Capture runs at the tester's
  clock, and at-speed patterns are not supported.

Known weaknesses
----------------

* Hold at the fast corner ends at +0.001 ns, at the BIST read enable of
  ``u_bank[3]``. The repair stops at zero plus margins learned from one
  earlier layout, so an end without a margin can come out a few picoseconds
  below the flow's figure.
* The capture simulation runs without timing, and its expected response
  comes from the synthesized netlist, so a fault that both netlists share
  cannot show there. Its load set depends on both netlists, and the broken
  copy of a gate's test enable names ``clockgate$_21``, a name that a new
  synthesis may change.
* ``test_mode`` is still a constant in every mode, so its changes are made
  with ``clk`` stopped.
* The ``scan_en`` tree that placement's design repair builds has 1,336
  buffers and reaches the switched ends 9 to 22 levels deep.
* Area rose by 7,791 um2, mostly repair buffers from a different course of
  the setup repair, and port skew rose to 0.306 ns.
* mbist has no Liberty view.
* The weaknesses of release 1.1 stand: ``cfg_regs`` ungated, six ping store
  gates enabled 95% of the window, margins shared by a macro's inputs, the two
  surviving mutants, the three crossings that rest on protocol, the TAP off
  the chains, no patterns or fault coverage, static drop only and power
  without glitches, the kit's extra DRC and density rules not run, ``rtl``
  resting on random runs for 238 of its 20,446 compare points, sign-off's
  utilization taken over the cut rows (78.6%), and the four-lane build never
  laid out.
