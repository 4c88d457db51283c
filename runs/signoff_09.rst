signoff_09
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 FLOW_CORES=4`` ran in a
fresh clone of commit ``5f38919`` (release 1.2) with an empty build folder,
from 15:22 to 16:52. It rebuilt the layout of signoff_08 and ``views/``
(``rebuilt`` passed, 19 of 19; the chains, utilization and SLVT share are
those of signoff_08), and the sign-off run passed every check that it
reached. The kernel's out-of-memory killer then ended it in ``faults``, the
last check that runs: that check builds the bench once for each of its 24
planted faults, up to eight builds at a time at ``-j 8``, and each build's
compiler took 7 to 9.4 GB, against the machine's 47 GB. The run therefore
has no verdict and is not a sign-off; the record and the timing record were
not written. In signoff_08 the same check had only 14 faults to build,
since the other ten stopped at their first lines, and it finished.

For the same reason, a ``--only faults`` run in the build folder of
signoff_08, made at ``-j 6`` while this run was going, lost seven of its
fault builds to the out-of-memory killer (17 of 24 passed, the other seven
failed on the killed compiler, not on the bench). That run judged nothing
about the seven; the resend faults and two of the collinearity mutants were
among those it saw caught.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      19 of 19 items passed, 12 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  crossings    20 of 20 items passed, 1210 s
   PASS  routing      5 of 5 items passed, 1473 s
   PASS  coverage     3 of 3 items passed, 1674 s
   PASS  bench        14 of 14 items passed, 1941 s
   PASS  parasitics   3 of 3 items passed, 2079 s
   PASS  electrical   31 of 31 items passed, 2081 s
   PASS  slack        108 of 108 items passed, 2087 s
   PASS  corners      20 of 20 items passed, 2087 s
   PASS  equiv        6 of 6 items passed, 2094 s
   PASS  power        5 of 5 items passed, 2175 s
   PASS  ir           2 of 2 items passed, 3078 s
   PASS  macros       15 of 15 items passed, 3141 s
   PASS  drc          3 of 3 items passed, 3343 s
   PASS  gatesim      18 of 18 items passed, 3586 s
   PASS  mutants      2 of 2 items passed, 3886 s
   PASS  exceptions   3 of 3 items passed, 3934 s
   PASS  clocks       55 of 55 items passed, 3936 s
   PASS  constrained  40 of 40 items passed, 3937 s
   PASS  sdc          49 of 49 items passed, 3938 s
   PASS  rtl          7 of 7 items passed, 4084 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   make: *** [Makefile:118: signoff] Killed

The ``rtl`` check's note in this run reads "612 of 31676 compare points rest
on 20000 random cycles", where signoff_08 read "682 of 31803" on the same
netlists: the count of undecided points varies from run to run.

The next run, signoff_10, runs the sign-off at ``-j 4``.
