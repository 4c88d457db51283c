route_05_stitched
=================

The chains are now stitched in the global placement hook, and the stitched
placement was taken through the clock trees and routing. The stitch adds
the scan hops, whose SI pins only shift times. The hold pass after the tree
had repaired them on placement estimates, but the repair after global
routing works in func, and on the extracted layout shift missed hold at
the fast corner::

    shift core_clk 685.3 1.9 -6.6
    shift fab_clk 792.9 17.2 -3.2

The hold passes in shift and bist now run a second time on the global
routes, with the nets they change routed again, before detailed routing.
They added 309 hold buffers in shift and 23 in bist, and every mode met
hold again.

The block was then built from an empty work folder (``make flow-place
flow-route``), once in a separate folder and once in ``build/flow/work``,
and both builds gave the same cell count, area and timing. This layout is
the one in ``build/flow/final``::

    func core_clk 56.3 37.5 13.9
    shift core_clk 727.7 33.7 8.2
    capture core_clk 17.4 37.5 13.9
    jtag fab_clk 555.8 49.2 15.9

The worst setup is a capture path from ``u_load.data_q[11]`` to
``u_sampler.smp_data[11]`` through a bank's test bypass, which test_mode
opens only in shift and capture. ``scripts/check_chains.py`` passes on the
routed DEF::

    lengths 628 to 632 scan flops, 10054 in all, 12 lockup latches, longest hop 27.9 um (chain 0, to u_solver.fma_c\[11\]$_DFF_P_)
    chain check: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - route_04, no chains
     - stitched, one hold pass
     - stitched, two hold passes
   * - worst setup at SS over all modes (ps)
     - +12.3
     - +29.1
     - +17.4
   * - worst hold at FF over all modes (ps)
     - +9.8
     - -6.6
     - +8.2
   * - cells (no fill, decap or tap)
     - 63,780
     -
     - 66,965
   * - hold buffers
     - 1,785
     -
     - 4,776
   * - utilization
     - 59.7%
     -
     - 60.9%
   * - SLVT share of cells
     - 5.9%
     -
     - 6.9%
   * - global route edges over capacity
     - 3
     - 1
     - 4
   * - router violations
     - 0
     - 0
     - 0

The edges over capacity are one track each, all with free tracks, at the
pin edge of the scratch macro. Antenna checks found nothing, as expected,
because the kit's technology LEF has no antenna rules.

.. list-table:: Stage times on 8 threads, from an empty work folder
   :header-rows: 1

   * - stage
     - time (s)
   * - floorplan, placement, floorplan check, placed netlist
     - 77
   * - clock trees, repair, hold passes, DEF
     - 61
   * - global routing, repair, hold passes, DEF
     - 43
   * - detailed routing
     - 11
   * - fill cells
     - 3
   * - final report (extraction, drop, netlist, DEF)
     - 4
   * - GDS merge
     - 16

Not checked: sign-off's own timing, clock and electrical checks on this
layout, which need a longer sign-off run.
