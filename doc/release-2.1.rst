sas_former release 2.1
======================

Release 2.1 adds a third level, ``sas_former_3to1``, which is the 115 MHz
part of RTL 2 in a strip three times as long as it is tall, for a second chip
whose slot takes at most 3,515 x 1,172 um. Its die is 3,504.00 x 1,168.02 um.
Function, clocks, modes, supplies, test and port budgets are the 115 MHz
part's, and only the outline and what follows from it change. The level's
layout commit is 22da428. The 115 MHz part (``sas_former``) and the 125 MHz
grade (``sas_former_125mhz``) keep the layouts of release 2.0 (commit
372fcc9) unchanged, with the same digests in ``views/layout_digests.txt``.

Release 2.0 stays at commit 7b8e256, whose build gives both 4:1 layouts with
the locked files of release 2.0 beside it.

What changed
------------

* The level ``sas_former_3to1`` is built by ``make LEVEL=sas_former_3to1`` in
  ``build/sas_former_3to1``, and signed off by
  ``signoff/sas_former_3to1.toml`` against
  ``signoff/sas_former_3to1.limits.toml``. Those limits are the base's, with
  the slot as goals on ``die_width_um``, ``die_height_um`` and
  ``die_area_um2``. The level's settings stand at the end of
  ``flow/settings.tcl``.
* Outline. The core is 7,280 sites by 307 rows (3,494.40 x 1,160.46 um),
  sized for 51.6% from the base's routed cells and macros. The first routed
  layout measured 51.27%, so the outline stands.
* Macro rows and ping buffers. Each long edge carries four banks, and the
  ping buffers stand in the channel (``ping_arrangement``), facing each other
  175 um from the bank rows' pin edges (``ping_clearance``) and centred on the
  H-tree's west node (``ping_centre``). The floorplan stops where a ping
  stands nearer a bank row than the clearance, and moves the corridor north
  of the pings' halos where a pair covers the centre line. Facing was kept
  over back to back after both were placed and compared. The 4:1 levels keep
  their pings in the rows.
* Tiles. ``channel_span`` in ``flow/tiles.tcl`` now looks at the bank macros
  alone, so the tiles, taps and trunks of the 3:1 outline are built between
  the bank rows and not in a band beside a ping. The span of the 4:1 outline
  is the same as before.
* Hub registers. ``flow/hub_registers.tcl`` places the 65 registers that reach
  all eight banks at the centre of the pins they drive through global
  placement, for the 3:1 level only (``hub_at_centre``). ``make
  place-groups`` reports setup slack by group, bank bus lengths and, with
  ``GROUPS_ROUTE=1``, the overflow of a quick global route, on the placed
  design or on the stage that ``GROUPS_STAGE`` names.
* Pins. The level's first floorplan placed its pins from its netlist, and
  ``flow/pins_3to1.tcl`` freezes them there. ``flow/freeze_pins.py`` reads a
  floorplan DEF too, and the 4:1 floorplan's pins come out of it equal to
  ``flow/pins.tcl``.
* The floorplan check takes its outline, macro-row and ping items from a table
  of levels. For the 3:1 level it holds the slot, the rows of four banks and
  the facing pings in the channel, clear of the bank pin edges, west of the
  centre and off the corridor. For every level it holds each tap inside its
  own tile, the designed clock and ``scan_en`` cells off every macro halo,
  and their branches clear of the pings. Eleven fault cases of the 3:1 level
  are in ``tests/cases/def_faults_3to1``, and with the 17 shared ones all 28
  fail the check as they must. On the 4:1 levels the check only gains
  passing lines.
* CI runs lock and design of the 3:1 level, its flow through placement and
  the tree stage, its early sign-off run, the floorplan check and its 28
  faults. ``make signoff`` signs off all three levels, and
  ``check-floorplan-faults`` takes the cases of the level.
* The 3:1 level's LEF and Liberty views are committed in ``views/3to1``, and
  its final DEF and GDS digests joined ``views/layout_digests.txt``.
* ``signoff/pending`` gives the 3:1 figures in its two rows, 2.289 ns in
  ``clock_latency`` and 9.33 mW in ``clock_power``.
* The integration notes' part table gives 7b8e256 as release 2.0's release
  commit, the last commit of that release, where it gave 9856806.

Sign-off
--------

``signoff run signoff/sas_former_3to1.toml --record`` gave SIGNOFF PASS with
30 checks passed on the layout of commit 22da428 (``THREADS=8``), and the
floorplan check passed on its final DEF. The layout and both ping
arrangements are recorded in ``runs/outline3-01.rst``. The fresh-clone build,
which rebuilds and signs off all three levels with the floorplan check,
netlist runs, chain flush and layout digests on each, and the three release
runs are in ``runs/release-2.1.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - 3:1 outline
     - 115 MHz, 4:1 (release 2.0)
     - target
   * - die
     - 3,504.00 x 1,168.02 um
     - 4,046.88 x 1,016.82 um
     - within 3,515 x 1,172 um and 4,114,950 um2 (3:1)
   * - routed utilization, spares
     - 51.27%, 1.53%
     - 51.33%, 1.50%
     - 51% to 52% (3:1)
   * - setup slack, func and mbist, slow
     - +0.732 ns
     - +0.905 ns
     - at least +0.50 ns
   * - hold slack, fast and slow
     - +0.013 and +0.027 ns
     - +0.019 and +0.048 ns
     - met
   * - sign-off clock skew, spread within a tile, tile means
     - 0.395, 0.337, 0.115 ns
     - 0.251, 0.235, 0.078 ns
     - at most 0.45, 0.35, 0.15 ns
   * - late read class
     - banks 4 and 5
     - bank 7
     - every bank's SRAM clock before its read registers
   * - longest bank bus from a hub register
     - 1,763 um (final DEF)
     - 2,790 um (placement)
     - about 1.8 mm
   * - delay cells of hold repair
     - 377
     - 370
     - at most 453
   * - static drop, VDD, VDD_SW and VSS
     - 1.065%, 0.273%, 0.306%
     - 1.268%, 0.283%, 0.226%
     - within 1.6%
   * - clock power, total power
     - 9.33, 67.91 mW
     - 9.51, 68.37 mW
     - pending 8.06 mW; reported
   * - mean ``clk`` latency (sign-off)
     - 2.289 ns
     - 2.434 ns
     - pending 1.8 ns

Known weaknesses
----------------

* Hold at fast is +0.013 ns at sign-off, inside the ECO stage's 15 ps margin
  on its own extraction.
* The spread within a tile (0.337 ns of 0.35 ns) and the sign-off skew
  (0.395 ns of 0.45 ns) are larger than the 4:1 part's 0.235 and 0.251 ns. The
  widest tile is 1n. There bank 1's SRAM clock comes about 0.3 ns before its
  read registers, which the path skew within a tile shows as 0.319 ns.
* Bank 4's SRAM clock comes only 1 ps before its first read register at fast,
  although bank 4 is in the late read class.
* The longest hub bus, 1,763 um, is 19 um over the bound of its best place,
  and the target of about 1.8 mm is met. Runs from the read registers of one
  bank through the accumulate logic into another bank reach 2,549 um (bank 2
  to bank 4), because the read registers stay at their own SRAM.
* The mean latency of 1.8 ns and the clock power of 8.06 mW stay missed for
  the 3:1 level too, with 2.289 ns and 9.33 mW (``signoff/pending``).
* The trunk and the H-tree's east-west branches routed mostly on Metal3, below
  the Metal4 and Metal5 that the tree stage asks for them (1,626 um of the
  trunk's 1,673 um).
* ``ID`` and ``IDCODE`` cannot tell the 3:1 part from the 4:1 part at 115 MHz,
  because they are the same RTL. The chip's own identification must tell them
  apart. The 3:1 part's LEF and Liberty also name the cell ``sas_former``, as
  the 4:1 part's do.
* The back-to-back arrangement was not carried past placement, and neither
  arrangement's trial placement ran the floorplan check.
