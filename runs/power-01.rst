Power recovery at all three levels (release 2.2)
================================================

Release 2.2 lays out RTL 3 at all three levels and brings their power to the
locked goals. The opening report, the derivation in the specification
(section Power), the RTL, its proofs and the layout trials are recorded
here. The release layouts are those of commit 0bb7c6f (``make
LEVEL=... final``, THREADS=8), whose final DEF and GDS digests are in
``views/layout_digests.txt``.

.. image:: power_routed.png
   :alt: Routed 115 MHz 4:1 layout of RTL 3
   :width: 100%

.. image:: power_125mhz_routed.png
   :alt: Routed 125 MHz 4:1 layout of RTL 3
   :width: 100%

.. image:: power_3to1_routed.png
   :alt: Routed 115 MHz 3:1 layout of RTL 3
   :width: 100%

Opening report
--------------

``make power-report`` (``flow/power_report.py``) read release 2.0's sign-off
run of the 115 MHz layout: its per-instance power (``power/instances.tsv``,
typical corner), its pin activity over the workload's scatter window
(``activity/activity.tcl``, 92,983 to 101,887 ns at 8.695 ns) and the routed
DEF for connectivity. Every one of its 137,770 pins was annotated, the classes
add up to sign-off's 68.373 mW, and the clock network that the DEF's trace
finds is exactly the 1,212 cells that sign-off lists (9.507 mW).

.. list-table:: RTL 2 at 115 MHz by class (release 2.0's sign-off)
   :header-rows: 1

   * - class
     - instances
     - mW
   * - clock network
     - 1,212
     - 9.507
   * - flops that load
     - 3,077
     - 13.926
   * - flops that are clocked and hold
     - 1,719
     - 7.143
   * - flops behind a closed gate
     - 1,066
     - 0.117
   * - combinational
     - 159,851
     - 11.779
   * - SRAMs
     - 10
     - 25.900

The clock network splits into 0.477 mW of trunk and H-tree, 0.254 mW of
taps, 6.522 mW of tap trees (465 buffers, 3,162 sinks, 1.85 to 3.63 uW a
sink), 0.977 mW of inferred gates and 0.703 mW of gate buffers and gate
trees, with the always-on branch and the rest at 0.5 mW. A flop that holds
its value behind no gate draws 4.92 uW (median), 2.47 uW on ``ctl_clk``, and
one behind a closed gate 0.11 uW. Of the 3,194 flops behind no gate, 665 are
the MBIST's (3.238 mW, all holding), 238 are ``cfg_regs``'s enable flops
(0.587 mW) and 344 the banks' command registers. The report's copy of this
run is not committed: it is made again by ``make power-report`` on the run.
Its fault cases (``make power-report-faults``) passed 22 of 22, the real run
and 21 broken inputs (a cut table, an activity line that does not parse, a
log without its pin count, a clock list that misses cells), each of which
failed or was refused as expected.

Two figures of the plan differ from the report. ``cfg_regs``'s 238 enable
flops draw 0.587 mW, and the plan's 0.65 mW is the whole unit with its 23
handshake and status flops. Priced tree by tree, the 665 MBIST flops are
worth 1.474 mW of tree power and not about 1.2 mW, because two thirds of
them sit in the small trees of tiles 0 and 3 at about 3 uW a sink.

RTL 3
-----

The changes and their pricing are in the specification (sections Power and
RTL 3). Synthesis of RTL 3 (115 MHz) gives 5,850 flops, 4,648 of them
(79.5%) behind a leaf gate (``doc/gating_table.rst``): 466 inferred gates and
41 placed by the RTL. The locked bench passed on RTL 3 (sign-off ``bench``,
16 of 16), and so did the unit benches of every changed unit and ``make
unit-cfg-regs``.

``make proofs`` (``formal/``) ran 16 proofs and 22 broken copies, 38 of 38
as required, in 79 s with two at a time:

* Pure gating of the MBIST sequencer, the bank and ping collars and all 22
  ``cfg_regs`` gates, on RTL 2 with RTL 3's enables as monitors (abc pdr, and
  smtbmc z3 for ``cfg_regs``), with the monitors tied to the enable pins of
  RTL 3's 33 gates. A whole March C- run was replayed on the MBIST monitor
  from reset (5,202 cycles).
* The valid-qualified loads by miters of RTL 2 against RTL 3 (bank, crossbar,
  both bus pipes with their users) and at their users (FFT engine, butterfly,
  ``frame_ctrl`` and the gridder at two and four lanes).
* Each broken copy leaves out one enable term or loads one register on too
  narrow a valid, and fails with a counterexample from reset. Leaving out
  ``draining`` shows only after a whole run, so that copy is replayed and
  fails at cycle 5,124. The R52 copy, with the crossbar's first write-data
  register loaded only under the engine's ``wr_valid``, fails the crossbar
  miter at step 4.

The R52 copy also ran through the locked bench in the simulator: ``two_frames``
failed ("image beat 0 of frame 1: got tdata 0x001dfff9, expected
0x0000ffe1") and ``footprints`` failed on frame 1, while the one-frame runs
passed, as R52 predicts. ``two_frames`` is the locked bench's run in which a
grid clear follows an image transform within one reset with the bank data
checked through the image.

Sign-off's mutation run was drawn with seeds 1 to 4 on RTL 3. Seeds 1 to 3
met both bars, and seed 4 caught 23 of 30 in the all-modules draw against
the 26 it needs (seed 1 is the default that CI runs). Of the mutants drawn in
the new enables, the survivors of the locked bench were met by two new
benches of their own, ``tests/mbist_cells_tb.sv`` (a stuck cell in every
bank or every ping buffer, at 0 and at 1) and ``tests/register_lanes_tb.sv``
(random writes and strobes, every register read back after each), which
sign-off's coverage and mutation checks take as extra benches. The rest
cannot be seen at the ports: reload values that show only on idle BIST
pins (caught by ``mbist_tie``), an ``origin_x`` reset hidden because the gate
also opens in reset (caught by ``cfg_regs_tie``), a ``collar_enable`` that
toggles in the drain, bank 4's hub read register loading every cycle (RTL
2's behaviour, power only), and a gate's clock inverted, which a zero-delay
simulation does not show.

Power trials
------------

Each trial was judged at placement and after the tree stage with ``make
power-trial``: the workload on the stage's own netlist at the level's period,
dumped over the scatter window, and the power of the stage's database under
it at the typical corner with placement parasitics. Every trial below had
100% of its pins annotated. The synthesized netlist's activity on RTL 3's
placed database annotated 79.45% of 131,344 pins and was refused, as it was on
RTL 2's (79.38%). On RTL 2's tree-stage database a trial was also refused with
the dump read at the wrong scope (0% annotated, though it still printed a
plausible 54 mW from default activity), and with the 115 MHz dump read under
the 125 MHz constraints (the activity's clock 8.7% off the period). The trial counts a holding flop at 2.45 uW where sign-off
counts 4.92 uW, with the same clock activity at the pin, so a trial shows
about half of what sign-off credits for stopping a flop.

.. list-table:: Trial power (mW, typical corner, placement parasitics)
   :header-rows: 1

   * - level and stage
     - RTL 2
     - RTL 3
     - RTL 3 clock network
     - RTL 3 flops that hold
   * - 115 MHz 4:1, placed
     - 54.02
     - 50.03
     - 2.72 (gates only, ideal clocks)
     - 537, 0.79
   * - 115 MHz 4:1, tree stage
     - 60.92 (clock 9.90)
     - 55.35
     - 8.09 (tap trees 4.55)
     - 537, 0.77
   * - 125 MHz 4:1, placed
     - 58.73
     - 54.28
     - 2.95
     - 521, 0.88
   * - 125 MHz 4:1, tree stage
     -
     - 59.91
     - 8.65 (tap trees 4.91)
     - 521, 0.86
   * - 115 MHz 3:1, placed
     -
     - 49.92
     - 2.72
     - 537
   * - 115 MHz 3:1, tree stage
     -
     - 55.20
     - 8.05 (tap trees 4.54)
     - 537, 0.78

Layout trials
-------------

Each trial is a whole layout of all levels at THREADS=8 in the level's build
folder, judged by its ECO rounds, its floorplan check and, where it reached
one, sign-off and the clock report.

.. list-table:: Layout trials (delay cells from the ECO stage's last round)
   :header-rows: 1

   * - trial, commit
     - change
     - 115 MHz 4:1
     - 125 MHz 4:1
     - 115 MHz 3:1
   * - 1, 0d9e02a
     - RTL 3, new gates on their scan enables, ECO power recovery
     - sign-off 59.10 / 7.99 mW, setup +0.604 ns, 458 delay cells
     - sign-off 63.69 / 8.54 mW, 419 cells
     - 592 cells
   * - 2, 32a2dca
     - SRAM BIST clock pins one level up
     -
     -
     - 465 cells
   * - 3, a367230
     - west region frozen at its release width
     - 391 cells
     -
     - 462 cells (148 at BIST inputs)
   * - 4, f35ae15
     - BIST clock pins two levels up
     - 346 cells; sign-off FAIL: slew 3.18 ns at the read gates' test enable
     - 293 cells
     - 372 cells (scratch copy)
   * - 5, ddeda13
     - recovery keeps the ``test_mode`` and ``scan_en`` cells
     - SIGNOFF PASS, 59.07 / 8.04 mW, 346 cells
     - SIGNOFF PASS, 63.98 / 8.59 mW; west region 0.48 um narrow
     - SIGNOFF PASS, 58.85 / 7.90 mW, 372 cells; tile spread 0.639 ns
   * - 6, 945e1dd
     - the grade's own west region (157.92 um)
     - (unchanged)
     - 316 cells
     - rebuilt equal to trial 5
   * - 7, 2604af8
     - gates aimed at their SRAMs' clocks (nearest level), BIST pins back
     - 436 cells, tile spread 0.276 ns; recovery taken back
     - 414 cells
     - 508 cells, tile spread 0.386 ns; recovery taken back
   * - 8, 3e35778
     - aimed gates no later than their SRAMs
     - 433 cells, tile spread 0.275 ns
     - 411 cells, tile spread 0.380 ns
     - 514 cells, tile spread 0.439 ns
   * - 9, 0bb7c6f
     - back to trial 6 (the release)
     - the release: 346 cells
     - the release: 316 cells
     - the release: 372 cells

Trial 1 met every power goal at the first two levels but gave the 3:1 level
592 delay cells against at most 453. At the tree stage of the 115 MHz level a
collar's BIST address register got its clock at 1.899 ns at slow and its SRAM
at 2.196 ns: the collars' registers now hang below their gates in subtrees of
three buffers, about 0.3 ns before the SRAM's own last leaf, and the SRAMs'
BIST inputs ask 0.27 to 0.32 ns of hold at fast. Reading the floorplan log
then showed the west region at 140.0 um (109.2 um in the 3:1 outline), because
it followed RTL 3's smaller always-on area, which had moved the trunk's start
and the VDD taps (a VDD pin of the 3:1 abstract by 10.44 um). Trial 3 froze the
region at release 2.1's widths, and trials 2 to 4 moved the SRAMs' BIST clock
pins up the tile's tree. Trial 4's sign-off failed slew at the bank read
gates' test enables: the recovery had shrunk the buffer and clamp of the
switched ``test_mode``, which is constant in every timed mode and so has no
slack to guard. Trial 5 keeps those cells from the recovery and passed
sign-off at every level. Its 125 MHz west region was the 115 MHz part's
157.44 um, where release 2.0's grade had 157.92 um, which moved the grade's
VDD taps by up to 0.36 um; trial 6 gives the grade its own width.

The clock report of trial 5's 3:1 layout then showed a tile whose clock
arrivals, SRAM pins included, spread over 0.639 ns at slow, against 0.35 ns:
the BIST clock pins two levels up come about 0.4 ns before the tile's
registers. Trials 7 and 8 put the BIST pins back and aimed the gates whose
registers drive SRAM inputs at the SRAMs' clocks instead. That kept the 115 MHz
level within every target but left the 3:1 level over both (508 to 514 delay
cells, 0.386 to 0.439 ns) and the grade's tiles at 0.380 ns, so the release
takes trial 6's tree, with every delay-cell count inside its target and the
tile spread counting the BIST clock pins over it.

Final figures
-------------

``signoff run --record`` on the layouts of commit 0bb7c6f (THREADS=8) gave
SIGNOFF PASS with 30 checks passed at every level. The layouts rebuilt equal
to trials 5 and 6 (final DEF and GDS md5 115 MHz f9c242f3 / 7896e0e5,
125 MHz d2d65e08 / fe7d7166, 3:1 d42cbeea / da8bbc63).

.. list-table:: Release 2.2's layouts at sign-off
   :header-rows: 1

   * - figure
     - 115 MHz, 4:1
     - 125 MHz, 4:1
     - 115 MHz, 3:1
   * - total power, RTL 2 / RTL 3 / goal (mW)
     - 68.37 / 59.07 / 62.9
     - 74.17 / 63.82 / 68.2
     - 67.91 / 58.85 / 62.4
   * - clock network power (mW)
     - 9.51 / 8.04 / 8.06
     - 10.52 / 8.58 / 8.76
     - 9.33 / 7.90 / 8.06
   * - flops that hold, RTL 3 (mW)
     - 1.45 (537)
     - 1.58 (537)
     - 1.45 (537)
   * - tap trees, RTL 3 (mW)
     - 4.29
     - 4.60
     - 4.22
   * - setup at slow (ns)
     - +0.680
     - +0.349
     - +0.569
   * - hold at fast / slow (ns)
     - +0.018 / +0.086
     - +0.003 / +0.097
     - +0.016 / +0.073
   * - clock skew, sign-off (ns)
     - 0.325
     - 0.445
     - 0.341
   * - tile spread, SRAM pins included / tile means, slow (ns)
     - 0.568 / 0.105
     - 0.710 / 0.117
     - 0.639 / 0.134
   * - mean ``clk`` latency at slow (ns)
     - 2.369
     - 2.334
     - 2.386
   * - delay cells of hold repair (at most 453)
     - 346
     - 316
     - 372
   * - ECO power recovery, cells resized
     - 1,487
     - 1,251
     - 1,344
   * - static drop VDD / VDD_SW / VSS
     - 1.204 / 0.249 / 0.208%
     - 1.391 / 0.254 / 0.214%
     - 1.065% worst (VDD)
   * - utilization, routed
     - 51.17%
     - 51.07%
     - 51.36%
   * - netlist runs, chain flush, capture
     - 8 of 8; flush passes; 78 loads, no mismatch
     - 8 of 8; flush passes; 84 loads, no mismatch
     - 8 of 8; flush passes; 98 loads, no mismatch

Every netlist run's broken copies failed as required, the capture run's new
``new_gate_enable_stuck`` among them (1,742 to 2,217 register mismatches, all
at the collar's flops), and the capture covered all 499 gates on a scan
enable at enable 0 and 1.

Not run or not met
------------------

* The tile spread of the clock report counts the SRAMs' clock pins, and the
  BIST clock pins two levels up come before the tile's registers, so it is
  over the 0.35 ns target: 0.568, 0.710 and 0.639 ns at slow at 115 MHz, 125 MHz and in the 3:1 outline, with the tile means at 0.105, 0.117 and 0.134 ns. The sign-off skew, over every timed path, is
  within 0.45 ns at every level (0.445 ns at 125 MHz). Trials 7 and 8 kept
  the spread lower only at 115 MHz, and a tree that keeps both the spread and
  the delay cells inside their targets at every level was not found.
* Hold at fast is +0.003 ns at 125 MHz, met with no margin to spare, and the
  sign-off skew there is 0.445 ns of 0.45.
* The 115 MHz clock network power meets its goal by 0.02 mW.
* The ECO recovery was taken back whole where the router's own estimate
  ended under its margin (trials 7 and 8 at 115 MHz and 3:1), so its share
  varies from layout to layout. Its saving was not measured apart.
* Sign-off's default mutation draw left two survivors in RTL 3's logic:
  ``u_bank_xbar.read_pending[13]`` stuck at 1, which makes a hub read
  register load every cycle as in RTL 2 (power only; the crossbar miter
  passes with it), and ``collar_enable`` not cleared by ``done``, which keeps
  the collars' gates open after a run (power only; ``mbist_tie`` fails on
  it). No bench at the ports can show either.
* The read-back of the views and ``make grade-paths`` were not run again, and
  the integration notes keep release 2.0's ``scan_en`` and read-back figures.
* The fresh-clone ``make signoff`` of release 2.2 and its ``--release`` runs
  have not been run.
