place_11_all_modes
==================

The placed two-lane database of place_10_two_lanes (commit ``ef5ee13``,
without the scan stitch) was loaded once for each mode with that mode's
constraints, and setup and hold were reported per clock with the placement
parasitic estimate and ideal clocks (``make flow-modes``, report
``3_modes_MODE.rpt``).

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk`` setup, SS (ps)
     - ``fab_clk`` setup, SS (ps)
     - ``tck`` setup, SS (ps)
     - worst hold, FF (ps)
   * - func
     - +26.3
     - +684.7
     - +1,067.9
     - +4.6
   * - shift
     - +705.3
     - +685.9
     - +1,008.3
     - -0.1
   * - capture
     - +26.3
     - +685.9
     - +1,008.3
     - +4.6
   * - bist
     - +26.3
     - +684.7
     - +1,008.3
     - +4.6
   * - jtag
     - +26.3
     - +684.7
     - +1,008.3
     - +4.6

Setup meets the stage's target (no worse than -62 ps on ``core_clk``) in
every mode. The worst ``core_clk`` path is the same in the four modes at
1.25 ns, because the collar selects timed in ``bist`` and the bypass
multiplexers timed in ``capture`` have more slack than the lane and load
products. Hold is not meaningful before the clock tree and the hold repair,
and the -0.1 ps in shift is with ideal clocks.

Not checked here: anything with a clock tree, routing or extracted
parasitics, and the scan chains, which the flow does not stitch yet.
