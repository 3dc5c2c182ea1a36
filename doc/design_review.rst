Design review
=============

The specification was reviewed twice before design work by reviewers who
had taken no part in it. They worked concrete cases through it and reported
only faults they could show. DR-1 to DR-13 come from the first review and
DR-14 to DR-18 from the second, which looked at the fixes of the first. The
fixes are in the specification and the interface document. Where a later
finding replaced an earlier fix, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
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
       The tag fix is replaced by DR-16.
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

None of the covering runs has been made yet. Their results go into
``runs/`` as they are made.
