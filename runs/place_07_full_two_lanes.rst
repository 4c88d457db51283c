place_07_full_two_lanes
=======================

The whole RTL of place_06_full_netlist, synthesized with ``NUM_LANES`` = 2,
to give the lane count its layout figures.

.. list-table::
   :header-rows: 1

   * - figure
     - two lanes
     - four lanes
   * - cells after synthesis
     - 56,909
     - 74,468
   * - distance from the planned 49,000 cells
     - 7,909
     - 25,468
   * - core (um)
     - 192.8 x 137.7
     - 208.4 x 148.8
   * - SLVT after placement
     - 5.0%
     - 7.8%
   * - WNS on ``core_clk`` after placement (ps)
     - -15.2
     - -27.4

The flow found two lanes and placed each lane's four banks across both
slots of its row. The one failing endpoint is a square in the load unit::

    worst slack max -15.18
    u_load                1  worst    -15.2 ps  u_load.square[2][30]$_DFF_P_/D

Two lanes come nearest the plan's cell count and place with margin to the
stage's target of -62 ps.

Not checked: anything after placement.
