R02: first placement of both levels
===================================

Both levels were placed at the slow corner with ideal clocks on the RTL of
commit bdf13ec, the top with the partition's abstract and timing model from
the partition's placement.

The first top placement overflowed by 39,144 tracks, with 2.0% of the die
over capacity. The layout picture and the congestion map showed every bank
link wire running sideways along the 1 um strip between a partition's outer
edge and the die edge, with a repair buffer on each in the channels. The die
pins had been spread evenly along each partition's span, away from the
partition pins they serve. Each die pin is now placed straight across from
its partition pin, and those wires are kept free of buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route overflow
     - Die area over capacity
   * - bank pins spread along the edge, wires buffered
     - 39,144
     - 2.0%
   * - bank pins across from the partition pins, unbuffered
     - 6 to 10
     - 0.0%

.. list-table:: Placement results
   :header-rows: 1

   * - Level
     - Utilization
     - WNS
     - TNS
     - Overflow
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

At the top every failing path was a scan path in functional mode. The
crossbar paths met with 172 ps to spare into the top register, 462 ps out of
it, and 107 ps on the grants.
