place_01_four_lanes
===================

The first placement of the real RTL, synthesized at four lanes with the
solver still a black box (58,591 cells). The solver's outputs were left
undriven for this run.

Unconstrained endpoints
-----------------------

The flow stopped at the floorplan on 484 unconstrained endpoints::

    Error: floorplan.tcl, 5 484 unconstrained endpoints, listed in .../2_check_setup.rpt
         64   u_scratch.u_ram/wmask_in
         64   u_scratch.u_ram/wdata_in
          8   u_scratch.u_collar.command_address$_DFF_P_/D
          8   u_bank_7.u_collar.bist_fail_addr$_DFFE_PP_/D

The scratch macro's pins hang on the black-boxed solver and are truly
untimed. The other 341 are BIST collar registers, whose clock gates are held
off in ``func`` (``bist_mode`` is 0), so their clocks stop and the timer
lists their data pins. Sign-off's early run passes them. The check now counts
registers on stopped clocks apart and fails only on the rest, which on this
netlist are the 143 scratch and solver-side endpoints::

    constraints: 341 endpoints on clocks stopped in func
    constraints: unconstrained u_scratch.read_done$_DFF_P_/D
    Error: floorplan.tcl, 5 143 unconstrained endpoints, listed in .../2_check_setup.rpt

The rest of this run used an empty constraints check.

Bus stages
----------

With the first strips both stages of the pass-through bus settled near the
west edge, so every ``fwb_out`` bit had a 180 um wire from its flop to its
pin. Inclusive regions over the strips now hold ``u_fwb_west`` and
``u_fwb_east`` at their own edges.

.. list-table::
   :header-rows: 1

   * - figure
     - without regions
     - with regions
   * - ``u_fwb_west`` flops, median distance from the west edge (um)
     - 12.3
     - 15.8
   * - ``u_fwb_east`` flops, median distance from the east edge (um)
     - 182.1
     - 17.2
   * - WNS on ``core_clk`` (ps)
     - +0.5
     - -6.6

Timing
------

With regions the one failing endpoint is in a lane::

    worst slack max -6.56
    tns max -6.56
    g_lane[2]             1  worst     -6.6 ps  g_lane[2].u_lane.pa0[31]$_DFF_P_/D

This is inside the stage's target of -62 ps. The solver's paths are not in
it, and the figures rest on the macros' typical view with the 10% derate, so
they are estimates.

Not checked: hold, clock tree, routing and the drop, which come after this
stage.
