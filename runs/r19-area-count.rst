R19: cell area of the release 1.1 partition by class
=====================================================

The routed partition of release 1.1 fails the utilization target at 59.0%
against the specification's 54% within 3 points. This run counts its cell
area by class at placement and after routing, on the layouts of run R18, so
that you can see where the area comes from and which classes can give it
back.

The placement is the release 1.0 one that ``make base`` builds, because
release 1.1 was patched onto that layout. The routed layout is release
1.1's final stage. The hold buffers were classed again on the routed
layout, without rerunning the flow, and gave the same table as R18's
``hold_classes.csv`` (3,972 buffers). The counts were made with these
commands, where ``R`` is R18's build folder and ``B`` is ``$R/base/build/monsoon_port``:

.. code-block:: text

   make hold-cells AREA_FINAL_DIR=$R/monsoon_port/final AREA_SESSION_DIR=$B HOLD_CELLS_DIR=build/release11/hold
   make area-count AREA_PLACE_DIR=$B/place AREA_FINAL_DIR=$R/monsoon_port/final AREA_SESSION_DIR=$B \
       AREA_HOLD_CELLS=build/release11/hold/hold_cells.csv
   make area-count-bad AREA_PLACE_DIR=$B/place

On a layout built from scratch, ``make area-count`` alone reads
``build/monsoon_port``, and the final stage writes ``hold_cells.csv`` itself.

Count
-----

Areas are in um2. Cells of synthesis are counted at their floorplan size,
and what repair added or took by resizing them is in its own row. The
denominator is the one of the utilization check, the core less the two
memories with their 2 um halos (13,771.8 um2), so 1 point is 137.7 um2.

.. list-table:: Cell area of the partition, release 1.1
   :header-rows: 1

   * - Class
     - Cells, placed
     - Area, placed
     - Cells, routed
     - Area, routed
     - Change
   * - registers (u_route.u_table, u_gearbox, u_egress, u_route, u_ingress, u_ring, u_clocks)
     - 12,838
     - 4,679.9
     - 12,838
     - 4,679.9
     - 0.0
   * - inverters behind a register's QN
     - 8,059
     - 352.9
     - 7,997
     - 350.1
     - -2.8
   * - hold multiplexers on a register's own output
     - 4,751
     - 542.1
     - 4,677
     - 534.1
     - -8.0
   * - other logic, by the unit of the register it feeds
     - 14,623
     - 1,681.9
     - 14,458
     - 1,665.2
     - -16.7
   * - clock gates, lockup latches, divider path
     - 199
     - 52.0
     - 206
     - 53.1
     - 1.1
   * - clock tree buffers
     - 0
     - 0.0
     - 809
     - 188.3
     - 188.3
   * - hold buffers
     - 0
     - 0.0
     - 3,972
     - 257.6
     - 257.6
   * - scan enable tree
     - 540
     - 66.2
     - 609
     - 66.0
     - -0.2
   * - port buffers
     - 0
     - 0.0
     - 389
     - 30.5
     - 30.5
   * - other buffers and tie cells of electrical repair
     - 2,370
     - 165.7
     - 2,306
     - 159.4
     - -6.3
   * - setup repair, cells added after placement
     - 0
     - 0.0
     - 374
     - 30.9
     - 30.9
   * - setup repair, resizing against the floorplan
     - 698
     - 12.6
     - 747
     - 13.6
     - 1.0
   * - release 1.1 patch
     - 0
     - 0.0
     - 284
     - 21.5
     - 21.5
   * - taps
     - 2,414
     - 70.4
     - 2,414
     - 70.4
     - 0.0
   * - total, cells and taps
     - 45,794
     - 7,623.6
     - 51,333
     - 8,120.5
     - 496.9
   * - utilization by the check
     - 
     - 55.4%
     - 
     - 59.0%
     - 3.6 points

The two registers of the clock dividers are counted with the divider path,
which makes 12,840 registers in all. The full tables, with every unit and
hold class on a row of its own, are in ``area_count.txt`` of each stage
folder. The routed hold buffers split by path class as follows.

.. list-table:: Hold buffers after routing
   :header-rows: 1

   * - Path class
     - Cells
     - Area
   * - clk_core into a divided clock
     - 1,441
     - 106.7
   * - input port on clk_bank
     - 993
     - 58.9
   * - divided clock into clk_core
     - 641
     - 37.7
   * - within clk_core
     - 327
     - 20.9
   * - input port on clk_core
     - 307
     - 17.9
   * - scan step within clk_core
     - 224
     - 13.1
   * - input port on clk_half
     - 39
     - 2.3

By session, the partition's own view added 2,503 of them (149.0 um2) and
the die views 1,469 (108.6 um2), of which the clock stage's SS and FF
sessions added 1,136.

Where the 5 points go
---------------------

The placement stage reports 53.9% ("cells 7623.6 um2, macros 561.8 um2,
core 14701.3 um2, 53.9% of the free core"), because it takes the bare
memories off the core. The check takes the memories with their halos off,
which is 367.7 um2 more, so the same placed cells read 55.4% by the check.
That is 1.5 of the 5 points, and no cell is involved.

The other 3.6 points (496.9 um2) were added after placement. Hold buffers
are 1.9 points and the clock trees 1.4 points. Port buffers, setup repair
after placement and the patch add 0.6 points together. Buffer removal and
the patch's removed gates took back about 34 um2.

Where 250 um2 could come from
-----------------------------

To meet 57.0% by the check, 271 um2 must go. None of the following was
tried in this run, so the savings are estimates from the table.

- Hold multiplexers (534 um2, 2,837 registers in u_gearbox alone). Gating
  the clocks of these registers in synthesis instead of holding them
  through a multiplexer would take most of the multiplexer area out, at
  the cost of some clock gates and their tree.
- Inverters behind QN (350 um2). They exist because synthesis keeps the
  register polarity. Letting synthesis store the complement removes many
  of them, but the equivalence check then has to prove inverted
  registers.
- Hold buffers on paths from clk_core into the divided clocks (107 um2)
  and on the bank inputs (59 um2). They follow from the divider loop's
  latency and from the bank input margin, so a shorter loop or a smaller
  margin reduces them.
- Clock tree buffers (188 um2), with a tree of smaller buffers.

Misses and unchecked items
--------------------------

- At placement, 3,819 registers have a multiplexer right at D that reads
  their own QN or its inverter (2,598 in u_gearbox) when no buffer between
  the multiplexer and D is allowed. That is more than the roughly 3,370
  registers (2,173 in u_gearbox) that an earlier reading of the netlists
  found, and the difference was not resolved. The count allows up to eight
  inverters or buffers between the multiplexer and D and counts those of
  synthesis with the multiplexer, which gives 4,228 registers after
  routing.
- Buffers that the routing stage's repair_design added cannot be told
  from those of repair_timing, because both are named ``rebuffer`` and the
  routing stage writes no DEF between them. All 209 buffers and 165
  remapped gates that are new after placement are counted as setup repair.
- Resizing is measured against the floorplan netlist. It includes the
  few resizes of repair_design at placement.
- The count of a layout laid out from scratch, with ``hold_cells.csv``
  written by the final stage, was not run.
