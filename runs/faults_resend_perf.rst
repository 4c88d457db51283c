Planted faults of the configuration resend and of PERF_SOLVE with drained samples
==================================================================================

Release 1.1 left two bench checks that had never been seen to fail on a
faulty design: the configuration sent again by the fabric within 16 core
cycles after a core reset (Interface, configuration copy), and PERF_SOLVE
counting the solves of samples whose models the drain drops (Interface,
register map, PERF_SOLVE). Each now has planted faults under ``[[fault]]``
in ``signoff/arauca_gv.faults.toml``, and the sign-off's ``faults`` check
plants each one in every whole run. The runs below were made in the
simulator on the RTL of commit ``8cfb9fd``, one bench run a fault, with the
bench of the same commit unless stated.

Resend after a core reset
-------------------------

A probe that printed the cycles from the core reset's release at the pin to
the core's configuration copy (``copy_take``) gave these times on the clean
RTL and on the planted late copy, over the six core resets of the ahb run:

.. list-table::
   :header-rows: 1

   * - Design
     - Release to copy, core cycles
   * - clean RTL
     - 11.4 to 12.4
   * - ``u_core_rst_fab`` fed from the core-side synchronizer (two stages later)
     - 14.1 to 15.6
   * - two more ``fab_clk`` stages on the fabric's core reset
     - 15.4 to 16.4
   * - three more ``fab_clk`` stages (``resend_late.patch``)
     - 17.4 to 18.4

All four passed the bench of 1.1. Its settle time after a core reset was the
later of 44 cycles after the reset's assertion, which it treated as a
configuration change, and 16 cycles after the release; with the reset held
for 10.5 cycles the first beat came about 34 cycles after the release, so
the 16-cycle bound was never the one tested. The bench now sets the settle
time to 16 cycles after the release, since the release clears both halves of
the copy handshake and the fabric sends the whole configuration again
(commit ``190d509``). With that bench:

- ``resend_late.patch`` (three more stages) fails the ahb run: the first beat
  of each core-reset trial takes the core's reset configuration, and its
  result packet differs from the model's (5 errors).
- ``resend_missing.patch`` (the copy request starts clear, so nothing is
  sent again) fails the ahb run with 11 errors; it failed the old bench too.
- The two-stage variants were not kept as faults. A copy that lands within
  the cycle after the 16th can pass, because the first beat of a set comes
  16 to 17 cycles after the release.

PERF_SOLVE with drained samples
-------------------------------

The drained scene of 1.1 (2,048 matches, seed 0x0E04) has a pass longer than
a solve, so the solver returns the dropped model before the job stops and
the tracker drops it in the drain. A PERF_SOLVE that left out models
returned after the stop (``perf_solve_drain.patch``) therefore passed the
degenerate run of 1.1, and so did one that took the solve time when the
tracker took the model rather than when the solver returned it. The bench
now runs the drained scene again with 64 matches, whose pass (125 cycles) is
far shorter than a solve, so the solver is still solving the last sample
when the job stops (commit ``190d509``). Its seed is 0x0E05: with 0x0E04 the
drained sample of that scene took a free column as well, and the scene's
premise check failed it; four other seeds were tried and three held.

- ``perf_solve_drain.patch`` fails the degenerate run on the new scene:
  "drained scene of 64 matches: PERF_SOLVE 1937, expected 1995 from the
  sample whose model is dropped".
- ``perf_solve_unscored.patch`` (the solve time taken when a scoring pass
  begins) fails the degenerate run at its all-degenerate F scenes
  ("PERF_SOLVE 0, expected 1 to 2500") and on the new scene. The 2,048-match
  scene does not catch it, because the dropped model is returned while the
  last counted model waits for its pass, and that pass then takes the
  dropped model's time.

On the clean RTL the workload, homography, small_sets, resets, ahb,
bist_tap, degenerate, collinear and bist_faults runs all passed with the new
bench.
