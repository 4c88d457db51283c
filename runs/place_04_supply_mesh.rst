place_04_supply_mesh
====================

The first grid was sized by hand for the M8 and M9 mesh alone and put 0.3%
on everything below it. The static drop of the placed four-lane netlist at
default activity, with 16 um bumps on a 50 um checkerboard anchored over
``u_bank_0``, showed the grid below M8 to carry most of the drop.

.. list-table::
   :header-rows: 1

   * - grid
     - power (mW)
     - worst drop (mV)
     - average drop (mV)
     - worst at 50 mW
   * - M5, M6 at 5.4 um, M8, M9 at 12.5 um
     - 81.8
     - 45.4 (VDD)
     - 14.5
     - 4.4%
   * - M8, M9 at 6.25 um
     - 81.8
     - 34.3 (VDD)
     - 5.9
     - 3.3%
   * - M5, M6 at 2.7 um, M7 at 6.25 um
     - 81.8
     - 25.8 (VDD)
     - 11.6
     - 2.5%
   * - M5, M6 at 2.7 um, M8, M9 at 6.25 um
     - 111
     - 29.9 (VSS)
     - 7.5
     - 2.1%

The rows with 81.8 mW rebuilt the grid on one placed database and analysed
VDD only. The last row is the flow as it stands, both rails, placed anew
with the new grid (its power reads higher in the flow's session). The worst
spot of the first grid was at (97, 98) um, between the north lanes and the
scratch macro, 22 um from a VDD bump, where the drop was mostly in the rails
and the M5 and M6 straps.

M5 and M6 now repeat every 2.7 um and M8 and M9 every 6.25 um, which holds
2.4% up to a peak of about 56 mW. M6 loses a quarter of its tracks to the
grid. Placement was unchanged within the noise (WNS +15.5 ps).

Not checked: the drop with the workload's activity and at the typical
corner, which sign-off reads, and current density.
