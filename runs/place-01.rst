First placement: the memory test compare
========================================

The first placement of the full netlist (LANES = 2) met every floorplan
check, with 51.18% utilization and the west always-on region at 45% density,
but missed the clock at the slow corner.

::

    WNS -0.368 ns   TNS -9.9 ns
    startpoint  gen_bank[*].u_bank.u_sram.u_macro/A_DOUT[*]   (clock to output 6.77 ns)
    endpoint    u_mbist.gen_collar[*].u_collar.mismatch_a[*]

Every failing path started at a bank macro's read data and ended in its
memory test collar, which compared ``A_DOUT`` in the cycle of the read. The
512 x 64 macro leaves about 1 ns of the period after its clock-to-output, and
the XOR, the four-bit OR and the wire to the collar did not fit.

The collar now compares the bank's own read register at the macro, which is
clocked after every read, functional or BIST, and has no reset so that it also
works while the functional logic is held in reset. The collar waits one more
cycle for the data (``READ_DELAY = 1``). The two-port ping buffers have a
clock-to-output of 5.25 ns and still compare directly.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - hold (ideal clocks)
   * - place-01
     - -0.368
     - -9.9
     -
   * - place-02 (commit 7d065c4)
     - +0.160
     - 0.0
     - -0.550

The worst path of place-02 lies in the butterfly's partial-product multiply.
Hold is left to the clock tree stage, where it is repaired at the fast corner.
