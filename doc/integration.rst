Integration
===========

``arauca_gv`` is handed to chip integration as a hard block in ASAP7, and the
camera processor places two instances of it. The block is delivered as a
layout (GDS), an abstract (LEF), a timing model for each mode and corner
(Liberty), the boundary constraints of each mode (SDC), the routed netlist,
the parasitics of each corner, the scan chain description and the TAP
instruction table. The tables of this chapter between the comment lines
``generated`` and ``end generated`` are written by
``scripts/integration_tables.py`` from the layout and its views, and
everything else is kept by hand.

.. generated: run

The figures in this chapter come from the routed layout of run signoff_20 (commit ``c3b2062``) and from the views written from it.

.. end generated

Views
-----

``make handoff`` writes every view from the routed layout into
``build/handoff``, checks the views and lists their md5 sums. ``make views``
then copies the text views into the committed folder ``views/`` and this
chapter, with its tables filled anew, into ``doc/``. The GDS, the netlist and
the parasitics are large and are built, not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``arauca_gv.gds``
     - layout with the cells and macros merged in, copied from the flow
   * - ``arauca_gv.lef``
     - abstract: outline, pins, obstructions and the supply pins on M9
   * - ``arauca_gv_<mode>_<corner>.lib``
     - timing model, one cell ``arauca_gv`` a file, for the five modes at the
       slow and fast corners
   * - ``arauca_gv_<mode>.sdc``
     - boundary constraints of the mode: clocks, port budgets, case analysis
       at the ports and the exceptions on port paths
   * - ``arauca_gv.v``
     - routed netlist without filler, decap and tap cells
   * - ``arauca_gv_slow.spef``, ``arauca_gv_fast.spef``
     - parasitics extracted from the routed layout for each corner
   * - ``arauca_gv_chains.txt``
     - scan chains from ``scan_in`` to ``scan_out``, element by element
   * - ``arauca_gv_tap.txt``
     - TAP instructions as the RTL decodes them

.. generated: views

.. list-table::
   :header-rows: 1

   * - Committed view
     - Files
     - Size (kB)
   * - ``arauca_gv.lef``
     - 1
     - 129.5
   * - ``arauca_gv_<mode>_<corner>.lib``
     - 10
     - 1,436.0 to 1,685.8
   * - ``arauca_gv_<mode>.sdc``
     - 5
     - 2.8 to 3.1
   * - ``arauca_gv_chains.txt``
     - 1
     - 373.4
   * - ``arauca_gv_tap.txt``
     - 1
     - 1.0

.. end generated

Each committed view starts with a header that names its generator, the run
and the layout's commit. The run and the commit are read from
``views/SOURCE``, which is updated with the layout, so a rebuild of the same
layout gives the same bytes. The models are thinned where linear
interpolation between the remaining points of a table gives every dropped
value within 0.5 ps on each axis, which takes them from 2.1 MB to about
1.6 MB.

The views are checked by ``make handoff-check``, which ``make handoff`` runs.
Each check prints one line a miss and fails on a miss or on an input that
can't be read.

.. list-table::
   :header-rows: 1

   * - Check
     - Compares
   * - ``scripts/check_views.py``
     - the LEF with the routed DEF: size, every pin with its layers, shapes
       and edge, obstructions over the whole outline on M1 to M7, and the
       supply pins on M9 alone and clear of obstructions
   * - ``scripts/check_liberty.py``
     - every model with the block's own port timing in the same mode and
       corner, from a timing session on the routed database with that
       corner's parasitics and the mode's constraints
   * - ``scripts/check_chain_view.py``
     - the chain description with the routed DEF, element by element from
       ``scan_in`` to ``scan_out``, with lengths, clock domains and lockup
       latches
   * - ``scripts/check_tap_table.py``
     - the TAP table with a simulation of the TAP's RTL, code by code

Outline and pins
----------------

.. generated: outline

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - width by height
     - 197.183 um by 142.082 um
   * - area
     - 28,016 um2
   * - signal pins
     - 786
   * - supply pins
     - ``VDD`` (power), ``VSS`` (ground)

.. end generated

The pins are placed as Floorplan gives them under Pins.

.. generated: pins

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 70

   * - Edge
     - Pins
     - Layers
     - Ports
   * - west
     - 257
     - M4, M6
     - ``fwb_in_data``, ``fwb_in_valid``
   * - east
     - 257
     - M4, M6
     - ``fwb_out_data``, ``fwb_out_valid``
   * - north
     - 136
     - M5
     - ``ahb_haddr``, ``ahb_hburst``, ``ahb_hmastlock``, ``ahb_hprot``, ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``, ``ahb_hwdata``, ``ahb_hwrite``, ``fab_clk``, ``fab_rst_n``, ``irq``, ``scan_en``, ``scan_in``, ``scan_out``, ``tck``, ``tdi``, ``tdo``, ``tdo_en``, ``tms``, ``trst_n``
   * - south
     - 136
     - M5
     - ``core_clk``, ``core_rst_n``, ``match_data``, ``match_last``, ``match_ready``, ``match_valid``, ``result_data``, ``result_last``, ``result_ready``, ``result_valid``

.. end generated

The abstract blocks the routing layers over the whole outline. The top may
route over the block on M9 only, away from the supply pins.

.. generated: obstructions

.. list-table::
   :header-rows: 1

   * - Layers
     - Outline covered
   * - M1, M2, M3, M4, M5, M6, M7, M8, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
     - 100%
   * - M9
     - none, the supply pins only

.. end generated

Power
-----

``VDD`` and ``VSS`` are the only supply pins. They are the block's M9 straps,
and the chip connects to them from above.

.. generated: supply

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - y (um)
   * - ``VDD``
     - M9
     - 35
     - 1.6
     - 5.4
     - 2.151 to 139.869
   * - ``VSS``
     - M9
     - 36
     - 1.6
     - 5.4
     - 2.151 to 139.869

.. end generated

The grid was sized for bumps on a 50 um checkerboard with ``VDD`` and
``VSS`` alternating, the array anchored on the centre of ``u_bank_0.u_ram``,
each bump feeding the M9 straps of its rail under a 16 um pad, as Floorplan
gives under Power grid. Over one instance that places the bumps below.

.. generated: bumps

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 68

   * - Rail
     - Bumps
     - Feed points
     - Centre of the feed points of each bump (um)
   * - ``VDD``
     - 6
     - 73
     - (26.8, 37.2), (126.7, 37.2), (78.1, 87.2), (175.3, 87.2), (26.8, 135.2), (126.7, 135.2)
   * - ``VSS``
     - 6
     - 70
     - (75.4, 37.2), (178.0, 37.2), (26.8, 87.2), (126.7, 87.2), (75.4, 135.2), (178.0, 135.2)

.. end generated

The specification limits the static drop to 3% per rail at 1.25 times peak
load, held as 2.4% at the peak workload. The drops of the block and of the
chip add. With the bumps above, sign-off's analysis of signoff_03 reads a
worst drop of 1.06% (7.44 mV at 65.9 mW on the workload run), from the bumps
down to the cells, so the chip's grid, bumps and package must hold their own
drop at the bumps within the remaining 1.34% at that workload. A different
bump array or pad size needs the block's analysis again, and the chip's
figure is then the limit less the new block figure.

Clocks and resets
-----------------

The three clocks are asynchronous to each other in every mode except
``shift``. Their trees start at the block's clock pins. The table gives the
pin load and the earliest and latest arrival of the rising edge at the
registers, as the ``func`` models state them for a clock transition of 0 ps.

.. generated: clocks

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Load (fF)
     - Tree, slow (ps)
     - Tree, fast (ps)
   * - ``core_clk``
     - south
     - 12.27
     - 178.9 to 237.8
     - 114.3 to 141.0
   * - ``fab_clk``
     - north
     - 11.66
     - 184.6 to 214.6
     - 111.8 to 131.8
   * - ``tck``
     - north
     - 3.55
     - 114.5 to 124.5
     - 70.3 to 80.2

.. end generated

The minimum period of each clock is the shortest at which the block's own
paths meet setup, with the uncertainty of the mode. The periods to run at are
given in the specification under Clocks and modes.

.. generated: periods

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``, slow / fast (ps)
     - ``fab_clk``, slow / fast (ps)
     - ``tck``, slow / fast (ps)
   * - ``func``
     - 1,151.8 / 669.9
     - 621.8 / 342.8
     - 710.4 / 459.3
   * - ``shift``
     - 1,298.2 / 661.4
     - 621.8 / 342.8
     - 710.4 / 459.3
   * - ``capture``
     - 1,151.8 / 661.4
     - 621.8 / 342.8
     - 710.4 / 459.3
   * - ``bist``
     - 1,151.8 / 669.9
     - 621.8 / 342.8
     - 710.4 / 459.3
   * - ``jtag``
     - 1,151.8 / 669.9
     - 621.8 / 342.8
     - 710.4 / 459.3

.. end generated

In ``shift`` the tester drives ``core_clk`` and ``fab_clk`` from one source,
and the block times the paths between them with both clock pins on one edge.
Those paths lie inside the block, so no model holds them. Where a chain
passes between the two clocks a lockup latch takes the bit, which keeps
shift free of hold races for a skew between the two clock pins of up to half
the shift period.

Each reset is asserted and released as Arauca-GV interface gives under
Clocks and resets. At the boundary:

.. list-table::
   :header-rows: 1

   * - Reset
     - Sequence
     - The block when this reset alone is asserted
   * - ``core_rst_n``
     - Asserted at any time, held for at least 8 ``core_clk`` cycles with the
       clock running, released at any time. The release passes a
       synchronizer, and ``match_ready`` rises at the earliest on the fourth
       ``core_clk`` edge after it.
     - The job is abandoned and the memories become undefined.
       ``match_ready`` and ``result_valid`` fall on the third ``core_clk``
       edge. AHB accesses to core-side registers end with ERROR. The
       fabric-side registers keep their values and are sent to the core again
       after the release.
   * - ``fab_rst_n``
     - Asserted and released on a ``fab_clk`` edge by the fabric, with the
       port budget of an AHB input, and held for at least 8 ``fab_clk``
       cycles. The AHB slave answers from the first cycle after the release.
     - The AHB slave, the fabric-side registers and the valid bits of the
       frame-write bus are reset. The core's copy of the configuration takes
       the reset values within 40 ``core_clk`` cycles after the release. A
       running job continues, and its done event is lost while the fabric is
       in reset.
   * - ``trst_n``
     - Asynchronous. Held low in functional operation, because ``func``
       times the block with the TAP in reset.
     - The TAP goes to Test-Logic-Reset, the instruction to IDCODE and
       ``test_mode`` to 0. A BIST run already started continues.

At power-up all three resets are held low while the clocks start, and
``core_rst_n`` and ``fab_rst_n`` may then be released in either order.

Timing models
-------------

Each model is written in a router session of its own that reads the
libraries of one corner, with the SRAMs' typical view derated by 10% at both
corners. With both corners loaded, the fast model took the slow corner's
minimum period. The models carry no other derate, so the top applies its own
to the block's arcs as to any other cell. They are written without the
driving cells that the block's own timing puts on its inputs, because a
model counts such a driver into every arc from its input. They hold pin
loads, setup and hold checks, clock-to-output arcs (late, and early under an
``sdf_cond``), clock tree delays, minimum pulse widths and minimum periods,
and no power.

``scripts/check_liberty.py`` compares every setup and hold check, every
clock-to-output arc and every minimum period of each model with the same
figure taken from the block's own paths at zero transitions and no load
outside the pins. A figure may differ by 5 ps or 2%, whichever is larger. On
this layout the largest difference is below 1 ps. Port paths that an
exception bounds or removes in the block are left out of the comparison. A
model states a bounded port path as an ordinary setup check against the
clock pin, and still gives the clock-to-output arc of a port whose setup
check is removed.

Each model holds signals still by case analysis, and is valid only while the
chip holds them the same way. ``test_mode`` is set by the TAP's SCAN_MODE
instruction and ``bist_mode`` is the BIST busy register, so the chip holds
them through the TAP and the BIST procedure.

.. generated: case

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
   * - ``func``
     - ``bist_mode`` = 0, ``test_mode`` = 0, ``scan_en`` = 0, ``trst_n`` = 0
   * - ``shift``
     - ``test_mode`` = 1
   * - ``capture``
     - ``bist_mode`` = 0, ``test_mode`` = 1, ``scan_en`` = 0
   * - ``bist``
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``jtag``
     - ``bist_mode`` = 0, ``test_mode`` = 0, ``scan_en`` = 0

.. end generated

The models leave out every exception of the block's constraints that names a
``-to`` or a ``-through``, so they are tighter than the block on those paths.
The exceptions on port paths are in the mode's SDC, and the top must restore
the ones that the models leave out on each instance's pins. The exceptions
between ``core_clk`` and ``fab_clk`` inside the block concern no port.

.. generated: exceptions

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Exception on a port path
     - Modes
     - Left out of the models
   * - ``set_max_delay -ignore_clock_latency -from [get_ports {fab_rst_n}] -to [get_clocks {core_clk}] 2500.0000``
     - ``func``, ``capture``, ``bist``, ``jtag``
     - yes, the top restores it
   * - ``set_max_delay -ignore_clock_latency -from [get_ports {trst_n}] 10000.0000``
     - ``func``, ``shift``, ``capture``, ``bist``, ``jtag``
     - no
   * - ``set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n scan_in[*]}] 1250.0000``
     - ``func``, ``capture``, ``bist``, ``jtag``
     - no
   * - ``set_false_path -hold -from [get_ports {core_rst_n scan_in[*] trst_n}]``
     - ``func``, ``capture``, ``bist``, ``jtag``
     - no
   * - ``set_false_path -setup -to [get_ports {scan_out[*]}]``
     - ``func``, ``capture``, ``bist``, ``jtag``
     - yes, the top restores it
   * - ``set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n}] 1250.0000``
     - ``shift``
     - no
   * - ``set_false_path -hold -from [get_ports {core_rst_n trst_n}]``
     - ``shift``
     - no

.. end generated

The port budgets of the SDCs count from the mean clock arrival at the
block's registers, as the block's own constraints define them, and not from
the clock pins.

Scan test
---------

Scan is entered through the TAP. Loading SCAN_MODE into the instruction
register sets ``test_mode``, which stays 1 while the instruction stays, so
``trst_n`` must stay high and the TAP must not pass Test-Logic-Reset during
the whole test. In test mode each reset port reaches its registers directly,
past its synchronizer. Both resets are held high through shift and capture,
and may be pulsed in capture to test the reset paths.

In shift ``scan_en`` is high and the tester drives ``core_clk`` and
``fab_clk`` from one source at up to 100 MHz. The scan ports have a budget of
4 ns after the clock in shift. ``scan_en`` changes only while the clocks are
stopped, at least one shift period before the next rising edge, because its
tree is timed against the shift period alone. Capture runs with ``scan_en``
low and the functional periods from the chip's clock controller. The TAP
is left in Run-Test/Idle, with ``tms`` low, through shift and capture.

There are 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop
inverts the shifted bit, so a bit leaves a chain of odd length inverted. A
lockup latch sits where a chain passes between ``core_clk`` and ``fab_clk``,
is clocked like the flop before it and adds no shift cycle.

.. generated: chains

.. list-table::
   :header-rows: 1

   * - Chain
     - In
     - Out
     - Scan flops
     - Lockup latches
     - Domains from scan_in
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 635
     - 0
     - ``core_clk``
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 636
     - 0
     - ``core_clk``
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 637
     - 0
     - ``core_clk``
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 626
     - 0
     - ``core_clk``
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 626
     - 0
     - ``core_clk``
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 626
     - 2
     - ``core_clk`` then ``fab_clk`` then ``core_clk``
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 630
     - 2
     - ``core_clk`` then ``fab_clk`` then ``core_clk``
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 637
     - 0
     - ``core_clk``
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 631
     - 0
     - ``core_clk``
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 637
     - 0
     - ``core_clk``
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 631
     - 0
     - ``core_clk``
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 631
     - 1
     - ``fab_clk`` then ``core_clk``
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 637
     - 0
     - ``core_clk``
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 635
     - 0
     - ``core_clk``
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 626
     - 0
     - ``core_clk``
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 629
     - 0
     - ``core_clk``

.. end generated

At the top the chains of the two instances are joined in series:
``scan_out[i]`` of the first instance drives ``scan_in[i]`` of the second
through a ``DLLx1`` lockup latch clocked by the first instance's
``core_clk``, since the two instances' trees are not balanced with each
other. The chip then has 16 chains of twice the block's length and one load
takes as many shift cycles as the longest. A tester with 32 channels can
instead take each instance's chains on channels of their own. Both TAPs must
hold SCAN_MODE, which is loaded in one scan of their joined instruction
registers (see the TAP below).

Memory BIST
-----------

BIST tests all 11 macros of an instance in parallel with March C- at
``core_clk`` and takes about 2,600 cycles. It is started in either of two
ways, and only while the engine is idle (no set loading, no job running and
no result pending), otherwise the start is refused.

- Over AHB-Lite: write 1 to bit 0 of BIST_CTRL (0x02C). Poll BIST_CTRL until
  bit 1 (done) is set, or enable the BIST-done interrupt (IRQ_ENABLE bit 1)
  and wait for ``irq``. BIST_CTRL bit 2 shows a refused start. Then read
  BIST_FAIL (0x030), one fail flag a macro in bits 10 to 0, and the first
  failing address of each macro in BIST_ADDR0 to BIST_ADDR2 (0x034 to
  0x03C).
- Over the TAP: load BIST (1000), and update the 16-bit data register with
  bit 15 set. Then scan the same register again, with bit 15 shifted in as
  0, until the captured bit 12 (done) is set. Bits 10 to 0 are the fail
  flags, read as 0 until the run is done, bit 11 shows the run, and bit 13 a
  refused start. The first failing addresses can be read over AHB only.

The results stay until the next start or core reset, and BIST leaves the
macros' contents undefined. Macro numbers and the algorithm are given in
Arauca-GV interface under Memory BIST.

Test access port
----------------

.. generated: tap

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - IDCODE, 32 bits
   * - BIST
     - 1000
     - BIST, 16 bits
   * - SCAN_MODE
     - 1001
     - BYPASS, 1 bit, sets ``test_mode``
   * - BYPASS
     - 1111 and every other code
     - BYPASS, 1 bit

The instruction register has 4 bits, captures 0001 and holds IDCODE after a TAP reset. The IDCODE register captures 0x3A6C5001 (version 0x3, part 0xA6C5, manufacturer 0x000).

.. end generated

``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en``
is 1 in Shift-IR and Shift-DR. At the top the two instances' TAPs are joined
in series (``tdo`` of the first to ``tdi`` of the second) with ``tck``,
``tms`` and ``trst_n`` shared, which gives an instruction register of 8 bits
and puts both instances' BYPASS registers in the chain by default.

The block's IDCODE has a manufacturer field of 0, and the RTL is frozen, so
the field stays 0 in this block. It is no valid identity for the chip.
Integration gives the chip a TAP of its own at the pins (or a TAP linking
module), whose IDCODE holds the company's JEDEC manufacturer code and the
chip's part number, and reaches the two block TAPs behind it. The chip's
BSDL describes that TAP, and the test program expects the IDCODE of the
table above from each instance. Setting the block's own field would need a change of the RTL and a
new layout.

Known limits
------------

- The SRAMs have a typical view only, so every model figure that includes
  an SRAM is an estimate.
- The netlist leaves out the filler, decap and tap cells, so it serves
  simulation and timing. LVS of the chip must take the GDS.
- ASAP7 has one set of extraction rules, so the slow and fast parasitics are
  equal.
- The views have not been read back by a top-level flow.
