R10: port throughput on the shuffle
===================================

The port's line rate is one word per core cycle each way. The workload run
of the bench now measures it on a shuffle, the traffic that the network is
built for, and keeps random destinations as a second measure. This run
measured the RTL as it stands and looked for what holds the figure down.
No RTL was changed.

Traffic
-------

In each of 64 steps every bank sends one write of a header and four data
words, the largest packet of the interface. At step ``k`` bank ``(p, l)``
(port ``p``, link ``l``) sends to port ``p xor l xor (k mod 8)``, link
``l xor (k div 8)``. Every step is a permutation of the 64 banks, and the
eight banks of a port go to eight different ports, so no bank link and no
port is offered more than its rate. Over the 64 steps each bank addresses
every bank once, itself included. A schedule of 63 steps without the self
step cannot spread every port over all eight ports, because every step then
sends one packet of each port back into its own port (504 in 63 steps),
while a port has only 448 ordered pairs of different banks.

A bank starts its next packet only when every bank has started the one
before, so the banks stay within one step of each other. Without this hold
the banks drifted over 12 steps within the window, and several sources then
address one destination link at once.

The bench checks the rule at the start of the run (every step a
permutation, every port spread over eight ports, every bank reached once),
and every delivered packet against the reference model. A copy of the rule
with the link term left out of the port failed the run at once with
``shuffle step 0 sends port 0 twice to port 0``.

The figure is the lowest of the sixteen port and direction rates over a
window of 1,000 clk_bank cycles (4,000 core cycles) after 150 clk_bank
cycles of warm-up. The random-destination traffic then runs in the same
run over 500 clk_bank cycles, because the bench already has twelve runs,
and reports ``random_words_per_cycle``. The power checks of both levels take
their activity from the shuffle's window, which the run prints as
``shuffle_from_ns`` and ``shuffle_to_ns``.

Figure
------

``signoff run signoff/monsoon_noc.toml --only lock,design,bench --out
build/signoff/bench`` on commit 90d6d51, whose RTL is that of commit 206889a:

.. code-block:: text

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 83 s
   figures: bench_shuffle_from_ns=663 bench_shuffle_to_ns=4663 bench_port_words_per_cycle=0.7956
   bench_random_words_per_cycle=0.8353 ...

.. list-table::
   :header-rows: 1

   * - Traffic
     - Lowest port and direction
     - Goal
   * - shuffle, banks held in step (``port_words_per_cycle``)
     - 0.7956
     - 0.99
   * - random destinations (``random_words_per_cycle``)
     - 0.8353
     -
   * - random destinations before this change, R04's traffic
     - 0.8445
     -

The goal is missed by 0.19. The sixteen rates lie between 0.7956 and 0.7995.
Longer windows in the simulator gave 0.8049 (2,000 clk_bank cycles) and
0.8119 (3,000), so the figure is still settling at the end of the window,
and no window reaches 0.82.

Loss by cause
-------------

A copy of the bench in the build folder counted, at every core cycle of the
shuffle's window, what each crossbar input and output did, and at every
clk_bank cycle what each bank link did. The counts below are the means over
the eight ports, as fractions of cycles (simulator, figure 0.7967 in that
run).

.. list-table:: rx bank links, per link and clk_bank cycle
   :header-rows: 1

   * - State
     - Share
   * - beat moved
     - 0.798
   * - bank held until the slowest bank starts the step
     - 0.105
   * - ``bank_rx_admit`` low, the request region full while a packet waits for its grant
     - 0.054
   * - first cycle after a hold, when the bank has just seen admit
     - 0.043
   * - ``bank_rx_ready`` low
     - 0.000

.. list-table:: Crossbar inputs, per source port and core cycle
   :header-rows: 1

   * - State
     - Share
   * - word moved
     - 0.799
   * - free, heads offered, every destination of those heads busy
     - 0.094
   * - free, a head to a free destination, not granted in the single pass
     - 0.039
   * - free, nothing offered: packet still arriving on its rx link
     - 0.053
   * - free, nothing offered: offer in the two cycles before the allocator
     - 0.004
   * - free, nothing offered: a head eligible, not yet offered (one offer a cycle)
     - 0.004
   * - free, nothing offered: age order or queue room
     - 0.003
   * - free, nothing offered: credit
     - 0.002
   * - free, no head anywhere in the port
     - 0.001

The crossbar outputs show the same split (0.097 with every source of their
heads busy, 0.039 lost in the pass, 0.065 with nothing offered). The tx links
moved a beat in 0.798 of their cycles and had nothing queued in the other
0.202, so the egress buffer, the tx links and the gearbox never held the
figure. Credit blocked 0.40 of the oldest waiting heads of a port on average,
but it left a crossbar input idle in only 0.002 of cycles.

The allocator moves a packet only when its source and its destination are
both free, for five cycles at a time, with no speedup. A port keeps on
average only 2.9 heads at the top for its eight destinations. Each link may
have one packet offered, and its 11-word region holds that packet and the
next one arriving, so a link has a packet offered for only about 21 of the
50 core cycles between its packets (21.2 cycles from offer to grant on
average). A source that comes free therefore often has heads only
to destinations that are busy, and the single pass loses a further 4% when
two sources pick the same destination. The late grants in turn keep the rx
region full (admit low), and every delay of one bank holds all others at the
next step, which together take 0.20 of the rx link cycles.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - Shuffle
     - Random
     - How
   * - RTL as it stands
     - 0.7967
     - 0.8337
     - simulator, bench of this run
   * - banks not held in step
     - 0.7676
     - 0.8203
     - simulator; banks 86 to 98 steps at the end, 1.76 oldest heads a port
       blocked on credit
   * - second allocator iteration, own round-robin pointers, unmatched
       sources and destinations only
     - 0.8294
     - 0.8678
     - simulator, RTL copy in the build folder
   * - the same, plus two packets offered a link and a region of three
       packets
     - 0.985
     -
     - cycle model of the crossbar
   * - the same, plus three packets offered a link and a region of four
       packets
     - 1.000
     -
     - cycle model of the crossbar

The cycle model is a Python model of the eight ports under the shuffle,
written for this run and not committed: links that deliver a five-word
packet every 40 core cycles while their region has room, at clk_bank edges
and with one lost cycle after a hold, one offer a port a cycle, the top's
queues of four, the separable round-robin allocator in packet mode, and
16 words of credit returned 70 cycles after each grant. It is optimistic by
about 0.07 against the RTL as it stands (0.863 against 0.797) and by 0.03
with the second iteration (0.858 against 0.829), and it did not show the
RTL's gain from the second iteration alone. The two last rows are therefore
estimates. In the model neither change reaches 0.95 alone: more packets
offered a link gave 0.880 to 0.884 with one iteration, and the second
iteration gave nothing without them.

Change that would reach 0.99
----------------------------

The change that the model puts at 1.000, with the margin that its
optimism needs:

* An ingress region of four five-word packets and the assembling word for
  each link, 21 words in place of 11, beside the five-word completion
  reserve. That is 26 words a link and 208 words a port, so the ingress
  buffer becomes two 128 x 64 register files.
* Up to three packets offered for each link. ``busy`` becomes a count, the
  ingress shows the route unit its first three descriptors for each link, and
  eligibility and age order cover them, so that a port keeps heads for most
  of its eight destinations at the top. One offer a cycle stays enough,
  because full rate needs 0.2 offers a cycle.
* A second allocator iteration among the sources and destinations that the
  first left unmatched, with its own round-robin arbiters. The allocator
  stays separable round-robin, and the grant, the traversal of two core
  cycles and the top's four-entry queues are unchanged.

.. list-table:: Estimated cost
   :header-rows: 1

   * - Part
     - Flops
     - Cells
     - Basis
   * - second allocator iteration, top
     - +112 (1,456 to 1,568)
     - +1,559 (7,251 to 8,810), 997 to 1,168 um2
     - synthesis of the allocator alone at the slow corner, RTL copy of
       this run
   * - route unit, each port
     - about +300
     - about +2,500
     - estimate: busy counts, start pointers and eligibility for 24 heads
       in place of 8; the unit measures 20,647 cells and 6,656 flops alone,
       most of them in the tag table
   * - ingress, each port
     - about +50
     - a second 128 x 64 register file (275 um2, 8.36 x 33.6 um)
     - estimate: wider pointers and counts
   * - the whole design
     - about +2,900
     - about +21,500 and eight register files
     -

The second iteration lengthened the allocator's worst path by about 254 ps
with the same crude port budgets (0.3 ns in and out of a 1.0 ns clock), and
the allocation loop is already the top's critical logic. The second pass may
therefore need a cycle of its own, which moves the grant from ``o+2`` to
``o+3`` and lengthens the credit loop and the read round trip by one core
cycle. The partition is already 38% over its planned size, and a third
register file has to fit beside the other two.

Not checked
-----------

* No variant with more offers a link or a larger region was built in RTL.
  Their figures are the model's.
* Neither timing nor the cost of the route unit and the ingress was
  measured. The allocator's figures come from synthesis with ideal clocks
  and a crude SDC written for it.
* The power check has not run with the new window, because this working copy
  has no layout. ``signoff validate`` accepts both configurations.
* Coverage passed after the bench change (3 of 3 items, with ``--only
  lock,design,bench,coverage,goals``), and the goals check of that run
  listed ``bench_port_words_per_cycle`` as open. Mutants were not run. The
  workload run's traffic changed, so the catch rates may move.
* The figure on a shuffle without the self step was not measured.
