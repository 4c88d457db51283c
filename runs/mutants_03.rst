mutants_03
==========

The four survivors of ``mutants_02`` had no port behaviour that separates
them, and their whole-design equivalence proofs had ended without a verdict.
This run proves each of them equivalent to the RTL by an invariant of the
unchanged design, and on the way found a real fault in the RTL, which was
fixed (R19 of the design review).

Method
------

Each survivor changes the design only in cycles where a condition holds: the
mask store's ``rdata`` with ``read_done`` at 0, the controller's ``pop``
while a model is shown for a second cycle, the solver's ``free_valid``
outside ``S_LOAD`` and ``S_DECIDE``, and the controller's ``discard`` after a
core reset that found it at 1. A checker in ``formal/`` states, for the
unchanged RTL, that in each such cycle no register or port can see the
difference. If that holds in every cycle reached from reset, the mutant's
registers and ports follow the unchanged design's in every cycle, so the two
are equivalent. For ``discard`` the checker runs two shadow flags with the
mutant's update and no reset (one that keeps updating during the unit reset,
as the patch does, and one that holds then), and checks every reader of
``discard`` in the controller and the tracker, the tracker's clock gate
included. The list of readers and why each check suffices are in the
checker's header. That link is argued from the RTL and is not machine
checked.

``scripts/mutant_invariant.sh NAME`` binds ``formal/NAME.sv`` into
``arauca_gv`` and proves it with SymbiYosys:

* clock gates become the enables of the flops behind them (the kit's clock
  gate and buffer from ``formal/agv_formal_cells.v``);
* the SRAM macros and the flops of ``fab_clk`` and ``tck`` are cut, so their
  outputs are free in every cycle, and so are the data registers (every flop
  of 16 bits or more in the solver, the lanes, the load unit, the sampler and
  the tracker, register-array words included). Free values allow more than the
  design does, so a proof holds for the design too;
* asynchronous resets become synchronous to ``core_clk``;
* ``core_rst_n`` is held low for eight cycles and is free after that, every
  other input is free from the start (``scan_en`` and ``test_mode``
  included), and registers without a reset start at any value;
* properties count from the cycle after every core unit was in its reset.

The checker's lemmas (state codes in use, the BIST hold, the sampler's
framing against the solver's beat count, the start-time queue, the count-log
handshake, the quiet state before a job's first loop) make each property
inductive, and 3-step induction proves them together in about 3 s each
(``make mutant-invariants``).

The BIST race
-------------

The first run, on the frozen RTL and with the property-directed engine, gave
a counterexample for the mask-store invariant at step 36: a short set's
packet was issued, and a BIST start that reached the controller in the same
cycle was granted, because the idle term checked ``streaming`` but not
``result_start``. BIST then owned the macros while the streamer read the mask
store. The fix adds ``result_start`` to the idle term (commit ``6238e46``),
and the ``ahb`` run now sweeps a BIST start across the end of a job one core
cycle at a time. On the old RTL that sweep fails::

   BENCH FAIL ahb at 108732.245 ns: set 50, result beat 6 of 7: got 0000000200000002 last 1, model 0000000200400014 last 1
   BENCH FAIL ahb at 112095.036 ns: BIST granted in core cycle -2 relative to the header, before the last beat of the packet was taken in cycle 16

With the fix, 20 of its 21 starts are refused and the one after the packet is
granted, and every packet matches the model.

Results
-------

.. list-table::
   :header-rows: 1

   * - survivor
     - invariant on the RTL
     - miter of mutant and RTL
   * - ``u_mask_store.held_data[28]`` stuck at 0
     - failed on the frozen RTL (R19); proved after the fix, 13 properties
     - no verdict after 2,635 s (property-directed search still open)
   * - reset of ``u_ctrl.discard`` lost
     - proved, 12 properties (the readers' list is argued)
     - no verdict in 3,000 s
   * - ``u_ctrl.model_shown`` stuck at 0
     - proved, 23 properties
     - no verdict after 2,812 s
   * - ``S_LOAD`` match stuck at 1 in ``u_solver.free_valid``
     - proved, 1 property
     - proved equivalent in 571 s

``scripts/mutant_miter.sh`` is the direct check: both designs flattened the
same way, the macros, the slow-clock flops and the data registers cut so
that the two designs share their outputs and the miter compares their
inputs, undefined constants set to 0 in both, and ABC's ``dprove`` from a
start of zeros with every input free (``make mutant-miters``). It proved a
comment-only patch equal in 5 s.

Planted faults
--------------

Each check was seen to fail on a bad design:

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - result
   * - BIST race of R19 put back (``tests/faults/bist_race.patch``)
     - mask-store invariant, property-directed
     - fails at step 21 (the BIST hold lemma); on the frozen RTL without
       lemmas the property itself failed at step 36
   * - same
     - mask-store invariant, 3-step induction
     - no proof (induction fails)
   * - ``reading`` kept through a core reset
       (``tests/faults/reading_reset.patch``)
     - discard invariant, property-directed
     - fails at step 2
   * - job-done event inverted (``tests/faults/miter_event.patch``)
     - miter
     - not equivalent, output asserted in frame 28

``make mutant-invariant-fault`` and ``make mutant-miter-fault`` run them and
pass only when every fault is found.

Not checked
-----------

The miters of three survivors stay undecided, so their equivalence rests on
the invariant proofs. The discard proof leans on the argued list of readers.
The cuts keep timing out of the picture: the proofs are of the zero-delay RTL
with a synchronous view of the reset, and say nothing of the netlist. The
mutation check itself was run again only as part of signoff_06.
