signoff_06
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 FLOW_CORES=4`` ran in a
fresh clone of commit ``c1d8db5`` with an empty build folder. It was the
first rebuild after the R19 fix to the controller's BIST grant, so synthesis,
the layout and the views were new. It took 1 h 24 min in all.

The run ended in SIGNOFF FAIL with 29 checks passed. Only ``faults`` failed,
on one of its 13 entries:

.. code-block:: text

   FAIL  faults       12 of 13 items passed, 603 s
           fail bank_off_slot: the command exited with 1 and did not print 'bank u_bank_2.u_ram at (59.00, 14.04) um is off its lane slot'

The planted fault was caught (``scripts/check_floorplan.py`` exited 1 and
printed ``bank u_bank_2.u_ram at (59.05, 14.04) um is off its lane slot``),
but the die is 0.05 um wider with the new netlist, and the entry's expected
text held the bank's place on the older layout. The entry now expects the
text without coordinates (commit ``9dbc282``), as the chain-view entry was
made independent of the layout after signoff_03. ``--only faults`` with the
new entry on this run's layout passed 13 of 13.

The figures, recorded in the clone's ``runs/signoff.csv``, match those of
the main build's layout before the run: the synthesized netlist and the
routed DEF of the main build at 4 and 8 flow threads were byte for byte the
same, and the views of ``views/`` passed ``rebuilt`` (19 of 19).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_05 (release 1.0)
     - signoff_06
   * - cells after synthesis / placed
     - 56,898 / 71,396
     - 56,885 / 70,939
   * - die
     - 28,002.3 um2
     - 28,016.2 um2
   * - setup at SS / hold at SS / hold at FF
     - +41.2 / +25.4 / +5.7 ps
     - +55.9 / +41.3 / +10.4 ps
   * - register skew / port skew / latency at SS
     - 24.3 / 15.2 / 238 ps
     - 20.4 / 10.2 / 255 ps
   * - power / drop
     - 65.9 mW / 1.06%
     - 66.1 mW / 1.07%
   * - SLVT share
     - 6.2%
     - 4.5%
   * - chains: lockups, longest hop
     - 6, 26.4 um
     - 8, 26.9 um
   * - mutants (all / control)
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20, the same four survivors

The crossing entry for ``u_fwb_east.out_data[28]`` was removed before the
run, because on this layout no chain ends on a ``fab_clk`` flop, and
``crossings`` passed 20 of 20. The timing record was not written, since
``make signoff`` stops at the failed run; signoff_07 wrote it for the same
layout.
