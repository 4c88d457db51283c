signoff_22
==========

``make signoff SIGNOFF_FLAGS=--release`` ran at the Makefile's defaults
(``SIGNOFF_CORES=4``, ``FLOW_CORES=4``) in a fresh clone of commit
``f3a7aaa`` with an empty build folder, from 17:46 to 19:31 (104 min 58 s),
and exited 0. The layout, the equivalence chain from the RTL to the routed
netlist, the floorplan check, the SLVT share (8.9%, within 25%), the chain
check (626 to 637 flops, 5 lockup latches, longest hop 28.1 um), the scan
shift simulation, the four-state check, the BIST and TAP runs on the routed
netlist, the hand-off and its checks, and the timing record
(``runs/signoff_22_timing.rst``) passed or were written. The routed DEF has
the SHA-256
``4b103f0dd1494af3d19e40e9931184e1e11b309353c6018396c2ad257fbdf3f5``, that of
signoff_20 and signoff_21, from which the views and the layout picture were
made.

The sign-off command, at the release bars, gave its verdict:

.. code-block:: text

   PASS  crossings    20 of 20 items passed, 1148 s
   PASS  slack        108 of 108 items passed, 2294 s
   PASS  drc          3 of 3 items passed, 2946 s
   PASS  gatesim      18 of 18 items passed, 2951 s
   PASS  mutants      2 of 2 items passed, 3474 s
   PASS  clocks       55 of 55 items passed, 4391 s
   PASS  faults       25 of 25 items passed, 1273 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS arauca_gv: 31 passed; not applicable: frozen, antenna, levels

``frozen`` had nothing to judge (the configuration freezes nothing),
``antenna`` neither (the kit has no antenna rules), and ``levels`` neither
(no macro is a hardened block). The ``faults`` entry ``chain_end_fab_clk``,
whose planter stopped in signoff_21, was caught by the chain check.

Figures: setup +43.9 ps at SS (func, capture, bist and jtag), +610 ps in
shift; hold +36.8 ps at SS and +13.1 ps at FF, both in shift; clock
latency 244.1 ps and skew 26.7 ps, port skew 15.6 ps and clock slew
29.6 ps by the ``clocks`` check; power 65.8 mW on the workload run; static
drop 1.06% (7.44 mV); 57,296 cells after synthesis and 71,595 placed;
62.1% utilization; cell area 9,800.0 um2; lines 98.1%, branches 95.4%,
mutants 93.3% (control 90.0%). Memory was sampled once a minute only until
18:18, when it stood at 14.8 GB; the peak of the run is not known.
