Surviving mutants after the first sign-off
==========================================

The whole sign-off of commit b3a3a89 left three survivors in its mutant
check: 4 (``rtl/mbist_collar.sv:70``, collar 1's clear inverted), 91
(``rtl/frame_ctrl.sv:157``, bit 1 of the drain wait stuck at 1) and 97
(``rtl/fft_sequencer.sv:107``, the sequencer's ``pass`` stuck at 0 while it
is idle). The design was not changed for any of them.

Mutant 4
--------

With collar 1's clear inverted, the fail bit of ``u_bank[1]`` is cleared in
almost every cycle, so the macro can never be reported as faulty. On good
memory that bit is 0 anyway, so only a real memory fault shows the mutant.

A first test bound a stuck cell into the kit's SRAM models from the
testbench. It killed the mutant, but sign-off's ``design`` check refuses a
bench that reaches inside the design::

    fail bench/inside: 2 places where the bench reaches inside the design:
    tb/sas_former_tb.sv:1143 bind RM_IHPSG13_1P_512x64_c2_bm_bist, ...

Sign-off now takes our own functional models of the two SRAM macros
(``tb/models/``, named in the ``[[macro]]`` entries). Each can hold one cell
stuck, given by ``+stuck_cell=NAME:WORD:BIT:VALUE`` and matched against the
model's own instance path, so the bench reaches nothing inside. The
``test=tap`` run sticks bit 37 of word 300 of ``u_bank[1]`` at 0, runs a
memory test through the TAP and expects register 0x00B, as the interface
specification gives it for that macro. The other eleven runs see no fault.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench (RTL)
     - 16 of 16
     - 16 of 16
   * - gatesim (both netlists, four starts)
     - 24 of 24
     - 24 of 24
   * - mutants caught
     - 47 of 50, survivors 4, 91, 97
     - 48 of 50, survivors 91, 97
   * - coverage, lines and branches
     - 99.4%, 96.5%
     - 99.52%, 96.63%

The new check was seen to fail twice in the simulator: with the bench
expecting 0x001 while the cell is stuck (``MBIST register 0x00b, expected
0x001``), and on an RTL copy with collar 1's clear inverted by hand
(``MBIST register 0x001, expected 0x00b``).

Note that the sign-off bench and its netlist runs now use these models, while
the project's own netlist simulations in ``verify/`` keep the kit's models.
All twelve runs passed with the kit's models before the change, and pass with
ours after it.

Mutant 91
---------

The shortened drain wait lets the image transform start from the second drain
cycle instead of the fourth, but the start also waits for the gridder's idle
flag. At two lanes that flag covers the held bin for its whole 8-cycle slot
and every write in flight, and cannot rise before the seventh drain cycle, so
the wait counter never decides the start.

A directed case was tried: one ping with ``GRID_SCALE`` = 0, origin (1.0,
-1.5) and bins 0 to 15, so that every tap lands on word 0 of banks 0 to 3 in
the last issue cycles of each bin, the words that the row pass reads first.
On the original RTL and on a copy with the mutant applied by hand, the port
traces of that case, and of ``two_frames``, ``workload``, ``footprints``,
``switched``, ``mbist`` and ``stalls``, were identical cycle for cycle. Only a
frame with an empty bin range (``BIN_FIRST`` above ``BIN_LAST``) differs: its
all-zero image leaves 2 cycles earlier, a timing that the specification does
not fix. A transform started before the gridder is idle (the idle flag removed
from the start by hand) fails the existing ``two_frames`` and ``workload``
cases, so the hazard that the wait guards against is covered. The case was not
added, and mutant 91 stays listed.

Mutant 97
---------

The mutant clears the sequencer's ``pass`` bit in every idle cycle rather
than only at a start. While the sequencer is idle, that bit only changes the
address of requests that are not valid, and every transform still starts with
``pass`` at 0. Port traces over the same eight runs, five images among them,
were identical to the original's. No port or register shows it, so no test
was written and mutant 97 stays listed.
