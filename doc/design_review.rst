Design review
=============

The specification went through two reviews before design work. Each worked
concrete cases through it, for example two banks that read from each other
in long batches, a bank reset eight beats into a packet or a duplicated
token at a counter of 7, and reported only faults that such a case showed.
The first review gave DR-1 to DR-13, seven of them high, on deadlock,
credit and starvation, resets and clock phase, allocation, the read round
trip, area, IR drop, latency and the timing views of the divided clocks.
The second worked through the fixes of the first and gave DR-14 to DR-18,
four of them high. It showed a barrier that completes before its data has
landed, commands lost at a busy port, tags lost at a bank reset, an align
pulse that sets no phase in reset, and nine-word packets that leave a
link's ingress space room for only one. DR-16 and DR-17 replace or complete
the fixes of DR-5 and DR-6, and DR-18 shortens the packets of DR-3 and
DR-12.

The fixes are in the specification and the interface document. Where a
later finding replaced an earlier fix, the table says so. The last column
names the check that the review asked for. The checks that were made, and
their results, follow in the next section.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Check asked for
   * - DR-1
     - high
     - Banks 0.0 and 1.0 each issue a long batch of reads to the other. Each
       side's requests use up its credit and fill its ingress queue, each
       completion waits behind its own bank's blocked requests, no token
       returns, and both ports hang.
     - Two classes from the bank on. Completions have their own ingress
       space, need no credit and land in the tag table. A bank starts a
       request only while ``bank_rx_admit`` is high, and takes tx beats
       without waiting on its rx link.
     - Murphi message model. Bench run of crossing read batches with a
       stalled bank.
   * - DR-2
     - high
     - Port 0 sends all its traffic to port 1. Tokens return over 8 hops,
       so the 16-word window gives about half rate. At full rate the ports
       return 2 tokens per clk_half cycle over 4.5 hops, which fills a ring
       that carries one token a flit.
     - Credit flits carry four token slots that stops fill in passing,
       about a quarter of the ring at full rate. Port rate is reached with
       traffic spread over several destinations, and the specification
       gives the single-stream ceiling at each ring distance.
     - Workload run, ``FIGURE port_words_per_cycle``. Single streams at 1
       and 8 hops against the stated ceilings.
   * - DR-3
     - high
     - Banks 1 to 7 of port 0 stream eight-word packets to port 1 while
       bank 0 holds a nine-word packet for port 1. Each token restores 8
       credits, which an eight-word packet takes at once, so bank 0 waits
       for ever.
     - Credit for a destination goes to waiting heads in age order. Since
       DR-18 no packet needs more than one token's credit.
     - Murphi pipeline model (no starvation). Bench run of this pattern
       with the longest and shortest packets.
   * - DR-4
     - high
     - The dividers are held in ``rst_n`` and released with the logic, so
       the ring stops, mailbox engine, AXI4-Lite slave and gearbox bank
       side see no clock edge while in reset.
     - The dividers leave reset first. The logic reset ends at least 8
       clk_core cycles later on a phase-0 cycle.
     - Four-state reset simulation. Divider phase simulation.
   * - DR-5
     - high
     - ``rst_bank_n`` arrives after 8 of 18 beats of a packet. The core
       side keeps part of it and frames the next packet wrongly. A lost
       completion never frees its tag, and in-order delivery stops every
       later read of that bank.
     - ``rst_bank_n`` clears both sides of the gearbox. Partial packets
       are dropped, and a packet cut on a tx link is read out for credit.
       The tag fix is replaced by DR-16. Release 1.5 narrows the clear to
       the packet open on each link, so whole packets in the gearbox are
       kept.
     - Murphi message model. Bench run of ``rst_bank_n`` in mid-traffic
       with an access in the first cycle after it ends.
   * - DR-6
     - high
     - The reset synchronizer shifts the dividers' start by a clk_core
       cycle from one reset to the next, and no pin fixes their phase, so
       the bank and AXI4-Lite budgets have no reference. Align could not
       change the phase.
     - The host owns the phase. In reset, align restarts every divider at
       phase 0 a fixed time after it is sampled. Outside reset it is only
       compared, and a mismatch is recorded. Completed by DR-17.
     - Divider phase simulation with align at each of the four phases.
       Bench run of align in mid-traffic.
   * - DR-7
     - medium
     - The allocator frees a path when it sees ``last`` at the top
       register, so the next packet starts two or more cycles later and
       one-word packets move at a third of the rate.
     - Each offer carries its length. The allocator counts down and grants
       the next packet so that it follows without a gap, and checks
       ``last`` against the count.
     - Bench run of back-to-back one-word packets at full rate.
   * - DR-8
     - medium
     - The read round trip before the bank answers is about 100 core
       cycles. At 32 tags (128 cycles) a bank has about 30 cycles to
       answer, and at 24 tags none.
     - ``TAGS`` is still set from the first synthesis. The specification
       adds up the round trip and states the answer time that full read
       rate allows at the chosen value.
     - Bench run of reads at full rate with that answer time.
   * - DR-9
     - medium
     - A duplicated token arrives at a counter of 7 and gives 15, which is
       no excess. The share later overflows the buffer and corrupts its
       linked queues.
     - The destination counts each share and drops and reports a packet
       that would pass 16 words. A test register injects tokens. Tokens
       are lost only by reset.
     - Bench runs of both credit errors.
   * - DR-10
     - medium
     - At 54% utilization an 8,500 um2 partition holds about 4,000 um2 of
       cells, but the tag table alone is about 3,000 um2 of scan flops and
       all flops about 4,500 um2.
     - The partition is sized at about 11,800 um2 (90 x 132 um, die 551 x
       276 um), to be recomputed from the first synthesis.
     - First synthesis and placement. Utilization script.
   * - DR-11
     - medium
     - A partition fed over its own pins drops about 0.2%, while the top's
       grid ending on M7 needs more than 2.0%.
     - The 3% is split as 0.75% in a partition and 2.25% at the top, with
       wide M7 straps fed at every bump.
     - Sign-off IR check at both levels.
   * - DR-12
     - medium
     - A nine-word packet spends 17 clk_bank cycles in serialization, so a
       first-beat bound of 9 holds only for short messages.
     - The latency figure counts the network's own delay for every length.
       Since DR-18 the longest packet is five words.
     - Latency run, ``FIGURE bank_latency_cycles`` over all lengths.
   * - DR-13
     - high
     - The divided clocks existed only inside the partitions, so the
       partition view timed bank and ring pins against clk_core. At the top
       a bank input with 1.6 ns input delay failed against a 1.0 ns
       relation, and ring hops were timed at 1 ns.
     - Each partition drives its divided clocks out and takes them back,
       and the top creates ``clk_half_p<p>`` and ``clk_bank_p<p>`` on the
       ``_o`` pins.
     - Top sign-off timing in mode ``func``, compared path by path with
       the flat timing script on a bank-link path and a ring hop.
   * - DR-14
     - high
     - With arrivals sent by the source port, the last write of a
       transfer waits behind other traffic on a busy destination tx link
       while its arrival completes the barrier, and the host reads data
       that has not landed.
     - The header carries the barrier group and a final flag. The
       destination port sends the arrival once the destination bank has
       taken the last beat of the final packet.
     - Bench mailbox-and-barrier run with a contended destination link.
   * - DR-15
     - high
     - The engine sends eight commands to one bank while its tx link is
       busy. The port has no room or flow control for them, and all but
       one are lost.
     - Each port has one command register. The engine sends a port its next
       command only after that port's TAKEN flit.
     - Bench run that starts several descriptors for one source bank.
   * - DR-16
     - high
     - ``rst_bank_n`` in mid-traffic loses tags for good in three ways: a
       READ cut on a tx link, a completion half received, and a READ that
       the bank's reset swallows. Retiring tags until their completions
       arrive waits for ever in the last two cases.
     - At a bank reset every requester flips its tag epoch and frees all
       tags, and old-epoch completions are discarded. The suggested empty
       completions were not taken, because the network cannot tell which
       READs a reset bank will still answer. Tag values recur after a
       second bank reset, so bank resets must be at least 8,192 core
       cycles apart.
     - Bench run of ``rst_bank_n`` in mid-traffic, repeated, then reads at
       full rate.
   * - DR-17
     - high
     - An align pulse while ``rst_n`` is low sets no phase, because the
       dividers only start when ``rst_n`` is released.
     - A two-bit phase counter at the top that align loads and no reset
       clears. The dividers are released only at its phase 0. The host
       gives one align pulse before ``rst_n`` first rises.
     - Divider phase simulation with align at each of the four phases and
       the reset released at every phase.
   * - DR-18
     - medium
     - Nine-word packets leave a link's ingress space room for one packet,
       so the link idles while each packet waits for its grant and the
       port cannot reach one word per core cycle.
     - A packet is a header and at most four data words. Banks split longer
       transfers.
     - Workload run, ``FIGURE port_words_per_cycle``.

Coverage at release 1.0
-----------------------

The bench runs named below are the twelve runs of the testbench. Release
run R15 ran all twelve on the RTL and on the synthesized and routed
netlists, in the sign-off runs of both levels, and every one passed. The
protocol models were run when they were written, with the results in the
Protocol models document, and run neither in CI nor in sign-off. A finding
is partly covered where a named part of its case is not exercised.

.. list-table::
   :header-rows: 1
   :widths: 6 44 30 20

   * - Id
     - Covered by
     - Result
     - Status
   * - DR-1
     - Message model, whose checks include deadlock freedom. Bench run
       ``crossing``: banks 0 and 8 (ports 0 and 1) send each other 24
       READs, bank 8's tx link stalls, and completions must still reach
       bank 0 during the stall.
     - model: no error in 2,674,257 states; ``crossing`` passes (R15)
     - covered
   * - DR-2
     - Bench run ``workload`` (``FIGURE port_words_per_cycle``). Bench run
       ``streams``: one-word streams at 1 and 8 ring hops, each judged
       against 16 words over its own measured credit loop, and the loop's
       growth of about 2 core cycles a hop.
     - 0.7956 against 0.99, open (``signoff/pending``); streams pass at
       0.617 and 0.400 with loops of 28 and 44 cycles, read at the tx
       pins in whole clk_bank cycles (R15)
     - partly: ``make stage-trace`` holds the loops from fresh shares to
       the specification's 27 and 41 cycles and the RTL's one-word streams
       to 16 / (24 + 2h), the simulation's loop, which copies a token count
       on the clk_half edge that changes it. The specification's ceilings
       for silicon (0.57 and 0.38, loops of 28 and 42 cycles) are seen only
       on a copy with a late token copy (0.572 and 0.383)
   * - DR-3
     - Route model, whose checks include age order, and which found this
       case when age order was replaced by a fixed priority. Bench run
       ``starvation``: one link sends five-word packets against four-word
       writes from the other seven links of its port to one destination
       port, at two pairs of ports.
     - model: no error in 2,870,104 states; worst wait 38 clk_bank cycles
       against 64 (``FIGURE long_packet_wait_cycles``, R15)
     - partly: one-word packets, the shortest, are not run against the
       long one
   * - DR-4
     - Four-state reset simulation (``tests/run_reset_x.sh``). Divider
       phase simulation (``tests/run_phase.sh``). Bench run ``reset_core``,
       whose link and AXI4-Lite outputs must go quiet during the whole
       reset, which they can do only while the dividers run.
     - no control output unknown in 400 cycles after reset; phase test 0
       mismatches; ``reset_core`` passes (R15). R13 saw ``reset_core`` fail
       with the dividers stopped one cycle after ``rst_n`` falls.
     - covered
   * - DR-5
     - Bench run ``reset_bank``: the bank reset cuts packets on most rx
       links in mid-traffic, drops a held command and is followed at once
       by a READ. The message model covers the epoch rule but takes a
       packet partly received as never sent.
     - passes (R15); R13 saw it fail on mutants 17 and 23
     - covered
   * - DR-6
     - Divider phase simulation with align at each of the four phases.
       Bench run ``align``: pulses in phase and 1, 2 and 3 cycles out of
       phase in mid-traffic, each recorded in ``STATUS`` and cleared.
     - 0 mismatches at each phase; ``align`` passes (R15)
     - covered
   * - DR-7
     - Bench run ``short``: one-word packets from every bank.
     - 1.0000 words per core cycle against at least 0.98 (R15)
     - covered
   * - DR-8
     - Bench run ``reads`` with ``+answer_cycles=1``.
     - 0.5543 of full read rate against 0.5981 at the measured answer
       time of 4 core cycles, which passes at 0.9 of it (R05, R15)
     - covered
   * - DR-9
     - Bench run ``credit``: an excess token at a full counter, a
       duplicated token that overflows a share, a two-token slot, and
       duplicated tokens on the shares of ``tests/cases``.
     - every packet over a share is dropped and counted, and the shares
       take 16 words again; passes (R15)
     - covered
   * - DR-10
     - First synthesis (R01) and placement (R02). The project's targets
       check on the partition.
     - 37,304 cells; 53.9% placed, 58.9% routed against 54% within 3
       points, which fails and is open (R15)
     - covered
   * - DR-11
     - Sign-off IR check at both levels.
     - partition 0.343% against 0.75%, top 0.379% against 2.25%, both
       estimates without a bump map (R15)
     - covered
   * - DR-12
     - Bench run ``latency``: reads and writes of 0 to 4 data words on an
       idle network.
     - 7 clk_bank cycles against at most 9 (``FIGURE
       bank_latency_cycles``, R15)
     - covered
   * - DR-13
     - Top sign-off timing in mode ``func``. Flat timing, which prints the
       bank-link path of port 0 against ``clk_bank_p0`` (4,000 ps) and the
       ring hop from port 3 to port 7 against ``clk_half_p7`` (2,000 ps).
     - top setup +109.7 ps; top hold at the bank-link inputs open as a
       fault of the check; flat timing meets at SS and FF (R15)
     - partly: the path-by-path comparison of the two has not been made
   * - DR-14
     - Bench run ``mailbox``: every bank of port 3 holds the last beat of a
       final packet, and the barrier count must stay 0 until the beats
       move; two final packets back to back into every bank.
     - passes (R15); R13 saw it fail on mutant 96
     - covered
   * - DR-15
     - Bench run ``mailbox``: 24 descriptors with random source banks, so
       ports take commands in turn. Bench run ``reset_bank``: a command
       held on a stalled bank, and the port takes the next one.
     - passes (R15)
     - partly: no run starts several descriptors for one source bank on
       purpose
   * - DR-16
     - Bench run ``reset_bank``: two bank resets in mid-traffic, at least
       8,400 core cycles apart, with a completion cut on the crossbar and a READ
       at once after the second. Message model with up to two bank
       resets.
     - old-epoch completions discarded and the new READ gets its own
       data; passes (R15); model: no error
     - partly: no reads at full rate follow the resets
   * - DR-17
     - Divider phase simulation with align at each of the four phases.
     - 0 mismatches at each phase (R15)
     - partly: the simulations release ``rst_n`` at fixed offsets from
       phase 0, so release at every phase is not exercised
   * - DR-18
     - Bench run ``workload`` (``FIGURE port_words_per_cycle``).
     - 0.7956 against 0.99, open after three attempts (R04, R10,
       ``signoff/pending``)
     - covered, goal not met

Defects found after release 1.0
-------------------------------

Two defects were found after release 1.0 by reading the RTL against the
interface document. No check of release 1.0 exercised either case: the
bench held ``rst_bank_n`` low for 8 or more core cycles, and no bench run
checked the order of two heads that start waiting in one core cycle. Both
are fixed in release 1.1, by a functional patch on the release 1.0
layouts, and the interface now says that the same cycle is a ``clk_core``
cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Covered by
     - Result in release 1.1
   * - D-1
     - The top samples the synchronized ``rst_bank_n`` only in phase-0
       cycles, so a pulse of two or three ``clk_core`` cycles can be lost,
       where the interface allows two.
     - bank-reset pulses of two cycles in bench run ``reset_bank``, from
       each phase on an idle network and in mid-traffic, with their timing
       at the link pins
     - fails on release 1.0, where the pulses from phases 0 and 3 reach no
       port (R16); passes on release 1.1 (R18)
   * - D-2
     - Heads to one destination that start waiting in the same cycle keep
       the order that their links last had, where the interface orders
       them by link, lower first.
     - heads of links 3 and 6, then 4 and 7, of one port that start
       waiting in one core cycle, in bench run ``starvation``
     - fails on release 1.0, where links 6 and 7 go first (R16); passes on
       release 1.1 (R18)

Coverage added in release 1.3
-----------------------------

Release 1.3 changes only the bench and the project's checks. The rows
below are those whose coverage changed, with the result of release run
R26, which ran every check on the release 1.2 layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 44 30 20

   * - Id
     - Added check
     - Result
     - Status
   * - DR-4, DR-6, DR-13
     - Timed runs of the die (``make timing-sim``): the bench runs
       ``align``, ``reset_bank``, ``mailbox``, ``credit`` and
       ``reset_core`` on the final netlists with the routed delays, at SS
       with maximum and at FF with minimum delays, so that every
       ``clk_core`` to ``clk_half`` or ``clk_bank`` crossing runs in the
       order that the clock tree gives it.
     - every run passes at both corners, with no timing check failed
       after reset (R26)
     - covered; the comparison of the top's view with flat timing path by
       path (DR-13) is still not made
   * - DR-5, DR-16, D-1
     - Bench run ``reset_bank``: every bank-reset pulse, from each phase,
       idle and in mid-traffic, is judged at every port against the
       latencies that the interface now gives (5 to 8 core cycles to the
       link pins low, 8 to 11 to ``rx_ready`` high), and one pulse cuts a
       packet on all 64 rx links.
     - passes (R26); one synchronizer stage more or less fails (R23)
     - covered
   * - DR-15
     - Bench run ``mailbox``: one command over each of the 64 tx links,
       each waited on until its bank has taken it.
     - passes (R26)
     - covered
   * - DR-9
     - Bench run ``credit``: 21 ``TOKEN_INJECT`` writes back to back while
       seven ports stream, each answered within the bound that the
       interface now gives for an injected slot.
     - passes (R26)
     - covered
   * - D-2
     - The interface now gives the cycle in which a request head starts
       waiting, and bench run ``starvation`` holds the meeting cycle to
       it.
     - passes (R26); a port pipeline longer or shorter by 1 to 3 core
       cycles, and longer by 4, fails (R23)
     - covered
