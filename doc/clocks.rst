Clocks
======

``arauca_gv`` has one clock tree for each clock port. ``core_clk`` enters on
the south edge and clocks the load unit, sampler, solver, lanes, tracker,
BIST controller and all 11 macros. ``fab_clk`` enters on the north edge and
clocks the AHB slave, its register file and both stages of the pass-through
bus. ``tck`` clocks the TAP. Every unit with an idle state gates its clock
through ``agv_clock_gate``, which gives 36 clock gates (``ICGx1``), and each
tree is built through the gates down to the registers.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - registers
     - macro clock pins
     - period in func / shift (ns)
   * - ``core_clk``
     - south
     - 8,999
     - 12
     - 1.25 / 10
   * - ``fab_clk``
     - north
     - 738
     -
     - 2.5 / 10
   * - ``tck``
     - north
     - 55
     -
     - 20 / 20

The clocks are asynchronous in every mode but shift, where the tester drives
``core_clk`` and ``fab_clk`` from one source and the two trees are timed
against each other.

Tree settings
-------------

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - tree cells
     - ``BUFx12f_ASAP7_75t_L``, for root and branches alike
   * - skew bound of the tree builder
     - 30 ps
   * - load of a leaf
     - at most 64 clock pins, 37.5 ps slew aimed at the registers
   * - wire estimate for clock nets
     - M5 (``set_wire_rc -clock -layer M5``)
   * - routing layers of clock nets
     - M4 to M7
   * - non-default rule
     - the tree builder's default, on the upper levels of each tree

The tree cells are LVT, the flow's first threshold, because flops and clock
buffers must not be SLVT. The platform estimates clock wires at 51 mohm/um,
2.7 times the resistance of M5, on which the trees are mostly routed.

Macros
------

The macros must be clocked with the registers around them, or every macro
input needs hold buffers. Their clock pins are therefore taken off
``core_clk`` before the tree is built (``flow/cts_prepare.tcl``), so that
the tree builder balances registers alone, and hung on the register tree
afterwards (``flow/cts_finish.tcl``).

Each macro gets a ``BUFx12f`` of its own. Its input is on an ungated branch
of the ``core_clk`` tree and it stands beside that branch's driver, so that
the long wire to the macro loads no other branch. The branch is the one that
brings the macro pin nearest the mean latency of the registers. The script
tries five branches for each macro, taking the delay of the buffer and its
wire as measured on the previous try, and keeps the best. Distance counts
1 ps for every 2 um, because placement estimates of long clock wires came out
up to 80 ps slower than the routed wires. The scratch macro's two clock pins
share one buffer.

Hanging the macros on the nearest leaf of the ungated tree instead put eight
of them on one leaf, up to 110 um from its driver, and clocked ``u_bank_0``
256 ps after the registers.

Core and fabric balance
-----------------------

In shift a path between the two trees sees the difference of their
latencies as skew. After the trees are built the earlier tree gets
``BUFx12f`` cells at its root until the mean latencies of the two clocks
lie within 10 ps, which took one buffer on ``fab_clk`` in the routed
layout. The clocks are named by ``CTS_BALANCED_CLOCKS`` in
``flow/config.mk``. Without this the fabric tree stood 60 ps ahead, and
after the func repair shift still missed hold at 38 endpoints at SS (worst
-46 ps) and 85 at FF, among them ``fab_rst_n`` into the core's reset
synchronizer.

Scan enable
-----------

``scan_en`` reaches every scan flop and clock gate of both domains, so it is
given a buffer tree by the repair during placement and kept out of the clock
trees. The func repair leaves a net under case analysis alone, so the shift
pass repairs slew and load on it as well. On the routed layout the tree has
563 buffers in 15 levels, with at most 64 loads on a net. In shift
``scan_en`` reaches its 10,090 SE pins between 4.42 and 5.51 ns after the
clock edge at the slow corner, its 4 ns input delay included, and meets
setup with 4.63 ns to spare. The other modes hold it at 0.

Repair after the tree
---------------------

The flow does not repair timing inside the tree step. Its hook sources
``constraints/arauca_gv.sdc`` again with ``::clock_tree_built`` set, so that
the port budgets count from the registers' mean clock arrival, and then
repairs setup and hold at both corners in func, with margins of 10 ps
(setup) and 15 ps (hold), and places the cells again. Func holds
``scan_en``, ``test_mode``, ``bist_mode`` and the TAP still, so
``flow/repair_modes.tcl`` then repairs slew, load, setup and hold in shift,
bist and capture on the same database, with the same margins, and once more
after global routing, where the func repair of that stage has run. With the
chains stitched, shift missed hold by 6.6 ps at FF on the routed layout
before the second pass was added, and capture missed setup by 3.8 ps
through a bank's test bypass before capture joined the passes. An input
that the constraints hold by case analysis gets no buffer from the flow, so
the tree hook puts one on each input that reaches logic directly
(``trst_n`` and ``scan_en``) and marks it dont-touch, because later repairs
remove buffers that gain no time. ``make flow-modes FLOW_MODES_STAGE=6_final``
reports every mode on the routed layout.

Measured
--------

``make flow-clocks`` runs ``scripts/clock_report.tcl`` on the routed
database with its extracted parasitics read for both corners. Insertion
delay is the arrival of the rising clock edge at a register's clock pin,
with the SDC's 5% derates: late at the slow corner and early at the fast
corner. The spread is the largest latency less the smallest and bounds the
skew between any two registers of the clock. Clock gates and macros are
left out of the register figures.

.. list-table:: Register clock pins on the routed layout (ps)
   :header-rows: 1

   * - clock
     - slow min / mean / max
     - slow spread
     - fast min / mean / max
     - fast spread
   * - ``core_clk``
     - 274.6 / 285.1 / 296.6
     - 22.0
     - 132.9 / 137.9 / 148.3
     - 15.4
   * - ``fab_clk``
     - 271.8 / 283.0 / 288.7
     - 16.9
     - 136.1 / 143.0 / 154.6
     - 18.6
   * - ``tck``
     - 124.3 / 125.4 / 125.9
     - 1.7
     - 61.8 / 63.6 / 64.0
     - 2.2

In shift the means of ``core_clk`` and ``fab_clk`` lie 2.1 ps apart at the
slow corner and 5.1 ps apart at the fast corner.

.. list-table:: Macro clock pins on the routed layout (ps)
   :header-rows: 1

   * - pin
     - slow
     - fast
   * - ``u_bank_0.u_ram/clk``
     - 275.0
     - 143.6
   * - ``u_bank_1.u_ram/clk``
     - 277.8
     - 144.3
   * - ``u_bank_2.u_ram/clk``
     - 275.7
     - 144.2
   * - ``u_bank_3.u_ram/clk``
     - 288.9
     - 147.5
   * - ``u_bank_4.u_ram/clk``
     - 248.2
     - 132.5
   * - ``u_bank_5.u_ram/clk``
     - 265.3
     - 139.9
   * - ``u_bank_6.u_ram/clk``
     - 262.7
     - 138.0
   * - ``u_bank_7.u_ram/clk``
     - 250.2
     - 132.3
   * - ``u_count_log.u_ram/clk``
     - 278.7
     - 144.6
   * - ``u_mask_store.u_ram/clk``
     - 272.9
     - 141.4
   * - ``u_scratch.u_ram/wclk``, ``rclk``
     - 227.1
     - 129.7

At the slow corner the banks and tracker macros are clocked from 37 ps
ahead of the register mean to 4 ps behind it. The scratch macro is 58 ps
ahead, because the tree step estimated its buffer's 60 um wire at 296 ps
and routing made it 68 ps faster. Every mode still meets setup and hold
with these latencies. The macros have a typical view only, so their own
delays in these figures are estimates.
