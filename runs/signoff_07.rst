signoff_07
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 FLOW_CORES=4`` ran in a
fresh clone of commit ``9dbc282`` with an empty build folder: synthesis, the
flow to GDS, the project's own measurements, the hand-off views and their
checks, the whole sign-off run with ``--record`` and the timing record. It
took 1 h 32 min (07:51 to 09:23).

The run ended in **SIGNOFF PASS** with 30 checks passed and 4 not applicable
(``frozen``, ``antenna``, ``levels``, and ``record``, which writes the
figures instead of comparing them), with the die-area goal met. The 24
figures it wrote to ``runs/signoff.csv`` equal those of signoff_06.

The synthesized netlist and the routed DEF hash as in signoff_06 and in the
main build (``668d83b6...`` and ``703ccf25...``), so the layout is the one
that ``views/`` was written from.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      19 of 19 items passed, 11 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  crossings    20 of 20 items passed, 448 s
   PASS  bench        13 of 13 items passed, 1630 s
   PASS  parasitics   3 of 3 items passed, 1722 s
   PASS  electrical   31 of 31 items passed, 1724 s
   PASS  slack        108 of 108 items passed, 1729 s
   PASS  corners      20 of 20 items passed, 1729 s
   PASS  rtl          7 of 7 items passed, 2189 s
   PASS  coverage     3 of 3 items passed, 2342 s
   PASS  macros       15 of 15 items passed, 2452 s
   PASS  power        5 of 5 items passed, 2522 s
   PASS  ir           2 of 2 items passed, 2717 s
   PASS  routing      5 of 5 items passed, 2779 s
   PASS  drc          3 of 3 items passed, 2790 s
   PASS  gatesim      16 of 16 items passed, 2827 s
   PASS  mutants      2 of 2 items passed, 3103 s
   PASS  exceptions   3 of 3 items passed, 4137 s
   PASS  clocks       55 of 55 items passed, 4138 s
   PASS  constrained  40 of 40 items passed, 4138 s
   PASS  sdc          49 of 49 items passed, 4140 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 717 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS arauca_gv: 30 passed; not applicable: frozen, antenna, levels, record

Own measurements on this layout, from the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - chains (``scripts/check_chains.py``)
     - 16 chains of 623 to 634 flops (1.8% apart), 8 lockup latches at the 8
       domain changes, longest hop 26.9 um; ``make scan-sim`` shifts every
       chain
   * - utilization and threshold mix (``scripts/layout_figures.py``)
     - 62.0% of the core; 3,180 SLVT cells (4.5%), no SLVT flop, latch or
       clock-tree buffer
   * - clock report at SS (``scripts/clock_report.tcl``)
     - ``core_clk`` 277.6 ps mean, 21.3 ps spread; ``fab_clk`` 271.1 ps,
       21.4 ps; ``tck`` 93.3 ps, 1.4 ps
   * - spare cells
     - 816 of 816 kept, 89.2 um2, 1.00% of the cell area
   * - four-state reset check, BIST and TAP on the routed netlist
     - pass
   * - static drop at the workload's 66.1 mW
     - 1.04% on VDD and 1.07% on VSS (7.47 mV), at the scratch macro

Timing record
-------------

``runs/signoff_07_timing.rst`` lists the ten worst setup endpoints at SS and
hold endpoints at SS and FF of every mode, with the sign-off command's own
extraction. Setup is bound at +55.6 ps by logic depth in the load unit's
statistics (``u_load.square`` into ``u_load.sum_q2``, 27 stages) in func,
capture, bist and jtag, and at +708 ps in shift. Hold at FF is bound at
+10.4 ps by the fabric-bus inputs into ``u_fwb_west``, whose input delay is
0 ps at the port. The lane read has 583 ps to spare (bank select, 5 cells),
and the multiply-add 68.5 ps into it and 77.0 ps out of it (22 and 29
stages). What the signoff_03 record gives to try next still stands: an
earlier one-hot bank group select and a balanced macro clock branch on the
lane read, and on the multiply-add Booth radix-4 recoding or part of the
reduction moved into the second stage, with SLVT for its critical cells
(4.5% of the 25% cap is used).
