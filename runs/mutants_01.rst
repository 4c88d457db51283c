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
     - no port behaviour depended on it with all-ones masks under every
       result stall pattern tried; the tracker takes each mask word from its
       own register
   * - reset of ``u_ctrl.discard`` stuck off
     - a core reset swept over eight offsets across the drain, followed by
       STATUS, a BIST start and a checked job, did not show it; the flag
       appears to be cleared again before anything reads it
   * - ``u_ahb.copy_dirty`` stuck at 1
     - the configuration copy is sent again with the same values; job
       results and core-side wait states (6 to 8) were identical
   * - ``u_ctrl.model_shown`` stuck at 0
     - PERF_SOLVE is now checked exactly (1,995 and 734 cycles) and matched
       in every job, including jobs where a model waits for the lanes
   * - ``S_LOAD`` case match stuck at 1 in ``u_solver.free_valid``
     - the free-column path is reached (the exact translation scenes and
       three samples of an older rounded scene take it), yet packets, count
       logs and PERF_SOLVE were identical under the mutant in every run
   * - ``u_core_rst.meta`` stuck at 1
     - ``match_ready`` rises on the 6th edge after release in the RTL and on
       the 5th with the mutant; the specification bounds the latency only
       from below, because a synchronizer's latency is not exact

Commit ``523c5a1`` added exact-integer translation scenes (every sample
takes the free-column rule), exact PERF_SOLVE values, a core reset swept
across the drain, configuration writes at the edge of the 40-cycle rule and
BIST starts from both sources in one cycle. A mutation run at commit
``fba8d4d`` still leaves the same six survivors with the same score. No
port behaviour that separates any of them was found, so each stays listed
as a survivor; the first five may be equivalent to the design at the ports,
which has not been proved.
