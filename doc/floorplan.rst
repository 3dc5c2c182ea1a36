Floorplan
=========

Monsoon-NoC is laid out as eight copies of one hardened partition,
``monsoon_port``, around a crossbar top, ``monsoon_noc``. The die is twice as
wide as it is high and has a notch in the middle of its south edge for the
host-interface controller. The partitions stand in two rows of four, two on
each side of the notch, with their bank links on the die edge. The centre
column above the notch holds the crossbar, the allocator and the mailbox
engine.

The flow scripts in ``flow/`` place every object by query (macros by master
name, pins by name pattern, partitions by instance number), so the sizes below
follow the netlist when it changes. The partition's outline and pins are the
exception, because they are kept from release 1.0. The figures in this
document are those of the first full-size synthesis at the time of writing.

Partition
---------

Size
~~~~

The partition keeps the outline of release 1.0. The floorplan step takes the
die from the release 1.0 layout that ``make base`` builds, so that the
partition still fits the top's floorplan, and prints the core area that the
present netlist would want beside it. The outline was sized from the
synthesized netlist as follows. The floorplan step adds up the cell area
with every flop counted as the scan flop that replaces it, allows 4.7% for
the buffers that placement adds, and divides by the 54% utilization target.
Utilization is the standard-cell area, taps and placement buffers included,
over the core area less the macros. The 4.7% is the growth from the scan
netlist to the placed one that the first placement showed.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Flops, all swapped for scan flops
     - 12,840
   * - Cell area with scan flops
     - 7,314.7 um2
   * - Two register files (8.36 x 33.6 um)
     - 561.8 um2
   * - Core area wanted, (7,314.7 x 1.047) / 0.54 + 561.8
     - 14,744 um2
   * - Core margin on every side
     - 1.08 um
   * - Die, width x height
     - 101.520 x 150.120 um
   * - Core area, after rounding
     - 14,701 um2
   * - Utilization at placement
     - 53.7%

The top ties the partition's width to its height. Two rows of partitions and
a channel of 12 um fill the die height, ``H = 2 Hp + 12 + 2c``, with the core
margin ``c`` of 1.08 um. Beside the centre column, a partition pair, the pair
channel and the gap ``m`` to the notch wall fill 0.35 of the die width, that
is ``0.7 H``. So

.. math::

   W_p = 0.7 H_p + (0.4 c - 0.3 \cdot 12 - m) / 2 = 0.7 H_p - 3.204

with ``m`` = 3.24 um. The floorplan step solves this together with the core
area, rounds the height up to 1.08 um (four rows) and the width down to
0.432 um (eight sites and nine M5 tracks). The plan's estimate of 90 x 132 um
grows to 101.5 x 150.1 um, because the netlist holds 12,840 flops where the
plan counted about 12,300 and more logic besides. Rounding the width down
leaves the core 43 um2 short of the target, which raises the utilization by
0.2 points.

The gap ``m`` is set by the wires from the notch pins. Every pin on a notch
wall reaches the column through the strip between the wall and the partition
beside it, because the partition blocks M2 to M6. About 100 wires use each
strip. The vertical layers M3, M5 and M7 give about 45 tracks per micron
after the router's 25% reduction, so the strip must be at least 2.2 um wide
plus the supply straps. With ``m`` = 2.16 um the strip came out 2.04 um wide
and its upper end overflowed, on 62 gcell edges with 128 pins on the east
wall and still on 41 with the pins split 99 and 96 between the walls. With
3.24 um it comes out 3.77 um wide before the partitions move onto the
tracks, and the floorplan step fails when it is under 2.7 um.

Sizing the partition again
~~~~~~~~~~~~~~~~~~~~~~~~~~

The released outline and pins are held in the repository as
``flow/port/monsoon_port.outline.def``: the header, die area and pins of the
routed release 1.0 partition, written by ``flow/common/def_outline.py``
(``make outline-port``). ``make check-outline`` builds the release 1.0
layout and fails when the file differs from it; ``make check-outline-bad``
moves one pin of a copy, which that check must fail. Both run with the
project's own checks in ``make signoff``. The floorplan built from the file
is byte for byte the one built from the release 1.0 DEF, and CI, whose
checkout may lack the project's history, places the partition on it.

When a new netlist no longer fits the released outline, you can size the
partition from its own cell area by giving make an empty
``PORT_RELEASED_DEF``:

.. code-block:: text

   make place-port PORT_RELEASED_DEF=
   make place-noc PORT_RELEASED_DEF= NOC_BLOCK_STAGE=place

The floorplan step then solves the two equations above at 54% and places
the pins by the rules of the next section instead of copying them. The top
takes its die from the new abstract, with the same 12 um channels, core
margin and notch at 0.30 W x 0.35 H, so nothing else needs to be set. The
top's routed layout, however, is a patch on the release 1.0 layout and
cannot take a new outline, so the top must then be laid out afresh.

On the netlist of release 1.3 the two outlines compare as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Released outline
     - Sized from the netlist
   * - Partition die
     - 101.520 x 150.120 um
     - 99.360 x 146.880 um
   * - Partition core
     - 14,701.3 um2
     - 14,066.8 um2
   * - Utilization at placement, stage report and area count
     - 51.2% and 52.6%
     - 53.6% and 55.1%
   * - Top die, W x H
     - 628.560 x 314.280 um
     - 615.600 x 307.800 um
   * - Notch
     - 188.784 x 110.160 um
     - 184.464 x 108.000 um
   * - Die area, notch included
     - 197,544 um2
     - 189,482 um2

The area count (``tests/area_count.py``) divides by the core less the
macros with their 2 um keep-outs, which is why it reads higher than the
stage report.

Pins
~~~~

The partition is drawn in its own frame, orientation R0. Each interface has
its edge:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``bank_*``
     - north, each link's 69 pins in its own eighth of the edge
     - M5
   * - ``xbar_*``
     - east, within 25 um of the south-east corner
     - M4
   * - ``ring_*``
     - south, from a quarter of the width to the east end
     - M5
   * - ``clk_*``, ``sync_*``, ``scan_*``, ``port_id``
     - south, the last 25 um at the east end
     - M5

These rules placed the pins of release 1.0. The floorplan step now copies
every signal pin, shape for shape, from the release 1.0 layout, so the pins
and their order stay those that the top was built around. It fails when a
released pin is not a port of the netlist or a port is left without a pin.

Macros
~~~~~~

The ingress and egress register files stand upright in the middle of the
partition, back to back across an 18 um gap, with their pin edges facing the
gap. The ingress buffer is the western one, mirrored (MY) so that its pins
face east, and the egress buffer is the eastern one, unmirrored (R0), so that
its pins face west. The gap lies at 45% of the core width, a little west of
the centre, so that the route and tag unit and the tag table can spread
from it toward the crossbar corner. The gearbox sits along the north edge
because its pins are there.

Every macro has a keep-out of 2 um. Rows under the macro and its keep-out are
cut, so no cell can be placed there. The keep-out also leaves room for the
hold buffers that the register file inputs need.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps
     - 0.12 um
     - 5.4 um
   * - M5, over the register files
     - straps across their M4 supply bars
     - 0.12 um
     - 2.16 um
   * - M6
     - horizontal straps and the supply pins
     - 0.288 um
     - 5.4 um

The closer M5 straps over the register files give each macro at least three
straps, so every M4 supply bar gets vias at several points. The partition
routes on M2 to M6. M1 carries only the cells' pins and rails.

Top
---

Outline
~~~~~~~

The die is drawn as a polygon with the notch cut out, so the rows, the grid
and the pins follow the real outline and no blockage is needed. The die height
comes from the partition: ``H = 2 Hp + 12 + 2c`` rounded down to 1.08 um,
which keeps the row channel at or under 12 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die, W x H
     - 628.560 x 314.280 um
   * - Notch, width x height
     - 188.784 x 110.160 um (0.30 W x 0.35 H)
   * - Centre column above the notch
     - 188.784 x 204.120 um
   * - Gap from a partition to the notch wall
     - 3.888 um (west) and 4.104 um (east)
   * - Row channel and pair channels
     - 11.832 um and 11.664 um

Partitions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Place
     - Orientation
   * - 0
     - north row, west end
     - R0
   * - 1
     - north row, next to the column
     - R0
   * - 2
     - north row, next to the column
     - MY
   * - 3
     - north row, east end
     - MY
   * - 4
     - south row, west end
     - MX
   * - 5
     - south row, next to the notch
     - MX
   * - 6
     - south row, next to the notch
     - R180
   * - 7
     - south row, east end
     - R180

Each partition's corner is moved onto a grid that puts its pins on the top's
tracks. A pin on a track of the partition lands on a track of the top when
the corner lies a whole number of pitches from the track origin, or, along an
axis in which the partition is mirrored, twice the origin less the
partition's size from it. The M4 and M5 tracks have a pitch of 0.048 um and
an origin of 0.012 um, and the corner also stays on the 0.054 um site grid
across. So the corner moves on a grid of 0.432 um across, offset by 0.216 um
where the partition is mirrored left to right. The partition's width is a
multiple of 0.432 um, so this offset never changes. Its height is a multiple
of 1.08 um, which is 22.5 M4 pitches, so the offset up depends on the number
of rows. It is 0 for a height of 150.120 um and was 0.024 um for 151.200 um.
The floorplan step computes both offsets from the partition's abstract and
the top's tracks. The rounding always goes toward the neighbour, so no
channel grows past 12 um.

The crossbar pins of ports 1, 2, 5 and 6 face the column. Those of ports 0, 3,
4 and 7 reach it through the pair channel and the middle channel. Measured
from the centre of each crossbar pin group to the centre of the column at the
middle channel, the inner ports are about 116 um away and the outer ports
about 231 um, Manhattan.

Pins
~~~~

Every bank link pin is placed on the die edge straight across from the pin of
its partition, so the wire between them is a short M5 stub. The flow keeps
these wires free of buffers, because a buffer would have to stand in a
channel and drag the wire sideways along the 1 um strip between the partition
and the die edge (see the results below). The host and test pins stand on the
notch walls, and the clocks on the notch ceiling:

.. list-table::
   :header-rows: 1

   * - Pins
     - Place
     - Layer
   * - ``bank<p>_*``
     - north edge for ports 0 to 3, south edge for 4 to 7, above or below the partition
     - M5
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``align``, ``rst_*``, scan pins
       of ports 0, 1, 4 and 5
     - west notch wall
     - M4
   * - ``axi_ar*``, ``axi_r*``, ``irq``, ``scan_en``, ``scan_mode``, scan
       pins of ports 2, 3, 6 and 7 and of the top's own chains
     - east notch wall
     - M4
   * - ``clk_core``, ``clk_scan``
     - notch ceiling, within 4 um of the centre
     - M5

Every pin on the notch is one wire wide, on a track of its layer, and 0.2 um
inside the wall, because the notch lies outside the die and the router
cannot reach a pin from there. The router treats the notch as wide metal, so
a pin's end must stay 0.072 um from the wall, and with the layer's least
pin length of 0.084 um its centre must be at least 0.12 um inside. The scan pins of port ``p`` are
``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]``, and those of the top are
``scan_in[33:32]`` and ``scan_out[33:32]``. Each partition's scan pins stand
on the wall on its own side, which puts 99 pins on the west wall and 96 on
the east. With every scan pin on the east wall, that wall had 128.

Memories
~~~~~~~~

The two descriptor memories (fakeram_256x64) stand on the notch ceiling on
either side of the column centre, 16 um apart, with their pin edges facing
each other. The completion log (fakeram7_256x32) stands on top of the western
one, facing the same way. The mailbox engine, the top ring stop and the
AXI4-Lite slave are then placed between and around them by connectivity.

A soft placement blockage covers a strip 4 um wide beyond the completion
log's keep-out on its pin side. Without it the placer packed logic against
those pins and global routing overflowed beside them. The blockage keeps
global placement out of the strip (35 cells in it instead of 359), while
detailed placement can still use it, because taps stand there.

Power grid
~~~~~~~~~~

The top repeats the partition's M1, M2, M5 and M6 grid in the column and the
channels, and adds vertical M7 straps of 0.544 um at a 10.8 um pitch across
the whole die. Over a partition the M7 straps are joined to its M6 supply pins
by vias. Each memory gets the same close M5 straps as the register files. The
M6 to M7 vias use a cut pitch of 0.078 um. The top routes on M2 to M7.

The partitions' grid has a halo of 0.2 um, so the straps of the column and
channels stop 0.2 um short of a partition. Without it an M6 strap ran
0.052 um below the south edge of ports 0 and 1, closer than the 0.072 um
that wide M6 needs from the partition's obstruction.

Scan
----

The flow swaps every plain flop for its scan twin (DFFHQN for SDFH) right
after the floorplan, with the scan input tied to the flop's own D until the
chains exist. After a first global placement it stitches the chains by
location. The flops are sorted by clock edge, then by clock, then along a
serpentine over bands of 10.8 um, and the list is cut into equal chains. A
chain never ends on the first stage of a synchronizer. Placement repair then
builds a buffer tree on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
     - Flops per chain
   * - ``monsoon_port``
     - 4
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - 3,310
   * - ``monsoon_noc``
     - 2
     - ``scan_in[33:32]`` to ``scan_out[33:32]``
     - 1,446 and 1,447

SDFH has only an inverting output, so each flop inverts the shifted data. A
chain of ``n`` flops therefore delivers its input inverted ``n`` times, and
the stage report ``scan_chains.txt`` gives each chain's first and last flop.

Results at placement
--------------------

These figures are at the slow corner with ideal clocks, after global
placement, repair and detailed placement, with congestion from a global route.
The top was placed with the partition's abstract and its timing model from
the partition's placement, so its figures are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization
     - Worst setup slack
     - Total negative slack
     - Global route overflow
   * - ``monsoon_port``
     - 53.8%
     - 43.5 ps
     - 0
     - 0
   * - ``monsoon_noc``
     - 4.1% of the free core
     - 48.8 ps
     - 0
     - 3 tracks

Both levels meet setup at placement. In the partition, 3.5% of the cells are
SLVT, and at the top 8.3%.

The first top placement overflowed by 39,144 tracks, with 2% of the die over
capacity. The bank link pins had been spread evenly above each partition, so
every link wire had to run sideways along the strip between the partition
edge and the die edge, and placement repair then put a buffer on each one in
a channel. Placing each pin straight across from its partition pin and keeping
those wires unbuffered brought the overflow down to a few tracks:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Die area over capacity
   * - Bank pins spread along the edge, wires buffered
     - 39,144
     - 2.0%
   * - Bank pins across from the partition pins, wires unbuffered
     - 6
     - 0.0%

Clock tree
----------

Partition
~~~~~~~~~

The partition has three clock trees. ``clk_core`` enters on its own pin and
clocks about 12,400 sinks, the ones behind the clock gates included. It
also feeds 240 clock gates (ICGx1). Of these, 192 are in the ingress, the
egress, the route unit and the tag table, and 48 are in the gearbox, where
each of the eight links has three. A receive link gates its low half and
its two data entries, and a transmit link its two data entries and its
next beat. ``clk_half`` and ``clk_bank`` leave the dividers on
``clk_half_o`` and ``clk_bank_o`` and come back on ``clk_half_i`` and
``clk_bank_i``, which root their trees of 282 and 560 registers.

Buffers are BUFx4, BUFx8 and BUFx12f, with a BUFx12f at each root, and
clock wires are priced as M5. The tree builder groups the sinks into
clusters of up to 48, each behind one leaf buffer, because larger clusters
need fewer leaf buffers and so a smaller tree. Its skew is bounded at
40 ps.

The two dividers (``half_divider`` and ``bank_divider``) are clocked straight
from the ``clk_core`` pin, not from a leaf of the tree. Their outputs start
the divided clocks, and the insertion targets put the divided leaves only
119 ps after the ``clk_core`` leaves, which leaves no room for a full tree
in front of the divider. The flow gives each divider a new cell of its own
that drives the bypass mux, an INVx4 where the cells that synthesis and
placement left between them invert and a BUFx4 where they do not. The old
cells keep only the divider's logic loads, so hold buffers on that logic
cannot delay the divided clock. Their number changes with the netlist (one
inverter for ``clk_half`` and a buffer and an inverter for ``clk_bank`` at
present). Sizing the cell in front of the mux up in place, as the flow did
before, turned the ``clk_bank`` buffer into an inverter. The flow then moves
each divider, its new cell and its bypass mux next to the clock pins, sizes
them up (SDFHx4, AO22x2) and keeps them and their two nets out of repair. The
other register of the clock block (``phase_count``) stays on the tree. One
BUFx4 next to the pin clocks both dividers, so sign-off still finds a tree in
front of them.

The divided trees are then delayed at their roots, one BUFx4 at a time, until
their leaves trail the ``clk_core`` leaves by about 119 ps, as they will in
the die. The offset is counted as the divider path at the slow corner
(``clk_core`` pin to ``clk_*_o``), 10 ps for the top's wire back to the
``_i`` pin, and the mean divided leaf arrival, less the mean ``clk_core``
leaf arrival.

The register files' clock pins (``rclk``, ``wclk``) are taken off the net
before the tree is built. Left on, the tree builder would give them a macro
tree of their own that reaches them well before the registers. Afterwards
each pin gets a copy of the nearest leaf buffer, driven from the same net,
so it is clocked with the registers and the leaf's own slew is unchanged.

Two views of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

Standing alone, the partition sees its divided clocks start at the ``_i``
pins with no latency, while in the die they start at the dividers'
``clk_core`` edge. The two views differ by the loop, about 170 to 210 ps at
the slow corner and 90 to 100 ps at the fast corner. Sign-off of the
partition uses the first view and the flat timing uses the second, so the
flow repairs for both:

.. list-table::
   :header-rows: 1

   * - View
     - How the flow models it
     - Repairs
   * - alone
     - the committed constraints
     - setup and hold at SS and FF, in every stage
   * - in the die
     - a source latency on ``clk_half`` and ``clk_bank`` equal to the
       divider path plus the top's wire
     - setup at SS with both corners loaded, hold at SS and at FF each in a
       session of its own, after the tree and after global routing, and
       setup again in the ECO stage on the extracted wires

The source latency has one value for all corners, which is why hold in the
die is repaired one corner a session. The flow's latency is never written to
the constraints that sign-off reads. The Timing document (Divided clocks at
the partition boundary) gives the aim of the ECO's setup repair in the die
and its reason.

In the die, a path from ``clk_core`` into a divided clock needs about 120 ps
of hold delay at the slow corner, and a path from a divided clock into
``clk_core`` loses that much setup. Standing alone it is the other way
round, by the loop less 119 ps. Most hold buffers in the partition are on
these paths.

Top
~~~

The top builds one ``clk_core`` tree from the clock mux to its own registers,
the memories and the eight partition clock pins. The tree builder reads each
partition's inner insertion delay from its timing view, so near and far
partitions get trunks that bring their registers to the same arrival. The
memories' clock pins are taken off before the tree and each gets a copy of
the nearest leaf buffer afterwards, as in the partition. The stage reports
the arrival at every partition clock pin (``partition_clocks.rpt``).

Routing
-------

The partition routes on M2 to M6 and the top on M2 to M7, with clock nets
on M4 and above. The router's capacities are reduced by 25% on every layer.
After the tree, the stage routes globally, repairs on the global routes,
places the repairs, and routes globally again. Detailed routing starts only
when that last global route ends without overflow. Otherwise the stage stops
and leaves ``congestion.rpt`` and ``global_route.odb`` for a look at the map.
``ALLOWED_OVERFLOW`` lets a run go on past a few edges that the map shows the
router can clear. Before detailed routing, every input that still reaches
logic directly gets a buffer at its pin (49 in the partition), because
sign-off wants a buffer at every port that switches. The rows are then
filled with decap and filler cells of every threshold flavor, so the router
sees their pins.

ASAP7 has no antenna rules, so ``check_antennas`` is run and reported but
finds nothing to repair.

The register files and memories are read from run-time copies of the kit's
abstracts in ``build/macros/``. The kit's M4 supply bars end 24 nm from the
signal pins on the pin edge, closer than M4's end-of-line and corner
spacing, so every pin access broke a rule (623 router violations, all along
the two pin edges). The copies pull the bars back to the M4 obstruction,
0.1 um from the edge. The memories have no stream, so only their abstracts
change.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a fix found
after the base layers are made can be done by changing metal alone. The
spares go into the routed layouts as the last layout stage
(``flow/common/spares.tcl``), after the partition's timing ECO and after the
top's patch. Every cell of the routed layout keeps its place, so placement,
clock tree and every timing path stay as the layout closed them, and only
the tie nets and the spare clock gates' wires are new. Placing them at
placement instead would close timing again with them in the way, for no
gain in where the spares can stand. The plan's values are in
``flow/spare_plan.tcl``.

Mix
~~~

A late fix most often inverts or buffers a signal, adds a gate term to an
enable or a next-state equation, or adds a register stage. Each group
therefore holds the cells below, all in RVT at the drives the flow uses for
logic. The partition's group holds one cell of each type, because its
utilization leaves room for little more than ten such groups (see Budget). The kit has no 2:1 multiplexer cell, and the design builds its
multiplexers from AO22, so an AO22x1 with one of the group's inverters on
the select makes a 2:1 multiplexer. The flops are SDFHx1, the scan flop of the
design's registers.

.. list-table::
   :header-rows: 1

   * - Type
     - Partition, per group
     - Partition
     - Top, per group
     - Top
   * - ``INVx2``, ``INVx4``
     - 1, 1
     - 10, 10
     - 2, 1
     - 40, 20
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - 10, 10
     - 1, 1
     - 20, 20
   * - ``NAND2x1``, ``NOR2x1``
     - 1, 1
     - 10, 10
     - 2, 2
     - 40, 40
   * - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - 10, 10
     - 1, 1
     - 20, 20
   * - ``XOR2x1``
     - 1
     - 10
     - 1
     - 20
   * - ``AO22x1`` (2:1 multiplexer)
     - 1
     - 10
     - 1
     - 20
   * - ``SDFHx1``
     - 1
     - 10
     - 2
     - 40
   * - ``TIEHIx1``, ``TIELOx1`` (spare)
     - 1, 1
     - 10, 10
     - 1, 1
     - 20, 20
   * - ``TIELOx1`` (holds the group's inputs)
     - 1
     - 10
     - 1
     - 20
   * - ``ICGx1`` (clocks the group's flops, held off)
     - 1
     - 10
     - 1
     - 20
   * - Total
     - 15 cells, 1.79 um2
     - 150 cells, 17.9 um2
     - 19 cells, 2.39 um2
     - 380 cells, 47.8 um2

In the partition the spares are 0.33% of the 44,914 logic cells and 0.23% of
their 7,760.4 um2. At the top they are 1.94% of 19,549 cells and 1.79% of
2,676.1 um2.

Places
~~~~~~

The stage finds each level's standard-cell area by query: the rows, less the
macros with their 2 um keep-outs and the placement blockages, and at the top
less the channels beside the partitions, so only the column between the
partitions' inner edges takes spares. A group stands on a point of a square
lattice of the level's pitch, counted from the core's corner, where a square
of 4 um around the point lies in that area and the pitch's square around it
holds at least 20 logic cells. The top's column above the logic band holds
no logic and gets no group. A second lattice, offset by half a pitch in both
directions, adds a group wherever the pitch's square holds many registers of
the units that a late fix is likely to touch:

* in the partition, the link gearboxes with their admit control
  (``u_gearbox``), the credit counters and the excess-grant log
  (``u_route.credit_level``, ``tokens_applied``, ``excess_count``), the tag
  table (``u_route.u_table``, ``g_tag``), the route unit's offers
  (``u_route.offer_*``, ``u_offer_arbiter``, ``completion_offered``) and the
  ring stop (``u_ring``);
* at the top, the allocator (``u_alloc``), the ring's stops and relays
  (``u_ring``), the mailbox and barrier engine (``u_mailbox``) and the
  AXI4-Lite slave (``u_axi``).

.. list-table::
   :header-rows: 1

   * - Level
     - Pitch
     - Offset point taken at
     - Groups on the lattice, offset
   * - Partition
     - 36 um
     - none (see Budget)
     - 10, 0
   * - Top
     - 33 um
     - 70 unit registers in its square
     - 14, 6

The stage places each group's cells around its point and legalizes them with
every other cell locked, into the room that the fill leaves. A group then
spans about 5 x 2 um. The plan keeps every register of those units within
46 um in the partition and 35 um at the top (Manhattan, cell centre to cell
centre) of a spare of each type. The table gives the largest distance from
a unit's registers to the nearest spare of a type, over the best and the
worst type. At the top a 30 um pitch
left the AXI4-Lite registers beside the memories 53.8 um from a group,
because the lattice point next to them fell into the memories' keep-out, so
the top takes 33 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Registers
     - Largest distance, um
   * - Partition
     - gearboxes
     - 3,576
     - 38.8 to 40.4
   * - Partition
     - credit counters and log
     - 176
     - 38.1 to 41.9
   * - Partition
     - tag table
     - 5,141
     - 39.0 to 43.6
   * - Partition
     - offers
     - 76
     - 32.6 to 36.2
   * - Partition
     - ring stop
     - 283
     - 40.6 to 45.6
   * - Top
     - allocator
     - 1,456
     - 16.8 to 20.3
   * - Top
     - ring
     - 46
     - 15.8 to 20.3
   * - Top
     - mailbox
     - 609
     - 30.7 to 33.0
   * - Top
     - AXI4-Lite slave
     - 59
     - 16.4 to 20.9

Connection
~~~~~~~~~~

Each group has a ``TIELOx1`` of its own (``spare_gNN_tie``) whose net
(``spare_gNN_tie_lo``) holds every input of the group low, the flops' scan
enable and scan input included. Outputs are left open. The flops take
their clock from the group's clock gate (``spare_gNN_icg``), whose enable and
test enable are on the tie net and whose clock input joins a leaf net of the
level's clock trees near the group, so the flops' clocks are held low. A
flop with its clock pin tied low is a register with no clock, which
sign-off's check for unconstrained paths fails: the first run of the stage,
with the clocks tied, failed it on the partition's spare flops in both
modes. Behind a gate held off, the timer finds a clock at the flops
while the clock never reaches them.

One more load on a leaf that is near its slew limit takes it over. With
each gate on the nearest ``clk_core`` leaf, one of the top's leaves reached
65.7 ps at TT, against sign-off's 60 ps. The stage therefore extracts the
routed wires first, times them at TT, the corner at which sign-off judges
clock slew, and joins the clock net whose clock pins have the lowest slew
among those that reach within a distance of the nearest one: 15 um in the
partition, with no limit on their number, and 10 um at the top, six at
most. After routing, a gate whose net ends above 55 ps at TT, 5 ps under
sign-off's limit, moves to its next net, in up to three rounds, and the
stage fails if one still does. The slew that a gate adds grows with its
wire, while a plain reroute of four of the partition's leaves moved their
slew by 1.5 ps at most, so the next net is judged on its own. Before the
spares, the worst clock pin at TT reads 32.6 ps in the partition and
27.1 ps at the top. The joined nets end at 32.8 ps and 39.8 ps, with no
gate moved. Each of the 10 gates of the partition and the 20 of the top
joins a net of its own, and those nets are routed again. Nothing else on
the tree changes. Where a group stands far from any register, its gate's
wire is long: at the top the longest runs 57.8 um.

The spares, their tie nets and the gated clock nets are fixed in place and
marked don't-touch in the database. No synthesis, repair or clock tree step
runs after the stage, and the filler fills around fixed cells, so nothing in
the flow moves or sizes them.

The spare flops stay off the scan chains. Their clocks are held off, so a
chain through them would not shift, and threading them in would reroute the
chains around every group of a routed layout. A fix that uses a spare flop
turns its gate on, or takes its clock from a leaf of another clock, and
leaves its scan pins tied, so that flop is then outside the chains. The
scan check and the chain tracer name the 10 spare flops of the partition
and the 40 of the top and leave them out.

Every spare is named ``spare_gNN_TYPE_K`` (for example
``spare_g07_nand2x1_1``), so sign-off's configuration lists them by their
prefix alone, in one place: the frozen check allows the spare flops and
their gates as added to the clock tree. No other listing changes.

Budget
~~~~~~

The partition's routed utilization, as the targets check counts it (cells
and taps over the core less the register files and their keep-outs,
13,771.8 um2), is 56.86% before the spares, and the specification allows
57.0%. That leaves 0.14 points, or 19.3 um2. The plan caps the partition
with its spares at 57.0%, and the stage fails above the cap, so nothing
stays free for the hold and slew buffers of a later fix made on all
layers. Seven groups of the top's mix (2.39 um2) on a 40 um pitch fit at
56.98%, but left the tag table's far side 80 um from a group. Ten groups of
one cell of each type (1.79 um2) fit at 56.99% on a 36 um pitch and keep
every register of the units within 46 um, so the partition takes those. The
offset lattice is left out there, with its threshold above any square's
count. The top has no utilization limit, and its pitch is set by the
distance alone.

Checks
~~~~~~

``make check-spares`` runs the spare part of the floorplan check on both
routed levels. It checks the names and that every cell of the stage's list
(``spares.csv``) is in the layout with its master, that every group holds the
whole mix and its tie cell, the count of each type, that each lattice point
that the plan's rule selects holds a group and no group stands elsewhere,
that every group is compact and fixed, that every spare input is on its
group's tie net but the flops' clocks, which the group's gate drives from a
clock net, with every output open, and the plan's distance of each unit.
In CI, ``make check-spares-trial`` runs the stage on the placed partition
without routing and the whole floorplan check on the result, and
``make check-spares-bad`` takes group ``spare_g05`` out of a copy, which the
check must fail.

The plan's distances hold with little margin and depend on the outline. On
the released outline the trial's placed partition keeps every unit within
45.9 um (ring stop; gearboxes 40.2, credit 41.9, tag table 43.6, offers
36.2 um) against 46 um, and R33's routed partition within 45.6 um. On a
partition sized from its own cell area the ring stop's registers lie
51.3 um from a group and the check fails (R34). A partition sized again
needs its spare plan sized again.

Final and hand-off
------------------

The final stage writes the database, DEF and netlist before extraction,
counts the router's violations once more, extracts with the kit's rules, and
reads the SPEF at each corner. The partition's timing in the die is then
reported at SS and at FF, each in a session of its own. The stream is
written by KLayout from the DEF, with every cell taken from the kit's
streams. The memories have no stream and stay as their abstracts. The top's
stream takes the partition's cell from the partition's own stream.

Each timing view of the partition is written in a session with one corner
loaded, from the functional constraints with their ``set_driving_cell``
lines removed, because a driving cell on a clock port would be counted into
every arc.

.. list-table::
   :header-rows: 1

   * - File in ``build/monsoon_port/views/``
     - Content
   * - ``monsoon_port.lef``
     - abstract, from the slow session
   * - ``monsoon_port_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF
   * - ``monsoon_port.gds``, ``.v``, ``.spef``
     - stream, netlist without fill and taps, parasitics
   * - ``monsoon_port.func.sdc``, ``.shift.sdc``
     - constraints by mode

The top's floorplan and every later top stage read the partition's abstract
and timing views from this folder, so the top is built on the routed
partition. The top's stream and constraints by mode are in
``build/monsoon_noc/final/`` and ``build/monsoon_noc/views/``.

To floorplan and place the top before the partition is routed, set
``NOC_BLOCK_STAGE=place``. The top then reads the abstract and slow timing
view that the partition's placement writes to ``build/monsoon_port/place/``,
and its clock tree and patch refuse to run. The placed abstract has the same
outline, pins and obstructions as the routed one. Its timing view, however,
carries the partition's ideal clock latency (595 ps on ``clk_core``) in
every arc, where the routed view carries the partition's own tree, about
300 ps. At the top's placement, whose clocks are also ideal at 595 ps, the
placed view thus times a path between a partition and the top as if both
ends were clocked at the same latency, while the routed view clocks the
partition about 300 ps early.

Results after routing
---------------------

These figures are from the flow's own timing, with parasitics extracted
from the routed layout, at SS for setup and at SS and FF for hold. Memory
paths rest on typical-only views and are estimates. The top is timed with
the routed partition's views, so its figures leave out paths inside the
partitions. The flow leaves ``scan_en`` free, so the final stage reports
setup a second time with ``scan_en`` held at 0, as sign-off's functional
mode has it.

.. list-table::
   :header-rows: 1

   * - Level and view
     - Worst setup
     - Total negative setup
     - Worst hold, SS and FF
     - Router violations
     - Cell area
   * - ``monsoon_port`` alone
     - -225.8 ps
     - -161,550 ps
     - 27.6 ps and 6.2 ps
     - 0
     - 8,995 um2, 63.6% of the free core
   * - ``monsoon_port`` alone, ``scan_en`` at 0
     - -40.3 ps
     - -54.5 ps
     -
     -
     -
   * - ``monsoon_port`` in the die
     - -53.0 ps
     - -14,504 ps
     - -1.3 ps and -5.2 ps
     -
     -
   * - ``monsoon_noc``
     - 10.7 ps
     - 0
     - -288.2 ps and -182.6 ps
     - 0
     - 3,036 um2 of logic

With ``scan_en`` free, every failing setup path of the partition ends at a
scan enable. Its 500 ps input delay leaves too little for the buffer tree to
the registers on the divided clocks, which are captured earlier when the
partition stands alone. With ``scan_en`` at 0, seven paths miss. The worst
ends at the scan input of a gearbox register on ``clk_bank``
(``u_gearbox.g_link[1].u_tx.loaded_bank``), and the other six, by 0.8 to
5.3 ps, at ring stop registers on ``clk_half``.

At the top every setup path meets, with ``scan_en`` free or held. The hold
misses are at the partitions' ``bank_rx_data`` pins, 20 of them reported for
each partition, and at one scan input of the top's divider reset register.
The top's bank input delays refer to ``clk_bank_p<p>``, and the bank wires
are kept free of buffers, so the flow cannot pad them.

The partition's last global route ends without overflow. The top's leaves one
horizontal gcell edge one track over, where the strip beside the east notch
wall meets the row channel, and the router cleared it, so the top ran with
``ALLOWED_OVERFLOW=2``. A report left by an earlier run had been counted as
the partition's overflow, so the global route now removes its report before it
starts. At placement the top has 3 congested edges, where it had 70 before the
wall gap was widened and the scan pins were split.

The partition needed about 14,500 hold buffers. Most are on paths between
``clk_core`` and the divided clocks, which need about 120 ps in one view or
the other, and on scan paths that cross between those clocks.

.. list-table::
   :header-rows: 1

   * - Clock figure, SS
     - Partition
     - Top
   * - ``clk_core`` register arrival
     - 286.9 to 324.4 ps from the pin, 37 ps apart
     - 561 ps mean at the top's own registers
   * - Divided clock leaves behind ``clk_core`` leaves, in the die
     - 132.2 ps (``clk_half``), 147.2 ps (``clk_bank``)
     - -14 ps (top ``clk_half``)
   * - Arrival at the partition clock pins
     -
     - 231 to 254 ps, near and far partitions within 23 ps

Adding the partition's own tree, ``clk_core`` reaches the partition
registers 518 to 578 ps after the top's clock pin, against the 595 ps
target, and the top's registers at about 561 ps. The divided clocks trail
``clk_core`` by 13 and 28 ps more than the 119 ps target. The flow can only
add delay at the ``_i`` pins, so it cannot bring them closer.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make place-port``
     - synthesis, floorplan and placement of the partition
   * - ``make place``
     - the same for both levels, the top on the routed partition's views
   * - ``make place-noc NOC_BLOCK_STAGE=place``
     - the top's floorplan and placement on the placed partition, without
       routing the partition
   * - ``make placed-slack-port``, ``placed-slack-noc``
     - the worst setup slack of each clock group at placement, from the
       stage's reports, against 5% of the clock's period
   * - ``make placed-slack-bad``
     - the same reader on a cut and on a missing report, which it must
       refuse
   * - ``make pictures``
     - a PNG of each placed and routed level, beside its DEF, and a small
       one of the routed top (``monsoon_noc_small.png``, about 600 pixels
       wide)
   * - ``make check-floorplan``
     - ``tests/check_floorplan.tcl`` on both placed levels
   * - ``make check-floorplan-bad``
     - the same check on a partition with one register file turned to face
       away from the logic, which must fail
   * - ``make route-port``, ``final-port``
     - clock tree, routing, ECO and the final stage of the partition, with
       its stream and picture
   * - ``make views-port``
     - the partition's hand-off views
   * - ``make check-spares``
     - the spare part of ``tests/check_floorplan.tcl`` on both routed levels
   * - ``make check-spares-trial``, ``check-spares-bad``
     - the spare stage on the placed partition and the whole floorplan check
       on it, and the spare check on a copy without one group, which must
       fail
   * - ``make gds``
     - both levels to their streams, the partition first
   * - ``make signoff``
     - every level to its stream, then sign-off of each level and the
       project's own checks

Each stage writes its database, DEF, netlist, log and reports to
``build/<design>/<stage>/``. A stage is rerun when the content of one of its
inputs changes, because make compares hashes of the inputs, not their dates.

The floorplan check reads a placed DEF and holds it to the targets: the
utilization within 3 points of 54%, no cell within a macro's keep-out, each
pin group on its edge, each macro's pin edge facing the logic, the chains
traced from port to port through every scan flop and balanced to one flop,
and no pin or wire above M6 in a partition or above M7 at the top.
