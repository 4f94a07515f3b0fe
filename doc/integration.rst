.. Sign-off figures of the 115 MHz layout of release 2.2 (RTL 3, layout commit 4eda8d4), from its sign-off
.. run in runs/mend-02.rst, each set here once and used below. The scan_en figures and the read-back of the
.. views are those of release 2.0's layout (runs/rtl2-01.rst), which release 2.2 did not measure again.

.. |POWER_MW| replace:: 59.1 mW
.. |IR_VDD_MV| replace:: 15.8 mV (1.32%)
.. |IR_VDD_SW_MV| replace:: 3.02 mV (0.25%)
.. |IR_VSS_MV| replace:: 2.38 mV (0.20%)
.. |IR_CHIP_VDD_MV| replace:: 4.2 mV
.. |IR_CHIP_VDD_SW_MV| replace:: 20.2 mV
.. |IR_CHIP_VSS_MV| replace:: 21.0 mV
.. |SETUP_FUNC_NS| replace:: +0.632 ns
.. |SETUP_MBIST_NS| replace:: +0.632 ns
.. |SETUP_SHIFT_NS| replace:: +1.334 ns
.. |SETUP_CAPTURE_NS| replace:: +1.334 ns
.. |SCAN_EN_SETUP_NS| replace:: +18.722 ns
.. |SCAN_EN_HOLD_NS| replace:: +0.126 ns
.. |HOLD_NS| replace:: +0.017 ns (fast corner)
.. |CLK_LATENCY_NS| replace:: 2.43 ns at the slow corner and 1.01 ns at the fast one
.. |PORT_SKEW_NS| replace:: 0.15 ns
.. |READBACK_SCAN_EN_HOLD| replace:: 1.54 ns at the slow corner and 0.73 ns at the fast one
.. |CAPTURE_RUN| replace:: ``runs/mend-02.rst``

SAS image former: integration notes
===================================

``sas_former`` is the wavenumber-domain image former of a circular synthetic
aperture sonar. It is one flat hard block in IHP SG13G2 with a 115 MHz core
clock and ten SRAM macros. It sits on two supplies. VDD is always on and
carries the registers, the TAP, the port logic and the isolation clamps.
VDD_SW carries the datapath, the memory test and all ten macros, and the power
board switches it off in transit. Echoes enter at the west edge and
the image leaves at the east edge. The long north and south edges, towards the
navigation block and the memory controller, carry only the supply taps.

What the block does at its ports and registers is given in the interface
specification, and how it is built in the specification. The layout figures
below (outline, regions, macros, taps, pins and scan chains) are written from
the routed layout by ``doc/integration_tables.py`` (``make
integration-tables``), and the figures of the sign-off run are marked as
such. The layout tables and the sign-off figures are those of the 115 MHz
part of release 2.0, a layout of RTL 2 (section Parts), and the section on
the 125 MHz grade gives those of the grade's layout of the same release.
Release 2.1 keeps both layouts and adds the 115 MHz part in a 3:1 outline,
whose figures are in section The 3:1 outline.

The hand-off views are written by ``make views`` into
``build/sas_former/views``. The LEF and the three Liberty models are also
committed in ``views/``, and every sign-off run compares them with those just
built:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``sas_former.gds``
     - the layout, with the kit's cell and SRAM layouts merged
   * - ``sas_former.lef``
     - the abstract: outline, pins, and obstructions on Metal1 to TopMetal1
   * - ``sas_former_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models of the func mode at 1.08 V and 125 C, 1.2 V and 25 C, and
       1.32 V and -40 C (the SRAMs' fast view is at -55 C)
   * - ``sas_former_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the extracted parasitics of each corner
   * - ``sas_former.v``
     - the final netlist, without fill cells
   * - ``sas_former.upf``
     - the power intent, a copy of ``constraints/sas_former.upf``
   * - ``sas_former_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - the constraints of each mode, as the final layout was timed

At release the MD5 sums of every level's final DEF and GDS go into
``views/layout_digests.txt``, and ``make signoff`` fails where a rebuilt layout
differs from them, so a rebuild of the release that signs off has the
released layout bit for bit.

Outline and pins
----------------

The block is a strip four times as long as it is tall. Two rows of five
macros stand flush with the north and south edges of the core, with their pins
facing the channel between them. The always-on logic sits in a region at the
west end of the channel, a small region at the east end holds the image
port's clamps, and a corridor of two rows along the channel joins them.

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

.. include:: integration_tables.rst
   :start-after: .. begin regions
   :end-before: .. end regions

.. include:: integration_tables.rst
   :start-after: .. begin macros
   :end-before: .. end macros

Signal pins stand on the west and east edges only. The west edge carries the
clock, reset, echo, AXI4-Lite, TAP and test pins across the mouth of the west
region, and the east edge carries the image port beside the east region. The
pins of each edge were placed in the order that shortens the wires inside, so
the bits of a bus are not in order along the edge. Their places are frozen at
those of releases 1.3 to 1.5 (``flow/pins.tcl``), and release 2.0 keeps
them at both grades. Release 1.6's 125 MHz grade had its pins placed
again from its netlist, and 205 of its 237 signal pins stand elsewhere. The
first table gives each port's edge, layer and span, and the second the order
of the pins.

.. include:: integration_tables.rst
   :start-after: .. begin ports
   :end-before: .. end ports

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Supply taps and TopMetal2
~~~~~~~~~~~~~~~~~~~~~~~~~

The block's grid has TopMetal1 straps from edge to edge, north to south, and
each strap that reaches the die edge ends in a TopMetal1 pin on both the north
and the south edge. Along each long edge, west to east, the taps are VDD and
VDD over the west region, then VSS, VDD_SW, VSS, VDD_SW and VSS at about one
sixth to five sixths of the width. The VDD straps from the two west taps cross
``u_bank[0]`` and ``u_bank[4]`` without vias. VDD enters only at the west end
and reaches the east region along the corridor, so there is no VDD tap to
feed at the east end.

.. include:: integration_tables.rst
   :start-after: .. begin taps
   :end-before: .. end taps

The static drop below was measured with each tap held at its rail, so the
chip must feed all of them.

TopMetal2 is left to the chip. The block draws no shape on it and its
abstract has no TopMetal2 obstruction, so the chip's straps may cross the
block anywhere and land on the taps through TopVia2. The chip's TopMetal2
lines must keep rule TM2.bR of the SG13G2 Layout Rules (Rev. 0.4, section
5.25, TopMetal2). It asks for at least 5.0 um between two lines where one of
them is wider than 5.0 um and they run side by side for more than 50.0 um.
The rule holds for power straps and rings as for any other line, and the kit
leaves it unchecked inside IND regions only. Note that the block's DRC
cannot exercise it, because the block has no TopMetal2. The kit's DRC deck
checks it with its main rules and not the extra ones, but only while its
recommended rules are on (the deck's default, which ``--no_recommended``
turns off) and not in its precheck mode.

Supplies
--------

Both rails are 1.2 V and share VSS. There is no power switch on the block and
no level shifter, because the power board switches VDD_SW and both domains
run at the same voltage. The power intent is ``constraints/sas_former.upf``.

.. list-table::
   :header-rows: 1

   * - domain
     - supply
     - contents
   * - ``PD_AON``
     - VDD
     - ``u_clock_reset`` (control clock, switched clock gate, reset
       synchronizers, power control), ``u_cfg_regs``, ``u_tap``, ``u_echo_rx``
       and the clamp groups ``u_iso_west_in``, ``u_iso_west_out``,
       ``u_iso_east_in`` and ``u_iso_east_out``
   * - ``PD_SW``
     - VDD_SW
     - everything else: the ping buffers, the FFT engine, the mapper, the
       gridder, the grid banks, frame control, the image output, the memory
       test, and all ten SRAM macros

The signals that leave the switched domain pass clamps to 0 at the west and
east ends of the strip. The signals that enter it, its clock included, are
held at 0 by always-on gates while the inputs are held, so that no always-on
net drives the unpowered rail and the inputs are low while VDD_SW comes up.

.. list-table::
   :header-rows: 1

   * - strategy
     - applies to
     - clamp
     - enable
     - clamp groups
   * - ``iso_sw_outputs``
     - outputs of ``PD_SW``
     - 0
     - ``output_pass`` low
     - ``u_iso_west_out``, ``u_iso_east_out``
   * - ``iso_sw_inputs``
     - inputs of ``PD_SW``
     - 0
     - ``input_pass`` low
     - ``u_iso_west_in``
   * - ``iso_sw_image_ready``
     - ``image_tready`` into ``PD_SW``
     - 0
     - ``output_pass`` low
     - ``u_iso_east_in``

The clamps are ``sg13g2_and2_1`` gates on VDD. The RTL places them, and the
scan stitching adds those of the scan ports to the same groups. The UPF names
them with ``use_interface_cell``, so a power-aware flow at the top must take
them as the isolation and add no clamps. ``output_pass`` is
the isolation state from ``PWR_CTRL``, and ``input_pass`` the input hold.
``image_tready`` enters with ``output_pass``, because the image port is
isolated as a whole. ``test_mode`` opens both.

Static drop
~~~~~~~~~~~

The requirement is a static drop of at most 2% per rail (24 mV) at 1.25 times
the power of full-rate gridding. The drops of the block's grid and the chip's
grid add, so the 24 mV are shared between them. Sign-off measured the block's
part from the taps to the cells, at the typical corner and at the power of
one steady-state scatter interval of the workload, which is full-rate
gridding (|POWER_MW|). Static drop is linear in current, so at 1.25 times that
power the block takes 1.25 times its measured drop and the chip's grid, from
its supply to the taps, is left with the rest. For example, the block's
VDD_SW drop of 2.99 mV leaves 24 - 1.25 x 2.99 = 20.3 mV to the chip. VDD's
drop sits at the always-on clock trunk's buffer on the corridor at the
strip's centre, 1.9 mm from the VDD taps over the west region, and leaves the
chip's VDD grid only 5.9 mV, so the chip should bring VDD to those taps with
little drop of its own.

.. list-table::
   :header-rows: 1

   * - rail
     - block drop at full-rate gridding (sign-off)
     - left to the chip's grid at 1.25 times
   * - VDD
     - |IR_VDD_MV|
     - |IR_CHIP_VDD_MV|
   * - VDD_SW
     - |IR_VDD_SW_MV|
     - |IR_CHIP_VDD_SW_MV|
   * - VSS
     - |IR_VSS_MV|
     - |IR_CHIP_VSS_MV|

Power-up and power-down
~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` the switched domain is held, in reset and isolated
(``PWR_CTRL`` = 0x7, ``STATUS`` = 0x015). Software brings it up and down by
writing ``PWR_CTRL`` (0x014) and polling ``STATUS`` (0x008), whose fields the
interface specification gives in its sections Registers and Power control.
The power-cycle simulation of the final netlist (``make verify``) takes the
domain down in the middle of a frame, turns VDD_SW off and on, and brings it
up again in this order.

.. list-table:: Power-up
   :header-rows: 1

   * - step
     - action
     - poll until
     - effect
   * - 1
     - VDD_SW on and settled
     -
     - while the inputs are held, the signals into the switched domain are 0
       and its clock is stopped
   * - 2
     - write ``PWR_CTRL`` = 0x3
     - ``STATUS[5:0]`` = 0x05
     - the hold ends, so the input clamps open and the switched clock runs
   * - 3
     - write ``PWR_CTRL`` = 0x1
     - ``STATUS[5:0]`` = 0x01
     - the switched reset is released
   * - 4
     - write ``PWR_CTRL`` = 0x0
     - ``STATUS`` = 0x000, if no ping has been sent
     - isolation is released, then ``CLEAR_BUSY`` (bit 11) shows the grid
       clear and falls after it

.. list-table:: Power-down
   :header-rows: 1

   * - step
     - action
     - poll until
     - effect
   * - 1
     - write ``PWR_CTRL`` = 0x1
     - ``ISO_ACTIVE`` (bit 0) = 1
     - the outputs are clamped to 0, once no image is leaving
   * - 2
     - write ``PWR_CTRL`` = 0x3
     - ``RST_ACTIVE`` (bit 2) = 1
     - the switched domain is in reset, and the frame and the buffered pings
       are lost
   * - 3
     - write ``PWR_CTRL`` = 0x7
     - ``STATUS[5:0]`` = 0x15
     - the inputs are held at 0 and the switched clock stops
   * - 4
     - VDD_SW off
     -
     -

A request takes effect at the first ``clk`` edge after ``PWR_CTRL`` changes,
and ``STATUS``, which is sampled at each control clock edge, shows it one
control clock cycle later. Two requests wait instead. Isolation and the
switched reset are held off while an output pass runs or the image port holds
a beat, with ``ISO_PENDING`` (bit 1) or ``RST_PENDING`` (bit 3) set, so a
power-down can wait for a whole image (4,096 beats and any time that
``image_tready`` is low). After the hold ends, the switched clock runs for two
``clk`` cycles before the switched reset or the clamps can be released, so that
each switched register has been clocked in reset. The switched reset needs 4
``clk`` cycles, which two register writes always take. The grid clear after
its release takes 512 ``clk`` cycles, and ``CLEAR_BUSY`` comes through a
clamp, so it is seen only from step 4. Pings may be sent as soon as isolation
is released, because scatter waits for the clear inside the block. The
simulation allows 100 ``clk`` cycles for the status of power-up steps 2 and
3, and 2,000 for step 4.

While the TAP holds its ``MBIST`` instruction, the switched reset is active
and the hold and isolation are released whatever ``PWR_CTRL`` asks, so the
domain must not be powered down then.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - use
   * - ``clk``
     - input ``clk``
     - 8.695 ns (115 MHz) in func and mbist, 50 ns in shift
     - the datapath, the echo port, the power control, and the switched
       domain through its own clock gate
   * - ``ctl_clk``
     - none, the gate ``u_clock_reset.u_ctl_gate`` on ``clk``
     - 17.39 ns, one ``clk`` pulse in two, high for one ``clk`` half period
       (in test mode each ``clk`` pulse)
     - the registers and the AXI4-Lite slave
   * - ``cfg_aclk``
     - output ``cfg_aclk``
     - as ``ctl_clk``
     - the AXI4-Lite master outside. ``cfg_aclk`` stops while ``rst_n`` is
       asserted, so the master on it must take its reset asynchronously.
   * - ``tck``
     - input ``tap_tck``
     - 50 ns (20 MHz) at most, asynchronous to ``clk``
     - the TAP

The chip drives ``clk`` and ``tap_tck``. The control clock shares the core
clock's tree, so ``clk`` and ``ctl_clk`` are timed as related clocks and no
synchronizer sits between them. The block forwards ``ctl_clk`` on
``cfg_aclk``, and the AXI4-Lite master outside must run on it, because the
AXI4-Lite budgets count from ``cfg_aclk`` at its pin. A master on any other
clock needs a clock-domain bridge in the chip. Only the rising edge of
``cfg_aclk`` is timed, and its high phase is a quarter of its period.

``tap_tdo`` and ``tap_tdo_en`` change after the rising edge of ``tap_tck``,
half a period later than IEEE 1149.1 asks, because the falling edge would
leave no time for the 25 ns output budget. A board, or a TAP further along a
chain, that samples at the next rising edge sees the same bits. For a chain
of TAPs, the block's instruction register is 4 bits long and captures
``0001``, and ``BYPASS`` is 1 bit. ``IDCODE`` is 0x15AF0001 on every part
built so far (section Parts), with a manufacturer field of 0 until the chip
assigns one, which is a change of the TAP's RTL.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 4 ``clk`` cycles, with ``clk`` running
     - Resets everything but the TAP. The registers take their reset values
       and the counters restart. ``PWR_CTRL`` returns to 0x7, so the switched
       domain is held, in reset and isolated again. An image that is leaving
       is cut. The TAP keeps its instruction.
   * - ``tap_trst_n``
     - 1 ``tck`` cycle and 4 ``clk`` cycles
     - Resets the TAP to Test-Logic-Reset with ``IDCODE`` selected, and its
       synchronizers on both clocks. A running memory test stops, as when the
       ``MBIST`` instruction is left. The functional logic runs on. The chip
       must assert it at power-up, because no other reset reaches the TAP.
   * - switched reset
     - ``SW_RST`` set for 4 ``clk`` cycles
     - Resets the switched domain alone. The buffered pings, the open frame,
       the image pipeline and the memory test are lost, and the grid is
       cleared after the release. The registers and counters of the
       always-on domain keep their values. The reset waits for a leaving
       image.

Every reset asserts at once and is released through a two-flop synchronizer
on each clock of the registers that it clears. The TAP's own ``tck``
registers are the exception, as in IEEE 1149.1, so ``tap_trst_n`` must rise
while ``tap_tck`` is low and quiet. While a reset is asserted, the ports
behind it take no transfer. ``rst_n`` holds ``echo_tready``, ``cfg_awready``,
``cfg_wready``, ``cfg_arready``, ``image_tvalid``, ``cfg_bvalid`` and
``cfg_rvalid`` low, and the switched reset holds ``echo_tready`` low. An
access in the first cycle after a reset ends is served normally.

Timing at the boundary
----------------------

The constraints of each mode are ``constraints/func.sdc``, ``shift.sdc``,
``capture.sdc`` and ``mbist.sdc``. Each sets its mode and case analysis and sources the clocks
(``clocks.sdc``), the ports (``ports.sdc``) and the crossings
(``crossings.sdc``). The budgets below are the time left outside the block,
for input and output delays alike, and each port also has a minimum delay of
0 ns for hold.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - mbist
     - shift
     - capture
   * - ``echo_tdata``, ``echo_tvalid``, ``echo_tlast`` in, ``echo_tready``
       out
     - ``clk``
     - 3.5 ns
     - 3.5 ns
     - 25 ns
     - 25 ns
   * - ``image_tready`` in, ``image_tdata``, ``image_tvalid``,
       ``image_tlast``, ``image_tuser`` out
     - ``clk``
     - 4.0 ns
     - 4.0 ns
     - 25 ns
     - 25 ns
   * - ``cfg_*`` in and out, ``cfg_irq`` out
     - ``cfg_aclk`` at its pin (``ctl_clk`` in shift and capture)
     - 8.7 ns
     - 8.7 ns
     - 25 ns
     - 25 ns
   * - ``tap_tms``, ``tap_tdi`` in, ``tap_tdo``, ``tap_tdo_en`` out
     - ``tck``, rising edge
     - 25 ns
     - 25 ns
     - 25 ns
     - 25 ns
   * - ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 4.3475 ns (half the period)
     - 4.3475 ns
     - 25 ns
     - 25 ns
   * - ``scan_en`` in
     - ``clk``
     - 0, static
     - 0, static
     - 1, static
     - 25 ns
   * - ``test_mode`` in
     - static
     - 0
     - 0
     - 1
     - 1
   * - ``rst_n``, ``tap_trst_n``
     - none
     - 8.695 ns to their loads, no hold check
     - as func
     - as func
     - as func

In shift and capture the tester drives and strobes all ports at 20 MHz and
takes half of its period. The scan ports carry no data in func and mbist, and
get half the core clock period there so that no port is left unconstrained.
``scan_en`` is timed in capture alone, because capture is the cycle that each
of its changes must meet. The test-mode section below gives its waveform.

The budgets on ``clk`` and ``tck``, and on ``ctl_clk`` in shift and capture, count from
the clock edge as it reaches the block's registers, at their mean arrival.
The constraints name one register clock pin at that arrival as the reference
(``-reference_pin``). The
mean latency of ``clk`` at the block's registers is |CLK_LATENCY_NS|, and the
registers on the ports lie within |PORT_SKEW_NS| of it. The chip's registers
on these ports should therefore be clocked at about the same time as the
block's, with the chip's tree balanced to that latency and not to the ``clk``
pin. The block's own distribution is designed (a trunk and an H-tree to eight
taps, with the always-on registers balanced to the switched ones, as the
specification describes), and the Liberty views carry its latency in their
arcs. The balance is needed: with ``clk`` driven straight from the top's clock
port, the inputs changing at 0 ns miss hold by 1.15 ns at the slow corner in
the read-back of the views (``make views-check``), and the outputs keep only
0.010 ns of setup there. The AXI4-Lite budget counts from ``cfg_aclk`` at its pin instead, so the
chip times its master against the forwarded clock as it leaves the block.

The inputs are assumed driven by ``sg13g2_buf_4`` and the outputs loaded with
20 fF, and sign-off held the ports to that driver and load. The view SDCs
leave the driving cells out, so that the chip's drivers count, and keep the
20 fF load, which the chip replaces by its wire and pin loads.

.. list-table::
   :header-rows: 1

   * - view SDC
     - mode
     - case analysis
   * - ``sas_former_func.sdc``
     - functional use, ``clk`` at 8.695 ns
     - ``test_mode`` 0, ``scan_en`` 0, the TAP's MBIST select 0
   * - ``sas_former_mbist.sdc``
     - memory test, ``clk`` at 8.695 ns
     - ``test_mode`` 0, ``scan_en`` 0, the TAP's MBIST select 1
   * - ``sas_former_shift.sdc``
     - scan shift, ``clk`` at 50 ns and ``ctl_clk`` equal to it
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``sas_former_capture.sdc``
     - scan capture, clocks as in shift
     - ``test_mode`` 1, ``scan_en`` timed

The view SDCs are the mode constraints as the router wrote them for the final
layout, with propagated clocks, 3% setup uncertainty, 50 ps hold uncertainty,
5% derates and the bounds of the crossings between ``tck`` and ``clk``. The
Liberty views model func at the slow, typical and fast corners
(``sas_former_slow.lib`` and so on), and shift and capture at the slow and
fast corners (``sas_former_shift_slow.lib``, ``sas_former_capture_fast.lib``
and so on). Each was written in a session of its own, from its mode's SDC
without the driving cells. mbist has no Liberty view and must be timed at the
top with the netlist, the SPEF of each corner and its SDC.

.. list-table:: Slack at sign-off, with extracted parasitics and 5% OCV
   :header-rows: 1

   * - check
     - slack
   * - setup, func, slow corner
     - |SETUP_FUNC_NS|
   * - setup, mbist, slow corner
     - |SETUP_MBIST_NS|
   * - setup, shift, slow corner
     - |SETUP_SHIFT_NS|
   * - setup, capture, slow corner
     - |SETUP_CAPTURE_NS|
   * - ``scan_en`` setup (slow) and hold (fast), capture
     - |SCAN_EN_SETUP_NS| and |SCAN_EN_HOLD_NS|
   * - hold, every mode and corner
     - |HOLD_NS|

Test
----

Scan
~~~~

Every register is on a scan chain except the TAP's, which set up the test
modes. ``test_mode`` opens the ten clock gates that the RTL places, so
``ctl_clk`` passes each ``clk`` pulse and all chains shift on ``clk``. It also
opens the clamps in both directions, and takes each reset but ``tap_trst_n``
straight from ``rst_n``, past its synchronizer. ``scan_en`` selects shift (1)
or capture (0), and it is also the test enable of the 293 clock gates that
synthesis inferred from the registers' load enables. Shift therefore clocks
every flop, while in capture a register behind such a gate loads only when its
functional enable is on, as in functional use. The chip's test generation
must model ``sg13g2_slgcp_1`` with its ``SCE`` pin on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - pin
     - functional use
     - scan test
   * - ``test_mode``
     - 0
     - 1 for the whole test
   * - ``scan_en``
     - 0
     - 1 to shift, 0 for the capture pulse
   * - ``rst_n``
     - as the chip needs
     - high and steady while the chains shift, because it is then the reset
       of every register
   * - ``tap_trst_n``
     - as the chip needs
     - low, so that the TAP and its synchronizers stay in reset
   * - ``clk``
     - 115 MHz
     - 20 MHz at most, in shift and capture alike
   * - ``scan_in``
     - driven low
     - the chain inputs
   * - ``scan_out``
     - 0
     - the chain outputs
   * - VDD_SW
     - on or off
     - on, because the switched chains run through the open clamps

Each ``scan_out`` is gated by ``test_mode`` and is 0 outside test mode,
because the last flop of a chain may have no reset and would otherwise show
an unknown value in functional use. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. No chain crosses a power domain or a clock, and the
``scan_in`` and ``scan_out`` of a switched chain pass clamps of the west
groups.

.. include:: integration_tables.rst
   :start-after: .. begin chains
   :end-before: .. end chains

The scan shift simulation (``make scan-sim``) shifts a 0011 pattern and its
complement through all chains at once on the final netlist, and checks that
each ``scan_out`` shows it after the length of its chain, to the cycle. It
holds ``test_mode``, ``scan_en`` and ``rst_n`` high and ``tap_trst_n`` low,
clocks at 50 ns, changes ``scan_in`` while ``clk`` is low and strobes
``scan_out`` 5 ns before the rising edge.

Test protocol
~~~~~~~~~~~~~

The chip's tester runs the scan test in the steps below. ``clk`` is the only
clock, at 50 ns, and ``ctl_clk`` takes each of its pulses, because
``test_mode`` holds the control clock gate open.

.. list-table::
   :header-rows: 1

   * - step
     - pins
     - notes
   * - 1, entry
     - ``tap_trst_n`` low, ``rst_n`` low, ``clk`` stopped low, then
       ``test_mode`` high
     - VDD_SW must be on. ``test_mode`` is static in every timed mode, so it
       changes only while ``clk`` is stopped. The TAP stays in reset for the
       whole test, and ``PWR_CTRL`` may hold any value, because
       ``test_mode`` opens the clamps and the hold.
   * - 2, reset
     - ``rst_n`` high, then wait one tester period before the first edge
     - In test mode ``rst_n`` is the reset of every scanned register, past
       its synchronizer. It is released with ``clk`` stopped and stays high
       until the exit.
   * - 3, shift
     - ``scan_en`` high, ``scan_in`` driven, ``scan_out`` strobed
     - Each input may change from 0 ns after the rising edge and must be
       stable 25 ns before the next. Each output is valid from 25 ns after
       the edge until the next edge.
   * - 4, capture
     - ``scan_en`` low for one ``clk`` pulse, the other inputs at the
       pattern's values
     - ``scan_en`` is an input like the others here. It falls within 25 ns
       after the last shift edge and rises within 25 ns after the capture
       edge, so ``clk`` need not stop around it.
   * - 5, unload
     - as step 3
     - The next pattern is shifted in while the captured one is shifted out.
   * - 6, exit
     - ``clk`` stopped low, ``rst_n`` low, then ``test_mode`` low
     - The functional reset sequence follows, with ``rst_n`` released through
       the synchronizers.

The budgets count from the clock edge as it reaches the block's registers,
at their mean arrival, as in func. ``scan_en`` reaches the 5,755 select pins
and the 293 test enables of the inferred gates through a buffer tree, and
sign-off times it in capture against the 25 ns budget: setup
|SCAN_EN_SETUP_NS| and hold |SCAN_EN_HOLD_NS|. The chip's tree must therefore be balanced to the
block's latency for the scan ports as well. In the read-back of the capture
models under a top that drives ``clk`` straight into the block, ``scan_en``
changing at 0 ns misses hold by |READBACK_SCAN_EN_HOLD|, so such a top would
need that much minimum delay on ``scan_en``.

The block has no on-chip clock controller, so capture runs at the tester's
50 ns and not at 115 MHz. At-speed (transition) patterns are not supported.
Patterns and fault coverage come from the chip's test generation, which must
model each inferred gate (``sg13g2_slgcp_1``) with its ``SCE`` on
``scan_en`` and its ``GATE`` on the functional enable, and the ten placed
gates as open.

Macros and masked registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros are not on the chains, and the chip's test generation must treat
them as black boxes. During shift their inputs follow the chains' contents,
so at the capture pulse their outputs hold whatever the last shift cycle's
accesses left. Registers whose D input comes from a macro output within the
cycle therefore capture an unknown value and must be masked. The bank read
registers load in capture, because their clock gates take ``test_mode``. The
capture simulation found the registers below from the final netlist
(|CAPTURE_RUN|). No output of the block depends on a macro within the cycle.

.. list-table::
   :header-rows: 1

   * - registers
     - masked bits
     - macro
   * - ``gen_bank[0..7].u_bank.rd_data``
     - 64 each, 512 in all
     - the bank's own (``gen_bank[i].u_bank.u_sram.u_macro``)
   * - ``u_ping_store.eng_rd_data``
     - 32
     - both ping buffers
   * - ``u_ping_store.map_rd_data``
     - 32
     - both ping buffers
   * - ``u_mbist.gen_ping_collar[0..1].u_collar.mismatch_a``,
       ``mismatch_b``
     - 8 each, 32 in all
     - the collar's ping buffer
   * - all
     - 608 of the 5,755 scanned bits
     -

The bank collars' compare registers are not masked, because they compare the
registered read data and no macro output reaches them within the cycle.

Capture simulation
~~~~~~~~~~~~~~~~~~

The capture simulation (``make verify-capture``, also part of ``make
verify``) runs the protocol above on the final netlist. It shifts in 73
register states on the 115 MHz part (56 on the 125 MHz grade), each with its
own stated values on the primary inputs,
captures with ``scan_en`` low and unloads. The expected state after each
capture comes from the synthesized netlist, into whose flops the same state
is deposited before one ``clk`` pulse. Every unmasked bit and every output
before the capture edge are compared. The loads are chosen so that each of
the 293 inferred gates captures once with its functional enable at 0 and once
at 1, and so that a select pin tied high would show on every chain flop where
some load shows it (4,905 of 5,128 chain flops on the 115 MHz part, 4,748 of
5,124 on the grade). Copies with one gate's ``SCE`` on ``test_mode``, one flop's select pin
tied high, and two flops of a chain exchanged must each fail. The last one
passes the scan flush, because the chain keeps its length.

Memory test
~~~~~~~~~~~

The memory test runs March C- on all ten macros at once through their BIST
ports at the core clock. It is started and read through the TAP alone. VDD_SW
must be on and ``rst_n`` released, and ``PWR_CTRL`` may keep its reset value,
because the ``MBIST`` instruction releases the hold, isolation and the memory
test logic itself, and holds the switched functional logic in reset
(``STATUS.MBIST_ACTIVE``, bit 5). If an image is leaving, the instruction
waits for its last beat, as a switched reset does.

.. list-table::
   :header-rows: 1

   * - step
     - TAP
     - result
   * - 1
     - Test-Logic-Reset
     - ``IDCODE`` is selected
   * - 2
     - shift ``1000`` into the instruction register
     - ``MBIST`` is the instruction
   * - 3
     - shift 12 bits with bit 0 set into the data register, then Update-DR
     - the test starts
   * - 4
     - shift 12 zero bits, and repeat until bit 0 reads 1
     - the captured register gives done and the fail bits
   * - 5
     - leave the instruction
     - the switched reset follows ``PWR_CTRL`` again and the grid is cleared
       after its release

Shift zeros while polling, because an update with bit 0 set starts a new
test. The captured register reads as follows.

.. list-table::
   :header-rows: 1

   * - bits
     - meaning
   * - 0
     - done
   * - 1
     - fail, set when any macro fails
   * - 9:2
     - fail of ``u_bank[0]`` to ``u_bank[7]``
   * - 11:10
     - fail of ``u_ping[0]`` and ``u_ping[1]``

A clean run reads 0x001. A failing macro sets its bit and bit 1, so a
stuck cell in ``u_bank[3]`` reads 0x023. Done and fail stay until the next
start, until the instruction is left, or until ``rst_n``. The test makes 10
accesses to each of 512 words plus the pipeline, and it ends within 5,300
``clk`` cycles of the Update-DR that starts it. In the netlist
simulation of the memory test (``make verify-mbist``) done was read within
5,278 ``clk`` cycles of the start, polling at 20 MHz, both for the clean
macros (0x001) and with a stuck cell in ``u_bank[3]`` (0x023).

Parts
-----

Releases 1.0 to 1.6 are built from the first RTL (RTL 1), ECO 1 apart.
Releases 2.0 and 2.1 are built from RTL 2, which adds ECO 1's change to
``ID`` and ``DROP_COUNT`` and nothing else. Release 2.1 adds the 3:1 outline
and keeps both layouts of release 2.0. Release 2.2 is built from RTL 3, which
is RTL 2 with clock gating for power and two mends at the ports, and lays out
all three levels again in their outlines, with their pins, macros, regions, grid
and clock distribution. Every part that has been built is in
the table below. A release commit is the last commit of its release, and a
checkout of it builds the release's layouts. A layout commit is the one whose
layout inputs made the released layout, and no later commit of the release
changed them. Release 2.1 changed layout scripts either by level or where
the 4:1 layouts come out the same, and its build of the two 4:1 levels is
held to release 2.0's digests. Each release's record (``runs/release-1.0.rst``
to ``runs/release-1.6.rst``, ``runs/release-2.0.rst`` and
``runs/release-2.1.rst``) shows a fresh clone rebuilding its layouts bit for
bit.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 20 8 38

   * - part
     - ``ID``
     - ``IDCODE``
     - ``DROP_COUNT``
     - grade
     - commits that build it
   * - RTL 1, a layout for each release from 1.0 to 1.5
     - 0x5A5F0001
     - 0x15AF0001
     - counts dropped pings, and a write is ignored (``OKAY``)
     - 115 MHz
     - * release 1.0: release commit ``29408c3``, layout commit ``4c62ba6``
       * release 1.1: ``08ad9b6``, layout ``c61f243``
       * release 1.2: ``25d2813``, layout ``3bc4e96``
       * release 1.3: ``2274598``, layout ``a4bc473``
       * release 1.4: ``b9f4a3c``, layout ``01bedfa``
       * release 1.5: ``b757ba9``, layout ``007ebee``, which release 1.6
         (``8986057``) also rebuilds
   * - ECO 1, the masks of release 1.5 with new wiring on Metal2 to Metal5
     - 0x5A5F0002
     - 0x15AF0001
     - counts dropped pings, and any write clears it (a drop in the cycle of
       the write leaves 1)
     - 115 MHz
     - base layout ``007ebee`` and the metal-only ECO script of ``f0b1fa1``,
       built by release 1.5 (``b757ba9``) and release 1.6 (``8986057``)
   * - RTL 1
     - 0x5A5F0001
     - 0x15AF0001
     - as RTL 1 at 115 MHz
     - 125 MHz
     - release 1.6: ``8986057``, layout ``7db669d``; its signal pins were
       placed from its netlist, and 205 of 237 stand elsewhere than in
       releases 1.3 to 1.5 and 2.0
   * - RTL 2, release 2.0
     - 0x5A5F0002
     - 0x15AF0001
     - as ECO 1
     - 115 MHz
     - release 2.0: ``7b8e256``, layout ``372fcc9``, which release 2.1 also
       rebuilds
   * - RTL 2, release 2.0
     - 0x5A5F0002
     - 0x15AF0001
     - as ECO 1
     - 125 MHz
     - release 2.0: ``7b8e256``, layout ``372fcc9``, which release 2.1 also
       rebuilds
   * - RTL 2 in the 3:1 outline, release 2.1
     - 0x5A5F0002
     - 0x15AF0001
     - as ECO 1
     - 115 MHz
     - release 2.1: ``9835b7f``, layout ``22da428``
   * - RTL 3, release 2.2
     - 0x5A5F0002
     - 0x15AF0001
     - as ECO 1
     - 115 MHz
     - release 2.2: (release 2.2's last commit, given in
       ``runs/release-2.2.rst``), layout ``6dff0e0``
   * - RTL 3, release 2.2
     - 0x5A5F0002
     - 0x15AF0001
     - as ECO 1
     - 125 MHz
     - release 2.2, layout ``6dff0e0``
   * - RTL 3 in the 3:1 outline, release 2.2
     - 0x5A5F0002
     - 0x15AF0001
     - as ECO 1
     - 115 MHz
     - release 2.2, layout ``6dff0e0``

The interface specification gives ``DROP_COUNT`` in full. Every part reads
``IDCODE`` 0x15AF0001, so the TAP tells no part from another, and ``ID`` tells
RTL 1 from the rest. An ECO 1 part and an RTL 2 part at 115 MHz read the same
``ID`` and ``IDCODE`` and behave alike at their ports and registers, so the
chip's own identification must tell them apart. They are
different layouts, with their own timing views. The ECO 1 part's views are in
``views/eco1`` of releases 1.5 and 1.6. The 3:1 part is the same RTL as the
4:1 part at 115 MHz, so ``ID`` and ``IDCODE`` cannot tell these two apart
either. RTL 3 reads the same ``ID`` as RTL 2, so only the release tells an
RTL 3 part from an RTL 2 part. The two differ in power, in their timing views
and in two cases at the ports. An RTL 1 or RTL 2 part (ECO 1 included) keeps
``echo_tready`` high for one cycle after isolation, the switched reset or the
``MBIST`` instruction takes effect. A beat taken in that cycle belongs to the
ping that the request cuts, so a header offered then loses its whole ping.
Such a part's ``MBIST`` register can read 0x001 after a failing test when the
capture comes within two ``tck`` periods of a fall of ``rst_n``. The release
2.2 layouts of commits 1fe714a and 87574db, whose TAP passed each fail bit
through a synchronizer of its own, can still read 0x001 when ``rst_n`` falls
within the setup window of those synchronizers. An RTL 3 part built now does
neither (``doc/interface.rst``), because its TAP takes the fail bits as a set
qualified by the synchronized done.

Spare cells
-----------

The spares are 42 clusters, 936 cells with their tie cells, about 1.5% of the
cell area, placed in both domains (the specification, section Spare cells).
They draw only leakage, and the spare flops are held in reset with their clock
low. ECO 1 took 43 of the west region's spares on the masks of release 1.5. An
RTL 2 part has that change in its RTL and every spare unused, and the spares
stay so that its masks can take a metal fix too. Such a fix needs its own
layout script in the block's flow, which finds the spares by their names
(``spare_<area>_<cluster>_<cell>_<n>``), starts from the released layout and
signs off the changed block. The chip's own tools must not take the spares for
unused logic and remove them, and a chip-level fill or ECO must keep them in
place.

For test, a spare is logic that no pattern reaches. Its inputs are tied and
its outputs unconnected, so the chip's test generation sees it as untestable
and must not count it in the coverage. The spare flops are on no scan chain.
A spare taken into use by an ECO becomes testable through the logic that it
joins, but a spare flop used as a new register would stay off the chains.

The 125 MHz grade
-----------------

The block also comes as a 125 MHz grade, ``sas_former_125mhz``: the same RTL,
ports, outline, pins, macros, regions, supply taps, spares and test
protocol, laid out for ``clk`` at 8.0 ns. Its views are written by ``make views
LEVEL=sas_former_125mhz`` into ``build/sas_former_125mhz/views``, and its LEF
and Liberty models are committed in ``views/125mhz``. The LEF has the same
pins and outline as the 115 MHz part's, and the same pins as releases 1.3 to
1.5, so either grade fits the same place in the chip. Of the constraints and
layout settings, only the periods, their uncertainties and bounds, the
repairs' setup target, the leaf trees' sizing for power and the always-on
west region's width (157.92 um against 157.44 um, one site wider) differ by
grade. The layout figures below are those of release 2.2's layouts of both
grades (commit 6dff0e0; the 115 MHz layout is that of commit 4eda8d4), from
their sign-off runs and clock reports (``runs/mend-02.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz part
     - 125 MHz grade
   * - ``clk`` period and setup uncertainty
     - 8.695 ns, 0.261 ns
     - 8.0 ns, 0.240 ns
   * - ``ctl_clk`` and ``cfg_aclk`` period and setup uncertainty
     - 17.39 ns, 0.522 ns
     - 16.0 ns, 0.480 ns
   * - bounds of one core period (the crossings between ``tck`` and ``clk``,
       and ``rst_n`` and ``tap_trst_n`` to their loads)
     - 8.695 ns
     - 8.0 ns
   * - setup target of the layout's repairs
     - 0.53 ns (0.50 ns and a margin)
     - 0.28 ns (0.25 ns and a margin)
   * - port budgets outside the block
     - echo 3.5 ns, image 4.0 ns, AXI4-Lite 8.7 ns
     - the same nanoseconds, so 4.26, 3.76 and 6.82 ns are left inside
   * - mean ``clk`` latency at the registers, slow and fast (clock report)
     - 2.427 and 1.012 ns
     - 2.375 and 0.967 ns
   * - port skew
     - 0.15 ns
     - 0.15 ns
   * - total power in the workload's scatter window, clock network power
     - 59.1 mW, 8.00 mW
     - 63.9 mW, 8.72 mW
   * - static drop, VDD, VDD_SW and VSS
     - 1.317%, 0.252% and 0.198%
     - 1.484%, 0.261% and 0.217%
   * - pings a second, at 2,220 cycles a ping
     - about 51,800
     - about 56,300

The grade's VDD drop, 17.8 mV at the same always-on trunk buffer, leaves the
chip's VDD grid 1.7 mV of the 24 mV budget at 1.25 times, against 4.2 mV for
the 115 MHz part.

The 3:1 outline
---------------

Release 2.1 adds the 115 MHz part in a strip three times as long as it is
tall, ``sas_former_3to1``, for a chip whose slot takes at most 3,515 x
1,172 um. It is the same RTL with the same ports, clocks, supplies,
port budgets, spare rules and test protocol as the 115 MHz part. The outline,
the macro places, the regions, the pins and the tap positions are its own.
Its views are written by ``make views LEVEL=sas_former_3to1`` into
``build/sas_former_3to1/views``, and its LEF and Liberty models are committed
in ``views/3to1``. Note that this LEF and these models name the cell
``sas_former``, as the 4:1 part's do, so the chip must take every view of the
3:1 part from ``views/3to1`` and mix none with the 4:1 views. The figures
below come from release 2.2's layout (commit 4eda8d4), its sign-off run and
its clock report (``runs/mend-02.rst``). The outline, pin and tap tables
come from release 2.1's final DEF (commit 22da428) through
``doc/integration_tables.py``, and release 2.2 keeps that outline, those
pins and those taps.

.. image:: ../runs/outline3_routed.png
   :alt: Routed 3:1 outline, four banks along each long edge and the two ping buffers facing each other in the channel
   :width: 100%

.. list-table:: Outline of the 3:1 part
   :header-rows: 1

   * - lower left (um)
     - upper right (um)
     - width (um)
     - height (um)
     - area (um2)
   * - 0.00, 0.00
     - 3,504.00, 1,168.02
     - 3,504.00
     - 1,168.02
     - 4,092,742

The core is 3,494.40 x 1,160.46 um at (4.80, 3.78) um, 7,280 sites by 307
rows. Each long edge carries four banks with their pins towards the channel,
and the two ping buffers stand in the channel west of the centre, facing each
other across the ping store.

.. list-table:: SRAM macros of the 3:1 part, north row first
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
   * - ``gen_bank[0..3].u_bank.u_sram.u_macro``
     - x = 4.80, 907.68, 1,811.04 and 2,714.40; y = 972.90
     - R0
   * - ``u_ping_store.gen_ping[0].u_ping.u_macro``
     - 526.56, 660.93
     - R0
   * - ``u_ping_store.gen_ping[1].u_ping.u_macro``
     - 526.56, 370.12
     - MX
   * - ``gen_bank[4..7].u_bank.u_sram.u_macro``
     - x = 4.80, 907.68, 1,811.04 and 2,714.40; y = 3.78
     - MX

.. list-table:: Always-on regions of the 3:1 part
   :header-rows: 1

   * - region
     - lower left (um)
     - upper right (um)
     - width (um)
     - height (um)
   * - ``aon_west``
     - 4.80, 238.14
     - 127.68, 926.10
     - 122.88
     - 687.96
   * - ``aon_corridor``
     - 127.68, 578.34
     - 3,459.36, 585.90
     - 3,331.68
     - 7.56
   * - ``aon_east``
     - 3,459.36, 532.98
     - 3,499.20, 631.26
     - 39.84
     - 98.28

Pins
~~~~

The signal pins stand on the west and east edges, as on the 4:1 part, but at
places of their own. The level's first floorplan placed them from its
netlist and they are frozen in ``flow/pins_3to1.tcl``, so the 3:1 part does
not fit the 4:1 part's place in a chip, nor the 4:1 part the 3:1 part's. The
201 west pins stand across the west region's mouth, with their centres from
y = 238.56 to 925.26 um, and the 36 image pins beside the east region, from
y = 533.40 to 577.50 um. Every pin is a Metal3 rectangle 0.20 um along its
edge and 0.72 um deep. The LEF in ``views/3to1`` gives each pin's place.

Supply taps and drop
~~~~~~~~~~~~~~~~~~~~

The taps keep the pattern and sizes of the 4:1 part, with the VSS and VDD_SW
taps at sixths of the core width. The VDD straps from the two west taps cross
``u_bank[0]`` and ``u_bank[4]`` without vias, and nothing is drawn on
TopMetal2.

.. list-table:: Supply taps of the 3:1 part, west to east, on the north and south edges
   :header-rows: 1

   * - rail
     - layer
     - centre x (um)
     - width (um)
     - depth from the edge (um)
   * - ``VDD``
     - TopMetal1
     - 35.52, 96.96
     - 10.00
     - 10.00
   * - ``VSS``
     - TopMetal1
     - 587.20, 1,752.00, 2,916.80
     - 30.00
     - 10.00
   * - ``VDD_SW``
     - TopMetal1
     - 1,169.60, 2,334.40
     - 30.00
     - 10.00

Sign-off measured the drop in the same window as for the 4:1 part, at
58.7 mW. The worst VDD point is again the always-on trunk's buffer on the
corridor, which now stands about 1.65 mm from the VDD taps, and VDD leaves
the chip's grid 7.7 mV of the 24 mV budget at 1.25 times, against 4.2 mV for
the 4:1 part.

.. list-table::
   :header-rows: 1

   * - rail
     - block drop at full-rate gridding (sign-off)
     - left to the chip's grid at 1.25 times
   * - VDD
     - 13.0 mV (1.086%)
     - 7.7 mV
   * - VDD_SW
     - 2.76 mV (0.230%)
     - 20.6 mV
   * - VSS
     - 2.97 mV (0.247%)
     - 20.3 mV

Timing and power
~~~~~~~~~~~~~~~~

The 3:1 part has the 115 MHz part's constraints, periods, uncertainties and
port budgets. Its clock reaches the registers about 0.02 ns earlier than the
4:1 part's at slow, with its leaf buffers from level 2 up sized for power, and
a chip that balances its clock to the block's latency must take the figures
of this part's Liberty models.

.. list-table::
   :header-rows: 1

   * - figure
     - 3:1 part
     - 4:1 part at 115 MHz
   * - setup slack in func and mbist, slow
     - +0.663 ns
     - +0.632 ns
   * - hold slack, fast and slow
     - +0.017 ns and +0.077 ns
     - +0.017 ns and +0.117 ns
   * - mean ``clk`` latency at the registers, slow and fast (clock report)
     - 2.405 and 0.970 ns
     - 2.427 and 1.012 ns
   * - total power in the workload's scatter window, clock network power
     - 58.7 mW, 7.77 mW
     - 59.1 mW, 8.00 mW
   * - scan chains
     - 24, longest 260, 5,780 flops
     - 24, longest 260, 5,780 flops
   * - spares
     - 42 clusters, 936 cells, about 1.5% of the cell area
     - 42 clusters, 936 cells, about 1.5%
   * - pings a second, at 2,220 cycles a ping
     - about 51,800
     - about 51,800

Not checked at block level
--------------------------

.. list-table::
   :header-rows: 1

   * - what was not checked
     - what stands in, or what the chip must do
   * - The TAP's registers are on no scan chain.
     - They can be tested through the TAP itself (``IDCODE``, ``BYPASS``, the
       memory test). The chip's test must keep ``tap_trst_n`` low during scan.
   * - No test patterns or fault coverage were made, and capture is not
       timed or simulated at 115 MHz.
     - Patterns and coverage come from the chip's test generation. The block
       has no on-chip clock controller, so at-speed patterns are not
       supported.
   * - ``test_mode`` is a constant in each mode, so its changes are not
       timed.
     - Change it with ``clk`` stopped, as in the test protocol.
   * - The capture simulation runs without timing, and its expected response
       comes from the synthesized netlist, so a fault that both netlists
       share cannot show there.
     - Static timing of capture covers the delays, and the equivalence of
       the final netlist with the RTL covers the logic.
   * - The kit's extra DRC rules were left out, as at a release.
     - Sign-off runs the main rules. A chip-level run with the extra rules
       covers the block.
   * - TM2.bR cannot be checked in the block, which has no TopMetal2.
     - The chip's DRC.
   * - The netlist simulations run without timing and with functional SRAM
       models: the kit's in the project's own simulations, and the project's
       (``tb/models``) in the sign-off testbench.
     - Static timing of each mode covers the delays. The macros' behaviour
       and timing rest on the kit's models and Liberty, and on running the
       memory test on each part.
   * - VDD_SW off is simulated as unknown values on all switched cells and
       macros. Inrush, the rail's ramp, leakage into the unpowered rail and
       current through antenna diodes were not analyzed.
     - The power board's ramp and a chip-level electrical check of the
       domain boundary.
   * - No check reads the UPF. The clamps are in the RTL, and the layout
       takes only the members of ``PD_AON`` from it.
     - A power-aware check at the top, with the clamps taken as existing
       isolation.
   * - The drop is static. Current density and dynamic drop were not judged.
     - The chip's grid analysis, with the block's currents.
   * - The Liberty views were not compared with flat timing of the layout.
     - Time the block flat at least once, and always for mbist, which has no
       Liberty view.
   * - Three crossings are safe by protocol and are not verified by their
       structure: ``rst_n`` in shift and capture, ``tap_trst_n``, and the isolation state
       into the TAP (the specification, section Clocks, resets and power).
     - The testbench runs named there. The chip must keep the protocol:
       ``rst_n`` steady through the scan test, and ``tap_trst_n`` released
       while ``tap_tck`` is quiet.
