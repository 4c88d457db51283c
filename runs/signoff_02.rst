signoff_02
==========

The second whole sign-off run, ``signoff run signoff/arauca_gv.toml
--record`` with every check, all five modes and the SS, TT and FF corners,
from a clean checkout of commit ``e7cd791`` with the routed layout of
route_07_electrical (the flow of commit ``e9fb419``: port buffers kept,
shift, bist and capture repaired for slew, setup and hold) and the synthesized
netlist of ``make synth``. It took 57 minutes on 12 cores and wrote the
first row set of ``runs/signoff.csv``.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  lvs          7 of 7 items passed, 536 s
    PASS  crossings    20 of 20 items passed, 728 s
    PASS  bench        12 of 12 items passed, 1294 s
    PASS  macros       15 of 15 items passed, 1294 s
    PASS  parasitics   3 of 3 items passed, 1400 s
    PASS  electrical   31 of 31 items passed, 1400 s
    PASS  slack        108 of 108 items passed, 1411 s
    PASS  corners      20 of 20 items passed, 1411 s
    PASS  coverage     3 of 3 items passed, 1473 s
    PASS  gatesim      14 of 14 items passed, 1526 s
    PASS  power        5 of 5 items passed, 1542 s
    PASS  drc          3 of 3 items passed, 1566 s
    PASS  equiv        6 of 6 items passed, 1648 s
    PASS  ir           2 of 2 items passed, 1706 s
    PASS  routing      5 of 5 items passed, 1724 s
    PASS  mutants      2 of 2 items passed, 1948 s
    PASS  rtl          7 of 7 items passed, 2258 s
    PASS  exceptions   3 of 3 items passed, 3374 s
    PASS  clocks       55 of 55 items passed, 3377 s
    PASS  constrained  40 of 40 items passed, 3383 s
    PASS  sdc          49 of 49 items passed, 3385 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS arauca_gv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three failures of signoff_01 are gone: the crossing entry that matched
nothing was removed, the flow now repairs slew in every mode and keeps an
input buffer on ``trst_n`` and ``scan_en``, and the record row exists.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_01
     - signoff_02
   * - setup slack, worst (SS; func, capture, bist, jtag)
     - +57.2 ps
     - +59.3 ps
   * - setup slack, shift (SS)
     - +744 ps
     - +791 ps
   * - hold slack, worst (FF, every mode)
     - +9.3 ps
     - +13.9 ps
   * - clock skew, latency, clock-pin slew (sign-off)
     - 19.3 ps, 262 ps, 25.9 ps
     - 18.3 ps, 262 ps, 27.1 ps
   * - port skew
     - 12.7 ps
     - 11.6 ps
   * - power on the workload, of it macros, leakage
     - 66.1 mW, 50.3 mW, 1.47 mW
     - 66.1 mW, 50.3 mW, 1.47 mW
   * - static drop, worst rail
     - 1.06% (7.44 mV)
     - 1.06% (7.45 mV)
   * - utilization (cells, taps and macros over the core)
     - 60.8%
     - 61.0%
   * - coverage, lines and branches
     - 97.5%, 94.4%
     - 97.5%, 94.4%
   * - mutants caught, all and control
     - 93%, 80%
     - 93%, 80%
   * - router violations, DRC markers beyond the stock block's
     - 0, 0
     - 0, 0

The project's own measurements on the same layout: chain lengths 628 to 632
scan flops (0.6%), longest hop 25.3 um, 12 lockup latches
(``scripts/check_chains.py``); clock insertion delay at SS 285 ps on
``core_clk`` with a spread of 22 ps, 283 ps on ``fab_clk`` with 17 ps, 125 ps
on ``tck`` (``scripts/clock_report.tcl``); SLVT 5.5% of 67,792 cells and
61.2% utilization (``scripts/layout_figures.py``).

This run judged a layout built by the flow before the run, not by ``make
signoff`` from the same checkout, so it is the sign-off of that layout and
not yet of one clean rebuild. The figures of the macros rest on
typical-only views with a 10% derate, so timing and power are estimates.
