signoff_18
==========

``make signoff SIGNOFF_FLAGS=--record`` ran at the Makefile's defaults in a
fresh clone of commit ``c51f223`` with an empty build folder, the second
whole run of release 1.4. The layout, the project's checks and the hand-off
passed, and the sign-off command started at 07:01. It was stopped by hand at
07:53, 1 h 6 min in, once ``crossings`` had failed and the RTL had been
mended, because every later check would have judged a layout that is no
longer the design.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      19 of 19 items passed, 20 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  lvs          7 of 7 items passed, 447 s
   PASS  equiv        6 of 6 items passed, 1871 s
   FAIL  crossings    19 of 20 items passed, 1876 s
           fail qualified/u_ctrl.status_held: u_tap.hide_old takes u_ctrl.status_held with no select, enable or clock gate that follows from a listed synchroniser out of core_clk (data that is only flagged valid is of the scheme other), u_tap.status_copy[0] takes u_ctrl.status_held with no select, enable or clock gate that follows from a listed synchroniser out of core_clk ... and 12 more
   PASS  rtl          7 of 7 items passed, 2341 s
   PASS  power        5 of 5 items passed, 2552 s
   PASS  macros       15 of 15 items passed, 2768 s

Cause. In the routed netlist the enable of ``u_tap.status_copy`` had been
merged with the register's own output into AO21 and OA21 gates, so no gate
on the path from ``u_ctrl.status_held`` was selected by the acknowledge
synchronizer alone, and ``u_tap.hide_old`` took ``status_held[13:12]`` as
control. The synchronizers of the handshake and the other 18 crossings
passed.

First fix (commit ``457254c``). ``status_copy`` is clocked through a clock
gate of its own, enabled by the end of a round, and ``hide_old`` reads the
copy in the TAP's domain instead of the core's held value. The bench's
``bist_tap``, ``ahb`` and ``bist_faults`` runs and the four-state check
passed on that RTL, but ``signoff run --only crossings`` on its local
layout still failed the entry, now on the 14 bits of ``status_copy`` alone
(``hide_old`` was no longer named):

.. code-block:: text

   FAIL  crossings    19 of 20 items passed, 273 s
           fail qualified/u_ctrl.status_held: u_tap.status_copy[0] takes u_ctrl.status_held with no select, enable or clock gate that follows from a listed synchroniser out of core_clk ... and 11 more

The gate's enable was the NOR of the inverted outputs of
``u_tap.status_request`` and ``u_tap.u_status_ack_sync.q``, a clean AND of
the request and the synchronized acknowledge. Two copies of that DEF were
then edited and checked with ``--only crossings``:

.. list-table::
   :header-rows: 1

   * - copy
     - edit
     - crossings
   * - expE1
     - the acknowledge synchronizer's two stages take ``status_ack`` and the
       first stage's output directly, without the ``trst_n`` term of their
       synchronous reset
     - PASS, 20 of 20
   * - expE2
     - the gate's enable taken from the synchronizer's output alone
     - FAIL, the same item

So the check does not take a synchronizer whose stages an asynchronous
input gates as a qualifier for held data. Second fix (commit ``977a54c``):
that synchronizer has no reset. ``tck`` runs for at least 8 cycles during a
TAP reset, so its stages settle before the TAP leaves it, and the
handshake picks up from whatever level they hold. The bench runs and the
four-state check pass on that RTL, and ``--only crossings`` passed 20 of 20
items on its local layout.

That layout failed the project's chain check instead:

.. code-block:: text

   FAIL chain 3: lockup scan_lockup_3_0 lies 15.7 um from its launching flop
   FAIL chain 11: hop of 31.5 um from u_solver.registers\[21\]\[8\]$_DFFE_PP_ (160.0, 49.3) to u_solver.registers\[29\]\[8\]$_DFFE_PP_ (182.9, 57.9)

The stitch had left that hop under its aim of 26 um (longest 25.3 um), and
detailed placement lengthened it by 6.2 um; the latch was moved at the
tree stage. Commit ``9e17137`` puts lockup latches back beside their
launching flops before each legalization after the tree, which moved
``scan_lockup_3_0`` back and cleared that fault, and lowers the stitch's
aim. The same netlist was placed and routed with three aims:

.. list-table::
   :header-rows: 1

   * - aim
     - longest hop at the stitch / routed
     - lockup latches
     - chain check
   * - 26 um
     - 25.3 / 31.5 um
     - 9
     - FAIL (the hop)
   * - 24 um
     - 23.8 / 29.9 um
     - 9
     - PASS
   * - 23 um
     - 23.0 / 28.2 um
     - 10
     - PASS
   * - 22 um
     - at placement
     - 
     - FAIL (chain 15 changes domain three times)

23 um kept 1.8 um of margin and was the aim of the layout of the next
whole run, ``signoff_19``. After that run the TAP's copy gate lost its scan
enable (commit ``4f8afd2``, ``runs/signoff_19.rst``), and on that netlist
the stitch at 23, 24 and 26 um each left one chain with three domain
changes, which the chain check fails at placement. At 25 um it passed at
placement, after the tree and on the routed layout, with 626 to 637 flops,
5 lockup latches and a longest hop of 28.3 um at the stitch and 28.1 um
routed, and 25 um is the aim of ``signoff_20`` (commit ``c3b2062``). The
stitch weighs long hops above domain changes past two, so a lower aim can
cost a chain its domain rule; it has no margin rule of its own for the
growth of a hop after it.

Memory peaked at 16.3 GB (07:48, in ``macros`` and ``power``).
