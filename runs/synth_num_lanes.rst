Synthesis: choice of NUM_LANES
==============================

``NUM_LANES`` is set to the value whose first synthesis of the whole RTL
comes nearest 49,000 cells. The RTL at commit ``d375451`` (all units, the
solver included) was synthesized with ``tools/synth.tcl`` at 2, 4 and 8
lanes, in the ``func`` mode at the slow corner, with registers kept by name
and polarity.

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - cells
     - registers
     - inverters
     - buffers
     - area (um2)
     - SLVT share
     - worst estimated slack, register to register (ps)
   * - 2
     - 56,167
     - 9,924
     - 12,826
     - 160
     - 14,159
     - 12.0%
     - +2.4
   * - 4
     - 74,772
     - 12,032
     - 17,093
     - 319
     - 16,595
     - 16.7%
     - -6.2
   * - 8
     - 110,346
     - 16,230
     - 24,430
     - 614
     - 21,445
     - 21.2%
     - +4.1

Two lanes give 56,167 cells, 7,167 over the plan, and four lanes 74,772,
25,772 over it, so ``NUM_LANES`` is 2. Each lane costs about 9,100 cells.
Eight lanes exceed the limit of 98,000 cells. A trial with the solver left as
an empty box gave 40,289, 58,591 and 95,132 cells, so the solver is about
16,000 cells and the choice does not depend on it.

More than a fifth of the cells are inverters. ``DFFHQN`` has only an inverted
output, and each register must hold the value of the RTL, so most flops carry
an inverter at their output.

Synthesis estimates that the two-lane netlist misses the core clock by
53 ps (its notes are kept in ``tools/logs/synth_num_lanes.log``). The path
that OpenSTA reports for it in ``func``::

    Startpoint: fab_rst_n (input port clocked by fab_clk)
    Endpoint: u_ahb.core_link_rst_n$_DFF_P_
    1375.00 1375.00 ^ input external delay
      30.65 1471.13 v _095046_/Y (OA222x2_ASAP7_75t_SL)
            1480.66   data arrival time
    2500.00 2500.00   max_delay
             997.38   slack (MET)

The 53 ps come from ``fab_rst_n`` to ``u_ahb.core_link_rst_n``, which
synthesis times as a path of one core cycle. The path runs through the reset
bypass of ``u_fab_rst_core``, and the SDC bounds it at one fabric cycle from
the port. The worst register-to-register
path runs from ``u_ctrl.slot[0]`` to the lane's product registers with 2.4 ps
to spare. It leaves ``u_ctrl.slot[0]`` on a net of 148 loads, which placement
buffers.

The two-lane netlist was proved equal to the RTL (from a reset of all three
domains, with reads past the end of an array left free), and the early
sign-off check (``sdc``, ``constrained``, ``exceptions``) passes on it in all
five modes. Counts are before placement, scan and repair, which add cells.
Timing here rests on the synthesis estimate and on typical-only SRAM views,
so these figures are estimates.
