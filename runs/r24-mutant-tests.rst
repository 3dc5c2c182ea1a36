R24: bench checks for top mutants 9 and 17 and partition mutant 29
==================================================================

The mutant draws of R21 left three survivors that a bench check could
answer: the top's mutants 9 and 17 and the partition's mutant 29. This run
added a check for each that the RTL can reach, on the RTL and draws of
release 1.2 (commit df0b360), which were not changed. The bench still has
twelve runs, so the checks extend ``mailbox`` and ``credit``.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``mailbox`` and ``credit`` in the simulator that sign-off uses, built
       with sign-off's command lines of R21 on this bench, before and after
       the change, one run at a time
     - both pass, times in the table under Run time
   * - the same two runs on R21's mutant netlist of the top's draw, rebuilt
       with this bench, with no mutant, with mutant 9 and with mutant 17
     - both pass with no mutant, and each fails with its mutant (below)
   * - ``make function``
     - design, bench, coverage and the top's mutants pass, SIGNOFF PARTIAL
       as expected of ``--only``, in 20 min on 4 cores
   * - sign-off's function groups on the partition's configuration, with
       the same ``--only``
     - design, bench, coverage and the partition's mutants pass, SIGNOFF
       PARTIAL, in 9 min on 4 cores

Top mutant 9: a command link that never reports done
----------------------------------------------------

The mutant holds ``shown_command`` of port 5's transmit link 5 at 0. The
link still delivers its COMMAND packet, but it never toggles
``command_done``, so port 5's stop sends no TAKEN. The engine then keeps
port 5 busy and stops at port 5's next descriptor, which holds back every
descriptor after it. The old run sent 28 commands from random source banks
and none from bank 45.

The mailbox run now sends one command over each of the 64 tx links:
descriptors 32 to 95, one for each bank, ordered link by link across the ports, so
that each port's next command waits only for its own TAKEN and the eight
ports work in parallel. Each command is a final WRITE of length 0 into
barrier group 6, which has no expected count. The run waits until every
command has reached its bank, then checks ``COMMANDS`` (92) and
``BARRIER_COUNT[6]`` (64). The 64 commands take 172 clk_bank cycles. The
128 descriptor writes go into the run's existing waits (the polls of the
two earlier ranges and the two settling waits of 100 clk_bank cycles),
which keep their length.

With the mutant the run ends::

    BENCH FAIL link commands never reached banks 46 54 62 7 15 23 31 39 47 55 63, START reads 000b0001

Bank 45's command arrives, 53 of 64 arrive in all, and ``START`` still
holds 11 descriptors. The run then goes on to its drain time-outs and ends
at 31 us instead of 10 us.

Top mutant 17: an injected slot that waits for a free flit
----------------------------------------------------------

The mutant holds ``credit_flit`` of the top's stop at 0, so an injected slot
no longer goes into a passing CREDIT flit with an empty slot and waits for
an EMPTY flit or one that the top removes. The interface document allowed
this, so there was no bound to check. Its Ring section now gives one, taken
from the RTL. The slot takes the first flit with room unless the engine
sends a command into it. The engine takes at most two flits in a row
(SEND_A, SEND_B) and then spends three cycles in IDLE, READ and LOAD, so the
slot leaves within three clk_half cycles of the write taking effect. The
slave passes the next write to the engine four cycles after a write takes
effect at the earliest, so a second ``TOKEN_INJECT`` write is never held.
The bound does not cover CREDIT flits with all four slots in use, which a
stop can fill only with tokens of four ports that pass the top in one lap.

The credit run now ends with seven ports streaming one-word packets to the
next port on the ring (0 to 1, 1 to 2, 2 to 3, 3 to 7, 7 to 6, 5 to 4 and 4
to 0), so that every token returned passes the top's stop, and then writes
``TOKEN_INJECT`` 21 times back to back. Each slot is for port 6 from one of
the other ports in turn, three times each, so every one is an excess grant
and no port holds four unsent reports of one kind. Each write must be
answered in as many clk_half cycles as a plain register write (3), and
``ERROR_COUNT`` must rise by exactly 21. Holding a write would take five
full CREDIT flits in a row, twenty slots, and seven pairs with at most two
tokens out each cannot fill them, so the check cannot fail on the RTL for
that reason.

With the mutant the run ends::

    BENCH FAIL 7 of 21 TOKEN_INJECT writes were answered after up to 5 clk_half cycles, a plain write after 3, so the slot before each still waited

A monitor on the top's stop in a private build (outside the repository, not
part of the bench) showed how dense the streams make the ring. In a first
version of the check with 32 writes, CREDIT flits reached the top's stop in
15 runs of 11 or 12 in a row, none of them full, and every injected slot
left in the cycle after its write took effect.

Partition mutant 29: not reachable from the pins
------------------------------------------------

The mutant holds bit 3 of ``arrived`` at 0 in ``g_received[0]`` of a port's
stop, the number of tokens from granting port 0 that one flit brings. The
partition's draw builds the mutated partition into all eight ports of the
top bench. Bit 3 is set only by eight tokens from one granting port in one
flit, four two-token slots, and the ring cannot carry that:

* A stop puts at most one slot into a passing flit, and a slot leaves the
  ring at its receiving port within one lap.
* So the slots for a port that one flit brings to its stop come from
  different stops of the last lap: at most one from port 0's own stop and
  one injected by the top, four tokens at most.
* In port 0 itself ``g_received[0]`` counts nothing, because a slot whose
  two ports are equal is empty.

No input at the pins reaches the mutant, so no check was written, and the
survivor stands. The draw is made on the partition, whose ``ring_in`` is a
free input there, so a proof on the partition cannot set it aside either.
The same private monitor on every port's stop saw at most two tokens from
one granting port in one flit over ``workload``, ``streams``, ``credit`` and
``mailbox``.

Run time
--------

The machine was shared with other jobs (load 11 to 14 on 15 cores), and the
simulator's wall time of one run moved by up to a factor of two between
repeats. The table gives the simulated time, which is exact, and the least
wall time of four repeats on one pinned core, alternating before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated, before
     - Simulated, after
     - Wall time, before
     - Wall time, after
   * - ``mailbox``
     - 8,571 ns
     - 9,527 ns
     - 2.27 s
     - 2.45 s
   * - ``credit``
     - 9,371 ns
     - 10,007 ns
     - 2.43 s
     - 2.37 s

At the rate of the least wall times (3.8 us a second), the added 1.6 us of
simulation cost about 0.4 s. The link commands take 0.69 us of the 0.96 us
added to ``mailbox``, and the streams and 21 writes 0.64 us of ``credit``.
Sign-off's bench group in ``make function`` ran the twelve runs side by
side in 32.4 s (``rtl_simulation_s``), against 31.9 s in R21's report.
That figure moves by a few seconds between runs, so it shows no more than
that the twelve runs stay well under 40 s.

Sign-off
--------

Figures of the function groups, before from R21 and after from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R24
   * - top mutants, all modules
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
   * - top mutants, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - top line coverage
     - 99.10%
     - 99.26% (1,207 of 1,216)
   * - top branch coverage
     - 98.70%
     - 98.86% (607 of 614)
   * - partition mutants, all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - partition mutants, control logic
     - 20 of 20 (100%)
     - 20 of 20 (100%)
   * - partition line coverage
     - 99.37%
     - 99.37% (788 of 793)
   * - partition branch coverage
     - 99.25%
     - 99.25% (396 of 399)
   * - twelve runs, ``rtl_simulation_s``, top and partition
     - 31.9 s and 32.2 s
     - 32.4 s and 31.5 s

The top's survivors are now 10, 26 (all modules) and 91 (control), and the
partition's are 4, 16 and 29, as at R21. The new check of ``credit`` also
covers the top stop's branch that puts an injected slot into a passing
CREDIT flit, which no run reached before.

Misses and limits
-----------------

* Partition mutant 29 survives and cannot be caught at the pins, as above.
* The check for mutant 17 rests on the streams' timing: 7 of its 21 writes
  find the ring full of CREDIT flits with the mutant on. A change of the
  ports' timing can thin the streams and let the mutant pass. The bound's
  exception for full CREDIT flits is stated in the interface document but
  not checked, since no pin shows such a flit.
* A first version of the check for mutant 17 made 32 injections, over
  the same seven granting ports, and ``ERROR_COUNT`` rose by 29 where 32
  were expected. The cause was not traced. Reports that port 6 holds
  modulo 4 for each other port are the likely one, so the check now gives
  each port three injections.
* The check for mutant 17 adds 21 excess grants to ``ERROR_COUNT``, which
  only ``rst_n`` clears, so it has to stay at the end of the credit run.
* With mutant 9 the mailbox run spends 21 s before it fails, because the
  later drains wait out their limits.
* The ring figures come from a monitor that reaches inside the design and
  was run in a private build only. The bench does not use it.
* The gate-level runs of sign-off (gatesim) were not run, so the new checks
  have run on the RTL only.
