Register names against the RTL
==============================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by
register, pairing registers by name. On the first whole run it failed, and the
three units concerned were then taken out of the comparison by a
``[[retimed]]`` entry. No register had been moved, so that entry did not say
what had happened. It is removed, and the cause is fixed in synthesis.

The check's ``points.txt`` showed two kinds of pairing error::

    differs registers u_fft_engine.past_grid[1]  ... past_grid[13]
    only in the final netlist: u_fft_engine.past_grid[14]
    only in the RTL: eng_bank_wr_valid
    only in the final netlist: u_ping_store.a_addr[0][0] ... a_addr[1][7]
    only in the RTL: u_ping_store.a_addr[0] ... a_addr[15]
    differs macros u_ping_store.gen_ping[0].u_ping.u_macro/A_MEN

Synthesis named the bits of an unpacked array by element and index, as
declared: ``past_grid [1:14]`` became ``past_grid[1]`` to ``past_grid[14]``,
and ``a_addr [2]`` of 8 bits became ``a_addr[0][0]`` to ``a_addr[1][7]``. The
RTL reader of the comparison counts the bits over the whole array instead
(``past_grid[0]`` to ``past_grid[13]``, ``a_addr[0]`` to ``a_addr[15]``), and
names a register that drives a module output by that output's net. So
``past_grid[k]`` of the netlist was paired with the RTL's element ``k + 1``,
and the next states differed. The SRAM inputs fed from ``a_addr`` and
``a_wdata`` then had no matching registers.

Synthesis now reads the RTL with ``-arrays bits``, which names array bits and
output registers as that reader does (``tools/synth.tcl``). No RTL changed. The
register names that the constraints and scripts use were checked against the
new netlist. Two had moved: the MBIST select synchronizer's last stage is now
``u_tap.u_select_sync.data_out`` (the case analysis in ``constraints/func.sdc``
and ``constraints/mbist.sdc``), and the scan stitching finds a synchronizer's
second stage by its connection to the first instead of by name.

.. list-table::
   :header-rows: 1

   * - item of ``rtl``
     - before (commit b3a3a89, ``[[retimed]]`` not yet listed)
     - after (commit 49d85a2, no ``[[retimed]]``)
   * - registers
     - fail: 114 of 5,732 next states differ
     - pass
   * - macros
     - fail: 84 of 2,888 macro inputs differ
     - pass
   * - registers without a partner
     - 81 on each side
     - none
   * - compare points on random runs
     - 238 undecided, 168 unmatched, 30 differ
     - 230 of 20,446 (multiplier products)

The "after" column comes from ``signoff run --only rtl`` on the floorplan of
the resynthesized netlist, which passed 7 of 7 items in 185 s. The same check
on the routed layout of the closing run passed too (``runs/close-01.rst``).
The 230 points that rest on 20,000 random cycles are multiplier products: the
butterfly's ``product_*`` registers (108) and the gridder's ``tap_i``,
``tap_q`` and ``tap_weight`` (122), whose logic synthesis restructures.
The equivalence checker proves the same netlist equal to the RTL
(``make eq``).
