R06: first routed layouts
=========================

The partition was taken through clock tree, routing and final stages on the
RTL of commit dd09ed6, and the top through final and a merged GDS (run T4)
with that partition's views. Timing is the flow's own, with parasitics
extracted from the routed layout, SS for setup and SS and FF for hold.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS
     - TNS
     - Hold SS / FF
     - Overflow before detailed route
     - Router violations
   * - ``monsoon_port``
     - -73.8 ps
     - -12 ns
     - 18.8 / 5.2 ps
     - 1 track
     - 0
   * - ``monsoon_noc`` (T4)
     - -142.1 ps
     - -0.8 ns
     - -275.0 / -163.8 ps
     - 7 edges
     - 199

Every failing setup path at both levels started at ``scan_en``, whose 500 ps
functional-mode input delay (200 ps at the top) reaches every scan flop's
enable. Without it, 36 paths of the partition missed by up to 54 ps from
``port_id`` into the ring stop. The top's hold misses were at the partitions'
``bank_rx_*`` pins, whose input delays referred to ``clk_bank_p<p>`` while the
top has no register on that clock. 197 of the top's router violations were
notch-wall pins too close to the wall, and 2 were M6 spacing between the
top's straps and partitions 0 and 1.

The partition needed about 13,900 hold buffers, a quarter of its cells, on
paths between ``clk_core`` and the divided clocks, which need about 120 ps in
one view or the other. Utilization rose from 54% at placement to 62 to 67%.

Fixes that followed: ``scan_en`` held at 0 by case analysis in mode
``func``, the ``port_id`` budget set to what a tie gives, the bank budgets at
the top, notch pins one wire wide on tracks inside the wall, memory abstracts
with their supply bars clear of the signal pins (the kit's bars end 24 nm
from the pins and gave 623 router violations).
