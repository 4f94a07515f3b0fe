Release 1.6 runs
================

Release 1.6 has three layouts: the 115 MHz base and ECO 1 of release 1.5,
rebuilt from this release's inputs, and the 125 MHz grade, whose layout inputs
are those of commit 7db669d. Later commits change no layout input.

Sign-off records
----------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/sas_former_125mhz.toml --record`` on the grade,
       views committed in ``views/125mhz``
     - SIGNOFF PASS, 30 passed (record not applicable, as it wrote its rows of
       ``runs/signoff.csv``)
   * - ``signoff run signoff/sas_former.toml --record`` on the base
     - SIGNOFF PASS, 30 passed, figures as at release 1.5
   * - ``signoff run signoff/sas_former_eco1.toml --record`` on ECO 1
     - SIGNOFF PASS, 31 passed (lock 3 of 3 with the limits of its own name,
       frozen 7 of 7, goals 6 of 6)

Fresh clone
-----------

Commit 7aac7db was cloned fresh beside the locked files, with an empty
``build/``, and built with ``make signoff THREADS=8``: the base, then ECO 1,
then the grade, each from the RTL. It ended with exit 0 in 70 min 46 s. Every
final DEF and GDS has the MD5 sum of its record: the base ``ac39bc22...`` and
``9c42b368...`` (also those of ``eco/base_digests.txt``), ECO 1
``77cf3484...`` and ``5c7db23f...``, the grade ``abd635e2...`` and
``1a2da94f...``.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - base sign-off
     - SIGNOFF PASS, 31 passed (lock 3 of 3, rebuilt 8 of 8, record 19 of
       19 among them)
   * - floorplan check after every layout stage and on the final DEF, base
       and grade
     - every check passed at the place, tree, cts, route, eco and final
       stages of both
   * - base netlist simulations
     - 8 of 8 runs passed, the broken copies failing as expected; power cycle
       with 399 always-on bits known and 4,096 beats equal to the model;
       MBIST 0x001, and 0x023 with a stuck cell; capture 76 loads, 5,147 bits
       compared, no mismatch, its seven runs as expected; every chain
       flushed, the cut and crossed chains failing
   * - ECO 1's base check, layout and views
     - the rebuilt base matched ``eco/base_digests.txt``; the ECO's LEF equals
       the base's
   * - ECO 1 sign-off
     - SIGNOFF PASS, 32 passed (lock 3 of 3, rebuilt 8 of 8, frozen 7 of 7,
       goals 6 of 6, record 19 of 19 among them)
   * - ECO 1's floorplan check (``--eco``), netlist simulations and unit bench
     - check passed; 8 of 8 runs passed with the patched drivers, capture
       against the patched synthesis 76 loads with no mismatch, every chain
       flushed, every broken copy failing; ``cfg_regs_tb`` on ECO 1's copies
       passed
   * - grade sign-off
     - SIGNOFF PASS, 31 passed (lock 3 of 3, rebuilt 8 of 8, record 19 of 19
       among them)
   * - grade netlist simulations
     - 8 of 8 runs passed, the broken copies failing as expected; capture 85
       loads, 5,147 bits compared, no mismatch, its seven runs as expected;
       every chain flushed, the cut and crossed chains failing
   * - exit status
     - 0 (no step of make failed)

Release runs
------------

In the clone above, after ``make signoff``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/sas_former.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open and nothing left out, exit 0,
       in 9 min 44 s. The two rows of ``signoff/pending`` are the project's
       own (keys without a colon) and name no check of sign-off.
   * - ``signoff run signoff/sas_former_eco1.toml --release``
     - SIGNOFF PASS, 32 passed, nothing open, exit 0, in 9 min 58 s
   * - ``signoff run signoff/sas_former_125mhz.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open, exit 0, in 9 min 55 s

CI
--

``.ci/run`` in fresh clones without the locked files, as ``env -i
HOME=<empty folder> PATH=...``: on commit ed65050, 13 passed, 0 failed, exit 0,
in 10 min 6 s; on commit 7aac7db, 13 passed, 0 failed, exit 0, in 9 min 27 s,
beside the fresh-clone build; on commit b3a1b00, the release record, 13
passed, 0 failed, exit 0, in 8 min 23 s. The runs are the lock (not applicable without
the locked files), design, bench, mutants and coverage of the base and of
ECO 1's patched copies, the lock, design and bench of the grade, the base's
placement with its netlist and placed DEF against ``tests/cases/base_digests.txt``,
its early sign-off run, equivalence, tree stage, floorplan check and broken
inputs, and the grade's placement with its early sign-off run.

Sign-off figures
----------------

Base, as at release 1.5 (release run)::

    setup_slack_ns=0.53701 hold_slack_ns=0.005417 power_mw=68.4412
    cell_area_um2=696428 clock_latency_ns=2.57857 clock_skew_ns=0.328553
    clock_power_mw=9.55535 port_skew_ns=0.195534 clock_slew_ps=142.139
    ir_drop_pct=1.24525

ECO 1 (make signoff)::

    setup_slack_ns=0.537011 hold_slack_ns=0.005417 power_mw=68.4426
    cell_area_um2=696428 synth_cells=28793 cells_added=0 cells_moved=0
    cells_resized=0 cells_removed=0 nets_rerouted=108
    clock_latency_ns=2.60322 clock_skew_ns=0.328554 clock_power_mw=9.55686

125 MHz grade (make signoff)::

    setup_slack_ns=0.35155 hold_slack_ns=0.010514 power_mw=73.8918
    cell_area_um2=693148 synth_cells=29024 bench_ping_cycles=2220
    clock_latency_ns=2.3467 clock_skew_ns=0.34873 clock_power_mw=10.293
    port_skew_ns=0.184849 clock_slew_ps=131.295 ir_drop_pct=1.34792
