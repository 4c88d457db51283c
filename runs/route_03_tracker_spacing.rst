route_03_tracker_spacing
========================

The tracker macros now stand two sites apart, 0.118 um, which meets the
0.072 um that their wide M4 obstructions need, and the block was placed and
routed again. The detailed router ended with no violation.

The over-capacity edges of route_02_first_route all lay where the detailed
router found room, so global routing also reserved 20% of every layer
instead of the platform's 25%. It still left 10 edges over, 14 of the 15
before repair on M6, at the pin edges of the banks and of the scratch macro,
where half a gcell lies over the macro. Upper layers need fewer tracks for
pin access, so the reserve is now 25% on M2 and M3, 20% on M4 and M5 and 10%
on M6 and M7 (``flow/grt_setup.tcl``). The placer does not see this setting,
so placement is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - route_02
     - spaced macros, 20% reserve
     - reserves by layer
   * - global route edges over capacity
     - 31
     - 10
     - 1
   * - router violations
     - 1
     - 0
     - 0
   * - func setup at SS (ps)
     - +28.9
     - +31.6
     - +31.6

One M6 edge at the scratch macro's pin edge stays one track over the
reserved capacity, with free tracks, and routes clean.

Not checked: sign-off's own timing and drop on this layout.
