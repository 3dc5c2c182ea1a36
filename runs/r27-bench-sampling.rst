R27: the bench reads rx_ready, rx_admit and irq with the other outputs
======================================================================

The bench used to read ``rx_ready`` and ``rx_admit`` on the falling edge
just after the ``clk_bank`` edge that launches them, and ``irq`` just after
its ``clk_half`` edge, while it read every other output on the falling edge
before the next edge. A value that reached the pins later than half a core
cycle plus the drive was read a cycle late, which is why the timed runs at
SS needed a drive of 0.42 ns (R22). The RTL was not changed.

Change
------

Every read of these three pins now comes from the sample that the bench
takes with the other outputs of the same clock, before the next edge. The
bank step uses ``rx_ready`` and ``rx_admit`` of the cycle that has just
ended, so a bank starts a request one cycle after the sample that shows
admit, as a bank with registered inputs would. The checks of the links
leaving reset, of the bank reset pulses, of link 7's ``rx_ready`` in the
ingress arbiter case, of admit after the cut packet, of the final beats
held on port 3 and of ``irq`` wait for that sample and judge the cycle that
it belongs to. A request offered as soon as a link opens now moves two
``clk_bank`` edges after the first open cycle, not one, and the check of
those requests expects that. The traffic, warm-up, window and figure lines
of the workload run are those of commit 547ff10.

Results
-------

``make bench`` passed all twelve runs (16 of 16 items, 132 s), as it did
before the change (136 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``port_words_per_cycle`` (shuffle)
     - 0.807
     - 0.8085
   * - ``random_words_per_cycle``
     - 0.8303
     - 0.8293
   * - ``bank_latency_cycles``
     - 7
     - 7
   * - streams, 1 and 8 hops
     - 0.617, 0.400
     - 0.617, 0.400
   * - credit loops, 1 and 8 hops
     - 28, 44
     - 28, 44
   * - ``read_words_per_cycle``
     - 0.5543
     - 0.5543
   * - ``short_words_per_cycle``
     - 1.0
     - 1.0
   * - ``long_packet_wait_cycles``
     - 38
     - 38

The two workload figures moved because a bank whose ``rx_admit`` or
``rx_ready`` changed on the last edge now starts its next request a cycle
later or earlier than before, which changes the order in which the random
and shuffle traffic meets at the ports. The shuffle's banks were held for
the slowest in 0.1109 of link cycles, against 0.1201 before. The other
runs give the same outcomes with other cycle numbers, for example:

.. code-block:: text

   irq: clear started at 19:           stays set
   reset: pulse from phase 1 low on core edges 10910 to 10911, links in reset on edges 10916 to 10916, rx_ready from 10920, 8 of 8 ports as stated, 0 links admit later
   bank reset: 8 of 8 requests offered as soon as the links opened moved at clk_bank cycle 715

A late output
-------------

A copy of ``monsoon_port_rx_link.v`` in the build folder delayed
``rx_admit`` by 2 ns after ``admit_bank``, inside the 4 ns ``clk_bank``
cycle and before the latest arrival that the output budget allows. Both
benches were built on it and run once with ``test=align`` and
``test=reset_bank``.

.. list-table::
   :header-rows: 1

   * - Bench
     - ``rx_admit`` 2 ns late
     - ``rx_admit`` 5 ns late
   * - before the change
     - FAIL in both runs
     - not run
   * - after the change
     - PASS in both runs
     - FAIL (``align``)

The bench before the change failed at start-up with ``BENCH FAIL bank 0:
rx_ready high and rx_admit low in its first clk_bank cycle after the
start-up reset``, because it read the pin before the delayed value arrived.
The present bench reads the value that the design delivers in that cycle.
With the delay past the next edge it fails on the same line, so the check
still acts.

Misses and weaknesses
---------------------

* The timed runs (``make timing-sim``) were not repeated, so the claim that
  a drive below 0.35 ns now passes at SS is not shown, and the drive rule
  still takes the latest drive.
* With registered reads, a bank that has just sent a header-only request
  can start the next request on an admit that does not yet count that
  header. The admit rule of the interface leaves no room for that case, and
  the bench neither keeps its banks from it nor counts it.
* The late-output cases delayed ``rx_admit`` alone, at one value each, and
  ran two bench runs. ``rx_ready`` and ``irq`` were not delayed.
* The mutant draws were not run with the changed bench.
