Release 2.2 runs
================

Release 2.2 has three layouts of RTL 3: the 115 MHz part and the 125 MHz
grade in the 4:1 outline, whose layout inputs are those of commit 1fe714a,
and the 115 MHz part in the 3:1 outline, whose layout inputs are those of
commit 87574db. Commit 87574db changes only the 3:1 level's sizing of the
leaf buffers above the leaf level, and the 4:1 levels rebuild from it equal
to their layouts of 1fe714a. Later commits change no layout input. The
records of the layouts are ``runs/power-01.rst`` and ``runs/mend-01.rst``.

Sign-off record
---------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/sas_former.toml --record`` (layout of 1fe714a),
       views committed in ``views``
     - SIGNOFF PASS, 30 passed (record not applicable, as it wrote its rows
       of ``runs/signoff.csv``)
   * - ``signoff run signoff/sas_former_125mhz.toml --record`` (layout of
       1fe714a), views committed in ``views/125mhz``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/sas_former_3to1.toml --record`` (layout of
       87574db), views committed in ``views/3to1``
     - SIGNOFF PASS, 30 passed

Fresh clone
-----------

Commit 21bf06e, which holds the three levels' views, records and layout
digests, was cloned fresh beside the locked files, with an empty ``build/``,
and built with ``make signoff THREADS=8``: each level from the RTL, then the
``cfg_regs`` and ``echo_rx`` unit benches and the echo isolation bench. It
ended with exit 0 in 132 min 47 s, beside a CI run in another clone for its
first 24 minutes. Every final DEF and GDS has the MD5 sum of
``views/layout_digests.txt``: 115 MHz ``511cba38...`` and ``bd260f77...`` and
125 MHz ``5bb2bd15...`` and ``62cd22c3...``, the layouts of 1fe714a, and 3:1
``0f49ff03...`` and ``4b2d5f3c...``, the layout of 87574db. The commits after
21bf06e change documents and records only.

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
       expected; power cycle with 441 always-on bits known and 4,096 beats
       compared; MBIST 0x001, and 0x023 with a stuck cell; capture with no
       mismatch on 99 (115 MHz), 110 (125 MHz) and 81 (3:1) loads, 5,172 bits
       compared and 608 masked, its eight runs as expected; every one of the
       24 chains flushed, the cut and crossed chains failing
   * - layout digests, every level
     - final DEF and GDS match ``views/layout_digests.txt``
   * - ``cfg_regs`` and ``echo_rx`` unit benches, ``make
       bench-echo-isolation``
     - PASS, PASS, and PASS for ``+request=iso``, ``reset`` and ``mbist``
   * - exit status
     - 0 (no step of make failed)

In the same clone, ``make layout-digests-check LEVEL=sas_former_3to1
LAYOUT_DIGESTS=<copy>`` with a copy of ``views/layout_digests.txt`` whose 3:1
DEF digest had its first digit changed failed (``md5sum: WARNING: 1 computed
checksum did NOT match``, exit 2), and passed again on the committed file.
``make signoff`` itself was not run again on the broken copy.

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
       faults), exit 0,
       in 16 min 59 s
   * - ``signoff run signoff/sas_former_125mhz.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open (not applicable: frozen, levels,
       faults), exit 0,
       in 16 min 43 s
   * - ``signoff run signoff/sas_former_3to1.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open (not applicable: frozen, levels,
       faults), exit 0,
       in 17 min 15 s

The three rows of ``signoff/pending`` are the project's own (keys without a
colon) and name no check of sign-off.

CI
--

``.ci/run`` in fresh clones without the locked files, as ``env -i
HOME=<empty folder> PATH=...``: on commit 21bf06e, 21 passed, 0 failed, exit
0, in 23 min 35 s, beside the fresh-clone build; on commit d43201b, the
release record, 21 passed, 0 failed, exit 0, in 16 min 25 s. Release 2.2's
release commit is the one that adds this line (``git log -1 --
runs/release-2.2.rst``).

Sign-off figures
----------------

Made by ``make signoff`` in the fresh clone. The 3:1 figures equal the
working tree's sign-off of the same layout; the 4:1 figures match their
records (record 19 of 19).

115 MHz::

    setup_slack_ns=0.590942 hold_slack_ns=0.019591 power_mw=58.7602
    cell_area_um2=690633 synth_cells=28709 bench_ping_cycles=2220
    clock_latency_ns=2.27773 clock_skew_ns=0.343161 clock_power_mw=7.95958
    port_skew_ns=0.206653 clock_slew_ps=133.235 ir_drop_pct=1.36133

125 MHz grade::

    setup_slack_ns=0.24385 hold_slack_ns=0.006003 power_mw=64.4709
    cell_area_um2=701872 synth_cells=28776 bench_ping_cycles=2220
    clock_latency_ns=2.37615 clock_skew_ns=0.417076 clock_power_mw=8.73467
    port_skew_ns=0.222261 clock_slew_ps=135.495 ir_drop_pct=1.44325

3:1 outline::

    setup_slack_ns=0.605421 hold_slack_ns=0.013092 power_mw=59.1817
    cell_area_um2=696485 synth_cells=28709 bench_ping_cycles=2220
    clock_latency_ns=2.41537 clock_skew_ns=0.433437 clock_power_mw=7.82015
    port_skew_ns=0.255484 clock_slew_ps=135.981 ir_drop_pct=1.10375

Earlier releases
----------------

Release 2.1 stays at commit 9835b7f, release 2.0 at commit 7b8e256 and
release 1.6 at commit 8986057. None of them was built for this release, and
whether their lock checks pass against today's locked files, which now hold
the power goals, was not tried.
