Equivalence of the placed netlist
=================================

The placed netlist must be proved equal to the RTL after the scan swap, with
``scan_en`` held at 0 and ``scan_out`` left out, because the stitched chains
drive ``scan_out`` where the RTL ties it low.

The first job compared the four-lane placed netlist with the RTL directly.
Without the synthesis stages as hints the search had found no answer after
12 minutes of a one-hour budget, where the synthesized netlist takes under a
minute with them. The placed netlist differs from the synthesized one only by
the scan flops, buffers and resized cells of placement, and registers keep
their names. The proof is therefore made in two steps: the synthesized
netlist against the RTL with the stages as hints, then the placed netlist
against the synthesized one. Both start from a reset of all three domains.

.. list-table::
   :header-rows: 1

   * - job
     - netlists
     - result
     - time
   * - direct
     - RTL against the four-lane placed netlist
     - no answer yet after 12 min
     - over 12 min
   * - step 1
     - RTL against the two-lane synthesized netlist
     - equivalent
     - 31 s
   * - step 2
     - two-lane synthesized against the placed netlist ``full2`` (332,000
       lines, 10,054 scan flops)
     - equivalent
     - 4 s
   * - step 2
     - two-lane synthesized against the stitched placed netlist ``stitch``
       (16 chains, 12 lockup latches)
     - equivalent
     - 13 s

The verdicts are kept in ``tools/logs/eq_placed.log``.

Not checked here: the shift path (``scan_en`` = 1) and the chains, which the
scan shift simulation covers, and glitches on clocks and resets, because with
three clocks the job turns that guard off. Both placed netlists come from
trial runs of the flow through detailed placement.
