R16: functional patch of release 1.1
====================================

Release 1.1 fixes two defects of release 1.0 as a functional patch on the
release 1.0 layouts. This run built the patch in a local build folder,
from ``make base`` to ``make gds``, and judged it with sign-off runs of
single check groups. The clean release run is R18.

The defects and their tests
---------------------------

Both defects were found by reading the RTL against the interface document.
The top sampled the synchronized ``rst_bank_n`` only in phase-0 cycles, so
a pulse of two ``clk_core`` cycles could fall between two samples and leave
every port's bank side out of reset. In the partition, two heads that both
stopped waiting kept their age relation, so heads that start waiting in the
same ``clk_core`` cycle went in the order their links last had, where the
interface orders them by link, lower first. The interface is kept: a bank
may rely on a fixed order, and the age order already bounds every head's
wait, so the link order costs no fairness.

The bench got two checks inside existing runs (the bench has the twelve runs
that sign-off allows). ``reset_bank`` now ends with eight pulses of two
``clk_core`` cycles, one started in each phase of the ``clk_bank`` cycle on
an idle network and one in each phase in mid-traffic, and checks that every
port holds its links low for a ``clk_bank`` cycle, opens again, flips its
tag epoch and carries traffic. R17 added a check of the pulses' timing at
the link pins.
``starvation`` now makes the heads of links 3 and 6, then 4 and 7, of one
port start waiting for one destination in one core cycle, with two cases a
cycle either side of the meeting.

On the release 1.0 RTL both runs fail (bench of this commit, RTL of commit
63b7a66):

.. code-block:: text

   ERROR: bank reset pulse from phase 0 missed at ports 0 1 2 3 4 5 6 7: expected rx_ready, rx_admit and tx_valid all 0 in one clk_bank cycle within 16, saw rx_ready 11111111 and rx_admit 11111111 high throughout at port 0 (clk_bank cycle 2670)
   ERROR: READs after the bank reset pulse from phase 0 keep their tag epoch at ports 0 1 2 3 4 5 6 7: bank 0 expected epoch 1 and saw 0 (clk_bank cycle 2748)
   ERROR: bank reset pulse from phase 3 missed at ports 0 1 2 3 4 5 6 7: expected rx_ready, rx_admit and tx_valid all 0 in one clk_bank cycle within 16, saw rx_ready 11111111 and rx_admit 00110101 high throughout at port 0 (clk_bank cycle 3028)
   BENCH FAIL bank reset pulse from phase 0 missed at ports 0 1 2 3 4 5 6 7: expected rx_ready, rx_admit and tx_valid all 0 in one clk_bank cycle within 16, saw rx_ready 11111111 and rx_admit 11111111 high throughout at port 0

   ERROR: port 2 to port 5: head of link 6 went first, expected link 3 (lower link 3 started 5 clk_bank cycles after port 6 credit, 3 words ahead) (clk_bank cycle 1703)
   ERROR: port 2 to port 5: head of link 7 went first, expected link 4 (lower link 4 started 5 clk_bank cycles after port 6 credit, 3 words ahead) (clk_bank cycle 1947)
   BENCH FAIL port 2 to port 5: head of link 6 went first, expected link 3 (lower link 3 started 5 clk_bank cycles after port 6 credit, 3 words ahead)

The pulses that started in phases 1 and 2 were taken by release 1.0. With
the fixed RTL both runs pass, and so do the other ten:

.. code-block:: text

   reset: 2-cycle bank reset pulse from phase 0 at cycle 10631 on an idle network
   reset: 8 of 8 ports showed the pulse from phase 0 at their link pins, 8 opened again
   reset: tag epoch flipped at 8 of 8 ports after the pulse from phase 0
   ...
   BENCH PASS

All twelve runs took 77 us of simulated time (69 us before) and 22 to 24 s
of wall time, against sign-off's 40 s.

The first version of the bank reset check cut traffic from phase 3 alone.
A pulse from phase 0 in mid-traffic then failed with 45 beats "moved on
the pins while the bank was at beat 0 of no packet", on the fixed RTL. The
cause was the bench: it samples the link pins on the falling edge before
a ``clk_bank`` edge and steps the banks on the falling edge after it, and
a pulse that stopped the banks between the two, or on the step's own
edge, made them disown beats that had already moved. The banks now stop only after that step, and all four
mid-traffic pulses pass. A first version of the same-cycle
check started three heads on one ``clk_bank`` edge. The ingress buffer
takes one word a core cycle, so those heads start in different core cycles
and rightly go in age order; that version failed on both RTLs and was
replaced. The meeting cycle of the final check was found with a probe that
read signals inside the design; the probe is not in the bench, and a shift
of the port's pipeline by exactly four core cycles would move the meeting
without a bracketing case noticing.

The base
--------

``make base`` wrote the files of commit 63b7a66 to ``build/base/source``
and ran that commit's flow there to the final layouts of both levels, in
about 10 minutes. The final DEF, SPEF and netlist of both levels are byte
for byte those of release run R15 (SHA-256 prefixes: partition DEF
5b59ac47bd2b3a7d, top DEF 858ca2094ffbe244).

The patch
---------

Synthesis of the new RTL names the changed registers as before (the
partition's 56 ``u_route.older`` registers, the top's
``u_clocks.bank_aligned_n`` and eight ``u_clocks.port_bank_rst_n``). The
patch copies their fan-in cones from the new netlist into the routed base,
buffers each net at a cone's edge beside its driver, removes the gates that
fed only the old fan-in, places the new cells with every released cell
locked, repairs the changed registers' inputs with the released cells held,
and routes the changed nets again.

.. list-table:: Patch figures from sign-off's frozen check
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - cells added (cone, edge buffers, repair)
     - 284 (182, 102, 0)
     - 46 (20, 12, 14)
   * - cells removed
     - 118
     - 13
   * - cells resized, cells moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 537
     - 81
   * - router violations after the patch
     - 0
     - 0

Three faults of the first patch were found at sign-off and fixed before the
figures above:

* Without edge buffers, the partition's setup at SS fell by 49 ps in the
  flow's timing: the copied cones loaded ``u_clocks.logic_rst_q`` with three
  far pins and 23 fF, behind the hold buffers that the released paths had.
* The top's worst setup at SS fell from +109.7 to +95.5 ps (phase register
  to ``u_clocks.port_bank_rst_n[4]``). The copied multiplexer of each
  partition's bank reset was placed in the middle of the die and drove its
  register over about 200 um. The cell that drives a changed register now
  starts beside it, and the changed registers' inputs are repaired with 60 ps
  of margin: 14 buffers, and the top's worst setup came back to +109.75 ps.
* Hold repair over the whole top put 20 hold buffers on released scan
  paths that the flow's own view reads closer than sign-off. The repair now
  leaves every endpoint but the changed registers' inputs out.

Timing of the patched layouts
-----------------------------

Sign-off's slack check on the patched layouts against release run R15, in
ps (worst setup and hold of each mode and corner):

.. list-table::
   :header-rows: 1

   * - Item
     - R15
     - R16
   * - partition setup, func SS / FF
     - +52.2 / +187.8
     - +50.3 / +188.4
   * - partition hold, func SS / FF
     - +45.2 / +12.6
     - +45.2 / +12.6
   * - top setup, func SS / FF
     - +109.7 / +308.4
     - +109.8 / +309.8
   * - top hold, func SS / FF (bank-link inputs, pending)
     - -183.2 / -118.7
     - -183.2 / -118.7

The partition's setup at SS lost 1.9 ps on the same path as before, from
``xbar_in_src[2]`` to ``u_route.in_src[2]``, and the path itself is
unchanged: data path and capture clock agree to 0.1 ps. Sign-off counts the
input's budget from the clock pin of the register whose arrival lies at
the mean at every corner. That register changed from
``u_egress.queue_head_last[1]`` (315.4 ps) to
``u_route.u_table.g_entry[9].header_high[21]`` (317.7 ps), because the
patch's new wires added coupling to 99 of the partition's 816 clock nets
(up to 0.68 fF on a leaf that clocks ``u_route.older``), and with it the
whole input budget moved by 2.3 ps. The clock wires themselves were not
rerouted. Routing the new nets on M2 and M3 alone, away from the clock
layers, was tried and stopped: after six passes the router still had about
44,000 violations. This loss is listed as a miss against the aim that the
patch leaves every class of timing no worse than release 1.0.

Sign-off's logic, layout, decks and timing groups then ran on the final
patched layouts of both levels (``signoff run ... --only
logic,layout,decks,timing``). The partition passed all 22 checks of those
groups, frozen, equivalence with the new synthesized netlist and with the
RTL, DRC and LVS among them. The top passed 20 and left open only slack
and electrical, on the two items of ``signoff/pending`` whose reason
starts with 'tool:' (hold at the bank-link inputs, -183.2 ps at SS, and the
buffers at the bank-link ports). The top's run took 63 minutes, most of
them in DRC. The function
group and the levels check were left to the release run.

The project's own checks (``make -k own-checks``) passed on the patched
layouts but for the partition's utilization target, which rose from 58.9%
to 59.0% with the patch's cells. Flat timing: setup +39.6 / +303.8 ps and
hold +37.0 / +1.9 ps at SS / FF, against +39.6 / +302.7 and +37.0 / +1.9
on the release 1.0 layouts.
