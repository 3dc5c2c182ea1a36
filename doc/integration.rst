Integration
===========

Monsoon-NoC is delivered as one hard block, ``monsoon_noc``, that fills a
2:1 rectangle with a notch at the centre of its south edge. The notch is
left for the host-interface controller. The block contains its eight port
partitions (``u_port0`` to ``u_port7``), the crossbar, the mailbox engine
and three memories, so you place one block and connect its pins. Ports 0
to 3 stand in the north row and ports 4 to 7 in the south row, each with
its bank links on the die edge. The outline and the partition sizes are
given in the Floorplan document's Top section.

This guide covers what the die must provide to the block and what you
receive from the build. The pins and their protocols are specified in the
Monsoon-NoC interface document, and the budgets are derived in the Timing
document.

Clocks and insertion delay
--------------------------

The block takes one functional clock, ``clk_core`` at 1.0 GHz from the
base-die PLL, and makes its half-rate and quarter-rate clocks itself. The
insertion delay targets count from the top's ``clk_core`` pin to the clock
pins of the registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Insertion delay target (ps)
     - Logic
   * - ``clk_core``
     - pin ``clk_core``, through the top's scan clock mux
     - 1000
     - 595
     - crossbar, allocator, buffers, route units, gearbox core side
   * - ``clk_half``
     - /2 divider at the top
     - 2000
     - 714
     - top ring stop, mailbox engine, AXI4-Lite slave
   * - ``clk_half_p<p>``
     - /2 divider in partition p
     - 2000
     - 714
     - ring stop of partition p
   * - ``clk_bank_p<p>``
     - /4 divider in partition p
     - 4000
     - 714
     - gearbox bank side and bank links of partition p
   * - ``clk_scan``
     - pin ``clk_scan``
     - 10000
     -
     - every register, in mode ``shift`` only

The divided-clock leaves are meant to trail the ``clk_core`` leaves by
119 ps. The banks and the host fabric must clock their side of the bank
links and the AXI4-Lite port from ``clk_core`` at the same phase. The
budgets count from the block's own clock arrival, so they hold only if the
clock reaches the banks' and the fabric's registers at the same time as the
block's divided clocks reach its own, 714 ps after the ``clk_core`` pin by
target. The built block reaches its registers earlier than the target. The
table gives the mean arrival at the register clock pins after the
``clk_core`` pin, from the clock figures of release run R33 (``make
clock-figures-slow`` and ``clock-figures-fast``, flat across the top and
the eight partitions), with the range of the partitions' means. Match the
banks' clock to the ``clk_bank`` row and the host fabric's to the top's
``clk_half`` mean, which clocks the AXI4-Lite slave, at each corner.

.. list-table:: Built clock arrival in ps after the ``clk_core`` pin (R33)
   :header-rows: 1

   * - Clock
     - SS, mean over the level
     - SS, partition means
     - FF, mean over the level
     - FF, partition means
   * - ``clk_core``
     - 509.5
     - 497.7 to 516.8 (top 515.5)
     - 283.6
     - 279.9 to 290.3 (top 282.1)
   * - ``clk_half``
     - 648.9
     - 634.7 to 651.1 (top 660.0)
     - 358.7
     - 354.7 to 365.2 (top 359.7)
   * - ``clk_bank``
     - 642.1
     - 630.6 to 647.3
     - 365.3
     - 361.3 to 372.5

Divider loop
~~~~~~~~~~~~

Each partition has a /2 and a /4 divider, clocked from the partition's
``clk_core`` pin through one buffer ahead of its clock tree. The dividers
drive ``clk_half_o`` and ``clk_bank_o`` through their bypass muxes. Inside
the block, the top joins each ``_o`` pin to the same partition's
``clk_half_i`` or ``clk_bank_i`` pin with a short net at the partition's
clock corner, and the ``_i`` pins root the partition's divided-clock trees.
The top's constraints create ``clk_half_p<p>`` and ``clk_bank_p<p>`` on the
``_o`` pins, so that each partition's ring and bank-link pins are timed
against its own divided clocks. The loop is complete inside the block and
needs no connection from you.

The divided tree must fit into the 119 ps together with the divider path.
In release run R21 the divided leaves trailed the ``clk_core`` leaves by
116 ps (``clk_half``) and 119 ps (``clk_bank``) at SS, measured flat across
the top and the eight partitions by the project's clock script.
In release run R33 they trail by 139.4 ps and 132.6 ps at SS, means over
the level, and flat timing meets setup and hold at both corners.

Scan clock
~~~~~~~~~~

``clk_scan`` is a 100 MHz test clock. While ``scan_mode`` is 1, the top's
clock mux sends it to every partition's ``clk_core`` pin and the bypass
muxes return it on ``clk_half_o`` and ``clk_bank_o``, so every register
shifts on ``clk_scan``. The clock muxes are plain AND-OR gates. Change
``scan_mode`` only while the block is held in reset, and run the align and
reset sequence again after a shift before functional use.

Align and reset sequence
------------------------

The phase of every divided clock is set by the host with ``align``. The
two-bit phase counter that holds it has no reset, so you must give one
align pulse while ``rst_n`` is low before ``rst_n`` first rises.

Bring the block up as follows:

#. Run ``clk_core`` and hold ``rst_n``, ``rst_bank_n`` and ``rst_axi_n``
   low, with ``scan_mode`` and ``scan_en`` at 0.
#. Drive ``align`` high for one ``clk_core`` cycle, synchronous to
   ``clk_core``, so that it is sampled no earlier than the third
   ``clk_core`` edge with ``rst_n`` low. A pulse on the first or second
   edge can meet the logic reset before the ``rst_n`` synchronizer has
   asserted it, and is then lost. For a pulse sampled on edge ``E``, every
   divided clock rises on the edges ``E + 8 + 4k`` (``clk_bank``) and
   ``E + 8 + 2k`` (``clk_half``). The pulse also runs the dividers for 8
   cycles inside the logic reset, so the bank-link and AXI4-Lite outputs
   take their reset values. They are unknown until then.
#. Release ``rst_n``, ``rst_bank_n`` and ``rst_axi_n``. The dividers leave
   reset first, on a phase-0 boundary, and the logic reset ends 8
   ``clk_core`` cycles later. From the cycle after that, the bank links and
   the AXI4-Lite slave accept transfers.
#. Clock the banks and the host fabric so that their rising edges fall on
   the ``clk_core`` edges that the align pulse has defined.

Outside reset, a further align pulse only checks the phase. A pulse
sampled on an edge ``E + 4k`` matches, and any other records a mismatch in
``STATUS.align_mismatch``. The dividers do not move.

The three reset pins are active low, may be asserted at any time and pass
two-register synchronizers on ``clk_core`` at the top. Their minimum pulse
width and the minimum spacing of two bank resets are given in the interface
document's Clocks and resets section.

.. list-table::
   :header-rows: 1

   * - Pin
     - What it resets
     - What keeps running
   * - ``rst_n``
     - the whole design, the dividers included. Credit counters return to
       16 words, and buffers and tag tables are emptied.
     - memory contents (descriptors and log), which are kept but not
       valid. Write the descriptors again.
   * - ``rst_bank_n``
     - the packet open on each bank link (see the interface document's
       Bank reset in mid-traffic section), every requester's outstanding
       tags and issue-order lists, and the port command registers. The
       banks must hold their own links in reset, as below.
     - whole packets in the gearboxes and the buffers, the crossbar, the
       ring, the credit counters, the mailbox engine and the AXI4-Lite
       slave
   * - ``rst_axi_n``
     - the AXI4-Lite slave alone. An outstanding transaction is dropped
       without a response, so reset the host's master with it.
     - every register behind the slave, the mailbox engine included

Hold each bank's links in reset from the fall of ``rst_n`` or
``rst_bank_n`` until ``rx_ready`` rises after the network's own link reset,
and then start each link again with a packet header. The interface
document's Bank reset latency section puts the network's own link reset 5
to 8 ``clk_core`` cycles after the edge that samples ``rst_bank_n`` low, so
a bank that leaves its reset with the pin can send or take part of a packet
that the network's link reset then cuts.

Pin sides and layers
--------------------

Pins stand on a track of their layer, one wire wide. Horizontal pins are on
M4 and vertical pins on M5. The host and test pins are spread along the
notch walls and the clocks stand on the notch ceiling.

.. list-table::
   :header-rows: 1

   * - Pins
     - Place
     - Layer
   * - ``bank<p>_*``
     - north edge for ports 0 to 3, south edge for ports 4 to 7, each pin
       straight across from the matching pin of its partition
     - M5
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``align``, ``rst_*``, scan pins
       of ports 0, 1, 4 and 5
     - west notch wall
     - M4
   * - ``axi_ar*``, ``axi_r*``, ``irq``, ``scan_en``, ``scan_mode``, scan
       pins of ports 2, 3, 6 and 7 and of the top's chains
     - east notch wall
     - M4
   * - ``clk_core``, ``clk_scan``
     - notch ceiling, within 4 um of its centre
     - M5

The scan pins of port ``p`` are ``scan_in[4p+3:4p]`` and
``scan_out[4p+3:4p]``, and the top's chains use ``scan_in[33:32]`` and
``scan_out[33:32]``. The west wall carries 99 pins and the east wall 96.

The notch lies outside the block, so every notch pin stands 0.2 um inside
its wall. Reach each one with a wire that enters the wall on the pin's
layer. The wires from a bank-link pin to its partition are short M5 stubs
kept free of buffers, so the banks' TSV drivers and receivers must stand at
the die edge next to the pins of their port.

The partitions route on M2 to M6 and the top on M2 to M7. M1 carries only
cell pins and rails. The layers above M7 are free for the die over the
whole block.

Power hookup
------------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are
vertical M7 straps 0.544 um wide at a 10.8 um pitch across the whole die.
Feed them from the bumps at every bump position that falls on a strap.

Inside the block the M7 straps are joined by vias to each partition's M6
supply pins and to the top's own M5 and M6 grid in the centre column and
the channels. Within a partition the grid has rails on M1 and M2, vertical
M5 straps at a 5.4 um pitch and horizontal M6 straps at a 5.4 um pitch.
The memories and register files take their supply on M4 through close M5
straps laid over them.

The static IR drop limit is 3% of the supply on each rail, counted from the
M7 straps to the cells. The drops of the two levels add, so the limit is
shared between them:

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - At 0.7 V
     - Result in R21 (estimate)
   * - top, from the M7 straps to the partitions' supply pins and the top's
       cells
     - 2.25%
     - about 16 mV
     - 0.395% (2.77 mV)
   * - partition, from its M6 supply pins to its cells
     - 0.75%
     - about 5 mV
     - 0.342% (2.40 mV)

The results are estimates. They take the 19 memories at their stated
power (38.5 mW in all, as listed in the specification's Power section),
and the memory views are typical-only. The analysis also fed each rail
along the whole length of the level's supply pins, because no bump
positions were given to it. Run it again with the die's bump map before
you rely on the top's figure.

Bank-link and AXI4-Lite budgets
-------------------------------

The budgets are input and output delays on the block's pins. Each counts
from the mean arrival of the pin's clock at the registers of the level that
is timed. The minimum delays are 0. The block's inputs therefore accept
data that changes at the reference edge itself, and its outputs change no
earlier than that edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Counted from
   * - ``bank<p>_*``
     - ``clk_bank_p<p>``
     - 1600
     - 1600
     - the clock's latency at the ``u_port<p>/clk_bank_o`` pin
   * - ``axi_*``
     - ``clk_half``
     - 1000
     - 1100
     - the mean ``clk_half`` arrival at the top's registers
   * - ``irq``
     - ``clk_half``
     -
     - 1100
     - the mean ``clk_half`` arrival at the top's registers

A bank link leaves 1600 ps of each ``clk_bank`` cycle to the bank and the
TSV, in both directions. Inside the partition the same links have a budget
of 1700 ps against the mean ``clk_bank`` arrival at the partition's
registers, and the extra 100 ps pays for the stub from the die pin to the
partition pin. The top has no register on ``clk_bank_p<p>``, so its
reference is the clock's latency at the partition's ``clk_bank_o`` pin.
That point lies ahead of the partition's registers by the top's clock
buffer and the partition's divided tree, about 160 ps at the slow corner.
The partition's timing view counts that tree into the hold time of every
bank input, so the top's hold check at the bank inputs is pessimistic by
the same amount. Do not read its misses there as real until flat timing
clears them.

The AXI4-Lite slave is far from the host fabric, so the fabric gets
1000 ps to launch a request to the pins and 1100 ps from the pins to its
own registers. ``irq`` is read by the same host and takes the output
budget of the AXI4-Lite pins.

The other pins have these budgets, derived in the Timing document:
``align`` 500 ps of input delay against ``clk_core``, and ``scan_en``,
``scan_in`` and ``scan_out`` 200 ps. The reset pins have no clock
relation. A maximum delay of 800 ps bounds the wire from each reset pin to
its synchronizer.

Layouts of the current release
------------------------------

Release 1.3 changes only the testbench and the project's checks, so its
layouts are those of release 1.2, built as below.

Both levels are built on the release 1.0 layouts, which ``make base``
rebuilds from the committed files of commit 63b7a66. That commit reproduces
release 1.0 with a clean ``make signoff``. Make writes its files with
``git archive`` to ``build/base/source/`` and runs its own flow there, up to
the final layouts of both levels, in ``build/base/build/``. A clone must
therefore hold the project's history, and a shallow clone cannot build the
release. The base takes about 10 minutes, and the partition's floorplan and
the top's patch start from it.

The partition is laid out again from synthesis through every stage
(floorplan, placement, clock tree, routing, ECO and final). The area
recovery changed the RTL of several thousand registers in the tag table and
the gearbox, which is far more than a functional patch should carry. The
floorplan takes the die and every signal pin, shape for shape, from the
release 1.0 layout of the partition, so the top still sees the outline,
pins and pin order that it was built around. The placement and clock tree
are new.

The top keeps the release 1.0 layout with the functional patch of release
1.1, which changes the next state of its bank reset registers. The patch
reads the new partition's abstract and timing views, and the top's stream
merges the new partition's stream.

Sign-off's frozen check compares each final layout with the release 1.0
layout of its level:

.. list-table::
   :header-rows: 1

   * - Level
     - Kept from release 1.0
   * - ``monsoon_port``
     - pins, pin order and outline
   * - ``monsoon_noc``
     - pins, pin order, outline, placement (no released cell moved or
       removed, less the gates listed in ``signoff/monsoon_noc.frozen.toml``)
       and the clock tree

Top patch
~~~~~~~~~

The top takes the patch stage before its final stage:

#. The new RTL is synthesized as before, and the synthesized netlist and the
   routed base layout are both written out as lists of cells and pins.
#. ``flow/common/patch_cones.py`` copies the combinational fan-in of each
   changed register (listed in ``flow/top/patch_registers.txt``) from the
   netlist, back to registers, memories and ports. Each net at the edge of a
   copied cone gets a buffer beside its driver, so the released paths see
   one more pin and no long wire. The gates that fed only the old fan-in are
   removed, and their names go to ``signoff/monsoon_noc.frozen.toml`` with
   the registers they fed.
#. ``flow/common/patch.tcl`` makes the edits on the routed base, places the
   new cells with every released cell locked, repairs setup and hold with
   the released cells held against resizing and removal, drops the wires
   of every net whose pins changed and routes them again, and fills the
   rows.

Timing views and hand-off
-------------------------

``make gds`` builds every view below from a clean checkout. None of them is
kept in the repository. The partition's views are written to
``build/monsoon_port/views/`` and the top's to ``build/monsoon_noc/final/``
and ``build/monsoon_noc/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Make target
     - Use
   * - partition abstract
     - ``monsoon_port.lef``
     - ``views-port``
     - the top's floorplan and routing. It has the pins, blockages on M1 to
       M6 and the supply pins on M6. It is written in the slow session.
   * - partition timing views
     - ``monsoon_port_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``views-port``
     - the top's timing at SS, TT and FF. Each corner is written in a
       session of its own, with the final parasitics and the functional
       constraints less their driving-cell lines, so no port has a driving
       cell, the clock ports included.
   * - partition netlist
     - ``monsoon_port.v``
     - ``final-port``, copied by ``views-port``
     - flat timing, gate-level simulation and LVS. Fill and tap cells are
       left out.
   * - partition parasitics
     - ``monsoon_port.spef``
     - ``final-port``, copied by ``views-port``
     - flat timing at both corners. The kit has one set of extraction
       rules, so one SPEF serves every corner.
   * - partition stream
     - ``monsoon_port.gds``
     - ``final-port``, copied by ``views-port``
     - merged into the top's stream
   * - partition constraints
     - ``monsoon_port.func.sdc``, ``.shift.sdc``
     - ``views-port``
     - the partition's timing in modes ``func`` and ``shift``
   * - top stream
     - ``monsoon_noc.gds``
     - ``final-noc``, copied by ``views-noc``
     - the block's layout with the partition's stream merged eight times
   * - top netlist
     - ``monsoon_noc.v``
     - ``final-noc``, copied by ``views-noc``
     - flat timing, gate-level simulation and LVS of the die
   * - top parasitics
     - ``monsoon_noc.spef``
     - ``final-noc``, copied by ``views-noc``
     - flat timing. One SPEF serves every corner, as in the partition.
   * - top constraints
     - ``monsoon_noc.func.sdc``, ``.shift.sdc``
     - ``views-noc``
     - the block's timing in modes ``func`` and ``shift``
   * - spare cells of each level
     - ``monsoon_port.spares.csv``, ``monsoon_noc.spares.csv``
     - ``views-port``, ``views-noc``
     - one row a spare cell: name, master, group, lattice (base or offset)
       and the cell's lower-left corner in um, in the level's own frame
   * - flat timing report
     - ``build/flat/flat_timing_slow.rpt``, ``_fast.rpt``
     - ``flat-timing-slow``, ``flat-timing-fast``
     - setup and hold across all eight partition instances and the top at
       one corner, with the divider-output skew

The memories (``fakeregfile_128x64``, ``fakeram_256x64`` and
``fakeram7_256x32``) have no stream in the kit. They stay in both streams
as empty cells of their abstracts, so the die's stream must take their
layouts from the memory supplier. No make target writes an abstract or a
timing view of the whole block.

The flat timing targets have no prerequisites. Run ``make gds`` first,
because they read the final netlists and parasitics of both levels. They
print their report, keep it in ``build/flat/``, and end in PASS or FAIL for
their corner.

Every timing figure of the top rests on the partition's timing view and not
on its layout, so it is an estimate until flat timing confirms it. A figure
on a path through a memory rests on a typical-only view and is an estimate
at every level.

Spare cells
-----------

From release 1.4 both levels hold spare cells in their base layers, so a
fix found after the base layers are made can be done in metal alone. Every
group holds the same 17 spares, a tie cell and a clock gate for its two
flops. The spare plan in the
floorplan document derives the mix, the lattice and the budget.

.. list-table::
   :header-rows: 1

   * - Type
     - Partition (each of 8)
     - Top
   * - ``INVx2_ASAP7_75t_R``, ``INVx4_ASAP7_75t_R``
     - 44, 22
     - 40, 20
   * - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 22, 22
     - 20, 20
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 44, 44
     - 40, 40
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 22, 22
     - 20, 20
   * - ``XOR2x1_ASAP7_75t_R``, ``AO22x1_ASAP7_75t_R``
     - 22, 22
     - 20, 20
   * - ``SDFHx1_ASAP7_75t_R``
     - 44
     - 40
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 22, 22
     - 20, 20
   * - ``ICGx1_ASAP7_75t_R``, held off, clocking the flops
     - 22
     - 20
   * - groups, cells with their tie cells and gates
     - 22, 418
     - 20, 380

The partition's groups stand on a 30 um lattice over its standard-cell area,
with seven more over the gearboxes, the route unit and the ring stop. The
top's stand on a 33 um lattice over its logic in the column, with six more
over the allocator, the mailbox, the ring and the AXI4-Lite slave. No group
stands in a channel or in a keep-out. The groups are numbered from
``spare_g00``, the lattice's row by row from the bottom first, then the
offset ones. Their places, to about 3 um, in each level's own frame:

.. list-table::
   :header-rows: 1

   * - Level
     - Group places in um, in the order of their numbers
   * - Partition
     - x 15, 45, 75 at y 16, 46, 76, 106 and 136, then (60, 31), (90, 31),
       (90, 61), (90, 91), (30, 121), (60, 121), (90, 121)
   * - Top
     - x 248, 281, 314, 347, 380 at y 116 and 149, x 248, 281, 347, 380 at
       y 182, then (363, 133), (396, 133), (330, 166), (363, 166),
       (396, 166), (330, 199)

Each spare is named ``spare_gNN_TYPE_K`` (at the top of the die a
partition's are ``u_portN/spare_...``). All its inputs, the flops' scan
enable and scan input included, are on its group's tie net
``spare_gNN_tie_lo``, which the group's own ``spare_gNN_tie`` holds low. Its
outputs are open. The flops' clock is ``spare_gNN_gclk``, the output of the
group's gate ``spare_gNN_icg``, whose enables are tied low and whose clock
input is on a nearby leaf net of one of the level's clocks. The layout
stage's log names that leaf for each group. The spare flops are not on a
scan chain.

To connect a spare in a metal-only fix:

#. Pick the nearest group that holds the types the fix needs, from the
   level's ``spares.csv``.
#. Clear the don't-touch mark of those cells and of the tie net in the
   database.
#. Disconnect the inputs that the fix uses from the tie net and connect them
   and the outputs to the fix's nets. Leave unused inputs tied. For a flop
   on the clock of its gate's leaf, move the gate's enable from the tie net
   to the group's spare ``TIEHIx1``. For another clock, move the flop's
   clock pin to a leaf net of that clock's tree near the group. Leave scan
   enable and scan input tied.
#. Route only the changed nets (incremental global route, the wires of each
   touched net destroyed, detailed route), with no cell placed, moved or
   resized.
#. Run the level's sign-off with ``base_layers`` added to ``keep`` in
   ``[frozen]`` and the released routed layout as the start, which proves
   that the base layers are unchanged, and run ``make check-spares``, which
   then fails on the groups that the fix used, as it must. List them in the
   fix's record.

What is not signed off
----------------------

The partition signs off: its whole sign-off run ends in SIGNOFF PASS. The
top does not, and ``signoff/pending`` is the one place of record for what
stays open and why. In short:

* hold at the top's bank-link inputs and the buffers at those ports, which
  the top's sign-off judges through the partition's abstract and timing
  view. Both are faults of the check, and flat timing and
  ``tests/check_block_ports.py`` stand in for them.
* port throughput on the shuffle (0.807 words per cycle against 0.99) and
  on the rotating spread (0.8303), which the architecture bounds.

Release 1.0 samples the synchronized ``rst_bank_n`` only in phase-0 cycles,
so with it hold that pin low for at least four ``clk_core`` cycles. Release
1.1 takes a pulse of two cycles, which the interface document allows, from
any phase.

Bank-link inputs in the die are timed by flat timing, which counts their
budget from the bank registers' own mean clock arrival. Use the flat timing
report, not the top's sign-off slack, for these pins.
