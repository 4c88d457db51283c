Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - place_01_four_lanes
     - detailed placement
     - -6.6
     - -6.6
     - not run
     - 0.095
     - not run
     - 15,614
   * - place_02_strip_width
     - detailed placement
     - +0.9
     - 0
     - not run
     - 0.099
     - not run
     - 15,536
   * - place_03_flow_stops
     - floorplan, failed on purpose
     -
     -
     -
     -
     -
     -
   * - place_04_supply_mesh
     - detailed placement
     - +15.5
     - 0
     - not run
     - 0.098
     - not run
     - 15,602
   * - place_05_two_lanes
     - detailed placement
     - +12.0
     - 0
     - not run
     - 0.099
     - not run
     - 12,873
   * - place_06_full_netlist
     - detailed placement
     - -27.4
     - -155.3
     - not run
     - 0.096
     - not run
     - 18,299
   * - place_07_full_two_lanes
     - detailed placement
     - -15.2
     - -15.2
     - not run
     - 0.099
     - not run
     - 15,580

WNS and TNS are setup on ``core_clk`` in ``func`` at the slow corner after
detailed placement, with ideal clocks and estimated wires. Area counts cells,
taps and macros.
