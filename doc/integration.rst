Integration notes
=================

Monsoon-NoC is delivered as one hard block, ``monsoon_noc``, that fills a
2:1 rectangle with a notch at the centre of its south edge. The notch is
left for the host-interface controller. The block contains its eight port
partitions, so you place one block and connect its pins. This document
lists what you receive and what the die must provide. The pins and the
protocol are in the interface document, and the sizes, clocking and
derivations in the specification.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - port abstract
     - LEF of ``monsoon_port``, with its pins, blockages on M1 to M6 and
       supply pins on M6
   * - port timing model
     - Liberty of ``monsoon_port`` at the slow corner (SS, 0.63 V, 100 C)
       and the fast corner, with the ring and bank-link pins related to the
       partition's own divided clocks
   * - top GDS
     - ``monsoon_noc`` with the eight partitions and all macros merged,
       routed on M1 to M7
   * - top abstract and netlist
     - LEF, Verilog netlist and extracted parasitics (SPEF) of
       ``monsoon_noc``
   * - constraints
     - one SDC per mode (``func`` and ``shift``) for the top and for the
       partition
   * - flat timing report
     - setup at the slow corner and hold at both corners across all eight
       partition instances, with the divider-output skew

The Makefile builds every view from a clean checkout. None of them is in
the repository. The README's table says which targets have been met, and
the design is not signed off until the sign-off command reports
SIGNOFF PASS at every level.

Placement of the partitions
---------------------------

The partition is hardened once and instantiated eight times as ``u_port0``
to ``u_port7``, with its number tied on ``port_id[2:0]``. The north row
holds ports 0 and 1 in orientation R0 and ports 2 and 3 in MY. The south
row holds ports 4 and 5 in MX and ports 6 and 7 in R180. Every partition
then has its bank links on the die edge, its crossbar corner towards the
centre column and its ring pins on the middle channel. The channels
between partitions are 12 um at most. These placements are inside the top
GDS and need no action, but the bank-link pins of each port lie only along
that partition's outer edge, and the TSV drivers must sit next to them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk_core``
     - 1.0 GHz from the base-die PLL, entering at the centre of the notch
       ceiling. The block's insertion delay target is 595 ps to clk_core
       leaves and 714 ps to divided-clock leaves.
   * - ``clk_scan``
     - 100 MHz from the test pin, used only while ``scan_mode`` is 1
   * - ``align``
     - one clk_core cycle high, synchronous to ``clk_core``, on a notch
       wall

The block makes its own 500 MHz and 250 MHz clocks from clk_core. Their
phase is set by ``align``. For a pulse sampled on clk_core edge ``E``, the
divided clocks rise on the edges ``E + 8 + 4k`` (250 MHz) and ``E + 8 + 2k``
(500 MHz). The counter that holds the phase has no reset, so the host must
give one align pulse while ``rst_n`` is low before the first release of
``rst_n``. Outside reset a pulse only checks the phase and records a
mismatch in ``STATUS``.

Each bank link is timed against its partition's 250 MHz clock with 1.6 ns
of input and output delay, and the AXI4-Lite pins against the 500 MHz clock
with 1.0 ns of input delay and 1.1 ns of output delay. The banks and the
host fabric must clock these interfaces from clk_core at the same phase,
with rising edges on the clk_core edges that the align pulse defines.

Resets
------

``rst_n``, ``rst_bank_n`` and ``rst_axi_n`` are active low, may be asserted
at any time and are synchronized inside the block. Each must be held low
for at least two clk_core cycles to be seen.

* Assert the banks' own link reset whenever ``rst_n`` or ``rst_bank_n`` is
  low. After either, a bank starts each link again with a packet header.
* Space two assertions of ``rst_bank_n`` at least 8,192 clk_core cycles
  apart.
* Reset the host's AXI4-Lite master with ``rst_axi_n``, because an
  outstanding transaction is dropped without a response.

The specification describes what each reset does alone in mid-traffic.

Banks
-----

The banks must meet the obligations listed under Bank links in the
interface document. The most important is that a bank takes tx beats
without waiting on its own rx link, because the deadlock freedom of the
network rests on it. For full read rate a bank also answers a READ within
the time that the specification gives for the chosen number of tags
(6 clk_bank cycles at 32 tags).

Power
-----

The block's supply is VDD and VSS on vertical M7 straps across the whole
die. Feed them at every bump. Inside, the M7
straps connect to each partition's M6 supply pins and to the top's own M5
and M6 grid.

The static IR drop limit of 3% per rail is counted from the M7 straps at
the bumps to the cells, and is shared as 2.25% in the top's grid and 0.75%
inside a partition. The analysis counts the 19 memories at their stated
power, 38.5 mW in all, as listed in the specification's Power section.
The memory views are typical-only, so the results are estimates.

Scan
----

The block has 34 scan chains on ``scan_in[33:0]`` and ``scan_out[33:0]``.
Chains 4p to 4p+3 lie in partition p and chains 32 and 33 in the top. Each
chain runs between top-level pins and none crosses a partition boundary.
In mode ``shift`` you drive ``scan_mode`` and ``scan_en`` high and clock
``clk_scan`` at 100 MHz. The block then sends clk_scan to every register and
bypasses its dividers. A partition chain is about 3,100 flops long at 32
tags (an estimate, before the first synthesis), so one load takes about
31 us. The memories are not on the chains.
