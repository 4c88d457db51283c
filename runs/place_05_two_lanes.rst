place_05_two_lanes
==================

The same RTL synthesized at two lanes, with the solver still a black box
(40,289 cells), was placed to see the macro script serve another lane count.
The flow found two lane instances and placed each lane's four banks across
both slots of its row, lane 0 in the south row and lane 1 in the north row.

.. list-table::
   :header-rows: 1

   * - macro
     - lane
     - place (um from the die origin)
     - orientation
   * - ``u_bank_0``, ``u_bank_2``, ``u_bank_4``, ``u_bank_6``
     - 0
     - x = 18.4, 54.3, 109.4, 145.4 at y = 9.7
     - R180, MX, R180, MX
   * - ``u_bank_1``, ``u_bank_3``, ``u_bank_5``, ``u_bank_7``
     - 1
     - x = 18.4, 54.3, 109.4, 145.4 at y = 56.2
     - MY, R0, MY, R0

The core came out at 176.1 x 125.8 um, the lane slots at 19.2 um, and the
floorplan check passed. Setup on ``core_clk`` met with 12.0 ps to spare
after placement.

Not checked: anything after placement, and the solver's paths.
