signoff_20
==========

``make signoff SIGNOFF_FLAGS=--record`` ran at the Makefile's defaults
(``SIGNOFF_CORES=4``, ``FLOW_CORES=4``) in a fresh clone of commit
``73e979a`` with an empty build folder, from 09:43. The layout, the
equivalence chain from the RTL to the routed netlist, the chain check (626
to 637 flops, 5 lockup latches, longest hop 28.1 um), the scan shift
simulation, the four-state check and the BIST and TAP runs on the routed
netlist, and the hand-off and its checks passed. The routed DEF has the
SHA-256 ``4b103f0dd1494af3d19e40e9931184e1e11b309353c6018396c2ad257fbdf3f5``,
that of the local build of commit ``c3b2062`` from which the views and the
layout picture were made.

The sign-off command passed 29 checks and wrote 24 figures to
``runs/signoff.csv`` (``record`` is not applicable in a recording run):

.. code-block:: text

   PASS  rebuilt      19 of 19 items passed
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  bench        14 of 14 items passed, 1981 s
   PASS  rtl          7 of 7 items passed, 2027 s
   PASS  coverage     3 of 3 items passed, 2539 s
   PASS  crossings    20 of 20 items passed, 2642 s
   PASS  power        5 of 5 items passed, 2822 s
   PASS  slack        108 of 108 items passed, 2905 s
   PASS  ir           2 of 2 items passed, 3062 s
   PASS  gatesim      18 of 18 items passed, 4785 s
   PASS  drc          3 of 3 items passed, 5218 s
   PASS  mutants      2 of 2 items passed, 6004 s
   PASS  clocks       55 of 55 items passed, 7213 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared

The ``faults`` check was still running (12 of its 25 planted faults had
their folders after 30 minutes, on a machine that also ran the local CI)
when the session that made release 1.4 ended, which stopped the run. No
verdict and no report were written, and the timing record was not made, so
release 1.4 is not signed off.

Figures: setup +43.9 ps at SS (``u_solver.fma_a[24]`` into
``u_solver.u_fma.s1_product_low[27]``), hold +13.1 ps at FF (``scan_in[4]``
into ``u_bank_1.held_data[10]`` in shift), power 65.8 mW on the workload
run, static drop 1.06% on VSS (7.44 mV) and 1.04% on VDD, cell area
9,800.0 um2. The same four mutants survive as in release 1.3. Memory
peaked at 24.0 GB (10:07, with a local slack run and the CI beside it).
