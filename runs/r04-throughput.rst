R04: port throughput against the 0.99 goal
==========================================

The workload run spreads each port's traffic over all eight ports, with
reads among the writes, and reports the lowest of the sixteen port and
direction figures. It gave 0.8385 words per core cycle on commit c58b958,
against the goal of 0.99.

Probes on a copy of the RTL counted, per link and clk_bank cycle, why a link
was idle while its bank had something to send or its port had something
queued (8 ports x 8 links x 500 cycles):

.. list-table::
   :header-rows: 1

   * - Side
     - Beats moved
     - Main idle cause
   * - rx
     - 84.8%
     - ``rx_admit`` low, 15.1% of link cycles, always on the word rule
   * - tx
     - 84.4%
     - nothing for the bank (6.2%), a word landing after the last load
       point of its clk_bank cycle (5.9%), words still in the egress queue
       (3.5%)

Admit falls because granted packets wait at the crossbar. From offer to
grant a packet waits 19 core cycles on average (90th percentile 39), and the
eleven-word request region of a link holds only two packets, so the next
header cannot be taken. The eight links of a port finish equal-length
packets together, so the last of eight five-word packets waits about 35
cycles even without contention from other ports.

Fix (commit 9773fae): a request's ingress words are freed at its grant
instead of after its last read, and admit is registered one cycle later.
Longer windows show the mean of the sixteen figures rising by 0.006 to
0.013, but the lowest figure stays near 0.83.

Experiments on scratch copies measured what the specified buffer sizes
allow (2,000 clk_bank cycles):

.. list-table::
   :header-rows: 1

   * - Variant
     - Lowest
     - Mean
   * - RTL after the fix
     - 0.8305
     - 0.8372
   * - ideal greedy maximal-matching allocator
     - 0.8201
     - 0.8317
   * - 16-word request region per link
     - 0.8597
     - 0.8663
   * - 27-word region, several offers per link, ideal allocator
     - 0.8928
     - 0.9024

The request region is the largest lever, and even with every idealization
the figure stays near 0.90, because multi-word packets contend without
preemption in a crossbar with no speedup. The goal stays open. Reaching it
needs a different buffer or crossbar organization, which the specification
does not give.
