Arauca-GV interface
===================

Arauca-GV (top level ``arauca_gv``) takes a set of up to 2,048 point matches on
the match port, estimates a fundamental matrix (F, eight matches a sample) or a
homography (H, four matches a sample) by RANSAC, and returns the best model
with its inlier count and inlier mask as one packet on the result port. The
fabric's frame-write bus passes through the block in exactly two fabric cycles.
Software configures the engine, reads its status and starts memory BIST over
AHB-Lite. A 1149.1 TAP gives IDCODE, BYPASS, BIST and the scan-mode switch.

The number formats and the arithmetic of every unit are given in the chapters
"Solver" and "Datapath arithmetic". This chapter covers what is seen at the
ports and registers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``core_clk``
     - 1.25 ns
     - load, sampler, solver, lanes, tracker, control, BIST, all macros, the
       core half of each crossing
   * - ``fab_clk``
     - 2.5 ns
     - AHB-Lite slave and registers, both bus stages, the fabric half of each
       crossing
   * - ``tck``
     - 20 ns (at most 50 MHz)
     - TAP and its data registers

The three clocks are asynchronous to each other. Every clock must run during
the reset of its domain for at least 8 cycles of that domain, and after the
release of a reset no other transfer is accepted on the ports of that domain
before the stated first cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Kind
     - Effect of this reset alone
   * - ``core_rst_n``
     - Asserted asynchronously, released through a synchronizer. The
       synchronizer has two flops with asynchronous clear followed by two
       plain flops, and the second plain flop resets every core register
       synchronously. In test mode the port reaches the registers directly.
       ``match_ready`` and ``result_valid`` then take the reset on the
       first ``core_clk`` edge at which ``core_rst_n`` is low, the other
       core registers on the second, and ``match_ready`` rises on the second
       edge after the release.
     - The job in progress is abandoned and the banks, scratch, count log and
       mask store contents become undefined. ``match_ready`` and
       ``result_valid`` fall on the third ``core_clk`` edge after
       ``core_rst_n`` falls (two synchronizer flops, then the port register),
       stay low until the end of the reset, and change only on ``core_clk``
       edges. A result packet in flight is cut short without
       ``result_last``. AHB accesses to core-side registers end with an ERROR
       response while the core is in reset, as seen by the fabric side. The
       fabric-side registers keep their values, and the configuration is sent
       again to the core after the release. The core-side registers return to
       their reset values.
   * - ``fab_rst_n``
     - Asserted and released synchronously to ``fab_clk`` by the fabric (the
       AHB reset), used without a synchronizer. A synchronized copy resets the
       core half of every fabric-to-core handshake.
     - The AHB slave, the fabric-side registers (configuration back to reset
       values, interrupt status cleared) and the valid bits of both bus stages
       are reset. The slave answers from the first cycle after the release.
       The core's copy of the configuration is replaced by the reset values
       within 40 ``core_clk`` cycles after the release, so a job that starts
       later uses them. A job already running continues with the configuration
       it captured at its first beat. A set whose first beat is taken while
       ``fab_rst_n`` is low uses the configuration of before the reset or the
       reset values. Job-done and BIST-done events that happen while the
       fabric is in reset are lost.
   * - ``trst_n``
     - Asynchronous, as 1149.1 requires.
     - The TAP goes to Test-Logic-Reset, the instruction register to IDCODE
       and ``test_mode`` to 0. A BIST run already started continues.

A transfer on a port in the first cycle after its domain's reset ends is
accepted normally, and the AHB slave answers a transfer whose address phase is
the first cycle after ``fab_rst_n`` rises. When ``core_rst_n`` rises at least
0.2 ns away from every ``core_clk`` edge, ``match_ready`` rises on exactly the
sixth ``core_clk`` edge after the release (four synchronizer flops, the unit's
registered copy of the reset, then the port register) and is then a normal
ready. A release closer to an edge can add one cycle.

Ports
-----

Every output comes from a register. Data inputs are registered before any
logic. The handshake inputs ``match_valid``, ``match_last``, ``result_ready``,
``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite`` and ``ahb_hready`` pass through a
few gates into the enables of the first registers. So do ``ahb_haddr[7:5]``,
through one OR gate, because the slave must know in the address phase whether
a transfer goes to a fabric-side register (no wait state for a write) or
elsewhere.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and reset (south edge)
   * - ``match_valid``
     - in
     - 1
     - core
     - a match beat is offered
   * - ``match_ready``
     - out
     - 1
     - core
     - the load unit takes the beat (transfer when both are 1)
   * - ``match_data``
     - in
     - 64
     - core
     - match word: x1 [15:0], y1 [31:16], x2 [47:32], y2 [63:48], signed
       16-bit integers (pixel units, or any fixed unit used for the threshold)
   * - ``match_last``
     - in
     - 1
     - core
     - the beat ends the set
   * - ``result_valid``
     - out
     - 1
     - core
     - a result beat is offered
   * - ``result_ready``
     - in
     - 1
     - core
     - the receiver takes the beat
   * - ``result_data``
     - out
     - 64
     - core
     - result beat (see Result packet)
   * - ``result_last``
     - out
     - 1
     - core
     - the beat ends the packet
   * - ``fab_clk``, ``fab_rst_n``
     - in
     - 1
     -
     - fabric clock and AHB reset (north edge)
   * - ``fwb_in_valid``, ``fwb_in_data``
     - in
     - 1, 256
     - fab
     - frame-write bus from the west
   * - ``fwb_out_valid``, ``fwb_out_data``
     - out
     - 1, 256
     - fab
     - frame-write bus to the east, two ``fab_clk`` cycles later
   * - ``ahb_hsel`` ... ``ahb_hwdata``
     - in
     -
     - fab
     - AHB-Lite slave inputs (``haddr`` 12 bits, ``hwdata`` 32 bits)
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - fab
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - fab
     - level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1
     - tck
     - TAP inputs, sampled on the rising edge of ``tck``
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - tck
     - TAP output and its enable, changed on the falling edge of ``tck``
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 16
     - core or fab
     - scan shift enable and chain inputs (shift mode only)
   * - ``scan_out``
     - out
     - 16
     - core or fab
     - chain outputs; low in the RTL, connected when the chains are stitched.
       Outside shift a chain output follows its last flop, which may have no
       reset, so its value is undefined until the chains are loaded

Match port
~~~~~~~~~~

A set is a run of beats ending with ``match_last``. ``match_ready`` stays 1
through a set, so a set loads at one beat a cycle. Match m of the set (m
counted from 0) is stored in bank m mod 8 at address m div 8. The load unit
counts N and sums the statistics of the chapter "Datapath arithmetic". Beats
after the 2,048th of a set are taken and dropped, and the result header flags
the overflow. ``match_ready`` falls in the cycle after the beat with
``match_last`` is taken, so a beat offered in that cycle waits for the next
set.

``match_ready`` is 1 only when all of these hold: the core is out of reset,
BIST is not running and has not been granted, and the banks are free (no set
loading since its last beat, no hypothesis loop of an earlier job running).
It rises again once the hypothesis loop of the job has ended and drained
(models and samples already in the solver are finished and dropped). The next set can then
load while the previous result packet is still being sent, and its hypothesis
loop starts after the receiver has taken the last beat of the previous packet.
While a result packet is pending, at most two more sets are taken: one with
N < s (s = 8 for F and 4 for H), whose packet comes next, and one more in
the banks.

A set with fewer matches than the sample size (N < 8 for F, N < 4 for H) ends
at once with a result packet whose status is SHORT.

Result port
~~~~~~~~~~~

The result port is a valid/ready stream. A beat is transferred in a cycle
where ``result_valid`` and ``result_ready`` are both 1. While ``result_valid``
is 1 and ``result_ready`` is 0, ``result_data`` and ``result_last`` hold.
Every beat is sent exactly once, whatever the pattern of ``result_ready``.

Frame-write bus
~~~~~~~~~~~~~~~

``fwb_out_valid`` and ``fwb_out_data`` equal ``fwb_in_valid`` and
``fwb_in_data`` two ``fab_clk`` cycles earlier. Data is registered only in a
cycle whose valid is 1, so ``fwb_out_data`` holds its last valid value while
``fwb_out_valid`` is 0. The valid bits are reset by ``fab_rst_n``; the data
registers are not. A fabric reset drops the beats in both stages, and at its
first edge ``fwb_out_data`` may take the data of stage 1.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[7:2]`` (a word index) and ignores
``ahb_haddr[11:8]`` and ``ahb_haddr[1:0]``. A transfer is taken when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1. Only 32-bit accesses
are supported: ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot`` and
``ahb_hmastlock`` are not used. IDLE and BUSY transfers get a zero-wait OKAY
response.

* A write to a fabric-side register completes with no wait state. The register
  takes ``ahb_hwdata`` at the end of the data phase, so a read in the next
  transfer returns the new value.
* A read of a fabric-side register (offsets 0x000 to 0x01C) has one wait
  state. The address is
  registered at the end of the address phase, ``ahb_hrdata`` is loaded during
  the wait state from that address, and ``ahb_hreadyout`` rises with it.
  ``ahb_haddr`` must be registered before any logic and ``ahb_hrdata`` must
  come from a register, which leaves no zero-wait read.
* Every other access starts with one wait state with an OKAY response,
  while the registered address is decoded. An access to a core-side register
  then crosses to ``core_clk`` and back, with wait states until the core
  answers (at most 24 ``fab_clk`` cycles at the nominal clocks). Writes and
  reads are taken by the core in the order given.
* While the core is in reset (as seen by the synchronized copy of
  ``core_rst_n`` in the fabric domain), an access to a core-side register
  completes with a two-cycle ERROR response (``ahb_hresp`` 1 with
  ``ahb_hreadyout`` 0, then both 1) after the first wait state, and a write
  is lost. A core reset that arrives while a core-side access waits ends that
  access with ERROR too. The fabric sees the core leave reset on the fourth
  ``fab_clk`` edge after ``core_rst_n`` rises (the fifth for a release close
  to an edge), and core-side accesses get ERROR until then.
* Unmapped addresses read as 0 and ignore writes, with an OKAY response
  after the first wait state.
* Registers read back the value written. Where a value of 0 is replaced
  (MAX_HYP, SEED), the replacement happens in the core's copy. Bits
  outside a register's fields read 0, and writes to them are ignored.

Fabric-side registers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4147_5601
     - block identity and revision
   * - 0x004
     - INFO
     - RO
     - see fields
     - [3:0] ``NUM_LANES``, [7:4] bank count (8), [19:8] largest set (2,048)
   * - 0x008
     - CONFIG
     - RW
     - 0
     - [0] model: 0 fundamental matrix (8-point), 1 homography (4-point)
   * - 0x00C
     - THRESHOLD
     - RW
     - 0x000400
     - [23:0] squared inlier threshold in squared coordinate units, unsigned
       with 8 fraction bits (reset value 4.0)
   * - 0x010
     - MAX_HYP
     - RW
     - 0x0400
     - [15:0] largest hypothesis count of a job; 0 is taken as 1
   * - 0x014
     - SEED
     - RW
     - 0x2545_F491
     - [31:0] PRNG seed of the next job; 0 is taken as 0x2545_F491
   * - 0x018
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] job done (last result beat taken), [1] BIST done. At the
       nominal clocks an event is shown by the 16th ``fab_clk`` edge after
       the core's event pulse, and ``irq`` follows one edge later.
   * - 0x01C
     - IRQ_ENABLE
     - RW
     - 0
     - [1:0] enables of the IRQ_STATUS bits

Configuration (CONFIG, THRESHOLD, MAX_HYP, SEED) is copied to the core after
every write and after each reset. A job uses the copy that the core holds
when its first beat is taken. At the nominal clocks a write reaches the
core within 40 ``core_clk`` cycles after its data phase, so software that
waits that long before the first beat of a set knows which values the set
uses. A write that follows no other configuration write and no reset release
within 40 ``core_clk`` cycles finds no copy under way and reaches the core
within 7 ``core_clk`` cycles after its data phase, at the nominal clocks. A
write during a job affects only later jobs.

After a core reset the slave sends the configuration it holds again by
itself, so software need not write it again. At the nominal clocks the copy
reaches the core within 16 ``core_clk`` cycles after ``core_rst_n`` rises,
which is later than the rise of ``match_ready``. A set whose first beat is
taken before then uses the reset values, so software that needs its own
configuration offers the first beat no earlier than 16 cycles after the
release, at the nominal clocks. The bounds in this section hold at the
periods of the clock table. The copy takes both ``core_clk`` and
``fab_clk`` cycles, so a longer ``fab_clk`` period lengthens every bound:
with ``fab_clk`` at 5 ns the copy after a core reset takes 22 ``core_clk``
cycles, and a set that follows the 16-cycle advice runs on the reset
configuration.

Core-side registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x020
     - STATUS
     - RO
     - [0] set loading (from the cycle of its first beat), [1] job running
       (a loaded set waiting for the controller, waiting for the previous
       packet, normalization, hypothesis loop or denormalization), [2] result
       packet pending (from the cycle in which the controller issues the
       packet to its last beat), [3] BIST running, [4] BIST done since the
       last start, [5] last BIST start refused, [15:8] status code of the
       last finished job, [31:16] finished jobs (wraps). From the first beat
       of a set to the last beat of its packet, at least one of bits 2:0 is
       1, and a BIST start is granted only in a cycle in which all three are
       0.
   * - 0x024
     - JOB_HYP
     - RO
     - [15:0] hypotheses counted in the last finished job
   * - 0x028
     - JOB_BEST
     - RO
     - [11:0] best inlier count of the last finished job, [27:16] its N
   * - 0x02C
     - BIST_CTRL
     - RW
     - write [0] = 1: start BIST. Read: [0] running, [1] done, [2] last start
       refused
   * - 0x030
     - BIST_FAIL
     - RO
     - [10:0] fail flag of each macro (see Memory BIST)
   * - 0x034
     - BIST_ADDR0
     - RO
     - first failing address of macros 0 to 3, 8 bits each, macro 0 in [7:0]
   * - 0x038
     - BIST_ADDR1
     - RO
     - macros 4 to 7
   * - 0x03C
     - BIST_ADDR2
     - RO
     - macros 8 to 10 in [23:0]
   * - 0x040
     - LOG_INDEX
     - RW
     - [7:0] count-log entry read by LOG_DATA
   * - 0x044
     - LOG_DATA
     - RO
     - count-log entry: [11:0] inlier count, [12] degenerate, [31:16]
       hypothesis number (see Tracker)
   * - 0x048
     - PERF_SOLVE
     - RO
     - [15:0] longest solve of the last job, in ``core_clk`` cycles from the
       solver taking the first beat of a sample to its model being valid for
       the lanes. Samples that the solver takes before the job stops and
       finishes in the drain count, although their models are dropped
   * - 0x04C
     - PERF_PASS
     - RO
     - [15:0] cycles from the first to the last bank read of the last complete
       scoring pass of the last job, both counted (4K - 3 for K reads a lane)
   * - 0x050
     - PERF_MATCHES
     - RO
     - [11:0] matches scored in that pass
   * - 0x054
     - PERF_INTERVAL
     - RO
     - [15:0] longest interval between the starts of consecutive scoring
       passes of the last job, the interval from the first pass to the second
       excluded

The perf registers are cleared when a job's first beat is taken and updated
during the job. LOG_DATA during a hypothesis loop returns the entry once the
tracker leaves the count log free, so the access can wait longer.

Result packet
-------------

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - 0 (header)
     - [7:0] status, [8] overflow (beats past 2,048 were dropped), [9] model
       (0 F, 1 H), [23:12] N (matches stored), [35:24] best inlier count,
       [51:36] hypotheses counted, other bits 0
   * - 1 to 5
     - the best model in pixel coordinates as nine FP32 values c0 to c8
       (row-major), c(2j-2) in [31:0] and c(2j-1) in [63:32] of beat j; the
       upper half of beat 5 is 0
   * - 6 to 5 + ceil(N/64)
     - inlier mask, bit i of beat 6 + j for match 64j + i; bits at or past N
       are 0
   * - last
     - ``result_last`` is 1 on the last beat

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00 OK
     - a model was found (best inlier count at least 1)
   * - 0x01 SHORT
     - N is below the sample size; no hypothesis was drawn, the model is zero
       and the mask is all zero
   * - 0x02 NO_MODEL
     - every hypothesis was degenerate or had no inlier; the model is zero and
       the mask is all zero

A job ends when the hypothesis count reaches the count that the stopping rule
gives for the best inlier ratio so far, or MAX_HYP. The hypothesis count
includes degenerate samples. A homography sample with three collinear points
in either image is degenerate (see Collinearity test in the solver chapter):
its count-log entry has bit 12 set and a count of 0, PERF_SOLVE counts its
cycles like those of any other sample, and no scoring pass is run for it. A
scene in which every sample is degenerate ends with NO_MODEL.

Memory BIST
-----------

BIST runs March C- ({w0} up; {r0, w1} up; {r1, w0} up; {r0, w1} down; {r1,
w0} down; {r0}) with all-zero and all-one words on all 11 macros in parallel
at ``core_clk``, about 2,600 cycles. Each macro is tested over its own depth
(64 words for the scratch macro, 256 for the others). Macro numbers: 0 to 7
the banks ``u_bank_0`` to ``u_bank_7``, 8 ``u_scratch``, 9 ``u_count_log``,
10 ``u_mask_store``. A macro fails when any read differs from the expected
word, and its first failing address is the address of its first such read in
test order. The scratch macro takes only the addresses below 64, so its
descending elements start at 63. The first failing address of a macro that
passes reads 0, and so do the bits of BIST_FAIL and BIST_ADDR2 above macro 10.

BIST is started by a write of BIST_CTRL or by the TAP's BIST instruction. The
start is granted only when the engine is idle: no set loading, no job running
and no result packet pending, from the cycle in which the controller issues
the packet to its last beat. A start at any other time is refused, which sets
the refused flag, and nothing else changes. A first match beat taken in the
same cycle as a start request wins, and the start is refused. From the cycle
after the grant until BIST ends, ``match_ready`` is 0 and the macros are
connected to the BIST collars. The BIST results stay until the next start or
core reset. BIST leaves the macros' contents undefined.

Test access port
----------------

The TAP follows the state machine and the instruction and data register
rules of IEEE 1149.1. The block has no boundary-scan register, so EXTEST,
SAMPLE and PRELOAD are left to the chip's TAP (Integration). The instruction
register has 4 bits, and its capture value is 0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001 (reset value)
     - 32 bits, 0x3A6C_5001 (version 3, part 0xA6C5, manufacturer field 0,
       to be set at chip integration). The version field tells the
       releases apart (table below).
   * - BIST
     - 1000
     - 16 bits. Capture: [10:0] fail flags, read as 0 until the run is
       done, [11] BIST running, [12] done, [13] last start refused. Bits
       15:14 capture 0. Update with bit 15 set requests a BIST start. The
       request is held until the core acknowledges it, so a TAP reset
       withdraws a request that the core has not seen and never starts a
       run. A request made while the core is in reset, or up to 6
       ``core_clk`` cycles after ``core_rst_n`` rises, is acknowledged and
       dropped: no run starts and no flag is set. A request 8 or more cycles
       after the release is taken. The TAP copies the core's BIST state
       as one value every 6 ``tck`` cycles, so a capture shows the state
       of up to 10 ``tck`` cycles before it at the nominal clocks. While
       ``core_rst_n`` is low, a capture may keep the state from before
       the reset. From the update that requests a start until a copy
       taken after the core's answer has arrived, 12 ``tck`` cycles at
       most at the nominal clocks, bits 13:0 capture 0. If the start is
       refused while done is set, bits 12 and 10:0 then capture 0 until
       the next start is granted or ``trst_n`` falls, so the capture
       that ends a poll never shows a run from before the request.
   * - SCAN_MODE
     - 1001
     - bypass register (1 bit). While this instruction is in the instruction
       register, ``test_mode`` is 1.
   * - BYPASS
     - 1111, and every unused code
     - bypass register (1 bit)

``tdo`` and ``tdo_en`` change on the falling edge of ``tck``. ``tdo_en`` is 1 in
Shift-IR and Shift-DR.

.. list-table:: IDCODE of each release
   :header-rows: 1

   * - Release
     - IDCODE
     - Made by
   * - 1.0, 1.1, 1.2
     - 0x1A6C_5001
     - placement and routing
   * - 1.3
     - 0x2A6C_5001
     - metal and vias alone, on spare cells of the 1.2 layout
   * - 1.4
     - 0x3A6C_5001
     - placement and routing

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - bank reads of the lanes against sample fetches
     - each bank has one read slot in eight for its lane (two with eight
       lanes) and the others for sample fetches; a fetch waits for a free
       slot, and the lanes never wait
   * - AHB write of configuration during a job
     - the job keeps the configuration captured at its first beat
   * - AHB or TAP BIST start during a job, a load or a pending result
     - refused, and reported in STATUS, BIST_CTRL and the TAP's BIST register
   * - AHB and TAP BIST starts in the same cycle
     - one BIST run, started once
   * - BIST start while BIST runs
     - refused
   * - first match beat in the cycle of a BIST start
     - the beat is taken and the start is refused
   * - result back-pressure while a new set arrives
     - the new set loads once the previous hypothesis loop has ended; its own
       hypothesis loop waits until the previous packet's last beat is taken
   * - job-done or BIST-done event in the cycle of a write that clears it
       in IRQ_STATUS
     - the event wins and the bit stays set
   * - AHB read of LOG_DATA during a hypothesis loop
     - answered when the tracker leaves the count log free
   * - core reset during a core-side AHB access
     - the access ends with ERROR
