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
another band passes the far side of the pair. A long hop left after that is
mended, where it can be, by reversing the stretch between it and a nearby
hop.

The stitch builds this path for bands of 6 to 12 um in steps of 1 um, from
each of the four corners, and for cluster reaches of 12, 16 and 20 um. It
keeps the path with the fewest hops over 26 um, then the fewest domain
changes beyond two in a chain, then the fewest lockup latches, then the
least wire. The 26 um aim leaves 4 um for the cells that repair and
legalization still move.

A synchronizer's first stage may feed only its second stage, so it must not
launch a lockup latch or end a chain, where the latch input or the port
buffer would be a second load. The stitch treats as a first stage any flop
with a register of another domain within three cells before D and exactly
one register within three cells after QN, scan inputs aside. Where such a
flop falls before a crossing or at a chain end, the nearest flop of its
domain among the 50 before it that is not a first stage, and lies within
13 um, is moved in behind it. Otherwise the stitch prints a warning and the
chain check fails. The test also catches the core copies of the AHB
configuration registers, which is harmless.

The path is cut into 16 pieces that differ by at most one flop. Each piece
is given the port pair, and the direction, that needs the least wire to the
pins, chosen greedily from the cheapest match.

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
       passes the strip, usually at the start or the end of a chain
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
     - followed by a flop, never by a lockup latch or the port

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

The figures below come from the four-lane netlist with the solver not yet in
place, taken through global placement with the stitch in the flow's hook,
then through the flow's repair and detailed placement. They will change with
the full netlist and must be taken again on the routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - placed trial netlist
   * - scan flops
     -
     - 9,068
   * - chain lengths
     - within 2%
     - 566 to 567
   * - longest hop
     - 30 um
     - 24.2 um
   * - lockup latches
     - at each crossing
     - 13, in 8 chains, none with more than two changes
   * - ``fab_clk`` clusters
     -
     - 213 (AHB), 138, 133, 102, 101, 22, 17 and 1 flops
   * - longest port connection
     -
     - 295 um
   * - ``scan_en`` tree
     -
     - 552 buffers, 9 levels, fan-out at most 44
   * - stitch run time
     -
     - 14 s
   * - chain check
     - pass
     - pass
   * - scan shift simulation
     - every chain
     - 16 of 16 chains pass

The chain check was also run on altered copies of stitched placements of
the same netlist, and failed on each as it should: with one flop moved 40 um
east (hops of 41.4 and 42.7 um), with the last 15 flops of chain 5 moved to
the end of chain 4 (lengths 552 to 582), and with the inputs of a lockup
latch and a flop exchanged so that a synchronizer stage launches the latch.

The scan pins are placed before the chains exist, so the port connections
are long. They are buffered by the flow's repair and are not timed against a
limit of their own. Capture is not simulated here, and the shift simulation
has no cell delays beyond the 50 ps above, so shift timing rests on the
``shift`` mode of static timing.
