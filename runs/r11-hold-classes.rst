R11: hold buffers of the partition by path class
================================================

R08 finished the partition at 65.3% utilization after routing against 54%,
with about 13,900 hold buffers in 40,618 logic cells. This run rebuilt the
partition from the RTL of commit 206889a, counted the hold buffers by path
class and by the repair session that added them, fixed the largest classes
at their cause, and counted again. Timing is the flow's own, SS for setup
and SS and FF for hold.

Count before
------------

The flow of commit ad9a040 was rebuilt to its clock stage, and every hold
buffer was followed to its first register or port load and classed by the
worst hold path through that load. Sessions were not yet recorded one by
one, so the split by view comes from the stage logs: 7,612 buffers from the
repair of the partition alone, 4,645 from the repair in the die at SS and
1,251 at FF.

.. list-table:: Hold buffers at the clock stage, commit ad9a040
   :header-rows: 1

   * - Path class
     - Buffers
   * - scan step, clk_core into clk_bank
     - 2,198
   * - scan step, clk_bank into clk_core
     - 1,349
   * - scan step, clk_half into clk_core
     - 744
   * - scan step, clk_core into clk_half
     - 663
   * - scan step within clk_core
     - 2,913
   * - input port on clk_bank (bank links)
     - 2,547
   * - input port on clk_core
     - 366
   * - input port on clk_half (ring)
     - 230
   * - divided clock into clk_core
     - 1,409
   * - clk_core into a divided clock
     - 758
   * - within one clock
     - 331
   * - total
     - 13,508

Causes and fixes
----------------

**Scan steps across clocks (4,954).** The stitching script looked up each
flop's clock by name, and the timer's names carry no escape characters
where the database's do, so every flop with a bracket in its name was
taken as unclocked and sorted by location alone. The four chains changed
clock 847 times, and each change from clk_core into a divided clock needs
the whole offset of about 120 ps as hold delay. The lookup now goes through
the database object, a flop without a clock stops the stage, and the
chains are ordered by clock. The only chain that holds divided-clock flops
keeps clk_core flops at both ends, so that its ports are timed against
clk_core in the die too, and a lockup latch (DLLx1, open while the
launching clock is low) sits at each of its two changes of clock.

**Scan steps within clk_core (2,913).** At FF the clk_core registers arrive
within 15 ps of each other, but every step between two leaf nets also pays
the 5% derate on the part of the tree that the two do not share, which
leaves a direct QN to SI wire a few picoseconds short. Every buffered step
of this class joined two different leaf nets (2,819 of 2,819 checked). The
clock stage now stitches each clock's flops again after the tree is built,
leaf net by leaf net, with the leaves in a serpentine over the bands of
their centres.

**Input ports in the die (about 1,600 of the bank-link class).** The die
view models the loop through the divider and the top as a source latency
with an early and a late value. The port's reference register took the
early one and the register behind the port the late one, although one
divider clocks both, and repair bought 40 ps at every bank input. Repair
in the die now leaves port paths to the partition's own view, which sets
their budget.

**Setup on the scan enable.** The flow leaves scan_en free so that repair
buffers its fanout, but it timed it as a one-cycle input, and setup repair
strung about 2,900 buffers on its tree. The enable is held in functional
operation and switches only between shift and capture, so the flow gives
it four core cycles. Sign-off holds it constant in each mode.

**Cell choice.** The platform bars the kit's delay cells (HB1xp67 to
HB4xp67) with its other small cells. They are now free for hold repair,
where one gives the delay of several buffers.

Count after
-----------

Commit 732c36f, to the final stage, with each session's buffers classed in
the view that session repaired:

.. list-table:: Hold buffers after routing, commit 732c36f
   :header-rows: 1

   * - Path class
     - Alone, clock stage
     - Die, clock stage (SS, FF)
     - Alone, routing
     - Die, routing (SS, FF)
     - Total
   * - clk_core into a divided clock
     - 0
     - 819, 465
     - 0
     - 29, 171
     - 1,484
   * - divided clock into clk_core
     - 354
     - 0
     - 681
     - 0
     - 1,035
   * - input port on clk_bank
     - 278
     - 0
     - 299
     - 0
     - 577
   * - input port on clk_core
     - 133
     - 0
     - 145
     - 0
     - 278
   * - input port on clk_half
     - 18
     - 0
     - 17
     - 1
     - 36
   * - scan steps
     - 36
     - 6
     - 73
     - 0
     - 115
   * - within clk_core
     - 165
     - 44
     - 77
     - 12
     - 298
   * - total
     -
     -
     -
     -
     - 3,823

.. list-table:: Partition before and after
   :header-rows: 1

   * - Figure
     - R08 (commit 27454f6)
     - R11 (commit 732c36f)
   * - hold buffers
     - about 13,900
     - 3,823
   * - utilization after routing (own check)
     - 65.3%
     - 59.0%
   * - setup, alone at SS
     - -225.8 ps (scan_en free), -40.3 ps (scan_en at 0)
     - +47.5 ps
   * - hold, alone at SS and FF
     - +27.6, +6.2 ps
     - +28.7, +7.2 ps
   * - hold in the die at SS and FF, between registers
     - -1.3, -5.2 ps
     - +35.8, +7.7 ps
   * - router violations
     - 0
     - 0

The largest class left is the crossing between clk_core and the divided
clocks, which both views need and neither can give up.

Shorter divider loop
--------------------

The partition alone sees the divided clocks early by the loop less the
119 ps offset, so the loop sets the buffers from the divided clocks into
clk_core. Commit 6d4817d puts the divider path (the divider register, its
clock driver and clock buffer, the bypass mux and the output buffer) in
super-low Vt cells. Two other ideas were tried on the same build and left
out, because they saved nothing.

.. list-table:: Partition after routing, three attempts on utilization
   :header-rows: 1

   * - Build
     - Loop at SS
     - Hold buffers
     - Setup, hold alone (SS, FF)
     - Utilization (own check)
   * - commit 732c36f
     - 251 to 257 ps
     - 3,823
     - +47.5, +28.7, +7.2 ps
     - 59.0%
   * - divider path in SLVT (commit 6d4817d)
     - 157 to 165 ps
     - 3,256 (483 from divided clocks into clk_core, was 1,035)
     - +70.0, +9.0, -6.3 ps
     - 58.5%
   * - and placement without timing drive
     - as above
     - 3,485
     - +40.7, +23.1, +1.1 ps
     - 58.8%
   * - and BUFx4 at the root of every tree
     - as above
     - not counted
     - +39.1, +2.6, -4.0 ps
     - 58.6%

Placement without timing drive saved 0.5 points at placement and lost more
to setup repair after the tree. The 179 trees behind clock gates each got a
BUFx12f at their root, but with BUFx4 there the builder added levels and
the area stayed. The cells of the routed partition at 58.5% are 7,329 um2
of logic, about 245 um2 of repair buffers (574 on the scan enable's tree),
about 170 um2 of clock tree and about 200 um2 of hold cells, and two
thirds of those hold cells sit on the crossings between clk_core and the
divided clocks.

Note that the own check takes the memories' 2 um halos out of the core as
well. Over the core less the memories alone, which is how the floorplan
sized the partition for 54% and how the die outline was derived, the same
layout is at 57.0%.

Crossings: structure against buffering
--------------------------------------

In the die a divided-clock register is clocked about 120 ps after a clk_core
register, so a path from clk_core into a divided clock needs that much hold
delay, while the partition standing alone sees the divided clocks about
130 ps early and needs the same kind of delay the other way. A structure
that tolerates the offset is a negative-edge register on clk_core at every
crossing bit, which gives half a period of hold margin in both views and
keeps the cycle behaviour. The crossings carry about 400 bits from clk_core
into the divided clocks (the tx links' next beat, the rx links' ready and
admit, the ring stop's event copies) and about 370 bits the other way (the
rx links' beats, the tx links' bank-side state, the ring's outputs). A
scan flop for each bit is about 770 flops, 280 um2, against the 2,519 delay
cells of the two crossing classes, 180 um2, that hold both views at both
corners. Buffering is the cheaper choice, so the RTL is left as it is.

One repair for both views
-------------------------

The partition standing alone sees its divided clocks start at the
``clk_half_i`` and ``clk_bank_i`` ports, and in the die they start at the
divider, one loop through the ``_o`` pins and the top later. With the
divided leaves 119 ps behind the clk_core leaves in the die, as the
insertion targets set them, the partition alone sees them 119 ps minus the
loop apart. The loop at SS was 258 ps (clk_bank: 48 ps to the divider's
clock pin, 107 ps clock to output, 22 ps driver, 77 ps mux, 7 ps to the
pin) and is 275 ps with the output buffer that the pin needs. A constraint
cannot close the gap. The partition has no path from clk_core to its ``_i``
ports, and sign-off refuses a source latency on a clock that it measures
itself. A tree in which the partition roots its own divided clocks would
see the loop, but then its timing view has no divided clock at its ports,
and the top could not time the ring and bank links against the divider of
each partition. Each view therefore buffers its own direction: the die
the clk_core into divided-clock paths (1,484 cells), the partition alone
the other direction (1,035 cells).

Not checked in this run
-----------------------

Sign-off was not run on these layouts. Utilization after routing (58.5%)
still fails 54% within 3 points, and stays listed with the three attempts
above. The hold slack at FF of the partition alone (-6.3 ps in the flow's
timing) is left to the final repair.
