R31: whole sign-off of main with the bench of R27
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit
08207ea, with an empty build folder, in 117 minutes. That commit holds
release 1.3's RTL, constraints and floorplan with the bench of R27 (its
reads before the next edge, and in mode ``shift`` before every core edge
while the links leave reset), the trial placement flow of R28 and
``make links-open-bad`` in CI. The run rebuilt both layouts, ran the whole
sign-off of both levels and the project's own checks beside them, and
wrote ``runs/signoff.csv`` again.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS monsoon_port: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN monsoon_noc (not signed off): 27 passed; open: slack, electrical, goals; not applicable: antenna, rebuilt, faults, record
   signoff: every part passed

The verdicts and counts are those of R26. The top's open items are the rows of
``signoff/pending``: hold at the bank-link inputs (-173.3 ps at SS and
-115.0 ps at FF in mode func, -67.4 ps in mode shift at FF) and the buffers
at the bank-link ports, both marked 'tool:', and the throughput goal.

Against release 1.3
-------------------

With ``--record``, sign-off wrote the figures without comparing them, so
``git diff`` of ``runs/signoff.csv`` against R26's is the comparison. Only
the figures that the bench's workload run sets changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - R26 and R30
     - R31
   * - ``bench_port_words_per_cycle`` (shuffle), both levels
     - 0.807
     - 0.8085
   * - ``bench_random_words_per_cycle``, both levels
     - 0.8303
     - 0.8293
   * - power on the workload, partition
     - 25.1764 mW
     - 25.1772 mW
   * - power on the workload, top
     - 220.623 mW
     - 220.644 mW

Every layout, timing, area, wire and IR figure of both levels equals
R26's. Power moves with the workload run's activity, which the bench of
R27 changes. Coverage and mutants:

.. list-table::
   :header-rows: 1

   * - Figure
     - R26
     - R31
   * - partition lines and branches
     - 99.4%, 99.2%
     - 99.6%, 99.5%
   * - top lines and branches
     - 99.3%, 98.9%
     - 99.4%, 99.0%
   * - partition mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (survivors 16 and 29)
   * - top mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 10 and 91)
   * - twelve bench runs on the RTL, partition and top runs
     - 38.2 s, 38.6 s
     - 37.1 s, 42.5 s

Project checks
--------------

Every own check passed (``own-checks.status`` 0), with R26's figures for
the layouts. The timed runs of the die ran the bench of R27 at SS and FF,
all ten passing in 2,844 s, at the drives that the pin windows chose
(0.42 and 0.26 ns):

.. code-block:: text

   69 clock pairs with paths, worst setup 38.814819 ps, worst hold 40.788604 ps
   flat_timing: slow PASS
   69 clock pairs with paths, worst setup 304.206604 ps, worst hold 6.442260 ps
   flat_timing: fast PASS
   check_block_ports: PASS, a buffer stands behind every one of the 552 pins in the partition
   crossing_monitor: 58 of 63 classes exercised in every owner, 5 missed
   timing_sim: slow PASS
   timing_sim: fast PASS
   prove_axi: PASS, the mutant gives the original's outputs from reset under every input sequence

The top's twelve bench runs took 42.5 s, over the 40 s that sign-off asks
for, which it notes and does not fail. The run ended on the commit before
this record, and the commits after it change only documents and
``runs/signoff.csv``.
