Release 2.1 runs
================

Release 2.1 has three layouts of RTL 2: the 115 MHz part and the 125 MHz
grade of release 2.0, whose layout inputs are those of commit 372fcc9, and
the 115 MHz part in a 3:1 outline (``sas_former_3to1``), whose layout inputs
are those of commit 22da428. Later commits change no layout input. The records
of the layouts are ``runs/rtl2-01.rst`` and ``runs/outline3-01.rst``.

Sign-off record
---------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/sas_former_3to1.toml --record``, views committed
       in ``views/3to1``
     - SIGNOFF PASS, 30 passed (record not applicable, as it wrote its rows
       of ``runs/signoff.csv``)

The 4:1 levels keep the records of release 2.0.

Fresh clone
-----------

Commit ef57994, which holds the three levels' views, records and layout
digests, was cloned fresh beside the locked files, with an empty ``build/``,
and built with ``make signoff THREADS=8``: each level from the RTL, then the
``cfg_regs`` unit bench. It ended with exit 0 in 73 min 50 s. Every final DEF
and GDS has the MD5 sum of ``views/layout_digests.txt``: 115 MHz
``7e1e3d6d...`` and ``31592f26...`` and 125 MHz ``624b1941...`` and
``cc70a061...``, both as released in 2.0, and 3:1 ``40e9435b...`` and
``4ccd4a02...``. The commits after ef57994 change documents and records only.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - sign-off of each level
     - SIGNOFF PASS, 31 passed at each level (lock 3 of 3, rebuilt 8 of 8,
       record 19 of 19 among them; goals 4 of 4 at the 3:1 level)
   * - floorplan check after every layout stage and on the final DEF, every
       level
     - every check passed at the place, tree, cts, route, eco and final
       stages, the level's outline, rows, ping, tap, tree and frozen-pin items
       among them
   * - netlist simulations and chain flush, every level
     - 8 of 8 runs passed at each level, the broken copies failing as
       expected; power cycle with 399 always-on bits known and 4,096 beats
       equal to the model; MBIST 0x001, and 0x023 with a stuck cell; capture
       with no mismatch on 73 (115 MHz), 56 (125 MHz) and 86 (3:1) loads,
       5,147 bits compared, its seven runs as expected; every chain flushed,
       the cut and crossed chains failing
   * - layout digests, every level
     - final DEF and GDS match ``views/layout_digests.txt``
   * - ``cfg_regs`` unit bench (``make unit-cfg-regs``)
     - PASS
   * - exit status
     - 0 (no step of make failed)

The capture runs' select coverage left 223 (115 MHz), 376 (125 MHz) and 147
(3:1) chain flops without a load that shows a tied select.

In the same clone, ``make layout-digests-check LEVEL=sas_former_3to1
LAYOUT_DIGESTS=<copy>`` with a copy of ``views/layout_digests.txt`` whose 3:1
DEF digest had one digit changed failed (``md5sum: WARNING: 1 computed
checksum did NOT match``, exit 2), and passed again on the committed file.
``make signoff`` itself was not run again on the broken copy.

Release runs
------------

In the clone above, after ``make signoff``, one at a time:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/sas_former.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open and nothing left out, exit 0,
       in 10 min 30 s
   * - ``signoff run signoff/sas_former_125mhz.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open and nothing left out, exit 0,
       in 10 min 31 s
   * - ``signoff run signoff/sas_former_3to1.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open and nothing left out, exit 0,
       in 10 min 57 s

The two rows of ``signoff/pending`` are the project's own (keys without a
colon) and name no check of sign-off.

CI
--

``.ci/run`` in fresh clones without the locked files, as ``env -i
HOME=<empty folder> PATH=...``: on commit ef57994, 18 passed, 0 failed, exit
0, in 12 min 57 s, beside the fresh-clone build; on commit 551fc23, the
release record, 18 passed, 0 failed, exit 0, in 12 min 1 s. Release 2.1's release
commit is the one that adds this line (``git log -1 --
runs/release-2.1.rst``). The runs are the
lock (not applicable without the locked files), design, bench, mutants and
coverage of the 115 MHz level, the ``cfg_regs`` unit bench, the lock, design
and bench of the grade, the 115 MHz placement with its netlist and placed DEF
against ``tests/cases/base_digests.txt``, its early sign-off run,
equivalence, tree stage, floorplan check and broken inputs, the grade's
placement with its early sign-off run, and the 3:1 level's lock and design,
placement, early sign-off run, tree stage, floorplan check and its 28 broken
inputs.

Sign-off figures
----------------

Made by ``make signoff`` in the fresh clone, each equal to the working tree's
sign-off of the same layout.

115 MHz::

    setup_slack_ns=0.905376 hold_slack_ns=0.019303 power_mw=68.3726
    cell_area_um2=698127 synth_cells=28793 bench_ping_cycles=2220
    clock_latency_ns=2.43411 clock_skew_ns=0.250781 clock_power_mw=9.50659
    port_skew_ns=0.125674 clock_slew_ps=130.588 ir_drop_pct=1.26842

125 MHz grade::

    setup_slack_ns=0.439772 hold_slack_ns=0.014775 power_mw=74.1663
    cell_area_um2=691274 synth_cells=29121 bench_ping_cycles=2220
    clock_latency_ns=2.28306 clock_skew_ns=0.303135 clock_power_mw=10.5222
    port_skew_ns=0.158746 clock_slew_ps=135.549 ir_drop_pct=1.36483

3:1 outline::

    setup_slack_ns=0.732218 hold_slack_ns=0.013441 power_mw=67.9055
    cell_area_um2=685881 synth_cells=28793 bench_ping_cycles=2220
    clock_latency_ns=2.28869 clock_skew_ns=0.395353 clock_power_mw=9.32883
    port_skew_ns=0.20283 clock_slew_ps=136.233 ir_drop_pct=1.06483

Release 2.0 and earlier
-----------------------

Release 2.0 stays at commit 7b8e256, and release 1.6 at commit 8986057.
Neither commit was built for this release. The two 4:1 layouts above are
release 2.0's, rebuilt by release 2.1's scripts. Whether the older commits'
lock checks pass against today's locked files, which now also hold the 3:1
level's limits, was not tried.
