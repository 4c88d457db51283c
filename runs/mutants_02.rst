mutants_02
==========

The six survivors of ``mutants_01`` were taken one by one against the RTL and
the interface chapter. Two of them change port behaviour that the chapter did
not pin down, so the chapter now gives the figure and the bench checks it.
For the other four no port behaviour was found, and the equivalence proofs
that would retire them did not reach a verdict.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
     - result
   * - ``u_core_rst.meta`` stuck at 1
     - The mutant drops one synchronizer stage, so ``match_ready`` rises on
       the fifth ``core_clk`` edge after the release instead of the sixth.
       "Clocks and resets" now gives the sixth edge exactly for a release at
       least 0.2 ns from every edge. The ``resets`` run releases the core
       reset at 0.2, 0.35, 0.5, 0.65 and 0.8 of a cycle after an edge and
       checks ``match_ready`` low after edges 1 to 5 and high after the sixth.
     - caught (``resets``)
   * - ``u_ahb.copy_dirty`` stuck at 1
     - The mutant starts a new configuration copy as soon as the last one
       ends, so the copy handshake is always busy and a write waits for the
       copy under way (up to about 20 more cycles). The chapter now says
       that a write with no configuration write or reset release in the 40
       cycles before reaches the core within 7 ``core_clk`` cycles. The
       ``ahb`` run writes CONFIG eight times after such a quiet interval,
       each time followed by a one-match set whose first beat is taken 7
       cycles after the data phase. The model bit of the SHORT header shows
       which copy the core held.
     - caught (``ahb``)
   * - reset of ``u_ctrl.discard`` lost
     - No port behaviour found. The flag only acts in ``J_LOOP`` and
       ``J_DRAIN`` and on the tracker's buffers, which are empty after a
       reset, and the unchanged design holds it at 1 between any two jobs
       anyway. The next ``job_start`` clears it in both designs.
     - survives; proof inconclusive
   * - ``u_ctrl.model_shown`` stuck at 0
     - No port behaviour found. The solver keeps ``smp_ready`` low while its
       model waits for the tracker, so no sample start is pushed between the
       rise of ``sol_valid`` and the transfer. The extra pops of the mutant
       therefore find the start-time queue empty.
     - survives; proof inconclusive
   * - ``S_LOAD`` case match stuck at 1 in ``u_solver.free_valid``
     - No port behaviour found. In the mutated netlist the ``S_DECIDE`` arm
       keeps its priority, and the ``S_LOAD`` arm only clears the flag when
       ``beat_full`` is set, which happens in ``S_LOAD`` alone. The 9-match
       repeated set of the ``degenerate`` run gave the same packets, count
       log and PERF_SOLVE (117 cycles) with and without the mutant in the
       mutated bench of the earlier check.
     - survives; proof inconclusive
   * - ``u_mask_store.held_data[28]`` stuck at 0
     - No port behaviour found. The streamer samples the mask store only in
       the cycle after its own read, where ``read_done`` selects the macro
       output, and no packer write falls into a packet because the
       hypothesis loop waits for the previous packet.
     - survives; proof inconclusive

Equivalence proofs
------------------

``make mutant-proofs`` applies each patch of ``tests/mutants/`` (the four
survivors above without a test) to a copy of ``rtl/``, writes the mutated
design in Yosys's gate cells (``scripts/mutant_netlist.sh``) and compares it
with the word-level reference of the unchanged RTL in the equivalence
checker, in its two-way mode from a reset of all three domains
(``tools/mutant_proofs.mk``). The held-data mutant was run with a budget of
1,800 s. The search ended without a verdict after 1,297 s: it found no
relation between the registers, and no trace that shows a difference at a
port (3,542 registers of the reference stayed unknown).

No counterexample was found, and no proof either, so the mutant is not
retired. The other three patches were then run at commit ``4b6a54f`` with
one thread and a budget of 3,600 s each
(``make mutant-proof-NAME MUTANT_THREADS=1 MUTANT_WALL_S=3600``). Each
ended without a verdict (exit 2) after about 2,550 s, with the same
diagnosis: no relation between the registers was found, no trace showed a
difference at a port, and 5,100 to 6,400 registers of the reference stayed
unknown::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2522 s; no-proof no relation between the registers was found

So none of the four survivors is proved equivalent, and none has a test that
kills it. Each of the four rests on an
invariant of the control logic around it (no packer write during a packet,
no sample start while a model waits, ``beat_full`` only in ``S_LOAD``, the
flag idle outside a loop), which a proof has to find or be given as a hint.

Mutation check
--------------

``signoff run signoff/arauca_gv.toml --only mutants -j 4`` on the working
tree, default draw:

.. list-table::
   :header-rows: 1

   * - draw
     - mutants_01
     - mutants_02
     - bar
   * - all modules
     - 28 of 30
     - 28 of 30
     - 26
   * - control logic
     - 16 of 20
     - 18 of 20
     - 14

The check took 1,482 s. Every run passed with no mutant on. In the control
draw, mutant 96 (``copy_dirty``) now fails ``ahb`` and mutant 110
(``u_core_rst.meta``) fails ``resets``:

.. code-block:: text

   BENCH FAIL ahb at 7138.495 ns: set 2, result beat 0 of 7: got 0000000000001201 last 0, model 0000000000001001 last 0
   BENCH FAIL resets at 207293.595 ns: release 0.20 of a cycle after an edge: match_ready 1 after edge 5, expected a rise on the sixth

Mutants 12 and 27 were proved equivalent by the check itself, and 100
(``u_bist.busy`` in ``engine_idle``) was set aside by its RAM rule and
redrawn, as before. Four survivors are left:

* 13, ``rtl/agv_ram32.sv:77``: ``u_mask_store.held_data[28]`` stuck at 0
* 24, ``rtl/agv_ctrl.sv:146``: reset of ``u_ctrl.discard`` lost
* 105, ``rtl/agv_ctrl.sv:249``: ``u_ctrl.model_shown`` stuck at 0
* 107, ``rtl/agv_solver.sv:1173``: ``S_LOAD`` case match stuck at 1 in the
  logic of ``u_solver.free_valid``

Interface points settled
------------------------

* Configuration after a core reset. The slave sends the configuration again
  by itself, and it reaches the core within 16 ``core_clk`` cycles after
  ``core_rst_n`` rises, later than ``match_ready``. A set that must use it
  starts no earlier. The bench now times sets after a core reset to that
  figure (it allowed eight ``fab_clk`` cycles and then 40 core cycles), and
  the ``ahb`` run sends a one-match set at exactly 16 cycles after four core
  resets with a non-default configuration.
* PERF_SOLVE and the drain. The solver finishes every sample it has taken
  before the stop, and the RTL counts those solves. The chapter says so, and
  the model now draws and solves the one or two samples after the stop
  (``agv_drained``). The ``degenerate`` run has an exact forward scene of
  2,048 matches whose three counted samples take a free column and whose
  fourth, drawn after the stop, has none. PERF_SOLVE must read 1,995.

Run times
---------

Verilator CPU time of each run in ``signoff run signoff/arauca_gv.toml
--only design,bench,coverage -j 4`` on the RTL, before these changes (seven
runs, without ``bist_faults``) and after:

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
   * - workload
     - 1.01
     - 0.81
   * - homography
     - 0.89
     - 0.89
   * - small_sets
     - 1.68
     - 1.44
   * - resets
     - 5.71
     - 5.92
   * - ahb
     - 1.66
     - 1.94
   * - bist_tap
     - 2.39
     - 2.15
   * - degenerate
     - 2.48
     - 4.27
   * - bist_faults
     -
     - 1.44
   * - total
     - 15.8
     - 18.9

The check passes: design 14 of 14, bench 13 of 13 (every run ends with
BENCH PASS), coverage 3 of 3 with lines at 97.743 % and branches at 94.708 %.

Not checked
-----------

The check of the configuration copy after a core reset and the exact
PERF_SOLVE of the drained sample have not been seen to fail on a bad design.
The proofs of the four survivors stay open, and ``make mutant-proofs`` has not
been seen to pass or to find a difference.
