Release 1.0
===========

Release 1.0 of ``arauca_gv`` is the two-lane block at 800 MHz in ASAP7 with
11 SRAM macros, full scan in 16 chains, March C- memory BIST and an IEEE
1149.1 TAP, as the chapters of this folder describe it. It is handed to chip
integration as a hard block, and the camera processor places two instances.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen from commit ``3dbef1b``
     - ``rtl/``, file list in ``design.json``
   * - testbench, reference model and benches of the project's own checks
     - ``tb/``, ``tests/``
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

Sign-off
--------

Release 1.0 is commit ``61895ea``. ``make signoff SIGNOFF_FLAGS=--release``
in a fresh clone of it, with an empty build folder, rebuilt the block and
ended in SIGNOFF PASS at the release bars, with nothing pending (run
signoff_05, ``runs/signoff_05.rst``). The main figures lie within 2% of
those that signoff_03 recorded on the same layout in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis / placed and routed
     - 56,898 / 71,396 (816 spare cells)
   * - die
     - 197.1 x 142.0 um (28,002 um2), 62.0% of the core used
   * - worst setup at SS / hold at SS and FF
     - +41.2 ps / +25.4 ps and +5.7 ps
   * - power on the workload run / worst static drop
     - 65.9 mW / 1.06%
   * - scan
     - 16 chains of 623 to 634 flops, 6 lockup latches, longest hop 26.4 um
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
- Four mutants still survive the testbench (``runs/mutants_02.rst``):
  ``u_mask_store.held_data[28]`` stuck at 0, the lost reset of
  ``u_ctrl.discard``, ``u_ctrl.model_shown`` stuck at 0 and the ``S_LOAD``
  match in ``u_solver.free_valid``. No port behaviour was found that
  separates them, and the equivalence proofs of each against the RTL ended
  without a verdict after 1,300 to 2,570 s, so none is proved equivalent.
  The mutation check passes its bars (28 of 30 and 18 of 20).
- The checks of the configuration resend within 16 cycles after a core
  reset and of the exact PERF_SOLVE with drained samples have not been seen
  to fail on a faulty design.
- Hold at the fast corner has 5.7 ps of margin, on the fabric-bus input
  ports. Setup has 41.2 ps at SS, on logic-depth paths of the solver, the
  load unit and the sample slot into the lanes (``runs/signoff_03.rst``),
  and the F and H pass intervals sit exactly on their bound of 4,096
  cycles.
- The stitch ends chain 3 on a ``fab_clk`` flop, whose path to
  ``scan_out[3]`` is listed as a crossing of scheme other. The stitch does
  not yet prefer ``core_clk`` flops at chain ends.
- The hand-off Liberty models leave out the exceptions with ``-to`` or
  ``-through`` (``scan_out``, ``fab_rst_n``), which the top must restore. The
  Liberty check compares the worse of the rise and fall arcs of each path,
  and no top-level flow has read the views back.
- The rebuild stamps do not hash the thread count, the platform or the
  flow's own scripts under ``FLOW_HOME``.
