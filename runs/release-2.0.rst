Release 2.0 runs
================

Release 2.0 has two layouts of RTL 2, the 115 MHz part and the 125 MHz grade,
whose layout inputs are those of commit 372fcc9. Later commits change no
layout input. The record of the layouts is ``runs/rtl2-01.rst``.

Sign-off records
----------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/sas_former.toml --record``, views committed in
       ``views/``
     - SIGNOFF PASS, 30 passed (record not applicable, as it wrote its rows of
       ``runs/signoff.csv``)
   * - ``signoff run signoff/sas_former_125mhz.toml --record``, views
       committed in ``views/125mhz``
     - SIGNOFF PASS, 30 passed

Fresh clone
-----------

Commit 10cd398, which holds both levels' views, records and layout digests,
was cloned fresh beside the locked files, with an empty ``build/``, and built
with ``make signoff THREADS=8``: each level from the RTL, then the ``cfg_regs``
unit bench. It ended with exit 0 in 55 min 6 s. Both final DEFs and GDSs have
the MD5 sums of ``views/layout_digests.txt``: 115 MHz ``7e1e3d6d...`` and
``31592f26...``, 125 MHz ``624b1941...`` and ``cc70a061...``. The commits
after 10cd398 change documents only.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - 115 MHz sign-off
     - SIGNOFF PASS, 31 passed (lock 3 of 3, rebuilt 8 of 8, record 19 of
       19 among them)
   * - floorplan check after every layout stage and on the final DEF, both
       levels
     - every check passed at the place, tree, cts, route, eco and final
       stages, "signal pins at their frozen places" among them
   * - 115 MHz netlist simulations and chain flush
     - 8 of 8 runs passed, the broken copies failing as expected; power cycle
       with 399 always-on bits known and 4,096 beats equal to the model;
       MBIST 0x001, and 0x023 with a stuck cell; capture 73 loads, 5,147 bits
       compared, no mismatch, its seven runs as expected; every chain
       flushed, the cut and crossed chains failing
   * - 115 MHz layout digests
     - final DEF and GDS match ``views/layout_digests.txt``
   * - 125 MHz sign-off
     - SIGNOFF PASS, 31 passed (lock 3 of 3, rebuilt 8 of 8, record 19 of 19
       among them)
   * - 125 MHz netlist simulations and chain flush
     - 8 of 8 runs passed, the broken copies failing as expected; capture 56
       loads, 5,147 bits compared, no mismatch, its seven runs as expected;
       every chain flushed, the cut and crossed chains failing
   * - 125 MHz layout digests
     - final DEF and GDS match ``views/layout_digests.txt``
   * - ``cfg_regs`` unit bench (``make unit-cfg-regs``)
     - PASS
   * - exit status
     - 0 (no step of make failed)

In the same clone, ``make layout-digests-check LAYOUT_DIGESTS=<copy>`` with a
copy of ``views/layout_digests.txt`` whose 115 MHz DEF digest had one digit
changed failed (``sas_former/final/final.def: FAILED``, exit 2), and so would
the 115 MHz level's sign-off in ``make signoff``, whose status takes that
target's. ``make signoff`` itself was not run again on the broken copy. ``make
picture-read`` drew the 115 MHz read registers, a picture equal byte for byte
to ``runs/rtl2_read.png``.

Release runs
------------

In the clone above, after ``make signoff``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/sas_former.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open and nothing left out, exit 0,
       in 11 min 42 s
   * - ``signoff run signoff/sas_former_125mhz.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open, exit 0, in 11 min 27 s

The two rows of ``signoff/pending`` are the project's own (keys without a
colon) and name no check of sign-off.

CI
--

``.ci/run`` in fresh clones without the locked files, as ``env -i
HOME=<empty folder> PATH=...``: on commit f5a5ac6 (the first layouts), 12
passed, 0 failed, exit 0, in 7 min 0 s; on commit a17c41b, 12 passed, 0
failed, exit 0, in 8 min 30 s, beside the fresh-clone build; on commit
9856806, the release record, 12 passed, 0 failed, exit 0, in 8 min 12 s. The runs are
the lock (not applicable without the locked files), design, bench, mutants
and coverage of the 115 MHz level, the ``cfg_regs`` unit bench, the lock,
design and bench of the grade, the 115 MHz placement with its netlist and
placed DEF against ``tests/cases/base_digests.txt``, its early sign-off run,
equivalence, tree stage, floorplan check and broken inputs, and the grade's
placement with its early sign-off run.

Sign-off figures
----------------

115 MHz (make signoff in the fresh clone)::

    setup_slack_ns=0.905376 hold_slack_ns=0.019303 power_mw=68.3726
    cell_area_um2=698127 synth_cells=28793 bench_ping_cycles=2220
    clock_latency_ns=2.43411 clock_skew_ns=0.250781 clock_power_mw=9.50659
    port_skew_ns=0.125674 clock_slew_ps=130.588 ir_drop_pct=1.26842

125 MHz grade (make signoff in the fresh clone)::

    setup_slack_ns=0.439772 hold_slack_ns=0.014775 power_mw=74.1663
    cell_area_um2=691274 synth_cells=29121 bench_ping_cycles=2220
    clock_latency_ns=2.28306 clock_skew_ns=0.303135 clock_power_mw=10.5222
    port_skew_ns=0.158746 clock_slew_ps=135.549 ir_drop_pct=1.36483

Both equal those of the ``--record`` runs in the working tree.

Release 1.6 and earlier
-----------------------

Release 1.6 stays at commit 8986057, whose build gives the 115 MHz masks of
release 1.5, ECO 1 on them and the 125 MHz grade of RTL 1. Its lock check
needs the locked files of release 1.6, because the locked bench is now RTL 2's.
Neither it nor an earlier release was rebuilt for this release.
