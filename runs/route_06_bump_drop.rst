route_06_bump_drop
==================

Sign-off's drop analysis feeds each rail at the points that
``signoff/arauca_gv.power.toml`` lists. ``scripts/bump_sources.py`` writes
that file from the routed DEF of route_05_stitched. The bumps sit on a 50 um
checkerboard anchored on the centre of ``u_bank_0``, VDD where the two
lattice indices add up to an even number, as in the floorplan's drop
estimate. Each bump feeds the M9 straps of its rail under a 16 um pad, at
four points 4 um apart along each strap. The die holds 6 bumps of each rail,
which gives 73 feed points on VDD and 70 on VSS.

``signoff run build/flow/ir_config/ir.toml --only grid,ir,power`` ran with a
configuration in the build folder that includes ``signoff/arauca_gv.toml``
and the power file::

    PASS  grid         7 of 7 items passed, 67 s
    PASS  power        5 of 5 items passed, 527 s
    PASS  ir           2 of 2 items passed, 636 s
    drop/VDD  1.0447 % (at most 2.4), 7.31 mV at u_scratch.u_ram (98.518, 124.08)
    drop/VSS  1.063 % (at most 2.4), 7.44 mV at u_scratch.u_ram (98.518, 124.08)

.. list-table::
   :header-rows: 1

   * - figure
     - floorplan estimate
     - sign-off, routed
   * - power (mW)
     - 50 at peak load
     - 66.1 on the workload, at TT
   * - worst drop (mV)
     - 14.4 at 50 mW, at SS
     - 7.44 at 66.1 mW, at 0.70 V
   * - worst drop (% of supply)
     - 2.3
     - 1.06
   * - limit at peak load
     - 2.4%
     - 2.4%

The macros give 50.3 mW of the 66.1 mW, from their Liberty views and the
specification's macro figures, and the workload's activity comes from a run
without cell delays. Both drop figures are therefore estimates. The worst
point of both rails lies at the scratch macro in the north band. The run
took 11 minutes and 4.2 GB.

Not checked: the drop with the workload at the slow corner, which sign-off
does not run, and current density, which the kit gives no limit for.
