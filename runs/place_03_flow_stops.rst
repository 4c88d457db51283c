place_03_flow_stops
===================

Each stop of the flow was run once on the four-lane netlist with one fault
put in, and each ended the flow with a non-zero exit.

.. list-table::
   :header-rows: 1

   * - fault
     - how it was put in
     - what stopped the flow
   * - unconstrained endpoint
     - the netlist as synthesized (place_01_four_lanes)
     - ``484 unconstrained endpoints``
   * - constraint that matches nothing
     - a copy of the SDC with ``set_input_delay`` on ``match_vld``
     - ``[WARNING STA-0366] port 'match_vld' not found.``
   * - illegal macro
     - the scratch macro placed at R90 after the macro script
     - ``u_scratch.u_ram is turned (R90)``, off the grid, pins off the tracks
   * - unconnected supply
     - the grid without the M4 to M5 connection of the macros
     - ``[ERROR PSM-0069] Check connectivity failed on VDD.``

The floorplan check failed once as well, on the placed DEF of
place_01_four_lanes with ``u_bank_4`` turned from MX to R180, so that its
pins face away from lane 0::

    FAIL bank u_bank_4.u_ram does not face its lane (R180)
    floorplan check: FAIL

The faulty inputs stay out of the repository.
