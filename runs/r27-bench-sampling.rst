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

Mutant 4 in mode shift
----------------------

The partition's mutant 4 survived the change above. Its draw caught 27 of
30 with the bench of commit 6c7988a (survivors 4, 16 and 29), against 28 of
30 with release 1.3's bench (survivors 16 and 29). Sign-off inverts the
whole next value of ``admit_q`` of link 5 in the ingress, so the register
loads 0 in the logic reset and toggles in every cycle in which it would
hold. In mode ``func`` the rx link's ``admit_bank`` takes ``admit_q`` only
at ``clk_bank`` edges, where the simulator gives it the true value. In mode
``shift`` every register runs on the scan clock, which the bench makes
follow ``clk_core``, so the link pins can change on every core edge. After
the whole reset into mode ``shift``, link 5 shows ``rx_ready`` high and
``rx_admit`` low in its first open core cycle. Release 1.3's bench read the
pins just after the ``clk_bank`` edge and saw that cycle. The bench of
commit 6c7988a reads them once a ``clk_bank`` cycle, before the next
``clk_bank`` edge, when ``rx_admit`` has already risen.

The interface document (Clocks and resets, Bank reset latency) has
``rx_admit`` rise on the same edge as ``rx_ready`` on a link whose request
region is within the admit rule, as every link's is after the whole reset.
It also says (Clocks and resets) that every register runs on ``clk_scan`` in
mode ``shift``, as the specification does (Clocks and modes). The check of
the links leaving reset now reads ``rx_ready`` and ``rx_admit`` before every
core edge while ``scan_mode`` is 1, and for each link judges the first cycle
that shows ``rx_ready`` high, in which ``rx_admit`` must be high too. In
mode ``func`` it still judges the ``clk_bank`` sample that the banks act on,
with the same message, so that mode is exactly as strict as in commit
6c7988a. ``git diff 547ff10 -- tb/`` still changes none of the lines that
make the workload run's shuffle and random traffic, warm-up, window and
figures.

``make links-open-bad`` (``tests/links_open_bad.sh``) writes the mutant by
hand into a copy of ``monsoon_port_ingress.v`` in the build folder and runs
``test=reset_core`` in the simulator on the RTL and on the copy, in 18 s.
The copy was also run in the simulator with the benches of release 1.3 and
of commit 6c7988a. Built with Verilator, as sign-off builds the bench, the
verdicts were the same: this bench passed ``reset_core`` on the RTL and
failed it on both copies with the lines below, and the bench of commit
6c7988a passed all twelve runs on the mutant copy.

.. list-table::
   :header-rows: 1

   * - Sources
     - Release 1.3's bench
     - Bench of 6c7988a
     - This bench
   * - RTL as it is
     - not run here
     - ``BENCH PASS`` (sign-off's bench, above)
     - ``BENCH PASS``
   * - mutant 4 by hand, ``reset_core``
     - ``BENCH FAIL`` after the whole reset into mode ``shift``
     - ``BENCH PASS``
     - ``BENCH FAIL`` after the whole reset into mode ``shift``
   * - reset value of ``admit_q[5]`` alone inverted, ``reset_core``
     - not run
     - not run
     - ``BENCH FAIL`` after the start-up reset, in mode ``func``

With this bench the mutant copy ends, on link 5 of all eight ports:

.. code-block:: text

   ERROR: bank 5: rx_ready high and rx_admit low in its first core cycle after the whole reset into mode shift (clk_bank cycle 1025)
   BENCH FAIL bank 5: rx_ready high and rx_admit low in its first core cycle after the whole reset into mode shift

The reset value alone is a stronger fault than the drawn mutant, because
``admit_q[5]`` then stays 0 until the next phase 2 edge, and the mode
``func`` check after the start-up reset already fails it.

Both sign-off function runs were repeated with this bench:

.. code-block:: text

   signoff run signoff/monsoon_port.toml --only lock,design,bench,coverage,mutants --out build/signoff/port-function
   make function

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench of 6c7988a
     - This bench
   * - partition mutants, all
     - 27 of 30 (survivors 4, 16, 29)
     - 28 of 30 (survivors 16, 29)
   * - partition mutants, control
     -
     - 20 of 20
   * - partition lines, branches
     -
     - 99.622% (790 of 793), 99.499% (397 of 399)
   * - top mutants, all and control
     -
     - 29 of 30 (survivor 10), 19 of 20 (survivor 91)
   * - top lines, branches
     -
     - 99.424% (1,209 of 1,216), 99.023% (608 of 614)
   * - bench items, partition and top
     - 16 of 16 (top)
     - 15 of 15, 16 of 16
   * - ``port_words_per_cycle`` (shuffle)
     - 0.8085
     - 0.8085
   * - ``random_words_per_cycle``
     - 0.8293
     - 0.8293

The other bench figures are as in the table above: latency 7, streams
0.617 and 0.400, credit loops 28 and 44, read rate 0.5543 against 0.5981
expected, short packets 1.0 and long packet wait 38. Both runs end in
SIGNOFF PARTIAL, as ``--only`` does, with lock, design, bench, coverage and
mutants passed. Each noted that the twelve runs took 44 s (partition) and
40 s (top) against sign-off's 40 s, on a machine that ran other builds
beside them at a load of 17 to 34. The new reads end the check three core
cycles earlier than the ``clk_bank`` sample, so they add no simulated time.

Misses and weaknesses
---------------------

* The timed runs (``make timing-sim``) were repeated with this bench on
  the layouts of R30, rebuilt from release 1.3, and all ten pass, at the
  drives that the pin windows choose (0.42 ns at SS, 0.26 ns at FF), with
  no timing check failed after the reset and 58 of 63 crossing classes
  exercised, in 2,969 s. A drive below 0.35 ns at SS was not tried, so the
  claim that it now passes is not shown, and the drive rule still takes the
  latest drive.
* With registered reads, a bank that has just sent a header-only request
  can start the next request on an admit that does not yet count that
  header. The admit rule of the interface leaves no room for that case, and
  the bench neither keeps its banks from it nor counts it.
* The late-output cases delayed ``rx_admit`` alone, at one value each, and
  ran two bench runs. ``rx_ready`` and ``irq`` were not delayed.
* The check of the links leaving reset judges ``rx_admit`` in the first
  cycle with ``rx_ready`` high, but not that ``rx_admit`` stays low until
  that edge, which rising "on the same edge" also asks.
* The draw of 27 of 30 with the bench of commit 6c7988a was not repeated
  here. The hand-made copy passing that bench stands for it.
* Mutant 4 is caught in mode ``shift`` alone. In mode ``func`` the
  simulator's order at the ``clk_bank`` edge hides it. The timed runs of
  the die were given the reset value held at 0 (R22), not the drawn mutant.
