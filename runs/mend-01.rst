The echo port and the MBIST read mended at all three levels (release 2.2)
=========================================================================

Three faults of RTL 3 as first laid out (commit 5f1b37c) were mended, and all
three levels were laid out again and signed off. The release layouts are
those of commit 1fe714a at 4:1 and of commit 87574db in the 3:1 outline
(``make LEVEL=... final``, THREADS=8), whose final DEF and GDS digests are in
``views/layout_digests.txt``.

.. image:: mend_routed.png
   :alt: Routed 115 MHz 4:1 layout of the mended RTL 3
   :width: 100%

.. image:: mend_125mhz_routed.png
   :alt: Routed 125 MHz 4:1 layout of the mended RTL 3
   :width: 100%

.. image:: mend_3to1_routed.png
   :alt: Routed 115 MHz 3:1 layout of the mended RTL 3
   :width: 100%

The faults
----------

``echo_tready`` was registered from the ``sw_ready`` of the cycle before, and
``sw_ready`` comes from the ``iso_active``, ``rst_active`` and
``hold_active`` registers, which change on the very edge at which
``PWR_CTRL`` or the ``MBIST`` instruction takes effect. The port therefore
stayed open for one cycle with the domain already isolated, in reset or held,
and took a beat offered then. The port is now the registered ready ANDed
with ``sw_ready`` (commit 1983491). ``echo_rx`` and ``tap`` were the same from
release 1.0 to 5f1b37c, so every earlier part has both faults
(``doc/integration.rst``).

The TAP sampled the ten fail bits straight from the west output clamp while
the synchronized done bit was high. A fall of ``rst_n`` closes that clamp at
once, so for two ``tck`` edges the register showed done with no fail. The
fail bits now pass through two-flop synchronizers clocked with done's, and
the two sign-off crossing entries that rested on isolation holding still
under the ``MBIST`` instruction are synchroniser entries that sign-off checks
(12 of 12 crossing items).

The UPF isolated ``u_iso_east_in`` (``image_tready`` into the switched
domain) with the input hold, while the RTL enables it with ``output_pass``.
It has a strategy of its own on ``output_pass`` now.

Tests that fail before the mend
-------------------------------

Each was run on the RTL of 5f1b37c and on the mended RTL.

.. list-table::
   :header-rows: 1

   * - test
     - RTL of 5f1b37c
     - mended RTL
   * - ``make unit-echo-rx`` (locked unit bench, new copy)
     - FAIL: ``ready in a cycle in which the switched domain is not ready``
       at 56,998 ns
     - PASS
   * - ``make bench-echo-isolation``, ``+request=iso``, ``reset``, ``mbist``
     - each FAIL, 9 errors: ``echo_tready is high in the cycle after edge
       911, while the switched domain is isolated``, the 257th beat taken at
       header + 256, the header offered as the request takes effect taken
       and its ping lost (``FRAME_COUNT`` 1 against 2, ``DROP_COUNT`` 2
       against 1)
     - PASS
   * - ``tests/mbist_reset_read_tb.sv`` (extra bench of sign-off)
     - FAIL: register 0x001 at each of the ten offsets from 10 to 100 ns
     - PASS: 0x000 at 0 ns, 0x00b from 10 to 150 ns

``echo_isolation_tb`` reads the top's request and domain levels to aim each
request at its edge, and fails if the aim missed: a copy aimed one edge off
failed with ``the request changed at edge 910, aimed at 909, so the run misses
its cycle``. Sign-off's benches may not reach inside the design, and its
mutation run could not build the bench on its flattened netlist, so the bench
runs from make, in CI and in ``make signoff``, and not as an extra bench. Its
first form also failed sign-off's coverage build, whose generated code lost
the join of two fork blocks, so its three processes now start on events.

Layout runs
-----------

Six runs decided something. Each changed the flow for the next; after each
of the first five every level was laid out again, and the sixth changed the
3:1 level alone.

1. Commit 1983491. The 115 MHz preview (``--only
   slack,electrical,clocks,power``) failed electrical on the fanout of
   ``tap_tck``, 11 against 8 in every mode and corner. The twenty new
   synchronizer flops bring ``tap_tck`` to 82 registers, and the tree stage's
   root split put 11 buffers on the port. The split now repeats one level up
   (a4a195c): 82 loads over 11 buffers, those over 2.
2. Commit a4a195c. Sign-off failed electrical on slew, 2.678 ns against
   2.507 at the read gates' test enables (seven pins, slow, every mode). The
   ECO stage's power recovery had split the ``test_mode`` net behind its
   clamp with a buf_1 (``rebuffer13631``) that drove six read gates across the
   strip. It kept the ``test_mode`` and ``scan_en`` cone's cells from the
   recovery but not their nets. Both are kept now (764911b).
3. Commit 764911b. SIGNOFF PASS with 30 checks at 115 MHz, but the clock
   report gave tile means 0.325 ns apart at slow against 0.15, and sign-off's
   skew was 0.504 ns against 0.45. Tile 3n came late at both 4:1 and 3:1. The
   tree hangs gates beside a tap on its input net, and there collar 3's gate
   sat 460 um from tap 3n. The tile's balance stage, a buf_2, drove both:

   .. code-block:: text

      3n: mean 2.702 tap_in 1.724 tap_out 1.970 stages 1 | clk_balance_3n_1 sg13g2_buf_2 in 1.402
      2s: mean 2.362 tap_in 1.426 tap_out 1.581 stages 0

   The stage took 0.32 ns and the tap 0.25 ns behind its slow edge, where the
   ECO balance priced a stage at 0.12 ns. Tile stages are now buf_4, and the
   ECO balance prices a tile's stages at their measured delay (029d8e4).
4. Commit 029d8e4. The 115 MHz level signed off (SIGNOFF PASS, 30 checks)
   with its tile means 0.165 ns apart and skew 0.364 ns. The 3:1 level failed
   hold at fast by 0.014 ns on five ``echo_tdata`` inputs into
   ``u_echo_rx.fill_data``, in every mode, and its clock network goal
   (8.228 against 8.06 mW). The capture clock of those registers comes down
   the always-on trunk, out and back over the strip, and sign-off extracts
   the trunk rule's nets at the default width: 1,227 against 783 ohms on
   ``clk_aon_trunk_1_net``, 0.04 ns a net slower at fast than the layout's own
   timing, which gave the same path +0.04 ns. The always-on trunk now keeps
   the default width, so both timings see the same wire (1fe714a). The
   switched trunk and H-tree keep the rule, where the two agreed within
   0.01 ns a net.
5. Commit 1fe714a. The three levels were laid out in a clone of it and copied
   into the build, with equal DEF digests after ``make final views`` found
   them up to date. The 4:1 levels signed off (below); the 3:1 level gave
   SIGNOFF OPEN on its clock network goal, 8.238 against 8.06 mW.
6. Commit 87574db, the 3:1 release layout. The leaf buffers that drive only
   buffers and gates are sized for power in the 3:1 outline (next section).
   Laid out in a clone at THREADS=8, then in the build from the commit, with
   equal DEF and GDS digests (0f49ff03, 4b2d5f3c).

.. list-table:: 115 MHz across the runs
   :header-rows: 1

   * - figure
     - 764911b
     - 029d8e4
     - 1fe714a
   * - tile means, largest - smallest, slow (ns)
     - 0.325
     - 0.165
     - 0.038
   * - sign-off clock skew (ns)
     - 0.504
     - 0.364
     - 0.343
   * - setup at slow (ns)
     - +0.601
     - +0.773
     - +0.591
   * - hold at fast (ns)
     - +0.017
     - +0.010
     - +0.020
   * - total / clock network power (mW)
     - 58.90 / 7.98
     - 59.10 / 7.95
     - 58.76 / 7.96

The 3:1 clock network
---------------------

The 3:1 level's clock network power stayed over its goal in both runs that
reached it with the tree rules of release 2.2 (8.228 and 8.238 mW). Its tap
trees took 4.42 mW where the first release 2.2 layout (0bb7c6f, rebuilt here
bit for bit, 7.902 mW) took 4.22 mW, and the buffers below the gates 0.92 mW
against 0.82 mW. The mends moved the placement: tile 1s held 365 flops under
68 leaf buffers where 1n had held 342 under 60, and the leaf level's nets
spanned 163 um of half perimeter on average against 147 um.

``make power-report`` on the sign-off run of 1fe714a, split by leaf level
(the DEF's nets with each buffer's power from sign-off's instance table),
showed where the tap trees' power lay:

.. list-table:: 3:1 tap trees by level, layout of 1fe714a
   :header-rows: 1

   * - level
     - buffers (buf_4 / _8 / _16)
     - mean half perimeter (um)
     - internal (uW)
     - switching (uW)
   * - 0, driving registers
     - 138 (104 / 31 / 3)
     - 163
     - 759
     - 1,058
   * - 1
     - 37 (4 / 29 / 4)
     - 265
     - 335
     - 507
   * - 2
     - 50 (1 / 39 / 10)
     - 337
     - 509
     - 761
   * - 3
     - 12 (0 / 4 / 8)
     - 604
     - 173
     - 319

The leaf level drives the registers, whose clock pins sign-off holds to
150 ps at typical (136 ps at worst on this layout), so its sizes stay. The
99 buffers above it drive only buffers' and gates' clock inputs, which only
Liberty's limit binds, yet they were sized by the registers' table
(``sg13g2_buf_4`` up to 60 fF, ``_8`` up to 150 fF) and took 1.02 mW of
internal power, which a size's intrinsic energy sets: 4.3, 8.6 and 17.1 uW
for ``buf_4``, ``_8`` and ``_16`` here, moving by 5% at most for input edges
from 0.02 to 0.33 ns in the typical Liberty. Commit 87574db gives such a
group its buffer from a table of its own, which the 3:1 level sets to
``buf_4`` up to 100 fF, ``_8`` up to 250 fF and ``_16`` above: edges of 0.17
to 0.21 ns at slow at each limit, and about 0.3 ns of delay. The 4:1 levels
keep the registers' table throughout, as they signed off, and their layouts
are unchanged. An estimate from the tree stage's DEFs, pricing each buffer at
those powers and its input capacitance, gave 0.54 mW less internal power and
0.57 pF less input capacitance; sign-off measured 0.42 mW less in all:

.. list-table:: 3:1 level before and after
   :header-rows: 1

   * - figure
     - 1fe714a
     - 87574db
   * - tap-tree buffers above the leaf level (buf_4 / _8 / _16)
     - 99 (5 / 72 / 22)
     - 101 (58 / 32 / 11)
   * - their internal power (uW)
     - 1,017
     - 720
   * - tap trees / gate trees (mW)
     - 4.42 / 0.40
     - 4.08 / 0.37
   * - clock network / total power (mW)
     - 8.238 / 59.61
     - 7.820 / 59.18
   * - mean ``clk`` latency at slow, sign-off (ns)
     - 2.287
     - 2.415
   * - tile means, largest - smallest, slow (ns)
     - 0.156
     - 0.132
   * - spread within a tile, slow, SRAM pins included (ns)
     - 0.576
     - 0.747
   * - clock skew, sign-off (ns)
     - 0.379
     - 0.433
   * - hold repair delay cells
     - 457
     - 451
   * - setup at slow, sign-off (ns)
     - +1.006
     - +0.605

The slower levels above the leaf level cost 0.13 ns of latency and widen the
spread within a tile: the SRAMs' BIST clock pins, which hang two levels up,
now come about 0.1 ns earlier than the registers below those levels, and
registers of one tile differ more where one branch holds a ``buf_4`` at its
limit and another a ``buf_16``. The worst setup path of the layout's own
timing (``u_gridder.pipe_row[5]`` to ``u_gridder.tap_weight[29]``, +0.504 ns
against the 0.50 ns target) has its launch branch 0.16 ns later than its
capture branch in tile 2n. Sign-off's setup (+0.605 ns), skew (0.433 ns
against 0.45) and hold (+0.013 ns) stay inside their limits and targets.

Sign-off of the release layouts
-------------------------------

``signoff run --record`` on the layouts of 1fe714a gave SIGNOFF PASS with 30
checks at 115 MHz and at 125 MHz, and SIGNOFF OPEN with 29 in the 3:1
outline:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail clock_power_mw: 8.2383 (at most 8.06) [open: ...]
   SIGNOFF OPEN sas_former_3to1 (not signed off): 29 passed; open: goals

On the 3:1 layout of 87574db the first run failed only on its pending row,
which nothing failed under any more, and the tile means and hold cell rows
of ``signoff/pending`` were met as well:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail pending/clock_power_mw: nothing fails under the pending row sas_former_3to1:goals:clock_power_mw: remove the row
   SIGNOFF FAIL sas_former_3to1 (not signed off): 29 passed; failed: goals; not applicable: frozen, levels, faults, record

With the three rows removed, the whole run again gave:

.. code-block:: text

   SIGNOFF PASS sas_former_3to1: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz, 4:1 (1fe714a)
     - 125 MHz, 4:1 (1fe714a)
     - 115 MHz, 3:1 (1fe714a)
     - 115 MHz, 3:1 (87574db)
   * - verdict
     - SIGNOFF PASS, 30
     - SIGNOFF PASS, 30
     - SIGNOFF OPEN, 29 (clock network goal)
     - SIGNOFF PASS, 30
   * - total / clock network power (mW)
     - 58.76 / 7.96
     - 64.47 / 8.74
     - 59.61 / 8.24
     - 59.18 / 7.82
   * - setup at slow (ns)
     - +0.591
     - +0.244
     - +1.006
     - +0.605
   * - hold at fast / slow (ns)
     - +0.020 / +0.144
     - +0.006 / +0.089
     - +0.015 / +0.107
     - +0.013 / +0.100
   * - sign-off clock skew / mean latency (ns)
     - 0.343 / 2.278
     - 0.417 / 2.376
     - 0.379 / 2.287
     - 0.433 / 2.415
   * - tile means / spread within a tile, slow (ns)
     - 0.038 / 0.605
     - 0.114 / 0.688
     - 0.156 / 0.576
     - 0.132 / 0.747
   * - hold repair delay cells
     - 337
     - 359
     - 457
     - 451
   * - static drop, VDD
     - 1.361%, 16.3 mV
     - 1.443%, 17.3 mV
     - 1.105%, 13.3 mV
     - 1.104%, 13.2 mV
   * - utilization
     - 51.14%
     - 51.42%
     - 51.66%
     - 51.54%

On each final netlist (1fe714a at 4:1, both 3:1 layouts) ``make verify``
passed 8 of 8 runs (reset, power cycle, memory test with and without the
stuck cell, each broken copy failing), the chain flush passed with both
broken chains failing, and the capture run compared 99, 110 and 81 loads
(81 again on 87574db's) with no mismatch, 499 of 499 gates at enable 0 and 1,
and its four broken copies failing. The floorplan check passed at every
stage. The 115 MHz verify run first ended on a race of two
makes in one build folder (a stamp moved under it) and was run again alone.
``make proofs`` passed 38 of 38 on the mended RTL. ``.ci/run`` in a fresh
clone of a1b9b18 beside the locked files, with ``env -i`` and an empty HOME,
ended ``21 passed, 0 failed`` in 26 min (the echo_rx unit bench, the echo
isolation bench and the renewed base digests among them).

What failed or went unchecked
-----------------------------

* The 115 MHz tile means are 0.165 ns apart at slow, over the 0.15 ns target.
  A tile's balance comes in whole stages of about 0.12 to 0.15 ns, and 3n's
  stage also drives collar 3's gate.
* The spread within a tile, counting the SRAMs' clock pins, stays over
  0.35 ns at every level, as before, and the 3:1 outline's is now the widest.
* ``echo_isolation_tb`` counts for neither coverage nor mutation, since it
  runs outside sign-off.
* The 3:1 outline meets its clock network goal only with the buffers above
  its leaf level sized for power, which costs it 0.13 ns of latency, 0.17 ns
  of spread within a tile and 0.054 ns of sign-off skew (0.433 against the
  0.45 ns target). Setup at 125 MHz (+0.244 ns) misses its target by a
  little and stands in ``signoff/pending``.
* The power recovery was taken back whole at all three levels.
* In a fresh clone of 66324bf, ``make final`` and ``make
  layout-digests-check`` at THREADS=8 gave the digests of the layouts of
  1fe714a at all three levels. The fresh-clone ``make signoff`` and the
  ``--release`` runs of these layouts (the 3:1 one of 87574db) are in
  ``runs/release-2.2.rst`` as of commit 8861de3.
