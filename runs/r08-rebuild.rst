R08: consistent rebuild of both levels to GDS
=============================================

Both levels were rebuilt from the committed sources of commit 27454f6 (RTL of
commit 443024f, constraints of commit 0fc6493) through synthesis, floorplan,
placement, clock tree, routing, final stage, partition views and the merged
GDS. Timing is the flow's own, with parasitics extracted from the routed
layout, SS for setup and SS and FF for hold.

What the run before had shown, and the fixes in this one:

* 584 crossbar pins of the mirrored south-row partitions had no router
  access point, because the top snapped them by an offset that suited an
  earlier partition height. Both snapping offsets now follow from the
  partition's size and the top's M4 and M5 tracks; 0 of 6,264 partition
  pins are off track in the four orientations.
* 62 overflowed edges at the upper east notch wall: 128 pins left through a
  2 um strip. Scan pins now go to the wall on their partition's side and the
  wall gap is 3.24 um, which made the partition 101.520 x 150.120 um; the
  top's overflow at placement fell from 70 edges to 3.
* A soft blockage 4 um deep in front of the completion-log memory's pin edge
  (35 cells there instead of 359), and a 0.2 um halo between the top's M6
  straps and the partitions.
* With the new netlist the clock stage had turned the clk_bank divider's
  buffer into an inverter, which put clk_bank 660 ps behind clk_core. Each
  divider now drives its mux through one cell of the original polarity.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Area
   * - port, place
     - +43.5
     - 0
     - ideal clocks
     - 0
     -
     - 53.8%
   * - port, final (scan_en free)
     - -225.8
     - -161,550
     - +27.6 / +6.2
     -
     - 0
     - 8,995 um2, 63.6%
   * - port, final, scan_en at 0
     - -40.3
     - -54.5
     -
     -
     -
     -
   * - port, final, in the die
     - -53.0
     - -14,504
     - -1.3 / -5.2
     -
     -
     -
   * - top, place
     - +48.8
     - 0
     - ideal clocks
     - 3 edges
     -
     -
   * - top, final
     - +10.7
     - 0
     - -288.2 / -182.6
     - 1 edge before detailed routing
     - 0
     - 3,036 um2 of logic

With scan_en at 0, as sign-off's functional mode holds it, seven partition
paths miss: one scan input on a gearbox clk_bank register (-40.3 ps) and six
ring-stop registers on clk_half (up to -5.3 ps). The top's hold misses are at
the partitions' ``bank_rx_data`` pins and one scan input, where the top's
bank input delays count from ``clk_bank_p<p>``, a clock with no register at
the top; the partition's view counts its own divided tree (152 to 168 ps at
SS) into the hold time of every bank input. The wires are kept unbuffered,
so the flow cannot pad them.

The divided clocks trail ``clk_core`` by 132 ps (clk_half) and 147 ps
(clk_bank) in the partition, against about 119 ps from the insertion-delay
targets. The partition placed at 53.8% and finished at 63.6% to 65.3%,
mostly from about 13,900 hold buffers on paths between ``clk_core`` and the
divided clocks.

The own checks on this layout: SLVT 4.5% (partition) and 3.9% (top), every
channel at most 12 um (11.664 um between the partitions of a pair, 11.832 um
between the rows, 3.888 and 4.104 um to the notch walls), routing within M6
and M7, partition utilization 65.3% (fails 54% within 3 points). The flat
timing run on it stopped short: the flat clk_bank clocks were placed on a
divider buffer that the clock stage had left off the clock path, and 634
drivers of the top had no parasitics.
