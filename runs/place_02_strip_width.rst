place_02_strip_width
====================

The plan gives the bus strips about 10 um. This run placed the four-lane
netlist of place_01_four_lanes with a 10.8 um strip.

Rows narrower than about 14 um get no tap, and the flow removes them, so a
strip of 10.8 um less its 1.08 um halo left no rows beside the banks. No cell
could stand between the west edge and the west banks::

    rows that start at the core's west edge between y = 20 and 50 um:
      strip 10.8 um:   0
      strip 16.2 um: 111

The bus flops then stood in the lane slots and the bands, up to 168 um from
their edge. The strip is now 16.2 um, which leaves a row piece of 15.12 um
beside each bank. The lane slots lose 5.4 um each to it.

.. list-table::
   :header-rows: 1

   * - figure
     - 10.8 um strip
     - 16.2 um strip, with regions
   * - rows in the strip beside the banks
     - 0
     - 111
   * - ``u_fwb_west`` flops, farthest from the west edge (um)
     - 167.8
     - 15.9
   * - lane slot (um)
     - 33.2
     - 27.8

Not checked: timing of the bus paths after the clock tree.
