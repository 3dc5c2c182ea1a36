R25: answers for top mutants 26 and 10 and partition mutant 16
==============================================================

Three mutants of release 1.2's draws survived the bench of R21. This run
added a bench check in mode ``shift`` for the top's mutant 26, a proof for
the top's mutant 10, and a stated bound with a pin check for the
partition's mutant 16. The RTL, the constraints and both draws were not
changed. The bench keeps its twelve runs: the new checks extend
``reset_core`` and ``starvation``.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``reset_core`` in a Verilator build of the bench on the top's
       mutant netlist of R21, with no mutant and with mutant 26
     - passes with no mutant, fails with mutant 26
   * - ``starvation`` in a Verilator build of the bench on the partition's
       mutant netlist of R21, with no mutant and with mutant 16
     - passes with both, so mutant 16 is not caught
   * - ``make proof-axi`` and ``make proof-axi-bad``
     - the proof passes by k-induction, and fails with a counterexample
       from reset on the bad copy
   * - ``make equiv-axi-mutant`` and ``make equiv-axi-mutant-bad``
     - equivalent from reset, and not equivalent at ``bvalid`` on the bad
       copy
   * - ``reset_core`` and ``starvation`` in Verilator builds of the bench
       of commit 87f2f6d and of this run, one run at a time
     - run times below
   * - ``make function``
     - lock, design, bench, coverage and mutants pass, SIGNOFF PARTIAL as
       expected of ``--only``, in 13 min 51 s; the top's mutant 26 is
       caught by ``reset_core``
   * - ``signoff run signoff/monsoon_port.toml --only
       lock,design,bench,coverage,mutants``
     - the same parts pass for the partition's draw; mutant 16 survives

Top mutant 26: port 7's clk_half bypass in scan mode
----------------------------------------------------

The mutant holds the select inverter of port 7's ``clk_half`` bypass mux at
``scan_mode`` = 0, so that mux gives ``half_clock | clk_core`` in mode
``shift``, a clock at half rate. The bench held ``scan_mode`` at 0, where
the mux is correct with or without the mutant.

In mode ``shift`` with ``scan_en`` at 0 every register takes ``clk_scan``,
so the network still runs, with a ring hop a cycle. ``reset_core`` now ends
with a whole reset that sets ``scan_mode`` halfway through, with
``clk_scan`` following ``clk_core`` so that the bench's own clock and bank
steps still apply. Four ports then send 24 one-word packets each to
another port, half again the credit of a pair: port 6 to port 0, 7 to 3, 5
to 1 and 4 to 2. The tokens of these pairs pass or end at the stops of
ports 1 to 7 and the top. A stop whose ``clk_half`` still divides samples
the ring every other cycle, so it loses half the flits and repeats the
rest. A pair whose tokens are lost cannot send its last words. The check is
the bench's drain, which fails when a packet owed is not delivered.

With no mutant the run ends::

    drained after 34 clk_bank cycles, 3499 packets delivered
    BENCH PASS

With mutant 26 it ends::

    BENCH FAIL network not drained after 419 clk_bank cycles, 16 deliveries owed

Sign-off's mutant check of ``make function`` gives the same line for
mutant 26 and lists it as caught by ``test=reset_core``.

A first version of the segment showed ``tx_ready`` only across the edge
that begins phase 0. A scratch testbench in Icarus Verilog, not kept,
which drove one stream (port 6 to port 0, 160 packets) at the pins, showed that a tx link in mode ``shift`` then presents some
header beats twice, because it refills its next beat only in phase 0. With
``tx_ready`` held high for whole clk_bank cycles, as the banks do, the link
showed each of the 320 beats once, and the same simulation with port 7's
select inverter forced stopped after 48 packets. The bench keeps the
banks' own ``tx_ready``, and the interface document now says that a bank
must hold it for whole clk_bank cycles in this mode.

Top mutant 10: proved to change no output
-----------------------------------------

The mutant inverts ``rready`` in ``rvalid && rready`` of the AXI4-Lite
slave, in the logic of ``bvalid`` alone. ``tests/formal/mutate_axi.py``
writes a copy of the slave in which ``bvalid`` is cleared under its own
copy of the response condition with that term changed, and
``tests/formal/axi_miter.sv`` runs the original and the copy from the same
free inputs and one power-up state, in reset in the first cycle. The miter
asserts equal outputs and equal registers in every cycle, and that the
original holds a response only in state ``RESPOND`` and never both. The
inputs are free, so the proof covers every sequence that the top can give
the slave. SymbiYosys proves it in mode ``prove`` at depth 12:

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   prove_axi: sby exit 0 after 1.6 s

On the bad input, a copy with ``bready`` inverted in ``bvalid && bready``:

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned FAIL for basecase
   summary:   failed assertion axi_miter._witness_.check_216 at axi_miter.sv:91.9-91.53 step 5
   DONE (FAIL, rc=2)
   prove_axi: sby exit 2 after 1.0 s

Assertion 91 is the comparison of the outputs, and 98 that of the
registers. Both fail in step 5 of the trace from reset.

The equivalence check takes only a netlist as its second design and
refused the RTL copy, so the induction runs in SymbiYosys. As a second
proof, ``make equiv-axi-mutant`` synthesizes the copy and compares it with
the original RTL from one reset cycle on. It ends equivalent in 0.9 s, and
the bad copy ends not equivalent with a difference at ``bvalid`` in 0.9 s.

Partition mutant 16: the ingress arbiter's bound
------------------------------------------------

The mutant sets bit 0 of the ingress arbiter's pointer after every grant,
so link 0 always wins when it requests, and a grant to link 0 sends the
turn back to the lowest link. The specification leaves the order of words
from different links free. What a bank needs is that its neighbours never
hold back its own link, and the round robin gives that: while a link's word
waits, each other link has at most one word written first, so the word is
written within 8 core cycles. A link completes one word in 8 core cycles at
most, so its two-word queue never fills for want of a turn, and a link that
sends only requests on ``rx_admit`` sees ``rx_ready`` high in every
clk_bank cycle. The interface document's Bank links section now states
this bound.

``starvation`` now checks it on port 0. Links 0 to 6 answer four reads each
while their requesters in ports 1 and 2 hold ``tx_ready`` low, link 7 then
streams eight five-word writes on admit, and the requesters are let go
together. The run counts clk_bank cycles with link 7's packet under way
and ``rx_ready`` low:

.. code-block:: text

   starvation: link 7 of port 0 saw rx_ready low in 0 of 74 clk_bank cycles with a packet under way

The count is 0 on the RTL and also 0 of 74 with mutant 16, so the check
passes and does not catch the mutant. A first version ran three
rounds, releasing the requesters six, seven and eight clk_bank cycles after
link 7 started. It counted 0 in 219 cycles with and without the mutant and
made the run about 2 s longer, so the run keeps one round.

A Python model of the arbiter alone, written for this run and not kept,
gives the reason. With every link completing a word every 8 core cycles
and no link backed up, the mutant keeps the 7-cycle wait. Only when several
links release full queues within a few core cycles of each other does it
let link 7's queue fill: in 25% to 55% of random release timings, and never
with the RTL's pointer. The bench round does not show whether the seven
queues were full when the requesters were let go, nor when each one
emptied, so the mutant stays a survivor. The bound holds for the RTL and is
checked at the pins, and a test that catches the mutant still needs
released queues timed within a few core cycles of each other.

Run times and coverage
----------------------

.. list-table:: Verilator runs, one at a time, wall time in seconds, best of five
   :header-rows: 1

   * - Run
     - Commit 87f2f6d
     - This run
     - Simulated time added
   * - ``reset_core``
     - 1.63
     - 1.21
     - about 50 clk_bank cycles (the whole reset and the mode ``shift``
       streams)
   * - ``starvation``
     - 4.53
     - 3.99
     - about 180 clk_bank cycles (the ingress round)

Other builds shared the machine while these ran, and single runs of one
binary varied from 1.2 to 1.8 s and from 4.0 to 6.5 s, so the differences
in the table are noise. The simulated time added, read from the cycle
numbers that the runs print, is about 5% of each run (1,090 and 3,340
clk_bank cycles in all), which at their usual 1.7 and 5 s is about 0.1 and
0.25 s.

.. list-table:: Function check of the top, R21 and this run
   :header-rows: 1

   * - Figure
     - R21
     - This run
   * - mutants, all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - mutants, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - line coverage
     - 99.1%
     - 99.095%, 1,205 of 1,216
   * - branch coverage
     - 98.7%
     - 98.697%, 606 of 614
   * - twelve runs, ``rtl_simulation_s``
     - 31.9 s (35.2 s on commit 87f2f6d)
     - 31.1 s

The top's survivors are now 9, 10, 17 and 91. Sign-off runs the twelve
runs side by side, so its sum moves by a few seconds from run to run.

``make function`` runs the top's draw alone, so the partition's draw and
coverage came from ``signoff run signoff/monsoon_port.toml --only
lock,design,bench,coverage,mutants``, which passed in 5 min 26 s.

.. list-table:: Function check of the partition, R21 and this run
   :header-rows: 1

   * - Figure
     - R21
     - This run
   * - mutants, all modules
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - mutants, control logic
     -
     - 20 of 20 (100%)
   * - line coverage
     - 99.4%
     - 99.369%, 788 of 793
   * - branch coverage
     - 99.2%
     - 99.248%, 396 of 399
   * - twelve runs, ``rtl_simulation_s``
     -
     - 35.1 s

The partition's survivors are now 16 and 29. Its mutant 4, the reset value
of ``admit_q`` inverted, is caught by the mode ``shift`` segment of
``reset_core``, where every clk_core edge is a clk_bank edge and the link
pins show the reset value::

    BENCH FAIL bank 5: rx_ready high and rx_admit low in its first clk_bank cycle after the whole reset into mode shift

Misses and limits
-----------------

* Mutant 16 survives. The bound is stated and checked, but the round that
  checks it did not provoke the mutant.
* The mode ``shift`` segment checks the clk_half bypass of the stops that
  its tokens pass. Port 0's stop only inserts tokens there, so a divided
  clk_half in port 0 may go unseen, and a clk_bank bypass that still
  divided is not checked, because the bench drives the links at the
  clk_bank rate in both modes.
* The run ends in mode ``shift``, because ``scan_mode`` may change only in
  reset, and no AXI4-Lite access is made there. The host samples at
  clk_half edges, which are every core edge in that mode.
* The AXI proof covers the slave alone with free inputs. It says nothing
  of the mailbox behind it, which the mutant does not touch.
* The machine was shared with other builds during the timed runs, so the
  wall times cannot show an addition of a few tenths of a second. The
  additions above are estimates from simulated time.
* ``make bench`` was not run on its own. The bench part of ``make
  function`` ran the twelve runs and passed.
* README.rst's table of surviving mutants is not updated by this run.
