Integration
===========

``arauca_gv`` is handed to chip integration as one hard block in ASAP7,
197.134 um wide and 142.047 um tall, with signal pins on all four edges and
its supply on M9. The camera processor places two instances. Every view is
written from the routed layout by ``make handoff`` into ``build/handoff``,
and the figures in this chapter come from the views of the routed layout of
``route_05_stitched``.

The block is not signed off. The views are taken from the best routed
layout, and the open items are listed in the README.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``arauca_gv.gds``
     - layout with the cells and macros merged in, copied from the flow
   * - ``arauca_gv.lef``
     - abstract: outline, pins, VDD and VSS on M9, obstructions on every
       layer from M1 to M9 over the whole outline
   * - ``arauca_gv_<mode>_<corner>.lib``
     - timing model, one cell ``arauca_gv`` per file, for the five modes at
       the slow and fast corners
   * - ``arauca_gv.v``
     - routed netlist without filler, decap and tap cells
   * - ``arauca_gv.spef``
     - parasitics of the routed layout, copied from the flow
   * - ``arauca_gv_<mode>.sdc``
     - constraints of each mode without the input drivers, as the models
       were written from them
   * - ``arauca_gv_chains.json``
     - scan chain description of the routed layout, in the format that Scan
       gives under Chain description
   * - ``interface.rst``, ``integration.rst``
     - Arauca-GV interface, with the TAP instructions, and this chapter
   * - ``arauca_gv.md5``
     - md5 sum of every file above

Timing models
-------------

Each model is written in a router session of its own that reads the
libraries of one corner only. With both corners loaded, the fast model took
the slow corner's minimum period (1,132 ps instead of 695 ps on
``core_clk``). The kit's extraction rules have a single corner, so one SPEF
serves both.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell libraries
     - SRAM views
   * - ``slow``
     - ASAP7 SS, 0.63 V, 100 C
     - typical, derated by 10%
   * - ``fast``
     - ASAP7 FF, 0.77 V, 0 C
     - typical, derated by 10%

The models are written without the driving cells that the block's own
timing puts on its inputs, because a model counts such a driver into every
arc from its input. They also carry no on-chip variation derate apart from
the SRAMs' 10%, so the top applies its own 5% to the arcs of the block as to
any other cell. The models have pin loads, arcs, setup and hold checks,
clock tree delays and minimum periods, and no power.

Each mode holds some signals still by case analysis, and a model is valid
only while the chip holds them the same way.

.. list-table::
   :header-rows: 1

   * - Mode
     - Held in the model
   * - ``func``
     - ``scan_en`` = 0, ``trst_n`` = 0, ``test_mode`` = 0,
       ``bist_mode`` = 0
   * - ``shift``
     - ``test_mode`` = 1
   * - ``capture``
     - ``scan_en`` = 0, ``test_mode`` = 1, ``bist_mode`` = 0
   * - ``bist``
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``jtag``
     - ``scan_en`` = 0, ``test_mode`` = 0, ``bist_mode`` = 0

Every other signal is free. ``test_mode`` and ``bist_mode`` are internal
(the TAP's SCAN_MODE instruction and the BIST busy register). The periods and uncertainties of
each mode are given in the specification under Clocks and modes.

A model leaves out every exception of the block's SDC that names a ``-to``
or ``-through``, so it is tighter than the block on those paths. At the
boundary the top must give two of them again:

- Outside ``shift``, ``scan_out`` carries no data, and the block has no
  setup check on it. The model still gives its clock-to-output arc.
- ``fab_rst_n`` reaches the core's reset synchronizer with a maximum delay
  of 2,500 ps. The model gives it a setup check against ``core_clk``
  instead.

The slow and fast models of every mode were compared on the clock-to-output
of ``result_valid`` and on the minimum period of ``core_clk`` (the shortest
period at which the block's own paths meet setup), at a clock slew of 20 ps
and a load of 5 fF. The arc is the same in every mode, 434.4
(early) and 456.2 ps (late) at the slow corner and 236.9 and 247.8 ps at the
fast corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Minimum period of ``core_clk``, slow (ps)
     - Fast (ps)
   * - ``func``, ``bist``, ``jtag``
     - 1,132.1
     - 695.0
   * - ``shift``
     - 1,497.3
     - 725.8
   * - ``capture``
     - 1,162.8
     - 656.2

Clocks and resets
-----------------

The three clocks are asynchronous to each other in every mode except
``shift``. The block's clock trees start at its clock pins, and the table
gives the earliest and latest rising edge inside the block as the models
state them, at a clock slew of 20 ps.

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Load (fF)
     - Slow, earliest to latest (ps)
     - Fast, earliest to latest (ps)
     - Minimum period in ``func``, slow / fast (ps)
   * - ``core_clk``
     - south
     - 12.5
     - 185.7 to 256.3
     - 129.0 to 153.8
     - 1,132 / 695
   * - ``fab_clk``
     - north
     - 11.9
     - 222.3 to 249.0
     - 135.6 to 160.9
     - 731 / 396
   * - ``tck``
     - north
     - 8.9
     - 93.6 to 100.0
     - 59.6 to 63.8
     - 1,257 / 662

In ``shift`` the tester drives ``core_clk`` and ``fab_clk`` from one source.
The block times paths between the two trees with both clock pins at the
same edge, and these paths lie inside the block, so no model contains them.
Hold in ``shift`` has 8.2 ps to spare at the fast corner, which bounds the
skew that the chip may put between the two clock pins.

The resets behave as Arauca-GV interface gives under Clocks and resets. At
the boundary this means:

- ``core_rst_n`` may fall and rise at any time, because the block
  synchronizes its release, and must stay low for at least 8 ``core_clk``
  cycles with the clock running. The models give it setup checks against
  ``core_clk`` and ``fab_clk`` from the block's bound of one core cycle on
  its reset tree.
- ``fab_rst_n`` must be driven from ``fab_clk`` like an AHB input, with
  1,375 ps of input delay, because the block uses it without a
  synchronizer.
- ``trst_n`` must be held low in functional operation, because ``func``
  times the block with the TAP in reset.

Power
-----

``VDD`` and ``VSS`` are the block's only supply pins. Each is a set of
vertical M9 straps 1.6 um wide at a pitch of 5.4 um, the two nets 2.7 um
apart, from y = 2.151 um to y = 139.869 um (36 straps of ``VDD`` and 37 of
``VSS``), and the chip connects to them from above.

The block's drop was computed with bumps on a 50 um checkerboard, ``VDD`` and
``VSS`` alternating, the array anchored on the centre of
``u_bank_0.u_ram``, and each bump feeding the straps of its rail under a
16 um pad. That gives six bumps of each rail over one instance. The worst
drop was 1.06% (7.44 mV on ``VSS`` at 66.1 mW on the workload). A different
bump array or pad size needs the analysis again. The chip's own drop adds to
the block's, and the two must share the specification's limit.

Pins
----

The pins are placed as Floorplan gives them under Pins. The LEF was checked
against the routed DEF for pin names, use, direction, layers, shapes and
edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west
     - 257
     - M4 and M6
   * - east
     - 257
     - M4 and M6
   * - north
     - 136
     - M5
   * - south
     - 136
     - M5

Scan and TAP
------------

Scan is entered by loading SCAN_MODE (1001) into the TAP's instruction
register, which sets ``test_mode`` while the instruction stays. Shift then
runs with ``scan_en`` high and ``core_clk`` and ``fab_clk`` from one source
at up to 100 MHz. Capture runs with ``scan_en`` low at the functional
periods, from the chip's clock controller. In test mode the reset ports
reach the registers directly, so the tester controls reset.

There are 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, of 628 to 632
scan flops, with 12 lockup latches in all. Every scan flop inverts the
shifted bit, so a bit leaves a chain of odd length inverted. All chains of
this layout have even lengths. The scan ports have an input and output
delay of 4 ns in ``shift`` only, and ``scan_out`` is undefined outside it.

The TAP instructions, the IDCODE value and the BIST register are given in
Arauca-GV interface under Test access port.

Building the views
------------------

.. code-block:: sh

   make handoff          # all views, the checks and the manifest
   make handoff-check    # the checks alone
   make handoff-clean

``HANDOFF_DB`` and ``HANDOFF_SPEF`` name another routed database and its
parasitics, ``build/flow/final/arauca_gv.odb`` and ``.spef`` by default.
The eleven router sessions (one for the LEF and netlist, and one for each
mode and corner) run one after another on 4 threads, and the whole target
took 3 minutes from an empty folder. The checks fail when a LEF pin differs
from the DEF's port or when a fast model is not faster than its slow model.

Known limits
------------

- The SRAMs have a typical view only, so every figure from the models that
  includes an SRAM is an estimate.
- The IDCODE manufacturer field is 0 in the RTL. Setting it needs a change of
  the RTL and a new layout.
- The area in the models (15,855 um2) is the sum of the instances' areas.
  The outline in the LEF is 28,002 um2.
- The netlist leaves out the filler, decap and tap cells, so it serves
  simulation and timing. LVS of the chip must take the GDS.
- The views were not read back by a top-level flow.
