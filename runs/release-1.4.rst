Release 1.4 runs
================

Commit 619e417, which holds the layout inputs of commit 01bedfa, was cloned
fresh beside the locked files, with ``build/`` linked to an empty folder, and
built with ``make signoff THREADS=8``. The run rebuilt everything from the
RTL in 22 min 45 s. Its final DEF and GDS have the MD5 sums of the layout
that wrote ``runs/signoff.csv`` (``e8ec6bbc...`` and ``5ed063a1...``), so the
layout is the same bit for bit.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make signoff THREADS=8``, sign-off
     - SIGNOFF PASS, 31 passed (lock 3 of 3, rebuilt 8 of 8, record 19 of 19
       among them); frozen, levels and faults not applicable
   * - the same, floorplan check after every layout stage and on the final
       DEF
     - every check passed at the place, tree, cts, route, eco and final
       stages
   * - the same, netlist simulations
     - 8 of 8 runs passed: reset four-state run, power cycle (every port and
       399 always-on bits known with VDD_SW off, 4,096 beats equal to the
       model, 428 s), MBIST through the TAP (0x001, and 0x023 with a stuck
       cell), and the broken copies of each failing as expected
   * - the same, capture simulation
     - 20 loads, 5,147 bits compared and 608 masked, no mismatch; the
       inverted reference models and the three broken copies fail
   * - the same, scan flush
     - every one of the 24 chains shows the pattern after exactly its length;
       the cut and crossed chains fail as expected
   * - the same, exit status
     - 0 (no step of make failed)
   * - ``signoff run signoff/sas_former.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open and nothing left out, exit 0,
       in 9 min 38 s. The two rows of ``signoff/pending`` are the project's
       own (keys without a colon) and name no check of sign-off.
   * - ``.ci/run`` in a fresh clone of commit 619e417 without the locked
       files, as ``env -i HOME=<empty folder> PATH=... LANG=C.UTF-8``
     - 7 passed, 0 failed, exit 0, in 4 min 49 s (the lock not applicable),
       while the build above ran beside it

Sign-off figures of the run::

    setup_slack_ns=0.508773 hold_slack_ns=0.01338 power_mw=68.025
    cell_area_um2=681267 synth_cells=28876 bench_ping_cycles=2220
    clock_latency_ns=2.3444 clock_skew_ns=0.3389 clock_power_mw=9.4745
    port_skew_ns=0.1883 clock_slew_ps=131.986 ir_drop_pct=1.2735
