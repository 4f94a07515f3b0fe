Closure on the frozen outline
=============================

Two netlist changes were closed on the frozen RTL and outline. Synthesis now
names the bits of unpacked arrays as the RTL reader of sign-off does
(``runs/rtl-names.rst``), so the ``rtl`` check compares every register without
a ``[[retimed]]`` entry. The scan stitching ends every chain on an always-on
AND gate with ``test_mode``, so ``scan_out`` is 0 outside test mode and no
output of the block is unknown after reset. Both changed the netlist, and the
flow ran again from synthesis through the ECO stage.

Violations met and their causes
-------------------------------

The first run through placement stopped in repair::

    [ERROR RSZ-9702] 1 port(s) under set_case_analysis keep nets over the limits of
    load, fanout or length, such as test_mode with 31 pins.

Repair leaves the net of a port under case analysis alone, and the 24 new gates
put ``test_mode`` over the fanout limit of 8. The gates now take
``test_mode`` through a buffer of their own, placed in the west always-on
region, and repair buffers the net behind it.

The first sign-off of the routed layout (``--only`` of the layout checks)
then failed ``electrical`` on two items::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst tap_tck 10 (at most 8)
    fail port_buffers: 21 ports meet logic with no buffer or pad between:
         scan_out[10], scan_out[11], scan_out[12], scan_out[13], scan_out[14] and 16 more

The port buffering passes over outputs that case analysis holds constant in
functional mode, which every gated ``scan_out`` now is, so these were left
driven by their gates (the three always-on chains had been buffered by hold
repair by chance). The clock tree stage now gives each such output a buffer
beside its pin, after ``buffer_ports``. The tree builder drove ten leaf
buffers straight from ``tap_tck``; a clock root with more loads than the
fanout limit is now split over buffers by location. No margin of the flow was
changed.

Two register names had moved with the new naming and were followed: the case
analysis on the MBIST select synchronizer (``u_tap.u_select_sync.data_out``,
in ``constraints/func.sdc`` and ``mbist.sdc``), and the stitching's pairing of
a synchronizer's two stages, which now goes by their connection. The
equivalence reference is written with the same array names (``tools/equiv.sh``),
and the checker again proves the placed netlist equal to the RTL (exit 0).

Result
------

The layout of commit 101bae2, built in a fresh clone with ``make final views
THREADS=8``, was signed off by ``signoff run signoff/sas_former.toml -j 8
--record``::

    PASS  rebuilt      4 of 4 items
    PASS  rtl          7 of 7 items    238 of 20446 points rest on 20000 random cycles
    PASS  slack       63 of 63 items   setup +0.404 ns (func, mbist), hold +0.109 ns (fast)
    PASS  clocks      33 of 33 items   port skew 0.347 ns (at most 0.5), clock slew 61 ps
    PASS  electrical  28 of 28 items
    PASS  ir           3 of 3 items    VDD_SW 0.293% (3.52 mV) at 80.6 mW
    PASS  goals        2 of 2 items    die_area_um2 4.1149e+06 (at most 4.115e+06)
    SIGNOFF PASS sas_former: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - before (``route-02``, b3a3a89)
     - after (101bae2)
   * - setup, func and mbist, slow
     - +0.175 ns
     - +0.404 ns
   * - setup, shift, slow
     - +1.792 ns
     - +1.640 ns
   * - hold, fast
     - +0.112 ns
     - +0.109 ns
   * - port skew at port registers
     - 0.200 ns
     - 0.347 ns
   * - clock slew
     - 55 ps
     - 61 ps
   * - static drop, worst rail
     - 0.29% (3.5 mV) at 77.6 mW
     - 0.29% (3.52 mV) at 80.6 mW
   * - cells, synthesized
     - 32,478
     - 32,567
   * - utilization (``flow/check_floorplan.py``)
     - 51.58%
     - 51.93%
   * - ``rtl`` check
     - pass with three units under ``[[retimed]]``
     - pass with none
   * - outputs unknown after reset
     - ``scan_out`` once isolation is released
     - none

The worst setup path is now in the gridder
(``u_gridder.tap_weight[1]`` to ``u_gridder.tap_i[21]``, +0.404 ns), and the
butterfly's paths, which bound the earlier layout, are no longer the worst.
The worst hold path is a scan input of the butterfly at the fast corner
(+0.109 ns). The largest port skew is at the isolation register, which gates
the image outputs: its clock arrives at 1.873 ns against a mean of 2.22 ns at
the slow corner.

The project's own simulations of that final netlist passed
(``make verify scan-sim``):

.. list-table::
   :header-rows: 1

   * - simulation
     - result
   * - reset, four-state
     - no output unknown in 200 cycles after the resets, through the power-up
       and in 200 cycles after it; with the ``scan_out`` gates bypassed it
       fails on ``scan_out`` during the power-up
   * - power cycle
     - every port and 394 always-on bits known through 3,000 cycles off;
       four-ping frame equal to the model (4,096 beats)
   * - MBIST through the TAP
     - register 0x001; with a stuck cell in ``u_bank[3]``, 0x023
   * - scan shift, 0011 flush
     - every chain shows the pattern after exactly its length; a cut and a
       crossed chain fail

``make signoff THREADS=8`` was then run in a fresh clone of commit 4c62ba6,
which holds these changes, the own SRAM models of the testbench
(``runs/mutants-02.rst``) and the new ``runs/signoff.csv``, with an empty
``build/``. It rebuilt every stage from the RTL in 29 minutes, to a final DEF
and GDS identical to those of 101bae2, and gave::

    PASS  rebuilt      4 of 4 items passed
    PASS  gatesim     24 of 24 items passed
    PASS  mutants      2 of 2 items passed     survivors 91, 97 (all: 100%, control: 90%)
    PASS  goals        2 of 2 items passed
    PASS  record      19 of 19 items passed
    SIGNOFF PASS sas_former: 31 passed; not applicable: frozen, levels, faults
    8 of 8 runs passed
    PASS stitched netlist: every chain shows the pattern after exactly its length
    make signoff exit 0

.. image:: routed.png
   :alt: Routed layout of commit 101bae2
   :width: 100%
