bench_03_bist_status
====================

The testbench runs that decided R22 (the TAP's copy of the BIST state) and
R23 (the busy bits of STATUS). The simulator ran ``test=bist_tap`` and
``test=ahb`` with seed 1, once on the RTL of release 1.3 (commit
``67dc917``, with the IDCODE constant of the bench) and once on the RTL of
commit ``ca7b830``, each with the tests of commit ``adfa5b5``.

TAP BIST register
-----------------

The new polls go from Update-DR straight through Select-DR-Scan to
Capture-DR, so the first capture comes two ``tck`` edges after the
request. On the 1.3 RTL the three-bit synchronizer still held the flags of
the AHB run before, and the poll of a run with a fault in the count log
ended on them:

.. code-block:: text

   BENCH FAIL bist_tap at 126966.014 ns: polled run over the TAP: TAP BIST register 1000 2 tck after the request, before the core can answer
   BENCH FAIL bist_tap at 126966.014 ns: polled run over the TAP: TAP BIST register 1000 2 tck after the request shows done before the run ended
   BENCH FAIL bist_tap at 129797.345 ns: polled run over the TAP: poll ended on TAP BIST register 1000, expected done and fail flags 200
   BENCH FAIL bist_tap at 131253.718 ns: refused during a load: TAP BIST register 3200 22 tck after a refused request, expected 2000
   BENCH FAIL bist_tap at 132055.158 ns: refused during a job, capture after 0 idle cycles: TAP BIST register 3200 2 tck after a refused request, expected 2000

A refused start showed the done and fail flags of the run before it
(0x3200). On the new RTL the first capture reads 0, the second (22 ``tck``
cycles after the request) the running run, and the poll ends on 0x1200,
done with the count log's flag. The refused starts read 0 and then 0x2000.
Over the 14 captures of refused starts taken 0 to 12 idle cycles after
the update, the latest capture that still read 0 came 11 ``tck`` cycles
after the request, and every capture at 12 or more was fresh, within the
12 that the interface chapter gives. The age of a copy was seen at 1.7
``tck`` cycles at most, from the rise of ``match_ready`` at the end of the
run. That is a lower bound only, and the bound of 10 cycles in the
interface chapter comes from the handshake's cycle count, not from a
measurement.

STATUS
------

STATUS is read back to back while a stream runs, and the stream moves one
core cycle at a time over the widest read spacing (23 trials for the set of
40). On the 1.3 RTL:

.. code-block:: text

   BENCH FAIL ahb at 151886.964 ns: a set of 40, offset 2: STATUS 00310010 read from 150286.760 to 150309.332 ns, bits 2:0 are 0 between the first beat and the last packet beat, from 150245.995 to 151837.245 ns
   BENCH FAIL ahb at 192391.164 ns: a set of 60 followed by a set of 8, offset 0: STATUS 005d0110 read from 189168.284 to 189190.856 ns, bits 2:0 are 0 between the first beat and the last packet beat, from 189102.245 to 192213.495 ns

The set of 40 failed at offsets 2, 3, 4, 12 and 19 to 22, and the pair of
sets at offsets 0 to 3, where the run stopped at its limit of 12 errors.
The SHORT set of 3, run alone on the 1.3 RTL, failed at offsets 0, 13, 15,
16 and 17 (0x002F_0010 after its last beat, 0x003D_0110 at its packet's
issue) once its first beat was followed by a pause of 24 cycles. Without
the pause it passed on the 1.3 RTL, because a read is judged only when
both its address phase and its last data phase lie inside the window, and
no such read could sample the two cycles after the last beat of a set only
three cycles long. On the new RTL every scene passes.

Every run of the bench passed on the new RTL in the simulator. In the
sign-off's Verilator build the nine runs took 31.8 s together (``ahb``
7.2 s, ``bist_tap`` 4.5 s).
