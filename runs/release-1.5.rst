Release 1.5 runs
================

Release 1.5 has two layouts: the base with spare cells, built from the layout
inputs of commit 007ebee, and ECO 1, made on that base by the ECO script of
commit f0b1fa1 with the RTL and bench patches of the commits up to 5651751.

Sign-off records
----------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/sas_former.toml --record`` on the base, views
       committed
     - SIGNOFF PASS, 30 passed (record not applicable, as it wrote
       ``runs/signoff.csv``), 10 min
   * - ``signoff run signoff/sas_former_eco1.toml --record`` on ECO 1, views
       committed
     - SIGNOFF PASS, 31 passed (frozen 7 of 7, goals 6 of 6; record not
       applicable, as it wrote its rows of ``runs/signoff.csv``), 10 min
   * - on the same layouts, ``make verify`` and ``make scan-sim`` on the
       base's final netlist, and the same on ECO 1's netlist with the patched
       drivers and reference (the commands of ``make eco-signoff``)
     - 8 of 8 runs passed on each, capture 20 loads with 5,147 bits compared
       and no mismatch, every chain flushed, every broken copy failed as
       expected
   * - floorplan check on ECO 1's final DEF with ``--eco``, and without it
     - passed with ``--eco``; failed without it on ``no spare in use in the
       base layout's final DEF`` (43 spares in use), as it must

Fresh clone
-----------

Commit 4ac0aad, which holds the inputs of both layouts, was cloned fresh
beside the locked files, with an empty ``build/``, and built with ``make
signoff THREADS=8``. The run rebuilt everything from the RTL, the base and
then ECO 1, in 66 min 8 s (the ECO's power-cycle simulation took 24 min
beside the CI run). The base's final DEF and GDS have the MD5 sums of the
layout that wrote ``runs/signoff.csv`` and of ``eco/base_digests.txt``
(``ac39bc22...`` and ``9c42b368...``), and ECO 1's those of the recorded ECO
(``77cf3484...`` and ``5c7db23f...``), so both layouts are the same bit for
bit.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - base sign-off
     - SIGNOFF PASS, 31 passed (lock 3 of 3, rebuilt 8 of 8, record 19 of
       19 among them); frozen, levels and faults not applicable
   * - floorplan check after every layout stage and on the final DEF
     - every check passed at the place, tree, cts, route, eco and final
       stages
   * - base netlist simulations
     - 8 of 8 runs passed: reset four-state run, power cycle (every port and
       399 always-on bits known with VDD_SW off, 4,096 beats equal to the
       model), MBIST through the TAP (0x001, and 0x023 with a stuck cell),
       and the broken copies of each failing as expected; capture 20 loads,
       5,147 bits compared and 608 masked, no mismatch, with its six runs as
       expected; every chain flushed, the cut and crossed chains failing
   * - ECO 1's base check, layout and views
     - the rebuilt base matched ``eco/base_digests.txt``; the ECO's LEF
       equals the base's
   * - ECO 1 sign-off
     - SIGNOFF PASS, 32 passed (lock 2 of 2, rebuilt 8 of 8, frozen 7 of 7,
       goals 6 of 6, record 19 of 19 among them); levels and faults not
       applicable
   * - ECO 1's floorplan check (``--eco``) and netlist simulations
     - check passed; 8 of 8 runs passed with the patched drivers, capture
       against the patched synthesis 20 loads with no mismatch, every chain
       flushed, every broken copy failing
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
       in 10 min 17 s. The two rows of ``signoff/pending`` are the project's
       own (keys without a colon) and name no check of sign-off.
   * - ``signoff run signoff/sas_former_eco1.toml --release``
     - SIGNOFF PASS, 32 passed, nothing open, exit 0, in 10 min 48 s

CI
--

``.ci/run`` in a fresh clone of commit 4ac0aad without the locked files, as
``env -i HOME=<empty folder> PATH=...``: 9 passed, 0 failed, exit 0, in 7 min
45 s, while the fresh-clone build ran beside it. The base and ECO 1 each ran
lock (not applicable without the locked files), design, bench, mutants and
coverage; then placement, the early sign-off run, the equivalence of the
placed netlist, the tree stage, the floorplan check and its 16 broken inputs.

Sign-off figures
----------------

Base::

    setup_slack_ns=0.53701 hold_slack_ns=0.005417 power_mw=68.441
    cell_area_um2=696428 synth_cells=28876 bench_ping_cycles=2220
    clock_latency_ns=2.5786 clock_skew_ns=0.3286 clock_power_mw=9.5553
    port_skew_ns=0.1955 clock_slew_ps=142.139 ir_drop_pct=1.2453

ECO 1::

    setup_slack_ns=0.537011 hold_slack_ns=0.005417 power_mw=68.443
    cell_area_um2=696428 synth_cells=28793 cells_added=0 cells_moved=0
    cells_resized=0 cells_removed=0 nets_rerouted=108
    clock_latency_ns=2.6032 clock_skew_ns=0.3286 clock_power_mw=9.5569
    port_skew_ns=0.1955 clock_slew_ps=142.139 ir_drop_pct=1.2453

ECO 1's mean clock latency reads 24 ps above the base's on the same clock
tree. The cause was not traced.
