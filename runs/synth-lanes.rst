Synthesis at two and four lanes
===============================

The plan sets ``LANES`` after the first synthesis to 2 or 4, whichever brings
the count nearer the planned 31,000 cells. We ran ``make synth`` on the full
RTL at both settings (``PARAMS=LANES=4 BUILD=build/lanes4`` for the second),
with the slow-corner libraries and the technology LEF.

.. list-table::
   :header-rows: 1

   * - LANES
     - instances
     - without buffers and ties
     - registers
   * - 2
     - 32,593
     - 30,941
     - 5,824
   * - 4
     - 41,471
     - 39,727
     -

Two lanes come within 0.2% of the plan, four lanes are 28% over it, so the
RTL builds ``LANES = 2``. The steady-state ping interval at two lanes is bound
by a buffer's fill, transform and scatter shared by two pings, about 2,240
cycles, and the bench measured 2,220 against the target of 3,072. The four-lane
build stays in the RTL, with its forwarding path, and is run through the same
bench by ``make bench-lanes4``.

The synthesis slack (-1.50 ns) is taken with fan-out wire estimates before any
repair, and says little. Placement is where timing is judged.
