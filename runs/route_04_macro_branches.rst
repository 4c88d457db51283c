route_04_macro_branches
=======================

On the routed layout of route_03_tracker_spacing, ``scripts/clock_report.tcl``
found some macros clocked well ahead of the registers::

    u_bank_4.u_ram/clk           138.8   73.6
    u_scratch.u_ram/wclk         154.9   93.2

with the register mean at 252 ps. The macro buffers stand beside their
branch's driver in the middle of the die and drive up to 60 um of wire to
the macro. Placement estimates of these wires came out up to 80 ps slower
than their routed delay (233 ps estimated for ``u_scratch``), and the three
rounds of branch choice had swung between branches rather than settled,
leaving the estimates themselves between 160 and 285 ps. The script now keeps the best of
five branches for each macro, and counts 1 ps for every 2 um of distance
instead of every 10 um, which favours short wires, whose estimates hold.

.. list-table::
   :header-rows: 1

   * - figure (routed, slow corner)
     - three rounds
     - best of five, 1 ps per 10 um
     - best of five, 1 ps per 2 um
   * - macro clock latency (ps)
     - 138.8 to 255.2
     - 156.7 to 255.6
     - 216.4 to 248.7
   * - register mean of ``core_clk`` (ps)
     - 251.9
     - 253.2
     - 250.8
   * - func setup at SS (ps)
     - +31.6
     - +45.9
     - +29.3
   * - worst setup of any mode at SS (ps)
     - +31.6
     - +45.9
     - +12.3 (capture)

The last column is the layout now in ``build/flow/final``. Every mode meets
setup at SS and hold at SS and FF::

    func core_clk 29.3 36.4 14.7
    shift core_clk 647.9 25.4 9.8
    capture core_clk 12.3 36.4 14.7
    bist core_clk 29.3 36.4 15.0
    jtag fab_clk 580.8 43.9 11.3

Global routing left 3 M6 edges one track over the reserved capacity, all
at the scratch macro's pin edge and all with free tracks, and the detailed
router ended with no violation.

Not checked: sign-off's own timing on this layout. The drop is in
route_06_bump_drop.
