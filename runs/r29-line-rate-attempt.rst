R29: the port at line rate, an ingress pool inside one register file
===================================================================

This run tried to reach the port's line rate on the shuffle (goal 0.99
words per core cycle each way) without a second ingress register file. The
organisation that R10 blamed was replaced: the ingress buffer became one
pool of packet slots shared by the eight links, and whole requests waited in
one queue for each destination port, so that a port could offer every
destination it had traffic for. The top's allocator got a second pass. The
best figure reached was 0.8724 with release 1.3's bench and 0.8651 with the
bench of R27, against 0.99, so main keeps release 1.3's RTL, plan and
models. Commit b10bf8c holds the whole derivative (RTL, plan and models),
whose bench and models run as they stand, and the commit after it returns
main to release 1.3.

The derivative
--------------

The plan (specification, sections Ingress pool and Crossbar and pipeline,
at commit b10bf8c) kept the pins, clocks, modes, macros, credit scheme,
traversal, latency and ring of release 1.3. In short:

* The 128 words form 25 slots of five words. Every packet takes one slot
  from the write of its header to its release, a request at its grant and a
  completion after its last word is read.
* ``rx_admit`` shows a slot set aside for the link's next request. The port
  counts free slots ``F`` and slots owed to links ``O``, sets slots aside once
  per clk_bank cycle while ``F - O - 1`` covers them, and writes a completion
  header only while ``F - O >= 1``, so one slot is always left for
  completions. A link holds at most six request slots.
* Whole requests join a linked queue for their destination port, in the
  order they became whole. The route unit judges the head and the second
  entry of each queue, and the entry behind it for back-to-back offers.
* The allocator makes a second pass among the sources and destinations that
  the first pass left unmatched, with round-robin arbiters of its own; the
  first pass's input pointers move only on its own grants.

Review and model
----------------

The plan was given to a reviewer who had not written it, with the
requirements and the plan only. Its twelve findings, and what the RTL of
b10bf8c does about each:

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - In the derivative's RTL
   * - A request's slot is released at its grant, so a header bound to it can
       land before the old words are read
     - high
     - not a fault as built: word ``k`` is read at ``n+k`` and a new word
       ``k`` lands at ``n+2+k`` at the earliest; no assertion was written
   * - A bank with registered inputs sees ``rx_admit`` a cycle late, which
       caps back-to-back five-word packets at 0.909, or starts a header on a
       slot already used
     - high
     - slots are asked for two beats before a packet ends, a second slot is
       given while eight more stay unclaimed, and the bank-side register
       drops admit on the edge where a request header moves
   * - A bank's READs to different ports can be issued, and answered, out
       of the order it sent them
     - high
     - fixed: a link's READs carry a sequence number and are offered in
       order (the message model found the same case, below)
   * - The second entry of a queue, or a second READ, offered on credit or a
       tag that the first already took
     - medium
     - judged against the credit left after the head, and the second ready
       tag, as release 1.3 does
   * - One link served per clk_bank cycle when slots are short, and the
       sizing left out set-aside and owed slots (17 slots, not 15)
     - medium
     - fixed: as many links as ``F - O - 1`` covers, in turn
   * - Four links at their cap of six starve the other four
     - medium
     - open: no per-link minimum was built
   * - With the pool full of requests, completions pass one slot at a time
     - medium
     - open: one slot is kept, not two to four
   * - A set-aside slot and its header leave ``O`` for a cycle
     - medium
     - not a fault as built: the slot becomes owed in the cycle the header's
       first beat is taken
   * - No rule says which queue gets a freed tag
     - medium
     - offers rotate among the 16 candidates, so every READ head gets a turn
   * - A register before the grant cannot cut the two-pass loop
     - medium
     - no register was added; both passes stay in one cycle
   * - Admit after a bank reset against the cap of six
     - low
     - wording, not changed
   * - A header sent without admit counted twice in ``O``
     - low
     - not a fault as built: it is owed only once it is served

The message model of the protocol, extended in the same commit with the
pool, the set-aside slots, the kept completion slot and the cap (pool of
four and of three slots, 3.26 and 2.85 million states, 239 s and 200 s),
found a bank's later READ issued and answered before its earlier one, the
third finding above. With READs in order it found no other counterexample.

Variants
--------

Each figure is the bench's ``port_words_per_cycle`` on the shuffle and
``random_words_per_cycle`` on random destinations, in the simulator. The
bench of release 1.3 (commit 547ff10) reads the link outputs half a core
cycle after their edge; the bench of R27 reads them before the next edge and
starts a bank's request in the cycle after, as a bank with registered inputs
does. Rows marked workload ran only the workload run, in a copy of the bench
in the build folder with a probe of the shuffle window.

.. list-table::
   :header-rows: 1

   * - Variant
     - Bench
     - Shuffle
     - Random
   * - release 1.3 (R26)
     - 1.3
     - 0.807
     - 0.8303
   * - second allocator pass alone
     - 1.3
     - 0.8277
     - 0.8655
   * - pool and destination queues, one pass
     - 1.3
     - 0.8574
     - 0.8765
   * - the same, as many links set aside as the pool covers (workload)
     - 1.3
     - 0.8570
     - 0.8810
   * - the same with the second allocator pass (workload)
     - 1.3
     - 0.8749
     - 0.9090
   * - release 1.3 (R27)
     - R27
     - 0.8085
     - 0.8293
   * - pool, queues and two passes, admit at the last beat (workload)
     - R27
     - 0.8651
     - 0.8955
   * - the same, admit two beats early with a second slot (b10bf8c)
     - R27
     - 0.8601
     - 0.9052
   * - b10bf8c on release 1.3's bench
     - 1.3
     - 0.8724
     - 0.9042

Cost at first synthesis, slow corner, ideal clocks (synthesis's own
report):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.3
     - b10bf8c
     - Worst path of b10bf8c
   * - partition, cells and registers
     - 35,960 and 12,840
     - 39,061 and 13,537
     - -108.8 ps, total -33.1 ns: a link's set-aside count through the
       owed-slot sum, the completion-room test, the ingress write arbiter
       and the append into a destination queue's second entry
   * - top, cells and registers
     - 14,033 and 2,998
     - 15,517 and 3,110
     - -30.7 ps, total -0.63 ns: a destination's grant flag through both
       passes into a second-pass input pointer, 26 levels

Neither level of b10bf8c was placed.

Cause
-----

A probe of the shuffle window of b10bf8c (R27 bench) shows that credit, not
the ingress, now holds the figure. Port 0 had 3.35 destination-queue heads
waiting per cycle, and 2.84 of them lacked credit for their destination;
the top's queues were never close to full. A source had heads at the top
for 3.61 of its eight destinations. At port 1 the tx links moved a beat in
0.887 of their cycles and waited with the egress queue of their bank empty
in 0.051.

The pool is not the limit. The same RTL with 18 and 21 slots in place of 25
gave 0.8666 and 0.8640 (workload). A copy that returns a token every four
words in place of eight, which the credit scheme does not allow, gave
0.9283: finer tokens free on average about two words of each 16-word share,
and that alone was worth 0.07.

In the shuffle each source and destination pair carries one five-word packet
per step of 40 core cycles, to one bank, whose tx link is busy for the whole
step. The pair's credit is held from the offer until its token returns:
about 12 cycles to the egress, the wait for the bank's tx link, the drain of
the packet at one word in 8 cycles, 32 cycles on average until eight words
of the pair have left, and the ring. At full rate that is 8 to 12 of the 16
words before any queueing, so the queueing that a crossbar loaded to 99%
needs does not fit in the share. A link's rx side, the crossbar and every
tx link all run at exactly the line rate in this traffic, so no stage has
slack to absorb it.

Bench items that fail on b10bf8c
--------------------------------

With release 1.3's bench: ``reads`` (0.418 of full read rate, below 0.9 of
0.484) and ``starvation`` (a long packet waited 110 clk_bank cycles against
64). With the bench of R27 also ``short`` (one-word packets at 0.666 against
0.98). The starvation bound comes from release 1.3's regions: a pool lets
up to 24 older requests to one destination go first, and the bound would
have to be derived again from the pool. The read rate and the one-word rate
were not traced to a cause. Earlier builds also failed ``streams`` (a
destination offered twice in three cycles) and ``reset_bank`` (completions
out of the order of a bank's READs); both were fixed in b10bf8c.

What was not done
-----------------

No variant reached 0.99, so, as planned for that case, no organisation was
written into main's RTL, the bench was not changed for the derivative's
rules, no mutants ran on it, neither level was placed, and no outline was
derived from it. The second slot for one-word packets, a per-link minimum
and more completion slots were not built. No variant with a different
credit share or token size was judged, because the credit scheme is fixed.
