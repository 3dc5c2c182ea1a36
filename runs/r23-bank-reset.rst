R23: bank reset latency at the link pins, and the bench's reset checks
======================================================================

This run gave the bank reset's latency at the link pins in the interface
document and made ``reset_bank`` check it exactly, stated the port pipeline
that the same-cycle check of ``starvation`` rests on, and looked for bench
checks that catch the top's control mutants 91 and 109. The RTL, the
constraints and the mutant draw of release 1.2 (R21) were not changed. The
bench still has twelve runs.

Runs by hand used the sign-off's Verilator command for the bench, rebuilt
on this worktree in a scratch folder under ``build/``, one run at a time.
Mutant runs used the top's mutant netlist of R21 (``mutated.v``, both
draws) with this bench, with ``+signoff_mutant=N`` and without it. Copies of the RTL with a
changed synchronizer or port pipeline were built in the scratch folder only,
each change switched on by a plusarg of its own.

Bank reset latency
------------------

The pin passes the two-register synchronizer, then a register that keeps
every low sample of a clk_bank cycle, the top's partition copy
(``port_bank_rst_n``), which is loaded from it on the edge that begins
phase 2, and the partition's own register, which changes on the edge that
begins phase 3. The gearbox registers then clear ``rx_ready``,
``rx_admit`` and ``tx_valid`` on the next clk_bank edge. On release, ``ready_core`` is held at 1 in reset, so ``rx_ready``
rises on the first clk_bank edge that sees the partition's reset high. The
table in the interface document (Clocks and resets, Bank reset latency)
follows from this: 8, 7, 6 and 5 core cycles from the edge that samples the
pin low, and 8, 11, 10 and 9 from the edge that samples it high, for edges
that begin phases 0 to 3. The four idle pulses of R17's print agree. The
bench drives a pulse from phase ``p`` in the middle of that phase, so the
pin is first sampled low on the edge that begins phase ``p + 1``.

.. list-table:: Idle pulses, edges counted from the first phase-0 edge
   :header-rows: 1

   * - Pulse from phase
     - Pin low on edges
     - Links in reset on edges
     - ``rx_ready`` high on edge
   * - 0
     - 10617, 10618
     - 10624
     - 10628
   * - 1
     - 10942, 10943
     - 10948
     - 10952
   * - 2
     - 11267, 11268
     - 11272, 11276
     - 11280
   * - 3
     - 11596, 11597
     - 11604
     - 11608

``reset_bank`` no longer fits a latency from 0 to 40. For each of its eight
pulses the bench works out the edge on which every port must go quiet and
the edge on which it must open from those figures, and judges every port on
every clk_bank edge in between. On the edge before the quiet one, an idle
port must show ``rx_ready`` and ``rx_admit`` high, and a port in traffic
must show some link pin high. From the quiet edge to the edge before the
release every pin must be low, and on the release edge ``rx_ready`` must be
high on every link. ``rx_admit`` must be high there too after the idle
pulses and after the pulse that cuts every link. After the three pulses
that cut random traffic, 11, 8 and 8 links still hold whole request
packets above the admit limit, so there ``rx_admit`` is only counted.

.. code-block:: text

   reset: pulse from phase 0 low on core edges 10617 to 10618, links in reset on edges 10624 to 10624, rx_ready from 10628, 8 of 8 ports as stated, 0 links admit later
   reset: 2-cycle bank reset pulse from phase 1 at cycle 13420 in mid-traffic, 39 rx packets cut
   reset: pulse from phase 1 low on core edges 13406 to 13407, links in reset on edges 13412 to 13412, rx_ready from 13416, 8 of 8 ports as stated, 11 links admit later

With one synchronizer stage less, the pulses from phases 2 and 3 fail (idle
and in traffic). With one stage more, those from phases 1 and 2 fail. The
first failing lines:

.. code-block:: text

   one stage less:  BENCH FAIL pulse from phase 2: port 0 shows rx_ready 11111111, rx_admit 11111111, tx_valid 00000000 on edge 11276, expected all low on edges 11272 to 11276
   one stage more:  BENCH FAIL pulse from phase 1: port 0 shows rx_ready 00000000 on edge 10952, expected high on every link

Top mutant 18 of the draw (the collected bank reset handed over in phase 0
instead of phase 1), caught at R17 by the fitted check, is caught by the
new one::

   BENCH FAIL pulse from phase 2: port 0 shows rx_ready 11111111, rx_admit 11111111, tx_valid 00000000 on edge 11252, expected all low on edges 11252 to 11256

The same-cycle check
--------------------

The interface document (Credits) now states when a request head starts
waiting: 2 core cycles after the clk_bank edge that moves its last beat,
one cycle later for each word of another link written ahead of it, and 2
cycles after the grant for a head queued behind a request of its own link.
In ``heads_meet`` the lower head therefore starts 3 cycles earlier without
the three words ahead, and 4 cycles later for each clk_bank cycle of delay.
The cases at the meeting (lower link first) and one cycle after it (higher
link first) leave exactly one cycle for the higher head's start, so the
meeting follows from the stated pipeline and not from a probe. R16 feared
that a shift of four core cycles would pass. It does not, because the case
one cycle after the meeting catches any shift that starts the lower head
earlier, and the meeting case catches any shift that starts it later.

A copy of the partition's receive link moved the decode of each rx beat
later by 1 to 4 core cycles (registers on the beat's valid and data) or
earlier by 1 to 3 (the beat taken from the pins before its clk_bank edge).
Every shift fails ``starvation``, and the unshifted copy passes.

.. list-table:: ``starvation`` on the shifted copies
   :header-rows: 1

   * - Shift, core cycles
     - First failing case (delay, words ahead)
     - First line
   * - +1, +2, +3
     - meeting (5, 3)
     - ``head of link 6 went first, expected link 3``
   * - +4
     - 3 cycles before the meeting (5, 0)
     - ``head of link 6 went first, expected link 3``
   * - -1, -2, -3
     - 1 cycle after the meeting (6, 0)
     - ``head of link 3 went first, expected link 6``

The line with four extra register stages::

   BENCH FAIL port 2 to port 5: head of link 6 went first, expected link 3 (lower link 3 started 5 clk_bank cycles after port 6 credit, 0 words ahead)

Mutant 93 of the draw is still caught by ``starvation``, with the line of
R17.

Top mutant 109
--------------

The mutant keeps the rollback of link 4 of port 4 off, so a packet cut by
the bank reset leaves its partial descriptor and words in the ingress
buffer. The first mid-traffic pulse now first queues a five-word WRITE on
every bank with generation stopped, holds each at beat 3 and waits until
all 64 banks are there (``64 of 64 banks hold a request in mid-packet``),
so the pulse cuts a packet on every rx link. The drains and the READ
rounds after it then look for lost and stray words. Without the mutant the
run passes. With it the network never drains::

   ERROR: network not drained after 450 clk_bank cycles, 2 deliveries owed (clk_bank cycle 3635)
   ERROR: packet 2400000e01e0e641 from bank 36 to bank 25 never delivered (clk_bank cycle 3635)
   BENCH FAIL network not drained after 450 clk_bank cycles, 2 deliveries owed

Top mutant 91
-------------

The mutant clears ``completion_busy`` of link 2 of port 3 in a bank reset
even when a whole completion waits in the ingress buffer. It shows only if
the same link's next completion reaches the buffer before the waiting one
has left. A first version of the check crowded port 5 with 1,080 request
words from every other port, answered a READ of bank 41 from bank 26,
asserted a bank reset two clk_bank cycles after the completion's last beat
and had bank 50 send a READ to bank 26 at once after it. The held
completion had left before the next one arrived::

   reset: completion whole from clk_bank cycle 2652, reset at 2654, next completion sent on cycles 2669 to 2678

The next completion moved its ten beats without a gap, so the case was not
reached. Port 5 took the crowd at about 0.3 words a core cycle, because
each source's 16-word share limits it, so port 3's offers to port 5 were
granted quickly. The version cost 921 clk_bank cycles of drain and about
2.5 s of wall time, and it reported corrupt packets at port 5 on the RTL. Its bank reset was held for 4 core cycles, less than the 5 to 8
that the reset takes to reach the tx pins, and the bench's banks drop their
partial receptions when the pin rises, which most likely explains them.
The version was taken out before the commit and was never run with the
mutant. Mutant 91 survives in the committed bench, by hand and in
``make function``.

Sign-off and figures
--------------------

.. list-table:: Before (commit 87f2f6d unless noted) and after (commit 1240387)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``reset_bank`` core cycles simulated
     - 17,090
     - 16,866
   * - ``starvation`` core cycles simulated
     - 12,794
     - 12,794
   * - ``reset_bank`` wall time, five runs one at a time, median
     - 6.5 s (5.0 to 6.9)
     - 5.9 s (4.7 to 6.3)
   * - ``rtl_simulation_s``, sign-off's twelve runs side by side
     - 31.9 s at R21 (commit df0b360)
     - 35.6 s (``make bench``), 33.9 s (``make function``)
   * - top line and branch coverage
     - 99.095%, 98.697% at R21
     - 99.095%, 98.697%, with the same list of uncovered lines
   * - partition line and branch coverage
     - 99.369%, 99.248% at R21
     - 99.369%, 99.248%
   * - top mutants caught, all modules and control logic
     - 26 of 30, 19 of 20 at R21
     - 26 of 30, 19 of 20
   * - partition mutants caught, all modules and control logic
     - 90%, 100% at R21
     - 90%, 100%

``make function`` ran once at the end, in 13 min 15 s, and passed lock,
design, bench, coverage and mutants (SIGNOFF PARTIAL, as expected of
``--only``). Its mutant list gives 18 and 109 as caught by ``reset_bank``,
93 by ``starvation``, and 9, 10, 17, 26 and 91 as survivors, as at R21. The
figures are those of R21 because 109 was caught there too, by a pulse that
happened to cut link 4 of port 4. Mutant 90 of the control draw, caught
by ``mailbox`` at R21 in 34 s, is now listed as hung in that run, which
still counts as caught. Its log shows the same first error and stops
before the end, so the run most likely met the per-run time limit on the
loaded machine. ``mailbox`` was not changed.

The partition's figures come from ``signoff run signoff/monsoon_port.toml``
with ``--only lock,design,bench,coverage`` and then with ``--only
lock,design,bench,mutants``. Both passed. Its survivors are 4, 16 and 29,
as at R21.

Misses and limits
-----------------

* Mutant 91 survives. The network gives completions priority at every
  stage, and no cheap traffic held one in port 3's ingress buffer long
  enough. A check for it needs a way to hold the crossbar's grants to one
  destination for about 100 core cycles.
* The exact check of ``rx_admit`` on the release edge covers the idle
  pulses and the pulse that cuts every link. After the three pulses in
  random traffic it is counted but not checked, because the bench cannot
  see how many whole request packets a link still holds.
* On the edge before the reset, a port in traffic is only required to show
  one link pin high. A port whose every pin is low by chance there would
  fail the check, though none did.
* The port pipeline was shifted only in the receive link, later by 1 to 4
  and earlier by 1 to 3 core cycles. A shift of 4 cycles earlier, and
  shifts in the grant path, were not built.
* Wall times were read on a shared machine with a load of about 8 and vary
  by 2 s between runs. The simulated cycles are the steadier figure.
