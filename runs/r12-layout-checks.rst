R12: scan shift and clock figures on the routed layouts
=======================================================

Both levels were rebuilt from commit ad9a040 with ``make final-port``, then
``make final-noc views-port``. The top's route stage stopped once with
2 congested gcell edges after the repaired global route, and went on with
``ALLOWED_OVERFLOW=2``. Detailed routing then ended with 0 violations at
both levels. The partition's flow figures equal those of R08 (setup
-40.3 ps with ``scan_en`` at 0, hold +27.6 ps SS and +6.2 ps FF), and the
top's final stage gives setup +11.7 ps, hold -152.0 ps SS and -97.3 ps FF.
The scan shift and clock figure scripts were rewritten on these layouts.
The main line's newer layouts of both levels were checked as well.

Scan shift
----------

The old check simulated the partition netlist in Verilator with the kit's
zero-delay cell models, and took the chain lengths from the placement's
chain list. On this layout it gave the same result as on R08's.

.. code-block:: text

   scan_shift: chain 0 FAIL, shifts through 1582 flops, expected 3210
   scan_shift: chain 1 FAIL, shifts through 1598 flops, expected 3210
   scan_shift: chain 2 FAIL, output differs from cycle 1607 on and never carries the pattern (out 1)
   scan_shift: chain 3 FAIL, shifts through 1622 flops, expected 3210

The cause is a zero-delay race in the test, not a hold miss in the
partition. The same netlist and bench in the project's simulator shift all
four chains through 3,210 flops at zero delay, and so they do with the
routed delays at both corners. With the delays annotated at the fast
corner and the simulator's timing-check report turned on, the partition
alone has 0 timing check violations. A probe of the 3,210 flops of chain 0
in Verilator showed 1,628 of the 3,209 links passing a value through two
flops on one clock edge, which leaves the 1,582 flops that the check saw.
1,214 of those links join flops on different clock nets and 414 join flops
on the same net, in about the proportion of all links (2,404 and 805). The
race is therefore in the order in which the simulator runs the zero-delay
models, and no clock structure of the layout singles those links out.

The check now traces every chain from the netlist, writes an SDF of the
routed level at one corner, and runs the project's simulator with it. The
partition passes at both corners. The top does not, and its misses are
real shift-mode hold misses of the layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - partition, chains traced
     - lengths from the placement list
     - 4 chains of 3,210 flops, no lockup latch, every scan flop on a chain
   * - partition, FF
     - about 1,600 of 3,210 flops, chain 2 never
     - pass, 4 chains
   * - partition, SS
     - not run
     - pass, 4 chains
   * - top, chains traced
     - not run
     - 32 partition chains of 3,210 flops and chains 32 and 33 of 1,499,
       105,718 scan flops in all
   * - top, SS
     - not run
     - FAIL, chain 32 shifts through 1,498 flops
   * - top, FF
     - not run
     - FAIL, every partition chain turns to X near its start,
       chain 32 shifts through 1,498 flops
   * - ``SCAN_CUT=1``, partition, FF
     - not seen
     - FAIL, chain 0 never carries the pattern

Shift-mode timing of the flat top confirms both kinds of miss. It was run
by hand on the same netlists and SPEFs, with clk_scan on its port,
``scan_mode`` and ``scan_en`` at 1, propagated clocks, and no derate or
uncertainty.

.. list-table::
   :header-rows: 1

   * - Corner
     - Endpoints below zero hold slack
     - Of them at SI
     - Worst
   * - FF
     - 6,238
     - 3,259, in every partition chain
     - -58.1 ps
   * - SS
     - 672
     - 406, in partition chains 0, 1 and 3
     - -97.1 ps

.. code-block:: text

   u_clocks.top_div_rst_n$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  254.8  196.7  -58.1 (VIOLATED)
   u_port2/u_ring.overflow_sent[7][1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  405.0  383.4  -21.6 (VIOLATED)

The worst is the top's chain 32 at both corners, where
``u_clocks.half_divider``, which is clocked ahead of the tree on purpose,
launches into ``u_clocks.top_div_rst_n`` on a leaf 93 ps later (FF). In the
partitions the worst are ``u_ring`` registers. Their clock is the
partition's clk_half, which in shift leaves through the bypass mux and
comes back over the top's net, where the top's tree has put a buffer
(``clkbuf_0__03844_``), and through the partition's own delay buffer. It
reaches the ring registers about 146 ps after the ``clk_core`` leaf that
launches into them. The partition alone closes that loop with no wire,
which is why it passes. The RTL, the constraints and the flow were not
changed here, so these misses stay open for the layout.

The simulation takes one delay for each arc, the SDF's maximum, for data
and clock alike. It therefore misses a hold failure that exists only
between early data and a late clock. At SS it fails chain 32 alone, while
the timing above has partition SI pins down to -16.4 ps.

At the fast corner the cell models also flag hold misses at the D pins of
scan flops, on functional paths that shift does not use. The simulation
turns a flop with a violation to X, so those checks were released from the
scan flop models for this check. Without that, chain 3 of every partition
stayed X from the flush on.

Clock figures
-------------

The old script missed two things. It created each partition's clk_bank on
the divider's clock buffer, which the tree stage had left off the clock
path (the divider now drives its mux through ``bank_divider$_DFF_P__clock_driver``),
so clk_bank reached no leaf and its 560 registers in each partition were
counted under clk_core. That is where the 137 ps of clk_core skew within
each partition came from. It also asked the timer for the registers of
each clock, and the answer for clk_core included the 2,973 registers of
the half-rate clocks generated from it. Their arrival reports name only
clk_half, so the script counted them as unread.

The script now reads every leaf from ``all_registers -clock_pins`` (flops
and the 19 memory clock pins, no latches in this layout) and files it under
the clock that its arrival report names. The partition clocks are created
on the bypass mux first, as in the flat timing. Only the divider registers
are left out, 17 of them.

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Before
     - After
     - Limit
   * - leaves read, flat
     - 102,731 clk_core, 2,973 unread, no clk_bank
     - 105,720 (98,267 clk_core, 2,973 half, 4,480 bank), 0 unread
     -
   * - clk_core skew within a partition
     - 137.0 to 138.6 ps
     - 34.2 ps
     - 80 ps
   * - clk_core skew across the hierarchy
     - 152.5 ps
     - 48.2 ps
     - 100 ps
   * - half-rate and quarter-rate skew across the hierarchy
     - 47.1 ps, quarter rate not found
     - 47.1 and 20.6 ps
     - 100 ps
   * - mean insertion delay, clk_core
     - 502.0 ps
     - 496.9 ps (473.1 to 521.2)
     - 595 ps
   * - mean insertion delay, divided
     - 620.3 ps, quarter rate not found
     - 620.3 ps half rate, 614.0 ps quarter rate
     - 714 ps
   * - skew between the 17 divider outputs
     - not measured
     - 102.4 ps, FAIL
     - 100 ps

At the fast corner every figure passes (divider outputs 54.0 ps apart,
clk_core skew 15.4 ps within a partition and 26.6 ps across the hierarchy).
The partition alone passes at both corners (clk_core skew 34.2 ps SS and
15.4 ps FF). The divider miss at SS is the top's own clk_half divider,
whose output is at 503.5 ps against 401.1 to 419.3 ps for the partitions'
sixteen.

A copy of the partition netlist with one flop's clock pin left open made
the flat run fail with 8 leaves without a clock arrival, one in each
instance.

Main line's layouts
-------------------

Both scripts were also run, reading only, on the layouts that the main
line's build folder held at 12:25, from its checkout at commit 4b405ad.
Its placement puts three lockup latches into chain 0 of the partition and
two into the top's chain 32.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - chain trace
     - 34 chains, 105,718 scan flops, 26 lockup latches
   * - scan shift, partition, FF and SS
     - pass
   * - scan shift, top, FF and SS
     - FAIL, chain 33 shifts through 1,498 of its 1,499 flops, and every
       other chain passes
   * - clock figures, partition, SS and FF
     - pass, 12,843 leaves (3 latches), clk_core skew 32.0 and 18.0 ps
   * - clock figures, flat, SS
     - FAIL, divider outputs 215.4 ps apart (partitions at 295.7 to
       310.8 ps, the top's at 511.1 ps), clk_core skew 32.0 ps within a
       partition and 53.8 ps across the hierarchy, 105,746 leaves
   * - clock figures, flat, FF
     - FAIL, divider outputs 103.6 ps apart, every other figure passes

Shift-mode timing of that top, run as above, has one SI pin below zero,
``u_xbar.g_dest[1].late_src[2]$_DFF_P_/SI`` at -60.8 ps FF and -105.7 ps SS.
It follows ``u_clocks.half_divider`` in chain 33. The top's divider
register launches into its chain neighbour too early in both layouts,
because it is clocked ahead of the tree, so whichever flop the stitching
puts after it misses hold in shift.

Not checked
-----------

* The scan shift bench does not judge the timing-check report of the
  simulator, so its only evidence of a hold miss inside the hold window is
  an X that reaches a scan output.
* Both levels were measured at SS and FF alone, with the one set of
  extraction rules that the kit has. 634 drivers of the top and 79 of the
  partition have no parasitics, so their delays in the SDF come from pin
  loads alone.
* The insertion delay rule is the mean at most the target. The means are
  about 95 ps under it at SS, and the divided leaves trail the clk_core
  leaves by 117 ps (quarter rate) and 123 ps (half rate) against the
  119 ps of the targets.
