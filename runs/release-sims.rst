Netlist simulations of the release
==================================

These are the project's own simulations of the final netlist of the release
layout, as ``make signoff THREADS=8`` ran them in the fresh clone of commit
4c62ba6 (``make verify scan-sim``, after SIGNOFF PASS). They run in the
simulator with the kit's cell and SRAM models and no timing, from unknown
values. A run on a fault passes only when its bench fails with the expected
message. All 8 runs and the scan flush passed.

Power cycle
-----------

``power_cycle_tb`` powers up the switched domain, starts a frame of the
``overlap`` case, takes the domain down after its first ping, turns VDD_SW off
for 3,000 ``clk`` cycles, and turns it on from unknown values. Every port and
every always-on register bit is watched at each ``clk`` cycle from the resets
on::

    VDD_SW off at 37424.336 ns: 40833 switched cells, 41459 outputs, 5441 registers and 10 macros
    VDD_SW on at 63528.728 ns: 520 of 5441 switched registers unknown
    RESULT: every port and 394 always-on register bits known through 3000 cycles with VDD_SW off
    RESULT: frame of 4 pings imaged in 64399 cycles, 4096 beats compared
    BENCH PASS

While VDD_SW is off, every output of the 40,833 switched cells and of the ten
macros is forced unknown, and the memories lose their contents. After the
power-up order of the interface specification, the whole four-ping frame was
imaged and its 4,096 beats equal the model's. The run took 725 s. With the
``image_tvalid`` clamp bypassed it fails on that port, and with the
``frame_done`` status clamp bypassed on an always-on register::

    ERROR at 37427.584 ns: image_tvalid is unknown while VDD_SW is off (x)
    ERROR at 37444.976 ns: always-on register u_cfg_regs.frame_done_sampled$_DFF_PP0_ is unknown while VDD_SW is off

Memory test through the TAP
---------------------------

``mbist_tb`` loads the ``MBIST`` instruction through the TAP alone, starts a
test of all ten macros and polls the 12-bit register until done::

    RESULT: memory test done within 5278 clk cycles, register 0x001
    RESULT: bit 5 of word 77 of gen_bank[3].u_bank.u_sram.u_macro stuck at 0
    RESULT: memory test done within 5278 clk cycles, register 0x023

A clean run reads 0x001 (done, no fail). With one cell of ``u_bank[3]`` stuck
at 0 the register reads 0x023: done, the summary fail bit and bit 5, the fail
bit of ``u_bank[3]``, and no other.

Reset and scan
--------------

``reset_x_tb`` starts from unknown values, applies both resets at their
minimum lengths, watches all 18 outputs for 200 ``clk`` cycles, makes the
first register and TAP accesses, and then brings the switched domain up,
watching every output through the power-up and for 200 cycles after it::

    RESULT: no output unknown in 200 cycles after the resets
    RESULT: no output unknown through the power-up and 200 cycles after it

With the ``cfg_bvalid`` register's reset tied off it fails on ``cfg_bvalid``,
and with the ``test_mode`` input of every ``scan_out`` gate tied high it fails
on ``scan_out`` during the power-up.

The scan flush shifts 0011 through all 24 chains at once in test mode. Every
chain showed the pattern after exactly its length (59 to 259 flops), and a cut
and a crossed chain failed on exactly the chains that they break::

    PASS stitched netlist: every chain shows the pattern after exactly its length
    PASS crossed: chains [4, 12] failed
    PASS cut: chains [5] failed

What these simulations leave out
--------------------------------

* Timing: the cells run without delays, and the SRAM models are functional.
* Capture: no test pattern is captured, only the flush is run, and the TAP is
  on no chain.
* The power cycle is logical only: no ramp, inrush or leakage, and the
  switched state is taken as unknown, not as any particular value.
* The memory test was shown to flag one stuck cell in one macro. Other
  faults that March C- finds (coupling, address decoder) were not injected.
* One case (``overlap``) is imaged after the power cycle; the other cases run
  on the RTL and in sign-off's netlist runs.
