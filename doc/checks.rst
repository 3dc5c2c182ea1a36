Project checks
==============

Sign-off times each level on its own, with the partition as a timing view,
and does not judge the targets below. The project measures them with its own
scripts in ``tests/``. Each script takes its inputs from environment
variables, so you can run it on any stage. A script that cannot read an
input, finds no data or meets an unparsed report fails. A run without
extracted parasitics is a development run, says so on every result line and
exits 2, never 0.

Run the Tcl scripts from the repository root with the layout tool's command
(``PNR_CMD`` in ``tools/tools.mk``) or with ``openroad``, and set
``FLOW_DIR`` to ``flow``.

Flat timing
-----------

``tests/flat_timing.tcl`` reads the top's netlist and the partition's netlist,
links the partition under each of the eight instances with the hierarchy
kept, and reads the top's SPEF and the partition's SPEF once for each
instance (``read_spef -path u_port<p>``). It then reads the top's
constraints for mode ``func`` at one corner a session: ``slow`` reads the SS
Liberty with the max-RC SPEF, ``fast`` the FF Liberty with the min-RC SPEF.

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``FLAT_CORNER``
     - ``slow`` or ``fast``
   * - ``FLAT_TOP_NETLIST``, ``FLAT_PORT_NETLIST``
     - final netlists of the two levels
   * - ``FLAT_TOP_SPEF``, ``FLAT_PORT_SPEF``
     - parasitics of the two levels at that corner
   * - ``FLAT_DEVELOPMENT``
     - 1 allows a run without SPEF, with ideal clocks

The top's constraints create ``clk_half_p<p>`` and ``clk_bank_p<p>`` on the
partition pins ``u_port<p>/clk_half_o`` and ``clk_bank_o``. Flat, those are
hierarchical pins, and a clock there would start without the divider in its
latency. The script therefore answers these two names with a leaf pin while
it reads the constraints:

.. list-table::
   :header-rows: 1

   * - Top clock
     - Defined at the top on
     - Defined flat on
   * - ``clk_core``
     - port ``clk_core``
     - the same port
   * - ``clk_half``
     - ``u_clocks.u_half_buffer.u_buffer/Y``
     - the same pin
   * - ``clk_half_p<p>``
     - ``u_port<p>/clk_half_o``
     - ``u_port<p>/u_clocks.u_half_buffer.u_buffer/Y``, or
       ``u_port<p>/u_clocks.u_half_mux.u_mux/Y`` where the buffer is gone
   * - ``clk_bank_p<p>``
     - ``u_port<p>/clk_bank_o``
     - the same with ``bank``

A flat clock so starts at its divider and reaches its leaves through the
bypass mux, the ``_o`` pin, the short net at the top, the ``_i`` pin and the
partition's divided tree, all with their parasitics.

The script reports the worst setup and hold slack between every pair of the
18 functional clocks (``clk_core``, ``clk_half`` and the 16 partition
clocks) that has a path, then the worst slack of every path group, which
also covers the reset pins' maximum delay. It reads the rising-edge arrival
of each of the seventeen divided clocks at its bypass mux output, the last
cell of every divider, and takes the divider skew as the larger spread of
the late and of the early arrivals. It prints the worst setup path of the
bank link of port 0 and the setup and hold paths of the ring hop from port 3
to port 7, so that you can compare them with the top's sign-off paths.

It passes when no slack is negative, every driver has parasitics and the
divider skew is at most 100 ps.

Clock figures
-------------

``tests/clock_figures.tcl`` measures insertion delay and skew at one corner.
With ``CLOCK_LEVEL=port`` it reads the partition's DEF and SPEF
(``CLOCK_PORT_DEF``, ``CLOCK_PORT_SPEF``) with the partition's own
constraints. With ``CLOCK_LEVEL=flat`` it loads the hierarchy as the flat
timing does (``CLOCK_TOP_NETLIST``, ``CLOCK_PORT_NETLIST``,
``CLOCK_TOP_SPEF``, ``CLOCK_PORT_SPEF``). ``CLOCK_CORNER`` is ``slow`` or
``fast``, and ``CLOCK_DEVELOPMENT=1`` lets a partition run estimate its
parasitics from placement.

A leaf is the clock pin of a rising-edge register. The divider registers are
left out, because they sit near the root of the ``clk_core`` tree on purpose,
and memory clock pins are not counted. A leaf's latency is the mean of its
early and late arrival, which takes the 5% derates out. Latencies count from
the clock pin of the level, so a partition alone starts at its own
``clk_core`` and ``_i`` pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass rule
   * - skew within a partition, for each clock
     - at most 80 ps
   * - skew across the hierarchy, for each of ``clk_core``, the half-rate
       and the quarter-rate clocks over all instances (flat only)
     - at most 100 ps
   * - mean insertion delay of ``clk_core`` leaves (flat only)
     - at most 595 ps, printed with its difference
   * - mean insertion delay of divided-clock leaves (flat only)
     - at most 714 ps, printed with its difference

Targets
-------

``tests/check_targets.tcl`` reads one level's DEF (``TARGETS_DEF``, with
``TARGETS_LEVEL`` set to ``port`` or ``top`` and the macro and partition LEFs
in ``TARGETS_LEFS``).

.. list-table::
   :header-rows: 1

   * - Target
     - How it is measured
     - Pass rule
   * - partition utilization
     - area of the logic cells and taps over the core area less every macro
       with its 2 um halo, clipped to the core
     - within 3 points of 54%
   * - SLVT share, each level
     - ``_SL`` cells over all logic cells, taps, fillers and decaps left out
     - at most 32%
   * - routing layers
     - highest layer of pins, supply wires and signal wires
     - M6 in the partition, M7 at the top, and some routed nets present
   * - top channels
     - gaps between the placed partitions' boxes in each pair and across the
       middle channel, and from ports 5 and 6 to the notch walls
     - more than 0 and at most 12 um

Note that this utilization takes the halos out as well, so it reads higher
than the floorplan's figure, which takes out the macros alone.

Scan shift
----------

``tests/scan_shift.sh port`` simulates the partition's netlist
(``SCAN_PORT_NETLIST``) and ``tests/scan_shift.sh noc`` the whole top with
the partition's netlist under every instance (``SCAN_TOP_NETLIST`` as well),
in mode ``shift``: ``scan_mode`` and ``scan_en`` at 1 and every register on
``clk_scan``. The testbench ``tests/scan_shift_tb.sv`` runs in Verilator with
the kit's cell models. The expected chain lengths come from the placement
reports ``scan_chains.txt`` (``SCAN_PORT_CHAINS``, ``SCAN_TOP_CHAINS``), and
the script first checks that they add up to the scan flops in the netlist:
four chains in a partition, two of the top's own and 34 at the top level.

The testbench flushes every chain with zeros, shifts a random 64-bit pattern
into each, and checks that each output carries the pattern exactly the
chain's length of cycles later, inverted once for each flop, because the
scan flop has only an inverting output. A chain that is cut, short or long
fails, and the bench names the length at which the pattern did appear.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - flat timing
     - placed netlists with parasitics estimated from placement given as
       routed, so clocks are propagated through no tree
     - 1,624 drivers without parasitics and negative slack on every clock
       pair (``clk_half`` to itself -30,266 ps setup), each listed as FAIL
   * - clock figures
     - the placed partition, whose clock nets have no tree, with its
       estimated SPEF
     - FAIL, skew within the partition of 10,420 ps on ``clk_core``,
       311 ps on ``clk_half`` and 444 ps on ``clk_bank``
   * - targets
     - the placed top with ``u_port1`` moved 2 um east in a copy of its DEF
     - FAIL, pair channel of ports 0 and 1 at 13.664 um
   * - scan shift
     - ``SCAN_CUT=1``, which ties the scan input of one flop halfway down the
       partition netlist to 0 in a copy
     - not yet seen: the first build of the partition's simulation had not
       finished, so the scan shift check has neither passed nor failed yet

Results on the routed layouts
-----------------------------

These runs are on the routed layouts of run R08 (partition netlist from its
rebuild after the divider driver was renamed), with the parasitics that the
final stage extracted. The kit has one set of extraction rules, so both
corners read the same parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, SS
     - FAIL: worst setup +13.9 ps (crossbar allocator), worst hold -288.2 ps
       at the scan input of the top's divider reset register, clk_bank of
       each partition to itself -21.6 to -25.1 ps at the bank inputs, and
       634 drivers of the top without parasitics; divider skew 45.2 ps
   * - flat timing, FF
     - FAIL: worst setup +303.2 ps, worst hold -182.6 ps at the same scan
       input, clk_bank to itself -19.2 to -22.2 ps, the same 634 drivers;
       divider skew 28.9 ps
   * - targets, partition
     - FAIL on utilization 65.3% (54% within 3 points); SLVT 4.5%, routing
       within M6
   * - targets, top
     - pass: channels 11.664 um (pairs) and 11.832 um (rows), 3.888 and
       4.104 um to the notch walls, SLVT 3.9%, routing within M7
   * - scan shift, partition
     - FAIL: a 64-bit pattern comes out after about 1,600 shifts in chains
       0, 1 and 3 against 3,210 flops, and chain 2 never carries it. The
       zero-delay cell models let a flop take its neighbour's new value
       where the clock tree puts buffers between them; that cause is
       suspected, not confirmed, and sign-off finds no shift-mode hold miss
   * - clock figures, flat, SS
     - FAIL: clk_core leaves 470.9 to 629.5 ps (mean 504.2 against 595),
       137 ps of skew within each partition and 158.6 ps across the
       hierarchy; 2,973 leaves had no readable arrival and no clk_bank
       leaves were found, so the script's own coverage is incomplete

The flat runs time 61 clock pairs, every pair among ``clk_core``, the top's
``clk_half`` and each partition's ``clk_half`` and ``clk_bank`` that has a
path. Every cross-ratio pair meets setup and hold at both corners; the
failures are within ``clk_core`` (a scan input) and within each partition's
``clk_bank`` (the bank inputs).
