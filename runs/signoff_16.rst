signoff_16
==========

``make signoff SIGNOFF_FLAGS=--release`` ran at the Makefile's defaults
(``SIGNOFF_CORES=4``, ``FLOW_CORES=4``) in a fresh clone of commit
``e195e03`` with an empty build folder. It took 1 h 43 min (19:03 to 20:46,
2.6 GHz cores), and nothing else ran on the machine beside it. Commit
``e195e03`` differs from ``b978906``, the commit of ``signoff_15``, in the
recorded figures, run records, the tools' log excerpts and the ``make
eco-paths`` target, which ``make signoff`` does not run.

The run ended in **SIGNOFF PASS** at the release bars with 32 checks passed
and 2 not applicable (``antenna``, ``levels``), nothing pending and nothing
left unrun. ``frozen`` passed against the rebuilt 1.2 layout with cells
added, removed, resized and moved 0 and nets rerouted 7, and ``record``
found all 26 items equal to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      19 of 19 items passed, 12 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  frozen       17 of 17 items passed, 221 s
   PASS  lvs          7 of 7 items passed, 301 s
   PASS  crossings    20 of 20 items passed, 1187 s
   PASS  parasitics   3 of 3 items passed, 1694 s
   PASS  electrical   31 of 31 items passed, 1696 s
   PASS  slack        108 of 108 items passed, 1700 s
   PASS  corners      20 of 20 items passed, 1700 s
   PASS  bench        14 of 14 items passed, 1829 s
   PASS  coverage     3 of 3 items passed, 1916 s
   PASS  power        5 of 5 items passed, 2254 s
   PASS  ir           2 of 2 items passed, 2375 s
   PASS  macros       15 of 15 items passed, 2434 s
   PASS  equiv        6 of 6 items passed, 2442 s
   PASS  routing      5 of 5 items passed, 2510 s
   PASS  gatesim      18 of 18 items passed, 2979 s
   PASS  drc          3 of 3 items passed, 3087 s
   PASS  rtl          7 of 7 items passed, 3311 s
   PASS  mutants      2 of 2 items passed, 3425 s
   PASS  exceptions   3 of 3 items passed, 3786 s
   PASS  clocks       55 of 55 items passed, 3787 s
   PASS  constrained  40 of 40 items passed, 3788 s
   PASS  sdc          49 of 49 items passed, 3789 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       25 of 25 items passed, 1500 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS arauca_gv: 32 passed; not applicable: antenna, levels

The routed 1.2 DEF that the run rebuilt has the SHA-256
``b0deccfe1a4d6e6b1a1fcb06195011e77da1fd45d73441d2ee1f527b80242ff7``, and
the final DEF of the change is byte for byte that of ``signoff_15``. The
timing record equals ``runs/signoff_15_timing.rst`` apart from its title
and build paths. The project's own measurements in the same run are those
of ``signoff_15``: chains of 630 to 636 flops with 8 lockup latches and a
longest hop of 26.2 um, 71,414 cells at 62.1% of the core with 4.2% SLVT,
the clock figures of release 1.2, 816 of 816 spare instances, the delta
proof and every equivalence step proved, the four-state, BIST and TAP runs
on the final netlist passed, the IDCODE check failing on the 1.2 netlist,
and 0 misses in the hand-off checks. The sign-off's ``rtl`` check left 682
of 31,803 compare points to random cycles.

The machine used at most 17.5 GB (at 20:44, in ``faults``, sampled every
30 s with ``free``), against 47.9 GB in ``signoff_14``.
