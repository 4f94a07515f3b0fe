RTL 2 at both levels (release 2.0)
==================================

Release 2.0 lays out RTL 2, the RTL of release 1.6 with ECO 1's change to
``cfg_regs`` and nothing else, as both levels: the 115 MHz part
(``sas_former``) and the 125 MHz grade (``sas_former_125mhz``). Both are built
in the frozen outline, pins, macro placement, regions, power grid, taps,
trunk, H-tree, spare rules and test modes. Their layout inputs are those of
commit 372fcc9, and later commits change none of them. Each level's release
layout is its second trial (``make final``, THREADS=8): 115 MHz final DEF md5
7e1e3d6d, GDS md5 31592f26; 125 MHz final DEF md5 624b1941, GDS md5 cc70a061
(``views/layout_digests.txt``). The first trial met every figure but had its
pins placed again from the netlist.

.. image:: rtl2_routed.png
   :alt: Routed 115 MHz part of RTL 2
   :width: 100%

.. image:: rtl2_125mhz_routed.png
   :alt: Routed 125 MHz grade of RTL 2, the same floorplan
   :width: 100%

Change-over
-----------

RTL 2 and everything that depends on it land together, because each part
alone fails CI: RTL 2 with ``eco/`` in place fails ECO 1's patch step, and
the locked bench fails on RTL 1's ``ID``.

* ``rtl/cfg_regs.sv`` takes ECO 1's RTL change (commit 654b10d), and ``git
  diff 8986057 -- rtl/`` is exactly ``eco/eco1_rtl.patch`` of release 1.6.
* ``tb/`` is the locked bench, which is ECO 1's patched bench, and the
  registers run of ``design.json`` and ``design_125mhz.json`` takes
  ``+drop_clear``.
* ECO 1's level is out of make, CI and ``signoff/``: ``eco/``,
  ``signoff/sas_former_eco1.toml`` with its limits and ``views/eco1``. The
  read registers' picture script is now ``flow/picture_nets.tcl``.
* ``make unit-cfg-regs`` runs the ``cfg_regs`` unit bench, and CI and ``make
  signoff`` run it.
* CI's base digests were written again from RTL 2's inputs (654b10d), and
  again for the settings below (7a07fdd) and for the frozen pins (372fcc9).

The bench's registers run fails on release 1.6's ``cfg_regs.sv``. In a
scratch copy with that file, ``signoff run signoff/sas_former.toml --only
lock,design,bench`` gave:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 39 s
           fail run/test=resets,verilator+rand+reset+2,verilator+seed+5: BENCH FAIL: 9 errors,
             after: ERROR at 153.180 ns: read of 0x000 gave 0x5a5f0001, expected 0x5a5f0002
           fail run/test=registers,drop_clear: BENCH FAIL: 12 errors, stopped, after: ERROR at
             153.180 ns: read of 0x000 gave 0x5a5f0001, expected 0x5a5f0002
   SIGNOFF FAIL sas_former (not signed off): 1 passed; failed: bench

The registers run's log also has ``read of 0x03c gave 0x00000012, expected
0x00000000``, the clear that RTL 1 lacks. In the same copy ``make
unit-cfg-regs`` failed at the unit bench's first read of ``ID`` (``read 000:
5a5f0001, expected 5a5f0002``). On RTL 2 both pass.

``make ci`` on the change-over before the settings, in a scratch copy, gave
10 passed and 2 failed. ``base-digests-check`` failed on the old digests, as
it must, and ``check-floorplan-faults`` saw 15 of its 16 faults. The fault
``aon_line_buffer_on_switched_row`` moved ``clk_ctl_line_0`` onto an FS row,
and with RTL 2 that buffer stands in N, so the check reported a railless row
instead of the VDD_SW row that the case expects. The case now moves the
buffer as a group of one, which keeps its row's orientation, and the check
sees it on both layouts. The same scratch copy, given the digests of 7a07fdd,
failed ``base-digests-check`` on ``place/place.def`` and passed the netlist.

Settings by level
-----------------

The 115 MHz part takes the layout fixes that the grade proved in release 1.6:
read registers and read gate at their SRAM's ``A_DOUT`` pins in the SRAM's
tile, delay stages ahead of a read gate whose registers would come before
their SRAM's clock, the trunk and H-tree routes bounded at 1.06 times their
pins' half perimeter, and 10% of each load limit kept free by the repairs on
global routes. The level switch at the end of ``flow/settings.tcl`` now sets
only the repairs' setup target, which is also hold repair's floor (0.50 ns
at 115 MHz, 0.25 ns at 125 MHz). The periods and what follows from them come
from ``constraints/grade_*.sdc``.

Trials
------

Trial 1 (working tree of 7a07fdd, THREADS=8, 7 minutes to the GDS at each
level). At 115 MHz the ECO stage met +0.508 ns in one round with hold
+0.018 ns at fast and put a delay stage ahead of bank 3's read gate.
Sign-off passed (``--out build/signoff/base2_t1``) with setup +0.590 ns, hold
+0.012 ns, skew 0.315 ns and a drop of 1.333% on VDD. At 125 MHz it met
+0.314 ns in two rounds, with stages for banks 0, 3 and 7, and sign-off
passed (``build/signoff/grade2_t1``) with setup +0.409 ns, hold +0.016 ns and
skew 0.250 ns. Its figures met every target, and its views and sign-off
records were committed (f9cddb6).

Reading the committed abstracts then showed that 203 of the 237 signal pins
of the 115 MHz layout, and 208 of the 125 MHz one, stood elsewhere than in
release 1.5's abstract. The floorplan placed the pins inside each edge's
region from the netlist on every build, so RTL 2's few new cells moved them.
The same held for release 1.6's 125 MHz grade (205 of 237), whose integration
notes said that it had the 115 MHz part's pins. Pins were the same from
release 1.3 to 1.5, whose netlists were equal. ``flow/pins.tcl`` now gives
every signal pin its layer and rectangle from release 1.5's abstract
(``flow/freeze_pins.py``), the floorplan places each there, and the floorplan
check has "signal pins at their frozen places", which passes on release 1.5's
layout and fails on trial 1's and on release 1.6's grade. The base digests
were written again (372fcc9).

Trial 2 (372fcc9, THREADS=8). At 115 MHz the ECO stage met +0.813 ns in one
round with hold +0.020 ns at fast; only bank 7 needed a read stage (+0.045 ns
at slow, +0.031 ns at fast after its earliest read register). At 125 MHz it
met +0.355 ns in two rounds with hold +0.016 ns at fast, again with a stage on
bank 7 only (+0.057 and +0.034 ns). Both passed sign-off with ``--record``,
and these are the release layouts.

Release layouts
---------------

Sign-off figures are from ``signoff run signoff/sas_former.toml --record`` and
``signoff run signoff/sas_former_125mhz.toml --record``. The spread within a
tile and the tile means are from the clock report (``make clock-report``),
outside the late read class, and the utilization, delay cells and spares from
the floorplan check of the final DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (115 / 125 MHz)
     - RTL 2, 115 MHz
     - RTL 2, 125 MHz
     - target (115 / 125)
   * - every sign-off check
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - each level's locked limits
   * - setup, func and mbist, slow
     - +0.537 / +0.352 ns
     - +0.905 ns
     - +0.440 ns
     - at least +0.50 / +0.25 ns
   * - hold, slow and fast
     - +0.134, +0.005 / +0.136, +0.011 ns
     - +0.048, +0.019 ns
     - +0.116, +0.015 ns
     - met, one margin per corner, no per-pin margins
   * - sign-off skew
     - 0.329 / 0.349 ns
     - 0.251 ns
     - 0.303 ns
     - at most 0.45 ns
   * - spread within a tile, tile means (slow)
     - 0.266, 0.095 / 0.240, 0.140 ns
     - 0.235, 0.078 ns (0.093, 0.031 at fast)
     - 0.254, 0.111 ns (0.096, 0.043 at fast)
     - at most 0.35, 0.15 ns
   * - read registers at their SRAMs
     - 125 MHz only
     - every bank in its SRAM's tile and on its tap, SRAM clock before the
       first read register at slow and fast
     - the same
     - every bank
   * - late read class
     - none / bank 4
     - bank 7
     - bank 7
     -
   * - signal pins at their frozen places
     - 237 / 32 of 237
     - 237 of 237
     - 237 of 237
     - release 1.5's
   * - hold repair delay cells
     - 357 / 371
     - 370
     - 383
     - at most 453
   * - utilization, spares
     - 51.29% / 51.21%, 1.51%
     - 51.33%, 1.50%
     - 51.16%, 1.52%
     - at most 52%, release 1.5's rules
   * - west region density, final DEF
     - 52.9% / 53.1%
     - 53.3%
     - 53.1%
     - reported
   * - static drop, VDD / VDD_SW / VSS
     - 1.245 / 0.38 / 0.23% (115), 1.348 / 0.326 / 0.246% (125)
     - 1.268 / 0.283 / 0.226% (15.2 / 3.40 / 2.71 mV)
     - 1.365 / 0.316 / 0.253% (16.4 / 3.79 / 3.04 mV)
     - within 1.6%
   * - throughput
     - 2,220 cycles a ping
     - 2,220 cycles, about 51,800 pings a second
     - 2,220 cycles, about 56,300 pings a second
     - at most 3,072 cycles
   * - mean ``clk`` latency (sign-off)
     - 2.579 / 2.347 ns
     - 2.434 ns
     - 2.283 ns
     - 1.8 ns, pending
   * - clock power, total power
     - 9.56, 68.4 / 10.29, 73.89 mW
     - 9.51, 68.37 mW
     - 10.52, 74.17 mW
     - clock 8.06 mW, pending

Hold is +0.019 ns at fast at 115 MHz and +0.015 ns at 125 MHz, near the ECO
stage's 15 ps fast margin against its own extraction (+0.020 and +0.016 ns
there). At 115 MHz setup rose to +0.905 ns, far above the repairs' target of
+0.50 ns. Trial 1 stopped at +0.508 ns on the stage's extraction, with the
butterfly's ``product_im_high`` as its worst path, and trial 2's worst group
on the same extraction is the weight lookup at +0.813 ns. Nothing in the
settings aims above +0.50 ns, so the difference lies in the placement that
the frozen pins gave, which was not traced further.

Read registers
~~~~~~~~~~~~~~

``GRADE_SLACK=2.5 make grade-paths`` on each final database (the stage's slow
extraction) gives every bank's 64 read registers in the macro's tile and on
its tap, with the read gate in the same tile. The ``A_DOUT`` nets run 55 to
147 um on average at both levels, and the read group's worst slack is
+1.118 ns at 115 MHz and +0.455 ns at 125 MHz. The clock report measures each
SRAM's clock pin against its read registers:

.. list-table:: SRAM clock before its first read register (ns, clock report)
   :header-rows: 1

   * - level
     - slow, least
     - fast, least
     - late read class
   * - 115 MHz
     - +0.064 (bank 6)
     - +0.014 (bank 7)
     - bank 7, one stage
   * - 125 MHz
     - +0.055 (bank 5)
     - +0.012 (bank 7)
     - bank 7, one stage

Which banks need a stage follows the build: bank 4 in release 1.6's grade,
bank 3 and banks 0, 3 and 7 in trial 1, bank 7 in trial 2.

.. image:: rtl2_read.png
   :alt: Read registers of banks 4 and 5 at their SRAMs' A_DOUT pins, 115 MHz part
   :width: 100%

West region
~~~~~~~~~~~

ECO 1's logic is now synthesized in ``cfg_regs``. The floorplan check's
density of the west region is 49.6% at placement and 53.3% on the final DEF
at 115 MHz (48.9% and 52.9% in release 1.5), and 49.4% and 53.1% at 125 MHz.
Its eight clusters stay unused and fixed where the spare rules put them.

Clock power by part
~~~~~~~~~~~~~~~~~~~

``flow/clock_power.py`` on the sign-off runs (mW at typical):

.. list-table::
   :header-rows: 1

   * - part
     - 115 MHz
     - 125 MHz
   * - trunk and H-tree
     - 0.477
     - 0.516
   * - taps
     - 0.254
     - 0.274
   * - tap trees (``sg13g2_buf_4``, ``_8``, ``_16``)
     - 6.522 (465 cells)
     - 7.268 (464 cells)
   * - gate buffers and gate trees
     - 0.704
     - 0.787
   * - inferred gates, bank read gates, root gates
     - 1.027
     - 1.117
   * - always-on trunk, lines and their trees
     - 0.480
     - 0.517
   * - balance stages, the late read stage and the rest
     - 0.043
     - 0.046
   * - total
     - 9.507 (1,212 cells)
     - 10.522 (1,196 cells)

The tap trees draw most of it, as in release 1.6. The 1.8 ns latency and
8.06 mW clock power rows of ``signoff/pending`` stay open with these figures.

Latency
~~~~~~~

``make latency-trace`` on both final databases: the trunk routed 2,020 um
over a span of 1,875 um at 115 MHz, 2% over its bound of 1.06 times its pins'
half perimeter, which the router takes as a request, and 1,901 um over
1,862 um at 125 MHz. The H-tree's first nets came 2% to 4% over their spans.
The switched registers' mean at slow, nominal delays, is 2.287 ns at 115 MHz
(2.559 ns in release 1.5) and 2.221 ns at 125 MHz (2.264 ns in release 1.6's
grade). Sign-off reads 2.434 and 2.283 ns.

Netlist runs
~~~~~~~~~~~~

On both final netlists ``make verify`` passed its eight runs (reset with its
two broken copies failing, the power cycle with its two, MBIST with the stuck
cell) and the capture simulation, with each broken copy failing, and ``make
scan-sim`` flushed all 24 chains with the cut and crossed copies failing.
The capture simulation first stopped on trial 1's 115 MHz netlist, because
its fault ``select_tied`` named flop 100 of chain 5, which in that layout was
a masked bank read register. A chain fault now names its flop
(``u_echo_pipe.data_out[0]``, ``u_mbist.gen_collar[0].u_collar.expected``),
and a name on no chain, or a name given with a chain and place, stops the run.
The capture simulation compared 5,147 bits with 608 masked and found no
mismatch, in 73 loads at 115 MHz and 56 at 125 MHz, with every inferred gate
captured at enable 0 and 1, and a load that shows a tied select on 4,905 of
5,128 chain flops at 115 MHz and 4,748 of 5,124 at 125 MHz (the rest have
none). The
reset and power-cycle runs read ``ID`` through the locked bench's drivers and
expect 0x5A5F0002. Sign-off's ``gatesim`` ran the bench's twelve runs on the
synthesized and the final netlist of each level (24 of 24), the registers run
with ``+drop_clear``, which checks the clear.

Sign-off's mutation run drew one mutant in the changed logic
(``u_cfg_regs.drop_clear`` inverted, ``rtl/cfg_regs.sv:205``), which the
``framing`` test caught. Its survivors are the two known ones
(``rtl/frame_ctrl.sv:157``, ``rtl/fft_sequencer.sv:107``,
``runs/mutants-02.rst``), so no new survivor lies in ``cfg_regs``, and the
bench stays as locked.

Not run
-------

Why trial 2's placement gave the 115 MHz part 0.3 ns more setup slack than
trial 1's was not traced. The capture loads were chosen again for each netlist, so their counts differ
from release 1.6's (76 and 85). The clock report and the read-register table
use the stage's own extraction, not sign-off's.
