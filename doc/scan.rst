Scan
====

``arauca_gv`` has 16 scan chains, one for each ``scan_in[i]`` and
``scan_out[i]`` pair on the north edge. Every register is an ASAP7 scan flop
(``SDFHx``) except the TAP's registers and the first two stages of each reset
synchronizer (``u_core_rst``, ``u_fab_rst_core``, ``u_core_rst_fab``), which
need an asynchronous clear. The flops are swapped in after the floorplan, with
SE on ``scan_en`` and SI looped back to the flop's own QN. The chains are
stitched on the database after global placement, in placement order, by
``flow/scan_stitch.tcl``.

In shift the tester clocks ``core_clk`` and ``fab_clk`` from one source at
100 MHz, and ``scan_en`` is held high. A clock gate passes the clock while
``scan_en`` is high, so every scan flop shifts on every cycle.

Chain elements
--------------

.. list-table::
   :header-rows: 1

   * - element
     - cell
     - name
     - counts in the length
   * - scan flop
     - ``SDFHx1`` to ``SDFHx3``
     - the register's own
     - yes
   * - lockup latch
     - ``DLLx1_ASAP7_75t_R``
     - ``scan_lockup_<chain>_<n>``
     - no
   * - port buffer
     - ``BUFx2_ASAP7_75t_R``
     - ``scan_in_buffer_<chain>``, ``scan_out_buffer_<chain>``
     - no

The scan flop has QN and no Q, so each flop inverts the shifted bit. The
latch and the buffers do not invert. A bit driven on ``scan_in[i]`` before
rising edge k is seen on ``scan_out[i]`` after rising edge k + L - 1, where L
is the chain length, and it is inverted when L is odd.

The RTL ties ``scan_out`` low. The stitch removes that tie cell, together with
any buffer that served only the port, and drives the port from the last
element of the chain through its port buffer.

Stitching
---------

The clock domain of a flop is the clock port that its CLK pin reaches back
through buffers and clock gates. An inverter on that path, a falling-edge
scan flop or a clock that reaches no port stops the stitch with an error.

The flops of the domain with the most flops (``core_clk``) are ordered along
one serpentine. It advances band by band across the die, from north to south
or the reverse, and walks each band east or west in columns 2 um wide. Each
band and each column starts at the end nearer to the last flop, so chains
cross the banks along their 16.72 um side.

Flops of ``fab_clk`` are grouped into clusters of flops within a set reach of
each other. Each cluster is walked out along its long axis in one half and
back in the other, and the loop is spliced into the serpentine at the point
that adds the least wire. A cluster therefore costs two domain changes where
it sits inside a chain and one where a chain starts or ends in it.

A band that crosses a bank and a tracker macro side by side hops about 31 um,
and so does the band after it. The stretch between two such hops is cut out,
its two ends joined on the near side, and the stretch spliced in where
another band passes the far side of the pair. Of the places where both new
hops stay short, the stretch takes one that adds the fewest domain changes,
and only then the least wire: on the release 1.2 placement with the 1.1
outline, the one place that added the least wire lay inside a ``fab_clk``
cluster, which would have added two lockup latches, so the move was refused
and a 38.6 um hop past a bank in the north row stayed. A long hop left after that is
mended, where it can be, by reversing the stretch between it and a nearby
hop.

The path is cut into 16 chains. A cut may lie up to five flops (1% of a
chain, less one) off the even split, which keeps the lengths well inside the
2% limit, so that it can fall on a domain change or a long hop. A change at a
cut needs no lockup latch, and a long hop there becomes a port connection.
The cuts are chosen together by dynamic programming, first so that every
piece has a ``core_clk`` flop at one end at least, then for the fewest hops
over 26 um inside a chain, then for the fewest domain changes beyond two in
a chain, then for the fewest changes, and last for the most even lengths.

The stitch builds the path for bands of 6 to 12 um in steps of 1 um, from
each of the four corners, and for cluster reaches of 12, 16 and 20 um. It
cuts each path as above and keeps the one with the fewest pieces that have
no ``core_clk`` end, then the fewest hops over 26 um, then the fewest domain
changes beyond two in a chain, then the fewest lockup latches, then the
least wire. The 26 um aim leaves 4 um for the cells that repair and
legalization still move.

Each chain is given the port pair, and the direction, that needs the least
wire to the pins, chosen greedily from the cheapest match. A piece with a
``fab_clk`` flop at one end runs towards its ``core_clk`` end, so every
chain ends on a ``core_clk`` flop. The budget of ``scan_out`` is taken
against ``core_clk``, and a chain that ended on a ``fab_clk`` flop would make
the path to the port a crossing. That crossing would need its own entry in
the sign-off configuration, and the entry would follow wherever a layout
happened to end the chain. The stitch prints a warning for a chain that it
cannot end on ``core_clk``, and the chain check fails it.

A synchronizer's first stage may feed only its second stage, so it must not
launch a lockup latch or end a chain, where the latch input or the port
buffer would be a second load. Every synchronizer sits behind a wrapper
(``agv_sync`` or ``agv_reset_sync``) whose first stage is the register
``meta``, so a flop whose name ends in ``.meta``, with or without a bit
index, is a first stage. The stitch and the chain check use this one rule,
and the check fails when it matches no scan flop. Seven scan flops match (six
in ``u_ahb`` and one in ``u_ctrl``), because the TAP's synchronizers and the
reset synchronizers are not scan flops. Where a first stage falls before a
crossing or at a chain end, the nearest flop of its domain among the 50
before it that is not a first stage, and lies within 13 um, is moved in
behind it. Otherwise the stitch prints a warning and the chain check fails.

In the flow
-----------

The stitch runs in the hook after global placement
(``POST_GLOBAL_PLACE_TCL``), on the database before repair and detailed
placement. The flow's later stages load the constraints that it wrote before
the chains existed, in which the scan ports reach nothing and the SDC has not
added the exceptions of a stitched layout. Outside shift each chain end then
meets the 4 ns output delay of ``scan_out`` at the 1.25 ns core clock, which
shows as about -3.1 ns of slack on all 16 ports. Each stage after the stitch
(resize, detailed placement and clock tree) must therefore read
``constraints/arauca_gv.sdc`` again before it reports or repairs timing.
These stages clear ``SDC_FILE`` from the environment, so the hook must find
the file from its own path. The clock tree stage then writes the complete
constraints for the stages after it. With the SDC read again before resize
and detailed placement, the placed worst setup slack of ``stitch_b01444a``
went from -3,085 ps to +10.5 ps, and the chains were unchanged.

Stretches by edge
-----------------

.. list-table::
   :header-rows: 1

   * - edge
     - flops
     - stretch
   * - west
     - ``u_fwb_west``, 257 on ``fab_clk``
     - pieces of the west strip, each taken as one stretch where a band
       passes the strip, usually at the start of a chain
   * - east
     - ``u_fwb_east``, 257 on ``fab_clk``
     - the same, on the east strip
   * - north
     - the fabric half of ``u_ahb`` on ``fab_clk``
     - one stretch in the chain whose band passes the slave. Where the
       slave lies within reach of the west strip, both form one stretch
   * - south
     - load unit, tracker and result streamer on ``core_clk``
     - no domain change
   * - centre
     - lanes, banks, sampler, solver and BIST on ``core_clk``
     - no domain change

The bus strips are cut into pieces wherever the placer leaves a gap in them
wider than the cluster reach.

Lockup latches
--------------

A ``DLLx1`` latch sits at every point where a chain passes between
``core_clk`` and ``fab_clk``. It is clocked from the same net as the CLK pin
of the flop before it (the launching flop), and it is placed on that flop and
legalized next to it. The latch is transparent while the clock is low, so it
passes the launched bit at the falling edge and holds it through the next
rising edge. The flop after it may therefore be clocked up to half a shift
period later than the launching flop without a hold race, and no shift cycle
is added.

``scan_en``
-----------

``scan_en`` reaches every scan flop and every clock gate. Its buffer tree is
built by the flow's own repair during placement, and the stitch does not
touch the SE pins. The chain check reports the tree.

Chain description
-----------------

``scripts/write_chains.py`` traces each chain from ``scan_in[i]`` through
buffers to each SI or latch input until it reaches ``scan_out[i]``, and writes
a JSON file. It reads a DEF, so the same script serves the placed and the
routed layout.

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``index``, ``scan_in``, ``scan_out``
     - chain number and its ports
   * - ``length``
     - scan flops in the chain
   * - ``lockups``
     - lockup latches in the chain
   * - ``inversions``
     - inverting elements between the ports (flops and any inverter)
   * - ``port_buffers``
     - buffers between each port and the chain end
   * - ``elements``
     - in shift order: name, cell, ``flop`` or ``lockup``, clock domain,
       cell centre (um) and buffers before it

Checks
------

``scripts/check_chains.py`` reads a placed or routed DEF and fails when any
of these rules is broken.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
   * - chains
     - 16, chain i from ``scan_in[i]`` to ``scan_out[i]``, with no fork
   * - flops on chains
     - every scan flop of the layout on exactly one chain
   * - balance
     - longest minus shortest at most 2% of the shortest, in scan flops
   * - hop
     - 30 um, Manhattan between the cell centres of consecutive elements
       (flops and latches); port connections are reported, not judged
   * - clock domain
     - every element on ``core_clk`` or ``fab_clk``, rising edge
   * - lockup latch
     - exactly one between consecutive flops of different domains, none
       between flops of one domain, clocked from the launching flop's domain
       and at most 15 um from it
   * - domain changes
     - at most two in a chain
   * - synchronizer first stage
     - followed by a flop, never by a lockup latch or the port, and at
       least one scan flop matched by the name rule
   * - chain end
     - the flop that drives ``scan_out`` is on ``core_clk``

The check, like ``scripts/write_chains.py``, exits non-zero on a missing or
unreadable DEF or LEF, an unparsed line, a master without a LEF or a layout
with no chain.

Before the stitch steered chain ends, the layout of signoff_03 ended chain 3
on ``u_fwb_east.out_data[28]``, and the sign-off configuration listed that
path to ``scan_out`` as a crossing. With every chain ending on ``core_clk``,
no crossing entry names a chain end.

The scan shift simulation (``tests/scan_shift_tb.sv``) runs on the layout's
netlist with the kit's cell models. ``scripts/scan_shift_sim.py`` gives every
cell model the low-, regular- and super-low-threshold names, and gives the
flops and latches 50 ps from clock to output, because with zero delays a flop
behind a clock gate samples its neighbour's new value. The bench drives one
clock into both domains, holds ``scan_en`` high and shifts a pseudo-random
stream of its own into every chain for the longest length plus 256 cycles. It
compares each ``scan_out`` with the input delayed by the chain length and
inverted by the parity from the chain description, so a wrong length, a
swapped port, a break or an unknown value fails.

The three steps run from ``make`` with ``tools/scan.mk``, on the placed
database by default or on the one given as ``SCAN_DB``:

.. code-block:: sh

   make scan-check      # chain check on the DEF
   make scan-chains     # chain description, build/scan/chains.json
   make scan-sim        # scan shift simulation of the netlist

Results
-------

The figures below come from the run ``stitch_b01444a``, made from a clean
export of commit ``b01444a`` on the two-lane netlist: synthesis, then
``make flow-place`` with the stitch in ``POST_GLOBAL_PLACE_TCL``, through the
flow's repair and detailed placement. They are placed figures and must be
taken again on the routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ``stitch_b01444a``
   * - scan flops
     -
     - 10,054
   * - chain lengths
     - within 2%
     - 625 to 634 (1.4%)
   * - longest hop
     - 30 um
     - 26.9 um (chain 12)
   * - lockup latches
     - at each crossing
     - 4, in chains 6, 7 and 14
   * - domain changes in a chain
     - at most 2
     - 2 in chain 6, 1 in chains 7 and 14, none elsewhere
   * - ``fab_clk`` clusters
     -
     - 257 (``u_fwb_west``), 257 (``u_fwb_east``) and 213 (``u_ahb``) flops
   * - synchronizer first stages
     - none before a latch or a port
     - 7, each followed by a flop, none moved
   * - longest port connection
     -
     - 201 um
   * - ``scan_en`` tree
     -
     - 582 buffers, 13 levels, fan-out at most 45
   * - stitch run time
     -
     - 10 s
   * - chain check
     - pass
     - pass
   * - scan shift simulation
     - every chain
     - 16 of 16 chains pass
   * - placed netlist against the synthesized one, ``scan_en`` at 0
     - equivalent
     - equivalent
   * - early sign-off on the stitched DEF
     - pass
     - lock, placement, exceptions, constrained and sdc pass in all five
       modes

.. list-table:: Chains of ``stitch_b01444a``
   :header-rows: 1

   * - chain
     - length
     - lockups
     - longest hop (um)
     - domains in shift order
   * - 0
     - 628
     - 0
     - 22.6
     - ``core_clk``
   * - 1
     - 626
     - 0
     - 13.9
     - ``core_clk``
   * - 2
     - 628
     - 0
     - 13.8
     - ``core_clk``
   * - 3
     - 628
     - 0
     - 25.3
     - ``core_clk``
   * - 4
     - 628
     - 0
     - 21.8
     - ``core_clk``
   * - 5
     - 633
     - 0
     - 25.2
     - ``core_clk``
   * - 6
     - 628
     - 2
     - 24.0
     - ``core_clk``, ``fab_clk`` (``u_fwb_west``), ``core_clk``
   * - 7
     - 634
     - 1
     - 21.8
     - ``fab_clk`` (``u_ahb``), ``core_clk``
   * - 8
     - 628
     - 0
     - 25.2
     - ``core_clk``
   * - 9
     - 628
     - 0
     - 17.8
     - ``core_clk``
   * - 10
     - 628
     - 0
     - 22.7
     - ``core_clk``
   * - 11
     - 628
     - 0
     - 19.4
     - ``core_clk``
   * - 12
     - 628
     - 0
     - 26.9
     - ``core_clk``
   * - 13
     - 628
     - 0
     - 22.8
     - ``core_clk``
   * - 14
     - 628
     - 1
     - 23.8
     - ``fab_clk`` (``u_fwb_east``), ``core_clk``
   * - 15
     - 625
     - 0
     - 21.8
     - ``core_clk``

With an even split the same path needed 5 lockup latches, in chains 625 to
629 long. With the tracker macros spaced for wide M4 (commit ``e4737b5``),
the even split left one chain with three domain changes, which the chain
check failed. The chosen cuts give 16 chains of 628 to 632 flops there, with
a longest hop of 25.8 um, 12 lockup latches and no chain with more than two
changes. The chain check, the shift simulation, the equivalence proof and
the early sign-off run pass on that placement too.

On the layout of signoff_03, with the spare cells placed and the flops
kept off SLVT, the stitch gave 16 chains of 623 to 634 flops (1.8% apart)
with 6 lockup latches, and the routed layout a longest hop of 26.4 um. On
the layout of signoff_07, after the R19 fix, it gives 623 to 634 flops with
8 lockup latches and a longest hop of 26.9 um. On the layout of release 1.2
(signoff_08, with the collinearity test in the solver and the chain end
rule below), it gives 625 to 636 flops (1.8% apart) with 9 lockup latches at
the 9 domain changes and a longest hop of 27.2 um on the routed layout, and
every chain ends on a ``core_clk`` flop (``scripts/check_chains.py`` in that
run's ``make signoff``). Release 1.2 was then placed again in the outline and
pins of 1.1 (commit ``360554b``, the layout of signoff_13): with the rerouted stretch placed by domain changes
first (Stitching, above), it gives 630 to 636 flops (1.0% apart) with 8 lockup
latches at the 8 domain changes, a longest hop of 26.2 um on the routed
layout (25.8 um at the stitch), and every chain ending on a ``core_clk``
flop. On the layout of release 1.4 (signoff_20) the stitch aims at 25 um
instead of 26, because one hop of an earlier 1.4 layout grew from under
26 um to 31.5 um in detailed placement, while aims of 23, 24 and 26 um left
a chain with three domain changes on the final netlist
(``runs/signoff_18.rst``). It gives 626 to 637 flops (1.7% apart) with 5
lockup latches, one at each domain change, a longest hop of 28.3 um at the
stitch and 28.1 um on the routed layout, and every chain ending on a
``core_clk`` flop. Lockup latches that repair moves more than 6 um from
their launching flop are put back beside it (``flow/lockup_reach.tcl``).
Every chain of that layout already ended on a ``core_clk`` flop, and with
the chain end rule its placed DEF is the same, byte for byte. The stitch was
also run on its global placement with every ``scan_in`` pin swapped with its
``scan_out`` pin. Without the rule it ended chains 1 and 14 on ``fab_clk``
flops, and with it every chain ended on ``core_clk``, with the same lengths
(623 to 634), 8 lockup latches and a longest hop of 25.4 um.

The chain check was also run on altered copies of stitched placements, and
failed on each as it should: with one flop moved 40 um east (hops of 41.4
and 42.7 um), with the last 15 flops of chain 5 moved to the end of chain 4
(lengths 552 to 582), with two flops renamed as synchronizer first stages,
one ending a chain and one launching a lockup latch, and with chain 1
(``fab_clk`` then ``core_clk``) shifted the other way, so that it ended on
``u_fwb_west.out_data[203]``. The scan shift simulation failed on the chain
whose length was raised by one in its package (131 of 261 bits wrong). A
copy of the stitch whose name rule took every flop of bit 0 as a first stage
moved one flop behind such a flop, and left none of them before a lockup
latch or a port.

Not run on the stitched layout are the structure and crossing checks of
sign-off, which read the routed DEF, and static timing in ``shift``. Placed
timing of the flow itself carries the stale constraints described under
`In the flow`_, until the flow reads the SDC again.

The scan pins are placed before the chains exist, so the port connections
are long. They are buffered by the flow's repair and are not timed against a
limit of their own. Capture is not simulated here, and the shift simulation
has no cell delays beyond the 50 ps above, so shift timing rests on the
``shift`` mode of static timing.
