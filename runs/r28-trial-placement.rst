R28: trial placement of both levels on the placed partition
===========================================================

Both levels were synthesized and placed on the RTL of release 1.3, with
the top floorplanned and placed on the placed partition's abstract and slow
view (``NOC_BLOCK_STAGE=place``), so no routed partition was needed. The
partition was placed on the released outline and pins, taken from a copy of
the release 1.0 partition DEF given as ``PORT_RELEASED_DEF`` on the command
line instead of ``make base``. The commands were:

.. code-block:: text

   make synth-port synth-noc
   make place-port PORT_RELEASED_DEF=<release 1.0 partition DEF>
   make place-noc NOC_BLOCK_STAGE=place PORT_RELEASED_DEF=<same>
   make placed-slack-port placed-slack-noc NOC_BLOCK_STAGE=place PORT_RELEASED_DEF=<same>
   make check-floorplan NOC_BLOCK_STAGE=place PORT_RELEASED_DEF=<same>

Timing is at SS in mode func, with the flow's constraints (``scan_en``
free under its four-cycle multicycle), the 5% derates, each clock's
uncertainty and ideal clocks at 595 ps (``clk_core``) and 714 ps (divided
clocks), on wires from a global route. Every flop is a scan flop on a
stitched chain, and the clock gates of the RTL are kept. The layout tool ran
on 4 threads. A second run of the four stages wrote the same four DEFs.

Synthesis and run times
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Flops
     - Clock gates
     - Cell area
     - Synthesis
     - Floorplan
     - Placement
   * - ``monsoon_port``
     - 35,960
     - 12,840
     - 240
     - 6,025.9 um2
     - 40 s
     - 3 s
     - 32 s
   * - ``monsoon_noc``
     - 14,033
     - 2,998
     - 64
     - 1,978.3 um2
     - 20 s
     - 6 s
     - 31 s

Cell counts and areas are the synthesis report's, less the macros and the
eight partitions.

Placed timing
-------------

``make placed-slack-port`` printed, in part:

.. code-block:: text

   group           period     worst     bar  failing  tns listed  worst path
   clk_bank          4000     440.6  -200.0        0         0.0  scan_lockup_0_0 (negative level-sensitive latch clocked by clk_core) -> u_gearbox.g_link[4].u_rx.admit_bank$_SDFF_PP0_
   clk_core          1000    -102.5   -50.0        2      -104.2  u_route.offer_dest[1]$_DFF_P_ -> u_route.offer_dest[1]$_DFF_P_
   clk_half          2000     186.1  -100.0        0         0.0  ring_in[14] (input port clocked by clk_half) -> u_ring.token_received[0][3]$_DFF_P_
   placed_slack: FAIL, worse than 5% of the period: clk_core -102.5 ps

.. list-table::
   :header-rows: 1

   * - Level
     - Clock group
     - Worst setup
     - Total negative
     - Worst path
   * - ``monsoon_port``
     - ``clk_core``
     - -102.5 ps
     - -104.2 ps
     - ``u_route.offer_dest[1]`` to itself
   * - ``monsoon_port``
     - ``clk_half``
     - 186.1 ps
     - 0
     - ``ring_in[14]`` to ``u_ring.token_received[0][3]``
   * - ``monsoon_port``
     - ``clk_bank``
     - 440.6 ps
     - 0
     - lockup latch ``scan_lockup_0_0`` to ``u_gearbox.g_link[4].u_rx.admit_bank``
   * - ``monsoon_noc``
     - ``clk_core``
     - 2.5 ps
     - 0
     - ``u_port4`` to ``u_alloc.g_source[4].g_dest[6].u_queue.lengths[4]``
   * - ``monsoon_noc``
     - ``clk_half``
     - 258.0 ps
     - 0
     - ``axi_arvalid`` to ``u_axi.state[2]``
   * - ``monsoon_noc``
     - ``clk_half_p0`` to ``_p7``
     - 827.4 to 1,259.9 ps
     - 0
     - ring paths into each partition
   * - ``monsoon_noc``
     - ``clk_bank_p0`` to ``_p7``
     - 1,902.7 ps
     - 0
     - ``bank<p>_tx_ready[7]`` into each partition

The partition misses the bar of 5% of the period on ``clk_core`` by
52.5 ps, on two endpoints (``offer_dest[1]`` at -102.5 ps and
``offer_dest[0]`` at -1.8 ps). The worst path runs from the route unit's
``offer_dest[1]`` back to its own input through 21 cells, and its last gate
(an OAI21x1) drives a repair buffer with a slew of 118 ps. Placement repairs only slew, load and fanout, and setup is
first repaired after the clock tree. The same netlist placed on the outline
sized from its own area (Floorplan, Sizing the partition again) met
``clk_core`` with 65.1 ps, on another path of the route unit, so this miss
depends on the placement. Every other clock of both levels meets.

Area and congestion
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization
     - Global route overflow
     - Floorplan check
   * - ``monsoon_port``
     - 51.2% of the free core (stage report and floorplan check), 52.6%
       by the area count
     - 0
     - 27 passed, 0 failed
   * - ``monsoon_noc``
     - 4.2% of the free core
     - 4 tracks on 4 gcell edges
     - 53 passed, 0 failed

The top's die came out at 628.560 x 314.280 um, as in release 1.3, with
3.768 um to the notch walls. Both placement stages passed their own flow
checks (constraints, endpoints, macros, supplies). The top's overflow sits
in the centre column near the completion log's pin edge, at about x = 298
to 352 um and y = 158 to 164 um, one track over on each edge.

Against the release flow
------------------------

The placed abstract is byte for byte the routed one, so the difference lies
in the timing views. The placed view carries the partition's ideal latency
in every arc, 289 to 348 ps more on the ``clk_core`` outputs than the
routed view, and its setup arcs on the crossbar inputs are about 480 ps
more lenient.

.. list-table::
   :header-rows: 1

   * - Top placement
     - Worst ``clk_core``
     - Worst ``clk_half``
     - Overflow
   * - on the routed views, in the build of R26
     - 74.9 ps
     - 226.0 ps
     - 2 tracks
   * - on the placed partition (this run)
     - 2.5 ps
     - 258.0 ps
     - 4 tracks

Not checked
-----------

Hold, mode shift and the TT and FF corners were not timed, since clocks are
still ideal at placement. Neither level was routed, no sign-off check ran,
and the placed netlists were not proved equal to the RTL.
