R21: release 1.2 run from a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit
df0b360, with an empty build folder, in 102 minutes. It ran the
bench, rebuilt the release 1.0 layouts of both levels from commit 63b7a66
(``make base``), laid the partition out again on their outline and pins,
patched the top as in release 1.1 with the new partition's views, wrote the
GDS, the hand-off views and the pictures, ran the early sign-off and the
floorplan checks, then the whole sign-off run of the partition and of the
top with the project's own checks beside them. ``--record`` renewed
``runs/signoff.csv`` from the run. The final layouts of both levels are
byte for byte those of the last build of R20.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS monsoon_port: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN monsoon_noc (not signed off): 27 passed; open: slack, electrical, goals; not applicable: antenna, rebuilt, faults, record
   signoff: every part passed

The partition passes every check that applies, frozen included, as at
release 1.1. Its frozen check now keeps the released pins, pin order and
outline only, and counts the new layout against release 1.0: 12,363 cells
added, 16,896 removed, 18,580 resized and 31,847 moved, 50,920 nets routed
again. The top keeps its release 1.1 figures there (46 added, 13 removed,
81 nets). The top's open items are the rows of ``signoff/pending``, as at
release 1.1: hold at the 2,176 bank-link inputs and the buffers at the
4,416 bank-link ports, both judged through the partition's views and marked
'tool:', and the shuffle throughput goal. Both 'tool:' rows were judged
again and fail as before; flat timing and the block-port check, which
stand in for them, pass. The top's levels check passed on the partition's
run of the stream that the top merges, and DRC took 47 minutes of the top's
run. Unlike R18, the make target ended with every part passed.

Area
----

The partition's cell area by class, from ``make area-count`` (the script of
R19) on the layouts of R18 and of this run. Areas are in um2; the own
check's denominator is 13,771.8 um2, so a point is 137.7 um2.

.. list-table::
   :header-rows: 1

   * - Class
     - R18, placed
     - R21, placed
     - R18, routed
     - R21, routed
     - Change, routed
   * - registers
     - 4,679.9
     - 4,679.9
     - 4,679.9
     - 4,679.9
     - 0.0
   * - inverters behind a register's QN
     - 352.9
     - 253.0
     - 350.1
     - 241.7
     - -108.4
   * - hold multiplexers on a register's own output
     - 542.1
     - 273.9
     - 534.1
     - 262.9
     - -271.2
   * - other logic
     - 1,681.8
     - 1,682.4
     - 1,665.0
     - 1,691.4
     - +26.4
   * - clock gates, tree, latches and divider path
     - 52.1
     - 64.7
     - 241.3
     - 244.5
     - +3.2
   * - hold cells
     - 0.0
     - 0.0
     - 257.5
     - 275.4
     - +17.9
   * - electrical repair
     - 231.9
     - 200.2
     - 255.9
     - 233.3
     - -22.6
   * - setup repair
     - 12.5
     - 12.8
     - 44.5
     - 66.1
     - +21.6
   * - release 1.1 patch
     - 0.0
     - 0.0
     - 21.5
     - 0.0
     - -21.5
   * - taps
     - 70.4
     - 70.4
     - 70.4
     - 70.4
     - 0.0
   * - total
     - 7,623.6
     - 7,237.2
     - 8,120.5
     - 7,765.5
     - -355.0
   * - utilization by the own check
     - 55.4%
     - 52.6%
     - 59.0%
     - 56.4%
     - -2.6 points

Of the 355 um2, the gearbox's clock gates gave most: its hold
multiplexers and the inverters that fed them. The tag table's alternating
stages took out the rest of the inverters, and the clock tree's larger
clusters kept the tree at the size of release 1.1 although 48 more gates
hang on it (769 buffers, 178.7 um2, against 803 and 187.7). Hold cells grew
by 17.9 um2, most of them from the 30 ps pass at the bank inputs, and
setup repair by 21.6 um2.

Timing against release 1.1
--------------------------

Sign-off's worst slack of each class against release run R18, in ps, and
flat timing across the eight partitions and the top from
``make flat-timing-slow`` and ``flat-timing-fast``.

.. list-table::
   :header-rows: 1

   * - Class
     - R18 (1.1)
     - R21 (1.2)
     - Change
   * - partition, setup, func, SS
     - +50.3
     - +40.1
     - -10.2 (spent)
   * - partition, setup, func, FF
     - +188.4
     - +182.7
     - -5.7
   * - partition, hold, func, SS
     - +45.2
     - +43.1
     - -2.1
   * - partition, hold, func, FF
     - +12.6
     - +12.6
     - -0.1
   * - partition, setup, shift, SS
     - +401.5
     - +411.3
     - +9.8
   * - partition, setup, shift, FF
     - +425.6
     - +431.6
     - +6.0
   * - partition, hold, shift, SS
     - +45.2
     - +43.1
     - -2.1
   * - partition, hold, shift, FF
     - +12.6
     - +12.6
     - -0.1
   * - top, setup, func, SS
     - +109.7
     - +109.7
     - 0.0
   * - top, setup, func, FF
     - +309.8
     - +309.8
     - 0.0
   * - top, hold, func, SS
     - -183.2
     - -173.3
     - +9.9
   * - top, hold, func, FF
     - -118.7
     - -115.0
     - +3.7
   * - top, setup, shift, SS
     - +670.4
     - +670.4
     - 0.0
   * - top, setup, shift, FF
     - +731.9
     - +731.9
     - 0.0
   * - top, hold, shift, SS
     - -66.3
     - -57.0
     - +9.2
   * - top, hold, shift, FF
     - -70.6
     - -67.4
     - +3.2
   * - flat, setup, SS
     - +39.6
     - +38.8
     - -0.8
   * - flat, hold, SS
     - +37.0
     - +40.8
     - +3.8
   * - flat, setup, FF
     - +303.8
     - +304.2
     - +0.4
   * - flat, hold, FF
     - +1.9
     - +6.4
     - +4.5

Every class meets at both levels and flat, but the top's hold at the
bank-link inputs, which the pending row marked 'tool:' covers and which
flat timing meets. The area recovery spent 10.2 ps of the partition's setup
at SS in mode func and keeps +40.1 ps, on the crossbar input
``xbar_in_data[0]`` into ``u_route.in_data[0]`` within its 650 ps budget
(at release 1.1 the same class of path, from ``xbar_in_src[2]``); flat
setup at SS keeps +38.8 ps. The partition's hold
at FF is 0.1 ps less than at release 1.1.

Power, drop and clocks
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R18 (1.1)
     - R21 (1.2)
   * - partition power on the shuffle's window
     - 29.3 mW
     - 25.2 mW
   * - top power on the shuffle's window, partitions included
     - 253.3 mW
     - 220.6 mW
   * - static IR drop, partition and top
     - 0.343%, 0.395%
     - 0.342%, 0.395%
   * - skew within a partition, SS (core, half, bank)
     - 26.1, 3.8, 4.6 ps
     - 40.6, 3.4, 8.7 ps
   * - skew within a partition, FF (core, half, bank)
     - 15.6, 4.4, 4.1 ps
     - 28.4, 5.8, 7.1 ps
   * - skew across the hierarchy on clk_core, SS (flat)
     - 54.3 ps
     - 59.7 ps
   * - skew between the seventeen divider outputs, SS
     - 65.0 ps (clock script), 68.9 ps (flat timing)
     - 65.5 ps (clock script), 69.3 ps (flat timing)
   * - mean insertion, SS flat (core, half, bank)
     - 510.3, 643.7, 631.6 ps
     - 511.9, 628.0, 631.0 ps
   * - divided leaves behind clk_core, SS flat mean (half, bank)
     - 133.4, 121.3 ps
     - 116.1, 119.1 ps
   * - SLVT share, partition and top
     - 3.0%, 5.1%
     - 3.3%, 5.1%

The partition's power fell by 4.1 mW, most of it in the gated entries, and
the top's by 32.7 mW with eight of them. The skew within a partition's
clk_core grew from 26.1 to 40.6 ps at SS, within the 80 ps target: the
gated entries sit behind 48 more gates, and the tree builder balances gated
branches coarsely. The divided leaves trail clk_core by 116.1 and 119.1 ps
on average, flat, against the 119 ps between the insertion targets.

Own checks
----------

The own checks ran beside the sign-off runs (``make -k own-checks``) and
all passed: flat timing at both corners (table above; divider skew 69.3 ps
at SS and 32.6 ps at FF), the clock figures flat and alone at both corners,
the targets of both levels (partition utilization 56.4%, SLVT share 3.3%
and 5.1%, routing within M6 and M7, channels 11.664 and 11.832 um, notch
3.888 and 4.104 um), the scan shift of four partition chains of 3,210 flops
and 34 top chains at SS and FF, the block ports, the divider phase and the
four-state reset.

Function
--------

The bench, model, test cases and the bench entries of the design files are
those of release 1.1. All twelve bench runs pass with the figures of
release 1.1 (0.807 and 0.8303 words per cycle, 7 clk_bank cycles of
latency). Equivalence with the synthesized netlist and with the RTL passes
at both levels. The changed RTL moved the mutant draws where its text
changed. The partition's draw catches 27 of 30 and 20 of 20 in control
logic, the top's 26 of 30 and 19 of 20; coverage is 99.4% and 99.1% of
lines and 99.2% and 98.7% of branches (partition, top). The README lists
every survivor with the test it needs.

Misses and limits
-----------------

* The partition's setup at SS in mode func is 10.2 ps less than at release
  1.1, and its hold at FF 0.1 ps less; both meet.
* The top's mutant draw catches 26 of 30, the least that passes. Survivor
  9, ``shown_command`` of port 5's transmit link 5 stuck at 0, is new: that
  link's ``command_done`` then never toggles. By reading the RTL, a run
  that sends a mailbox command over that link and waits for its completion
  would catch it; none was written, as the bench is fixed for this release.
* The partition's mutant draw catches 27 of 30 against 28 at release 1.1.
  Survivor 29, bit 3 of a ring stop's ``arrived`` count stuck at 0, is new.
  That bit is set only when all four ring slots carry a double token for
  one port in the same cycle. By its survival no bench run makes that
  cycle; none was written.
* R19's count had not run on a layout laid out from scratch. On the last
  build of R20, which this run reproduces, it stopped on the divider's
  logic driver under a numbered name, which commit 1efba7f classes. The
  count then ran on this run's layouts and gave the table above.
