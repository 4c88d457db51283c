signoff_08
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 FLOW_CORES=4`` ran in a
fresh clone of commit ``8cfb9fd`` with an empty build folder: synthesis, the
flow to GDS, the project's own measurements, the hand-off views and their
checks, and the whole sign-off run with ``--record``. It took 1 h 19 min
(14:00 to 15:19). The netlist is the first of release 1.2, with the solver's
collinearity test (R20), and the stitch ends every chain on a ``core_clk``
flop.

The run ended in **SIGNOFF FAIL**: 29 checks passed, 4 were not applicable
(``frozen``, ``antenna``, ``levels``, ``record``), and ``faults`` stopped
with 14 of its 24 entries passed. The ten others, the four new faults of the
resend and PERF_SOLVE checks and the six collinearity mutants, were not
planted: the sign-off wants each fault patch to say in its first lines that
it is a deliberate test bug, and those began "Planted fault" or "Mutant of
the collinearity test". Commit ``5f38919`` fixes the first lines and nothing
else in them. ``make signoff`` stops at a failed sign-off, so the timing
record was not written.

The hand-off views that the run built are byte for byte those in ``views/``,
which were written from a build of the same inputs (``rebuilt`` passed, 19 of
19), so ``views/SOURCE`` names this run. The commit that it names,
``28c143d``, is the last one that changed an input of the layout (the RTL of
R20). Between it and ``5f38919`` only the bench's run list in
``design.json``, the ``signoff`` recipe of the Makefile and a tool log
changed among the files that synthesis and the flow read, and the rebuilt
netlists and views are equal.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      19 of 19 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  crossings    20 of 20 items passed, 269 s
   PASS  lvs          7 of 7 items passed, 295 s
   PASS  macros       15 of 15 items passed, 1619 s
   PASS  bench        14 of 14 items passed, 1697 s
   PASS  parasitics   3 of 3 items passed, 1793 s
   PASS  electrical   31 of 31 items passed, 1795 s
   PASS  slack        108 of 108 items passed, 1799 s
   PASS  corners      20 of 20 items passed, 1799 s
   PASS  power        5 of 5 items passed, 1828 s
   PASS  coverage     3 of 3 items passed, 1956 s
   PASS  routing      5 of 5 items passed, 2174 s
   PASS  ir           2 of 2 items passed, 2428 s
   PASS  equiv        6 of 6 items passed, 2584 s
   PASS  drc          3 of 3 items passed, 2728 s
   PASS  gatesim      18 of 18 items passed, 3028 s
   PASS  rtl          7 of 7 items passed, 3267 s
   PASS  exceptions   3 of 3 items passed, 3282 s
   PASS  clocks       55 of 55 items passed, 3283 s
   PASS  constrained  40 of 40 items passed, 3284 s
   PASS  sdc          49 of 49 items passed, 3286 s
   PASS  mutants      2 of 2 items passed, 3286 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   ERROR faults       14 of 24 items passed, 825 s
           error perf_solve_unscored: tests/faults/perf_solve_unscored.patch must say in its first lines that it is a deliberate test bug
           error resend_missing: tests/faults/resend_missing.patch must say in its first lines that it is a deliberate test bug
           error bound_constant: tests/mutants/collinear/bound_constant.patch must say in its first lines that it is a deliberate test bug
           ... the same for perf_solve_drain, resend_late, bound_compare,
           image_select, triple_index, zero_term and screen_flag
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL arauca_gv (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Figures against release 1.1
---------------------------

From the run's ``report.json`` and, for the chains, utilization and clocks,
the project's own measurements in the same ``make signoff``; those of 1.1
from signoff_07.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (signoff_07)
     - 1.2 (signoff_08)
     - Why it moved
   * - cells after synthesis (sign-off's count)
     - 56,885
     - 57,078 (+193)
     - the solver's collinearity test (microcode ROM of 163 words, two
       states, the ``collinear`` flag and the bound's exponent compare); the
       count was not broken down by unit
   * - placed and routed cells / cell area
     - 70,939 / 9,765.2 um2
     - 71,354 / 9,808.9 um2 (+0.4%)
     - the same logic, its hold buffers and taps
   * - die / core
     - 197.2 x 142.1 um, 28,016.2 / 26,553.2 um2
     - 197.3 x 142.2 um, 28,058.2 / 26,575.5 um2
     - the outline follows the 54% starting utilization of the larger
       netlist (``CORE_UTILIZATION``), so it grew by 0.15% and the pins
       moved with it; the goal of 28,100 um2 holds
   * - utilization after routing / SLVT share
     - 62.0% / 4.5%
     - 62.1% / 6.0% (4,277 cells, no SLVT flop)
     - not analysed; within the cap of 25%
   * - worst setup at SS (func, capture, bist, jtag)
     - +55.9 ps, ``u_load.square`` to ``u_load.sum_q2``
     - +52.4 ps, ``u_ctrl.slot[0]`` to ``g_lane[0].u_lane.pb1[27]``
     - the worst path is now in a lane; the timing record of the next run
       lists the ten worst of each mode
   * - setup at SS in shift
     - +718 ps
     - +698 ps
     -
   * - worst hold at SS / FF
     - +41.3 / +10.4 ps
     - +27.8 / +11.5 ps (FF in shift and bist, BIST collar into a bank's
       scan input)
     -
   * - power on the workload run / static drop
     - 66.1 mW / 1.07%
     - 66.0 mW / 1.06% (7.42 mV on VSS at the scratch macro)
     -
   * - chains
     - 623 to 634 flops, 8 lockup latches, longest hop 26.9 um
     - 625 to 636 flops (10,093), 9 lockup latches at the 9 domain changes,
       longest hop 27.2 um, every chain ending on ``core_clk``
     - the stitch's chain end rule, and the new solver flops
   * - clock insertion at SS, mean and spread
     - ``core_clk`` 277.6 / 21.3 ps, ``fab_clk`` 271.1 / 21.4 ps
     - ``core_clk`` 262.6 / 24.0 ps, ``fab_clk`` 251.2 / 17.1 ps, ``tck``
       115.4 / 1.8 ps
     -
   * - H solve / rejected sample / F solve, cycles
     - 734 / none / 1,995
     - 772 / 125 / 1,995
     - the eight triple tests before elimination
   * - ``rtl`` compare points left to random cycles
     - 612 of 31,559
     - 682 of 31,803
     - see the README's weaknesses

The equivalence chain of the project (RTL to synthesized, placed and routed
netlists) proved each step in this run. The chain check, the scan shift
simulation of all 16 chains, the four-state reset check and the BIST and TAP
runs on the routed netlist passed, and the 816 spare cells were kept.
