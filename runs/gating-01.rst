Clock gating throughout and hold repair at its cause
====================================================

Release 1.1 keeps the frozen RTL and outline and changes the implementation:
synthesis infers clock gates from the registers' load enables, and hold is
repaired with the kit's delay cells and with margins only where an earlier
run showed they were needed. This record follows the trial layouts that led
there and compares the result with release 1.0 (``runs/signoff.csv`` of that
release, from the layout of commit 4c62ba6).

Clock gating
------------

With the functional constraints, synthesis gated 68 bits in 15 gates. It
gates a register only where its asynchronous reset is timed to its clock, and
the switched registers are reset through the test-mode choice between
``rst_n`` and the power control's reset, where ``rst_n`` carries a
``set_max_delay`` exception. ``constraints/synth.sdc`` times ``rst_n`` and
``test_mode`` as inputs of ``clk`` for synthesis alone, and synthesis then
built 293 gates over 2,119 flops (``synth.log``)::

    module sas_former: 293 clock gates for 2119 bits, of which 0 keep a
    multiplexer; no gate for 61 bits in small sets and 0 with a late or
    untimed enable; 1 register bits are kept

A gate drives at most eight flops, the Liberty's fanout limit, so the mean
group is 7.2 flops. The 238 enable flops of ``cfg_regs`` stay ungated because
synthesis infers no gate behind a clock that the constraints define at a pin
(``ctl_clk`` is generated at the control clock gate). Named alone, they gave
"no enable can be taken", and a synthesis with ``ctl_clk`` left undefined
gated 214 of them but missed the AXI4-Lite budgets by 1.23 ns.

Every inferred gate landed beside its flops. The median distance from a gate
to the centre of its flops is 23 um, and the largest are 476 um
(``clockgate$_119`` in the butterfly and ``clockgate$_97`` in the Stolt
mapper, whose eight flops spread over 600 to 1,300 um of the datapath). The
tree of ``clk`` is 14 to 17 levels deep with 1,053 leaf buffers and a latency
of 2.01 to 2.21 ns after the tree stage. Below 285 of the gates it has two
inverter levels, and below the other eight four. The worst enable paths have
+1.445 ns of setup at the slow corner (``clockgate$_66``) and +0.227 ns of
hold at the fast corner (``clockgate$_155``), from ``final/gating.rpt``.

Hold repair
-----------

Release 1.0 ended with 3,659 hold cells (28,980 um2), all buffers, under a
global 0.1 ns margin. Three causes were found and fixed in the trials below.

* Setup repair mends every hold miss that it meets, with plain buffers. In
  trial 2 it added 366 of them in the route stage before hold repair ran.
  Hold repair now runs first in the tree and route stages.
* The router's hold repair pads ends that meet hold narrowly (217 buffers
  and 242 resized cells in trial 2's route stage with no end missing).
  ``-hold_missed_only`` leaves that to the learned margins.
* The platform's RC file sets every via to a thousandth of its cut
  resistance (0.002 ohm for Via1 to Via4), and the database kept it. The
  flow's extraction therefore took vias for shorts. A clock trunk net
  extracted at 305 ohm against 739 at sign-off, and one hold path that the
  flow gave +0.145 ns missed sign-off by 0.018 ns. ``flow/rc.tcl`` gives
  every cut the technology LEF's resistance back, and the same net then
  extracts at 737 ohm. Release 1.0's 0.1 ns margin had covered this.

The delay cells are freed around the hold repair alone. Hold repair also
sizes buffers that other repairs placed into delay cells, and those take a
hold name (``hold_rebuffer4996``, for example), so the floorplan check's rule
holds: no delay cell without a hold name.

.. list-table:: Trial layouts
   :header-rows: 1

   * - trial
     - change
     - hold cells
     - hold, fast, flow / sign-off (ns)
   * - 1
     - gating, delay cells for hold, no margin
     - 678
     - +0.030 / +0.029
   * - 2
     - sized delay cells renamed, margins from trial 1 (29 pins)
     - 929
     - +0.027 / not run
   * - 3
     - hold repair first and of missed ends only
     - 409
     - +0.004 / not run
   * - 4
     - margins from trial 3 (1 pin)
     - 474
     - +0.000 / -0.0008
   * - 5
     - margins from trial 4's sign-off (2,617 pins, up to 0.196 ns)
     - 422
     - +0.002 / -0.018
   * - 6
     - via resistance of the LEF, no margins
     - 458
     - +0.002 / -0.0007
   * - 7
     - margins from trial 6's sign-off (1,959 pins, up to 18.6 ps)
     - 435
     - +0.005 / +0.004

Trials 1 to 3 learned their margins from the flow's own final extraction;
from trial 4 on they come from sign-off's timing tables
(``flow/hold_margins.py --signoff``). Trial 7 is the layout of commit
c61f243, whose ``flow/hold_margins.tcl`` was written from trial 6. Its 1,959
clock pins carry 0.1 to 18.6 ps. Those on the macros are 3.7 to 12.8 ps,
because a margin sits on the capturing clock pin and a macro's pins share its
largest difference.

At the fast corner the clock reaches each macro 10 to 46 ps after the
register that launches its worst hold path (``final/macro_clocks.rpt``). The
gap is largest at the ping buffers (44 and 46 ps) and at ``u_bank[3]``,
``u_bank[4]`` and ``u_bank[7]`` (38 to 43 ps), so their input pins need the
most hold delay.

Result
------

Trial 7, signed off by ``signoff run signoff/sas_former.toml -j 8 --record``,
which wrote ``runs/signoff.csv``::

    PASS  slack       63 of 63 items   setup +0.377 ns (func, mbist), hold +0.004 ns (fast)
    PASS  clocks      33 of 33 items   port skew 0.253 ns, clock slew 70 ps
    PASS  power        4 of 4 items    68.6 mW in the scatter window
    PASS  rtl          7 of 7 items    238 of 20446 points rest on 20000 random cycles
    PASS  gatesim     24 of 24 items
    SIGNOFF PASS sas_former: 30 passed; not applicable: frozen, levels, faults, record

The netlist simulations of the same final netlist passed (``make verify``: 8
of 8 runs, MBIST register 0x001 and 0x023 with the stuck cell), and so did the
flush of all 24 chains. The equivalence checker proves the gated, placed
netlist equal to the RTL (exit 0).

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - flops behind a leaf clock gate
     - 512 of 5,825 (8.8%)
     - 2,631 of 5,825 (45.2%)
   * - inferred clock gates
     - 0
     - 293
   * - hold cells, their area
     - 3,659, 28,980 um2
     - 435, 5,815 um2
   * - standard-cell area without fill
     - 722,534 um2
     - 674,278 um2
   * - synthesized cells (without buffers and ties)
     - 32,567 (30,909)
     - 28,876 (27,755)
   * - setup, slow: func, mbist, shift
     - +0.404, +0.404, +1.640 ns
     - +0.377, +0.377, +1.754 ns
   * - setup, typical: func, mbist, shift
     - +2.145, +2.145, +4.367 ns
     - +2.305, +2.305, +4.474 ns
   * - setup, fast: func, mbist, shift
     - +2.806, +2.806, +5.895 ns
     - +2.917, +2.917, +5.971 ns
   * - hold, fast: func, mbist, shift
     - +0.109, +0.109, +0.109 ns
     - +0.004, +0.004, +0.004 ns
   * - hold, typical (every mode)
     - +0.193 ns
     - +0.046 ns
   * - hold, slow (every mode)
     - +0.333 ns
     - +0.112 ns
   * - worst clock-gating check, setup (slow) and hold (fast)
     - not reported
     - +1.445 ns, +0.227 ns
   * - port skew, clock slew
     - 0.347 ns, 61 ps
     - 0.253 ns, 70 ps
   * - clock latency, mean at the registers
     - 2.22 ns
     - 2.37 ns
   * - power in the scatter window: total
     - 80.6 mW
     - 68.6 mW
   * - clock network, sequential, combinational, macros
     - 13.5, 29.2, 12.0, 25.9 mW
     - 10.1, 21.5, 11.1, 25.9 mW
   * - static drop, worst rail
     - 0.29% (3.52 mV)
     - 0.27% (3.26 mV)
   * - utilization (``flow/check_floorplan.py``)
     - 51.93%
     - 50.74%
   * - throughput
     - 2,220 cycles a ping
     - 2,220 cycles a ping

Power fell by 12.0 mW (15%): 3.4 mW in the clock network and 7.7 mW in the
flops. The hold cells fell by 88%.

Four figures moved the wrong way:

* Setup at the slow corner fell by 27 ps. The worst path is the Stolt
  mapper's ``product_y`` to ``y``, whose launch gate drives 19 fF and leaves
  its flops 0.22 ns later than the capturing gate's. The tree builder balances
  gated branches coarsely.
* Hold fell from +0.109 to +0.004 ns at the fast corner, as intended: the
  global margin is gone, and the repair stops at 0 plus the learned margins.
  The ends with least slack are macro pins of the ping buffers and banks.
* Clock slew rose from 61 to 70 ps. The leaves below the gates are small
  inverters (``inv_1`` to ``inv_4``) that drive up to eight flops.
* The clock latency rose by 0.15 ns, one gate and its two inverters. The
  read-back of the new views (``make views-check``) gives -0.373 ns of setup
  at the image outputs at the slow corner when the top drives ``clk``
  without balancing its tree to the block's latency (+0.305 ns at release
  1.0), so that balance is now required.

.. image:: routed.png
   :alt: Routed layout of commit c61f243
   :width: 100%

Not checked
-----------

The capture mode is still neither timed nor simulated, so a fault on a gate's
enable is only as visible as the chip's test generation makes it. The gating
power figures come from one scatter window of the workload, without glitches.
Trials 2 and 3 were not signed off.
