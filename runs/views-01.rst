Read-back of the hand-off views
===============================

The LEF and the three Liberty models of the routed layout are committed in
``views/`` by ``make views-commit``, and every sign-off run compares them with
those just built (``rebuilt``, 4 of 4 items in the run of ``close-01``). Each
file's first line is the mark that ``flow/views.tcl`` writes, so committed and
built files are equal byte for byte. A second build of the views from the
same layout, at 4 and at 2 threads, gave identical files.

``make views-check`` reads the views back as the chip's flow would. For each
corner, in a session of its own, the router loads the kit's technology and
cell LEF, the block's LEF and that corner's Liberty, links them under the top
in ``tests/cases/views/sas_former_top.v``, compares pins and directions both
ways, and times a path from ``clk`` to an output and one from an input, with
``clk`` at 8.695 ns and the interface's outside budgets as port delays (echo
3.5 ns, image 4.0 ns). KLayout then compares the GDS with the LEF: top cell,
die area, extent, pin shapes and labels. On the layout of ``close-01``::

    Pins: 240 in the LEF, 240 of them in the Liberty with the same direction
    clock to output with an ideal clock: setup slack 2.314 ns
    clock to output with the clock propagated: setup slack 0.305 ns
    Read-back of build/sas_former/views/sas_former_slow.lib: passed
    Top cells of the GDS: sas_former; LEF macro sas_former, FOREIGN sas_former
    Outline: LEF SIZE 4046.88 x 1016.82 um, GDS die area (0,0;4046.88,1016.82)
    Pins: 240 in the LEF with 251 rectangles, 240 names in 251 labels in the GDS
    Read-back of build/sas_former/views/sas_former.gds: passed

.. list-table::
   :header-rows: 1

   * - corner
     - pins
     - clk to ``image_tvalid``, ideal / propagated
     - ``echo_tvalid`` setup, ideal / propagated
   * - slow
     - 240 of 240
     - +2.314 / +0.305 ns
     - +1.505 / +3.240 ns
   * - typical
     - 240 of 240
     - +3.224 / +1.952 ns
     - +2.951 / +4.047 ns
   * - fast
     - 240 of 240
     - +3.731 / +2.871 ns
     - +3.773 / +4.495 ns

The models carry the insertion delay of the block's clock tree (2.0 ns at the
slow corner). A top that drives ``clk`` with an ideal clock sees the block's
registers clocked at time 0; with the clock propagated from the ``clk`` pin,
only 0.305 ns is left on the image outputs at the slow corner. This is why
the integration notes ask the chip to balance its tree to the block's
latency.

Each comparison was seen to fail on a broken copy of a view, each run
exiting 2:

.. list-table::
   :header-rows: 1

   * - broken input
     - failure
   * - LEF pin ``image_tvalid`` renamed
     - ``FAIL LEF pin image_tvalid_x has no Liberty pin``, and the GDS label
       check
   * - LEF ``SIZE`` height 1010.00
     - ``FAIL the die area of the GDS is (0,0;4046.88,1016.82), the LEF
       outline (0,0;4046.88,1010)``
   * - LEF macro renamed
     - ``FAIL the LEF holds no macro sas_former``
   * - LEF ``image_tvalid`` rectangle moved by 1 um
     - ``FAIL LEF pin image_tvalid has no pin shape at ... on Metal3 in the
       GDS``
   * - Liberty ``image_tready`` made an output
     - ``FAIL pin image_tready is input in the LEF and output in the
       Liberty``
   * - Liberty ``image_tvalid`` timing removed
     - ``FAIL clock to output: no timed path``
   * - Liberty clock-to-output delays of ``image_tvalid`` tripled
     - ``FAIL clock to output: setup slack -6.465344 ns within the port
       budget``

Not read back: the SPEF, the netlist, the UPF and the SDC files; the LEF's
obstructions and antenna data; the supply pins beyond their names and
directions. The timing models are of the func mode only, and 30 pins have no
arc (``scan_out``, ``scan_en``, ``test_mode``, and the four unread address
bits). The paths of ``tap_tck``, ``cfg_aclk`` and the AXI4-Lite port were not
timed at the top, and the models were not compared with flat timing.
