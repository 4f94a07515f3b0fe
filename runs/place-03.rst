Placement with scan chains
==========================

With the 24 chains stitched by location after global placement (5,755 flops,
longest chain 259, none across a domain or a clock), placed timing moved from
+0.160 to -0.037 ns, within the 5% of the period (-0.43 ns) that the trial
netlist allows.

::

    WNS -0.037 ns   TNS -0.3 ns   hold -0.491 ns (ideal clocks)
    startpoint  u_clock_reset.iso_active        (west always-on region)
    endpoint    image_tdata[2]                  (east edge, 4.0 ns outside)

The worst path is the isolation enable, which leaves the west region and
crosses the whole strip to the east clamps, and then has the image port's
4.0 ns budget. At placement it was driven through a chain of resize buffers
ending in a ``sg13g2_buf_1`` on the long wire (2.6 ns). The clock tree stage
repairs it with wire parasitics. If it stays short, the enable gets repeaters
of its own along the always-on corridor, which the floorplan reserves for it.

The placed design holds 50.89% utilization (cells without fill, plus macros,
over the core), the west always-on region 45.3% and the east region 14.4%.
