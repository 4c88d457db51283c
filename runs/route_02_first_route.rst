route_02_first_route
====================

The clock trees of route_01_clock_tree were routed through global and
detailed routing, fill and GDS in one ``make flow-route``, about two
minutes on 8 threads. Every mode met setup at SS and hold at SS and FF on
the extracted layout::

    func core_clk 28.9 37.8 15.3
    shift core_clk 706.0 37.8 12.5
    jtag fab_clk 505.0 37.8 5.2

Global routing ended with 31 gcell edges over the capacity left after the
platform's 25% reserve on every layer, all with free tracks, mostly on M6 at
the banks' pin edges. The detailed router cleared them and left one
violation, a metal spacing on M4 between ``u_count_log`` and
``u_mask_store`` along their whole height, from x = 98.540 to 98.604 um
(the router's report is kept in ``tools/logs/route_early.log``). The macros stood one site apart, 0.064 um after snapping to the site grid.
Their M4 obstructions are wider than 0.025 um, and the kit's spacing table
asks 0.072 um next to such wide metal. route_03_tracker_spacing moves them
apart.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (no fill, decap or tap)
     - 64,066
   * - utilization
     - 59.8%
   * - SLVT share of cells
     - 5.4%
   * - router violations
     - 1
   * - antenna violations
     - 0 (the kit's LEF has no antenna rules)

Not checked: sign-off's own timing and drop on this layout.
