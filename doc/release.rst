Releases
========

Release 1.2
-----------

Release 1.2 of ``arauca_gv`` is release 1.1 with one functional change: the
homography solver marks a sample with three collinear points in either image
degenerate (R20 in the design review), in the die, core and pins of
release 1.1. It is commit ``44edeca``, signed off by run signoff_13
(``--record``, on commit ``63c7f49``, whose design and flow it holds
unchanged) and by run signoff_14 at the release bars (Sign-off below). The
contents, the rebuild and the hand-off are as for release 1.1 below, with the views in ``views/`` written from the 1.2 layout
(``views/SOURCE``).

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Function. Before elimination, the solver tests the four triples of the four
points of an H sample in each image, in the normalized coordinates, on the
one FP32 multiply-add under microcode, and marks the sample degenerate when
one triple is collinear: its count-log entry has the degenerate bit set and
a count of 0, it counts as a hypothesis, and no scoring pass runs for it
(Solver, section "Collinearity test"; Interface, the stopping rule and
PERF_SOLVE). A scene whose samples are all rejected ends at the stopping
rule or MAX_HYP with NO_MODEL. The F path is unchanged in function and
cycles. On the dominant-line scene of the collinear run, 1.1 and 1.2 return
the same model; no singular H won a pass on 1.1 there (``runs/collinear_01.rst``).
The degenerate run's set 2 now rejects its hypothesis 5 (image 2, triple
(0,1,2)).

Verification. The reference model, the bench (run ``test=collinear``), six
planted mutants of the test, and planted faults of the configuration resend
after a core reset and of PERF_SOLVE with drained samples, each caught by
its bench run (``runs/faults_resend_perf.rst``). The bench now tests the
resend at 16 cycles after the release, and a drained model returned after
the stop. The stitch ends every chain on a ``core_clk`` flop, and the rebuild
stamps hash the thread count, the platform and the flow's own scripts
(``runs/rebuild_content.rst``). ``make signoff`` proves the routed netlist
equal to the placed one after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (signoff_07)
     - 1.2 (signoff_13 and signoff_14)
   * - cells after synthesis / placed and routed
     - 56,885 / 70,939
     - 57,078 / 71,414 (816 spare cells in both)
   * - cell area / die
     - 9,765.2 um2 / 197.183 x 142.082 um (28,016 um2)
     - 9,798.0 um2 / the same die, core and pins
   * - utilization after routing / SLVT share
     - 62.0% / 4.5%
     - 62.1% / 4.2%
   * - worst setup at SS: func, capture, bist and jtag / shift
     - +55.9 ps / +718 ps
     - +58.7 ps / +761 ps
   * - worst hold at SS / FF
     - +41.3 ps / +10.4 ps
     - +39.8 ps / +11.0 ps
   * - H solve / rejected H sample / F solve, cycles
     - 734 / none / 1,995
     - 772 / 125 / 1,995
   * - power on the workload run / worst static drop
     - 66.1 mW / 1.07%
     - 65.7 mW / 1.06%
   * - scan
     - 623 to 634 flops, 8 lockup latches, longest hop 26.9 um
     - 630 to 636 flops, 8 lockup latches, longest hop 26.2 um, every chain
       ending on ``core_clk``
   * - BIST
     - 2,567 cycles
     - 2,567 cycles

The cells grew by 0.7% with the collinearity test and its hold buffers and
taps, and the cell area by 0.3%. Setup is bound in both by logic depth in
the load unit's statistics (in 1.2 ``u_load.data_q`` into
``u_load.square``, 24 stages, at +57.5 ps in the timing record of
signoff_13), and hold at FF by
``scan_in[14]`` into a solver register's scan input in shift (+11.0 ps) and
by the fabric-bus inputs into ``u_fwb_west`` in the other modes (+14.4 ps);
the ten worst paths of each mode are in ``runs/signoff_13_timing.rst``. The
first 1.2 layout (signoff_08) had a die sized by the flow from a starting
utilization, 0.15% larger than that of 1.1, with 231 of 788 pins moved; the
flow now holds the die, core and pins of 1.1 from its LEF
(``flow/outline_r1_1.txt``), and ``scripts/check_floorplan.py`` checks
every signal pin against it within 1 nm (Floorplan).

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``63c7f49``, with an empty build folder, rebuilt the block and ended in
SIGNOFF PASS with 30 checks passed and 4 not applicable (run signoff_13,
``runs/signoff_13.rst``); its figures are the record in
``runs/signoff.csv`` (commit ``c4f8f60``). ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``44edeca``, with an
empty build folder, rebuilt the same layout, views and picture and ended
in SIGNOFF PASS at the release bars with 31 checks passed, 3 not
applicable and nothing pending (run signoff_14, ``runs/signoff_14.rst``);
every figure equals the record. The commits between ``63c7f49`` and
``44edeca`` change only run records, documents and the names of three make
targets. The timing record of signoff_14 equals that of signoff_13.
Earlier whole runs of 1.2 (signoff_08 to signoff_12) failed or ended
without a verdict, for the reasons in ``runs/runs.csv``: the first lines of
ten fault patches, the out-of-memory killer, a hand-in, a stop by hand when
the 1.1 outline was taken up, and a restart of the machine.

Known weaknesses
~~~~~~~~~~~~~~~~

The README's list holds them; the collinear case of 1.1 is closed. In
short: the IDCODE manufacturer field is 0; the SRAM macros have
typical-only timing views; the four mutant survivors are proved equivalent
by invariants, but the direct miters of three are undecided and the proof
for ``discard`` rests on a list of its readers argued from the RTL; the
resend check passes a copy that lands in the 17th cycle after the release;
hold at FF has 11.0 ps of margin and setup 58.7 ps; the hand-off Liberty
models leave out the exceptions with ``-to`` or ``-through``; the
sign-off's ``rtl`` check leaves 610 to 682 compare points to random cycles,
which the project's own equivalence chain proves; release 1.1 was signed
off by a recording run alone, with no run at the release bars; and the
sign-off's ``faults`` check at 4 jobs came within 0.5 GB of a 48.3 GB
machine's memory in signoff_14.

Release 1.1
-----------

Release 1.1 of ``arauca_gv`` is the two-lane block at 800 MHz in ASAP7 with
11 SRAM macros, full scan in 16 chains, March C- memory BIST and an IEEE
1149.1 TAP, as the chapters of this folder describe it. It is handed to chip
integration as a hard block, and the camera processor places two instances.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen from commit ``3dbef1b`` and changed once for R19
     - ``rtl/``, file list in ``design.json``
   * - testbench, reference model and benches of the project's own checks
     - ``tb/``, ``tests/``
   * - invariant checkers of the surviving mutants
     - ``formal/``
   * - constraints of the five modes
     - ``constraints/arauca_gv.sdc``
   * - flow settings and hooks
     - ``flow/``, with the tool-specific make includes in ``tools/``
   * - sign-off configuration, locked limits and fault list
     - ``signoff/``
   * - hand-off views that integration reads (LEF, Liberty for each mode at
       the slow and fast corners, boundary SDC of each mode, scan chain
       description, TAP instruction table)
     - ``views/``
   * - integration notes
     - ``doc/integration.rst``
   * - run records
     - ``runs/``

The GDS, the routed netlist and the parasitics of each corner are built,
not committed. ``make signoff`` builds them from a clean checkout, and
``make handoff`` writes them with the other views into ``build/handoff``.

Rebuilding
~~~~~~~~~~

``make signoff`` runs synthesis, the flow to GDS, the project's own
measurements (chains, spare cells, clocks, utilization and threshold mix,
bump sources, scan shift simulation, four-state reset check, BIST and TAP
runs on the routed netlist), the hand-off views with their checks, the whole
sign-off run and the timing record. The flow is deterministic at a fixed
thread count (``FLOW_CORES=4``), and every stage reruns only when the
content of what it reads changes. The sign-off run compares the committed
views in ``views/`` with the ones just built.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 (commit ``61895ea``, run signoff_05) granted a BIST start that
reached the controller in the cycle in which it issued a result packet, so
BIST could own the macros while the packet was streamed and its mask beats
carried BIST data. Release 1.1 refuses such a start, as the interface
chapter always required (R19 in the design review). The ``ahb`` run sweeps
a BIST start across the end of a job, and the four surviving mutants are
proved equivalent to the RTL (``runs/mutants_03.rst``). The netlist changed,
so the layout and the views were rebuilt.

Sign-off
~~~~~~~~

Release 1.1 is commit ``9dbc282``. ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of it, with an empty build folder, rebuilt the block and
ended in SIGNOFF PASS with nothing pending (run signoff_07,
``runs/signoff_07.rst``), and recorded its figures in ``runs/signoff.csv``.
The run at the release bars on this commit has not been made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis / placed and routed
     - 56,885 / 70,939 (816 spare cells)
   * - die
     - 197.2 x 142.1 um (28,016 um2), 62.0% of the core used
   * - worst setup at SS / hold at SS and FF
     - +55.9 ps / +41.3 ps and +10.4 ps
   * - power on the workload run / worst static drop
     - 66.1 mW / 1.07%
   * - scan
     - 16 chains of 623 to 634 flops, 8 lockup latches, longest hop 26.9 um
   * - BIST
     - 2,567 cycles for all 11 macros

Known weaknesses
~~~~~~~~~~~~~~~~

- The homography path does not reject a sample whose four points include
  three collinear ones in one image only. The solver returns a singular H,
  which is scored like any other model. Catching it needs a determinant test
  in the solver, and the RTL is frozen.
- The IDCODE manufacturer field is 0. The RTL is frozen, so chip integration
  gives the chip a TAP of its own with the company's code
  (``doc/integration.rst``).
- The SRAM macros have typical-only timing views, derated by 10% at the slow
  and fast corners, so every timing and power figure that includes a macro
  is an estimate.
- The four surviving mutants are proved equivalent by invariants of the RTL
  (``runs/mutants_03.rst``). The proof for the lost reset of ``discard``
  rests on a list of its readers that is argued from the RTL, and the direct
  miters of three of them with the RTL are undecided.
- The checks of the configuration resend within 16 cycles after a core
  reset and of the exact PERF_SOLVE with drained samples have not been seen
  to fail on a faulty design.
- Hold at the fast corner has 10.4 ps of margin, and setup 55.9 ps at SS.
  The F and H pass intervals sit exactly on their bound of 4,096 cycles.
- The stitch does not steer chain ends. On this layout every chain ends on a
  ``core_clk`` flop.
- The hand-off Liberty models leave out the exceptions with ``-to`` or
  ``-through`` (``scan_out``, ``fab_rst_n``), which the top must restore. The
  Liberty check compares the worse of the rise and fall arcs of each path,
  and no top-level flow has read the views back.
- The rebuild stamps do not hash the thread count, the platform or the
  flow's own scripts under ``FLOW_HOME``.
