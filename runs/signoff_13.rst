signoff_13
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4 FLOW_CORES=4`` ran in a
fresh clone of commit ``63c7f49`` with an empty build folder: synthesis, the
flow to GDS, the project's own measurements, the hand-off views and their
checks, the whole sign-off run with ``--record`` and the timing record. It
took 4 h 11 min (22:09 to 02:20, on a machine whose cores ran at 2.0 GHz;
the sign-off alone 3 h 57 min, of which ``faults`` 58 min). The netlist is
that of release 1.2, with the solver's collinearity test (R20), and the
layout is the first whole run in the die, core and pins of release 1.1
(``flow/outline_r1_1.txt``).

The run ended in **SIGNOFF PASS** with 30 checks passed and 4 not applicable
(``frozen``, ``antenna``, ``levels``, and ``record``, which writes the
figures instead of comparing them), with the die-area goal met. It wrote 24
figures to ``runs/signoff.csv``. The ``rebuilt`` check found the committed
views of ``views/`` equal to the ones that the run built, and
``make flow-picture`` on its layout gives ``doc/layout.png`` byte for byte.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      19 of 19 items passed, 11 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  lvs          7 of 7 items passed, 328 s
   PASS  crossings    20 of 20 items passed, 2772 s
   PASS  equiv        6 of 6 items passed, 4651 s
   PASS  coverage     3 of 3 items passed, 5042 s
   PASS  bench        14 of 14 items passed, 5306 s
   PASS  electrical   31 of 31 items passed, 5364 s
   PASS  parasitics   3 of 3 items passed, 5368 s
   PASS  slack        108 of 108 items passed, 5377 s
   PASS  corners      20 of 20 items passed, 5380 s
   PASS  routing      5 of 5 items passed, 5428 s
   PASS  rtl          7 of 7 items passed, 6354 s
   PASS  macros       15 of 15 items passed, 7823 s
   PASS  power        5 of 5 items passed, 8681 s
   PASS  ir           2 of 2 items passed, 9086 s
   PASS  gatesim      18 of 18 items passed, 9708 s
   PASS  drc          3 of 3 items passed, 9744 s
   PASS  mutants      2 of 2 items passed, 10346 s
   PASS  exceptions   3 of 3 items passed, 10703 s
   PASS  clocks       55 of 55 items passed, 10705 s
   PASS  constrained  40 of 40 items passed, 10706 s
   PASS  sdc          49 of 49 items passed, 10708 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       25 of 25 items passed, 3494 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS arauca_gv: 30 passed; not applicable: frozen, antenna, levels, record

The machine used at most 46.1 GB of its 47 GB in ``faults``, which builds
four benches at once at ``SIGNOFF_CORES=4`` (sampled every 30 s with
``free``); the checks before it used at most 19.7 GB.

Figures against the first 1.2 layout
------------------------------------

From the run's ``report.json`` and, for the chains, utilization and clocks,
the project's own measurements in the same ``make signoff``; those of the
first 1.2 layout, sized by the flow from a starting utilization, from
signoff_08.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_08
     - signoff_13
     - Why it moved
   * - cells after synthesis (sign-off's count)
     - 57,078
     - 57,078
     - the same netlist
   * - placed and routed cells / cell area
     - 71,354 / 9,808.9 um2
     - 71,414 / 9,798.0 um2
     - placement in the smaller core; the difference was not broken down
   * - die / core
     - 197.3 x 142.2 um, 28,058.2 / 26,575.5 um2
     - 197.183 x 142.082 um, 28,016.2 / 26,553.2 um2
     - the die, core and pins of release 1.1, held from its LEF
   * - utilization after routing / SLVT share
     - 62.1% / 6.0% (4,277 cells)
     - 62.1% / 4.2% (2,993 cells, no SLVT flop, latch or clock-tree buffer)
     - not analysed; within the cap of 25%
   * - worst setup at SS (func, capture, bist, jtag) / shift
     - +52.4 ps / +698 ps
     - +58.7 ps / +761 ps
     - the worst path is again in the load unit's statistics
       (``u_load.data_q`` to ``u_load.square``, 24 stages; timing record)
   * - worst hold at SS / FF
     - +27.8 / +11.5 ps
     - +39.8 / +11.0 ps (both in shift; at FF from ``scan_in[14]`` into a
       solver register's scan input, 88% of it wire)
     -
   * - power on the workload run / static drop
     - 66.0 mW / 1.06%
     - 65.7 mW / 1.06% (7.41 mV)
     -
   * - wire length
     - 503,487 um
     - 501,503 um
     -
   * - chains
     - 625 to 636 flops, 9 lockup latches, longest hop 27.2 um
     - 630 to 636 flops (10,093, 1.0% apart), 8 lockup latches at the 8
       domain changes, longest hop 26.2 um, every chain ending on a
       ``core_clk`` flop
     - the stitch now places a rerouted stretch where it adds the fewest
       domain changes (commit ``360554b``)
   * - clock insertion at SS, mean and spread (own report)
     - ``core_clk`` 262.6 / 24.0 ps, ``fab_clk`` 251.2 / 17.1 ps, ``tck``
       115.4 / 1.8 ps
     - ``core_clk`` 282.0 / 25.7 ps, ``fab_clk`` 277.6 / 23.7 ps, ``tck``
       114.6 / 1.8 ps
     - not analysed
   * - sign-off's clock figures
     - 21.1 ps at the registers, 14.6 ps at the port registers, 241 ps
       latency
     - 25.7 ps at the registers, 16.8 ps at the port registers, 259 ps
       latency
     -
   * - H solve / rejected sample / F solve, cycles
     - 772 / 125 / 1,995
     - 772 / 125 / 1,995
     - the same RTL
   * - ``rtl`` compare points left to random cycles
     - 682 of 31,803
     - 610 of 31,676
     - see the README's weaknesses

Own measurements on this layout, from the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - chains (``scripts/check_chains.py``)
     - 16 chains of 630 to 636 flops, 8 lockup latches, longest hop 26.2 um
       (chain 7); ``make scan-sim`` shifts every chain with no wrong bit
   * - utilization and threshold mix (``scripts/layout_figures.py``)
     - 62.1% of the core; 2,993 SLVT cells (4.2%), no SLVT flop, latch or
       clock-tree buffer
   * - floorplan (``scripts/check_floorplan.py``)
     - die, core and every signal pin on the outline of release 1.1
   * - spare cells
     - 816 of 816 kept, 89.2 um2, 1.00% of the cell area
   * - equivalence chain (RTL to synthesized, placed and routed netlists)
     - each step proved
   * - four-state reset check, BIST and TAP on the routed netlist
     - pass
   * - hand-off views and their checks
     - 0 misses

Timing record
-------------

``runs/signoff_13_timing.rst`` lists the ten worst setup endpoints at SS and
hold endpoints at SS and FF of every mode, with the sign-off command's own
extraction. Setup is bound at +57.5 ps by logic depth in the load unit's
statistics (``u_load.data_q`` into ``u_load.square``, 24 stages) in func,
capture, bist and jtag, and at +754 ps in shift (``core_rst_n`` into
``u_tracker``). Hold at FF is bound at +11.0 ps in shift by ``scan_in[14]``
into a solver register's scan input, and at +14.4 ps in the other modes by
the fabric-bus inputs into ``u_fwb_west``, whose input delay is 0 ps at the
port. The lane read has 599 ps to spare (bank select, 5 cells), and the
multiply-add 80.9 ps into it and 85.9 ps out of it (23 and 30 stages).
