R18: release 1.1 run from a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit
308c11f, with an empty build folder, in 103 minutes. It ran the bench,
rebuilt the release 1.0 layouts of both levels from commit 63b7a66
(``make base``), patched them with the release 1.1 RTL, wrote the GDS, the
hand-off views and the pictures, ran the early sign-off and the floorplan
checks on a fresh placement of the new RTL, then the whole sign-off run of
the partition and of the top with the project's own checks beside them.
``--record`` renewed ``runs/signoff.csv`` from the run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS monsoon_port: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN monsoon_noc (not signed off): 27 passed; open: slack, electrical, goals; not applicable: antenna, rebuilt, faults, record

The partition passes every check that applies, frozen included; release
1.0 had 27, with nothing frozen. The top's open items are the three rows of
``signoff/pending``, as at release 1.0: hold at the 2,176 bank-link inputs
and the buffers at the 4,416 bank-link ports, both judged through the
partition's views and marked 'tool:', and the shuffle throughput goal. Both
'tool:' rows were judged again and fail as before; flat timing and the
block-port check, which stand in for them, pass.

.. list-table:: Figures of the two runs
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - cells added, removed (frozen check)
     - 284, 118
     - 46, 13
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 537
     - 81
   * - static IR drop
     - 0.343%, limit 0.75%
     - 0.395%, limit 2.25% (0.379% at release 1.0)
   * - power on the shuffle's window
     - 29.3 mW
     - 253.3 mW, partitions included
   * - lines, branches
     - 99.4%, 99.2%
     - 99.1%, 98.7%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 19 of 20

The make target ended in ``signoff: FAILED: own-checks``, on the
partition's utilization target alone, which ``signoff/pending`` lists. The
top's levels check passed on the partition's run of the patched stream that
the top merges, and DRC took 51 minutes of the top's run (404 windows).
The top's static IR drop rose from 0.379% to 0.395% with 0.5 mW more power;
where the drop grew was not looked into, and it stays under its limit.

Timing against release 1.0
--------------------------

Sign-off's worst slack of each class against release run R15, in ps, and
flat timing across the eight partitions and the top from
``make flat-timing-slow`` and ``flat-timing-fast``. Outputs count with their
class.

.. list-table::
   :header-rows: 1

   * - Class
     - R15 (1.0)
     - R18 (1.1)
     - Change
   * - partition, setup, func, SS
     - +52.2
     - +50.3
     - -1.9 (worse)
   * - partition, setup, func, FF
     - +187.8
     - +188.4
     - +0.6
   * - partition, hold, func, SS
     - +45.2
     - +45.2
     - 0.0
   * - partition, hold, func, FF
     - +12.6
     - +12.6
     - 0.0
   * - partition, setup, shift, SS
     - +402.7
     - +401.5
     - -1.2 (worse)
   * - partition, setup, shift, FF
     - +425.5
     - +425.6
     - +0.1
   * - partition, hold, shift, SS
     - +45.2
     - +45.2
     - 0.0
   * - partition, hold, shift, FF
     - +12.6
     - +12.6
     - 0.0
   * - top, setup, func, SS
     - +109.7
     - +109.8
     - 0.0
   * - top, setup, func, FF
     - +308.4
     - +309.8
     - +1.3
   * - top, hold, func, SS
     - -183.2
     - -183.2
     - 0.0
   * - top, hold, func, FF
     - -118.7
     - -118.7
     - 0.0
   * - top, setup, shift, SS
     - +670.4
     - +670.4
     - 0.0
   * - top, setup, shift, FF
     - +731.9
     - +731.9
     - 0.0
   * - top, hold, shift, SS
     - -65.7
     - -66.3
     - -0.6 (worse)
   * - top, hold, shift, FF
     - -70.1
     - -70.6
     - -0.5 (worse)
   * - flat, setup, SS
     - +39.6
     - +39.6
     - +0.1
   * - flat, hold, SS
     - +37.0
     - +37.0
     - 0.0
   * - flat, setup, FF
     - +302.7
     - +303.8
     - +1.1
   * - flat, hold, FF
     - +1.9
     - +1.9
     - 0.0

Every class is within 0.1 ps of release 1.0 or better but the four marked
worse, and none of them is on a path that the patch changed:

* Partition setup at SS, mode func, -1.9 ps, on the same path from
  ``xbar_in_src[2]`` to ``u_route.in_src[2]``. Sign-off counts an input's
  budget from the clock pin of the register whose arrival lies at the mean
  at every corner. The patch's new wires added coupling to 99 of the
  partition's 816 clock nets, their wiring unchanged, and that register
  moved from ``u_egress.queue_head_last[1]`` to
  ``u_route.u_table.g_entry[9].header_high[21]``, 2.3 ps later. The data
  path and the capture clock agree with release 1.0 to 0.1 ps.
* Partition setup at SS, mode shift, -1.2 ps, on the divider's output from
  ``clk_core`` to ``clk_bank_o``, by the same coupling on the clock wires.
* Top hold at SS and FF, mode shift, -0.6 and -0.5 ps, at the bank-link
  inputs that the pending row marked 'tool:' covers, through the patched
  partition's timing views.

These are listed as misses against the aim that the patch leaves every
class no worse than release 1.0. R16 tried routing the new nets on M2 and
M3 alone, away from the clock layers, and stopped it when the router could
not converge.

Own checks
----------

The own checks ran beside the sign-off runs (``make -k own-checks``). All
passed but the partition's utilization target, 59.0% after routing against
54% within 3 points (58.9% at release 1.0, with the patch's 166 net cells
added). The targets recipe stopped at that failure and left the top's
targets out; they were run by hand on the run's layouts with the same
command and passed (SLVT 5.1%, channels 11.664 and 11.832 um, notch 3.888
and 4.104 um, routing within M7). Commit a9f8cfa makes the target run both
levels before it fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, SS
     - setup +39.6 ps, hold +37.0 ps, divider skew 68.9 ps
   * - flat timing, FF
     - setup +303.8 ps, hold +1.9 ps, divider skew 32.4 ps
   * - skew within a partition, SS (flat and alone)
     - 26.1 ps on ``clk_core``, 3.8 ps on ``clk_half``, 4.6 ps on
       ``clk_bank``
   * - skew within a partition, FF (flat and alone)
     - 15.6 ps on ``clk_core``, 4.4 ps on ``clk_half``, 4.1 ps on
       ``clk_bank``
   * - skew across the hierarchy, SS
     - 54.3 ps on ``clk_core``, 65.0 ps between the seventeen divider
       outputs
   * - mean insertion, SS (flat)
     - 510.3 ps on ``clk_core``, 643.7 and 631.6 ps on the half and quarter
       rate, against 595 and 714 ps
   * - scan shift
     - both levels at SS and FF, four partition chains of 3,210 flops and
       34 top chains
   * - block ports, divider phase, four-state reset
     - pass

Bench figures
-------------

Returning same-cycle heads to link order moved the throughput figures:
0.807 words per cycle on the shuffle (0.7956 at release 1.0) and 0.8303 on
random destinations (0.8353). Latency stays at 7 clk_bank cycles and the
read rate at 0.554 of full rate. Both throughput figures stay open against
0.99.
