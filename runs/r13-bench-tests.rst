R13: bench runs for the partition's surviving mutants and the resets
===================================================================

The partition's mutant check of R09 caught 24 of the 30 mutants in its main
draw, against 26 needed. This run added bench checks for each survivor and
for the three reset pins, on the RTL of commit 443024f with the top's reset
controller of commit 206889a. The RTL and the draw were not changed.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/monsoon_port.toml --only lock,design,bench,mutants``
       before the changes
     - OPEN: 24 of 30 (80%), 19 of 20 in control logic
   * - the same after the changes
     - 28 of 30 (93%), 20 of 20 in control logic; the run ended in FAIL
       only because the pending row for this check no longer had a miss,
       and that row was removed
   * - the same again, without the row
     - mutants PASS, 28 of 30 and 20 of 20, in 7 min 10 s
   * - ``make function`` after the changes
     - PARTIAL, as expected of ``--only``: design, bench, coverage and
       mutants pass; 24 min 27 s on 4 cores while other jobs shared the
       machine
   * - all twelve runs in the simulator that sign-off uses, on the RTL and
       on a copy of the RTL with each survivor applied by hand
     - twelve passes on the RTL; the results per copy are in the mutant
       table

The hand-applied copies and the builds of them stayed in the build folder.
The bench still has twelve runs, the most that sign-off takes, so the new
checks extend the runs ``reset_core``, ``reset_bank``, ``crossing`` and
``mailbox``, and the start-up sequence of every run. The run lists in
``design.json`` and ``designs/monsoon_port.json`` are unchanged.

Mutants
-------

.. list-table:: Mutants caught, before and after
   :header-rows: 1

   * - Draw
     - Before (R09)
     - After
   * - partition, all modules
     - 24 of 30 (80%)
     - 28 of 30 (93%)
   * - partition, control logic
     - 19 of 20
     - 20 of 20
   * - top, all modules
     - 26 of 30 (the bench of commit 491f317)
     - 26 of 30 (25 caught, 1 hung)
   * - top, control logic
     - 17 of 20 (the same)
     - 17 of 20

.. list-table:: Survivors of R09 and the checks that now answer them
   :header-rows: 1

   * - Mutant
     - Visible change
     - Check
     - By hand
   * - 0: ``same_request`` of link 5 in the route unit stuck at 0
     - a request of link 5 is offered in the cycle after a completion to
       the same destination, as if the queue had room, so the port holds a
       fifth offer and overwrites its oldest queue entry
     - ``crossing``: six ports stream into port 4 while port 0 sends it
       completions and one-word writes; the reference model finds the lost
       packets
     - fails: network not drained, 169 deliveries owed
   * - 16: destination bit 2 of link 6 inverted in ``request_dest_q``
     - link 6 compares the offer in flight with its own destination with
       bit 2 inverted, so it misses an offer to the same destination and
       then makes mutant 0's fifth offer
     - the same
     - fails: network not drained, 122 deliveries owed
   * - 17: bit 0 of the descriptor count of link 2 stuck at 0 in the
       rollback index
     - a bank reset rolls back a whole packet when one or three are
       queued, so a whole request in ingress is lost
     - ``reset_bank``: a lone WRITE from bank 2 held for credit across the
       bank reset must be delivered after it
     - fails: the held WRITE is never delivered
   * - 23: the bank reset clears the pending packet count of link 6 in
       place of link 4
     - a request cut by the bank reset on link 4 leaves one packet
       counted, so link 4 then holds three packets, not four, before
       ``rx_admit`` falls
     - ``reset_bank``: after its packet was cut, link 4 of port 0 holds
       three one-word requests for credit, and ``rx_admit`` must stay
       high, because 8 of its 11 request words are free
     - fails: link 4 of port 0 no longer admits
   * - 96: ``moved_bank`` of tx link 4 stuck at 1
     - the last beat of a packet counts as taken before the bank takes it,
       so a BARRIER (and a TAKEN) leaves early
     - ``mailbox``: every bank of port 3 holds the last beat of a final
       packet, and ``BARRIER_COUNT[12]`` must read 0 until the beats move
     - fails: ``BARRIER_COUNT[12]`` reads 1 with the beats held
   * - 4: reset value of ``admit_q`` of link 5 inverted
     - see below
     - every run's start-up and each reset: in the first clk_bank cycle with
       ``rx_ready`` high, ``rx_admit`` must be high
     - fails from the start-up reset: the eight banks on link 5 show
       ``rx_ready`` without ``rx_admit``
   * - 15: bit 0 of the ingress arbiter's pointer set after every grant
     - see below
     - none
     - passes ``workload``, ``short`` and ``crossing``

Mutant 4, as sign-off draws it, inverts the whole next value of ``admit_q``,
so the register toggles in every core cycle in which it would hold. It takes
the inverted value at the end of phase 2 and toggles back to the true value
at the end of phase 3, the edge on which clk_bank rises. In the simulator a
register on a divided clock takes the value that a clk_core register is
given on the same edge, so ``bank_rx_admit`` takes the true value and no run
can tell the mutant apart. The cells would take the inverted value. The same
fault applied by hand to the reset value alone is caught by the first-cycle
check above.

Mutant 15 gives link 0 first place at the ingress write port whenever it
has a word. Each link delivers at most one word every 8 core cycles, so no
link is held back by more than one cycle for each of link 0's words, and
rates do not change. Only the order in which words of different links are
written changes, which the specification leaves free (packets from
different source banks to one bank arrive in any order, and latency is
given without contention). It is left as a survivor.

Resets
------

The matrix lists, for each reset pin, the run and the outcome that is
checked. New entries are marked.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone
     - In mid-traffic
     - Access in the first cycle after
     - Ports quiet in reset
   * - ``rst_n``
     - new, ``reset_core``: on an idle network with one share used up,
       every register reads its reset value and port 0 sends a whole
       16-word share to port 2 again
     - ``reset_core``: ``IRQ_ENABLE`` and ``BARRIER_EXPECT`` cleared, all
       traffic after the reset delivered; new: the first-cycle check
     - new, ``reset_core``: a request on each link index starts in the
       first open cycle and moves on the next edge; a read offered in the
       first clk_half cycle after the pin is answered
     - new: ``rx_ready``, ``rx_admit``, ``tx_valid`` and the five AXI
       ready and valid outputs low from 16 core cycles after the pin falls
       until it rises
   * - ``rst_bank_n``
     - new, ``reset_core``: a read is answered while the bank reset is
       held, ``IRQ_ENABLE`` and a barrier count survive it
     - ``reset_bank``: held READ sent without its completion, partial
       packets dropped, command dropped and reported, completion cut on
       the crossbar; new: a whole WRITE held in ingress is kept, and link
       4 admits after its packet was cut
     - new, ``reset_core``: every link admits in its first open cycle, and
       a request there moves on the next edge
     - ``rx_ready``, ``rx_admit`` and ``tx_valid`` low (existing)
   * - ``rst_axi_n``
     - new, ``reset_core``: while the slave is held in reset the engine
       delivers two commands, the barrier completes and ``irq`` rises;
       the registers keep their values
     - ``reset_core``: a write whose address was taken is dropped without
       effect (existing)
     - new: a write offered in the first clk_half cycle after the pin
       clears ``IRQ_STATUS``; existing: a read offered during the reset is
       answered after it
     - ``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid`` low
       (existing)

Every run now also checks, after the start-up reset, that each of the 64
links shows ``rx_admit`` in its first cycle with ``rx_ready``.

The first open cycle is taken as the first clk_bank cycle in which a link
shows ``rx_ready`` again, because the interface document does not give the
number of cycles from a pin's rise to the end of the internal reset. On
the RTL it is about 2 clk_bank cycles after ``rst_bank_n`` rises and 4
after ``rst_n``.

Checks seen to fail
-------------------

Each new check was run once on a copy of the RTL with a fault planted by
hand. The mutants above cover the crowded destination, the held WRITE, the
admit after a cut and the held last beat.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Check that failed
   * - mutant 4 by hand, ``admit_q`` of link 5 reset to 0
     - every run's start-up: the eight banks on link 5 show ``rx_ready``
       without ``rx_admit``; ``reset_core``, whole reset alone: 7 of 8
       requests offered in the first open cycle moved on the next edge
   * - the dividers stop one cycle after ``rst_n`` falls, not after 8
       cycles of logic reset
     - ``reset_core``, whole reset in mid-traffic: every port shows
       ``rx_ready``, ``rx_admit`` and ``tx_valid`` high in reset (port 0:
       ready 11111111, admit 00000011, valid 10111111 at clk_bank cycle
       367)
   * - the mailbox engine reset by the AXI reset
     - ``reset_core``, AXI reset alone: irq did not rise under the AXI
       reset, and ``IRQ_ENABLE``, ``COMMANDS``, ``LOG_HEAD`` and
       ``BARRIER_EXPECT[6]`` read 0 after it
   * - the AXI slave also reset by the bank reset
     - ``reset_core``, bank reset alone: the read finished only in the
       cycle that the pin rose (10915), not while the reset was held
   * - credit counters reset to 8 words, not 16
     - ``reset_core``, whole reset alone: one of the four packets of the
       16-word share arrived in 426 clk_bank cycles, and the drain failed

The last three faults were planted in one copy, so the later checks ran on
a network that the earlier faults had already disturbed. The model prints
its first 20 errors and counts the rest (405 in that run), so the bank
reset's read and the credit drain show in the run's progress lines, not
in error lines.

Misses and open points
----------------------

No new check failed on the RTL, so the reset checks found no fault in it.
What is still open:

* Mutants 4 and 15 survive, for the reasons given above. No check in the
  simulator that sign-off uses can catch mutant 4 as drawn.
* The crowded-destination check finds mutants 0 and 16 through the packets
  that they lose. The bench cannot see the offer queue itself, so a fault
  that overfills it without losing a packet would pass.
* The quiet-pin checks start 16 core cycles after a pin falls and end when
  it rises. The interface document gives neither latency, so a port that
  accepted a transfer in the last cycles of its internal reset, after the
  pin had risen, would not be seen.
* The first-cycle AXI checks show that a transfer offered in the first
  clk_half cycle after the pin rises takes effect. They do not judge the
  cycle in which the slave raises its ready, which AXI4-Lite leaves free.
* The bank reset alone runs about 1,240 core cycles after a whole reset,
  not 8,192 after the last bank reset, because the whole reset had emptied
  every tag table.
* The new checks ran on the RTL only; gate-level runs were not repeated.
* ``make function`` took 24 min 27 s, twice the 12 minutes that CI has for
  it. Its time before these changes was not measured. The twelve runs
  together went from about 22 s to 24.5 s of simulation, and the mutant
  step alone took 1,461 s of the total.
* The top's draw still leaves survivors that these runs do not reach: the
  AXI ``rready`` term of ``bvalid``, ``credit_flit`` of the top stop, the
  phase condition of the AXI reset, a divider bypass select, and in control
  logic the ingress ``completion_busy`` clear, the age order's ``older``
  update and the rollback of link 4 in port 4.

The interface document leaves these outcomes open, and no check guesses
them: the number of cycles from each reset pin to the end of its internal
reset; whether a master's valid held across ``rst_axi_n`` is taken (the
specification asks for the master to be reset with the slave, and the
older read check relies on it being taken); what happens to a command whose
ring flits reach a port while ``rst_bank_n`` is asserted; and what the
descriptor and log memories read after ``rst_n``, which keeps them but
not as valid.
