place_06_full_netlist
=====================

The first placements of the whole RTL with the solver in, at four lanes
(74,468 cells, 12,232 registers, 14.3% SLVT after synthesis). The core came
out at 208.4 x 148.8 um. The constraints check passed, with the 341 BIST
collar registers on clocks that ``func`` stops counted apart.

Weak cells from the floorplan repair
------------------------------------

The stock floorplan step repairs setup before any step has set the dont-use
list. On the first full netlist it swapped in 13,030 of the platform's weak
``xp`` cells, 9,781 of them ``INVxp33``, and the worst path carried an
``INVxp33`` with a 130 ps slew. The list is now set in the floorplan's first
hook.

Bus regions
-----------

A region keeps other cells out, so with each region as wide as its 16.2 um
strip the strips held only the 258 cells of a bus stage and stood almost
empty, 4,800 um2 of the core. The regions now cover the outer 5.4 um of each
strip, and the lanes' cells fill the rest.

.. list-table::
   :header-rows: 1

   * - change
     - netlist
     - WNS before (ps)
     - WNS after (ps)
     - TNS after (ps)
   * - dont-use list set before the floorplan repair
     - first
     - -37.5
     - +26.4
     - 0
   * - bus regions 5.4 um wide instead of 16.2 um
     - second
     - -49.5
     - -27.4
     - -155.3

The second netlist is the first with a later solver and multiply-add, so the
two rows don't chain.

Failing paths
-------------

After both changes the placed design misses by 27.4 ps, inside the stage's
target of -62 ps::

    worst slack max -27.36
    tns max -155.33
    g_lane[1]             4  worst    -27.4 ps  g_lane[1].u_lane.pa2[23]$_DFF_P_/D
    g_lane[3]             4  worst    -25.2 ps  g_lane[3].u_lane.pa2[29]$_DFF_P_/D
    u_load                1  worst    -14.7 ps  u_load.square[3][30]$_DFF_P_/D
    g_lane[0]             2  worst    -12.4 ps  g_lane[0].u_lane.pb0[27]$_DFF_P_/D

The misses are single-cycle products: the lanes' model-by-coordinate
products (``pa2``, ``pb0``, ``pc``) and the load unit's squares. On the
second netlist before the region change the worst path started at
``u_ctrl.job_model_h`` and spent 290 ps in the buffers that carry that one
register to all four lanes before the operand select and the multiplier.
A registered copy of ``job_model_h`` in each lane would take that off the
path, and the products would close with margin if they were split over two
stages.

Sign-off's early run on the placed DEF of the last placement passed lock,
placement (the taps of all 81,433 cells), exceptions, constrained and sdc::

    SIGNOFF PARTIAL arauca_gv (not signed off): 5 passed

A trial global route of the last placement on M2 to M7, before any clock
tree, converged to 12 overflowing gcell edges, 11 of them on M6, whose
resources the supply grid cuts by a third::

    M6              424099        152891           36.05%             1 /  0 / 11
    Total          3797477       1053609           27.74%             2 /  0 / 12

Not checked: hold, the clock tree and detailed routing. The figures rest on the
macros' typical view with the 10% derate and are estimates.
