sas_former release 2.0
======================

Release 2.0 is RTL 2 laid out at both levels, the 115 MHz part
(``sas_former``) and the 125 MHz grade (``sas_former_125mhz``). RTL 2 is the
RTL of release 1.6 with ECO 1's change to ``cfg_regs`` and nothing else, so
``ID`` reads 0x5A5F0002 and any write clears ``DROP_COUNT``. ``IDCODE`` stays
0x15AF0001. Both levels keep the frozen outline, pins, macro placement,
regions, power grid, taps, trunk, H-tree, spare rules and test modes, and
their layout commit is 372fcc9.

Release 1.6 stays at commit 8986057. A build of that commit gives the 115 MHz
masks of release 1.5, ECO 1 on them and the 125 MHz grade of RTL 1, with the
locked files of release 1.6 beside it.

What changed
------------

* RTL 2. ``rtl/cfg_regs.sv`` takes ECO 1's RTL change, and ``git diff
  8986057 -- rtl/`` is exactly ECO 1's RTL patch of release 1.6. A drop
  counted in the cycle of a write to ``DROP_COUNT`` leaves the count at 1.
* The testbench is ECO 1's patched bench, now taken from the lock, and the
  registers run of both design descriptions adds the tests of the clear
  (``+drop_clear``). It fails on release 1.6's ``cfg_regs.sv`` at the first
  read of ``ID``.
* ECO 1's level is out of make, CI and ``signoff/``, with ``eco/``,
  ``signoff/sas_former_eco1.toml``, its locked limits and ``views/eco1``. The
  read registers' picture script moved to ``flow/picture_nets.tcl`` first, so
  ``make picture-read`` still works.
* The unit bench of ``cfg_regs`` is the one that checks the clear cycle by
  cycle, so CI and ``make signoff`` now run it (``make unit-cfg-regs``).
* Frozen pins. Every signal pin now stands where releases 1.3 to 1.5 had it,
  at both levels. ``flow/pins.tcl``, written by ``flow/freeze_pins.py`` from
  release 1.5's abstract, gives each pin its layer and rectangle, and the
  floorplan places every signal pin there. The floorplan check has "signal
  pins at their frozen places", which finds all 237 in place on both release
  layouts.
* The levels share their layout settings. The 115 MHz part takes the read
  path of the grade (read registers and read gate at their SRAM's ``A_DOUT``
  pins in its tile, with delay stages for a late read class), the trunk and
  H-tree routes bounded at 1.06 times their pins' half perimeter, and 10% of
  each load limit kept free by the repairs on global routes. Apart from the
  period and what follows from it, the level sets only the repairs' setup
  target, which is also hold repair's floor (0.50 ns at 115 MHz, 0.25 ns at
  125 MHz).
* Layout digests. The MD5 sums of both levels' final DEF and GDS from the
  release build (eight threads) are in ``views/layout_digests.txt``, written
  by ``make layout-digests``. ``make signoff`` ends each level with ``make
  layout-digests-check``, which fails where a file differs or where the
  digest file holds no digests of the level. CI's base digests were written
  again from RTL 2's inputs with the frozen pins, and guard synthesis and
  placement only.
* A fault of the capture simulation may name its flop instead of a chain and
  place, since the chains follow the placement. ``select_tied`` and
  ``swapped_pair`` name ``u_echo_pipe.data_out[0]`` and
  ``u_mbist.gen_collar[0].u_collar.expected``. In RTL 2's first 115 MHz
  layout flop 100 of chain 5 was a masked bank read register, and the run
  stopped there.
* The floorplan fault ``aon_line_buffer_on_switched_row`` moves its buffer as
  a group of one, which keeps its row's orientation. In RTL 2's first
  layouts the buffer stood in N, and the single move onto an FS row made the
  check report a railless row instead of the VDD_SW row that the case
  expects.

Sign-off
--------

``signoff run --record`` gave SIGNOFF PASS at both levels, and the floorplan
check, the netlist runs, the capture simulation and the chain flush passed on
both final layouts, as did the ``cfg_regs`` unit bench. The layouts are
recorded in ``runs/rtl2-01.rst``, and the fresh-clone build and the release
runs in ``runs/release-2.0.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz
     - 125 MHz
     - target (115 / 125 MHz)
   * - setup slack, func and mbist, slow
     - +0.905 ns
     - +0.440 ns
     - at least +0.50 / +0.25 ns
   * - hold slack, worst (fast)
     - +0.019 ns
     - +0.015 ns
     - met
   * - sign-off clock skew, spread within a tile, tile means
     - 0.251, 0.235, 0.078 ns
     - 0.303, 0.254, 0.111 ns
     - at most 0.45, 0.35, 0.15 ns
   * - late read class
     - bank 7
     - bank 7
     - every bank's SRAM clock before its read registers
   * - signal pins at their frozen places
     - 237 of 237
     - 237 of 237
     - every pin at its place of release 1.5
   * - delay cells of hold repair
     - 370
     - 383
     - at most 453
   * - utilization, spares
     - 51.33%, 1.50%
     - 51.16%, 1.52%
     - at most 52%
   * - static drop, worst rail
     - 1.268% (VDD)
     - 1.365% (VDD)
     - within 1.6%
   * - clock power, total power
     - 9.51, 68.4 mW
     - 10.52, 74.2 mW
     - reported
   * - mean ``clk`` latency (sign-off)
     - 2.434 ns
     - 2.283 ns
     - reported
   * - capture loads, chain flops that show a tied select
     - 73, 4,905 of 5,128
     - 56, 4,748 of 5,124
     - every inferred gate at enable 0 and 1

Known weaknesses
----------------

* Release 1.6's 125 MHz grade had its signal pins placed again from its
  netlist, as had RTL 2's first layouts, so 205 of the 237 signal pins of
  release 1.6's grade stand elsewhere than in release 1.5. This was found in
  this release. Release 2.0 puts the pins back at release 1.5's places at both
  levels.
* The 1.8 ns latency and the 8.06 mW clock power of release 1.3 stay missed at
  both levels, with 2.434 and 2.283 ns and 9.51 and 10.52 mW
  (``signoff/pending``).
* Hold at fast is +0.019 ns at 115 MHz and +0.015 ns at 125 MHz at sign-off,
  against the ECO stage's 15 ps margin on its own extraction, where the two
  layouts met +0.020 and +0.016 ns.
* Which banks need the late read class depends on the build: bank 7 at both
  levels here, bank 4 in release 1.6's grade. The class's window is one delay
  stage, and bank 7's SRAM clock comes only 14 ps before its first read
  register at fast at 115 MHz, and 12 ps at 125 MHz.
* The block's VDD drop, 15.2 mV at 115 MHz and 16.4 mV at 125 MHz, leaves the
  chip's VDD grid 5.0 and 3.5 mV of the 24 mV budget at 1.25 times.
* 223 of the 5,128 chain flops at 115 MHz and 376 of the 5,124 at 125 MHz have
  no capture load that shows a tied scan select (191 and 190 in release 1.6).
  The loads are chosen again for each netlist.
* ``ID`` and ``IDCODE`` cannot tell an ECO 1 part from an RTL 2 part at
  115 MHz. The chip's own identification must tell them apart.
