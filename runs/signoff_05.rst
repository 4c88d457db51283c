signoff_05
==========

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8 FLOW_CORES=4`` ran in
a fresh clone of commit ``61895ea`` with an empty build folder. It rebuilt
the block from synthesis to GDS, ran the project's own measurements, wrote
and checked the hand-off views, and ran the whole sign-off run at the
release bars, which compare the main figures with ``runs/signoff.csv`` as
signoff_03 recorded them and allow nothing pending. It took 1 h 22 min (about 11 min to the
views, 71 min in the sign-off run, under a minute for the timing record).

The run ended in **SIGNOFF PASS** with 31 checks passed and 3 not
applicable, and its figures equal those of signoff_03 to the last digit
(setup +41.2 ps, hold +5.7 ps, 65.9 mW, drop 1.06%).

The synthesized netlist and the routed DEF hash as in signoff_03
(``54d247f8...`` and ``3258710e...``), so the figures, the own measurements
and the timing record of ``runs/signoff_03.rst`` hold for this layout too.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      19 of 19 items passed, 9 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  lvs          7 of 7 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 519 s
   PASS  crossings    21 of 21 items passed, 722 s
   PASS  bench        13 of 13 items passed, 1011 s
   PASS  routing      5 of 5 items passed, 1320 s
   PASS  parasitics   3 of 3 items passed, 1972 s
   PASS  electrical   31 of 31 items passed, 1973 s
   PASS  slack        108 of 108 items passed, 1979 s
   PASS  corners      20 of 20 items passed, 1979 s
   PASS  macros       15 of 15 items passed, 2419 s
   PASS  coverage     3 of 3 items passed, 2764 s
   PASS  gatesim      16 of 16 items passed, 2784 s
   PASS  drc          3 of 3 items passed, 2806 s
   PASS  rtl          7 of 7 items passed, 2848 s
   PASS  power        5 of 5 items passed, 2875 s
   PASS  ir           2 of 2 items passed, 3014 s
   PASS  mutants      2 of 2 items passed, 3133 s
   PASS  exceptions   3 of 3 items passed, 3647 s
   PASS  clocks       55 of 55 items passed, 3648 s
   PASS  constrained  40 of 40 items passed, 3648 s
   PASS  sdc          49 of 49 items passed, 3650 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 588 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS arauca_gv: 31 passed; not applicable: frozen, antenna, levels

A release run before it, in the clone of signoff_03 brought forward to
commit ``4431ac2``, ran nothing of the flow again (every stage kept by its
stamp) and was stopped 33 minutes into its sign-off run, after 16 checks had
passed, to leave the memory to this run.
