sas_former release 2.2
======================

Release 2.2 gives back power at all three levels of the block. Its RTL is
RTL 3, which stops the clocks of what idles in the sign-off workload's
scatter window, with the same function, ports, registers, pins, outlines,
macros, regions, grid, trunk, H-tree, taps, modes, test and timing limits as
release 2.1, and two mends at the ports. ``ID`` stays 0x5A5F0002 and
``IDCODE`` 0x15AF0001. All three levels are laid out again from RTL 3, and
their layout commit is 6dff0e0 (the 115 MHz and 3:1 layouts were first
built from commit 4eda8d4, to the same digests). Release 2.1 stays at commit
9835b7f, whose build gives its three layouts with the locked files of release
2.1 beside it.

What changed
------------

* Power report. ``flow/power_report.py`` (``make power-report``) splits a
  sign-off run, or a power trial, by class, unit, register group, leaf tree
  and net, and checks its sums against sign-off's figures. It fails on a
  missing, cut or unparsed input, and 21 broken inputs in
  ``tests/cases/power_report`` fail it as they must (``make
  power-report-faults``).
* Power trials. ``make power-trial`` simulates the workload on a stage's own
  netlist at the level's period, dumps the scatter window, and reports the
  power of the stage's database under it (``flow/power_trial.tcl``). It
  refuses a trial below 95% of pins annotated or with the activity's clock off
  the level's period.
* RTL 3. Clock gates placed in the RTL for the MBIST sequencer, its ten
  collars and 22 byte lanes and handshake groups of ``cfg_regs``, and
  registers that load only under their valid in the banks, the crossbar, the
  echo and pixel pipes and the FFT engine. 4,648 of 5,871 flops are behind a
  leaf gate (79.2%, against 45.2% in RTL 2).
* Mends. ``echo_tready`` is low in every cycle in which the switched domain
  is isolated, in reset or held, from the cycle in which the request takes
  effect; earlier parts took a beat offered in that cycle. The TAP takes the
  memory test's fail bits as a set at the first ``tck`` edge at which the
  synchronized done is high, shows done one edge later while it stays high
  and clears both at one edge, so a fall of ``rst_n`` can no longer show done
  without the test's fail bits. The UPF isolates ``image_tready`` with
  ``output_pass``, as the RTL does. ``tests/mbist_reset_read_tb.sv`` (a
  sign-off extra bench), ``make bench-mbist-crossing``, ``make
  bench-echo-isolation`` and ``make unit-echo-rx`` (the locked unit bench)
  fail on the earlier RTL and pass on RTL 3, and CI runs all four.
* Test enables. Every gate but the ten of RTL 2 takes its domain's
  ``scan_en`` as test enable at scan stitching, and the RTL ties the new
  gates' test enables low. The capture run counts every such gate at enable 0
  and 1, and a broken copy with a new gate's enable stuck low must fail it
  (``tests/cases/capture_faults/new_gate_enable_stuck.txt``). The floorplan
  check's gate items follow (``test_mode clock gates``, ``clock gates on their
  scan enable``).
* Proofs. ``make proofs`` (``formal/``, in CI) proves the new gates pure
  gating on RTL 2 with RTL 3's enables as monitors, ties the monitors to RTL
  3's gate pins, and proves the valid-qualified loads against RTL 2 or at
  their users. 22 broken copies fail from reset. RTL 2's files for the proofs
  are in ``formal/rtl2``. Two new benches (``tests/mbist_cells_tb.sv``,
  ``tests/register_lanes_tb.sv``) join sign-off's coverage and mutation runs.
* Tree stage. A gate below another gate is timed with the gate above it, and
  where the upper gate drives buffers the lower gates stay on its output
  beside its first buffer. A gate's delay runs to the middle of its
  registers' earliest and latest arrivals. The SRAMs' BIST clock pins hang
  two levels up in their tile's tree, each macro's behind an
  ``sg13g2_buf_2`` of its own, because the BIST inputs ask up to 0.32 ns of
  hold at fast. In the 3:1 outline each SRAM's own clock pins hang one level
  up behind an ``sg13g2_buf_4``, which gives the write data into ``A_DIN``
  the hold that leaves room for the BIST buffers. A tile's balance stages are
  ``sg13g2_buf_4``, since the last one also drives the gates beside the tap.
  The always-on trunk keeps the default width, as sign-off extracts it. The
  root split of ``tap_tck`` (83 registers) repeats until the port drives at
  most eight loads. A leaf buffer that drives only buffers' and gates' clock
  inputs is sized by a table of its own, for power (``buf_4`` up to 100 fF,
  ``_8`` up to 250 fF), at every level of a gate's subtree, and in the leaf
  trees from the level that the level's clock network goal asks for: none at
  115 MHz and level 2 up in the 3:1 outline. The 125 MHz grade sizes only
  the leaf trees of its four end tiles, which come early and took delay
  stages: tiles 0n and 3n at their top level, 0s and 3s from level 2 up.
* Placement. ``test_mode`` keeps at most eight loads on its port, and behind
  its clamp it runs on a line of four ``sg13g2_buf_16`` to the bank read
  gates, kept from the repairs.
* ECO stage. The repairs aim 0.03 ns above the level's setup target, and the
  stage fails only where setup stays under the target itself. Once setup and
  hold are met, cells on paths with slack are made smaller down to that aim
  and 0.03 ns, and hold is repaired after it. The cells and nets of the ``test_mode`` and ``scan_en`` cone are
  kept from it, and nets that a taken-back repair left without wires are
  routed again. The tile balance prices a tile's stages at their measured
  delay.
* Floorplan. The west region keeps its width of release 2.1 (157.44 um at
  4:1, 122.88 um at 3:1) instead of following the always-on area, which RTL
  3 made smaller, and the floorplan stops if the cells ever need more.
* Locked limits. Each level's limits carry ``power_mw`` and
  ``clock_power_mw`` goals, and the project row ``clock_power`` of
  ``signoff/pending`` has gone.
* CI renews its base digests (``tests/cases/base_digests.txt``) and adds the
  proofs.

Sign-off
--------

``signoff run --record`` gave SIGNOFF PASS with 30 checks passed at each
level. The layouts are those of commit 6dff0e0 (``THREADS=4``), and the
floorplan check passed after every stage. The netlist runs (reset, power
cycle, memory test with and without its stuck cell), the chain flush and the
capture run passed on each final netlist, and every broken copy of them
failed as it must.

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz, 4:1
     - 125 MHz, 4:1
     - 115 MHz, 3:1
   * - total power, release 2.1 / release 2.2 / goal (mW)
     - 68.37 / 59.08 / 62.9
     - 74.17 / 63.89 / 68.2
     - 67.91 / 58.68 / 62.4
   * - clock network power (mW)
     - 9.51 / 8.00 / 8.06
     - 10.52 / 8.72 / 8.76
     - 9.33 / 7.77 / 8.06
   * - tile spread with the SRAM pins / tile means, slow (ns)
     - 0.389 / 0.108
     - 0.434 / 0.103
     - 0.529 / 0.094
   * - setup at slow, func and mbist (ns)
     - +0.632
     - +0.322
     - +0.663
   * - hold at fast / slow (ns)
     - +0.017 / +0.117
     - +0.007 / +0.139
     - +0.017 / +0.077
   * - clock skew (sign-off, ns)
     - 0.287
     - 0.308
     - 0.349
   * - mean ``clk`` latency at slow (ns)
     - 2.358
     - 2.282
     - 2.337
   * - hold repair delay cells (at most 453)
     - 360
     - 393
     - 431
   * - static drop, worst rail (VDD)
     - 1.317%
     - 1.484%
     - 1.086%
   * - utilization
     - 51.16%
     - 51.15%
     - 51.43%

In a fresh clone of commit 4c4e60f, ``make signoff THREADS=4`` rebuilt the
three layouts equal to their layout digests and signed each off, with the
netlist runs, the chain flush and the benches, and the three ``--release``
runs gave SIGNOFF PASS with nothing open (``runs/release-2.2.rst``).

Known weaknesses
----------------

* The clock network goals leave little room at 115 and 125 MHz: 8.00 mW
  against 8.06 mW and 8.72 mW against 8.76 mW. The 125 MHz grade meets its
  goal only with the leaf trees of its four end tiles sized for power; with
  no leaf level so sized it took 8.769 mW (``runs/mend-02.rst``). Its
  latency moved by up to 0.115 ns between trials of nearly the same sizing,
  with the routes.
* Hold at fast is +0.007 ns at 125 MHz, +0.017 ns in the 3:1 outline and
  +0.017 ns at 115 MHz. The ECO stage repairs hold to 15 ps at fast on its
  own extraction; sign-off reads 8 ps less at 125 MHz, at a BIST address
  input of the first ping SRAM, and read up to 20 ps less at a ``scan_in``
  port in one trial (-0.005 ns).
* The ECO stage's power recovery resized 1,902 cells at 115 MHz, 2,059 at
  125 MHz and 1,367 in the 3:1 outline.
* Sign-off extracts the trunk rule's nets at the default width. The
  always-on trunk now keeps the default width for that reason, while the
  switched trunk and H-tree keep the rule, where both timings agreed within
  0.01 ns a net.
* ``make bench-echo-isolation`` reads the top's request and domain levels to
  aim its requests, so it runs outside sign-off and counts for neither its
  coverage nor its mutation run.
* Sign-off's mutation run with ``--seed 4`` caught 23 of 30 in its
  all-modules draw, under the 26 that the bar asks for. The default draw,
  which CI and sign-off run, meets both bars. Survivors in the new logic that
  no port shows are caught by the proofs (``mbist_tie``, ``cfg_regs_tie``,
  the crossbar miter) and listed in ``runs/power-01.rst``.
* A power trial counts a flop that holds at about half of what sign-off
  counts (2.45 against 4.92 uW), with the same clock activity at its pin, so
  a trial shows about half the saving of a stopped flop. Trials compare with
  each other, not with sign-off.
* The proofs rest on the RTL's own ownership checks for the banks and on the
  kit's gate and SRAM models, and a butterfly miter against RTL 2 did not end
  on either engine, so the butterfly is proved at its users.
* ``mbist`` and ``cfg_regs`` gates open for one cycle after their reset, and
  ``cfg_regs``'s while in reset, so that a simulation from a random start
  loads the reset values. Silicon does not need it.
* ``ID`` and ``IDCODE`` do not tell an RTL 3 part from an RTL 2 part, or the
  3:1 part from the 4:1 part; the release does.
* The clock report's spread within a tile, which counts the SRAMs' clock
  pins, is 0.389, 0.434 and 0.529 ns at slow against 0.35 ns, because the
  SRAMs' BIST clock pins hang two levels up, behind a buffer of their own, to
  keep the hold of the BIST inputs with hold repair under 453 delay cells.
  Sign-off's clock skew stays within 0.45 ns.
* The mean ``clk`` latency stays above 1.8 ns at every level
  (``signoff/pending``).
* ``make bench-mbist-crossing`` models a first stage that goes metastable as
  one that resolves at random when its input changed within 50 ps of the
  edge, with no hold window and no late resolution, and its skewed run delays
  every synchronizer's input, not only the clamp's done and fail.
