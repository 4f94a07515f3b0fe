sas_former release 1.6
======================

Release 1.6 adds a 125 MHz grade of the block, ``sas_former_125mhz``, beside
the 115 MHz part. The grade is the frozen RTL and testbench of release 1.5 in
the same outline, pins, macro placement, regions, power grid, taps, trunk and
H-tree, with the same spare rules and test modes, laid out again with ``clk``
at 8.0 ns. Its layout commit is 7db669d. The 115 MHz base and ECO 1 are those
of release 1.5, rebuilt from this release's inputs bit for bit.

Release 1.5 stays at commit b757ba9, and a build of that commit gives its two
layouts.

What changed
------------

* Two grades from one checkout. ``make LEVEL=sas_former_125mhz`` builds the
  grade in ``build/sas_former_125mhz`` with its own configuration
  (``signoff/sas_former_125mhz.toml``), locked limits and design description
  (``design_125mhz.json``, so that the testbench and the power window run at
  8.0 ns). The constraint files are shared, and the periods, the setup
  uncertainties (as each level's limits state them) and the bounds of one
  core period come from ``constraints/grade_115mhz.sdc`` or
  ``grade_125mhz.sdc``. Layout settings that do not follow from the period
  are chosen by level at the end of ``flow/settings.tcl``.
* One synthesis recipe serves both grades and ECO 1's patched copy.
* CI checks the base's synthesized netlist and placed DEF against digests of
  release 1.5's inputs, and runs the grade through placement and its early
  sign-off run.
* The grade's read registers are placed under their SRAM's ``A_DOUT`` pins in
  the SRAM's tile before global placement (``flow/read_path.tcl``), and the
  ECO stage puts delay stages ahead of a read gate whose registers would come
  before their SRAM's clock. Those registers form a late read class, which the
  clock report gives apart.
* The grade's trunk and H-tree routes are bounded at 1.06 times their pins'
  half perimeter, after a trace found that release 1.5's latency rose with
  detours of the routed trunk and west H-tree branch, not with the leaf
  builder. Its repairs on global routes keep 10% of each load limit free.
* The capture simulation chooses loads that also show a tied scan select on
  nearly every chain flop (76 loads on the base instead of 20).
* ECO 1's bench patch also brings the ``cfg_regs`` unit bench to the new
  ``ID`` and the clear, and ``make eco-unit`` runs it. ECO 1's picture keeps
  its legend inside the image.
* ``make grade-paths`` and ``make latency-trace`` analyse a routed layout, and
  ``make picture-read`` draws the read registers at their SRAMs.

Sign-off
--------

``signoff run --record`` gave SIGNOFF PASS on all three configurations
(``runs/release-1.6.rst``). The grade's record is ``runs/grade125-01.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz base
     - 125 MHz grade
     - target of the grade
   * - setup slack, func and mbist, slow
     - +0.537 ns
     - +0.352 ns
     - at least +0.25 ns
   * - hold slack, worst (fast)
     - +0.005 ns
     - +0.011 ns
     - met
   * - sign-off clock skew, spread within a tile, tile means
     - 0.329, 0.266, 0.095 ns
     - 0.349, 0.240, 0.140 ns
     - at most 0.45, 0.35, 0.15 ns
   * - delay cells of hold repair
     - 357
     - 371
     - at most 453
   * - utilization, spares
     - 51.29%, 1.51%
     - 51.21%, 1.51%
     - at most 52%
   * - static drop, worst rail
     - 1.245% (VDD)
     - 1.348% (VDD)
     - within 1.6%
   * - clock power, total power
     - 9.56, 68.4 mW
     - 10.29, 73.9 mW
     - reported
   * - mean ``clk`` latency (sign-off)
     - 2.579 ns
     - 2.347 ns
     -

Known weaknesses
----------------

* The 1.8 ns latency and the 8.06 mW clock power of release 1.3 stay missed on
  both grades (``signoff/pending``).
* The grade's hold slack at fast is +0.011 ns at sign-off, against the ECO
  stage's 15 ps margin on its own extraction.
* The grade's tile means differ by 0.140 ns at slow, 10 ps inside the target.
* The ``A_DOUT`` nets of banks 0, 1, 2, 4, 5 and 6 run 125 to 147 um on
  average, because their pins reach past the tile's edge or into the west
  region and the registers' positions are scaled into the rows' span.
* The late read class was needed for one bank in this layout; which banks need
  it depends on the build, and the class's window is one delay stage.
* 190 of the grade's chain flops (191 of the base's) have no capture load that
  shows a tied scan select.
* The trunk's detour in release 1.5 was found in the routed layout, and it was
  not found whether global or detailed routing made it. The grade's bound is
  a request to the router, which kept to it here.
* ECO 1 exists for the 115 MHz part only.
