Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan later added
findings R14 to R18. Each row gives the failing case as it stood in the plan,
its severity, the fix taken into the specification, and the test or run that
covers it. Bench runs are named by their plusargs (``test=...``) in
``design.json``. Sign-off items are named as the sign-off command reports
them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every input registered before any logic, the result streamer
       learns of ``result_ready`` a cycle late and repeats or drops a beat,
       and the first beat of a set that follows ``match_last`` at once lands
       in the running job.
     - serious
     - The handshake inputs pass through a few gates into the enables of the
       first registers. Outputs stay registered. ``match_ready`` falls in the
       cycle after the last beat is taken.
     - ``test=small_sets`` (random ``result_ready``, two sets with no gap)
   * - R2
     - A reset asserted between clock edges reached ``match_ready`` late
       through a scan flop without asynchronous clear, and an AHB transfer
       just after ``fab_rst_n`` rose met a slave still in reset.
     - serious
     - The reset synchronizer catches the reset in two flops with
       asynchronous clear. ``fab_rst_n`` is the AHB reset, released
       synchronously by the fabric and used without a synchronizer. See also
       R15.
     - ``test=resets``
   * - R3
     - A reset of one domain alone cleared only its own half of a
       core-fabric handshake, so a toggle could start a phantom request, and
       an AHB read of core state during a core reset waited for an
       acknowledge that never came.
     - serious
     - Each reset is synchronized into the domain it handshakes with and
       clears both halves. Core-side AHB accesses during a core reset end at
       once with ERROR.
     - ``test=resets``, ``test=ahb``
   * - R4
     - A set smaller than the sample size can never yield distinct indices,
       so no hypothesis is counted, nothing stops the job and the match port
       stays closed.
     - serious
     - Such a set ends at once with status SHORT and an empty mask. Beats
       past 2,048 are taken, dropped and flagged.
     - ``test=small_sets`` (N = 1, s - 1, s, and 2,049 beats)
   * - R5
     - With ``scan_en`` held constant in every mode its network is never
       timed, and in shift every register behind a clock gate with its test
       enable at 1 is untimed.
     - serious
     - ``scan_en`` is left free in ``shift`` with its 40% input delay.
     - sign-off: constrained, slack and electrical in ``shift``
   * - R6
     - Scan port delays of 4 ns applied in the 1.25 ns and 2.5 ns modes give
       about -2.8 ns at ``scan_out``.
     - serious
     - Scan port budgets apply in ``shift`` only. Elsewhere ``scan_out`` has a
       false path with a written reason.
     - sign-off: sdc and slack in ``capture`` and ``func``
   * - R7
     - A unit whose clock gate is closed at power-up never sees its
       synchronous reset, so control outputs keep their power-up values.
     - serious
     - Every clock-gate enable includes the unit's reset, and the reset
       copies are on the ungated clock.
     - four-state simulation after reset; gate-level runs from random starts
   * - R8
     - BIST walking addresses 0 to 255 aliases the 64-word scratch macro, so
       a good macro fails at address 64.
     - minor
     - Each collar tests only its own depth.
     - ``test=bist_tap`` (BIST passes on good macros)
   * - R9
     - Measured from "sample ready", the F solve figure counts the wait
       behind the previous solve and reads about 4,000 cycles.
     - minor
     - Solve figures run from the solver taking the first beat of a sample
       to its model being valid for the lanes (PERF_SOLVE).
     - ``test=workload``, ``test=homography`` figures and the sign-off goals
   * - R10
     - Bumps at 50 um in a checkerboard give each rail one bump per
       5,000 um2, and a plain grid drops about 2.7% at peak, over the 2.4%
       that the limit means at peak load.
     - serious
     - The supply-only M8 and M9 mesh is sized from a drop estimate before
       it is drawn, with the bump array over the banks.
     - sign-off: ir
   * - R11
     - 256x32 macros laid flat turn their horizontal M4 supply bars
       vertical, parallel to the M5 straps.
     - serious
     - Every macro keeps an upright orientation.
     - sign-off: grid and macros; the floorplan check in CI
   * - R12
     - If the first synthesis picks two lanes, fixed bounds of 2,048 cycles a
       pass fail and "each lane between its two banks" means nothing.
     - minor
     - Throughput bounds scale with ``NUM_LANES``, and the floorplan script
       derives places from it.
     - sign-off: goals
   * - R13
     - A repeated or collinear sample gives a zero pivot, whose Newton-Raphson
       reciprocal never converges.
     - minor
     - A pivot below a stated fraction of its column's reference marks the
       column as failed (see R14), and the reciprocal is never taken of it.
     - ``test=degenerate``
   * - R14
     - Pure forward translation with matches balanced about the focus of
       expansion, or pure sideways motion, makes two columns of the F system
       equal. Partial pivoting swaps only rows, so the second of them has a
       zero pivot, every outlier-free sample is called degenerate, and the
       job returns no model.
     - serious
     - A column with no acceptable pivot becomes the free column and
       elimination goes on with the next column. The sample is degenerate
       only when a second column fails.
     - ``test=degenerate`` (forward, sideways and vertical translation in
       exact integers, where every sample takes the free-column rule and
       the job must return a model)
   * - R15
     - The asynchronous clear of the reset synchronizer, gating
       ``match_ready`` and ``result_valid`` directly, changes them between
       clock edges, inside the setup window of the neighbouring pipeline,
       which is not being reset and can be corrupted. Timing sign-off does not
       cover a path from an asynchronous port.
     - serious
     - Two plain flops follow the asynchronous-clear pair, and their output
       resets the units and the port registers, so both outputs change only
       on a ``core_clk`` edge. The cross-domain reset copies are built the
       same way.
     - ``test=resets`` (resets moved off clock edges, outputs checked only to
       change on ``core_clk`` edges)
   * - R16
     - A set that starts while BIST runs is accepted and its writes are lost
       behind the collars, so the job scores false matches and reports normal
       status. A first beat in the cycle of a BIST start was undefined.
     - serious
     - BIST is granted only when no set loads, no job runs and no result is
       pending. ``match_ready`` is 0 from the cycle after the grant until
       BIST ends. A first beat in the cycle of a start wins and the start is
       refused.
     - ``test=ahb`` (BIST start against a first beat and during a job)
   * - R17
     - With ``ahb_haddr`` registered before any logic and ``ahb_hrdata`` from
       a register, a zero-wait read is impossible. The repair of decoding the
       address directly returns old data in a read right after a write.
     - serious
     - Reads take one wait state and load ``ahb_hrdata`` from the registered
       address. Writes take none and load the register at the end of the
       data phase.
     - ``test=ahb`` (back-to-back write then read of one register)
   * - R18
     - ``bist_mode`` had case analysis in every mode, so the switch of about
       750 collar selects from the busy register was never timed, and a slow
       select could corrupt the first March write.
     - serious
     - ``bist_mode`` has no case analysis in the ``bist`` mode, so the path
       from the busy register through the collar selects is timed at 1.25 ns.
     - sign-off: slack in ``bist``

Changes after the RTL freeze
----------------------------

The RTL was frozen at ``3dbef1b``. Five changes have been made since, each
for the reason given: R19 after release 1.0, R20, the functional change of
release 1.2, R21, the metal-only change of release 1.3, and R22 and R23,
the functional changes of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - A BIST start that reaches the controller in the cycle in which it
       issues a result packet is granted, because the packet streamer leaves
       idle only at the next edge. BIST then owns the macros while the packet
       is streamed, so the mask beats carry BIST data and the mask store is
       overwritten. The invariant proof of the mask-store mutant found it
       (the proof on the frozen RTL failed at step 36 with a BIST grant in
       the cycle of a short set's packet start; see the mutants_03 run
       record).
     - serious
     - ``result_start`` counts as a pending packet in the controller's idle
       term, so such a start is refused, as the interface chapter asks.
     - ``test=ahb`` (BIST start swept across the end of a job) and the
       mask-store invariant proof
   * - R20
     - An H sample with three collinear points in one image only gives A of
       rank 8, so elimination returns a singular H (rank 2 or less), which
       maps the image onto a line and is scored like any other model. On a
       scene with a dominant line (lane markings, a kerb) such a model
       gathers the matches near the line as inliers. Failing case: the
       collinear run's scenes with three exactly collinear points in image 1
       or image 2 at each of the four triple positions, which release 1.1
       scores as models (see the collinear_01 run record).
     - serious
     - The solver tests the eight triples of an H sample on the
       multiply-add before elimination and marks the sample degenerate when
       one is collinear (Collinearity test in the solver chapter). The H
       solve grows from 734 to 772 cycles; a rejected sample takes 125.
     - ``test=collinear`` (each triple position in each image, both sides
       of the bound, an all-collinear image, a dominant line), the model's
       self-test, and six planted mutants of the test in the faults check
   * - R21
     - The IDCODE of release 1.2 (0x1A6C_5001) is also that of every
       earlier release, so a tester can't tell a die of a metal revision
       from one of 1.2 at the TAP. Failing case: the testbench's IDCODE
       check in ``test=bist_tap``, run on the routed netlist of release 1.2,
       reads 0x1A6C_5001 where 0x2A6C_5001 is expected.
     - minor
     - The version field (bits 31:28) steps to 2, IDCODE 0x2A6C_5001, a
       change of the constant alone. It is made on the 1.2 layout with two
       spare cells and new metal (Floorplan, section "Spare cells").
     - ``test=bist_tap`` on the RTL and on the routed netlist, and its run
       on the 1.2 netlist, which must fail (``make netlist-idcode-fault``)
   * - R22
     - The TAP synchronizes the running, done and refused flags into
       ``tck`` as three separate bits and takes the fail flags live under
       its synchronized done. A poll that goes from Update-DR straight to
       Select-DR-Scan captures two ``tck`` edges after the start request,
       while the synchronizer still holds the flags of the run before, so
       the program stops at once and records a pass for all 11 macros.
       Done and running, which change in the same core cycle, can also be
       captured as a mix. Failing case: ``test=bist_tap``, a second run
       with a fault in the count log, polled from Update-DR on the RTL of
       release 1.3, captures 0x1000 two ``tck`` cycles after the request,
       and a start refused during a load is captured as 0x3200 (the done
       and fail flags of the run before).
     - serious
     - The core holds its BIST state in a register that the TAP copies as
       one value under a four-phase handshake. Captures read 0 from the
       request until a copy taken after the core's acknowledge has
       arrived, and a start refused after a finished run hides that run's
       done and fail flags until the next grant. The IDCODE version steps
       to 3 (0x3A6C_5001), on a new layout.
     - ``test=bist_tap`` (a run polled from Update-DR with a planted fault,
       and refused starts polled the same way at each delay up to 12
       ``tck`` cycles) on the RTL and the routed netlist, and the
       sign-off's crossings check
   * - R23
     - STATUS[1] and STATUS[2] leave out a full set that the controller has
       not yet taken and the cycle in which it issues a packet, which the
       BIST grant counts as busy, so STATUS reads 0 in bits 3:0 while the
       engine holds work. Failing case: ``test=ahb``, STATUS read back to
       back across the last beat of a set of 40 reads 0x0031_0010 two core
       cycles after the last beat, and across the finish of a job of 60
       with a set of 8 loaded behind it reads 0x005D_0110 in the cycle of
       the packet's issue, on the RTL of release 1.3.
     - minor
     - STATUS[2:0] are built from the terms of the BIST grant: a first
       beat or a set loading, a held set or a job, and the packet's issue
       or streaming.
     - ``test=ahb`` (STATUS swept one core cycle at a time across the last
       beat of a set, a SHORT set, and the finish of a job with the next
       set loaded)
