route_01_clock_tree
===================

The first clock trees were built on the two-lane placement of place_10 with
the macro clock pins taken off ``core_clk`` before the tree. After the tree
each macro pin was hung on the ungated leaf whose driver stood nearest it.
The ungated part of the ``core_clk`` tree only feeds the clock gates, which
the placer puts in the middle of the die, so eight macros landed on one leaf
up to 110 um from its driver. ``u_bank_0`` was clocked at 532 ps against a
register mean of 275 ps, and the repair after the tree added 4,198 hold
buffers, most of them at the macros' write data pins. The skew report is
kept in ``tools/logs/route_early.log``.

Each macro now gets a buffer of its own on an ungated branch, placed beside
the branch's driver and chosen for the register mean latency, with the
buffer and wire delay measured and the branch chosen again. The macro pins
came within -18 to +30 ps of the mean, and the hold buffers fell to 1,362.

The fabric tree then stood about 60 ps ahead of the core tree, and the
per-mode report after the tree showed shift missing hold::

    shift core_clk 709.3 -46.4 -34.6

which was 38 endpoints at SS and 85 at FF, among them ``fab_rst_n`` into
the core's reset synchronizer, where the two trees meet in shift. The
fabric tree now gets root buffers until the two means lie within 10 ps (3
buffers here), and a hold pass in shift and in bist follows the func repair
(``flow/repair_modes.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - nearest leaf
     - own buffer
     - own buffer, root balance, mode passes
   * - macro clock latency (ps), register mean 275
     - 304 to 532
     - 257 to 305
     - 257 to 305
   * - hold buffers after the tree
     - 4,198
     - 1,362
     - 1,417 + 165
   * - shift hold at SS / FF (ps)
     -
     - -46.4 / -34.6
     - +37.6 / +15.1
   * - func setup after the tree (ps)
     -
     - +23.1
     - +18.1

All figures are placement estimates.

Not checked: timing after routing, which route_02_first_route gives.
