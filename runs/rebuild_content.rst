rebuild_content
===============

Synthesis and the flow's stages now run again when the content of what
they read changes, not its date. Each stage has a stamp in
``FLOW_WORK/stamps`` (``SYNTH_DIR/stamps`` for synthesis) that lists a
SHA-256 hash of each input: the hooks and settings that the stage reads,
the database or netlist of the stage before it, and the make variables
that it passes to the flow. The stamp is checked on every call and written
again only when that list changes, and a stage runs when its stamp is
newer than the marker that it writes last. A stage that fails therefore
runs again on the next call. When a stamp changes, the stage says which
inputs did::

    stamp grt: changed flow/grt_setup.tcl
    stamp route: changed 5_1_grt.odb

Placement still starts from an empty work folder whenever it runs, and
takes the markers of the later stages with it, because the flow's own
steps go by date. The flow is deterministic here: the same inputs gave
bit-identical placed, global-routed and final databases, so a stage that
runs again and writes the same database leaves the stages after it alone.

All runs used ``FLOW_WORK=build/h_flow/work`` and the other folders under
``build/h_flow``, with ``FLOW_CORES=4``. The runs that touch or edit files
were made in a copy of the working tree (without ``.git``), whose build
folder is the same one, so that no file of the tree itself was changed.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - stages that ran
     - time
   * - empty build folder
     - ``make synth``, ``make flow-place``, ``make flow-route``
     - all
     - 0:14, 1:42, 4:38
   * - comment in the spare cell hook
     - ``make flow-place``, ``make flow-route``
     - all
     - 1:52, 4:16
   * - every file of the copy touched
     - ``make synth flow-place flow-route``
     - none
     - 0:05
   * - comment added to ``flow/grt_setup.tcl``
     - ``make flow-route``
     - global route
     - 1:30
   * - M6-M7 adjustment 0.1 to 0.15 in ``flow/grt_setup.tcl``
     - ``make flow-route``
     - global route, detailed route, fill, final, GDS
     - 2:28
   * - the same change reverted
     - ``make flow-route``
     - global route, detailed route, fill, final, GDS
     - 2:33

In the second run only the placement stamp changed. Its database came out
identical, so the clock tree stamp did not change, but the tree and every
stage after it ran because placement had cleared their results and
markers. After the comment in ``flow/grt_setup.tcl`` global routing wrote
the same ``5_1_grt.odb``, so detailed routing kept its results although
its input was now newer by date. After the revert ``5_1_grt.odb`` and
``6_final.odb`` hashed as before the change. Only the GDS differs, by the
date in its library header.

In these runs the thread count, the platform and the flow scripts under
``FLOW_HOME`` were not hashed (see Thread count, platform and flow scripts
below). The router's version and ``FLOW_HOME`` itself were, and so is
``FLOW_ARGS``, which every stage takes, so a setting given there reruns the
flow from placement.

Spare cells
-----------

These runs carry the spare cells that the placement hook adds after the
scan stitch. Against the same flow without them (``POST_GLOBAL_PLACE_TCL``
set to the stitch alone), which reproduces the layout of route_07::

    spare cells: count=816 area_um2=89.23 cell_area_um2=8884.6 share_pct=1.00
    spare cells: 816 of 816 kept in build/h_flow/final/arauca_gv.v

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - with spares
   * - func setup at SS after placement, WNS and TNS (ps)
     - -9.7, -11.6
     - -10.2, -11.8
   * - worst setup at SS over all modes after routing (ps)
     - +41.3
     - +68.8
   * - worst hold at FF over all modes after routing (ps)
     - +14.3
     - -1.9
   * - cells (no fill, decap or tap)
     - 67,792
     - 67,532
   * - hold buffers
     - 4,798
     - 4,693
   * - design area after routing (um2)
     - 16,206
     - 16,193
   * - global route edges over capacity
     - 3
     - 1
   * - router violations
     - 0
     - 0

The floorplan check, the chain check on the placed and the routed DEF,
equivalence of the placed netlist with the synthesized one, and sign-off's
early run on the placed DEF pass with the spares::

    Verdict: EQUIVALENT (exit 0)
    PASS  placement    2 of 2 items passed, 10 s
    PASS  constrained  40 of 40 items passed, 556 s
    PASS  sdc          49 of 49 items passed, 558 s

Hold at the fast corner misses on one path in every mode, from the bus
input ``fwb_in_data[163]`` through its port buffer to
``u_fwb_west.out_data[163]``::

    func fab_clk 522.6 16.0 -1.9

At global routing the path had 17.2 ps, above the 15 ps hold margin, so no
repair took it. After extraction the port's input budget, which follows
the tree's latency, came 17.1 ps earlier while the flop's clock came only
5.3 ps earlier. Without spares the same flop had a hold buffer. The spares
only moved the placement around it.

A trial with ``FLOW_ARGS=HOLD_SLACK_MARGIN=20`` (in place of 15) met hold
in every mode, at a cost in buffers and area::

    func core_clk 44.7 50.6 16.5
    func fab_clk 448.7 42.7 10.8

.. list-table::
   :header-rows: 1

   * - figure
     - hold margin 15 ps
     - hold margin 20 ps
   * - worst setup at SS over all modes (ps)
     - +68.8
     - +44.7
   * - worst hold at FF over all modes (ps)
     - -1.9
     - +10.8
   * - hold buffers
     - 4,693
     - 6,510
   * - design area after routing (um2)
     - 16,193
     - 16,352

Not checked here: a whole ``make signoff`` and ``make ci``, and sign-off's
slack check on the routed layout with spares.

Thread count, platform and flow scripts
---------------------------------------

The stamps now also hash the thread count (``FLOW_CORES``, and
``SYNTH_CORES`` for synthesis, which used to be fixed at 4 in its script),
the platform named by ``flow/config.mk``, and the files under ``FLOW_HOME``
that a stage runs or reads. The platform's files are the ones that the
flow's Makefile names for the design: its ``config.mk`` and Tcl scripts,
the slow and fast Liberty files, the LEF files, the extraction rules of
the final report, and the GDS and KLayout files of the GDS stage.
Synthesis hashes the Liberty and LEF files of its own setup script. Each
group takes one line, with the paths relative to ``FLOW_HOME``, so a copy
of the flow with the same content changes only the ``$(FLOW_HOME)`` line.
The flow's scripts are split into the ones that every step sources and the
step scripts of each stage. The new lines of the placement stamp::

    4b227777d4dd1fc61c6f884f48641d02b4d121d3fd328cb08b5531fcacdabf8a  $(FLOW_CORES)
    8e454bcb6afa5b08495cb76ff2b8bd90cec05834e6059be2ec858de718eac946  $(FLOW_SCRIPTS)
    8c0572d4f4af918ebc9d17f48559185d1b1ae4501eb9387b1e6c5d455f79944b  $(FLOW_PLATFORM_LIBERTY)
    19821e54bbdb43d36e747ca5daace0f802d6c81a26c193e2c243bf0b74e588f9  $(FLOW_PLACE_SCRIPTS)

``make synth`` (0:18) and ``make flow-place FLOW_CORES=4`` (1:37) were run
once in an empty build folder. A second ``make synth flow-place
FLOW_CORES=4`` ran no stage and took 3.7 s, the floorplan and spare checks
included. The other runs checked stamps only, by naming the stamp files as
targets, and kept placement from running again with ``-o`` on its marker::

    make -o build/flow/work/stamps/place.done build/synth/stamps/synth \
      build/flow/work/stamps/place build/flow/work/stamps/cts FLOW_HOME=$COPY

``COPY`` is the absolute path of ``build/orfs_copy``, a copy of the
installed flow. Each row adds one
comment line to the file named, on top of the rows before it, and gives
every stamp message of the check. The clock tree stamp was first written
against the placed database with the installed flow.

.. list-table::
   :header-rows: 1

   * - change
     - stamp messages
   * - ``FLOW_CORES=8`` (installed flow)
     - ``stamp place: changed $(FLOW_CORES)``
   * - ``FLOW_HOME`` set to the copy
     - ``stamp place: changed $(FLOW_HOME)``, the same for cts
   * - the same check again
     - none
   * - every file of the copy touched
     - none
   * - ``scripts/global_place.tcl``
     - ``stamp place: changed $(FLOW_PLACE_SCRIPTS)``
   * - ``scripts/cts.tcl``
     - ``stamp cts: changed $(FLOW_CTS_SCRIPTS)``
   * - ``scripts/load.tcl``, then the flow's ``Makefile``
     - ``stamp place: changed $(FLOW_SCRIPTS)``, the same for cts, each time
   * - ``scripts/global_route.tcl``
     - none (placement and clock tree don't read it)
   * - ``platforms/asap7/openRoad/make_tracks.tcl``, then
       ``platforms/asap7/config.mk``
     - ``stamp place: changed $(FLOW_PLATFORM_SCRIPTS)``, the same for cts,
       each time
   * - ``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib``
     - ``stamp synth: changed $(SYNTH_LIBERTY)``,
       ``stamp place: changed $(FLOW_PLATFORM_LIBERTY)``, the same for cts
   * - ``asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib``
     - ``stamp place: changed $(FLOW_PLATFORM_LIBERTY)``, the same for cts
   * - ``asap7sc7p5t_28_R_1x_220121a.lef``
     - ``stamp synth: changed $(SYNTH_LEF)``,
       ``stamp place: changed $(FLOW_PLATFORM_LEF)``
   * - ``asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib`` (no stage reads it)
     - none

The check takes 1.7 to 2.0 s, most of it in reading the flow's Makefile
once for the platform's file list. After the two Liberty and LEF rows,
synthesis ran again in full, as it should, and wrote a netlist with the
same hash, so the placement stamp named only its own groups and not
``arauca_gv.v``. A flow that does not exist stops the check::

    tools/flow.mk:102: *** the flow under /nonexistent names no platform folder.  Stop.

and a Liberty file missing from the copy fails the placement stamp in
``sha256sum`` (exit 2 from make). The stamps were then put back from a
copy taken after the first placement run. With every file of ``flow/``,
``rtl/``, ``tools/`` and ``constraints/`` touched, ``make synth flow-place
FLOW_CORES=4`` ran no stage again (3.6 s).

Not run: a placement that actually reruns on 8 threads (the stamp message
stands for it, and these runs were kept to four threads), the clock tree
and the stages after it (their stamps were not written, and only the clock
tree stamp was checked), ``make flow-route`` and ``make signoff``. The
route, fill, final and GDS stamps use the same groups, but their own
scripts, the extraction rules and the GDS files were not seen to change a
stamp.
