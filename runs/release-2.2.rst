Release 2.2 runs
================

Release 2.2 has three layouts of RTL 3: the 115 MHz part and the 125 MHz
grade in the 4:1 outline, and the 115 MHz part in the 3:1 outline. Their
layout commit is 6dff0e0. The 115 MHz and 3:1 layouts were first built from
commit 4eda8d4 and rebuild from 6dff0e0 to the same DEF and GDS digests;
6dff0e0 changes only the 125 MHz grade's sizing of its leaf trees. Later
commits change no layout input. The records of the layouts are
``runs/power-01.rst``, ``runs/mend-01.rst`` and ``runs/mend-02.rst``. The
first layouts of release 2.2 (commits 1fe714a and 87574db) had their own
fresh-clone and release runs at commit 21bf06e, recorded in this file at
commit 8861de3.

Sign-off record
---------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/sas_former.toml --record`` (layout of 4eda8d4),
       views committed in ``views``
     - SIGNOFF PASS, 30 passed (record not applicable, as it wrote its rows
       of ``runs/signoff.csv``)
   * - ``signoff run signoff/sas_former_125mhz.toml --record`` (layout of
       6dff0e0), views committed in ``views/125mhz``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/sas_former_3to1.toml --record`` (layout of
       4eda8d4), views committed in ``views/3to1``
     - SIGNOFF PASS, 30 passed

Fresh clone
-----------

Commit 4c4e60f, which holds the three levels' views, records and layout
digests, was cloned fresh beside the locked files, with an empty ``build/``,
and built with ``make signoff THREADS=4``: each level from the RTL, then the
``cfg_regs`` and ``echo_rx`` unit benches, the echo isolation bench and the
MBIST crossing bench. It ended with exit 0 in 72 min 14 s, beside a CI run in
another clone for its first 20 minutes. Every final DEF and GDS has the MD5
sum of ``views/layout_digests.txt``: 115 MHz ``f63639b6...`` and
``735b8560...``, 125 MHz ``85604ab6...`` and ``63c9a7ae...``, and 3:1
``d1e8e99d...`` and ``53cd28b3...``.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - sign-off of each level
     - SIGNOFF PASS, 31 passed at each level (lock 3 of 3, rebuilt 8 of 8,
       record 19 of 19 among them; goals 4 of 4 at 4:1 and 6 of 6 at 3:1)
   * - floorplan check after every layout stage and on the final DEF, every
       level
     - every check passed at the place, tree, cts, route, eco and final
       stages
   * - netlist simulations and chain flush, every level
     - 8 of 8 runs passed at each level, the broken copies failing as
       expected; power cycle with 442 always-on bits known and 4,096 beats
       compared; MBIST 0x001, and 0x023 with a stuck cell; at 115 MHz the
       capture run with no mismatch on 86 loads, 5,172 bits compared and
       608 masked, 499 of 499 gates at enable 0 and 1; every one of the 24
       chains flushed, the cut and crossed chains failing
   * - layout digests, every level
     - final DEF and GDS match ``views/layout_digests.txt``
   * - ``cfg_regs`` and ``echo_rx`` unit benches, ``make
       bench-echo-isolation``, ``make bench-mbist-crossing``
     - PASS, PASS, PASS for ``+request=iso``, ``reset`` and ``mbist``, and
       PASS for seeds 1 to 3 and seed 4 with skewed inputs
   * - exit status
     - 0 (no step of make failed)

Release runs
------------

In the clone above, after ``make signoff``, one at a time, each with its own
``--out``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/sas_former.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open (not applicable: frozen, levels,
       faults), exit 0, in 9 min 49 s
   * - ``signoff run signoff/sas_former_125mhz.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open (not applicable: frozen, levels,
       faults), exit 0, in 9 min 58 s
   * - ``signoff run signoff/sas_former_3to1.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open (not applicable: frozen, levels,
       faults), exit 0, in 9 min 18 s

The two rows of ``signoff/pending`` are the project's own (keys without a
colon) and name no check of sign-off.

CI
--

``.ci/run`` in fresh clones without the locked files, as ``env -i
HOME=<empty folder> PATH=...``: on commit 4c4e60f, 22 passed, 0 failed, exit
0, in 20 min, beside the fresh-clone build; on commit 88e1b73, the release
record, 22 passed, 0 failed, exit 0, in 18 min 20 s. Release 2.2's release
commit is the one that adds this line (``git log -1 --
runs/release-2.2.rst``).

Sign-off figures
----------------

Made by ``make signoff`` in the fresh clone. Each level's figures equal its
sign-off in the working build of the same layout (record 19 of 19).

115 MHz::

    setup_slack_ns=0.632112 hold_slack_ns=0.016614 power_mw=59.077
    cell_area_um2=691105 synth_cells=28716 bench_ping_cycles=2220
    clock_latency_ns=2.35815 clock_skew_ns=0.286805 clock_power_mw=8.00052
    port_skew_ns=0.148476 clock_slew_ps=137.191 ir_drop_pct=1.31658

125 MHz grade::

    setup_slack_ns=0.322118 hold_slack_ns=0.007252 power_mw=63.8896
    cell_area_um2=690787 synth_cells=28801 bench_ping_cycles=2220
    clock_latency_ns=2.28203 clock_skew_ns=0.308314 clock_power_mw=8.72089
    port_skew_ns=0.189617 clock_slew_ps=142.586 ir_drop_pct=1.48392

3:1 outline::

    setup_slack_ns=0.663078 hold_slack_ns=0.016754 power_mw=58.6782
    cell_area_um2=692072 synth_cells=28716 bench_ping_cycles=2220
    clock_latency_ns=2.33662 clock_skew_ns=0.348557 clock_power_mw=7.77045
    port_skew_ns=0.191296 clock_slew_ps=135.297 ir_drop_pct=1.08575

Earlier releases
----------------

Release 2.1 stays at commit 9835b7f, release 2.0 at commit 7b8e256 and
release 1.6 at commit 8986057. None of them was built for this release, and
whether their lock checks pass against today's locked files, which now hold
the power goals, was not tried.
