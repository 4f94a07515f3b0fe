Test modes: capture and scan_en timed, capture simulated
=========================================================

Release 1.1 timed shift alone among the test modes. Capture (``test_mode`` 1,
``scan_en`` 0) was neither timed nor simulated, and ``scan_en`` was a
constant in every mode, so its tree to the 5,755 select pins and the 293
test enables of the inferred gates had never been timed. This record covers
the fourth mode, ``capture``, on the frozen RTL and outline.

Constraints
-----------

``constraints/capture.sdc`` holds ``test_mode`` at 1 and runs ``clk`` at the
tester's 50 ns with ``ctl_clk`` taking every pulse, as in shift. We leave
``scan_en`` free there and time it as an input of the tester against ``clk``,
with the 25 ns budget, because capture is the cycle that each of its changes
must meet. Capture therefore times the D paths, the SI paths and the select
paths together. Shift keeps ``scan_en`` at 1. The reset-bypass crossing entry
covers shift and capture, and the synchronized-reset entry is held to func
and mbist. On the release 1.1 layout, before any layout change, sign-off's
sdc, constrained, exceptions and crossings checks passed in all four modes,
and capture at fast already met ``scan_en`` hold with +0.253 ns. The
placement stage's design repair buffers ``scan_en`` for fanout and slew. In
trial 2's final netlist that tree has 1,336 buffers, 1 to 7 levels deep to
the 327 always-on ends and 9 to 22 levels deep, behind the west input clamp,
to the 5,721 switched ones.

Capture joins the modes of every layout stage after placement, so the hold
repair of the tree, route and ECO stages sees it.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - change
     - hold cells
     - setup slow, sign-off (ns)
     - hold fast, flow / sign-off (ns)
   * - 1
     - c363765
     - capture in every repair, margins of release 1.1 (1,959 pins)
     - 491 (6,588 um2)
     - +0.377
     - +0.004 / +0.003
   * - 2
     - 3bc4e96
     - margins learned from trial 1's sign-off (1,972 pins, up to 14.3 ps)
     - 453 (6,089 um2)
     - +0.560
     - +0.001 / +0.0008

Hold cells are counted as ``flow/check_floorplan.py`` counts them, without
the buffers that hold repair only sized into delay cells (2 in trial 1, 1 in
trial 2). Both trials passed every sign-off check but ``rebuilt`` and ``record``, which
failed only because the new views and figures were not yet committed. Trial
2 is the release layout. Its views were committed (4ed74f8), and ``signoff
run signoff/sas_former.toml -j 8 --record`` on it wrote ``runs/signoff.csv``.

No hold cell of trial 2 lies in the ``scan_en`` tree, and no hold cell of
trial 1 drove a select pin or a test enable. The hold repair of trial 2
found 251 ends in the tree stage (325 cells), 126 in the route stage (118)
and 9 in the ECO stage (6).

The record run on trial 2, after its views were committed, gave::

    PASS  rebuilt      8 of 8 items passed
    PASS  slack        84 of 84 items passed
    PASS  crossings    13 of 13 items passed
    PASS  clocks       44 of 44 items passed
    PASS  sdc          39 of 39 items passed
    PASS  gatesim      24 of 24 items passed
    figures: ... power_mw=68.73 setup_slack_ns=0.55981 hold_slack_ns=0.000766
        timed_endpoints=80829 exceptions=17 excepted_endpoints=21588
    SIGNOFF PASS sas_former: 30 passed; not applicable: frozen, levels, faults, record

The timed endpoints rose from 56,075 to 80,829 with the fourth mode. The one
new exception is capture's case analysis on ``test_mode``, and the excepted
endpoints doubled (10,964 to 21,588) because capture repeats the bounds of
``constraints/crossings.sdc``, under which ``rst_n`` reaches every reset pin
past the synchronizers, as in shift.

Worst paths
-----------

Capture uses the edges of func, so its worst hold end is func's: the BIST
read enable of ``u_bank[3]`` from its collar, +0.001 ns at fast::

    Startpoint: u_mbist.gen_collar[3].u_collar.bist_a_read$_DFF_PP0_
    Endpoint: gen_bank[3].u_bank.u_sram.u_macro
       0.000    1.059 ^ gen_bank[3].u_bank.u_sram.u_macro/A_BIST_CLK
       0.179    1.208   library hold time
               -1.209   data arrival time
                0.001   slack (MET)

The macro's hold time of 0.179 ns at fast limits it. The flow's repair stops
at zero plus the learned margin. This end had no margin, and the flow gave it
+0.0034 ns where sign-off gives +0.0008 ns.

The worst ``scan_en`` hold end is a select pin of ``u_cfg_regs``, +0.224 ns
at fast. ``scan_en`` is launched at the mean clock arrival (1.025 ns, the
``-reference_pin``) and passes one slew buffer::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_cfg_regs.origin_x[22]$_DFFE_PP0P_ (clocked by ctl_clk)
       0.000    1.025 v input external delay
       0.060    1.100 v load_slew10296/X (sg13g2_buf_4)
       0.003    1.103 v u_cfg_regs.origin_x[22]$_DFFE_PP0P_/SCE (sg13g2_sdfrbpq_1)
       0.001    0.928 ^ u_cfg_regs.origin_x[22]$_DFFE_PP0P_/CLK
      -0.099    0.879   library hold time
                0.224   slack (MET)

The control clock gate puts ``u_cfg_regs`` 0.1 ns before the mean, and the
ends clocked later than the mean sit deeper in the buffer tree, so every end
keeps the margin that R16 of the design review feared would be missing. The
worst
``scan_en`` setup end is the test enable of ``clockgate$_212``, +18.408 ns at
slow, against the 25 ns budget and the 1.5 ns setup uncertainty of the test
modes. The test enables of the gates have +0.467 ns of hold at fast
(``clockgate$_292``).

Through the test-mode reset choice, ``rst_n`` reaches every reset pin. Its
bound of 8.695 ns gives the worst capture and shift setup figure, recovery
at ``u_gridder.weight_x[33]``, +1.587 ns at slow. Its removal is not checked,
because ``rst_n`` has no clock, as in every mode. Through the opened gates,
the ``ctl_clk`` registers have +0.139 ns of hold at fast (``cfg_wdata[30]``
into ``u_cfg_regs.write_data[30]`` at the tester's 0 ns minimum), and the
bank read registers +0.130 ns (``gen_bank[1].u_bank.rd_data[2]`` from
``read_done`` on SI). In the flow's ``final/gating.rpt``, the clock-gating
checks of capture are +20.840 ns of setup at slow (``clockgate$_293``, from
``echo_tvalid``) and +0.219 ns of hold at fast (``clockgate$_155``).

Capture simulation
------------------

``make verify`` on trial 2's final netlist ran the capture simulation
(``verify/capture.py``) with the other netlist simulations::

    final capture PASS (2 s): 20 loads of 5,755 bits, 5,147 compared and 608 masked,
        81 outputs compared and 0 masked, 23,164 bits changed by capture, no mismatch
    final capture.model_check PASS, failed as expected (1 s): a reference with an
        inverting flop model gives 71,893 register and 0 output mismatches
    final capture.gate_coverage PASS: 293 inferred gates, each with GATE 0 in at
        least 5 and GATE 1 in at least 1 of 20 loads
    final capture.gate_on_test_mode PASS, failed as expected (2 s): SCE of
        clockgate$_21 on test_mode; 40 register and 0 output mismatches, 40 at the faulty flops
    final capture.select_tied PASS, failed as expected (2 s): SCE of
        u_echo_pipe.data_out[0]$_DFF_PP0_ tied to 1'b1; 4 register and 0 output mismatches
    final capture.swapped_pair PASS, failed as expected (2 s):
        u_mbist.gen_collar[0].u_collar.expected$_DFF_PP0_ and u_gridder.weight_x[33]$_DFFE_PP0P_
        swapped in shift order; 90 register and 0 output mismatches, 15 at the faulty flops
    capture simulation PASS: 6 runs as expected

The 608 masked bits are the eight banks' ``rd_data`` (512), the ping store's
``eng_rd_data`` and ``map_rd_data`` (64) and the ping collars' ``mismatch_a``
and ``mismatch_b`` (32). Of the 12,160 masked bit captures, 6,472 did differ
from the reference, so the mask is needed. No output depends on a
macro within the cycle.

Each inferred gate had its enable at 0 in at least 5 of the 20 loads and at
1 in at least 1, with no unknown enable, and for each gate at least one of
its enable-0 loads would change a compared register if the gate were open.
162 candidate states (all zeros, all ones and random states of seven
densities) left 30 enable values unseen, and 720
states randomized over those enables' cones left 14, all at 1 (the frame
start condition of ``u_frame_ctrl``, ``clockgate$_21`` to ``_34``). The
script then justified those enables through the cells' functions and checked
each state found in the reference before using it. The per-gate counts are in
the run's ``gate_coverage.txt``.

.. list-table:: Loads with the enable at 1, over the 293 gates
   :header-rows: 1

   * - loads at 1
     - gates
   * - 1
     - 100
   * - 2
     - 29
   * - 3 to 5
     - 41
   * - 6 to 10
     - 79
   * - 11 to 15
     - 44

The scan flush of the same netlist passes on the ``gate_on_test_mode`` and
``swapped_pair`` copies, so only the capture simulation sees those faults.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (c61f243)
     - 1.2 (3bc4e96)
   * - setup, slow: func, mbist, shift, capture
     - +0.377, +0.377, +1.754 ns, not timed
     - +0.560, +0.560, +1.587, +1.587 ns
   * - setup, typical: func, mbist, shift, capture
     - +2.305, +2.305, +4.474 ns, not timed
     - +2.325, +2.325, +4.327, +4.327 ns
   * - setup, fast: func, mbist, shift, capture
     - +2.917, +2.917, +5.971 ns, not timed
     - +2.993, +2.993, +5.855, +5.855 ns
   * - hold, fast (every mode)
     - +0.004 ns
     - +0.001 ns
   * - hold, typical and slow (every mode)
     - +0.046, +0.112 ns
     - +0.048, +0.115 ns
   * - ``scan_en`` setup (slow), hold (fast)
     - not timed
     - +18.408, +0.224 ns
   * - clock-gating checks, setup (slow) and hold (fast)
     - +1.445, +0.227 ns
     - +1.760, +0.219 ns
   * - hold cells, their area
     - 435, 5,815 um2
     - 453, 6,089 um2
   * - standard-cell area without fill
     - 674,278 um2
     - 682,069 um2
   * - power in the scatter window
     - 68.6 mW
     - 68.7 mW
   * - clock latency, mean at the registers
     - 2.37 ns
     - 2.38 ns
   * - port skew, clock slew
     - 0.253 ns, 70 ps
     - 0.306 ns, 68 ps
   * - static drop, worst rail
     - 0.27% (3.26 mV)
     - 0.27% (3.29 mV)
   * - utilization (``flow/check_floorplan.py``)
     - 50.74%
     - 50.93%

Figures that moved the wrong way:

* Hold at fast fell from +0.004 to +0.001 ns. The repair stops at zero plus
  a learned margin, and the worst end of trial 2, which had no margin, came
  out 2.6 ps below the flow's figure at sign-off.
* Standard-cell area rose by 7,791 um2, of which 274 um2 are hold cells. The
  setup repair of trial 2 took another course after the hold cells changed
  and added 866 more repair buffers than trial 1 (7,350 um2), which also
  raised setup at slow from +0.377 to +0.560 ns. Power rose by 0.1 mW.
* Shift setup fell from +1.754 to +1.587 ns. Its worst end in both modes is
  the 8.695 ns bound of ``rst_n`` at a switched reset pin, which the
  reset tree's buffering sets, not the 50 ns clock.
* Port skew rose from 0.253 to 0.306 ns, within its limit of 0.5 ns. The
  registers on the ports moved with the repair buffers.

Not run
-------

The capture simulation runs without timing, and its expected response comes
from the synthesized netlist, so a fault shared by both netlists cannot show
there. Capture at 115 MHz is neither timed nor simulated, because the block
has no on-chip clock controller, and no patterns or fault coverage were made.
``test_mode`` stays a constant in every mode, so its changes are not timed.
mbist has no Liberty view.
