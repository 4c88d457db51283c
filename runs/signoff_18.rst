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

Fix (commit ``457254c``). ``status_copy`` is clocked through a clock gate of
its own, enabled by the end of a round, and ``hide_old`` reads the copy in
the TAP's domain instead of the core's held value. The bench's ``bist_tap``,
``ahb`` and ``bist_faults`` runs and the four-state check pass on the mended
RTL, and ``signoff run --only crossings`` on its local layout is the check
before the next whole run, ``signoff_19``.

Memory peaked at 16.3 GB (07:48, in ``macros`` and ``power``).
