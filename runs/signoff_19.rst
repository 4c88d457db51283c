signoff_19
==========

``make signoff SIGNOFF_FLAGS=--record`` ran at the Makefile's defaults in a
fresh clone of commit ``dd20313`` (the layout of ``8e3faac``, with the
TAP's clock-gated copy and the stitch aiming at 23 um). The layout, the
project's checks and the hand-off passed, and the sign-off command passed
the checks below before the run was stopped by hand at 09:21, 29 minutes
in.

.. code-block:: text

   PASS  rebuilt      19 of 19 items passed, 14 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 327 s

It was stopped because ``signoff run --only slack,electrical`` and
``--only crossings``, run beside it on a local build of the same commit
(the same layout), had ended. Crossings passed 20 of 20 items, and slack
failed in shift on one endpoint:

.. code-block:: text

   FAIL  slack        105 of 108 items passed, 1075 s
           fail setup/shift/SS: -3.2044 ns (at least 0), scan_en to u_tap.u_copy_gate.u_icg/SE; 1 of 31267 endpoints miss, by 3.204 ns in all
           fail setup/shift/TT: -3.0712 ns (at least 0), scan_en to u_tap.u_copy_gate.u_icg/SE; 1 of 31267 endpoints miss, by 3.071 ns in all
           fail setup/shift/FF: -3.0005 ns (at least 0), scan_en to u_tap.u_copy_gate.u_icg/SE; 1 of 31267 endpoints miss, by 3.001 ns in all

The TAP's new clock gate took ``scan_en`` on its test enable like every
other gate, which put a path from ``scan_en`` onto ``tck``. The TAP holds no
scan flop, so the gate needs no test enable, and commit ``4f8afd2`` ties it
low. Hold was met at every corner (+10.8 ps at least), and ``electrical``
passed 31 of 31 items.
