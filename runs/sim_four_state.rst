Four-state simulation after reset and of BIST and TAP
=====================================================

The reset check (``tests/four_state_tb.sv``) starts the block with every
register and memory at X. It holds ``core_rst_n``, ``fab_rst_n`` and
``trst_n`` low for 12 ``tck`` cycles (240 ns, so 192 ``core_clk`` and 96
``fab_clk`` cycles) with ``scan_en`` 0, ``match_valid`` 0, ``result_ready`` 1,
``ahb_hsel`` 0, ``fwb_in_valid`` 0, ``tms`` 1 and every other input at a known
value. It then releases ``trst_n``, releases ``fab_rst_n`` just after a
``fab_clk`` edge and ``core_rst_n`` between ``core_clk`` edges. From each
release on, the control outputs of that domain are sampled half a cycle after
the edge that moves them and must never be unknown: ``match_ready``,
``result_valid``, ``result_last``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``,
``fwb_out_valid``, ``tdo_en``, and ``tdo`` while ``tdo_en`` is 1. ``scan_out``
must be 0 in the RTL and in a netlist whose chains are not stitched.

After 300 ``fab_clk`` cycles the bench reads ID, STATUS and CONFIG over AHB,
shifts IDCODE out of the TAP, and runs an H job of 11 matches with MAX_HYP set
to 4. Every read must return known data with an OKAY response, and every beat
of the result packet must be 0 or 1 in all 64 bits and in ``result_last``. With
11 matches at two lanes the lanes also read bank words that were never
written. ID and IDCODE are compared with their reset values; nothing else is
compared. ``result_data`` has no reset, so the bench also fails if it is known
before the first clock edge, which would mean that the run did not start from
X.

The BIST and TAP run is the testbench's own ``+test=bist_tap`` with the
reference model, compiled unchanged in the four-state simulator and started
from X on the netlist. The bench needed no change and no fallback to a
two-state simulator.

Models
------

The RTL runs with the platform's cell files
``asap7sc7p5t_SEQ_RVT_TT_220101.v`` and ``asap7sc7p5t_INVBUF_RVT_TT_201020.v``
for the instantiated ``ICGx1_ASAP7_75t_R`` and ``BUFx2_ASAP7_75t_R``. A netlist runs
with all of the kit's cell files, copied once for each threshold flavour,
because the kit models only R. Cells have no delays. Both use the project's
model of ``fakeregfile_64x64`` and copies of the kit's two fakeram models in
which a write replaces the word. The kit's own models OR the new data into the
old word.

Results
-------

Runs on commit 6b5675b. The synthesized netlist is ``build/synth/arauca_gv.v``
(md5 3ce921ab) and the routed one is ``build/flow/final/arauca_gv.v`` with
stitched chains (md5 3162efd3).

.. list-table::
   :header-rows: 1

   * - Command
     - Design
     - Result
     - Run time
   * - ``make four-state``
     - RTL
     - pass
     - 0.3 s
   * - ``make four-state NETLIST=build/synth/arauca_gv.v``
     - synthesized netlist
     - pass
     - 1.6 s
   * - ``make four-state NETLIST=build/flow/final/arauca_gv.v``
     - routed netlist
     - pass, ``scan_out`` not judged
     - 1.9 s
   * - ``make netlist-bist``
     - routed netlist
     - BENCH PASS, ``bist_cycles`` 2567
     - 7.3 s
   * - ``make netlist-bist NETLIST=build/synth/arauca_gv.v``
     - synthesized netlist
     - BENCH PASS, ``bist_cycles`` 2567
     - 8.4 s

Every run printed the same header, ``000000200b00b200`` (status OK, H, N 11,
11 inliers, 2 hypotheses), in a packet of 7 beats::

   [1007.480 ns] read 0x000: 41475601
   [1029.980 ns] read 0x020: 00000000
   [1057.900 ns] IDCODE 1a6c5001
   [4302.345 ns] result header 000000200b00b200
   [4322.345 ns] result packet of 7 beats
   [4352.480 ns] read 0x020: 00010000
   FOUR-STATE PASS

Cell outputs
------------

The first netlist runs moved each flop and latch output in the nonblocking
region, to keep a flop deep in a clock tree from taking its neighbour's new
value. The simulator already settles a clock tree before the flops behind it
take their data. This was checked on twelve flops in a chain, each one buffer
or clock gate deeper than the last, with the kit's cells unchanged. The held
outputs changed no printed line and cost a factor of 10 to 30, so the kit's
cells are now used as they are.

.. list-table::
   :header-rows: 1

   * - Run on the routed netlist
     - Held outputs
     - Kit's cells unchanged
   * - reset check
     - 17.8 s
     - 1.5 s
   * - BIST and TAP
     - 164 s
     - 5.6 s

RAM write model
---------------

With the kit's fakeram models, a word written with zeros over X stays X. On the
routed netlist the job then turned the control outputs unknown::

   ERROR: tests/four_state_tb.sv:129: match_ready unknown after reset
   ERROR: tests/four_state_tb.sv:129: result packet not complete after 40000 core_clk cycles (0 beats)
   ERROR: tests/four_state_tb.sv:129: AHB read of 0x020 returned unknown data xxxx0X0X

On the RTL the same models gave a known packet with status NO_MODEL, because an
``if`` on an unknown condition takes its else branch. The RTL run therefore
misses X that the netlist run finds, and the netlist runs are the ones that
count. The fakeram copies with a plain write are used in every run.

Failing inputs
--------------

.. list-table::
   :header-rows: 1

   * - Input
     - Command
     - Printed
     - Run time
   * - RTL copy with ``result_last <= 1'b0`` taken out of the reset of the
       stream state machine in ``agv_tracker``
     - ``make four-state SIM_RTL=build/sim/bad_rtl``
     - ``result_last unknown after reset``, ``result_last wrong in 3241
       samples``, ``FOUR-STATE FAIL: 1 errors``
     - 0.3 s
   * - routed netlist with ``we_in`` of ``u_bank_0.u_ram`` tied to 0
     - ``make four-state NETLIST=...``
     - ``match_ready``, ``result_valid`` and ``result_last`` unknown, packet
       not complete, STATUS read ``xxxx0X0X``
     - 110 s
   * - the same netlist
     - ``make netlist-bist NETLIST=...``
     - ``BENCH FAIL bist_tap at 505426.095 ns: result packet not complete
       after 400000 core cycles``, then the watchdog
     - 1,866 s

Each command exited with an error. The two netlist rows, like the runs under
"Cell outputs" and "RAM write model", used the bench of commit bebf381, which
sent 8 matches, and the routed netlist of md5 3162efd3. The last run went on to the bench's
watchdog at 1 ms of simulated time because unknown values slow the simulator
down. Every run is now cut off after ``SIM_TIMEOUT`` seconds (600 by default)
and then fails.

Not checked
-----------

* ``scan_out`` of a stitched netlist. Bits 3 and 8 stay X after reset because
  their chains end at flops without reset. The specification gives the scan
  outputs no data outside shift, so the check reports them and does not judge
  them.
* Timing, glitches and any delay. Cells run with ``-nospecify`` and no SDF.
* A reset of one domain alone, in mid-traffic. Only the power-up reset of all
  three domains is run here.
* The kit's fakeram models as they are, which the check does not use.
