signoff_17
==========

``make signoff SIGNOFF_FLAGS=--record`` ran at the Makefile's defaults in a
fresh clone of commit ``9d7a2ff`` with an empty build folder, the first
whole run of release 1.4. It stopped after 15 minutes, before the sign-off
command, in the hand-off's TAP table check.

Everything before it passed: synthesis (57,348 cells), placement, routing
to GDS, ``equiv-routed`` from the RTL to the routed netlist, the committed
bump sources, the clock and layout figures, the chain check (16 chains of
630 to 637 flops, 4 lockup latches, longest hop 26.2 um), the scan shift
simulation, the four-state reset check and the BIST and TAP runs of the
bench on the routed netlist. The routed DEF has the SHA-256
``9d5b6e2578cb9f8c4d9fc84cd66ea6c393a0bacef48b6fb6b14837c34fdc1c60``, the
same as that of the local build of commit ``adfa5b5`` from which the views
were written.

.. code-block:: text

   build/handoff/views/arauca_gv_tap.txt or rtl/agv_tap.sv can't be checked: Command '['verilator', ... 'rtl/agv_tap.sv', 'rtl/agv_sync.sv']' returned non-zero exit status 1. %Error-PINNOTFOUND: build/handoff/tap_sim/tap_table_tb.sv:16:78: Pin not found: 'bist_status'
   make[2]: *** [tools/handoff.mk:127: handoff-check-tap] Error 1

The check's own testbench, written by ``scripts/check_tap_table.py``, still
tied the TAP's ``bist_status`` input, which R22 replaced by the status
handshake (``status_request``, ``status_ack``, ``status_held``). The script
now ties the new inputs low (commit ``1eeae08``). ``make handoff`` then
passed on the local build, with the 16 codes simulated, 0 misses and
IDCODE 0x3A6C5001. The recording run was started again as ``signoff_18``,
and the views name that run.
