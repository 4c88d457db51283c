Floorplan
=========

``arauca_gv`` is one rectangle, 1.4 times as wide as it is tall, with its
long side east-west. The eight match banks stand in two rows of four in the
middle of the core, each pair of banks facing a lane slot between them. The
north band holds the AHB slave, the TAP, the BIST controller, the sampler and
the solver with its scratch macro. The south band holds the load unit, the
tracker and the result streamer, whose two 256x32 macros stand back to back
on the south edge between the two lane slots of the south row. The two stages of the
pass-through bus sit in strips along the west and east edges.

The flow derives every place below from the netlist when it runs. The
scripts in ``flow/`` find the macros by master name and instance name and
take the lane count from the lane instances, checked against ``NUM_LANES``
where that is given, so no macro coordinate is written into them.

Core size
---------

The core was sized for release 1.1 at 54% utilization over the cell and
macro area of its synthesized netlist, before the scan flops are swapped in,
and release 1.2 keeps that die, core and every signal pin, as an ECO of a
block that the chip's floorplan already holds. The flow settings give the die
(0 0 197.183 142.082 um) and the core (2.16 2.16 195.023 139.922 um), and
``flow/outline_r1_1.txt``, which ``scripts/outline_from_lef.py`` wrote from
the release 1.1 abstract (``views/arauca_gv.lef`` of commit ``9dbc282``),
gives the die size and each signal pin's layer and box. The pin placement
places each port from that file and stops on a port that the file lacks or a
pin that the netlist lacks; the floorplan check (``scripts/check_floorplan.py``)
holds the placed and routed layout to the same file within 1 nm. The 1.2
netlist starts at 54.1% utilization in that core.

The sizing of release 1.1:

.. list-table::
   :header-rows: 1

   * - quantity
     - plan
     - two-lane netlist
   * - cells
     - 49,000
     - 56,909
   * - cell area (um2)
     - 6,125 (0.125 um2 a cell)
     - 7,653
   * - macro area (um2)
     - 6,554
     - 6,554
   * - core area at 54% (um2)
     - 23,480
     - 26,310
   * - core (um)
     - 181.3 x 129.5
     - 192.8 x 137.7

The macro area is eight ``fakeram_256x64`` (16.72 x 42.0 um), two
``fakeram7_256x32`` (8.36 x 42.0 um) and one ``fakeregfile_64x64``
(8.36 x 28.0 um). Width and height follow from the area A as
W = (1.4 A)^1/2 and H = W / 1.4. The die adds a 2.16 um margin on every
side, which puts the core origin on a multiple of both the row height
(0.27 um) and the M4 track pitch (0.048 um).

``NUM_LANES`` is 2, whose netlist comes nearest the plan's cell count. At
four lanes the netlist has 74,468 cells and the core is 208.4 x 148.8 um.

Macro places
------------

Vertically the core holds, from south to north, the south band, the south
bank row, a channel, the north bank row and the north band.

.. list-table::
   :header-rows: 1

   * - band
     - height
     - two-lane netlist (um)
   * - north band
     - scratch height plus two halos, 28 + 2 x 1.08
     - 30.16
   * - bank rows
     - 42.0 each
     - 84.0
   * - south band
     - 60% of what is left
     - 14.0
   * - channel between the rows
     - 40% of what is left
     - 9.8

Horizontally each bank row holds, from west to east, the west strip, two
banks with a lane slot between them, the middle gap, two more banks with a
lane slot, and the east strip. The middle gap is as wide as the two tracker
macros and a 17.28 um channel on each side of them, 2 x 8.36 + 2 x 17.28 =
51.28 um. A lane slot takes what is left,
(W - 2 x 16.2 - 4 x 16.72 - 51.28) / 2, which is 15.4 um on the planned core
and 21.1 um on the two-lane core.

Lane l serves banks l + k x ``NUM_LANES``. Each bank row takes half of the
lanes, and each lane takes 8 / ``NUM_LANES`` of the row's four bank columns,
so the lanes form a 2 x 2 arrangement with four lanes, share a slot in pairs
with eight, and span both slots of a row with two. All pins of a bank are on
one edge on M4, and the bank west of its slot is mirrored so that both banks
of a slot face it. With two lanes, lane 0 takes the south row and lane 1 the
north row.

.. list-table::
   :header-rows: 1

   * - macro
     - lane
     - place in the two-lane core (um from the core origin)
     - orientation
   * - ``u_bank_0``, ``u_bank_2``, ``u_bank_4``, ``u_bank_6``
     - 0
     - x = 16.20, 54.00, 121.99, 159.84 at y = 14.04
     - R180, MX, R180, MX
   * - ``u_bank_1``, ``u_bank_3``, ``u_bank_5``, ``u_bank_7``
     - 1
     - x = 16.20, 54.00, 121.99, 159.84 at y = 65.88
     - R180, MX, R180, MX
   * - ``u_count_log``, ``u_mask_store``
     -
     - (88.02, 0.00), (96.50, 0.00)
     - R0, MY
   * - ``u_scratch``
     -
     - (92.18, 108.00)
     - R0

Every macro keeps an upright orientation (R0, MX, MY or R180), because its
supply pins are horizontal M4 bars that the vertical M5 straps must cross.
A macro sits on the site and row grid, and its signal pins must also lie on
M4 tracks. Rows and M4 tracks coincide only every 2.16 um, so the script
searches rows from the wanted place and takes the first one where the macro,
or its copy flipped upside down, has its pins on track. This is why the
banks above stand as R180 and MX rather than MY and R0. The tracker macros
sit flush with the south edge, two sites (0.118 um) apart, because their M4
obstructions count as wide metal, which needs 0.072 um of space. One site
left a spacing violation between them after detailed routing. The scratch
macro can't always meet the north
edge for the same reason, and it stays within 2.16 um of it, where no row
fits.

Channels and keep-outs
----------------------

Rows stop 1.08 um short of every macro, and no cell is placed in that halo.
A row piece shorter than 14 um gets no tap and is removed, so every channel
that must hold cells is wider than 14 um plus its halos.

.. list-table::
   :header-rows: 1

   * - channel
     - width (um)
     - reason
   * - west and east strips
     - 16.2
     - 257 bus flops each, and a row piece of 15.12 um beside the banks
   * - beside each tracker macro
     - 17.28
     - the tracker's logic at the macro's pins, and scan hops past the bank
   * - lane slots
     - 15.4 or more
     - the lane's input registers at its banks' pin edges

A scan chain steps across one bank in 16.72 + 2 x 1.08 = 18.9 um, and across
both tracker macros in 2 x 8.36 + 2 x 1.08 = 18.9 um, so no hop has to exceed
30 um. The banks are 42 um tall, and chains pass them through the bands and
the channel between the rows rather than along their long side.

The two bus stages are held in the outer 5.4 um of their strips by
regions. Without them both stages settled near the west edge. The placer
keeps other cells out of a region, so the rest of each strip is left open
to the lanes' cells.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
     - layers
   * - west
     - ``fwb_in_valid``, ``fwb_in_data[255:0]``
     - 257
     - M4 and M6 alternating
   * - east
     - ``fwb_out_valid``, ``fwb_out_data[255:0]``
     - 257
     - M4 and M6 alternating
   * - south
     - match and result ports, ``core_clk``, ``core_rst_n``
     - 136
     - M5
   * - north
     - AHB, ``irq``, JTAG, scan, ``fab_clk``, ``fab_rst_n``
     - 136
     - M5

Bit i of the bus enters on the west edge and leaves on the east edge at the
same height and on the same layer, with valid in the middle of the word, so
that every bit can cross the block in a straight line on M6 over the lanes.
The 257 pins share the core height less 2 um at each end, a pin every
0.52 um on the two-lane core, which leaves each layer a pin every 1.04 um
(21 M4 or 16 M6 tracks). On the
south edge the match stream takes the part west of the centre and the result
stream the part east of it, and no pin is placed along the tracker macros.
All pins are fixed once placed.

These rules placed the pins of release 1.1, from the bus pins' heights and
the pin placer's order on the south and north edges. Release 1.2 places the
same pins from the outline file instead (Core size, above), so none moves
from the 1.1 abstract; the rules still hold for them and the floorplan check
still tests them. Without an outline file (``OUTLINE_PINS`` empty, with
``DIE_AREA`` and ``CORE_AREA`` taken out and a utilization given) the flow
places them by these rules again; the floorplan check then stops, since it
needs the outline file.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch per net (um)
   * - M1, M2
     - rails
     - 0.018
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 2.7
   * - M6
     - horizontal
     - 0.288
     - 2.7
   * - M7
     - vertical
     - 0.544
     - 6.25
   * - M8
     - horizontal
     - 1.6
     - 5.4
   * - M9
     - vertical
     - 1.6
     - 5.4

Each macro gets its own grid of M5 straps at 2.7 um, joined to its M4 supply
bars below and to the M6 straps above. The vias between M6 and M7 and between
M8 and M9 use a cut pitch of 0.078 um and 0.114 um, because the default via
arrays break the kit's cut spacing. The supply pins of the block are on M9.

The grid is sized for the specification's limit of 3% per rail at 1.25
times peak load, held as 2.4% at peak load. The bumps are on a 50 um
checkerboard with VDD and VSS alternating, so each rail has one bump per
5,000 um2, and each bump feeds the M9 straps under its 16 um pad.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - peak power, lanes, solver and bus active
     - 50 mW
   * - peak current at 0.63 V
     - 79 mA
   * - limit at peak load
     - 2.4%, 15.1 mV
   * - bumps of one rail, two-lane core of 26,550 um2
     - 5.3
   * - current per bump
     - 15.0 mA
   * - M8 and M9 mesh, 0.4 ohm a square at 1.6 um every 5.4 um
     - 1.35 ohm a square
   * - mesh drop, fed under a 16 um pad to 40 um around it
     - 3.6 mV
   * - mesh drop with 25% for uneven load
     - 4.5 mV
   * - left for M7 down to the rails
     - 10.6 mV

The mesh drop treats each bump as the centre of a disc of 5,000 um2 that
draws its current evenly, fed over a radius of 8 um. That gives
I R / (2 pi) (ln(R / r) - (1 - r^2 / R^2) / 2) = 0.18 I R for R = 40 um and
r = 8 um. The straps are 1.6 um wide, which the kit's rules have taken, and
no closer than 5.4 um, because straps of that length need 1 um of space.

The grid below M8 doesn't lend itself to such an estimate, so the drop of
the whole grid is computed on the placed block at default activity, with
the bumps anchored over ``u_bank_0`` (``DROP_CHECK=1``). On the two-lane
netlist the worst rail drops 21.5 mV at 74.9 mW, which is 14.4 mV or 2.3% at
50 mW, so the grid holds the limit up to a peak of about 52 mW. The worst
spots are a few dozen rail pins in dense parts of the lane slots, where the
drop is mostly in the M1 and M2 rails, and half the pins see less than a
quarter of the worst drop. Sign-off repeats the analysis on the routed
layout with the workload's power. Fed at the points that
``scripts/bump_sources.py`` writes to ``signoff/arauca_gv.power.toml`` (four
points along each M9 strap under each pad), the worst rail drops 7.44 mV or
1.06% at 66.1 mW and 0.70 V, at the scratch macro.

M8 and M9 have no resistance in the platform, which stops the drop analysis.
The flow gives them the extraction rules' values in ``flow/set_rc.tcl``.

Scan flops
----------

After the taps are placed, every ``DFFHQNx`` flop is replaced by the scan
flop of the same drive (``SDFHx``) under the same name. Any other register
outside the TAP and the reset synchronizers, a falling-edge one included,
stops the flow. The TAP's registers and both stages of each reset synchronizer stay
non-scan, because they need an asynchronous clear that no ASAP7 scan flop
has. SE is on ``scan_en`` and SI is looped back from the flop's own QN until
the chains are stitched in placement order. On the two-lane netlist the taps
and the swap add 880 um2, 11% of the cell area, which raises utilization
from 54% to 57%. Repair during placement brings it to 59%, and the clock
trees, the chains, the spare cells and the repairs after them to 62.0% on the
routed layouts of signoff_03 and signoff_07 (``scripts/layout_figures.py``),
to 62.1% on those of signoff_08 and signoff_13 (release 1.2, the second
in the outline of 1.1), whose netlist holds the solver's collinearity test,
and to 62.1% on that of signoff_20 (release 1.4).

Spare cells
-----------

Spare gates for metal-only changes are added once the scan chains are
stitched after global placement (``flow/spare_cells.tcl``). They come in
groups of twelve RVT cells, and each group has its own tie cells. Every
input of a group is tied to them, NAND inputs high and all others low, so
that each output, which is left open, sits at a defined level. The spares
and their tie nets are dont-touch, which keeps them through repair, the
clock tree, routing and the final netlist. No spare is a flop, because a
dont-touch flop stops the clock tree builder.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - two-lane netlist
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - 68 each
   * - ``INVx4_ASAP7_75t_R``, ``NAND2x2_ASAP7_75t_R``, ``NOR2x2_ASAP7_75t_R``,
       ``BUFx4_ASAP7_75t_R``
     - 2 each
     - 136 each
   * - ``AOI21x1_ASAP7_75t_R``, ``AOI22x1_ASAP7_75t_R``
     - 1 each
     - 68 each
   * - group
     - 12 cells, 1.31 um2
     - 816 cells, 89.2 um2

The group count is 1% of the logic cell area at global placement (taps
left out) over the area of a group, which gives 68 groups for 8,885 um2 of
cells on the two-lane netlist. Every region below takes one group, and the
rest are shared out by free area, that is the region less the macros, their
halos and the regions of the bus stages. Within a region the groups stand
on an even grid, each in one row. Legalization moves them by less than
2 um, and the later repairs by less than 3 um in all. Instances are named
``spare_<region>_<n>`` and tie nets ``spare_<region>_high_<g>`` and
``spare_<region>_low_<g>``.

.. list-table::
   :header-rows: 1

   * - region
     - bounds
     - free area (um2)
     - groups
     - cells
   * - ``north``
     - north band, beside the scratch macro
     - 4,934
     - 17
     - 204
   * - ``south``
     - south band, beside the tracker macros
     - 2,112
     - 8
     - 96
   * - ``channel``
     - between the bank rows, from the west strip to the east strip
     - 1,248
     - 5
     - 60
   * - ``west``, ``east``
     - bus strips beside the bank rows, between the bus stages' regions and the banks
     - 933, 935
     - 4 each
     - 48 each
   * - ``lane_southwest``, ``lane_southeast``, ``lane_northwest``,
       ``lane_northeast``
     - lane slots
     - 795 to 797
     - 4 each
     - 48 each
   * - ``middle_south``
     - middle gap of the south row, beside and above the tracker macros
     - 1,511
     - 6
     - 72
   * - ``middle_north``
     - middle gap of the north row
     - 2,052
     - 8
     - 96

The spares take 1.00% of the cell area, and utilization stays at 59% after
placement. The stage prints one line that a script can read, such as::

    spare cells: count=816 area_um2=89.23 cell_area_um2=8884.6 share_pct=1.00

Spares used
~~~~~~~~~~~

The layout of release 1.4 uses no spare, and all 816 are free. On the
1.4 netlist the stage prints ``spare cells: count=816 area_um2=89.23
cell_area_um2=8943.6 share_pct=1.00``. Release 1.3 made the one change so
far on spares, those of the 1.2 layout: it stepped the IDCODE version field
to 2 (design review, R21) with an ``AOI21x1`` and an ``INVx4`` of the
north-west lane slot, 11 to 13 um from the gates that they joined. Its patch
and script are kept in ``eco/r1_3``.

Checks
------

The flow stops with an error on:

- any warning while the SDC is read, such as a pattern that matches nothing
- an unconstrained endpoint reported by ``check_setup``
- a macro that is turned, off the row grid, with pins off the M4 tracks,
  outside the core, overlapping another or not fixed
- a supply pin on no net, or a supply shape cut off from the grid
- a register outside the TAP and the reset synchronizers left without scan

``scripts/check_floorplan.py`` reads a placed or routed DEF and holds it to
the floorplan: the settings above, the die and every signal pin as the
outline file gives them (layer and box within 1 nm), aspect ratio,
utilization from 54% to
72% (fill and decap cells left out), the halos, the pin edges and the
paired bus pins, bank orientation, each bank at its lane slot, pin layers
up to M7, and ``scan_en`` on every SE pin through its buffer tree. It exits
non-zero on a miss and on a missing or unreadable DEF, LEF or settings file.
