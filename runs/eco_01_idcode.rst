eco_01_idcode
=============

The first metal-only change of the block: the IDCODE version field steps
from 1 to 2 (R21 in the design review) on the routed layout of release 1.2,
with two spare cells and new metal. ``make base-synth flow-place
flow-route flow-eco`` ran on commit ``0614efc`` with 4 threads, and the
checks below ran on its results.

The start
---------

``make base-synth`` synthesized the 1.2 RTL (the sources of
``flow/base_r1_2/sources.sha256``) into a netlist with the hash of release
1.2, ``38d6cbdf576a22ab77a4d0e90b9c702bbeaaf8b3e070063365e5b8a19d51aee9``. A copy of ``rtl/agv_tap.sv`` in another folder
gave the same bytes, so the path of the TAP source doesn't reach the
netlist. Placement and routing of it took 5 minutes and gave a routed DEF
with the SHA-256
``b0deccfe1a4d6e6b1a1fcb06195011e77da1fd45d73441d2ee1f527b80242ff7``.
``signoff_14`` did not keep a hash of its DEF. ``flow/layout_image.py`` on
this DEF gives ``doc/layout.png`` byte for byte, which ``signoff_14`` and
``signoff_13`` also gave, and the hand-off views written from it differ from
those of ``signoff_13`` only where the change reaches (below).

The change
----------

The capture value of the TAP's data register is built per bit. For
``dr_shift[28]`` the next state is the inverse of an AO221 whose C input is
the capture of any instruction but IDCODE, and for ``dr_shift[29]`` an AO32
of the shift and hold terms. A table of all 256 states and instructions on
the routed netlist confirmed that net ``_013359_`` is the capture state,
``_013548_`` the IDCODE instruction and ``_022287_`` their product with
IDCODE negated. The patch was found by hand from the RTL difference, not by
comparing netlists:

.. code-block:: text

   disconnect _072065_/C from _022287_
   connect _072065_/C to _013359_
   spare idcode_or: spare_lane_northwest_20 (AOI21x1_ASAP7_75t_R) at 46.872 83.700 um, 11.15 um from its logic
   spare idcode_drive: spare_lane_northwest_15 (INVx4_ASAP7_75t_R) at 44.874 83.700 um, 12.74 um from its logic
   release spare_lane_northwest_20/A1 from spare_lane_northwest_low_1
   ...
   connect u_tap.dr_shift\[29\]$_DFFE_PN0P_/D to eco_idcode_29
   nets rerouted: 7
   violations after routing: 0
   wiring faults: 0

Only the seven changed nets lost their wires and were routed again; the
stage took 33 s. A comparison of the two DEFs section by section found the
header, all 152,409 components, 788 pins and both supply nets equal, and
the nets different only in the seven.

.. image:: eco_01_idcode.png
   :width: 600

The picture (``make flow-eco-picture``) shows the 21 x 20 um around the
change, with the cells by threshold and the seven rerouted nets in magenta.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off ``frozen`` against the routed 1.2 DEF
     - 17 of 17 items passed: ports, pins, pin order, outline, placement,
       base layers and clock tree with 0 changes, and every layer from V5 to
       Pad unchanged; cells added, removed, resized and moved 0, nets
       rerouted 7. The same check with M1 to M5 and V1 to V4 also held
       frozen failed on all nine of them, naming the new vias of the seven
       nets.
   * - ``make equiv-eco``
     - the final netlist is equal to the synthesized 1.3 RTL, 16 s
   * - ``make equiv-eco-fault``
     - the routed 1.2 netlist against the synthesized 1.3 RTL: not
       equivalent, with the data of ``u_tap.dr_shift[28]`` and ``[29]``
       as the only points that differ, 5 min 35 s
   * - ``make netlist-bist`` on the final netlist
     - ``test=bist_tap`` (IDCODE after reset and by instruction) and
       ``test=bist_faults`` (every planted macro fault found) pass
   * - ``make netlist-idcode-fault``
     - the same ``test=bist_tap`` on the routed 1.2 netlist fails with
       ``IDCODE after reset 1a6c5001, expected 2a6c5001``
   * - ``make eco-delta`` against the routed 1.2 netlist
     - proved: 71,425 cells a side, 10,160 flops, 8 latches, 36 clock gates
       and 11 macros cut, 41,943 outputs compared, the D pins of
       ``dr_shift[28]`` and ``[29]`` against ``formal/tap_idcode_eco.v``,
       2 min
   * - ``make eco-delta-fault``
     - the change with the spare AOI21's A2 on ``_013547_`` (the complement
       of the IDCODE decode) routes cleanly, and the proof fails with
       ``verdict: FAILED, a difference reaches
       u_tap.dr_shift[29]$_DFFE_PN0P_/D``
   * - violation count of the stage
     - a planted M2 wire across the TAP region was counted as one short
   * - sign-off ``slack`` and ``electrical`` (``--only``) on the final
       layout
     - 108 of 108 and 31 of 31 items passed, worst setup +58.7 ps and
       hold +11.0 ps, as on 1.2

Setup and hold at the changed bits come from ``make eco-paths`` (jtag, the
flow's extraction at both corners):

.. list-table::
   :header-rows: 1

   * - D pin
     - 1.2, setup / hold at SS
     - 1.3, setup / hold at SS
     - 1.2, setup / hold at FF
     - 1.3, setup / hold at FF
   * - ``dr_shift[27]``
     - 19,412.8 / 89.2 ps
     - 19,386.4 / 89.2 ps
     - 19,679.9 / 36.8 ps
     - 19,669.1 / 36.8 ps
   * - ``dr_shift[28]``
     - 19,413.0 / 92.7 ps
     - 19,386.6 / 93.0 ps
     - 19,679.7 / 38.7 ps
     - 19,668.9 / 38.8 ps
   * - ``dr_shift[29]``
     - 19,442.1 / 80.0 ps
     - 19,341.2 / 127.4 ps
     - 19,689.6 / 31.9 ps
     - 19,643.7 / 54.0 ps
   * - ``dr_shift[30]``
     - 19,441.5 / 79.0 ps
     - 19,415.1 / 79.0 ps
     - 19,689.3 / 31.4 ps
     - 19,678.5 / 31.4 ps

``dr_shift[29]`` lost 101 ps of setup to the two spare stages and their
wires, and the other bits about 26 ps to the capture term's two new loads,
against a 20 ns ``tck`` period. Extraction of the changed layout moved the
parasitics of 231 nets beside the new wires, and the hand-off views by
0.04 ps at most.

Not checked here: the stage's own violation count relies on the router's
report format, tried once with the planted short above; the spare choice is
by distance from the cells' centres and does not weigh timing.
