mutants_01
==========

The mutation check of the testbench (``make bench-ci`` in a clean checkout
of commit ``78961b5``, seed of the sign-off command's default draw) passes:
28 of 30 mutants drawn over all modules and 16 of 20 in control logic are
caught, against the bars of 26 and 14. Six survivors remain, and each still
needs a better test:

.. list-table::
   :header-rows: 1

   * - survivor
     - why the bench misses it
   * - ``u_mask_store.held_data[28]`` stuck at 0 (``agv_ram32``)
     - the tracker takes each mask word in the cycle after its read, so the
       held copy of the read word is not seen at the ports in any run
   * - reset of ``u_ctrl.discard`` stuck off
     - needs a core reset during the drain of a hypothesis loop, a window
       that the bench does not yet aim at
   * - ``u_ahb.copy_dirty`` stuck at 1
     - the configuration copy is sent again with the same values, which no
       port shows within the 40-cycle rule
   * - ``u_ctrl.model_shown`` stuck at 0
     - changes PERF_SOLVE only when a model waits for the lanes, and the
       bench checks that figure against its bound, not its exact value
   * - ``S_LOAD`` case match stuck at 1 in ``u_solver.free_valid``
     - the free-column path of the elimination is reached only by exact
       data, and the bench's translation scenes are rounded to pixels
   * - ``u_core_rst.meta`` stuck at 1
     - moves the release of the core reset by one edge, which the
       specification allows, because a synchronizer's latency is not exact

Commit ``523c5a1`` added exact-integer translation scenes (every sample
takes the free-column rule), exact PERF_SOLVE values, a core reset swept
across the drain, configuration writes at the edge of the 40-cycle rule and
BIST starts from both sources in one cycle. A mutation run at commit
``fba8d4d`` still leaves the same six survivors with the same score, so
these tests do not yet reach them, and each stays open. The last one cannot
be told apart at the ports.
