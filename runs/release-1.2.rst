Release 1.2 runs
================

Commit 710173c, which holds the layout inputs of commit 3bc4e96, was cloned
fresh beside the locked files, with ``build/`` linked to an empty folder, and
built with ``make signoff THREADS=8``. The run rebuilt everything from the
RTL in 27 min 39 s. Its final DEF and GDS have the MD5 sums of the layout
that wrote ``runs/signoff.csv`` (``feb8478d...`` and ``c8ef36da...``), so the
layout is the same bit for bit.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make signoff THREADS=8``, sign-off
     - SIGNOFF PASS, 31 passed (lock, rebuilt 8 of 8, record 19 of 19 among
       them); frozen, levels and faults not applicable
   * - the same, netlist simulations
     - 8 of 8 runs passed: reset four-state run, power cycle (every port and 399
       always-on bits known with VDD_SW off, 4,096 beats equal to the model),
       MBIST through the TAP (0x001, and 0x023 with a stuck cell), and the
       broken copies of each failing as expected
   * - the same, capture simulation
     - 6 of 6 runs as expected: 20 loads, 5,147 bits compared and 608 masked,
       no mismatch; every inferred gate captured with its enable at 0 and at
       1; the inverted reference models and the three broken copies fail
   * - the same, scan flush
     - every one of the 24 chains shows the pattern after exactly its length;
       the cut and crossed chains fail as expected
   * - the same, exit status
     - 0 (no step of make failed)
   * - ``signoff run signoff/sas_former.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open and nothing pending, exit 0
   * - ``.ci/run`` in a fresh clone of commit 710173c without the locked files,
       as ``env -i HOME=<empty folder> PATH=... LANG=C.UTF-8``
     - 6 passed, 0 failed, in 3 min 32 s (the lock not applicable); on
       commit 9be9820 again 6 passed, 0 failed, exit 0, in 3 min 43 s

Sign-off figures of the run::

    setup_slack_ns=0.55981 hold_slack_ns=0.000766 power_mw=68.73
    cell_area_um2=6.8207e+05 synth_cells=28876 bench_ping_cycles=2220
    die_area_um2=4.1149e+06 timed_endpoints=80829 exceptions=17
