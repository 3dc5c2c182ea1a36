R30: release 1.3 rebuilt on a new machine
==========================================

The build machine was replaced, and its cache with every earlier layout.
``make signoff`` ran once in a clean checkout of commit 547ff10 (release
1.3), with an empty build folder, on the new machine (Debian 13, sign-off
1.6d), in 139 minutes. For its first hour it shared the machine with a CI
run and two sign-off function runs. No file was changed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS monsoon_port: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN monsoon_noc (not signed off): 28 passed; open: slack, electrical, goals; not applicable: antenna, rebuilt, faults
   signoff: every part passed

The run was made without ``--record``, so sign-off compared every recorded
figure with ``runs/signoff.csv``, which R26 wrote: ``record`` passed 28 of
28 items at the partition and 29 of 29 at the top. Every layout, power,
timing and bench figure of release 1.3 was therefore rebuilt exactly from
the committed files. R26 ran with ``--record``, where ``record`` is not
judged, which is why its counts were 28 and 27.

The 'tool:' rows judged again
-----------------------------

Both rows marked 'tool:' in ``signoff/pending`` were judged again by this
run, with the same figures as in R26:

.. code-block:: text

   fail port_buffers: 4416 ports meet logic with no buffer or pad between: bank0_rx_admit[0], ...
   fail hold/func/SS: -0.17328 ns (at least 0), bank2_rx_data[169] to u_port2/bank_rx_data[169]; 2176 of 9320 endpoints miss
   fail hold/func/TT: -0.13599 ns (at least 0), bank2_rx_data[169] to u_port2/bank_rx_data[169]; 2176 of 9320 endpoints miss
   fail hold/func/FF: -0.11502 ns (at least 0), bank2_rx_data[169] to u_port2/bank_rx_data[169]; 2176 of 9320 endpoints miss
   fail hold/shift/SS: -0.057025 ns (at least 0), bank7_rx_data[169] to u_port7/bank_rx_data[169]; 2007 of 9320 endpoints miss
   note: timed by the project's Liberty views as given, not flat: monsoon_port

The partition's timing views are written one corner a session (``make
views-port``, one layout-tool run for each of slow, typical and fast, from
constraints with their driving cells left out), so a fast view carrying
the slow corner's clock-to-output is not the cause here. The hold misses
stay at the partition's own ``clk_bank`` tree inside the view, as the
pending row explains, and flat timing across the die still meets hold at
these inputs:

.. code-block:: text

   69 clock pairs with paths, worst setup 38.814819 ps, worst hold 40.788604 ps
   flat_timing: slow PASS
   69 clock pairs with paths, worst setup 304.206604 ps, worst hold 6.442260 ps
   flat_timing: fast PASS
   check_block_ports: PASS, a buffer stands behind every one of the 552 pins in the partition

Project checks
--------------

Every own check passed (``own-checks.status`` 0), with R26's figures. The
timed runs of the die took 3,528 s beside the sign-off runs:

.. code-block:: text

   pin_windows: drive from 131.0 to 440.0 ps fits, 420 ps chosen at the slow corner
   timing_sim: slow test=reset_bank PASS, timing checks failed 9780 before the reset release and 0 after, 1456 s
   crossing_monitor: 58 of 63 classes exercised in every owner, 5 missed
   pin_windows: drive from 0.0 to 283.5 ps fits, 260 ps chosen at the fast corner
   timing_sim: fast test=reset_bank PASS, timing checks failed 10 before the reset release and 0 after, 968 s

Against R26
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R26
     - R30
   * - recorded figures of both levels
     - written
     - equal, item for item
   * - top hold at the bank-link inputs, SS and FF, mode func
     - -173.3 ps, -115.0 ps
     - -173.3 ps, -115.0 ps
   * - twelve bench runs on the RTL, partition and top runs
     - 38.2 s, 38.6 s
     - 43.6 s, 43.1 s, on a loaded machine
   * - partition lines and branches
     - 99.4%, 99.2%
     - 99.4%, 99.2%
   * - top lines and branches
     - 99.3%, 98.9%
     - 99.3%, 98.9%
   * - mutants, partition and top
     - 28 of 30, 29 of 30
     - 28 of 30, 29 of 30
   * - timed runs of the die
     - 3,450 s
     - 3,528 s

The bench runs took more than the 40 s that sign-off asks for, which it
notes and does not fail. They ran beside the function runs of another
checkout. The final DEF, netlist and SPEF were not compared byte for byte
with R26's, whose files were lost with the old machine. The recorded
figures are the comparison.
