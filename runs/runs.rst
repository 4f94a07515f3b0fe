Runs
====

One row for each run that decided something. Slack figures are at the slow
corner with 5% OCV and 3% setup uncertainty, in ns. Placed runs use ideal
clocks and placement parasitics, so hold there is only a guide.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-lanes
     - 7d065c4
     - synthesis, both lane counts
     - -1.50 (fan-out wires)
     - -121.8
     -
     -
     -
     - 1,928,090 with macros
     - ``synth-lanes.rst``
   * - place-01
     - before 7d065c4
     - placement
     - -0.368
     - -9.9
     -
     -
     -
     - 531,236 before the scan swap
     - ``place-01.rst``
   * - place-02
     - 7d065c4
     - placement
     - +0.160
     - 0.0
     - -0.550
     -
     -
     -
     - ``place-01.rst``
   * - place-03
     - 456b263 with scan stitching
     - placement, 24 chains
     - -0.037
     - -0.3
     - -0.491
     -
     -
     - 665,306
     - ``place-03.rst``
   * - bench-01
     - 456b263
     - testbench, 12 runs
     -
     -
     -
     -
     -
     -
     - ``bench-01.rst``
   * - mutants-01
     - 456b263
     - mutants and coverage
     -
     -
     -
     -
     -
     -
     - ``bench-01.rst``
   * - route-01
     - 2fcdfc3
     - routed, GDS, whole sign-off
     - +0.696
     - 0.0
     - +0.031
     - 179 tracks (global route)
     - 0
     - 725,370
     - ``route-01.rst``
   * - route-02
     - f12ce41
     - frozen outline, ECO, whole sign-off: SIGNOFF PASS
     - +0.175
     - 0.0
     - +0.112
     -
     - 0
     - 708,298
     - ``route-02.rst``
   * - signoff-clean
     - b3a3a89
     - make signoff from a fresh clone: SIGNOFF PASS, own simulations pass
     - +0.175
     - 0.0
     - +0.112
     -
     - 0
     - 708,298
     - ``route-02.rst``
   * - close-01
     - 101bae2
     - array names, gated scan_out, whole sign-off with --record: SIGNOFF PASS
     - +0.404
     - 0.0
     - +0.109
     -
     - 0
     - 722,534
     - ``close-01.rst``
   * - signoff-clean-2
     - 4c62ba6
     - make signoff from a fresh clone: SIGNOFF PASS, 31 checks, own simulations pass
     - +0.404
     - 0.0
     - +0.109
     -
     - 0
     - 722,534
     - ``close-01.rst``
   * - release-1.0
     - 4c62ba6 layout
     - whole sign-off with --release: SIGNOFF PASS, nothing open
     - +0.404
     - 0.0
     - +0.109
     -
     - 0
     - 722,534
     - ``release-1.0.rst``
   * - gating-01
     - c61f243
     - clock gating, hold repair with delay cells and learned margins, whole sign-off with --record: SIGNOFF PASS
     - +0.377
     - 0.0
     - +0.004
     -
     - 0
     - 674,278
     - ``gating-01.rst``
   * - release-1.1
     - 323cf98
     - make signoff from a fresh clone: SIGNOFF PASS, 31 checks, own simulations pass; --release: nothing open
     - +0.377
     - 0.0
     - +0.004
     -
     - 0
     - 674,278
     - ``release-1.1.rst``
   * - test-01, trial 1
     - c363765
     - capture mode in every repair, whole sign-off: every check but rebuilt and record passed
     - +0.377
     - 0.0
     - +0.003
     -
     - 0
     - 675,358
     - ``test-01.rst``
   * - test-01, trial 2
     - 3bc4e96
     - hold margins learned from trial 1, whole sign-off with --record: SIGNOFF PASS
     - +0.560
     - 0.0
     - +0.001
     -
     - 0
     - 682,069
     - ``test-01.rst``
   * - release-1.2
     - 710173c
     - make signoff from a fresh clone: SIGNOFF PASS, 31 checks, own simulations and capture simulation pass; --release: nothing open
     - +0.560
     - 0.0
     - +0.001
     -
     - 0
     - 682,069
     - ``release-1.2.rst``
