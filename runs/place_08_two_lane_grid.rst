place_08_two_lane_grid
======================

With ``NUM_LANES`` set to 2 the core shrank to 192.8 x 137.7 um, which leaves
each rail 5.3 bumps instead of 6.2, and the grid of place_04_supply_mesh
dropped 2.5% at 50 mW on the synthesized two-lane netlist (23.4 mV on VSS
at 74.8 mW in the flow). Variants were rebuilt on the placed database and
analysed on VSS alone at 58.7 mW, which that session reads for the same
placement.

.. list-table::
   :header-rows: 1

   * - grid above M6
     - worst VSS drop (mV)
     - average (mV)
   * - M7 at 12.5 um, M8 and M9 1.6 um at 6.25 um
     - 16.3
     - 4.1
   * - M7 at 6.25 um
     - 14.8
     - 3.6
   * - M8 and M9 2.0 um wide
     - 14.4
     - 3.3
   * - M5 0.216 um wide
     - 14.4
     - 4.0
   * - M8 and M9 2.0 um wide, M7 at 6.25 um
     - 13.1
     - 2.9
   * - M8 and M9 at 5.4 um, M7 at 6.25 um
     - 13.3
     - 2.8

M8 and M9 at 4.0 um dropped 11.5 mV but broke the 1 um spacing that straps
of that length need. The grid now has M7 at 6.25 um and M8 and M9, still
1.6 um wide, at 5.4 um. In the flow the worst rail reads::

    Total power      : 7.49e-02 W
    Worstcase IR drop: 2.15e-02 V
    Worstcase IR drop: 2.06e-02 V

which is 14.4 mV or 2.3% at 50 mW, against 2.4%. The worst spots are a few
dozen pins at (42, 88) and (57, 93) um in the lane slots of the north row.
Placed setup stayed at -15.6 ps. Sign-off's early run on this placement
passed lock, placement (the taps of all 62,029 cells), exceptions,
constrained and sdc.

Not checked: the drop with the workload's activity, the deck's rules on the
new via arrays, and routing on the reduced M7.
