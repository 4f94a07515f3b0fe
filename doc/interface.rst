SAS image former: interface
===========================

This is what ``sas_former`` shows at its ports and registers, as built from
RTL 2 (release 2.0). The arithmetic behind the image is in the specification
(``doc/specification.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - asynchronous
     - block reset, active low
   * - ``echo_tdata[31:0]``, ``echo_tvalid``, ``echo_tlast``
     - in
     - ``clk``
     - echo stream (AXI4-Stream)
   * - ``echo_tready``
     - out
     - ``clk``
     - echo stream ready
   * - ``cfg_aclk``
     - out
     -
     - control clock, ``clk`` divided by 2, for the AXI4-Lite master
   * - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - in/out
     - ``cfg_aclk``
     - AXI4-Lite slave, 12-bit addresses, 32-bit data, no ``prot`` signals
   * - ``cfg_irq``
     - out
     - ``cfg_aclk``
     - interrupt, active high, level
   * - ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_trst_n``
     - in
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``tap_tdo``, ``tap_tdo_en``
     - out
     - ``tck``
     - test data out and its enable, launched on the rising edge of ``tck``
   * - ``test_mode``
     - in
     - static
     - scan test mode, 0 in functional use
   * - ``scan_en``
     - in
     - ``clk`` in capture, static otherwise
     - scan shift (1) or capture (0), 0 in functional use
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in/out
     - ``clk``
     - scan chains; ``scan_out`` is 0 while ``test_mode`` is low
   * - ``image_tdata[31:0]``, ``image_tvalid``, ``image_tlast``, ``image_tuser``
     - out
     - ``clk``
     - image stream (AXI4-Stream)
   * - ``image_tready``
     - in
     - ``clk``
     - image stream ready

Echo stream
-----------

A ping is 257 beats: a header, then 256 samples. The header carries ``cos``
of the look angle in ``echo_tdata[15:0]`` and ``sin`` in ``[31:16]``, both
signed Q1.15. A sample carries I in ``[15:0]`` and Q in ``[31:16]``, both
signed 16-bit. ``echo_tlast`` marks the last sample. A beat is taken when
``echo_tvalid`` and ``echo_tready`` are both high.

The beat after every ``echo_tlast``, and the first beat after ``rst_n``, is a
header. A ping whose ``echo_tlast`` is not on its 257th beat is discarded, and
is counted in ``DROP_COUNT``. Beats after the 257th up to ``echo_tlast`` are
taken and dropped. A ping interrupted by the switched reset or by isolation
is dropped in the same way up to its ``echo_tlast``, once the switched domain
is released, and counts once in ``DROP_COUNT``. Complete pings that were
buffered when a switched reset came are lost without being counted.

``echo_tready`` is low while ``rst_n`` is asserted, while the switched domain
is isolated, in reset or held and for one cycle after its release, while
``CTRL.ENABLE`` is 0 at a header, while no ping buffer is free at a header,
and in the cycle after the ``echo_tlast`` of a dropped ping. In the middle of a
ping it is otherwise high, whatever ``echo_tvalid``. Once a header is taken the
ping's other beats are taken as they come, so the source only waits at
headers.

Image stream
------------

The image of a frame is 4,096 beats, one pixel a beat, in rows ``y = 0`` to
63 and, within a row, ``x = 0`` to 63. ``image_tdata[15:0]`` is I and
``[31:16]`` is Q, both signed 16-bit. ``image_tuser`` is high on the first
pixel of a frame and ``image_tlast`` on the last. ``image_tvalid`` never falls
before its beat is taken, the switched reset and isolation included (see power
control). Only ``rst_n`` withdraws a beat.

Registers
---------

Registers are 32 bits wide at word addresses. Address bits 1:0 are ignored.
``cfg_wstrb`` selects the bytes written. A read of an unmapped address returns
0, and a write to it is ignored, both with ``SLVERR`` (``2'b10``). Other
accesses return ``OKAY``. Unused bits read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5A5F0002
     - block identifier, naming the programming model
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 ``ENABLE``: headers are taken
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000015
     - bit 0 ``ISO_ACTIVE``, bit 1 ``ISO_PENDING``, bit 2 ``RST_ACTIVE``,
       bit 3 ``RST_PENDING``, bit 4 ``HOLD_ACTIVE``, bit 5 ``MBIST_ACTIVE``,
       bit 8 ``FRAME_OPEN``, bit 9 ``CLOSING``, bit 10 ``OUTPUT_ACTIVE``,
       bit 11 ``CLEAR_BUSY``
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0x0
     - bit 0 ``FRAME_DONE`` (last image beat taken), bit 1 ``PING_DROPPED``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0x0
     - enables of the ``IRQ_STATUS`` bits
   * - 0x014
     - ``PWR_CTRL``
     - RW
     - 0x7
     - bit 0 ``ISO`` (isolation request), bit 1 ``SW_RST`` (switched reset
       request), bit 2 ``HOLD`` (input hold and clock stop request)
   * - 0x020
     - ``GRID_SCALE``
     - RW
     - 0x1000
     - bits 15:0, unsigned Q4.12
   * - 0x024
     - ``ORIGIN_X``
     - RW
     - 0x0
     - signed Q16.16
   * - 0x028
     - ``ORIGIN_Y``
     - RW
     - 0x0
     - signed Q16.16
   * - 0x02C
     - ``BIN_RANGE``
     - RW
     - 0xFF00
     - bits 7:0 ``BIN_FIRST``, bits 15:8 ``BIN_LAST``
   * - 0x030
     - ``FRAME_LEN``
     - RW
     - 0x3
     - bits 7:0, pings per frame minus 1
   * - 0x034
     - ``OUT_SHIFT``
     - RW
     - 0x0
     - bits 3:0
   * - 0x038
     - ``FRAME_COUNT``
     - RO
     - 0x0
     - bits 15:0, images sent since ``rst_n``, wrapping
   * - 0x03C
     - ``DROP_COUNT``
     - RO, write clears
     - 0x0
     - bits 15:0, pings discarded since ``rst_n`` or the last write, wrapping

``FRAME_OPEN`` is set from a frame's first scatter until its last scatter
ends, ``CLOSING`` while the last writes drain and the image transform runs,
``OUTPUT_ACTIVE`` from the start of the output pass until a few cycles after
its last beat is taken, and ``CLEAR_BUSY`` while the switched reset is active
and during each grid clear. A clear starts once the last pixel is read, so it
can overlap ``OUTPUT_ACTIVE``. These four bits read 0 while isolation is
active. ``MBIST_ACTIVE`` is set while the ``MBIST`` instruction holds the
switched logic in reset. While that reset waits for a leaving image,
``RST_PENDING`` is set instead.

``cfg_irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``, registered. ``DROP_COUNT``,
``FRAME_COUNT`` and ``IRQ_STATUS`` count an event at most 8 ``clk`` cycles
after the edge that takes the beat ending it (the ``echo_tlast`` of a dropped
ping, or the last beat of an image). A status bit that is set by an event and
cleared by a write in the same cycle stays set. The frame configuration
registers (0x020 to 0x034) read back what was written at once, and the
datapath takes them when the next frame opens.

Software that must see every drop reads ``DROP_COUNT`` without writing it and
takes the difference from its last read, modulo 65,536. A write clears the
count, and a drop counted between a read and that write is lost. The clear
does not depend on the write's data or strobes (``cfg_wstrb`` of 0 included),
and the write returns ``OKAY``. A drop counted in the cycle of the write is
added after the clear, so the count is 1 after the write, as an event wins
over a clear in ``IRQ_STATUS``. A write to any other address leaves the count
alone.

Note that parts of the first RTL (RTL 1) read ``ID`` as 0x5A5F0001, and their
``DROP_COUNT`` ignores writes, which return ``OKAY``. ECO 1 parts behave as
RTL 2. Every part reads ``IDCODE`` 0x15AF0001, because the TAP has never
changed, so neither ``ID`` nor ``IDCODE`` tells an ECO 1 part from an RTL 2
part. The chip's own identification must tell them apart. The integration
notes list every part that has been built, with the commits that build it.

A write address and its data may arrive in either order and are held until
both are there. A write takes effect at the clock edge that ends the cycle in
which it is done, which is the cycle after both its address and its data are
held. The slave takes one write and one read at a time. When a read and a
write to the same register are taken in the same cycle, the read returns the
value from before the write.

Power control
-------------

``PWR_CTRL`` holds three requests. Their states are shown in ``STATUS``.

* The switched reset is active while ``SW_RST`` or ``HOLD`` is set, or while
  the TAP holds the MBIST instruction. It is asserted only once no output pass
  runs and the image port holds no beat, and ``RST_PENDING`` is set while it
  waits. It is released at once when its requests are cleared, after which the
  grid is cleared (512 cycles, ``CLEAR_BUSY``).
* Isolation is active while ``ISO`` is set, or while the inputs are held,
  unless the TAP holds the MBIST instruction. It is asserted only once no
  output pass runs and the image port holds no beat (``ISO_PENDING`` while it
  waits) and released at once.
* While isolation is active the image port shows no beat and takes none. An
  image that becomes ready meanwhile waits for the release, or is lost to a
  switched reset.
* The inputs are held, and the switched clock stopped, while ``HOLD`` is set
  and the switched reset is active, unless the TAP holds the MBIST instruction.

After ``rst_n`` all three are set, so the switched domain is held, in reset and
isolated. The switched domain is brought up and down in this order:

.. list-table::
   :header-rows: 1

   * - step
     - power-up
     - power-down
   * - 1
     - ``VDD_SW`` on and settled
     - write ``PWR_CTRL.ISO`` = 1, wait for ``ISO_ACTIVE``
   * - 2
     - write ``PWR_CTRL`` = 0x3 (release the hold)
     - write ``PWR_CTRL`` = 0x3, wait for ``RST_ACTIVE``
   * - 3
     - write ``PWR_CTRL`` = 0x1 (release the reset)
     - write ``PWR_CTRL`` = 0x7 (hold)
   * - 4
     - write ``PWR_CTRL`` = 0x0 (release isolation)
     - ``VDD_SW`` off

The grid clear that follows the release of the reset cannot be seen while
isolation is still active, because ``CLEAR_BUSY`` comes through a clamp. Pings
may be sent at once. Scatter waits for the clear inside the block.

While ``VDD_SW`` is off no block output and no always-on register is unknown.
A frame cut by the switched reset is lost, and the pings that were buffered
with it. An image that has started is always finished first.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 4 ``clk`` cycles, with ``clk`` running
     - everything except the TAP; registers take their reset values,
       ``PWR_CTRL`` = 0x7, the counters restart; a running memory test, whose
       done and fail then read 0
   * - ``tap_trst_n``
     - 1 ``tck`` cycle and 4 ``clk`` cycles
     - the TAP (Test-Logic-Reset, ``IDCODE`` selected) and its synchronizers on
       both sides; a running memory test stops, as when the ``MBIST``
       instruction is left
   * - switched reset
     - ``SW_RST`` set for 4 ``clk`` cycles (two register writes always are)
     - the switched domain: buffered pings, the open frame, the image
       pipeline, the memory test; the grid is cleared after release

Every reset asserts at once and is released on the clock of each register
that it clears, through a two-flop synchronizer. The TAP's own ``tck``
registers are the exception: as in IEEE 1149.1 they are released directly by
``tap_trst_n``, which must rise while ``tap_tck`` is low and quiet. While a reset is asserted,
and until it is released, the port behind it takes no transfer: ``rst_n``
holds ``echo_tready``, ``cfg_awready``, ``cfg_wready`` and ``cfg_arready``
low and ``image_tvalid``, ``cfg_bvalid`` and ``cfg_rvalid`` low. The switched
reset holds ``echo_tready`` low. An access in the first cycle after a reset
ends is served normally.

Test access port
----------------

The TAP has a 4-bit instruction register. Capture-IR loads ``0001``.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - ``0001``
     - 32 bits, 0x15AF0001 (version 1, part 0x5AF0, manufacturer field 0 until
       the chip assigns one); selected by Test-Logic-Reset
   * - ``MBIST``
     - ``1000``
     - 12 bits; capture: bit 0 done, bit 1 fail, bits 9:2 fail of
       ``u_bank[0]`` to ``u_bank[7]``, bits 11:10 fail of ``u_ping[0]`` and
       ``u_ping[1]``; update with bit 0 = 1 starts a test
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit, captures 0

``tap_tdo_en`` is high in Shift-IR and Shift-DR. ``tap_tdo`` and
``tap_tdo_en`` change after the rising edge of ``tap_tck``, half a period
later than IEEE 1149.1 asks. A board that samples on the rising edge sees the
same bits.

While ``MBIST`` is the current instruction the switched functional logic is in
reset, the echo port is closed, isolation and the input hold are released, and
the memory test logic is released. ``VDD_SW`` must be on. A test is started by
an update with bit 0 set and ends within 5,300 ``clk`` cycles of the
Update-DR that starts it. Done and fail stay until the next start, until the
instruction is left, or until ``rst_n``. When the instruction is left, the
switched reset follows ``PWR_CTRL`` again and the grid is cleared after its
release.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a frame configuration register written while a frame runs
     - the register reads back the new value; the running frame keeps its copy
       and the next frame uses the new value
   * - ``ISO`` or ``SW_RST`` set while an image is leaving
     - pending (``ISO_PENDING``, ``RST_PENDING``) until the image's last beat is
       taken, then active
   * - ``ISO`` or ``SW_RST`` set mid-ping at the echo port
     - active at once; the ping is dropped up to its ``echo_tlast`` once the
       domain is released
   * - an echo beat offered in the cycle in which ``ISO``, ``SW_RST`` or
       ``MBIST`` takes effect
     - not taken, as ``echo_tready`` is low from that cycle. A header waits
       for the release and its ping is used. Any other beat waits too, and
       its ping is dropped up to its ``echo_tlast``.
   * - ``MBIST`` loaded while a frame runs
     - as ``SW_RST``: waits for a leaving image, then the frame and the buffered
       pings are lost
   * - two taps of neighbouring bins on one grid word, in flight together
     - both are added, by forwarding; the result does not depend on the order
   * - ``IRQ_STATUS`` bit set by an event and cleared by a write in one cycle
     - stays set
   * - ``DROP_COUNT`` written in the cycle in which a dropped ping is counted
     - the count is 1 after the write
   * - read and write of one register taken in one cycle
     - the read returns the old value
   * - ``rst_n`` while an image is leaving
     - the image is cut; ``image_tvalid`` falls with the reset
