signoff_10
==========

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4 FLOW_CORES=4`` ran in
a fresh clone of commit ``5f38919`` (the release 1.2 candidate) with an
empty build folder, from 17:03. It rebuilt the layout of ``views/``
(``rebuilt`` passed, 19 of 19; the committed views and the ones it built are
equal byte for byte; the chain check gave 625 to 636 flops, 9 lockup
latches, longest hop 27.2 um, utilization 62.1%, SLVT 6.0%, as in
signoff_08), and the sign-off ran at the release bars with four jobs, so
that the ``faults`` check, which ended signoff_09 by running out of memory
at eight, builds at most four benches at once. At four the machine still
used 39 GB of its 47 GB in that check.

Every check up to ``faults`` passed, as listed below (times from the start
of the sign-off run at about 17:12). ``faults`` had started 8 of its 24
fault builds, about 25 minutes in, when the work was handed in at about
19:30, which ended the run. It has no verdict, and the timing record was
not written.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      19 of 19 items passed, 10 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 332 s
   PASS  crossings    20 of 20 items passed, 1884 s
   PASS  macros       15 of 15 items passed, 3611 s
   PASS  equiv        6 of 6 items passed, 3677 s
   PASS  parasitics   3 of 3 items passed, 3952 s
   PASS  electrical   31 of 31 items passed, 3953 s
   PASS  slack        108 of 108 items passed, 3959 s
   PASS  corners      20 of 20 items passed, 3959 s
   PASS  routing      5 of 5 items passed, 3961 s
   PASS  bench        14 of 14 items passed, 4483 s
   PASS  coverage     3 of 3 items passed, 4674 s
   PASS  rtl          7 of 7 items passed, 4714 s
   PASS  power        5 of 5 items passed, 4878 s
   PASS  ir           2 of 2 items passed, 5630 s
   PASS  gatesim      18 of 18 items passed, 6083 s
   PASS  exceptions   3 of 3 items passed, 6152 s
   PASS  clocks       55 of 55 items passed, 6152 s
   PASS  constrained  40 of 40 items passed, 6152 s
   PASS  sdc          49 of 49 items passed, 6155 s
   PASS  drc          3 of 3 items passed, 6261 s
   PASS  mutants      2 of 2 items passed, 6604 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
