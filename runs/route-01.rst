First routed layout and whole sign-off
======================================

The first pass took the placed design with its 24 chains through the clock
tree, routing, fill and GDS on the derived outline (core 4,019 x 1,005 um),
and ran the whole sign-off (``signoff run signoff/sas_former.toml``, every
check, three modes at the slow and fast corners).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (func, slow)
     - worst hold
     - overflow, DRC
   * - clock tree
     - +0.540
     - +0.100 (fast)
     -
   * - global route
     - +0.146
     - -0.154 (fast)
     - 179 tracks short on 259 edges, mostly Metal3
   * - route, extracted
     - +0.614
     - +0.052 (fast)
     - 0 router violations
   * - sign-off
     - +0.696
     - +0.031 (fast)
     - drc and lvs pass

Sign-off gave 28 passed, and failed ``rtl`` and ``record``::

    FAIL  rtl     fail registers: 114 of 5732 registers' next states differ from the RTL:
                  u_fft_engine.past_grid[10], ... and 109 more
                  fail macros: 84 of 2888 macro inputs differ from the RTL:
                  u_ping_store.gen_ping[1].u_ping.u_macro/A_MEN, ...
    ERROR record  runs/signoff.csv has no row for sas_former

The ``rtl`` misses are names, not logic. The RTL reader counts the bits of
an unpacked array over the whole array (``past_grid[1:14]`` becomes bits 0
to 13) and merges registers that are equal from reset on, while synthesis
keeps every register under its declared element name, so the match paired
the wrong bits. The equivalence checker proves the placed netlist equal to
the RTL, and sign-off's own ``equiv`` proves the final netlist equal to the
synthesized one. The three modules are listed under ``[[retimed]]``, so they
rest on that proof and on the random runs. ``record`` needs a first
``--record`` run.

Figures of this run: ping interval 2,220 cycles, power 83.9 mW in the
scatter window, static drop 0.31% (limit 1.6%), port skew 0.272 ns (limit
0.5), clock slew 54 ps at typical (limit 150), 0 router violations.

This layout's routed cell area (725,370 um2 without fill) fixed the outline
at RTL freeze (``doc/specification.rst``, Floorplan).
