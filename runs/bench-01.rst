Testbench on the RTL
====================

The testbench's twelve runs were first run on the integrated RTL through the
sign-off bench check. Ten passed, and two failed on one fault.

::

    test=isolation  ERROR: image finished under a pending isolation: FRAME_COUNT is 0, expected 1
    test=switched   ERROR: image finished under a pending switched reset: FRAME_COUNT is 0, expected 1

The output pass ends when the last beat's credit returns. At that edge the
output stopped being busy, so the pending isolation (or switched reset) took
effect one cycle later and clamped the second cycle of the two-cycle
frame-done pulse, the one that the control clock samples. The output now
stays busy through the pulse.

From random start states the bench also saw a random image beat and a counted
frame after the MBIST instruction was loaded from the powered-down state. The
clamps and the memory test reset were released in the same cycle as the hold,
before the switched clock had ticked once, so switched registers showed their
power-up values. The switched resets and clamps are now released two cycles
after the hold ends.

After both fixes all twelve runs pass (``bench_ping_cycles`` 2,220,
``bench_frame_close_cycles`` 57,517).

The first mutant and coverage run passed both bars: coverage 3 of 3 items,
mutants 2 of 2 items, with six survivors. Each survivor is answered by a
better test, or listed where the ports cannot reach it.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
   * - 2
     - ``frame_ctrl.sv:128``, the close ignores a busy engine
   * - 4
     - ``mbist_collar.sv:70``, collar 1's clear inverted
   * - 5
     - ``tap.sv:71``, Exit2-DR always goes to Update-DR
   * - 13
     - ``mbist.sv:111``, the drain ends at once
   * - 91
     - ``frame_ctrl.sv:157``, the drain wait shortened
   * - 97
     - ``fft_sequencer.sv:107``, the pass not cleared at a start
