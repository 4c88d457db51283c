signoff_14
==========

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4 FLOW_CORES=4`` ran in
a fresh clone of commit ``44edeca`` with an empty build folder: synthesis,
the flow to GDS, the project's own measurements, the hand-off views and
their checks, the whole sign-off run at the release bars and the timing
record. It took 2 h 7 min (11:34 to 13:41, on a machine whose cores ran at
2.6 GHz; the sign-off alone 1 h 55 min, of which ``faults`` 26 min). Commit
``44edeca`` differs from ``63c7f49``, the commit of ``signoff_13``, only in
run records, documents and the names of three make targets, and its
``runs/signoff.csv`` holds the figures of ``signoff_13``.

The run ended in **SIGNOFF PASS** with 31 checks passed and 3 not
applicable (``frozen``, ``antenna``, ``levels``), with nothing pending and
nothing left unrun. Its ``record`` check compared the run's figures with
``runs/signoff.csv`` at the release bars and passed all 26 items. The
``rebuilt`` check found the committed views of ``views/`` equal to the ones
that the run built, and ``make flow-picture`` on its layout gives
``doc/layout.png`` byte for byte (the clone stayed clean afterwards).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      19 of 19 items passed, 10 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  lvs          7 of 7 items passed, 286 s
   PASS  crossings    20 of 20 items passed, 1784 s
   PASS  power        5 of 5 items passed, 2377 s
   PASS  equiv        6 of 6 items passed, 2774 s
   PASS  ir           2 of 2 items passed, 2823 s
   PASS  bench        14 of 14 items passed, 3314 s
   PASS  macros       15 of 15 items passed, 3320 s
   PASS  parasitics   3 of 3 items passed, 3372 s
   PASS  electrical   31 of 31 items passed, 3373 s
   PASS  corners      20 of 20 items passed, 3375 s
   PASS  slack        108 of 108 items passed, 3375 s
   PASS  coverage     3 of 3 items passed, 3435 s
   PASS  routing      5 of 5 items passed, 3493 s
   PASS  rtl          7 of 7 items passed, 3822 s
   PASS  gatesim      18 of 18 items passed, 4178 s
   PASS  drc          3 of 3 items passed, 4189 s
   PASS  mutants      2 of 2 items passed, 4711 s
   PASS  exceptions   3 of 3 items passed, 5368 s
   PASS  clocks       55 of 55 items passed, 5369 s
   PASS  constrained  40 of 40 items passed, 5370 s
   PASS  sdc          49 of 49 items passed, 5371 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       25 of 25 items passed, 1549 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS arauca_gv: 31 passed; not applicable: frozen, antenna, levels

The machine used at most 47.9 GB of its 48.3 GB (47,871 MiB of 48,330, in
``faults``, which builds four benches at once at ``SIGNOFF_CORES=4``;
sampled every 30 s with ``free``); the checks before it used at most
18.3 GB. That is closer to the machine's limit than in ``signoff_13``
(46.1 GB), and it is listed in the README's weaknesses.

Figures
-------

Every figure that the run wrote equals that of ``signoff_13`` to the
precision of ``runs/signoff.csv`` (``report.json``: setup slack 0.058698 ns, hold slack 0.010992 ns, 57,078
cells after synthesis, die 28,016 um2, core 26,553 um2, cell area 9,798 um2,
wire length 501,503 um, 65.681 mW, 115,184 timed endpoints, 20 exceptions
over 2,592 endpoints, H solve 772 and F solve 1,995 cycles, pass intervals
4,096 and 4,096 cycles, 4,093 cycles for 2,048 matches on two lanes, BIST
2,567 cycles). The project's own measurements in the same ``make signoff``
are equal to those of ``signoff_13`` line for line:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - chains (``scripts/check_chains.py``)
     - 16 chains of 630 to 636 flops (10,093), 8 lockup latches at the 8
       domain changes, longest hop 26.2 um (chain 7), every chain ending on
       a ``core_clk`` flop; ``make scan-sim`` shifts every chain with no
       wrong bit
   * - utilization and threshold mix (``scripts/layout_figures.py``)
     - 71,414 cells, 9,798.0 um2, 62.1% of the core; 2,993 SLVT cells
       (4.2%), no SLVT flop, latch or clock-tree buffer
   * - clocks at SS, mean and spread (``scripts/clock_report.tcl``)
     - ``core_clk`` 282.0 / 25.7 ps, ``fab_clk`` 277.6 / 23.7 ps, ``tck``
       114.6 / 1.8 ps
   * - floorplan (``scripts/check_floorplan.py``)
     - die, core and every signal pin on the outline of release 1.1
   * - spare cells
     - 816 of 816 kept
   * - equivalence chain (RTL to synthesized, placed and routed netlists)
     - each step proved
   * - four-state reset check, BIST and TAP on the routed netlist
     - pass
   * - hand-off views and their checks
     - 0 misses, views equal to the committed ones

The sign-off's ``rtl`` check again left 610 of 31,676 compare points to
20,000 random cycles (README, Known weaknesses). The timing record that
``make timing-record`` wrote at the end of the run is equal to
``runs/signoff_13_timing.rst`` apart from that file's title and the
shortened build paths, so it is not committed again.
