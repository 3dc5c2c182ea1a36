R14: closure of both levels and the flat timing
===============================================

After R11 the partition met hold in both of its views in the flow's timing,
but the top, the flat timing and sign-off still failed. This run took both
levels through three rebuilds, each from the committed sources, with the
flat timing, the project's clock, scan and target checks and the sign-off
runs on the last one (commit 9c36c5c for the layouts, with the top's port
and shift changes of the next section rebuilt after it). The flat timing
and clock figures below were measured on the 9c36c5c layouts, before those
port and shift changes, and were not measured again on the rebuild. R15
gives them for the release layouts.

Divider skew
------------

The flat timing measured 232.5 ps between the seventeen divider outputs at
SS. The partitions clock their dividers through one buffer at their
``clk_core`` pin, about 250 ps after the top's pin, while the top's own
divider sat on an ordinary leaf of the top's tree at 306 ps and drove its
clock through regular-Vt cells, so it left 200 ps after the others.

.. code-block:: text

   divider outputs, rising edge arrival in ps
     clk_half          472.4     549.9  u_clocks.u_half_mux.u_mux/Y
     clk_half_p0       280.1     324.1  u_port0/u_clocks.u_half_mux.u_mux/Y
   divider skew 232.5 ps, limit 100 ps

The top's clock stage now clocks its divider through its own buffer from
the net that reaches the nearest partition's ``clk_core`` pin, puts the
divider path in SLVT cells as the partitions do, and then delays the top's
divided tree with five delay buffers to 119 ps behind its ``clk_core``
registers. The divider skew fell to 66.4 ps at SS and 30.8 ps at FF.

Bank inputs in the die
----------------------

The flat timing failed hold at every bank input, by up to 6.8 ps at SS and
17.2 ps at FF, where the partition alone met it with 5 ps to spare. A
port's budget counts from a reference register on the clock, and the timer
takes the early derate for that reference and the late one for the
register behind the port. In the die the bank clock reaches its registers
through the top's tree, a divider and the loop, about 650 ps at SS against
230 ps in the partition alone, so the 5% derates leave 20 ps more to cover.
The partition's ECO stage now repairs the bank inputs alone with 20 ps more
hold margin.

Scan steps out of a divider
---------------------------

A scan chain of the top passed from the top's divider register into the
next flop. The divider's output is part of a clock, which hold repair does
not touch, so the step kept a hold miss of -132.8 ps in the flat timing and
failed the shift simulation of chain 33. A scan step out of a register that
drives a clock now goes through a buffer of its own.

Parasitics in the flat timing
-----------------------------

668 drivers had no parasitics. 592 were the open carry outputs of half
adders and four were the synthesized ``scan_out`` drivers that the stitching
had cut loose, which drive nothing, and 16 were the partitions' bypass mux
outputs, whose net the new output buffer had renamed, so that the netlist
and the SPEF disagreed. Stitching now removes the loose drivers, the output
buffer takes a new net on its input side, and the flat check counts only
unannotated drivers that have a load. None is left.

Ports of the top
----------------

Sign-off of the top reported 4,427 ports that meet logic with no buffer
between. The top's own ports (AXI4-Lite, the align pulse, the scan ports and
the interrupt) had none, and the top's route stage now buffers every port
that reaches its logic. The other 4,423 are the bank links, wired straight
to the partitions' pins, where each partition has a buffer behind its pin.
Sign-off reads a partition at the top as its abstract and cannot see that
buffer. ``tests/check_block_ports.py`` reads both layouts and finds a buffer
behind every one of the 556 partition pins that those ports reach. It fails
on a copy of the partition with a gate put behind ``bank_rx_valid[1]``.

In shift mode the top missed hold by 70.8 ps from ``axi_wdata[26]`` into an
AXI4-Lite register. Those registers are on the top's ``clk_half``, 106 ps
behind its ``clk_core`` registers, while in shift mode one scan clock times
the inputs from the mean arrival over all the top's registers. The top's
route stage now repairs the AXI4-Lite inputs with that offset as more hold
margin.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R08, R09, R11)
     - After
   * - flat timing, worst setup SS and FF
     - meets
     - +39.7 ps, +326.5 ps
   * - flat timing, worst hold SS and FF
     - -288.2 ps, -182.6 ps
     - +30.7 ps, +1.7 ps
   * - divider-output skew, SS and FF (flat)
     - 45.2 ps (R08), 232.5 ps on the first rebuild
     - 66.4 ps, 30.8 ps
   * - skew within a partition, clk_core at SS (own script)
     - 137 ps
     - 26.4 ps
   * - skew across the hierarchy at SS, clk_core, half, quarter
     - 158.6 ps on clk_core
     - 55.3, 44.8, 21.7 ps
   * - mean insertion at SS, clk_core, half, quarter
     - 504 ps on clk_core
     - 509.7, 643.4, 631.1 ps (targets 595 and 714)
   * - scan shift, every chain of both levels at SS and FF
     - about 1,600 of 3,210 flops
     - passes (4 partition chains, 34 top chains)
   * - partition sign-off
     - SIGNOFF FAIL, 23 passed
     - SIGNOFF PASS, 27 passed
   * - partition hold buffers, utilization (own check)
     - about 13,900, 65.3%
     - 3,972, 58.9%

The mean insertion delays lie 85 and 71 to 83 ps under their targets,
which the clock script reads as upper bounds. The divided leaves trail the
clk_core leaves by 134 ps (clk_half) and 121 ps (clk_bank) at SS, against
119 ps.

Not closed
----------

Partition utilization after routing stays at 58.9% against 54% within 3
points (R11 has the three attempts). The top's sign-off items on the bank
links stay open as faults of the check, each with its stand-in: hold at the
bank inputs, which the partition's timing view cannot place at the
registers, and the port buffers, which the partition's abstract hides. Port
throughput stays at 0.7956 on the shuffle (R10).
