R15: release run from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit
3324df1, with an empty build folder, in 117 minutes. It rebuilt both levels from synthesis
to GDS with the hand-off views and pictures, ran the bench, the early
sign-off of both levels and the floorplan checks, then the whole sign-off
run of the partition and of the top with the project's own checks beside
them. ``--record`` renewed ``runs/signoff.csv`` from the run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS monsoon_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN monsoon_noc (not signed off): 26 passed; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Figures of the partition's run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +52.2 ps (func, SS)
   * - hold slack, worst of modes and corners
     - +12.6 ps (func and shift, FF)
   * - static IR drop
     - 0.343% (2.40 mV), limit 0.75%
   * - power on the shuffle's window
     - 29.2 mW
   * - utilization (sign-off's figure)
     - 59.0%
   * - clock slew, port skew
     - 30.8 ps, 20.1 ps
   * - lines, branches, mutants
     - 99.4%, 98.7%, 28 of 30 (93%)

The top's open items are the three rows of ``signoff/pending``: hold at
the 2,176 bank-link inputs (-183.2 ps at SS, -118.7 ps at FF, -70.1 ps in
mode shift) and the buffers at the 4,416 bank-link ports, both judged
through the partition's views, and the shuffle throughput goal (0.7956).
DRC took 51 minutes of the top's run and passed, and the levels check
passed on the partition's run of the same stream.

.. list-table:: Figures of the top's run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +109.7 ps
   * - static IR drop
     - 0.379% (2.65 mV), limit 2.25%
   * - power on the shuffle's window, partitions included
     - 252.8 mW
   * - die area
     - 197,544 um2, goal at most 197,600 um2
   * - clock slew, port skew
     - 26.4 ps, 114.1 ps (the bank-link ports' registers sit in the partitions)
   * - lines, branches, mutants
     - 99.1%, 98.4%, 26 of 30 (87%)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, SS and FF
     - pass: worst setup +39.7 and +326.5 ps, worst hold +30.7 and +1.7 ps,
       divider skew 66.4 and 30.8 ps, 0 loaded drivers without parasitics
   * - clock figures, flat and partition, SS and FF
     - pass: clk_core skew 26.4 ps within a partition and 55.3 ps across the
       hierarchy at SS, 62.7 ps between the seventeen divider outputs
   * - scan shift, both levels, SS and FF
     - pass: 4 chains of 3,210 flops in the partition, 34 chains at the top
   * - block ports
     - pass: a buffer behind each of the 552 partition pins that the top's
       bank-link ports reach
   * - targets
     - fail: partition utilization 58.9% (54% within 3 points); SLVT 3.0%
       and 5.1%, routing within M6 and M7, channels 11.664 um (pairs),
       11.832 um (rows), 3.888 and 4.104 um (notch) pass
   * - divider phase, four-state reset
     - pass: the seventeen divider outputs first rise together in phase 0
       after power-up and after align at each of the four phases, 0
       mismatches; no control output unknown after reset

Not as planned
--------------

The run's own checks stopped at the failing utilization target of the
partition, so the top's targets, the scan shift, block-port, phase and
four-state reset checks ran after it by hand in the same clone, on the same
layouts, with the commands that the make targets name.
Commit 865f241 makes every own check run when one fails.

The run's floorplan check of the partition failed: it traced each scan
chain only up to its first lockup latch, and saw chain 0 end after 1,184
flops, and the top's floorplan check did not run after it. Commit 38a2e95
lets the check trace through the latches. Run by hand on the same
placements, it passes at both levels: 27 items in the partition with four
whole chains of 3,210 flops, and 53 items at the top.

The target ended in ``signoff: FAILED: check-floorplan own-checks``, for
the two reasons above and the utilization target.
