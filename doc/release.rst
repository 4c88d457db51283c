Release 1.1
===========

Release 1.1 of ``arauca_gv`` is the two-lane block at 800 MHz in ASAP7 with
11 SRAM macros, full scan in 16 chains, March C- memory BIST and an IEEE
1149.1 TAP, as the chapters of this folder describe it. It is handed to chip
integration as a hard block, and the camera processor places two instances.

Contents
--------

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
----------

``make signoff`` runs synthesis, the flow to GDS, the project's own
measurements (chains, spare cells, clocks, utilization and threshold mix,
bump sources, scan shift simulation, four-state reset check, BIST and TAP
runs on the routed netlist), the hand-off views with their checks, the whole
sign-off run and the timing record. The flow is deterministic at a fixed
thread count (``FLOW_CORES=4``), and every stage reruns only when the
content of what it reads changes. The sign-off run compares the committed
views in ``views/`` with the ones just built.

Changes from release 1.0
------------------------

Release 1.0 (commit ``61895ea``, run signoff_05) granted a BIST start that
reached the controller in the cycle in which it issued a result packet, so
BIST could own the macros while the packet was streamed and its mask beats
carried BIST data. Release 1.1 refuses such a start, as the interface
chapter always required (R19 in the design review). The ``ahb`` run sweeps
a BIST start across the end of a job, and the four surviving mutants are
proved equivalent to the RTL (``runs/mutants_03.rst``). The netlist changed,
so the layout and the views were rebuilt.

Sign-off
--------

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
----------------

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
