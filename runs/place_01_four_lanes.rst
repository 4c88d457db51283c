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
          8   u_scratch.u_collar.check_address$_DFF_P_/D
          8   u_bank_7.u_collar.bist_fail_addr$_DFFE_PP_/D

The scratch macro's write data come from the black-boxed solver. The collar
registers hang on the BIST command bus, which is undriven in this netlist
(net ``_019240_`` feeds ``command_address[0]`` of every collar and has no
driver). Both belong to the netlist, not to the floorplan, and the BIST
command bus was passed to its owners. The rest of this run used an empty
constraints check.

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
