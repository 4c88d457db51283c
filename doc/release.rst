Releases
========

Release 1.4
-----------

Release 1.4 of ``arauca_gv`` is a new layout of the RTL with two functional
mends, in the die, core and pins of release 1.1. The TAP copies the
core's BIST state as one value under a four-phase handshake, and after a
start request its captures read 0 until a copy taken after the core's
acknowledge has arrived, so a poll taken straight from Update-DR never
shows a run from before its request (R22 in the design review). STATUS[2:0]
are built from the terms of the BIST grant, so they cover every cycle from
a set's first beat to its packet's last beat (R23). The IDCODE version field
steps to 3 (0x3A6C_5001). It is signed off by run signoff_22, a whole
``make signoff --release`` in a fresh clone of commit ``f3a7aaa`` with an
empty build folder, which gave ``SIGNOFF PASS``, with the project's own
scripts passing, and nothing is pending. Its figures lie within 2% of those
that run signoff_20 (``--record``, commit ``73e979a``) wrote to
``runs/signoff.csv``, and both runs built the same routed DEF (see Sign-off
runs of release 1.4). The commits after ``f3a7aaa`` change only records and
documents. The views in ``views/`` are written from the 1.4 layout
(``views/SOURCE``).

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Function. The TAP's BIST register and STATUS follow the rules of the
interface chapter (Test access port, the BIST row; Core-side registers,
STATUS). The BIST start request, its acknowledge, the grant and every other
register are unchanged. The TAP has 15 more flops (70 in all) and a clock gate, the core 17 flops, and the
sign-off's crossings check reads the new handshake as two synchronizers and
the held state as qualified data.

Verification. ``test=bist_tap`` polls a run with a planted fault and
refused starts straight from Update-DR and judges every capture, and
``test=ahb`` sweeps STATUS one core cycle at a time across the ends of
sets and packets. Both fail on the RTL of release 1.3
(``runs/bench_03_bist_status.rst``). The invariant proofs of the four
surviving mutants (``make mutant-invariants``) were run again on the 1.4
RTL and prove each in seconds.

Layout. ``make signoff`` synthesizes the current RTL and builds the layout
from it, as for release 1.2, with the same scripts and settings. The ECO
steps of release 1.3 (``base-synth``, ``flow-eco``, ``equiv-eco``,
``eco-delta``, ``netlist-idcode-fault``) and the sign-off's ``[frozen]``
table left the build, and the change's scripts, patch and hashes moved to
``eco/r1_3``, where nothing runs them. They run from their old places at
commit ``67dc917``. Two settings of the flow changed, each after a layout
of 1.4 failed the chain check (``runs/signoff_18.rst``): the stitch aims at
25 um instead of 26, and a lockup latch that repair moves more than 6 um
from its launching flop is put back beside it before legalization
(``flow/lockup_reach.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (signoff_15 and signoff_16)
     - 1.4 (signoff_20 and signoff_22)
   * - function
     - IDCODE 0x2A6C_5001
     - IDCODE 0x3A6C_5001, R22 and R23
   * - cells after synthesis / placed and routed
     - 57,078 (the 1.2 netlist) / 71,414 (816 spare cells)
     - 57,307 / 71,595 (816 spare cells, none used)
   * - cell area / die
     - 9,798.0 um2 / 197.183 x 142.082 um (28,016 um2)
     - 9,800.0 um2 / the same die, core and pins
   * - utilization after routing / SLVT share
     - 62.1% / 4.2%
     - 62.1% / 8.9%
   * - worst setup at SS: func, capture, bist and jtag / shift
     - +58.7 ps / +761 ps
     - +43.9 ps / +610 ps
   * - worst hold at SS / FF
     - +39.8 ps / +11.0 ps
     - +36.8 ps / +13.1 ps, both in shift
   * - ``core_clk`` insertion at SS, mean and spread
     - 282.0 ps, 25.7 ps
     - 264.1 ps, 29.1 ps
   * - power on the workload run / worst static drop
     - 65.7 mW / 1.06%
     - 65.8 mW / 1.06% (VSS)
   * - scan
     - 630 to 636 flops, 8 lockup latches, longest hop 26.2 um
     - 626 to 637 flops, 5 lockup latches, longest hop 28.1 um
   * - coverage of lines / branches, mutants caught
     - 97.8% / 94.9%, 28 of 30 and 18 of 20
     - 98.1% / 95.4%, 28 of 30 and 18 of 20, the same four survivors

Setup at SS is bound by the solver's multiply-add
(``u_solver.fma_a[24]`` into ``u_solver.u_fma.s1_product_low[27]``), where
1.2 was bound by the load unit's statistics, and hold at FF by
``scan_in[4]`` into ``u_bank_1.held_data[10]`` in shift. The bench figures (lane throughput, F and H solves, pass intervals, BIST cycles) are
those of 1.3.

Sign-off runs of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Mode
     - Result
   * - signoff_17
     - ``9d7a2ff``
     - ``--record``, the defaults
     - stopped after 15 min in the hand-off's TAP table check, whose
       testbench tied a port that the TAP no longer has
       (``runs/signoff_17.rst``)
   * - signoff_18
     - ``c51f223``
     - ``--record``, the defaults
     - ``crossings`` failed on the TAP's copy of the held BIST state;
       stopped by hand after 1 h 6 min (``runs/signoff_18.rst``, which also
       records the local runs that set the stitch's aim)
   * - signoff_19
     - ``dd20313``
     - ``--record``, the defaults
     - stopped by hand after 29 min once a local ``slack`` run of the same
       layout failed shift on ``scan_en`` into the TAP's copy gate
       (``runs/signoff_19.rst``)
   * - signoff_20
     - ``73e979a``
     - ``--record``, the defaults
     - 29 checks passed (``slack``, ``crossings``, ``drc``, ``mutants`` among them) and the figures recorded; stopped during ``faults`` when the session ended (``runs/signoff_20.rst``)
   * - signoff_21
     - ``b622ece``
     - ``--release``, the defaults
     - ``SIGNOFF FAIL``: 30 checks passed, ``record`` among them; ``faults``
       failed because the planter of ``chain_end_fab_clk`` found no path of
       buffers alone from the last flop of chain 11 to ``scan_out[11]``
       (two inverters), so the fault was never planted; the planter was
       mended in ``f3a7aaa`` (``runs/signoff_21.rst``)
   * - signoff_22
     - ``f3a7aaa``
     - ``--release``, the defaults
     - ``SIGNOFF PASS``: 31 checks passed, ``faults`` 25 of 25 and
       ``record`` 26 of 26; ``frozen``, ``antenna`` and ``levels`` had
       nothing to judge (``runs/signoff_22.rst``, timing record
       ``runs/signoff_22_timing.rst``)

Release 1.3
-----------

The files of the change that this section names lie in ``eco/r1_3`` since
release 1.4, and run from the places given here at commit ``67dc917``.

Release 1.3 of ``arauca_gv`` is the routed layout of release 1.2 with one
metal-only change: the IDCODE version field steps from 1 to 2, so the TAP
reads 0x2A6C_5001 (R21 in the design review). Every cell, its place and
every base layer are those of 1.2, and only metal and via masks are remade.
It is commit ``e195e03``, signed off by run signoff_15 (``--record``, on
commit ``b978906``) and by run signoff_16 at the release bars, each a whole
``make signoff`` in a fresh clone with an empty build folder (see Sign-off
runs of release 1.3). The three commits between ``b978906`` and
``e195e03`` add the figures of signoff_15 to ``runs/signoff.csv``, run
records, the tools' log excerpts and ``make eco-paths``, a measurement that
``make signoff`` does not run; the design, the flow and the sign-off
configuration are those of ``b978906``. The views in ``views/`` are written
from the layout of 1.3 (``views/SOURCE``).

What the layout is built from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/`` holds the 1.3 RTL. The 1.2 layout is rebuilt from the 1.2 RTL,
which is today's with the TAP of ``flow/base_r1_2/agv_tap.sv``, so the
repository keeps one 1.2 source file and two lists of hashes instead of a
second RTL tree or a 7.8 MB netlist. ``make base-synth`` checks every
source against ``flow/base_r1_2/sources.sha256`` before synthesis and the
netlist against the 1.2 hash (``38d6cbdf…1aee9``) after it, so a changed
source, synthesis script or tool version fails there instead of moving the
base layout. Placement and routing of that netlist give the routed 1.2 DEF
with the SHA-256 ``b0deccfe1a4d6e6b1a1fcb06195011e77da1fd45d73441d2ee1f527b80242ff7``
(``build/flow/start``). Run signoff_14 kept no hash of its DEF, but the
layout picture drawn from this DEF equals ``doc/layout.png``, which
signoff_13 and signoff_14 also reproduced byte for byte. A later metal-only
release on this layout must keep the same tools, or commit the routed 1.2
database instead.

The change
~~~~~~~~~~

``make flow-eco`` applies ``flow/eco_r1_3.eco`` to the routed 1.2 database
with ``flow/eco.tcl`` and then runs the flow's own final report and GDS
merge on the result (``build/flow/final``). The edits were found by hand
from the RTL difference. The next state of ``u_tap.dr_shift[28]`` is the
inverse of an AO221 whose C input was the capture of any instruction but
IDCODE; that input moves to the capture term alone, so every capture loads
0. ``u_tap.dr_shift[29]`` gains the term "capture and IDCODE" through a
spare AOI21 and a spare INVx4, chosen by the stage as the nearest free ones
of their kind (Floorplan, section "Spare cells"). Their inputs leave the
group's low tie net.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - function
     - IDCODE 0x1A6C_5001
     - IDCODE 0x2A6C_5001
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0 (sign-off ``frozen``)
   * - spare cells used, left
     - none, 816
     - 2 (``spare_lane_northwest_20``, AOI21x1; ``spare_lane_northwest_15``,
       INVx4), 814
   * - nets rerouted
     - 
     - 7: ``_013359_``, ``_013548_``, ``_022287_``, ``_022306_``, the new
       ``eco_idcode_29`` and ``eco_idcode_29_n``, and the tie net
       ``spare_lane_northwest_low_1``, on M1 to M5
   * - setup and hold at ``u_tap.dr_shift[29]/D``, jtag, SS (FF)
     - +19,442 ps (+19,690 ps) and +80.0 ps (+31.9 ps)
     - +19,341 ps (+19,644 ps) and +127.4 ps (+54.0 ps)
   * - worst setup and hold over every mode and corner (sign-off
       ``slack``)
     - +58.7 ps (SS) and +11.0 ps (FF, shift)
     - the same; 13 of the 108 items moved, by 0.8 ps at most (output setup
       of ``result_valid`` at SS, +408.3 to +407.5 ps) and by under 0.1 ps
       elsewhere
   * - static drop (sign-off ``ir``)
     - 1.06% (7.41 mV on VSS at the scratch macro)
     - the same
   * - chains
     - 16 chains of 630 to 636 flops, 8 lockup latches, longest hop 26.2 um
     - the same
   * - wire length / cells after synthesis of the RTL
     - 501,503 um / 57,078
     - 501,545 um / 56,972 (the synthesized 1.3 RTL, which the layout does
       not use)

The setup and hold rows at ``dr_shift[29]`` come from ``make eco-paths``
on both layouts, with the flow's extraction at both corners. The capture
term now drives two more pins, so the setup slack of the other bits of the
register fell by about 26 ps, against a ``tck`` period of 20 ns. The
extraction moved the parasitics of 231 nets beside the new wires, and the
hand-off timing views by 0.04 ps at most.

Proof of the change
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Proof
     - What it shows
   * - sign-off ``frozen``
     - against the routed 1.2 DEF: ports, pins, pin order, outline,
       placement, base layers and clock tree unchanged, and every layer
       from V5 to Pad unchanged
   * - ``make eco-delta`` (``scripts/eco_delta_proof.py``)
     - the final netlist equals the routed 1.2 netlist in the next state of
       every flop, latch, clock gate and macro input and at every port,
       with both cut at their registers and paired by name, but for the D
       pins of ``dr_shift[28]`` and ``[29]``, which equal the function of
       ``formal/tap_idcode_eco.v``. Yosys and ABC, 2 min. ``make
       eco-delta-fault`` builds the change with the spare AOI21's A2 on the
       complement of the IDCODE decode, and the proof fails on
       ``dr_shift[29]``.
   * - ``make equiv-eco`` and sign-off ``equiv``
     - the final netlist equals the synthesized 1.3 RTL register by
       register, with ``scan_en`` at 0; ``make equiv-synth`` proves that
       netlist against the 1.3 RTL. ``make equiv-eco-fault`` shows the
       routed 1.2 netlist differing from it in the two IDCODE bits alone.
   * - sign-off ``rtl``
     - the final netlist against the 1.3 RTL directly, with the points
       that it leaves to random cycles (section "Undecided points of the
       rtl check")
   * - ``make netlist-bist`` and ``make netlist-idcode-fault``
     - on the final netlist the TAP reads 0x2A6C_5001 and BIST finds every
       planted macro fault; the same IDCODE check fails on the routed 1.2
       netlist, which reads 0x1A6C_5001

The project's chain (``equiv-synth`` and ``equiv-eco``) and the sign-off's
``equiv`` cover the final netlist against the 1.3 RTL in full from a reset
of all three domains, with ``scan_en`` at 0. Neither looks at the scan
paths, glitches or the netlist's behaviour before reset, and the delta
proof is combinational between registers, so it holds in unreachable
states too and rests on the names of the registers. Timing of the change
rests on the sign-off's ``slack`` and on ``make eco-paths``.

Testbench memory
~~~~~~~~~~~~~~~~

One bench build took 7 to 9.7 GB in release 1.2, and the ``faults`` check
builds one a job. The peak was the compile of one generated function of
1.17 million lines, the main initial block of the testbench, into which the
sign-off's simulator inlines every task of all nine tests. Each test now
runs in a process of its own, and the model's solver functions are kept out
of line, so a build peaks at 2.3 GB and takes 6 min instead of 11. Every
run prints the same lines as before. At the default of 4 jobs the machine
used at most 16.2 GB in ``faults`` in signoff_15, and 17.5 GB in
signoff_16, against 47.9 GB in signoff_14.

Sign-off runs of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Mode
     - Result
   * - signoff_15
     - ``b978906``
     - ``--record``, ``SIGNOFF_CORES=4 FLOW_CORES=4``
     - SIGNOFF PASS, 31 checks passed, ``frozen`` among them, and 3 not
       applicable (``antenna``, ``levels``, ``record``), 1 h 42 min
       (``runs/signoff_15.rst``)
   * - signoff_16
     - ``e195e03``
     - ``--release``, the defaults
     - SIGNOFF PASS at the release bars, 32 checks passed, ``frozen`` and
       ``record`` (26 of 26) among them, 2 not applicable, nothing pending,
       1 h 43 min (``runs/signoff_16.rst``)

Both runs rebuilt the routed 1.2 DEF with the hash above.


Release 1.2 of ``arauca_gv`` is release 1.1 with one functional change: the
homography solver marks a sample with three collinear points in either image
degenerate (R20 in the design review), in the die, core and pins of
release 1.1. It is commit ``44edeca``, signed off by run signoff_13
(``--record``, on commit ``63c7f49``, whose design and flow it holds
unchanged) and by run signoff_14 at the release bars (see Sign-off runs). The
contents, the rebuild and the hand-off are as for release 1.1 below, with the views in ``views/`` written from the 1.2 layout
(``views/SOURCE``).

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Function. Before elimination, the solver tests the four triples of the four
points of an H sample in each image, in the normalized coordinates, on the
one FP32 multiply-add under microcode, and marks the sample degenerate when
one triple is collinear: its count-log entry has the degenerate bit set and
a count of 0, it counts as a hypothesis, and no scoring pass runs for it
(Solver, section "Collinearity test"; Interface, the stopping rule and
PERF_SOLVE). A scene whose samples are all rejected ends at the stopping
rule or MAX_HYP with NO_MODEL. The F path is unchanged in function and
cycles. On the dominant-line scene of the collinear run, 1.1 and 1.2 return
the same model; no singular H won a pass on 1.1 there (``runs/collinear_01.rst``).
The degenerate run's set 2 now rejects its hypothesis 5 (image 2, triple
(0,1,2)).

Verification. The reference model, the bench (run ``test=collinear``), six
planted mutants of the test, and planted faults of the configuration resend
after a core reset and of PERF_SOLVE with drained samples, each caught by
its bench run (``runs/faults_resend_perf.rst``). The bench now tests the
resend at 16 cycles after the release, and a drained model returned after
the stop. The stitch ends every chain on a ``core_clk`` flop, and the rebuild
stamps hash the thread count, the platform and the flow's own scripts
(``runs/rebuild_content.rst``). ``make signoff`` proves the routed netlist
equal to the placed one after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (signoff_07)
     - 1.2 (signoff_13 and signoff_14)
   * - cells after synthesis / placed and routed
     - 56,885 / 70,939
     - 57,078 / 71,414 (816 spare cells in both)
   * - cell area / die
     - 9,765.2 um2 / 197.183 x 142.082 um (28,016 um2)
     - 9,798.0 um2 / the same die, core and pins
   * - utilization after routing / SLVT share
     - 62.0% / 4.5%
     - 62.1% / 4.2%
   * - worst setup at SS: func, capture, bist and jtag / shift
     - +55.9 ps / +718 ps
     - +58.7 ps / +761 ps
   * - worst hold at SS / FF
     - +41.3 ps / +10.4 ps
     - +39.8 ps / +11.0 ps
   * - H solve / rejected H sample / F solve, cycles
     - 734 / none / 1,995
     - 772 / 125 / 1,995
   * - power on the workload run / worst static drop
     - 66.1 mW / 1.07%
     - 65.7 mW / 1.06%
   * - scan
     - 623 to 634 flops, 8 lockup latches, longest hop 26.9 um
     - 630 to 636 flops, 8 lockup latches, longest hop 26.2 um, every chain
       ending on ``core_clk``
   * - BIST
     - 2,567 cycles
     - 2,567 cycles

The cells grew by 0.7% with the collinearity test and its hold buffers and
taps, and the cell area by 0.3%. Setup is bound in both by logic depth in
the load unit's statistics (in 1.2 ``u_load.data_q`` into
``u_load.square``, 24 stages, at +57.5 ps in the timing record of
signoff_13), and hold at FF by
``scan_in[14]`` into a solver register's scan input in shift (+11.0 ps) and
by the fabric-bus inputs into ``u_fwb_west`` in the other modes (+14.4 ps);
the ten worst paths of each mode are in ``runs/signoff_13_timing.rst``. The
first 1.2 layout (signoff_08) had a die sized by the flow from a starting
utilization, 0.15% larger than that of 1.1, with 231 of 788 pins moved; the
flow now holds the die, core and pins of 1.1 from its LEF
(``flow/outline_r1_1.txt``), and ``scripts/check_floorplan.py`` checks
every signal pin against it within 1 nm (Floorplan).

Sign-off runs
~~~~~~~~~~~~~

Release 1.2 is the design of commit ``44edeca``. It was signed off by two
whole runs of ``make signoff``, each in a fresh clone with an empty build
folder at ``SIGNOFF_CORES=4``. Run signoff_13, with ``--record`` on commit
``63c7f49``, rebuilt the block and ended in SIGNOFF PASS with 30 checks
passed and 4 not applicable (``runs/signoff_13.rst``). Its figures are the
record in ``runs/signoff.csv`` (commit ``c4f8f60``), and the views in
``views/`` are those that it built. Run signoff_14, with ``--release`` on
commit ``44edeca``, rebuilt the same layout, views and picture and ended in
SIGNOFF PASS at the release bars with 31 checks passed, 3 not applicable and
nothing pending (``runs/signoff_14.rst``). Every figure of signoff_14 equals
the record, and its timing record equals that of signoff_13. ``make
flow-picture`` on the layout of either run gives ``doc/layout.png`` byte for
byte.

Commit ``44edeca`` differs from ``63c7f49`` only in run records, documents
and the names of three make targets. The commit that follows ``44edeca``
adds only the record of signoff_14 and documents.

The earlier whole runs of 1.2, signoff_08 to signoff_12, failed or ended
without a verdict. Their commits and reasons are listed in ``runs/runs.csv``
and in the table below.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Mode
     - Result
   * - signoff_08
     - ``8cfb9fd``
     - ``--record``
     - SIGNOFF FAIL on the first 1.2 layout, whose die was sized by the
       flow. Only ``faults`` failed, on the first lines of ten fault
       patches (``runs/signoff_08.rst``).
   * - signoff_09
     - ``5f38919``
     - ``--record``
     - no verdict. The out-of-memory killer ended the run in ``faults`` at
       8 jobs (``runs/signoff_09.rst``).
   * - signoff_10
     - ``5f38919``
     - ``--release``
     - no verdict. The run was ended in ``faults`` by the hand-in
       (``runs/signoff_10.rst``).
   * - signoff_11
     - ``cd4b646``
     - ``--record``
     - no verdict. The run was stopped 22 min in, when the 1.1 outline was
       taken up.
   * - signoff_12
     - ``ea32a51``
     - ``--record``
     - no verdict. A restart of its machine ended the run after its checks up
       to ``gatesim`` had passed.
   * - signoff_13
     - ``63c7f49``
     - ``--record``
     - SIGNOFF PASS, 30 checks passed and 4 not applicable
   * - signoff_14
     - ``44edeca``
     - ``--release``
     - SIGNOFF PASS at the release bars, 31 checks passed, 3 not applicable
       and nothing pending

The runs of release 1.2 close the following items:

- function (the bench on the RTL, gate-level runs on the synthesized and
  routed netlists, coverage, and mutants at their bars)
- equivalence, structure, crossings, placement, routing, DRC, LVS, grid,
  drop, and timing in every mode and corner
- the goals of the specification, the die-area goal included
- the hand-off views and their checks, with ``views/`` compared with the
  rebuilt ones in every whole run
- a planted fault caught by every own check and by the resend and
  PERF_SOLVE checks
- the collinear case of 1.1
- chains that end on a ``core_clk`` flop by the stitch's own rule
- rebuild stamps over the thread count, the platform and the flow scripts
- the four mutant survivors, each proved equivalent to the RTL by an
  invariant
- the die, core and pins of 1.1, held by the flow and checked pin by pin
- a whole run with ``--record`` that ended in SIGNOFF PASS (signoff_13),
  and a whole run at the release bars in a fresh clone that ended in
  SIGNOFF PASS with nothing pending (signoff_14)

The miters of three survivors stay open, as do the known weaknesses below.

Run time and memory
~~~~~~~~~~~~~~~~~~~

``SIGNOFF_CORES`` sets the number of jobs of the sign-off run and defaults
to 4. The ``faults`` check builds one bench a job, and each build takes 7 to
9.4 GB, so this check sets the memory that a whole ``make signoff`` needs.
On a machine of 47 GB, 4 jobs or fewer must be used.

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Whole ``make signoff``
     - Memory at most in ``faults``
   * - signoff_07 (release 1.1)
     - 8
     - 1 h 32 min
     -
   * - signoff_09
     - 8
     - ended there by the out-of-memory killer
     -
   * - signoff_10
     - 4
     - ended there by the hand-in
     - 39 GB of 47 GB
   * - signoff_13
     - 4
     - 4 h 11 min on 2.0 GHz cores
     - 46.1 GB of 47 GB
   * - signoff_14
     - 4
     - 2 h 7 min on 2.6 GHz cores
     - 47.9 GB of 48.3 GB

Memory was sampled every 30 s. In signoff_14 the ``faults`` check came
within 0.5 GB of the point at which the out-of-memory killer acts, which is
a known weakness. ``SIGNOFF_CORES=3`` would leave more room on such a
machine and is the safer choice there, but no whole run has been made with
it.

Undecided points of the rtl check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's ``rtl`` check compares the routed netlist with the RTL. It
leaves some of its compare points to 64 random runs of 20,000 cycles, which
is not a proof. The count varies from run to run on the same netlists.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Points left to random cycles
   * - signoff_07
     - release 1.1
     - 612 of 31,559
   * - signoff_08
     - first release 1.2 layout
     - 682 of 31,803
   * - signoff_09
     - the same netlists as signoff_08
     - 612 of 31,676
   * - signoff_13 and signoff_14
     - release 1.2 in the 1.1 outline
     - 610 of 31,676

The 682 points of signoff_08 (its ``rtl/points.txt``) fall into three
groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Points
   * - loaded from a multiplier, above the lowest bits of each product
     - ``pa0`` to ``pa2``, ``pb0``, ``pb1`` and ``pc`` in each lane (380),
       the four ``u_load.square`` (96), the two product halves of
       ``u_solver.u_fma`` (64) and ``u_sampler.candidate`` (11)
     - 551
   * - loaded from a wide sum, compare or shift
     - ``scaled_bound``, ``inlier`` and ``error_first`` in each lane, and
       ``s1_addend`` of the multiply-add
     - 52
   * - control and header registers
     - ``u_solver.rom_word``, ``u_solver.collinear``,
       ``u_ctrl.result_header``, ``u_ctrl.discard``, ``u_tracker.header``
       and others
     - 79

Synthesis builds each product with an adder tree of its own, which shares
too few internal signals with the one that the check builds from the RTL,
and the check gives up a point after 3,000 conflicts. Whether each control
and header register reads one of the cones above was not traced, and why
the check gave these up was not found. None of these registers is retimed
or merged, and their clocks, clock gates and resets are proved.

The project's own equivalence proofs cover every register of the hand-off
netlist, these included. The synthesized netlist is proved equal to the RTL
with the synthesis stages as hints, the placed netlist equal to the
synthesized one, and the routed netlist equal to the placed one. The chain
takes about a minute, and ``make signoff`` runs it after routing (Tools,
section Equivalence). The sign-off's ``equiv`` check also decides every
register of the routed netlist against the synthesized one. Each proof
holds from a reset of all three domains with ``scan_en`` at 0, and none
looks for glitches on clocks and resets.

Known weaknesses
~~~~~~~~~~~~~~~~

The collinear case of 1.1 is closed. The weaknesses of release 1.2 are the
following:

- The IDCODE manufacturer field is 0. The RTL is frozen, so chip integration
  gives the chip a TAP of its own with the company's code (Integration,
  section "Test access port").
- The SRAM macros have typical-only timing views, derated by 10% at the slow
  and fast corners, so every timing and power figure that includes a macro
  is an estimate.
- The four surviving mutants (``u_mask_store.held_data[28]`` stuck at 0,
  the lost reset of ``u_ctrl.discard``, ``u_ctrl.model_shown`` stuck at 0
  and the ``S_LOAD`` match in ``u_solver.free_valid``) are proved equivalent
  by 3-step induction on invariants of the RTL, with the data registers,
  macros and slow-clock flops cut to free values (``runs/mutants_03.rst``).
  The proof for ``discard`` rests on a list of its readers that is argued
  from the RTL, not machine checked. The direct miters of the mutants with
  the RTL decided only ``free_valid``.
- The resend check puts the first beat of a set 16 to 17 core cycles after
  a core reset's release, so a configuration copy that lands within that
  cycle passes. The planted late copy lands 17.4 to 18.4 cycles after the
  release and fails, and the design's copy lands 11.4 to 12.4 cycles after
  it (``runs/faults_resend_perf.rst``).
- Hold at the fast corner has 11.0 ps of margin in shift (``scan_in[14]``
  into a solver register's scan input), and setup 58.7 ps at SS on the load
  unit's statistics (``runs/signoff_13.rst``, ``runs/signoff_14.rst``). The
  F and H pass intervals sit exactly on their bound of 4,096 cycles.
- Release 1.1 (commit ``9dbc282``) was signed off by the recording run
  signoff_07 alone. No run at the release bars has ended on it.
- The hand-off Liberty models leave out the exceptions with ``-to`` or
  ``-through`` (``scan_out``, ``fab_rst_n``), which the top must restore.
  The Liberty check compares the worse of the rise and fall arcs of each
  path, and no top-level flow has read the views back.
- The sign-off's ``rtl`` check leaves 610 to 682 compare points to random
  cycles, and the project's own equivalence chain proves them (see
  Undecided points of the rtl check).
- At 4 jobs the sign-off's ``faults`` check used 46.1 GB in signoff_13 and
  47.9 GB of 48.3 GB in signoff_14, within 0.5 GB of the out-of-memory
  killer (see Run time and memory).

Release 1.1
-----------

Release 1.1 of ``arauca_gv`` is the two-lane block at 800 MHz in ASAP7 with
11 SRAM macros, full scan in 16 chains, March C- memory BIST and an IEEE
1149.1 TAP, as the chapters of this folder describe it. It is handed to chip
integration as a hard block, and the camera processor places two instances.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen from commit ``3dbef1b`` and changed once for R19
     - ``rtl/``, file list in ``design.json``
   * - testbench, reference model and benches of the project's own checks
     - ``tb/``, ``tests/``
   * - invariant checkers of the surviving mutants
     - ``formal/``
   * - constraints of the five modes
     - ``constraints/arauca_gv.sdc``
   * - flow settings and hooks
     - ``flow/``, with the tool-specific make includes in ``tools/``
   * - sign-off configuration, locked limits and fault list
     - ``signoff/``
   * - hand-off views that integration reads (LEF, Liberty for each mode at
       the slow and fast corners, boundary SDC of each mode, scan chain
       description, TAP instruction table)
     - ``views/``
   * - integration notes
     - ``doc/integration.rst``
   * - run records
     - ``runs/``

The GDS, the routed netlist and the parasitics of each corner are built,
not committed. ``make signoff`` builds them from a clean checkout, and
``make handoff`` writes them with the other views into ``build/handoff``.

Rebuilding
~~~~~~~~~~

``make signoff`` runs synthesis, the flow to GDS, the project's own
measurements (chains, spare cells, clocks, utilization and threshold mix,
bump sources, scan shift simulation, four-state reset check, BIST and TAP
runs on the routed netlist), the hand-off views with their checks, the whole
sign-off run and the timing record. The flow is deterministic at a fixed
thread count (``FLOW_CORES=4``), and every stage reruns only when the
content of what it reads changes. The sign-off run compares the committed
views in ``views/`` with the ones just built.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 (commit ``61895ea``, run signoff_05) granted a BIST start that
reached the controller in the cycle in which it issued a result packet, so
BIST could own the macros while the packet was streamed and its mask beats
carried BIST data. Release 1.1 refuses such a start, as the interface
chapter always required (R19 in the design review). The ``ahb`` run sweeps
a BIST start across the end of a job, and the four surviving mutants are
proved equivalent to the RTL (``runs/mutants_03.rst``). The netlist changed,
so the layout and the views were rebuilt.

Sign-off
~~~~~~~~

Release 1.1 is commit ``9dbc282``. ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of it, with an empty build folder, rebuilt the block and
ended in SIGNOFF PASS with nothing pending (run signoff_07,
``runs/signoff_07.rst``), and recorded its figures in ``runs/signoff.csv``.
The run at the release bars on this commit has not been made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis / placed and routed
     - 56,885 / 70,939 (816 spare cells)
   * - die
     - 197.2 x 142.1 um (28,016 um2), 62.0% of the core used
   * - worst setup at SS / hold at SS and FF
     - +55.9 ps / +41.3 ps and +10.4 ps
   * - power on the workload run / worst static drop
     - 66.1 mW / 1.07%
   * - scan
     - 16 chains of 623 to 634 flops, 8 lockup latches, longest hop 26.9 um
   * - BIST
     - 2,567 cycles for all 11 macros

Known weaknesses
~~~~~~~~~~~~~~~~

- The homography path does not reject a sample whose four points include
  three collinear ones in one image only. The solver returns a singular H,
  which is scored like any other model. Catching it needs a determinant test
  in the solver, and the RTL is frozen.
- The IDCODE manufacturer field is 0. The RTL is frozen, so chip integration
  gives the chip a TAP of its own with the company's code
  (``doc/integration.rst``).
- The SRAM macros have typical-only timing views, derated by 10% at the slow
  and fast corners, so every timing and power figure that includes a macro
  is an estimate.
- The four surviving mutants are proved equivalent by invariants of the RTL
  (``runs/mutants_03.rst``). The proof for the lost reset of ``discard``
  rests on a list of its readers that is argued from the RTL, and the direct
  miters of three of them with the RTL are undecided.
- The checks of the configuration resend within 16 cycles after a core
  reset and of the exact PERF_SOLVE with drained samples have not been seen
  to fail on a faulty design.
- Hold at the fast corner has 10.4 ps of margin, and setup 55.9 ps at SS.
  The F and H pass intervals sit exactly on their bound of 4,096 cycles.
- The stitch does not steer chain ends. On this layout every chain ends on a
  ``core_clk`` flop.
- The hand-off Liberty models leave out the exceptions with ``-to`` or
  ``-through`` (``scan_out``, ``fab_rst_n``), which the top must restore. The
  Liberty check compares the worse of the rise and fall arcs of each path,
  and no top-level flow has read the views back.
- The rebuild stamps do not hash the thread count, the platform or the
  flow's own scripts under ``FLOW_HOME``.

RTL changes
-----------

The RTL was frozen at commit ``3dbef1b``. It has changed since in these commits.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - First release
   * - ``6238e46``
     - R19. A BIST start granted in the cycle of a result packet's start is
       refused. The fault was found by an invariant proof.
     - 1.1
   * - ``28c143d``
     - R20. The homography solver marks a sample with three collinear points
       in either image degenerate.
     - 1.2
   * - ``6a65341``
     - R21. The IDCODE version field steps to 2 (0x2A6C_5001).
     - 1.3
   * - ``ca7b830``, ``457254c``, ``977a54c``, ``4f8afd2``
     - R22. The TAP copies the core's BIST state as one value under a
       handshake, and hides an old run after a start request. R23.
       STATUS[2:0] take the terms of the BIST grant. The IDCODE version field
       steps to 3 (0x3A6C_5001).
     - 1.4

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off runs
     - R19 fault
     - Collinear case
   * - 1.0
     - ``61895ea``
     - signoff_05
     - present
     - present
   * - 1.1
     - ``9dbc282``
     - signoff_07
     - fixed
     - present
   * - 1.2
     - ``44edeca``
     - signoff_13, signoff_14
     - fixed
     - fixed
   * - 1.3
     - ``e195e03``
     - signoff_15, signoff_16
     - fixed
     - fixed
   * - 1.4
     - ``f3a7aaa``
     - signoff_20, signoff_22
     - fixed
     - fixed
