signoff_15
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4 FLOW_CORES=4`` ran in
a fresh clone of commit ``b978906`` with an empty build folder: synthesis of
the 1.3 RTL and of the 1.2 base, the flow to the routed 1.2 layout, the
metal-only change of release 1.3 on it, the equivalence chain and delta
proof, the project's own measurements, the hand-off views and their checks,
the whole sign-off run and the timing record. It took 1 h 42 min (17:10 to
18:52, 2.6 GHz cores); the sign-off's checks took 65 min and then
``faults`` 24 min. Other work ran on the machine beside it until 18:28.

The run ended in **SIGNOFF PASS** with 31 checks passed and 3 not
applicable (``antenna``, ``levels``, and ``record``, which wrote the 24
figures to ``runs/signoff.csv``). ``frozen`` ran for the first time and
passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      19 of 19 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  frozen       17 of 17 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 312 s
   PASS  crossings    20 of 20 items passed, 686 s
   PASS  routing      5 of 5 items passed, 908 s
   PASS  macros       15 of 15 items passed, 1405 s
   PASS  bench        14 of 14 items passed, 1637 s
   PASS  parasitics   3 of 3 items passed, 1673 s
   PASS  electrical   31 of 31 items passed, 1675 s
   PASS  slack        108 of 108 items passed, 1679 s
   PASS  corners      20 of 20 items passed, 1679 s
   PASS  power        5 of 5 items passed, 1749 s
   PASS  ir           2 of 2 items passed, 2004 s
   PASS  coverage     3 of 3 items passed, 2212 s
   PASS  equiv        6 of 6 items passed, 2247 s
   PASS  gatesim      18 of 18 items passed, 2846 s
   PASS  drc          3 of 3 items passed, 2871 s
   PASS  rtl          7 of 7 items passed, 3003 s
   PASS  mutants      2 of 2 items passed, 3355 s
   PASS  exceptions   3 of 3 items passed, 3878 s
   PASS  clocks       55 of 55 items passed, 3878 s
   PASS  constrained  40 of 40 items passed, 3879 s
   PASS  sdc          49 of 49 items passed, 3880 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       25 of 25 items passed, 1436 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS arauca_gv: 31 passed; not applicable: antenna, levels, record

``frozen`` gave cells added, removed, resized and moved 0 and nets
rerouted 7.

Figures
-------

Of the recorded figures only two moved from release 1.2: ``synth_cells``,
which counts the synthesized 1.3 RTL (56,972 cells, 106 fewer than the 1.2
netlist, because synthesis folds the new constant differently), and the
wire length, 501,545 um against 501,503 um. Setup slack (+58.7 ps), hold
slack (+11.0 ps), power (65.681 mW), cell area, endpoints, exceptions and
every bench figure are those of 1.2. The timing record
(``runs/signoff_15_timing.rst``) differs from that of signoff_13 in eight
slacks, each by 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - routed 1.2 DEF rebuilt in the run
     - SHA-256 ``b0deccfe1a4d6e6b1a1fcb06195011e77da1fd45d73441d2ee1f527b80242ff7``,
       as in the build of ``runs/eco_01_idcode.rst``
   * - the change (``make flow-eco``)
     - the same two spares and seven rerouted nets, 0 violations, 0 wiring
       faults
   * - equivalence chain and delta proof
     - each step proved; ``make eco-delta`` proved
   * - chains (``scripts/check_chains.py``)
     - 16 chains of 630 to 636 flops, 8 lockup latches, longest hop 26.2 um,
       as in 1.2
   * - utilization and threshold mix
     - 71,414 cells, 9,798.0 um2, 62.1% of the core, SLVT 4.2%, as in 1.2
   * - clocks at SS, mean and spread
     - ``core_clk`` 282.0 / 25.7 ps, ``fab_clk`` 277.6 / 23.7 ps, ``tck``
       114.6 / 1.8 ps, as in 1.2
   * - spare cells
     - 816 of 816 instances kept, two of them now in use
   * - four-state reset check, BIST and TAP on the final netlist
     - pass; the IDCODE check on the 1.2 netlist fails as it must
   * - hand-off views
     - 0 misses, equal to the committed ones (``rebuilt``)

The machine used at most 18.0 GB (at 17:48, with other work beside the run)
and 16.2 GB in ``faults`` (sampled every 30 s with ``free``), against 47.9
GB in ``faults`` in signoff_14, because one bench build now takes about
2.3 GB. The sign-off's ``rtl`` check left 682 of 31,803 compare points to
random cycles in this run (doc/release.rst, section "Undecided points of
the rtl check").
