Runs
====

Each row is a run that decided something; its record is the file named in
the first column. Timing is at SS for setup (WNS, TNS) and at SS and FF for
hold, from the flow's own timing unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Area
   * - R01 ``r01-synthesis-tags.rst``
     - partition
     - synthesis
     - met by estimate
     -
     -
     -
     -
     - 37,304 cells at TAGS 16
   * - R02 ``r02-top-placement.rst``
     - partition
     - placement
     - -2.6
     - -10.4
     - ideal clocks
     - 0
     -
     - 53.7%
   * - R02
     - top
     - placement
     - -382.9 (scan paths)
     - -2,494
     - ideal clocks
     - 39,144, then 10
     -
     - 4.0% of the free core
   * - R03 ``r03-bench-first.rst``
     - both
     - bench
     -
     -
     -
     -
     -
     - 8 of 12 runs pass
   * - R04 ``r04-throughput.rst``
     - both
     - bench
     -
     -
     -
     -
     -
     - 0.8445 words per cycle
   * - R05 ``r05-read-round-trip.rst``
     - partition
     - bench
     -
     -
     -
     -
     -
     - 12 of 12 runs pass
   * - R06 ``r06-first-route.rst``
     - partition
     - final
     - -73.8
     - -12,000
     - +18.8 / +5.2
     - 1 track
     - 0
     - 62%
   * - R06
     - top
     - final, GDS
     - -142.1
     - -811
     - -275.0 / -163.8
     - 7 edges
     - 199
     - 3,042 um2 of logic
   * - R07 ``r07-signoff-port-first.rst``
     - partition
     - sign-off
     - -161.8
     - -78,260
     - +19.2 / +4.2
     -
     - 0 (deck)
     - 64.2%
   * - R08 ``r08-rebuild.rst``
     - partition
     - final, views
     - -40.3 (scan_en at 0)
     - -54.5
     - +27.6 / +6.2
     - 0
     - 0
     - 63.6%
   * - R08
     - top
     - final, merged GDS
     - +10.7
     - 0
     - -288.2 / -182.6
     - 1 edge
     - 0
     - 3,036 um2 of logic
   * - R10 ``r10-shuffle-throughput.rst``
     - both
     - bench
     -
     -
     -
     -
     -
     - 0.7956 words per cycle on the shuffle
   * - R11 ``r11-hold-classes.rst``
     - partition
     - final
     - +47.5
     - 0
     - +28.7 / +7.2
     - 0
     - 0
     - 59.0%, 3,823 hold cells (was about 13,900)
   * - R11
     - partition
     - final, divider path in SLVT
     - +70.0
     - 0
     - +9.0 / -6.3
     - 0
     - 0
     - 58.5%, 3,256 hold cells
   * - R12 ``r12-layout-checks.rst``
     - both
     - own checks
     -
     -
     -
     -
     -
     - scan shift and clock figure scripts rewritten
   * - R13 ``r13-bench-tests.rst``
     - both
     - bench, mutants
     -
     -
     -
     -
     -
     - partition mutants 28 of 30
   * - R14 ``r14-closure.rst``
     - partition
     - final after ECO
     - +48.0
     - 0
     - +46.3 / +13.3
     - 0
     - 0
     - 58.9%, 3,972 hold cells; SIGNOFF PASS
   * - R14
     - top
     - final
     - +59.4
     - 0
     - -183.2 / -118.7 (bank inputs, partition view)
     - 0
     - 0
     - 446 hold cells
   * - R14
     - flat
     - flat timing, layouts of 9c36c5c
     - +39.7
     - 0
     - +30.7 / +1.7
     -
     -
     - divider skew 66.4 ps at SS
   * - R15 ``r15-release.rst``
     - both
     - sign-off from a clean checkout
     - +52.2 (partition, sign-off)
     - 0
     - +12.6 (partition, sign-off)
     - 0
     - 0
     - partition SIGNOFF PASS; top SIGNOFF OPEN, 26 passed
   * - R15
     - flat
     - flat timing, release layouts
     - +39.6
     - 0
     - +37.0 / +1.9
     -
     -
     - divider skew 68.8 ps at SS
   * - R16 ``r16-patch.rst``
     - partition
     - functional patch, final
     - +50.3 (sign-off)
     - 0
     - +45.2 / +12.6 (sign-off)
     -
     - 0
     - 284 cells added, 118 removed
   * - R16
     - top
     - functional patch, final
     - +109.8 (sign-off)
     - 0
     - -183.2 / -118.7 (sign-off, bank-link inputs)
     -
     - 0
     - 46 cells added, 13 removed
   * - R17 ``r17-top-mutants.rst``
     - top
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     - top mutants 27 of 30, control 18 of 20
   * - R18 ``r18-release-1-1.rst``
     - partition
     - release 1.1, sign-off
     - +50.3 (sign-off)
     - 0
     - +45.2 / +12.6 (sign-off)
     -
     - 0 (deck)
     - 59.1% (sign-off), 284 cells added
   * - R18
     - top
     - release 1.1, sign-off
     - +109.7 (sign-off)
     - 0
     - -183.2 / -118.7 (sign-off, bank-link inputs)
     -
     - 0 (deck)
     - 197,544 um2 die, 46 cells added
   * - R18
     - flat
     - flat timing, release 1.1 layouts
     - +39.6
     - 0
     - +37.0 / +1.9
     -
     -
     - divider skew 68.9 ps at SS
   * - R19 ``r19-area-count.rst``
     - partition
     - area count, release 1.1 layouts
     -
     -
     -
     -
     -
     - 55.4% placed, 59.0% routed (own check)
   * - R20 ``r20-area-recovery.rst``
     - partition
     - laid out again, final
     - +37.0 alone, +31.1 in the die
     - 0
     - +35.9 / +11.9
     - 0
     - 0
     - 56.3% routed (own check)
   * - R20
     - flat
     - flat timing, 30 ps bank-input margin
     - +32.7
     - 0
     - +40.8 / +5.4
     -
     -
     - 56.4% routed (own check)
   * - R21 ``r21-release-1-2.rst``
     - partition
     - release 1.2, sign-off
     - +40.1 (sign-off)
     - 0
     - +43.1 / +12.6 (sign-off)
     -
     - 0 (deck)
     - 56.4% routed (own check), 7,765.5 um2 of cells and taps
   * - R21
     - top
     - release 1.2, sign-off
     - +109.7 (sign-off)
     - 0
     - -173.3 / -115.0 (sign-off, bank-link inputs)
     -
     - 0 (deck)
     - 197,544 um2 die
   * - R21
     - flat
     - flat timing, release 1.2 layouts
     - +38.8
     - 0
     - +40.8 / +6.4
     -
     -
     - divider skew 69.3 ps at SS
   * - R22 ``r22-timed-crossings.rst``
     - die
     - timed runs of the bench, release 1.2 layouts
     -
     -
     -
     -
     -
     - 5 runs pass at SS and FF, 0 timing checks failed after reset
   * - R23 ``r23-bank-reset.rst``
     - top
     - bench, bank reset latency
     -
     -
     -
     -
     -
     - top mutant 109 caught on purpose, 91 survives
   * - R24 ``r24-mutant-tests.rst``
     - top
     - bench, mutant checks
     -
     -
     -
     -
     -
     - top mutants 9 and 17 caught, partition 29 unreachable
   * - R25 ``r25-mutant-answers.rst``
     - top
     - bench and proof, mutant checks
     -
     -
     -
     -
     -
     - top 26 and partition 4 caught, top 10 proved, partition 16 survives
   * - R26 ``r26-release-1-3.rst``
     - partition
     - release 1.3, sign-off
     - +40.1 (sign-off)
     - 0
     - +43.1 / +12.6 (sign-off)
     -
     - 0 (deck)
     - layouts of R21; mutants 28 of 30, 20 of 20
   * - R26
     - top
     - release 1.3, sign-off
     - +109.7 (sign-off)
     - 0
     - -173.3 / -115.0 (sign-off, bank-link inputs)
     -
     - 0 (deck)
     - layouts of R21; mutants 29 of 30, 19 of 20
   * - R26
     - die
     - timed runs of the bench, release 1.3
     -
     -
     -
     -
     -
     - 10 runs pass, SS and FF, 3,450 s
   * - R28 ``r28-trial-placement.rst``
     - partition
     - placement, released outline
     - -102.5
     - -104.2
     - ideal clocks
     - 0
     -
     - 51.2%
   * - R28
     - top
     - placement, on the placed partition
     - +2.5
     - 0
     - ideal clocks
     - 4 tracks
     -
     - 4.2% of the free core
   * - R29 ``r29-line-rate-attempt.rst``
     - partition
     - synthesis of the attempt
     - -108.8 by estimate
     - -33,074
     - ideal clocks
     -
     -
     - 39,061 cells
   * - R29
     - top
     - synthesis of the attempt
     - -30.7 by estimate
     - -630
     - ideal clocks
     -
     -
     - 15,517 cells
   * - R30 ``r30-release-1-3-rebuilt.rst``
     - partition
     - release 1.3 rebuilt, sign-off
     - +40.1 (sign-off)
     - 0
     - +43.1 / +12.6 (sign-off)
     -
     - 0 (deck)
     - every recorded figure equal to R26's
   * - R30
     - top
     - release 1.3 rebuilt, sign-off
     - +109.7 (sign-off)
     - 0
     - -173.3 / -115.0 (sign-off, bank-link inputs)
     -
     - 0 (deck)
     - every recorded figure equal to R26's
   * - R31 ``r31-main-signoff.rst``
     - partition
     - main, bench of R27, sign-off
     - +40.1 (sign-off)
     - 0
     - +43.1 / +12.6 (sign-off)
     -
     - 0 (deck)
     - layouts of R26; mutants 28 of 30, 20 of 20
   * - R31
     - top
     - main, bench of R27, sign-off
     - +109.7 (sign-off)
     - 0
     - -173.3 / -115.0 (sign-off, bank-link inputs)
     -
     - 0 (deck)
     - layouts of R26; mutants 29 of 30, 19 of 20
   * - R32 ``r32-release-1-4.rst``
     - partition
     - release 1.4, spare cells, sign-off
     - +40.2 (sign-off)
     - 0
     - +43.2 / +12.6 (sign-off)
     -
     - 0 (deck)
     - 418 spares; own utilization 56.8%, sign-off's 57.0007%
   * - R32
     - top
     - release 1.4, spare cells, sign-off
     - +109.9 (sign-off)
     - 0
     - -173.3 / -115.0 (sign-off, bank-link inputs)
     -
     - 0 (deck)
     - 380 spares; flat setup +35.0 ps at SS
   * - R33 ``r33-release-1-5.rst``
     - partition
     - release 1.5, bank-reset mend, new layout, sign-off
     - +47.1 (sign-off)
     - 0
     - +36.4 / +10.1 (sign-off)
     -
     - 0 (deck)
     - 150 spares; own utilization 56.99%, sign-off's 57.21%
   * - R33
     - top
     - release 1.5, clock-unit patch, sign-off
     - +109.8 (sign-off)
     - 0
     - -171.8 / -118.7 (sign-off, bank-link inputs)
     -
     - 0 (deck)
     - 380 spares; flat setup +40.2 ps at SS
   * - R34 ``r34-spare-trial-outline.rst``
     - partition
     - placement, spare trial on two outlines
     -
     -
     -
     -
     -
     - ring stop 45.9 um (released outline), 51.3 um (sized from cells)
   * - R35 ``r35-bench-and-proofs.rst``
     - partition
     - sign-off of main, new bench
     - +47.1 (sign-off)
     - 0
     - +36.4 / +10.1 (sign-off)
     -
     - 0 (deck)
     - mutants 30 of 30, 20 of 20
   * - R35
     - top
     - sign-off of main, new bench
     - +109.8 (sign-off)
     - 0
     - -171.8 / -118.7 (sign-off, bank-link inputs)
     -
     - 0 (deck)
     - mutants 29 of 30, 19 of 20; 10 and 94 proved harmless
   * - R36 ``r36-built-chain.rst``
     - partition
     - stage trace of the RTL, sign-off of main
     - +47.1 (sign-off)
     - 0
     - +36.4 / +10.1 (sign-off)
     -
     - 0 (deck)
     - credit loops 22, 27, 41 core cycles (0, 1, 8 hops)
   * - R36
     - top
     - sign-off of main
     - +109.8 (sign-off)
     - 0
     - -171.8 / -118.7 (sign-off, bank-link inputs)
     -
     - 0 (deck)
     - figures of R33

R09 (``r09-signoff.rst``) is the whole sign-off run of both levels on the
layouts of R08: both levels end in SIGNOFF FAIL with 23 checks passed
each. The partition failed slack, electrical, gatesim and mutants, with
0.343% of static IR drop and 29.8 mW on the workload; the top failed
gatesim, structure, slack, electrical, levels and goals, with 0.457% of IR
drop.

R13 (``r13-bench-tests.rst``) added bench checks for the partition's
surviving mutants and for each reset pin alone, in mid-traffic and in the
first cycle after it. The partition's draw went from 24 to 28 of 30
caught, and every new check passes on the RTL.

R14 (``r14-closure.rst``) took both levels through the clock, scan and
port fixes to a passing flat timing and a passing partition sign-off. Its
flat timing and clock figures were measured on the layouts of commit
9c36c5c, before the top's route stage buffered its own ports and padded
the AXI4-Lite inputs. R15 (``r15-release.rst``) is the release run from a
clean checkout, whose figures ``signoff.csv`` now holds. Its flat row is
from the run's own reports on the release layouts, which the README and
R15 first gave with R14's figures.

R16 (``r16-patch.rst``) built release 1.1's layouts as a functional patch
on the release 1.0 layouts, which ``make base`` rebuilds byte for byte, and
judged them with sign-off runs of single check groups. R17
(``r17-top-mutants.rst``) added bench checks for the top's surviving
mutants 18 and 93, the timing of short bank reset pulses at the link pins
and the age order of a served link's next head, on the RTL of release 1.1.

R18 (``r18-release-1-1.rst``) is the release 1.1 run from a clean
checkout, whose figures ``signoff.csv`` now holds: the partition signs off
with 28 checks, the top stays open on the three pending rows, and four
classes of timing are 0.5 to 1.9 ps worse than release 1.0 on paths that
the patch did not change.

R19 (``r19-area-count.rst``) counted the routed partition of release 1.1
by class of cell. R20 (``r20-area-recovery.rst``) tried the classes one at
a time and took four changes to routing: the tag table with every other
stage inverted, clock tree clusters of up to 48 sinks, clock gates on the
gearbox's data entries and setup repair in the die on the routed wires.

R21 (``r21-release-1-2.rst``) is the release 1.2 run from a clean
checkout, whose figures ``signoff.csv`` now holds: the partition, laid out
again, signs off with 28 checks at 56.4% utilization, and the top stays
open on the pending rows.

R22 (``r22-timed-crossings.rst``) ran bench runs on the routed netlists of
the whole die with the routed delays, at SS and FF, to show that no
function rests on the simulator's order at the clock crossings. R23
(``r23-bank-reset.rst``) gave the bank reset's latency at the link pins and
timed every pulse against it. R24 (``r24-mutant-tests.rst``) and R25
(``r25-mutant-answers.rst``) answered the survivors of R21's draws with
bench checks, a proof and stated bounds.

R26 (``r26-release-1-3.rst``) is the release 1.3 run from a clean
checkout, whose figures ``signoff.csv`` now holds: the layouts are those of
R21 byte for byte but for the GDS record dates, the partition signs off,
the top stays open on the pending rows, and the timed runs of the die pass
at both corners.

R27 (``r27-bench-sampling.rst``) moved the bench's reads of ``rx_ready``,
``rx_admit`` and ``irq`` before the next edge, where it reads the other
outputs; on release 1.3's RTL every run passes and the shuffle reads 0.8085.
In mode ``shift`` the check of the links leaving reset now reads them before
every core edge, which catches the partition's mutant 4 again (28 of 30).

R28 (``r28-trial-placement.rst``) placed both levels on the RTL of release
1.3, the top on the placed partition's abstract, as a trial of the flow for
the next RTL. The partition misses 5% of the ``clk_core`` period at
placement on one loop of the route unit, and the top meets.

R29 (``r29-line-rate-attempt.rst``) replaced the ingress's fixed regions by
a pool of slots shared by the links with queues by destination, and added a
second allocator pass. The shuffle reached 0.8601 to 0.8724 against 0.99,
because each pair's 16-word credit share then binds, so main keeps release
1.3's RTL and commit b10bf8c holds the attempt.

R30 (``r30-release-1-3-rebuilt.rst``) rebuilt release 1.3 from its commit
on a new machine with an empty build folder. Every recorded figure equals
R26's, and the two 'tool:' rows fail again with R26's figures.

R31 (``r31-main-signoff.rst``) is the whole sign-off of main with the bench
of R27, whose figures ``signoff.csv`` now holds: the layouts and their
figures are release 1.3's, the partition signs off, the top stays open on
the pending rows, and only the workload's throughput and power figures
moved.

R32 (``r32-release-1-4.rst``) is the release 1.4 run from a clean
checkout, whose figures ``signoff.csv`` now holds: spare cells placed into
release 1.3's routed layouts of both levels with every start cell in place,
the partition signed off, the top open on the pending rows, and the top's
IR drop rise of release 1.1 traced on the drop maps.

R33 (``r33-release-1-5.rst``) is the release 1.5 run from a clean
checkout, whose figures ``signoff.csv`` now holds: the bank-reset and AXI
reset mend, the partition laid out again with a smaller spare plan, the
top's clock unit patched, the partition signed off and the top open on the
pending rows.

R34 (``r34-spare-trial-outline.rst``) ran the spare stage on the placed
partition on the released outline, which the repository now holds, and on
an outline sized from the cells, as CI had placed it: the plan's reach
holds on the first (45.9 um against 46.0) and fails on the second
(51.3 um).

R35 (``r35-bench-and-proofs.rst``) is the whole sign-off of main with a
bench whose banks follow the bank obligations around a reset, a kept READ
delivered with its old epoch, a case that catches the partition's mutant
17 and a proof that the top's mutant 94 changes no output; it renewed
``signoff.csv`` with every figure of R33 unchanged.

R36 (``r36-built-chain.rst``) traced every pipeline stage of the RTL and
the credit loop, which moved the specification's first beat from
``t+16`` to ``t+20`` and its loop from 22 + 2h to 25 + 2h or 26 + 2h, and
ran the whole sign-off of main again with every figure of R33.

The pictures ``monsoon_noc_final.png``, ``monsoon_noc_small.png`` and
``monsoon_port_final.png`` are the routed levels of R33, with each spare
group outlined.
