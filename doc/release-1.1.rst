sas_former release 1.1
======================

Release 1.1 of the image former is the routed layout of commit c61f243. It
keeps the frozen RTL and outline of release 1.0 and changes the
implementation in two ways. Synthesis turns every load enable shared by four
flops or more into a clock gate of the kit, with the domain's ``scan_en`` as
its test enable, so 45.2% of the flops sit behind a leaf gate instead of
8.8%. Hold is repaired with the kit's delay cells, freed around the hold
repair alone, and a hold margin is kept only at the clock pins where an
earlier run's sign-off slack fell below the slack that the repair saw.

Release 1.0 stays at commit 29408c3, and a build of that commit gives its
layout.

Sign-off
--------

``signoff run signoff/sas_former.toml -j 8 --record`` on the layout of commit
c61f243 gave SIGNOFF PASS (30 checks passed; frozen, levels, faults and record
not applicable, since the run wrote the record), and the project's netlist
simulations and scan flush passed on its final netlist (``runs/gating-01.rst``).
``make signoff THREADS=8`` in a fresh clone of commit 323cf98 rebuilt the same
layout bit for bit, gave SIGNOFF PASS with 31 checks passed, and passed every
netlist simulation and the scan flush. ``signoff run --release`` on it then
had nothing open (``runs/release-1.1.rst``). No item is pending.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, slow corner
     - +0.404 ns (func, mbist), +1.640 ns (shift)
     - +0.377 ns (func, mbist), +1.754 ns (shift)
   * - hold slack, fast corner
     - +0.109 ns
     - +0.004 ns
   * - port skew, clock slew
     - 0.347 ns, 61 ps
     - 0.253 ns, 70 ps
   * - power in the scatter window
     - 80.6 mW
     - 68.6 mW (clock network 10.1, flops 21.5)
   * - static drop, worst rail
     - 0.29% (3.52 mV)
     - 0.27% (3.26 mV)
   * - flops behind a leaf clock gate
     - 512 (8.8%)
     - 2,631 (45.2%), behind 293 inferred gates and 8 bank read gates
   * - hold cells
     - 3,659 (28,980 um2)
     - 435 (5,815 um2)
   * - cells synthesized
     - 32,567
     - 28,876
   * - utilization
     - 51.93%
     - 50.74%, in the same outline
   * - throughput
     - 2,220 cycles a ping
     - 2,220 cycles a ping

What the chip sees
------------------

* ``scan_en`` is the test enable of the 293 inferred clock gates. Shift
  clocks every flop as before; in capture a register behind such a gate loads
  only under its functional enable, so the chip's test generation must model
  the gates.
* The mean clock latency at the registers rose from 2.22 to 2.37 ns at the
  slow corner. The chip's tree must be balanced to it: with ``clk`` driven
  straight from a top port, the image outputs miss setup by 0.373 ns.
* The LEF and the three Liberty models in ``views/`` are rebuilt from this
  layout. The outline, the pin sides and layers and the tap counts are those
  of release 1.0, but the pins are placed anew along the west edge, in
  another order, and the taps and the always-on west region (2.9 um
  narrower) moved a little. The tables of ``doc/integration.rst`` give the
  new positions, so a top laid out against the views of release 1.0 must be
  connected again.

Known weaknesses
----------------

* Hold at the fast corner ends at +0.004 ns. The repair stops at zero plus
  the learned margins, and the learned margins come from one earlier layout,
  so a change of the layout can leave a new end a few picoseconds short until
  the margins are learned from it.
* The 238 enable flops of ``cfg_regs`` are not gated, because synthesis infers
  no gate behind the generated ``ctl_clk``. They draw 0.65 mW.
* Six gates on one ping buffer's port registers are enabled 95% of the scatter
  window and cost about 1.4 uW each there. They were kept because the buffers
  take turns from ping to ping.
* A hold margin sits on a capturing clock pin, so every input of a macro
  shares its largest difference (3.7 to 12.8 ps).
* Setup at the slow corner fell by 27 ps, because the tree balances gated
  branches coarsely, and clock slew rose to 70 ps at the small inverters
  below the gates.
* The weaknesses of release 1.0 stand: the two surviving mutants, the three
  crossings that rest on protocol, the TAP off the chains and no capture
  patterns, netlist simulations without timing, timing models for func alone,
  static drop only and power without glitches, the kit's extra DRC and density
  rules not run, ``rtl`` resting on random runs for 238 of its 20,446 compare
  points, sign-off's utilization taken over the cut rows (78.3%), and the
  four-lane build never laid out.
