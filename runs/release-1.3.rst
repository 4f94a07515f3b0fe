Release 1.3 runs
================

Commit 0c9e5a3, which holds the layout inputs of commit a4bc473, was cloned
fresh beside the locked files, with ``build/`` linked to an empty folder, and
built with ``make signoff THREADS=8``. The run rebuilt everything from the
RTL in 49 min 26 s. Its final DEF and GDS have the MD5 sums of the layout
that wrote ``runs/signoff.csv`` (``30755d00...`` and ``1c085273...``), so the
layout is the same bit for bit.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make signoff THREADS=8``, sign-off
     - SIGNOFF PASS, 31 passed (lock, rebuilt 8 of 8, record 19 of 19 among
       them); frozen, levels and faults not applicable
   * - the same, floorplan check on the final DEF
     - every check passed, among them no switched driver of an always-on load
       (35,220 nets) and the 18 compact gates with no level below them
   * - the same, netlist simulations
     - 8 of 8 runs passed: reset four-state run, power cycle (every port and
       399 always-on bits known with VDD_SW off, 4,096 beats equal to the
       model), MBIST through the TAP (0x001, and 0x023 with a stuck cell), and
       the broken copies of each failing as expected
   * - the same, capture simulation
     - 6 of 6 runs as expected: 21 loads, 5,147 bits compared and 608 masked,
       no mismatch; every inferred gate captured with its enable at 0 and at
       1; the inverted reference models and the three broken copies fail
   * - the same, scan flush
     - every one of the 24 chains shows the pattern after exactly its length;
       the cut and crossed chains fail as expected
   * - the same, exit status
     - 0 (no step of make failed)
   * - ``signoff run signoff/sas_former.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open and nothing left out, exit 0,
       in 10 min 22 s. The three rows of ``signoff/pending`` are the
       project's own (keys without a colon) and name no check of sign-off.
   * - ``.ci/run`` in a fresh clone of commit 644e400 without the locked files,
       as ``env -i HOME=<empty folder> PATH=...``
     - 7 passed, 0 failed, exit 0, in 5 min 53 s (the lock not applicable),
       while the build above ran beside it; on commit 80ee70f, as
       ``env -i HOME=<empty folder> PATH=... LANG=C.UTF-8``, again 7 passed,
       0 failed, exit 0, in 4 min 39 s

The power-cycle run took 1,861 s here, against 477 to 707 s in earlier runs of
the same bench, with the same result (a frame of 4 pings in 64,399 cycles).
The cause was not looked for. Its limit is 3,600 s.

Sign-off figures of the run::

    setup_slack_ns=0.03245 hold_slack_ns=0.000504 power_mw=69.17
    cell_area_um2=6.9449e+05 synth_cells=28876 bench_ping_cycles=2220
    clock_latency_ns=2.3689 clock_power_mw=10.65 die_area_um2=4.1149e+06
