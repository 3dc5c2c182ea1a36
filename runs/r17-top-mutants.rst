R17: bench checks for two surviving mutants of the top
======================================================

The top's mutant check on the RTL of commit 688446a left mutants 18 and 93
alive, and both sit in logic that commit changed. This run added a bench
check for each, written from the interface document, on the RTL of commit
c5b095e. The RTL and the draw were not changed. The bench still has twelve
runs, so the checks extend the runs ``reset_bank`` and ``starvation``.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``reset_bank`` and ``starvation`` in the simulator that sign-off
       uses, on the mutant netlist that sign-off builds, with no mutant, with
       mutant 18 and with mutant 93
     - both runs pass with no mutant, and each fails with its mutant (see
       below)
   * - ``make function`` on the new bench
     - design, bench, coverage and mutants pass, SIGNOFF PARTIAL as expected
       of ``--only``, in 22 min 52 s on 4 cores

Mutant 18: bank reset handed over in phase 0
--------------------------------------------

The mutant takes the collected bank reset into the partitions' pipeline in
phase 0 instead of phase 1. The low cycle sampled at the end of phase 0 is
then overwritten before it is handed on, so a two-cycle pulse that spans a
clk_bank boundary after the pipeline holds the links in reset for one
clk_bank cycle where every low cycle would give two. No pulse is lost, and
the old check, which looked for a quiet cycle within 16 clk_bank cycles,
passed.

The interface document's Clocks and resets section gives no latency from
``rst_bank_n`` to the link pins. It does state that each reset pin passes a
synchronizer and an equal-latency pipeline, that the bank reset ends on a
phase-0 cycle, and (under Bank links) that ``rx_ready`` rises on the first
clk_bank edge after the bank reset ends. The new check therefore times the
four two-cycle pulses of ``reset_bank`` on the idle network and looks for
one latency ``K`` that explains them all. With ``K``, a pin sampled low on
core edges ``F`` to ``R - 1`` must hold every port's links in reset on the
clk_bank edges from the first at or after ``F + K`` to the first at or after
``R - 1 + K``, with ``rx_ready`` high on the next clk_bank edge. Every port
must show the same edges. Four pulses in mid-traffic follow, one from
each phase (commit c38e3ce; this run had only the one from phase 3).

.. list-table:: Link pins after the four pulses, edges counted from the first phase-0 edge
   :header-rows: 1

   * - Pulse
     - Pin low on edges
     - Links in reset, RTL
     - Links in reset, mutant 18
   * - phase 0
     - 10617, 10618
     - 10624
     - 10604 (pin low on 10597, 10598)
   * - phase 1
     - 10942, 10943
     - 10948
     - 10928 (pin low on 10922, 10923)
   * - phase 2
     - 11267, 11268
     - 11272 and 11276
     - 11256 (pin low on 11247, 11248)
   * - phase 3
     - 11596, 11597
     - 11604
     - 11584 (pin low on 11576, 11577)

On the RTL the run prints ``all four pulses reach the link pins with a
latency of 5 core cycles``. With the mutant it ends::

    BENCH FAIL bank reset pulses: no single latency from rst_bank_n to the link pins fits all four pulses, so a low cycle of the pin was lost or delayed (clk_bank cycles in reset from phases 0 to 3: 1 1 1 1)

Mutant 93: a served head stays older
------------------------------------

The mutant leaves ``older[5][0]`` of port 7's route unit as it was when link
5 stops waiting while link 0 waits. If link 5 waited first, its next head
is then marked older than link 0's head, while link 0 also counts itself
older, so the round-robin turn decides between them. The three-head rounds
of ``starvation`` never served a head while an older one of link 0 waited
on port 7, and six more such rounds, one on each source port that they did
not use, did not catch it either.

The interface document's Credits section orders heads that wait for credit
by age. The new round fills the share of the source port at the
destination, starts a head on the higher link and then one on the lower
link, and queues a second head behind the first. The holder's first token
lets the first head go, and the second head starts waiting behind the lower
link's head. A stream of one-word packets from a link between the two, to
another port, moves the crossbar's turn towards the higher link. On the
second token the lower link's head must be presented first. The round runs
on port 7 to port 5 (links 5 and 0) and on port 1 to port 2 (links 6 and 2).

.. list-table:: Heads presented, clk_bank cycle
   :header-rows: 1

   * - Round
     - First head (higher link)
     - Older head (lower link)
     - Second head (higher link)
   * - port 7, RTL
     - 1960
     - 1970
     - 1971
   * - port 7, mutant 93
     - 1960
     - 1971
     - 1970
   * - port 1, RTL and mutant 93
     - 2139
     - 2150
     - 2151

With the mutant the run ends::

    BENCH FAIL port 7 to port 5: heads of links 5, 0, 5 (oldest first) were presented at 1960, 1971, 1970

Sign-off
--------

.. list-table:: Function check, before (commit c5b095e's bench) and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants, all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - mutants, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - line coverage
     - 99.095%
     - 99.095%
   * - branch coverage
     - 98.689%
     - 98.689%
   * - twelve runs on the RTL, sum of the simulator's wall times
     - 27.1 s
     - 27.9 s (``reset_bank`` 4.1 s, ``starvation`` 4.2 s)

Mutants 18 and 93 are now caught, by ``reset_bank`` and ``starvation``.
Mutant 109 (``partial`` of link 4 of port 4 stuck at 0 in the rollback
condition) was caught before by ``reset_bank`` and now survives, so the
control figure did not rise. It had been caught by chance, because the
mid-traffic pulse happened to cut a packet on that link. That pulse now
follows four idle pulses and cuts different packets. The survivors are 10,
17, 25, 91 and 109.

Misses and limits
-----------------

* The reset check fits its latency to the pulses, because no document gives
  one. A fault that moved every pulse by the same number of cycles, or one
  that lengthened every pulse by whole clk_bank cycles, would still fit.
* The round for mutant 93 depends on the crossbar's turn being on the link
  between the two heads when the second token arrives. A change of the
  port's timing can move that and leave the order check passing by chance.
  Only port 7's links 5 and 0 and port 1's links 6 and 2 are covered.
* A first version of the reset change ran the mid-traffic pulse from phase
  0 instead of phase 3 by mistake. That run failed with ``bank 0: beat
  a8bd0cd9 moved on the pins while the bank was at beat 0 of no packet``
  and 59 errors. This run did not find whether the bench's bank model or
  the design was at fault, and its bench cut traffic from phase 3 alone.
  The cause was found afterwards and is given in R16: the bench's bank
  model, not the design. The banks were stopped between the falling edge
  that samples the link pins and the one on which they step, and then
  disowned beats that had moved. Commit c38e3ce stops them only after
  that step, and ``reset_bank`` now cuts traffic with a pulse from each of
  the four phases. All four pass on the RTL (R16) and in the bench check
  of release run R18.
* The runs by hand used the mutant netlist of an earlier sign-off mutant
  check on the same RTL, rebuilt with the new bench. No RTL copy was
  mutated by hand.
* Mutant 109 needs a check that cuts a packet on every rx link with a bank
  reset and then looks for the lost words. None was written in this run.
