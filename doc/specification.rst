Arauca-GV specification
=======================

Arauca-GV is a RANSAC geometric verification engine for the ego-motion
estimator of an automotive front-camera processor. It takes up to 2,048 point
matches, draws minimal samples, solves a fundamental matrix (eight matches) or
a homography (four matches) for each sample, scores every match against each
model and returns the best model with its inlier mask. It is one flat block,
``arauca_gv``, in ASAP7 at 800 MHz, with 11 SRAM macros, production scan,
memory BIST and a TAP.

The RTL is frozen from commit ``3dbef1b``. A later RTL change needs a
reason from a report, a review finding or a failing test, and is recorded in
the runs table.

This chapter is the plan of the block: units, memories, clocks, modes, test
structure and budgets. What is seen at the ports and registers is in the
chapter "Arauca-GV interface". The arithmetic is in the chapters "Solver" and
"Datapath arithmetic", and the floorplan and power grid are derived in the
chapter "Floorplan".

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_load``
     - ``agv_load``
     - takes the match stream, writes match m to bank m mod 8 at address
       m div 8, counts N, sums the statistics, and derives the centroids and
       one power-of-two scale after the last beat
   * - ``u_sampler``
     - ``agv_sampler``
     - PRNG, draws distinct indices below N, fetches the sample from the
       banks in the slots the lanes leave free
   * - ``u_solver``
     - ``agv_solver``
     - one pipelined FP32 multiply-add under microcode, pivoted elimination,
       3x3 Jacobi rank-two step for F, Newton-Raphson reciprocal and
       reciprocal square root, block fixed point conversion, final
       denormalization
   * - ``g_lane[l].u_lane``
     - ``agv_lane``
     - scores one match every four cycles in block fixed point (Sampson error
       for F, transfer error for H) against a double-buffered model
   * - ``u_tracker``
     - ``agv_tracker``
     - inlier masks and counts, count log, best model, result packet
   * - ``u_ctrl``
     - ``agv_ctrl``
     - job sequencer, stopping rule, core-side registers, BIST grant,
       performance counters
   * - ``u_ahb``
     - ``agv_ahb``
     - AHB-Lite slave and fabric-side registers, configuration copy and
       register access across to the core
   * - ``u_fwb_west``, ``u_fwb_east``
     - ``agv_fwb_stage``
     - the two register stages of the 257-bit frame-write bus
   * - ``u_bist``
     - ``agv_bist``
     - March C- controller for the 11 macros
   * - ``u_tap``
     - ``agv_tap``
     - 1149.1 TAP with IDCODE, BYPASS, BIST and SCAN_MODE
   * - ``u_core_rst``, ``u_fab_rst_core``, ``u_core_rst_fab``
     - ``agv_reset_sync``
     - core reset, and the reset copies across the core-fabric crossing

``NUM_LANES`` (2, 4 or 8, dividing the bank count) sets the size. It was set
after the first synthesis to the value whose cell count came nearest 49,000
(see the runs table). Lane l serves banks l + k * ``NUM_LANES``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_bank_0`` ... ``u_bank_7``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - match store, one match a word
   * - ``u_scratch``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - solver scratch, one read and one write port
   * - ``u_count_log``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - inlier count of each hypothesis, a ring of 256
   * - ``u_mask_store``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - four inlier mask buffers of 64 words

Each macro sits in a wrapper that holds its BIST collar and, in test mode,
drives the read data from the write data, so no array value reaches a scan
flop. The kit's model of ``fakeregfile_64x64`` has the wrong ports, so the
project simulates its own. Only a typical timing view exists for the macros,
so sign-off derates them by 10%, and every figure that rests on them is an
estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func, capture, bist, jtag
     - shift
     - Setup / hold uncertainty
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - 35 / 10 ps
   * - ``fab_clk``
     - 2.5 ns
     - 10 ns
     - 75 / 10 ps
   * - ``tck``
     - 20 ns
     - 20 ns
     - 75 / 10 ps

The clocks are asynchronous, except in shift, where the tester drives
``core_clk`` and ``fab_clk`` from one source so that chains cross between
them through lockup latches. Crossings are synchronizers (two flops) for
single bits and toggles, and held data qualified by a synchronized request
for multi-bit values. Their delays are bounded in the constraints.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - TAP
   * - ``func``
     - 0
     - 0
     - 0
     - held in reset
   * - ``shift``
     - 1
     - free, 40% input delay
     - 0
     - holds SCAN_MODE
   * - ``capture``
     - 1
     - 0
     - 0
     - holds SCAN_MODE
   * - ``bist``
     - 0
     - 0
     - free
     - free
   * - ``jtag``
     - 0
     - 0
     - 0
     - free, engine idle

``test_mode`` leaves the TAP through the instantiated buffer
``u_tap/u_test_mode_buf`` and ``bist_mode`` leaves the BIST controller through
``u_bist/u_bist_mode_buf``. Case analysis is set on their output pins. In
the ``bist`` mode ``bist_mode`` has none, so that the switch of the collar
selects from the busy register is timed. Every mode closes setup at SS and
hold at SS and FF.

Every register resets synchronously, because the ASAP7 scan flops have no
asynchronous reset, except the TAP's registers and the first two stages of
each reset synchronizer. Each unit registers its own copy of its domain's
reset on the ungated clock, and each clock-gate enable includes the reset.

Test
----

Scan has 16 chains, one per ``scan_in``/``scan_out`` pair, with lengths within
2% of each other. Every register is a scan flop except those of the TAP and
the four stages of each reset synchronizer. Chains are stitched after
global placement in placement order by the project's own database scripts,
with no hop over 30 um and a DLLx1 lockup latch, clocked by the launching
flop's clock, where a chain passes between ``core_clk`` and ``fab_clk``. The
bus flops at the west and east edges and the AHB flops at the north edge form
their own stretches.

BIST runs March C- on all 11 macros in parallel at 800 MHz, each macro over
its own depth. The controller broadcasts address, data and operation through
a registered fan-out, and each collar compares its own read data.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - match and result ports
     - 715 ps from an input to its first register, 655 ps from a register to
       an output
   * - AHB ports
     - 1,050 ps
   * - bus ports
     - 1,300 ps; one fabric cycle (2,425 ps after uncertainty) for about
       180 um of wire between the stages
   * - lane read
     - macro clock to output 240 ps with the 10% derate, select, wire and
       setup within 1,215 ps after uncertainty, so the lane input register is
       placed at its banks' pin edge
   * - solver
     - multiply-add pipelined with no single-cycle accumulate loop; at most
       2,500 cycles per F model and 1,500 per H model
   * - throughput
     - each lane scores one match every four cycles; a pass of N matches takes
       4 * ceil(N / ``NUM_LANES``) cycles
   * - leakage
     - SLVT cells at most 25% of all cells; flops and clock buffers are not
       SLVT
   * - static IR drop
     - 3% per rail at 1.25 times peak load, held as 2.4% at the peak
       workload
