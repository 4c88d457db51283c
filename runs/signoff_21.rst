signoff_21
==========

``make signoff SIGNOFF_FLAGS=--release`` ran at the Makefile's defaults
(``SIGNOFF_CORES=4``, ``FLOW_CORES=4``) in a fresh clone of commit
``b622ece`` with an empty build folder, from 15:52 to 17:18 (85 min 42 s).
The layout, the equivalence chain from the RTL to the routed netlist, the
chain check, the scan shift simulation, the four-state check, the BIST and
TAP runs on the routed netlist, and the hand-off and its checks passed. The
routed DEF has the SHA-256
``4b103f0dd1494af3d19e40e9931184e1e11b309353c6018396c2ad257fbdf3f5``, that
of signoff_20.

The sign-off command ended in ``SIGNOFF FAIL``: 30 checks passed, ``faults``
failed, and ``frozen``, ``antenna`` and ``levels`` were not applicable. The
``record`` check found all 26 figures within 2% of ``runs/signoff.csv``.

.. code-block:: text

   ERROR faults       24 of 25 items passed, 1103 s
           error chain_end_fab_clk: the fault's build failed, which is no catch (where the build itself must refuse the fault, give it as command, with says): chain 11: no path from u_solver.dn_result\[71\]$_DFFE_PP_ to scan_out[11]; see .../faults/chain_end_fab_clk/build.log
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF FAIL arauca_gv (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Cause: the planter of the fault (``tests/faults/plant_def.py``,
``fab_chain_end``) looked for the path from the chain's last flop to
``scan_out[11]`` through buffers only. On this layout the path runs through
two inverters (``rebuffer6748``, an ``INVx8``, and the one after it), which
the chain tracer follows, so the planter stopped before it planted the
fault. Commit ``f3a7aaa`` lets the planter pass inverters as well. On this
run's routed DEF the mended planter makes chain 11 end on
``u_fwb_east.out_data[0]`` and the chain check then fails with "clocked by
fab_clk, not core_clk", the message that the fault entry expects; the clean
DEF passes the chain check. The design, constraints and flow are unchanged.

Figures, equal to signoff_20's: setup +43.9 ps at SS, hold +13.1 ps at FF
(shift), power 65.8 mW on the workload run, static drop 1.06% (7.44 mV),
71,595 placed cells, 62.1% utilization, cell area 9,800.0 um2.
