Constraints on a stitched layout
================================

The SDC had only been checked on netlists whose scan ports reach nothing,
where the early sign-off check does not judge them. The chains were stitched
on the two-lane placement ``full2`` (the flow's stitch script run on its
``3_5_place_dp`` database: 16 chains of 628 or 629 flops, 12 lockup latches)
and the early check was run on the result in all five modes.

Outside shift the scan ports had no delay and only false paths. With no
delay there is no timed path, so both false paths matched nothing, and the
ports counted as unconstrained::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 19 exceptions match no path in any mode: set_false_path at constraints/arauca_gv.sdc:112, ...:114
    FAIL  constrained  27 of 40 items passed
            fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
            fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], scan_out[10], ...
            fail endpoints/shift: 2 endpoints are unconstrained: scan_out[10], scan_out[3]

The two unconstrained outputs in shift come from chains that end in a BIST
collar. Its clock gate is enabled by ``bist_mode``, which the SDC held at 0
in shift, and OpenSTA stops a gate whose enable is constant even while its
test enable is free. The busy register behind ``bist_mode`` is itself in a
chain, so ``bist_mode`` moves during shift and is now left free there.

Outside shift, ``scan_out`` keeps the tester's 4 ns output delay with a
setup-only false path, so its hold check stays. A first try gave ``scan_in``
the same treatment, which left the three chains that start in the fabric
domain without a bound (their input is timed against ``core_clk``).
``scan_in`` is therefore bounded like the asynchronous resets outside shift
(one core cycle, no hold check). A crossing entry covers the chains that end
in a fabric flop, whose ``scan_out`` is timed against ``core_clk``.

.. list-table::
   :header-rows: 1

   * - check on the stitched layout
     - before
     - after
   * - exceptions
     - 2 of 3
     - 3 of 3
   * - constrained
     - 27 of 40
     - 40 of 40
   * - sdc
     - 49 of 49
     - 49 of 49
   * - crossings (full check)
     - fail: fab_clk flops to ``scan_out`` unlisted
     - 21 of 21
   * - structure (full check)
     - not run
     - 7 of 7

The early check on the synthesized netlist still passes, and the stitched
netlist is proved equal to the synthesized one with ``scan_en`` held at 0.
Nothing was routed, so slack, clocks and electrical checks were not run on
this layout. The stitched database is a trial in the synthesis build folder
and is not the flow's own result.
