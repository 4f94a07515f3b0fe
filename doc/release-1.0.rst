sas_former release 1.0
======================

Release 1.0 of the image former is the routed layout of commit 4c62ba6,
signed off at the specification's targets. Later commits change no input of
the layout, and a build of the release commit at 8 threads gives the same
layout bit for bit (``runs/release-1.0.rst``).

Sign-off
--------

``make signoff THREADS=8`` in a fresh clone of commit 4c62ba6, with an empty
``build/``, gave SIGNOFF PASS (31 checks passed; frozen, levels and faults not
applicable), and the project's own netlist simulations and scan flush passed
on its final netlist (``runs/close-01.rst``). ``signoff run
signoff/sas_former.toml --release`` on the same layout gave the result in
``runs/release-1.0.rst``, with nothing open. No item is pending.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.404 ns (func and mbist), +1.640 ns (shift)
   * - hold slack
     - +0.109 ns (fast corner)
   * - port skew, clock slew
     - 0.347 ns, 61 ps
   * - static drop, worst rail
     - 0.29% (3.52 mV on VDD_SW) at 80.6 mW
   * - die
     - 4,046.88 x 1,016.82 um
   * - cells
     - 32,567 synthesized, 30,909 without buffers and ties
   * - DRC, LVS, antennas, routing
     - clean (the kit's extra DRC rules left out, as at a release)

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - LEF and Liberty (slow, typical, fast)
     - ``views/``, compared with the rebuilt views at every sign-off
   * - GDS, netlist with its UPF, SPEF, SDC by mode
     - ``make views`` into ``build/sas_former/views``
   * - integration notes
     - ``doc/integration.rst``
   * - power-cycle, MBIST, reset and scan results of the release netlist
     - ``runs/release-sims.rst``
   * - read-back of the views
     - ``runs/views-01.rst``

Known weaknesses
----------------

* Two mutants survive: a bit of the drain wait in ``frame_ctrl`` and the
  sequencer's idle pass bit. Neither shows at a port or register in any run
  tried (``runs/mutants-02.rst``).
* Three crossings rest on protocol, not on structure: ``rst_n`` in shift,
  ``tap_trst_n``, and the isolation state into the TAP. Each is exercised by a
  run named in the specification's section on clocks, resets and power.
* The TAP's registers are not on a scan chain. Only the chains' flush is
  simulated; no capture patterns or fault coverage exist.
* All netlist simulations run without timing and with functional SRAM
  models. The sign-off bench uses the project's own SRAM models
  (``tb/models``), the project's netlist simulations the kit's.
* The timing models cover the func mode only. Shift and mbist must be timed
  at the top on the netlist and SPEF.
* The image outputs leave 0.305 ns of setup at the slow corner when the top
  drives ``clk`` without balancing its tree to the block's 2.2 ns latency
  (``runs/views-01.rst``).
* The drop is static only, and power comes from a run without cell delays,
  so glitch power is left out.
* The kit's extra DRC rules and the density rules were not run.
* ``rtl`` rests on random runs for 238 of its 20,446 compare points, the
  multiplier products; the equivalence checker proves them.
* Sign-off's own utilization figure (80.1%) is taken over the area of the cut
  rows, not over the core of the specification (51.93%).
* The four-lane build was simulated (``make bench-lanes4``, with the kit's SRAM
  models) but never laid out.
