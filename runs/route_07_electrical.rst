route_07_electrical
===================

Sign-off's slack and electrical checks ran on the layout of
route_05_stitched (``signoff run signoff/arauca_gv.toml --only
slack,clocks,electrical``)::

    PASS  slack        108 of 108 items passed, 1083 s
    PASS  clocks       55 of 55 items passed, 4452 s
    FAIL  electrical   25 of 31 items passed, 1082 s
        fail slew/func/SS: 12 pins over; worst g_lane[0].u_lane.u_clock_gate.u_icg/SE 0.4598 ns (at most 0.32), g_lane[0].u_lane.tag_valid[10]$_DFF_P_/SE 0.4563 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n

The same slew failure stood in every mode. Both faults come from case
analysis. The func constraints hold ``scan_en`` and ``trst_n``, and the
flow's repair leaves a net under case analysis alone and buffers no such
input. The tree hook now buffers every input that reaches logic directly
(``trst_n``, and ``scan_en``, which also drives an inverter), and the mode
passes run ``repair_design`` before their timing repair, which in shift
mends the ``scan_en`` tree.

With these changes capture missed setup by 3.8 ps on the routed layout, on
a path from the load unit through a bank's test bypass into the sampler,
which only shift and capture time::

    capture core_clk -3.8 36.8 13.6

Capture now joins shift and bist in the passes after the tree and after
global routing, and the passes repair setup as well as hold. They resize
many cells in these modes, but func kept its slack. The ``trst_n`` buffer
was gone from the routed netlist, because a later repair takes out buffers
that gain no time, so the port buffers are now marked dont-touch::

    func core_clk 41.3 37.7 14.3
    shift core_clk 875.6 37.7 14.3
    capture core_clk 41.3 37.7 14.3
    bist core_clk 41.3 37.7 14.3
    jtag fab_clk 494.5 49.1 15.3

The clock check (port skew of 3 to 13 ps against limits of 62.5 ps and
more) ran on the layout of route_05_stitched, whose trees are built the
same way.

.. list-table::
   :header-rows: 1

   * - figure
     - route_05
     - port buffers, slew repair
     - capture in the passes, dont-touch port buffers
   * - worst setup at SS over all modes (ps)
     - +17.4
     - -3.8
     - +41.3
   * - worst hold at FF over all modes (ps)
     - +8.2
     - +5.2
     - +14.3
   * - largest fan-out on the ``scan_en`` tree
     - 113
     - 64
     - 64
   * - cells (no fill, decap or tap)
     - 66,965
     - 67,071
     - 67,792
   * - utilization
     - 60.9%
     - 60.9%
     - 61.2%
   * - SLVT share of cells
     - 6.9%
     - 6.4%
     - 5.5%
   * - global route edges over capacity
     - 4
     - 1
     - 3
   * - router violations
     - 0
     - 0
     - 0

The last column is the layout in ``build/flow/final``. Sign-off's slack and
electrical checks pass on it::

    PASS  electrical   31 of 31 items passed, 991 s
    PASS  slack        108 of 108 items passed, 995 s
    figures: period_ns=1.25 setup_slack_ns=0.059337 hold_slack_ns=0.013899

Not checked on this layout: sign-off's clock check and the drop, whose
grid and bumps are those of route_06_bump_drop.
