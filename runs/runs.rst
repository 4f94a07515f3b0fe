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
   * - clock-01, trial 2
     - working tree
     - first designed tree routed; sign-off left the nets named like their drivers without parasitics
     - +0.264 (flow)
     - 0.0
     - +0.001 (flow)
     -
     - 0
     -
     - ``clock-01.rst``
   * - clock-01, trial 3
     - working tree
     - one trunk stage, one buffer for each branch, gates at their flops' centre
     - +0.115 (flow)
     - 0.0
     - -0.008 (flow)
     -
     - 0
     -
     - ``clock-01.rst``
   * - clock-01, trial 4
     - 9474923
     - late gates move up a level, whole sign-off: every check but record passed
     - +0.186
     - 0.0
     - +0.0006
     -
     - 0
     - 693,268
     - ``clock-01.rst``
   * - clock-01, trial 5
     - working tree
     - no sg13g2_buf_16 in the builder: clock power 11.97 mW, port skew 0.652 ns; dropped
     - +0.284 (flow)
     - 0.0
     - +0.003 (flow)
     -
     - 0
     -
     - ``clock-01.rst``
   * - clock-01, trial 6
     - a4bc473
     - hold margins learned from trial 4, whole sign-off with --record: SIGNOFF PASS
     - +0.032
     - 0.0
     - +0.0005
     -
     - 0
     - 694,487
     - ``clock-01.rst``
   * - clock-01, trial 7
     - working tree
     - six rounds of late-gate moves: slack, clocks and power pass, but the floorplan check fails on its final DEF; dropped
     - +0.559
     - 0.0
     - +0.0004
     -
     - 0
     -
     - ``clock-01.rst``
   * - release-1.3
     - 0c9e5a3
     - make signoff from a fresh clone: SIGNOFF PASS, 31 checks, floorplan check on the final DEF and own simulations pass; --release: SIGNOFF PASS, nothing open
     - +0.032
     - 0.0
     - +0.0005
     -
     - 0
     - 694,487
     - ``release-1.3.rst``
   * - clock-02, trial A
     - working tree
     - tree stage with the builder balancing the gates' subtrees: 0.49 to 0.98 ns within a tile; dropped
     -
     -
     -
     -
     -
     -
     - ``clock-02.rst``
   * - clock-02, trial 2
     - working tree
     - ECO rounds, one margin per corner, lines with wire stages: slack, clocks and power signed off, hold -0.049 at fast and clock slew 169.8 ps fail
     - +0.549
     - 0.0
     - -0.049
     -
     - 0
     -
     - ``clock-02.rst``
   * - clock-02, trial 5
     - working tree
     - always-on trunk, balance on extraction: slack, clocks and power pass, clock power 10.60 mW
     - +0.520
     - 0.0
     - +0.0047
     -
     - 0
     -
     - ``clock-02.rst``
   * - clock-02, trial 8
     - working tree
     - leaves sized for power, no rebuilt logic: slack, clocks and power pass, latency 2.3704 ns and 0.393 ns within tile 1n
     - +0.581
     - 0.0
     - +0.0156
     -
     - 0
     -
     - ``clock-02.rst``
   * - clock-02, trial 10
     - 01bedfa
     - release layout, whole sign-off with --record: SIGNOFF PASS
     - +0.509
     - 0.0
     - +0.0134
     -
     - 0
     - 681,267
     - ``clock-02.rst``
   * - spare-01, trial 1
     - (49e9912 before the leaf change)
     - final layout and whole sign-off: all passed but the committed views
     - +0.638
     - 0.0
     - +0.016
     -
     - 0
     - 694,710
     - ``spare-01.rst``
   * - spare-01, trial 2a
     - (before 49e9912)
     - placement: the floorplan check failed, 51 spare cells outside their tiles
     -
     -
     -
     -
     -
     -
     - ``spare-01.rst``
   * - spare-01, trial 2
     - (before 49e9912)
     - final layout and clock report: spread within tile 2s 0.372 ns
     - +0.501 (stage)
     -
     - +0.017 (stage)
     -
     - 0
     -
     - ``spare-01.rst``
   * - spare-01, trial 3
     - 49e9912
     - final layout and whole sign-off: all passed but the committed views and the record
     - +0.537
     - 0.0
     - +0.005
     -
     - 0
     - 696,428
     - ``spare-01.rst``
   * - spare-01, release base
     - 007ebee
     - release base layout, bit for bit trial 3's; whole sign-off with --record: SIGNOFF PASS
     - +0.537
     - 0.0
     - +0.005
     -
     - 0
     - 696,428
     - ``spare-01.rst``
   * - eco-01, trial bases
     - (before f0b1fa1)
     - ECO 1 on copies of trials 1 and 3: built clean; its LEF differed from the base's until the views obstructed each routed layer whole
     -
     -
     -
     -
     - 0
     -
     - ``eco-01.rst``
   * - eco-01, release
     - 007ebee and the ECO script of f0b1fa1
     - ECO 1 on the release base; whole sign-off with --record: SIGNOFF PASS, no cell added, moved or resized
     - +0.537
     - 0.0
     - +0.005
     -
     - 0
     - 696,428
     - ``eco-01.rst``
   * - grade125-01, release 1.5 at 8.0 ns
     - b757ba9 (layout), 9abbd5b (constraints)
     - release 1.5's final database timed with the 125 MHz constraints, sign-off's extraction
     - -0.139
     -
     -
     -
     -
     - 696,428
     - ``grade125-01.rst``
   * - grade125-01, placement
     - 020d1e2
     - placement of the grade, read registers at their SRAMs (ideal clocks)
     - -0.508 (image port)
     - -20.1
     -
     -
     -
     -
     - ``grade125-01.rst``
   * - grade125-01, trial 1
     - 020d1e2
     - whole sign-off: FAIL electrical (one buffer at 305.6 fF of 300)
     - +0.304
     - 0.0
     - +0.014
     - 0
     - 0
     - 692,549
     - ``grade125-01.rst``
   * - grade125-01, trial 2
     - 020d1e2 with the route bound and load margin
     - partial sign-off (timing, electrical, clocks, power): pass
     - +0.281
     - 0.0
     - +0.011
     - 0
     -
     -
     - ``grade125-01.rst``
   * - grade125-01, release
     - 7db669d
     - whole sign-off with --record: SIGNOFF PASS
     - +0.352
     - 0.0
     - +0.011
     - 0
     - 0
     - 693,148
     - ``grade125-01.rst``
   * - rtl2-01, 115 MHz, trial 1
     - 7a07fdd
     - whole sign-off with --record: SIGNOFF PASS; pins placed from the
       netlist, 203 of 237 off release 1.5's places
     - +0.590
     - 0.0
     - +0.012
     - 0
     - 0
     - 693,995
     - ``rtl2-01.rst``
   * - rtl2-01, 125 MHz, trial 1
     - 7a07fdd
     - whole sign-off with --record: SIGNOFF PASS; pins placed from the
       netlist, 208 of 237 off release 1.5's places
     - +0.409
     - 0.0
     - +0.016
     - 0
     - 0
     - 692,584
     - ``rtl2-01.rst``
   * - rtl2-01, 115 MHz, trial 2 (release)
     - 372fcc9
     - whole sign-off with --record: SIGNOFF PASS
     - +0.905
     - 0.0
     - +0.019
     - 0
     - 0
     - 698,127
     - ``rtl2-01.rst``
   * - rtl2-01, 125 MHz, trial 2 (release)
     - 372fcc9
     - whole sign-off with --record: SIGNOFF PASS
     - +0.440
     - 0.0
     - +0.015
     - 0
     - 0
     - 691,274
     - ``rtl2-01.rst``
   * - outline3-01, facing pings, round 1
     - c1187dc, in a scratch copy at THREADS=4
     - placement, quick global route with congestion allowed
     - -0.341 (bank bus)
     - -0.6
     -
     - 283 tracks
     -
     -
     - ``outline3-01.rst``
   * - outline3-01, back-to-back pings, round 1
     - c1187dc with ``ping_arrangement back_to_back``, scratch, THREADS=4
     - placement, quick global route with congestion allowed
     - -0.097
     - -0.1
     -
     - 607 tracks
     -
     -
     - ``outline3-01.rst``
   * - outline3-01, facing pings, round 2 (hub registers at the centre)
     - 22da428, scratch, THREADS=4
     - placement, quick global route with congestion allowed
     - +0.117
     - 0.0
     -
     - 649 tracks
     -
     -
     - ``outline3-01.rst``
   * - outline3-01, back-to-back pings, round 2
     - 22da428 with ``ping_arrangement back_to_back``, scratch, THREADS=4
     - placement, quick global route with congestion allowed
     - -0.143
     - -0.1
     -
     - 774 tracks
     -
     -
     - ``outline3-01.rst``
   * - outline3-01, 3:1 outline, trial 1 (release)
     - 22da428
     - whole sign-off with --record: SIGNOFF PASS
     - +0.732
     - 0.0
     - +0.013
     - 0
     - 0
     - 685,881
     - ``outline3-01.rst``
   * - power-01, trial 1, 115 MHz 4:1
     - 0d9e02a
     - whole sign-off: every check but the record passed
     - +0.604
     - 0.0
     - +0.009
     - 0
     - 0
     -
     - ``power-01.rst``
   * - power-01, trial 1, 3:1
     - 0d9e02a
     - ECO stage, 592 delay cells
     - +0.700 (ECO)
     -
     - +0.017 (ECO)
     -
     -
     -
     - ``power-01.rst``
   * - power-01, trial 4, 115 MHz 4:1 (BIST clock pins two levels up)
     - f35ae15
     - whole sign-off: FAIL on slew at the read gates' test enables
     -
     -
     -
     - 0
     - 0
     -
     - ``power-01.rst``
   * - power-01, trial 7, 3:1 (gates aimed at their SRAMs)
     - 2604af8
     - clock report: tile spread 0.386 ns, 508 delay cells
     -
     -
     -
     -
     -
     -
     - ``power-01.rst``
   * - power-01, trial 8, all levels (aimed no later than the SRAMs)
     - 3e35778
     - clock report: tile spread 0.275 / 0.380 / 0.439 ns, 433 / 411 / 514 delay cells
     -
     -
     -
     -
     -
     -
     - ``power-01.rst``
   * - power-01, 115 MHz 4:1 (release 2.2)
     - 0bb7c6f
     - whole sign-off with --record: SIGNOFF PASS
     - +0.680
     - 0.0
     - +0.018
     - 0
     - 0
     - 691,535
     - ``power-01.rst``
   * - power-01, 125 MHz 4:1 (release 2.2)
     - 0bb7c6f
     - whole sign-off with --record: SIGNOFF PASS
     - +0.349
     - 0.0
     - +0.003
     - 0
     - 0
     - 687,714
     - ``power-01.rst``
   * - power-01, 115 MHz 3:1 (release 2.2)
     - 0bb7c6f
     - whole sign-off with --record: SIGNOFF PASS
     - +0.569
     - 0.0
     - +0.016
     - 0
     - 0
     - 689,378
     - ``power-01.rst``
   * - mend-01, 115 MHz 4:1, preview
     - 1983491
     - sign-off slack, electrical, clocks, power: FAIL (``tap_tck`` fanout 11)
     - +0.563
     - 0.0
     - +0.014
     - 0
     - 0
     -
     - ``mend-01.rst``
   * - mend-01, 115 MHz 4:1
     - a4a195c
     - whole sign-off with --record: FAIL (slew 2.678 ns at the read gates' test enables; the first echo bench failed the coverage and mutation builds)
     -
     -
     -
     -
     -
     -
     - ``mend-01.rst``
   * - mend-01, 115 MHz 4:1
     - 764911b
     - whole sign-off: SIGNOFF PASS; tile means 0.325 ns, skew 0.504 ns
     - +0.601
     - 0.0
     - +0.017
     - 0
     - 0
     - 692,700
     - ``mend-01.rst``
   * - mend-01, 115 MHz 4:1
     - 029d8e4
     - whole sign-off with --record: SIGNOFF PASS; tile means 0.165 ns
     - +0.773
     - 0.0
     - +0.010
     - 0
     - 0
     - 698,393
     - ``mend-01.rst``
   * - mend-01, 115 MHz 3:1
     - 029d8e4
     - whole sign-off with --record: FAIL (hold -0.014 ns at the echo port, clock power 8.228 mW)
     - +0.637
     - 0.0
     - -0.014
     - 0
     - 0
     - 691,860
     - ``mend-01.rst``
   * - mend-01, 115 MHz 4:1 (release 2.2)
     - 1fe714a
     - whole sign-off with --record: SIGNOFF PASS
     - +0.591
     - 0.0
     - +0.020
     - 0
     - 0
     - 690,633
     - ``mend-01.rst``
   * - mend-01, 125 MHz 4:1 (release 2.2)
     - 1fe714a
     - whole sign-off with --record: SIGNOFF PASS
     - +0.244
     - 0.0
     - +0.006
     - 0
     - 0
     - 701,872
     - ``mend-01.rst``
   * - mend-01, 115 MHz 3:1
     - 1fe714a
     - whole sign-off with --record: SIGNOFF OPEN (clock network goal, 8.238 mW)
     - +1.006
     - 0.0
     - +0.015
     - 0
     - 0
     - 701,665
     - ``mend-01.rst``
   * - mend-01, 115 MHz 3:1 trial, inner leaf buffers sized for power
     - 87574db
     - layout in a clone at THREADS=8; sign-off slack, electrical, clocks, power: PARTIAL, 4 passed (clock network 7.820 mW)
     - +0.605
     - 0.0
     - +0.013
     - 0
     - not run
     - 696,485
     - ``mend-01.rst``
   * - mend-01, 115 MHz 3:1 (release 2.2)
     - 87574db
     - whole sign-off with --record: SIGNOFF PASS
     - +0.605
     - 0.0
     - +0.013
     - 0
     - 0
     - 696,485
     - ``mend-01.rst``
   * - mend-02, trial 1, 125 MHz 4:1
     - before 4eda8d4
     - layout in a clone at THREADS=4; sign-off slack, electrical, clocks, power: PARTIAL, 4 passed (clock network 8.829 mW, over its goal)
     - +0.383
     - 0.0
     - +0.010
     - 0
     - not run
     - not measured
     - ``mend-02.rst``
   * - mend-02, trial 1b, 115 MHz 3:1 with BIST clock buffers
     - before 4eda8d4
     - layout in a clone at THREADS=4; preview as above: PARTIAL (484 delay cells, over 453)
     - +0.685
     - 0.0
     - +0.015
     - 0
     - not run
     - not measured
     - ``mend-02.rst``
   * - mend-02, trial 3r, 115 MHz 4:1
     - before 4eda8d4
     - layout in a clone at THREADS=4; preview: FAIL electrical (test_mode edge 2.582 ns)
     - +0.885
     - 0.0
     - +0.009
     - 0
     - not run
     - not measured
     - ``mend-02.rst``
   * - mend-02, trial 5, 125 MHz 4:1, first ECO
     - before 4eda8d4
     - ECO stage stopped: setup +0.273 ns against the 0.28 ns aim after four rounds
     - +0.273 (layout's own)
     - -
     - +0.017
     - 0
     - not run
     - not measured
     - ``mend-02.rst``
   * - mend-02, 115 MHz 4:1 (release 2.2)
     - 4eda8d4
     - whole sign-off with --record: SIGNOFF PASS
     - +0.632
     - 0.0
     - +0.017
     - 0
     - 0
     - 691,105
     - ``mend-02.rst``
   * - mend-02, 125 MHz 4:1 (release 2.2), first run
     - 4eda8d4
     - whole sign-off with --record: SIGNOFF FAIL on rebuilt (the views were not yet committed)
     - +0.319
     - 0.0
     - +0.015
     - 0
     - 0
     - 699,190
     - ``mend-02.rst``
   * - mend-02, 125 MHz 4:1 (release 2.2)
     - 4eda8d4
     - whole sign-off with --record: SIGNOFF PASS
     - +0.319
     - 0.0
     - +0.015
     - 0
     - 0
     - 699,190
     - ``mend-02.rst``
   * - mend-02, 115 MHz 3:1 (release 2.2)
     - 4eda8d4
     - whole sign-off with --record: SIGNOFF PASS
     - +0.663
     - 0.0
     - +0.017
     - 0
     - 0
     - 692,072
     - ``mend-02.rst``
   * - mend-02, trial 9a, 125 MHz 4:1, end tiles' top level sized
     - before 6dff0e0
     - final; sign-off slack, electrical, clocks, power: clock network 8.799 mW over its goal, latency 2.390 ns
     - +0.342
     - 0.0
     - +0.015
     - 0
     - not run
     - not measured
     - ``mend-02.rst``
   * - mend-02, 125 MHz 4:1 (release 2.2, trial 9c)
     - 6dff0e0
     - whole sign-off with --record: SIGNOFF PASS
     - +0.322
     - 0.0
     - +0.007
     - 0
     - 0
     - 690,787
     - ``mend-02.rst``
   * - mend-02, 115 MHz 4:1, rebuilt to the digests of 4eda8d4
     - 6dff0e0
     - whole sign-off: SIGNOFF PASS, record within 2%
     - +0.632
     - 0.0
     - +0.017
     - 0
     - 0
     - 691,105
     - ``mend-02.rst``
   * - mend-02, 115 MHz 3:1, rebuilt to the digests of 4eda8d4
     - 6dff0e0
     - whole sign-off: SIGNOFF PASS, record within 2%
     - +0.663
     - 0.0
     - +0.017
     - 0
     - 0
     - 692,072
     - ``mend-02.rst``
