Routed layout on the frozen outline, and the ECO stage
======================================================

With the outline fixed at 4,037.28 x 1,009.26 um the same flow came out
0.443 ns short at the slow corner after extraction, where global route had
shown +0.116 ns.

::

    func_slow  setup WNS -0.443 ns  TNS -1.49 ns
    startpoint u_fft_engine.u_butterfly.marker[4]
    endpoint   u_fft_engine.u_butterfly.sum_low[18], sum_low[19], sum_high[31]

The three endpoints share one path: the butterfly's operand select (three
``a221oi`` levels) and a 33-bit carry chain, about 8 ns of cells. The
repair before routing left it close, and the extracted wires took the rest.
The eco stage (``flow/eco.tcl``) repairs on the extracted parasitics with the
unchanged cells locked, reroutes only the touched nets, and extracts again.

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS route
     - setup WNS eco
     - hold WNS route
     - hold WNS eco
   * - func and mbist, slow
     - -0.443
     - +0.049
     - +0.100
     - +0.347
   * - func and mbist, fast
     - +2.763
     - +2.763
     - +0.029
     - +0.114
   * - shift, slow
     - +1.759
     - +1.759
     - +0.100
     - +0.347

Setup closed with 14 upsized cells. The hold margin of 0.1 ns at the fast
corner took 499 buffers, mostly on the SRAM BIST pins. Router violations
and antennas are 0. The floorplan check on the final design gives 51.58% utilization (708,298
um2 of cells without fill, 1,393,352 um2 of macros, over 4,074,665 um2).

The whole sign-off on this layout (``signoff run signoff/sas_former.toml
-j 8 --record``, which wrote ``runs/signoff.csv``) passed::

    PASS  slack   63 of 63 items    setup +0.175 ns (func, slow)  hold +0.112 ns (fast)
    PASS  ir       3 of 3 items     0.29% (3.5 mV) at 77.6 mW
    PASS  drc      3 of 3 items     the kit's extra rules left out, as at a release
    PASS  lvs     11 of 11 items
    PASS  rtl      7 of 7 items
    SIGNOFF PASS sas_former: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup paths at sign-off are still the butterfly's, now with margin::

    slack  0.175  u_fft_engine.u_butterfly.marker[4] -> u_fft_engine.u_butterfly.sum_high[31]
    slack  0.186  u_fft_engine.u_butterfly.marker[4] -> u_fft_engine.u_butterfly.sum_low[18]
    slack  0.187  u_fft_engine.u_butterfly.marker[4] -> u_fft_engine.u_butterfly.sum_low[19]

The project's own simulations on ``final.v`` (``make verify scan-sim``) all
passed, each fault case failing as it should:

.. list-table::
   :header-rows: 1

   * - simulation
     - result
   * - reset, four-state
     - no output but ``scan_out`` unknown in 200 cycles after the resets
   * - power cycle
     - every port and 394 always-on bits known through 3,000 cycles off;
       four-ping frame equal to the model (4,096 beats)
   * - MBIST through the TAP
     - register 0x001; with a stuck cell in ``u_bank[3]``, 0x023
   * - scan shift, 0011 flush
     - every chain shows the pattern after exactly its length; a cut and a
       crossed chain fail

Note that ``scan_out`` is unknown in functional mode after isolation is
released, because some chain-end flops (the banks' read registers) have no
reset. It is a test output with no functional meaning.

The forwarding clear after a frame (review case D1) was checked once against
a bad input: with the gridder's ``fwd_clear`` tied low in a copy of the
four-lane RTL, ``test=two_frames`` failed at beat 8 of the second image
(``got 0x004c009a, expected 0x00320053``). With the clear it passes.

``make signoff THREADS=8`` was then run in a fresh clone of commit b3a3a89,
with an empty ``build/``. It rebuilt every stage from the RTL, and gave::

    PASS  record      19 of 19 items passed
    SIGNOFF PASS sas_former: 30 passed; not applicable: frozen, rebuilt, levels, faults

followed by the same results of the netlist simulations and the scan flush
(power cycle 537 s, MBIST register 0x001, every chain flushed), with exit
status 0.
