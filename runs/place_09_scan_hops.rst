place_09_scan_hops
==================

The first flow run with the chain stitch in the hook after global placement,
on the two-lane netlist, failed the chain check on two hops::

    FAIL chain 7: hop of 32.6 um from u_load.sum_y1\[14\]$_DFFE_PP_ (60.5, 32.0) to u_load.sum_y1\[5\]$_DFFE_PP_ (92.2, 31.2)
    FAIL chain 8: hop of 30.7 um from u_load.sum_y1\[13\]$_DFFE_PP_ (73.4, 15.0) to u_load.sum_y1\[12\]$_DFFE_PP_ (92.2, 26.9)

Both cross the south row's inner bank and the tracker macro beside it. The
tracker macros faced each other across a channel in the middle of the gap,
so each stood 2.16 um from a bank, and the two formed one obstacle of
29.4 um between halos. No row fits in 2.16 um, so the stitch had no flop
between them.

The tracker macros now stand back to back with pins facing out, and a
17.28 um channel of cells lies between each and its bank. The gap grows
from 38.32 to 51.28 um, and the lane slots shrink from 27.6 to 21.1 um.

.. list-table::
   :header-rows: 1

   * - figure
     - macros facing in
     - macros back to back
   * - longest hop (um)
     - 32.6
     - 26.0
   * - hops over 30 um
     - 2
     - 0
   * - WNS on ``core_clk`` after placement (ps)
     - -19.7
     - +27.1

The chain check still fails on a chain end, which belongs to the stitch::

    FAIL chain 13: synchronizer stage u_ahb.cfg_seed\[8\]$_DFF_P_ drives a port

Sign-off's early run on the stitched placement failed constrained in
``func``, ``capture``, ``bist`` and ``jtag``, on two chain hops from the
core domain into bus flops::

    fail crossings/func: core_clk to fab_clk: no bound on the paths to u_fwb_west.out_data[34]$_DFF_P_/SI, u_fwb_west.out_data[86]$_DFF_P_/SI

The stitch was therefore taken out of the flow's hook again, so that the
flow's placement passes the early run, and the tracker macros keep their new
places. It can be run through ``FLOW_ARGS`` with ``POST_GLOBAL_PLACE_TCL``.

Not checked: hops on the routed database.
