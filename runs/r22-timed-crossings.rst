R22: timed runs of the die at the clock crossings
=================================================

This run put the bench on the final netlists of release 1.2 (commit df0b360,
the layouts of R21) with the routed delays annotated, to show whether any
function rests on the order in which the simulator updates the dividers'
outputs and the ``clk_core`` registers. ``make timing-sim`` ran the runs
``align``, ``reset_bank``, ``mailbox``, ``credit`` and ``reset_core`` on the
whole die (the top netlist with its eight partition instances) in mode
``func``, at the slow corner with the SDF's maximum delays and at the fast
corner with its minimum ones, the two corners side by side on three threads
each. It took 2,132 s. The check and its rules are described in the project
checks document, section "Timed runs of the die". The RTL, constraints,
layouts and bench were not changed.

No run failed on a crossing. Every run at the fast corner passed. At the
slow corner ``reset_bank`` and ``reset_core`` failed at the drive first
chosen, 0.290 ns, because the bench read ``rx_ready`` before the routed
outputs had changed. With the drive taken as late as the windows allow,
0.420 ns, both passed. ``make timing-sim-bad`` passed: both faults failed
the timed run.

Delays and pin windows
----------------------

``tests/write_sdf.tcl`` wrote each corner's SDF in 31 s (1.10 GB each), with
512 drivers without parasitics, as in the scan shift of R21. Both were
written by hand with the script's settings before its first run, and the
script used them because they were newer than the netlists, parasitics and
``tests/write_sdf.tcl``. The clock
figures of the flat die gave the same mean arrivals as R21.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival, ``clk_core`` / ``clk_half`` / ``clk_bank`` (ps)
     - Drive that fits every window (ps)
     - Drive used (ns)
   * - slow
     - 511.9 / 628.0 / 631.0
     - 131.0 to 440.0
     - 0.290 first, then 0.420
   * - fast
     - 283.5 / 348.5 / 358.6
     - 0.0 to 283.5
     - 0.140

The window report of the slow corner at the first drive:

.. code-block:: text

   pin_windows: drive from 131.0 to 440.0 ps fits, 290 ps chosen at the slow corner
     pins                                                       clock             window ps  instant
     bank link inputs (rx_valid, rx_data, tx_ready)             clk_bank     631.0   2231.0    790.0
     bank link outputs (rx_ready, rx_admit, tx_valid, tx_data)  clk_bank    3031.0   4631.0   3790.0
     AXI4-Lite inputs                                           clk_half     628.0   1628.0    790.0
     AXI4-Lite outputs                                          clk_half    1528.0   2628.0   1790.0
     align                                                      clk_core     511.9   1011.9    790.0

The delays reached the flops in every run: the ``clk_core`` edge came to a
flop of ``u_port0`` 504 ps after the pin at the slow corner and 266 ps
after it at the fast corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Slow, drive 0.290 ns
     - Slow, drive 0.420 ns
     - Fast, drive 0.140 ns
   * - ``align``
     - PASS, 229 s
     - not run
     - PASS, 229 s
   * - ``reset_bank``
     - FAIL, 953 s
     - PASS, 1,129 s
     - PASS, 907 s
   * - ``mailbox``
     - PASS, 392 s
     - not run
     - PASS, 385 s
   * - ``credit``
     - PASS, 222 s
     - not run
     - PASS, 239 s
   * - ``reset_core``
     - FAIL, 325 s
     - PASS, 534 s
     - PASS, 265 s

No timing check failed after the release of the start-up reset in any run.
Before it, every slow run listed 9,780 failed checks (8,545 setup and 1,235
hold) and every fast run 10 (setup), all between 0.69 and 1.05 ns, at the
first ``clk_core`` edges after power-up while the nets settle from X. They
are counted and not judged.

The two failures at the slow corner:

.. code-block:: text

   timing_sim: slow test=reset_bank FAIL, the bench ended with 'BENCH FAIL pulse from phase 0: port 1 in reset on edges 10616 to 10616 and open at 10624, port 0 on 10616 to 10616 and at 10620'
   timing_sim: slow test=reset_core FAIL, the bench ended with 'BENCH FAIL bank 54: a request offered in the first open cycle after the bank reset moved at clk_bank cycle 730, not 729'

In ``reset_bank`` ports 1, 2, 5, 6 and 7 reopened one ``clk_bank`` cycle
after ports 0, 3 and 4 after the bank reset pulses from phases 0 to 2 on
the idle network, and ports 1, 2 and 6 after the pulse from phase 3. The bench reads
``rx_ready`` on the falling edge just after the ``clk_bank`` edge, 0.790 ns
after the ``clk_core`` pin edge at that drive. A one-off session of the
layout tool on the flat die with the functional constraints (not kept as a
script) gave the latest arrival of ``rx_ready`` at the pins as 803.8 to
824.5 ps for ports 0 and 4 and 817.9 to 841.8 ps for the other ports, with
the 5% late derate. The simulator's maximum delays carry no derate, which
brings these arrivals to about 0.77 to 0.80 ns, on both sides of the read,
so a few picoseconds decide which ports are read late. The bank reset itself reaches every
partition on the same cycle, as the interface requires: the top takes it
in phase 1, so each partition's ``bank_rst_q`` changes on an edge that
begins phase 3, where no divided clock has an edge. The failure is the
bench's read instant, which no pin window covers, and not the design.
``reset_core`` failed on the same read after its bank reset: the bench saw
``rx_ready`` of bank 54 a cycle late and offered its request a cycle late.

At 0.420 ns every pulse check of ``reset_bank`` passed at the slow corner,
with all eight ports in reset on the same edges and open on the same edge.
The script first chose the drive in the middle of the range. It now takes
the latest drive that fits every window, less 20 ps, which gives 0.420 ns
at the slow corner (a read 0.920 ns after the pin edge, after the latest
arrival above) and 0.260 ns at the fast one. The fast runs above used
0.140 ns, from the first rule.

Crossings
---------

The timer found 5,221 register pins on ``clk_half`` or ``clk_bank`` with a
``clk_core`` register in their fan-in. 5,212 are data pins of scan flops, in
63 classes; the other 9 are scan inputs (``SI``), which mode ``func`` does
not use. Both corners exercised the same classes: 58 took new values in
every partition (or at the top), and 5 only in some partitions.

.. list-table::
   :header-rows: 1

   * - Group
     - Classes
     - Flops
     - Exercised in every owner
   * - gearbox receive links (``admit_bank``, ``ready_bank``, ``beat_valid``)
     - 3
     - 192
     - 3
   * - gearbox transmit links (``data_bank``, ``valid_bank``, ``loaded_bank``,
       ``moved_bank``)
     - 4
     - 2,240
     - 4
   * - partition ring stops (tokens, credit, barriers, flits)
     - 22
     - 2,256
     - 17
   * - top ring stop and mailbox, fed by the handovers
     - 24
     - 512
     - 24
   * - AXI4-Lite slave (``u_axi``)
     - 10
     - 12
     - 10

The five classes exercised in only some partitions, at both corners:

.. list-table::
   :header-rows: 1

   * - Class
     - Flops
     - Partitions with a change
   * - ``u_ring.overflow_seen``, ``u_ring.overflow_sent``
     - 128 each
     - 4 of 8
   * - ``u_ring.excess_seen``, ``u_ring.excess_sent``
     - 128 each
     - 1 of 8
   * - ``u_ring.taken_dropped``
     - 8
     - 1 of 8

The whole list, with each class's flop count, owners, changes and a
source register, is in ``build/checks/timing/<corner>/coverage.txt``.

Bad inputs
----------

``make timing-sim-bad`` ran ``test=align`` at the fast corner, drive
0.260 ns, on two copies of the partition netlist with the fast SDF.

.. list-table::
   :header-rows: 1

   * - Fault
     - Zero-delay bench
     - Timed run
   * - partition mutant 4: ``admit_q`` of link 5 holds 0 during the logic
       reset (an AND of its D with the logic reset)
     - passes all twelve runs with the present bench (below)
     - FAIL, 209 s
   * - clock gate of link 2's transmit head word forced open in every
       partition
     - not run
     - FAIL, 262 s

The failing lines, from ``build/checks/timing/bad/<fault>/fast/align.log``:

.. code-block:: text

   ERROR: bank 5: rx_ready high and rx_admit low in its first clk_bank cycle after the start-up reset (clk_bank cycle 12)
   BENCH FAIL bank 5: rx_ready high and rx_admit low in its first clk_bank cycle after the start-up reset

   ERROR: bank 18: delivered header xxxxxxxxxxxxxxxx names destination 0 (clk_bank cycle 23)
   BENCH FAIL bank 18: delivered header xxxxxxxxxxxxxxxx names destination 0

With mutant 4 the check of the links leaving the start-up reset fails on
link 5 of every port (banks 5, 13, 21 and so on to 61), and on no other
link. The logic reset ends on a ``clk_core`` edge that is also a
``clk_bank`` edge, and there the die's ``admit_bank`` takes the old
``admit_q``, which the fault holds at 0, where the RTL takes the new one.
This is the order that R13 found by reasoning, now shown by a run. Neither
faulted run failed a timing check after the reset release.

The zero-delay result comes from the partition draw of R21 (the bench
binary that holds all its mutants, from ``mutated.v``), built again with
this branch's bench and model in a build folder and run with
``+signoff_mutant=4``. All twelve runs of ``design.json`` ended in
``BENCH PASS``, so the mutant survives the present bench as it survived
R21's. The same binary with ``+signoff_mutant=0 +test=crossing`` ended in
'BENCH FAIL network not drained after 480 clk_bank cycles, 169 deliveries
owed', as in R13, which shows that the selection acts.

The opened clock gate fails the run with X data: the head word of link 2's
transmit queue loads on every ``clk_core`` edge, empty entries included,
and its X reaches the bank. This fault changes the function in any
simulator, so it shows that the timed run fails on a broken crossing
source, but not that it tells the two orders apart. No fault of that kind
other than mutant 4 was tried.

Misses and weaknesses
---------------------

* The slow corner ran ``align``, ``mailbox`` and ``credit`` only at the
  first drive, 0.290 ns, and ``reset_bank`` and ``reset_core`` at both, the
  second time with ``tests/timing_sim.sh`` by hand in a folder of its own.
  The fast corner ran all five only at 0.140 ns, and the faults at 0.260
  ns. ``make timing-sim`` with the present rule (0.420 and 0.260 ns) has
  not run whole, so its run time with that rule is not measured.
* The bench reads ``rx_ready``, ``rx_admit`` and ``irq`` just after their
  clock's edge, outside every pin window. At the slow corner that read
  needs a drive above about 0.35 ns, close to the bench's limit of 0.45 ns.
  Reading these pins with the others, before the next edge, would remove
  the dependence.
* The simulator reads ``"\r"`` as the letter r, so the runs compile a copy
  of ``tb/monsoon_bank_pkg.sv`` with ``"\015"`` in its place. Without it
  ``reset_bank``, ``credit`` and ``reset_core`` stop at once with 'has no
  row for requester' and the like.
* A class counts as exercised when its flops take new values at their
  capture edges, not when its ``clk_core`` source changes on the capture
  edge. Many top classes have only the reset synchronizers as their
  ``clk_core`` source.
* Each corner takes one delay of the SDF for every arc, so early data with
  a late clock is left to static timing. The faults' new cells have no
  delays.
* The 9,780 failed checks before the reset release at the slow corner are
  not judged. They end by 1.05 ns, 46 ns before the release.
* The other seven bench runs were not timed, and ``make function`` and
  ``make bench`` were not run, because this run changed neither the bench
  nor the RTL.
* The clock gate fault (b) is not an order fault, as said above.

Second run on the merged bench
------------------------------

A second ``make timing-sim``, on the layouts of R21 with the bench that
release 1.3 merged (the checks of R23 to R25 included) and the present
drive rule, took 2,995 s. Nine of the ten runs passed with no timing check
failed after the reset release:

.. code-block:: text

   timing_sim: fast test=reset_bank PASS, timing checks failed 10 before the reset release and 0 after, 963 s
   timing_sim: slow test=reset_bank PASS, timing checks failed 9780 before the reset release and 0 after, 1326 s
   timing_sim: slow test=reset_core PASS, timing checks failed 9780 before the reset release and 0 after, 548 s

The fast ``reset_core`` failed in its last segment, which R25 added and which
runs traffic in mode ``shift`` with ``clk_scan`` following ``clk_core`` at
1 ns. From 4.18 us on, 1,045 setup checks failed in the ring stops' flags
(``u_ring.excess_sent``, ``overflow_sent``), and the run ended in ``BENCH
FAIL network not drained after 400 clk_bank cycles, 96 deliveries owed``.
Mode ``shift`` is timed at ``clk_scan``'s 10 ns, so nothing promises that
segment at 1 ns, and it lies outside this check, which is in mode ``func``.
The timed runs now pass ``+functional_only``, with which the bench leaves
that segment out (commit 547ff10), and the fast ``reset_core`` then passed
with no failed check after the reset release in 293 s. The slow corner's
status of that run was lost to an edit of ``tests/timing_sim.sh`` made while
it ran, after all five slow runs had passed.
