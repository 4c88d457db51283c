signoff_01
==========

The first whole sign-off run, ``signoff run signoff/arauca_gv.toml`` with
every check, all five modes and the SS, TT and FF corners. It judged a copy
of the routed layout of route_05_stitched (commit ``8c6730e``, chains
stitched) with the RTL and bench of commit ``17bc8de``. It took 71 minutes on
10 cores.

::

    FAIL  crossings    20 of 21 items passed
            fail other/*: *, scan_out*: matches no crossing that an earlier entry has not taken
    FAIL  electrical   25 of 31 items passed
            fail slew/func/SS: 12 pins over; worst g_lane[0].u_lane.u_clock_gate.u_icg/SE 0.4598 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n
    PASS  slack        108 of 108 items passed
    ERROR record       runs/signoff.csv has no row for arauca_gv
    SIGNOFF FAIL arauca_gv (not signed off): 26 passed; failed: crossings, electrical, record

Every other check passed: lock, design, bench, coverage (lines 97.5%,
branches 94.4%), mutants (93% of all, 80% in control logic), gatesim, size,
structure, equiv, rtl, placement, macros, grid, routing, drc, lvs, corners,
parasitics, slack, clocks, power, ir, sdc, constrained, exceptions and the
goals.

Causes and fixes:

* The crossing entry for a chain that ends in the fabric domain matched
  nothing, because every chain of this stitch ends in the core domain. The
  entry was removed.
* Twelve ``SE`` pins of the lane 0 clock gate and its flops saw 0.46 ns of
  slew on the ``scan_en`` tree, over the 0.32 ns of the library. The flow
  repaired only the ``func`` mode for slew, in which ``scan_en`` is held by
  case analysis. route_07_electrical repairs ``shift``, ``bist`` and
  ``capture`` too.
* ``trst_n`` drove the TAP's asynchronous clears with no input buffer,
  because the flow's port buffering skips inputs under case analysis.
  route_07_electrical buffers them.
* The record check needs a first row in ``runs/signoff.csv``, written by a
  run with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner (capture, SS)
     - +57.2 ps
   * - hold slack, worst (shift, FF)
     - +9.3 ps
   * - clock skew, clock latency (sign-off)
     - 19.3 ps, 262 ps
   * - power on the workload, of it macros
     - 66.1 mW, 50.3 mW
   * - static drop, worst rail
     - 1.06% (7.44 mV)
   * - utilization (cells, taps, macros over the core)
     - 60.8%
   * - router violations, DRC markers beyond the stock block's
     - 0, 0

The macro figures rest on typical-only views with a 10% derate, so the
timing and power figures that include them are estimates.
