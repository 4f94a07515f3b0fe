The MBIST read across a fall of rst_n, and layouts that keep the figures before the mends (release 2.2)
=======================================================================================================

Two faults of release 2.2 as recorded at commit 8861de3 were mended: the TAP
could still show done without the fail bits when ``rst_n`` fell in the setup
window of its synchronizers, and the layouts of commits 1fe714a and 87574db
were worse than the figures given before the mends (commit 5f1b37c) in setup
at 125 MHz, mean ``clk`` latency and the spread within a tile. The RTL change
is commit 91f2e69, and the flow changes are commits aae310c, 4eda8d4 and
6dff0e0. All three levels were laid out again from commit 6dff0e0 (``make
LEVEL=... final``, THREADS=4); the 115 MHz and 3:1 layouts are those first
built from commit 4eda8d4, to the same digests. Their final DEF and GDS
digests are in ``views/layout_digests.txt``.

.. image:: mend2_routed.png
   :alt: Routed 115 MHz 4:1 layout of commit 4eda8d4
   :width: 100%

.. image:: mend2_125mhz_routed.png
   :alt: Routed 125 MHz 4:1 layout of commit 6dff0e0
   :width: 100%

.. image:: mend2_3to1_routed.png
   :alt: Routed 115 MHz 3:1 layout of commit 4eda8d4
   :width: 100%

The MBIST read
--------------

The TAP passed done and each fail bit through a two-flop synchronizer of its
own and loaded the fail bits at every ``tck`` edge while the synchronized
done was high. A fall of ``rst_n`` closes the west output clamp and drops
done and every fail bit in the same cycle. Where that fall lands in the setup
window of the first stages, each stage resolves it on its own, so done could
stay for one more edge while a fail bit had already gone, and a capture read
0x001 after a failing test. The fail bits are steady from three ``clk``
cycles before done rises, so the TAP now takes them from their synchronizers
once, at the first edge at which the synchronized done is high, shows done
one edge later and only while it stays high, shows the fail bits only with
done, and clears both at the same edge.

``make bench-mbist-crossing`` (``tests/mbist_crossing_tb.sv``) builds the
block with a model of ``sync_2ff`` whose first stage takes 0 or 1 at random
when its input changed less than 50 ps before the edge
(``tests/sync_2ff_random.sv``), and reads the MBIST register after a test with
a stuck cell in ``u_bank[1]`` (0x00b) with ``rst_n`` falling 20 ps before the
edge at which the scan starts, at 13 other offsets in and around the window,
up to 9 ns ahead with the model's inputs skewed by up to a ``clk`` period,
and in the first four ``tck`` periods after the hub's done. A capture must
read 0x00b or 0x000.

.. list-table::
   :header-rows: 1

   * - run
     - trials
     - RTL of 8861de3: 0x00b / 0x000 / other
     - first form of the mend
     - RTL now: 0x00b / 0x000 / other
   * - seed 1
     - 74
     - 26 / 41 / 7 (0x001)
     - 3 read 0x00a
     - 29 / 45 / 0
   * - seed 2
     - 74
     - 26 / 41 / 7 (0x001)
     - 3 read 0x00a
     - 30 / 44 / 0
   * - seed 3
     - 74
     - 25 / 39 / 10 (0x001)
     - 4 read 0x00a
     - 31 / 43 / 0
   * - seed 4, inputs skewed up to 8.695 ns
     - 94
     - 70 / 19 / 5 (0x001)
     - 3 read 0x00a
     - 72 / 22 / 0

The first form of the mend loaded the fail bits at the edge at which done
was first seen and raised done one edge later, so for one ``tck`` period a
capture read the fail bits without done (0x00a). The fail bits now show only
with done. The target takes 73 s, and CI and ``make signoff`` run it. The
``tap`` unit bench, ``tests/mbist_reset_read_tb.sv`` and the sign-off bench
group pass on the mended RTL.

The layouts
-----------

Before the mends the README and ``signoff/pending`` gave these figures: setup
at least +0.50, +0.25 (+0.349) and +0.50 ns, mean ``clk`` latency 2.369,
2.334 and 2.386 ns, and spread within a tile, SRAM clock pins included,
0.568, 0.710 and 0.639 ns at 115 MHz, 125 MHz and in the 3:1 outline. The
layouts of 1fe714a and 87574db gave +0.244 ns at 125 MHz, latencies of
2.376 ns at 125 MHz and 2.415 ns in the 3:1 outline, and spreads of 0.605 and
0.747 ns at 115 MHz and in the 3:1 outline. The mended RTL moves every
placement, so each level was laid out again. Every trial ran at THREADS=4 in
a clone with its own build folder and was judged by ``signoff run --only
slack,electrical,clocks,power`` and the clock report (bold: a figure that
misses its limit, its goal or the figure given before the mends).

Where the spread came from. The SRAMs' BIST clock pins hang two levels up in
their tile's tree, 0.39 to 0.53 ns ahead of the tile's mean, so they set the
early end of every tile's spread. The late end was set by registers behind
gates: the counters behind the three gates below the MBIST sequencer's gate
came 0.26 to 0.27 ns after their tile's mean, and other gates up to 0.22 ns
after. At 125 MHz the worst setup path of 1fe714a (``echo_tvalid`` to
``u_echo_rx.ready_q``) had +0.27 ns on the layout's own extraction and
+0.244 ns at sign-off. The latency at every level follows the slowest tile's
four leaf levels, and the leaf buffers sized for power at levels 1 to 3 in
the 3:1 outline had added 0.13 ns there.

What each trial decided:

1. A margin of 0.03 ns on the repairs' setup target gave +0.38 ns at 125 MHz.
   A ``sg13g2_buf_2`` of their own in front of each macro's BIST clock pins
   took the 115 MHz spread to 0.402 ns, but the 125 MHz clock network missed
   its goal of 8.76 mW (8.829 mW), and in the 3:1 outline the buffers took
   hold repair to 484 delay cells against at most 453.
2. Leaf sizing for power from level 2 up brought the 125 MHz clock network to
   8.437 mW but its latency to 2.423 ns. A second trunk buffer (a pitch of
   1 mm) made the trunk and H-tree 0.05 ns slower, since the second buffer's
   own delay outweighed the sharper edge at the first H-tree buffers (0.14 ns
   against 0.31 ns), and was taken back.
3. With the lower gates beside the upper gate's first buffer, the counters
   are no longer late (0.13 to 0.15 ns before their tile's mean in the
   115 MHz release layout, inside the BIST clock pins' lead). Leaf sizing from level 2 up cost 0.03 to 0.11 ns of
   latency at every level, while a gate's subtree so sized cost none (trial
   3r: 2.294 ns at 115 MHz). Trial 3r failed electrical on the switched
   ``test_mode``: the clamp drove the far bank read gates over 3.5 mm, 2.582 ns
   at ``gen_bank[7]``'s read gate against 2.507 ns. From trial 5 on that net
   runs on a line of its own. The port's own net has kept at most eight loads
   since trial 1, whose first placements at 125 MHz and in the 3:1 outline had
   stopped on nine (RSZ-9702).
4. With no leaf level sized, the 125 MHz grade kept its latency (2.278 ns)
   but missed its clock network goal (8.801 mW). In the 3:1 outline, sizing
   only the top leaf level met every figure (trial 4 from level 3), but that
   did not hold once trial 5's ``test_mode`` line moved the placement (0.665 ns
   and 461 delay cells).
5. The 125 MHz ECO stage first stopped at +0.273 ns against the 0.28 ns it
   aimed for, on an FFT multiplier path that the repairs no longer moved. The
   stage now fails only under the level's target itself. Sizing the top leaf
   level alone met the clock network goal at 125 MHz (8.715 mW) for a latency
   of 2.346 ns. A ``sg13g2_buf_4`` in place of the BIST ``buf_2`` gave the
   same figures and a hold miss of 5 ps at a ``scan_in`` port at sign-off,
   and was not kept.
6. Weighting a gate's registers late against their level twice as much as
   early ones moved skew over 0.45 ns at both levels tried, and was taken
   back.
7. With no leaf level sized and the ``test_mode`` line the 115 MHz part met
   every figure, and the 125 MHz grade's clock network took 8.769 mW, 9 uW
   over its goal. In the 3:1 outline the SRAMs' own clock pins moved one level
   up, behind a ``sg13g2_buf_4`` each at the macro, so that they see the clock
   just before their leaf's registers instead of at the end of a leaf's
   longest wire. The write data into ``A_DIN`` gained hold and hold repair took
   355 delay cells, so the BIST buffers fit again: trial 8 met every figure.
   The 125 MHz write path into ``A_DIN`` has about 0.3 ns of setup slack, so
   the 4:1 levels keep the SRAMs' clock pins with their registers.

8. Trial 5's 125 MHz layout (the top leaf level sized in every tile) kept a
   mean latency of 2.346 ns, 12 ps over its figure before the mends. On its
   extracted wires the tiles at the ends of the strip came early and the
   ECO stage counted their delay stages: without them tiles 0n, 0s, 3n and
   3s saw the clock 0.129, 0.266, 0.118 and 0.164 ns before tile 1s, and
   tiles 1n, 2n and 2s within 0.034 ns of it. A tile that takes delay stages
   can be sized for power at no cost in latency, so from commit 6dff0e0 a
   level may set the lowest sized leaf level tile by tile
   (``leaf_inner_levels``), and trials 9a to 9d sized only the four end tiles
   and left tiles 1 and 2 as in trial 7. Trial 9a came latest although it
   sized least: on its extracted wires tile 3s came 0.08 and 0.11 ns after
   tiles 1s and 1n, which are sized as in 9c, and the ECO stage gave 0s,
   1n and 1s a delay stage each, so the latencies of these four trials differ
   by their routes at least as much as by their sizing. Trial 9c left the
   widest margin on both figures, 39 uW under the clock network goal and
   52 ps under the latency before the mends, and is the release layout at
   125 MHz.

The release layouts are trial 7 at 115 MHz (no leaf level sized), trial 9c at
125 MHz (the end tiles sized) and trial 8 in the 3:1 outline (sized from
level 2 up, SRAM clock buffers). The 115 MHz and 3:1 layouts were built from
commit 4eda8d4 and rebuilt from commit 6dff0e0 to the same DEF and GDS
digests; the 125 MHz layout was built from commit 6dff0e0. Each build gave
the digests of its trial.

.. list-table:: Trials, THREADS=4, sign-off slack, electrical, clocks and power with the clock report (slow)
   :header-rows: 1

   * - trial
     - level
     - flow against release 2.2
     - clock network (mW)
     - mean latency (ns)
     - spread in a tile (ns)
     - tile means (ns)
     - skew (ns)
     - setup (ns)
     - hold, fast (ns)
     - delay cells
   * - 1
     - 115 MHz
     - margin, BIST buf_2
     - 8.013
     - 2.327
     - 0.402
     - 0.131
     - 0.316
     - +0.652
     - +0.015
     - 329
   * - 1
     - 125 MHz
     - margin, BIST buf_2
     - **8.829**
     - **2.344**
     - 0.533
     - **0.151**
     - 0.448
     - +0.383
     - +0.010
     - 409
   * - 1
     - 3:1
     - margin, leaf sizing from level 2
     - 7.824
     - 2.340
     - **0.688**
     - 0.115
     - 0.398
     - +0.699
     - +0.017
     - 427
   * - 1b
     - 3:1
     - as 1, BIST buf_2
     - 7.767
     - **2.396**
     - 0.633
     - 0.091
     - 0.444
     - +0.685
     - +0.015
     - **484**
   * - 2
     - 125 MHz
     - as 1, leaf sizing from level 2, gate subtrees sized, 1 mm trunk pitch, gate delay to the middle
     - 8.437
     - **2.423**
     - 0.511
     - 0.079
     - 0.394
     - +0.393
     - +0.015
     - 403
   * - 2
     - 3:1
     - as 1, gate subtrees, 1 mm trunk pitch, gate delay to the middle
     - 7.878
     - 2.379
     - **0.714**
     - 0.128
     - 0.430
     - +0.781
     - +0.009
     - 414
   * - 3
     - 115 MHz
     - as 2 at 2 mm trunk pitch, gates below gates beside the first buffer
     - 7.699
     - **2.464**
     - **0.569**
     - 0.096
     - 0.379
     - +0.650
     - +0.007
     - 329
   * - 3
     - 125 MHz
     - the same
     - 8.418
     - **2.404**
     - 0.483
     - 0.083
     - 0.379
     - +0.362
     - +0.018
     - 392
   * - 3
     - 3:1
     - the same, no BIST buffer
     - 7.840
     - **2.405**
     - **0.645**
     - 0.126
     - 0.392
     - +0.661
     - +0.016
     - 437
   * - 3r
     - 115 MHz
     - as 3, no leaf level sized
     - 7.990
     - 2.294
     - 0.398
     - 0.093
     - 0.293
     - +0.885
     - +0.009
     - 324, **electrical failed** (``test_mode`` edge 2.582 ns)
   * - 4
     - 125 MHz
     - as 3r
     - **8.801**
     - 2.278
     - 0.423
     - 0.139
     - 0.301
     - +0.358
     - +0.002
     - 378
   * - 4
     - 3:1
     - as 3r, leaf sizing none / from level 3
     - **8.089** / 7.992
     - 2.378 / 2.370
     - **0.725** / 0.620
     - 0.087 / 0.077
     - 0.370 / 0.415
     - +0.651 / +0.903
     - +0.013 / +0.008
     - **457** / 426
   * - 5
     - 115 MHz
     - as 3 with ``test_mode`` line and port fanout, leaf sizing from level 3
     - 7.891
     - **2.377**
     - 0.551
     - 0.082
     - 0.409
     - +0.615
     - +0.015
     - 361
   * - 5
     - 125 MHz
     - the same, ECO needing only the target
     - 8.715
     - **2.346**
     - 0.373
     - 0.086
     - 0.277
     - +0.319
     - +0.015
     - 419
   * - 5
     - 3:1
     - the same, no BIST buffer, leaf sizing from level 3 / 2
     - 8.042 / 7.838
     - 2.330 / 2.317
     - **0.665** / **0.661**
     - 0.104 / 0.098
     - 0.410 / 0.381
     - +0.699 / +0.723
     - +0.020 / +0.015
     - **461** / 428
   * - 5b
     - 125 MHz
     - as 5, leaf sizing from level 2
     - 8.443
     - **2.431**
     - 0.493
     - 0.107
     - 0.413
     - +0.383
     - +0.004
     - 412
   * - 5c
     - 125 MHz
     - as 5, BIST buf_4
     - 8.738
     - **2.352**
     - 0.415
     - 0.102
     - 0.318
     - +0.364
     - **-0.005**
     - 420
   * - 5c
     - 3:1
     - as 5 from level 2, BIST buf_4
     - 7.779
     - 2.300
     - 0.630
     - 0.113
     - **0.457**
     - +0.646
     - +0.009
     - **479**
   * - 6
     - 125 MHz
     - as 5, late registers weighted twice in a gate's choice of level
     - 8.666
     - **2.356**
     - 0.401
     - **0.168**
     - **0.463**
     - +0.281
     - +0.013
     - **460**
   * - 6
     - 3:1
     - the same, leaf sizing from level 2
     - 7.805
     - 2.366
     - 0.604
     - 0.129
     - **0.535**
     - +0.679
     - +0.008
     - 394
   * - 7
     - 115 MHz
     - as 5, no leaf level sized (release)
     - 8.001
     - 2.358
     - 0.389
     - 0.108
     - 0.287
     - +0.632
     - +0.017
     - 360
   * - 7
     - 125 MHz
     - as 5, no leaf level sized
     - **8.769**
     - 2.316
     - 0.413
     - 0.143
     - 0.314
     - +0.356
     - +0.018
     - 368
   * - 7
     - 3:1
     - as 5 from level 2, SRAM clock pins behind their own buf_4, no BIST buffer
     - 7.849
     - 2.322
     - **0.744**
     - 0.085
     - 0.393
     - +0.682
     - +0.015
     - 355
   * - 8
     - 3:1
     - as 7 with the BIST buf_2 (release)
     - 7.770
     - 2.337
     - 0.529
     - 0.094
     - 0.349
     - +0.663
     - +0.017
     - 431
   * - 9a
     - 125 MHz
     - as 7, leaf sizing top level in 0n, 0s, 3n, 3s
     - **8.799**
     - **2.390**
     - 0.450
     - 0.140
     - 0.362
     - +0.342
     - +0.015
     - 400
   * - 9b
     - 125 MHz
     - as 7, leaf sizing top level in 0n, 3n, 3s; level 2 up in 0s
     - 8.755
     - 2.275
     - 0.420
     - 0.104
     - 0.308
     - +0.342
     - +0.019
     - 399
   * - 9c
     - 125 MHz
     - as 7, leaf sizing top level in 0n, 3n; level 2 up in 0s, 3s (release)
     - 8.721
     - 2.282
     - 0.434
     - 0.103
     - 0.308
     - +0.322
     - +0.007
     - 393
   * - 9d
     - 125 MHz
     - as 7, leaf sizing level 2 up in 0n, 0s, 3n, 3s
     - 8.658
     - 2.318
     - 0.438
     - 0.118
     - 0.371
     - +0.389
     - +0.009
     - 391

Sign-off of the release layouts
-------------------------------

``signoff run --record`` gave SIGNOFF PASS with 30 checks at 115 MHz. The
first run at 125 MHz failed only ``rebuilt``, because the views of the new
layout had not yet been committed (``make views-commit``):

.. code-block:: text

   FAIL  rebuilt      0 of 8 items passed, 1 s
           fail views/125mhz/sas_former.lef: differs from build/sas_former_125mhz/views/sas_former.lef
   SIGNOFF FAIL sas_former_125mhz (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

With the views committed the whole run gave SIGNOFF PASS with 30 checks at
125 MHz (the layout of trial 5), and SIGNOFF PASS with 30 checks in the 3:1
outline. The 125 MHz layout of commit 6dff0e0 (trial 9c) then gave SIGNOFF
PASS with 30 checks (``signoff run --record``), and the 115 MHz and 3:1
layouts, rebuilt from commit 6dff0e0 to the digests of commit 4eda8d4, gave
SIGNOFF PASS with 31 checks each in whole runs without ``--record``, their
figures within 2% of their records. The table gives the release layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or figure before the mends
     - 115 MHz, 4:1
     - 125 MHz, 4:1
     - 115 MHz, 3:1
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 30
     - SIGNOFF PASS, 30
     - SIGNOFF PASS, 30
   * - total / clock network power (mW)
     - goals 62.9 / 8.06, 68.2 / 8.76, 62.4 / 8.06
     - 59.08 / 8.00
     - 63.89 / 8.72
     - 58.68 / 7.77
   * - setup at slow (ns)
     - +0.50, +0.25, +0.50
     - +0.632
     - +0.322
     - +0.663
   * - hold at fast / slow (ns)
     - met
     - +0.017 / +0.117
     - +0.007 / +0.139
     - +0.017 / +0.077
   * - sign-off clock skew (ns)
     - at most 0.45
     - 0.287
     - 0.308
     - 0.349
   * - mean ``clk`` latency at slow (ns)
     - 2.369, 2.334, 2.386 before the mends
     - 2.358
     - 2.282
     - 2.337
   * - spread within a tile / tile means, slow (ns)
     - 0.568, 0.710, 0.639 before the mends / at most 0.15
     - 0.389 / 0.108
     - 0.434 / 0.103
     - 0.529 / 0.094
   * - hold repair delay cells
     - at most 453
     - 360
     - 393
     - 431
   * - static drop, VDD
     - at most 1.6%
     - 1.317%, 15.8 mV
     - 1.484%, 17.8 mV
     - 1.086%, 13.0 mV
   * - utilization
     - 52%
     - 51.16%
     - 51.15%
     - 51.43%

On each final netlist ``make verify`` passed 8 of 8 runs (reset, power
cycle, memory test with and without the stuck cell, each broken copy
failing), the chain flush passed with both broken chains failing, and the
capture run compared 86, 89 and 92 loads with no mismatch, 499 of 499 gates
at enable 0 and 1, and its four broken copies failing; at 125 MHz they ran
again on the netlist of commit 6dff0e0's layout with the same results. The
floorplan check passed at every stage. CI (``.ci/run`` in a fresh clone of 9668f93 without
the locked files, ``env -i`` and an empty HOME) ended ``22 passed, 0 failed``
in about 22 minutes, with the MBIST crossing bench among them and the base
digests renewed.

What failed or went unchecked
-----------------------------

* The 125 MHz layout's hold at fast is +0.007 ns at sign-off, 8 ps under the
  ECO stage's own +0.015 ns, at a BIST address input of the first ping SRAM,
  and its spread within a tile is 0.434 ns against 0.373 ns in trial 5; both
  are inside their limits and the figure before the mends (0.710 ns).
* The 125 MHz latencies of trials 9a to 9d spread over 0.115 ns with nearly
  the same sizing, so how much of trial 9c's margin the sizing gives and how
  much its route gives was not separated.
* The fresh-clone ``make signoff`` and the three ``--release`` runs of these
  layouts are in ``runs/release-2.2.rst``; this record does not repeat
  them.
* A trial's hold at fast at a ``scan_in`` port read 20 ps less at sign-off
  than on the layout's own extraction (trial 5c), more than the 15 ps that
  the ECO stage keeps. The release layouts keep +0.015 to +0.017 ns of hold at
  fast; the cause was not traced.
* The trials changed several rules between runs, and each run also moved the
  placement, so a figure's change between two trials is not all the rule's.
  The clock report and the preview sign-off were read for every trial, and
  the release layouts were each rebuilt in the build to the same digests.
