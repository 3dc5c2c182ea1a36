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
follow the netlist when it changes. The figures in this document are those of
the first full-size synthesis at the time of writing.

Partition
---------

Size
~~~~

The floorplan step sizes the partition from its synthesized netlist. It adds
up the cell area with every flop counted as the scan flop that replaces it,
allows 4.7% for the buffers that placement adds, and divides by the 54%
utilization target. Utilization is the standard-cell area, taps and placement
buffers included, over the core area less the macros. The 4.7% is the growth
from the scan netlist to the placed one that the first placement showed.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Flops, all swapped for scan flops
     - 13,240
   * - Cell area with scan flops
     - 7,467.5 um2
   * - Two register files (8.36 x 33.6 um)
     - 561.8 um2
   * - Core area wanted, (7,467.5 x 1.047) / 0.54 + 561.8
     - 15,040 um2
   * - Core margin on every side
     - 1.08 um
   * - Die, width x height
     - 102.816 x 151.200 um
   * - Utilization at placement
     - 53.7%

The top ties the partition's width to its height. Two rows of partitions and
a channel of 12 um fill the die height, ``H = 2 Hp + 12 + 2c``, with the core
margin ``c`` of 1.08 um. Beside the centre column, a partition pair, the pair
channel and the gap ``m`` to the notch wall fill 0.35 of the die width, that
is ``0.7 H``. So

.. math::

   W_p = 0.7 H_p + (0.4 c - 0.3 \cdot 12 - m) / 2 = 0.7 H_p - 2.664

with ``m`` = 2.16 um. The floorplan step solves this together with the core
area, rounds the height up to 1.08 um (four rows) and the width down to
0.432 um (eight sites and nine M5 tracks). The plan's estimate of 90 x 132 um
grows to 102.8 x 151.2 um, because the netlist holds 13,240 flops where the
plan counted about 12,300 and more logic besides.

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
     - 632.880 x 316.440 um
   * - Notch, width x height
     - 189.648 x 111.240 um (0.30 W x 0.35 H)
   * - Centre column above the notch
     - 189.648 x 205.200 um
   * - Gap from a partition to the notch wall
     - 2.904 um
   * - Row channel and pair channels
     - 11.88 um and 12.0 um at most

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

Each partition's corner is moved onto a grid that puts its M4 and M5 pin
tracks on the top's tracks: 0.432 um across, offset by 0.216 um where the
partition is mirrored left to right, and 0.048 um up, offset by 0.024 um where
it is mirrored top to bottom. The rounding always goes toward the neighbour,
so no channel grows past 12 um.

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
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``align``, ``rst_*``
     - west notch wall
     - M4
   * - ``axi_ar*``, ``axi_r*``, ``irq``, ``scan_*``
     - east notch wall
     - M4
   * - ``clk_core``, ``clk_scan``
     - notch ceiling, within 4 um of the centre
     - M5

Memories
~~~~~~~~

The two descriptor memories (fakeram_256x64) stand on the notch ceiling on
either side of the column centre, 16 um apart, with their pin edges facing
each other. The completion log (fakeram7_256x32) stands on top of the western
one, facing the same way. The mailbox engine, the top ring stop and the
AXI4-Lite slave are then placed between and around them by connectivity.

Power grid
~~~~~~~~~~

The top repeats the partition's M1, M2, M5 and M6 grid in the column and the
channels, and adds vertical M7 straps of 0.544 um at a 10.8 um pitch across
the whole die. Over a partition the M7 straps are joined to its M6 supply pins
by vias. Each memory gets the same close M5 straps as the register files. The
M6 to M7 vias use a cut pitch of 0.078 um. The top routes on M2 to M7.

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
     - 53.7%
     - -2.6 ps
     - -10.4 ps
     - 0
   * - ``monsoon_noc``
     - 4.0% of the free core
     - -382.9 ps
     - -2,494 ps
     - 10 tracks

Every failing path at the top at placement is a scan path in functional mode:
``scan_in`` to a far partition, ``scan_out`` from one, and ``scan_en`` into
the partitions' divided clocks. The crossbar paths meet with 172 ps to spare
from a partition to the top register, 462 ps from the top register to a
partition and 107 ps on the grants. In the partition, 5.1% of the cells are
SLVT, and at the top 7.7%.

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

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make place-port``
     - synthesis, floorplan and placement of the partition
   * - ``make place``
     - the same for both levels, the top on the partition's abstract
   * - ``make pictures``
     - a PNG of each placed level, beside its DEF
   * - ``make check-floorplan``
     - ``tests/check_floorplan.tcl`` on both placed levels
   * - ``make check-floorplan-bad``
     - the same check on a partition with one register file turned to face
       away from the logic, which must fail

Each stage writes its database, DEF, netlist, log and reports to
``build/<design>/<stage>/``. A stage is rerun when the content of one of its
inputs changes, because make compares hashes of the inputs, not their dates.

The floorplan check reads a placed DEF and holds it to the targets: the
utilization within 3 points of 54%, no cell within a macro's keep-out, each
pin group on its edge, each macro's pin edge facing the logic, the chains
traced from port to port through every scan flop and balanced to one flop,
and no pin or wire above M6 in a partition or above M7 at the top.
