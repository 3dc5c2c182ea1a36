R33: release 1.5, whole packets kept through a bank reset
=========================================================

Release 1.5 mends three faults of release 1.4's RTL, each against the
interface's Bank reset in mid-traffic and Clocks and resets:

* a tx link cleared its two-word queue and its next beat on the bank
  reset, and the egress discarded the rest of the packet that it was
  reading for that link, which is the next packet and not the one on the
  pins. Packets that had not been presented were lost;
* an rx link cleared its assembled words on the bank reset, and the ingress
  rolled the open packet back, so a packet taken whole whose last word
  still waited for the ingress write port was lost, requests and
  completions alike;
* the clock unit copied the AXI reset pipe only in phase-0 and phase-2
  cycles, so a synchronized low of one core cycle in phase 1 or 3 left the
  AXI4-Lite slave out of the reset.

Commit 544534d holds the mend. Only the packet open on a link's pins is
dropped, with the rest of its words; queued whole words go on, and a
request held for room whose every beat has moved is kept. The AXI reset
pipe now keeps every low cycle until it is taken, as the bank reset's has
since release 1.1. Commit 13683e4 adds the tests, each seen to fail on the
1.4 RTL and to pass on the mended: ``reset_bank`` gains
``keep_whole_packets``, ``keep_packets_behind_cut`` and
``check_credit_whole``, and ``make reset-axi`` simulates the clock unit with
the synchronizer output held low for one cycle in each phase (``make
reset-axi-bad`` runs it on the 1.4 clock unit and fails there; it needs the
repository's history and is not in CI). Commit ba68307 adds bench cases
for the mutants that the mend's first function runs left alive.

Why a new layout run and not a metal-only fix
---------------------------------------------

The mend needs about 55 new flops in each partition, against the 44 spare
flops of release 1.4's partition, so a metal-only fix on the 1.4 base
layers could not be made. The partition was laid out again from synthesis
(36,185 cells, 12,903 registers, 6,605.5 um2, against 35,962, 12,840 and
6,576.2). Its routed utilization by the project's check rose to 56.86%
before the spares, so the spare plan was sized again (commit 02fe942):
10 groups of one cell of each type, with one ``SDFHx1``, on a 36 um pitch,
capped at 57.0%. The top's change is one register of the clock unit, added
by the top's functional patch on its existing layout, as release 1.1's
fix was. No ECO script or metal patch was retired, so none is left
outside the build.

Run
---

``make signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit
cc71f4f with an empty build folder, from 09:16 to 10:06 UTC, 50 minutes,
and ended in ``signoff: every part passed``. It shared the machine with the
two function runs of main for the first 20 minutes.

.. code-block:: text

   SIGNOFF PASS monsoon_port: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN monsoon_noc (not signed off): 27 passed; open: slack, electrical, goals; not applicable: antenna, rebuilt, faults, record
   signoff: every part passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R32 (release 1.4)
     - R33 (release 1.5)
   * - partition setup / hold, sign-off
     - +40.2 / +12.6 ps
     - +47.1 / +10.1 ps (hold SS +36.4, FF +10.1)
   * - top setup, sign-off
     - +109.9 ps
     - +109.8 ps
   * - top hold at the bank-link inputs (pending 'tool:' row)
     - -173.3 SS, -115.0 FF, shift -41.1 ps
     - -171.8 SS, -118.7 FF, shift -38.4 ps
   * - flat timing, setup / hold
     - +35.0 / +35.1 ps SS, +306.4 / +6.4 ps FF
     - +40.2 / +35.3 ps SS, +304.4 / +7.5 ps FF
   * - ``clk_core`` skew within a partition, SS / FF
     - 40.6 / 28.4 ps
     - 52.7 / 28.0 ps
   * - skew across the hierarchy, ``clk_core``; divider outputs
     - 69.3 ps; 69.3 ps
     - 71.8 ps; 65.6 ps
   * - mean arrival SS: ``clk_core``, ``clk_half``, ``clk_bank``
     - 512.0, 628.2, 631.2 ps
     - 509.5, 648.9, 642.1 ps
   * - partition utilization, own check; sign-off's figure
     - 56.8%; 57.0007%
     - 56.99%; 57.21%
   * - partition spares
     - 22 groups, 418 cells
     - 10 groups, 150 cells
   * - partition cell area, wire length
     - 7,747.7 um2, 290,196 um
     - 7,778.4 um2, 296,431 um
   * - static IR drop, partition / top
     - 0.342% / 0.399%
     - 0.343% / 0.407%
   * - mutants, partition (all, control)
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - mutants, top (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - lines / branches, partition; top
     - 99.6 / 99.5%; 99.4 / 99.0%
     - 99.4 / 99.3%; 99.3 / 99.1%
   * - bench time (``rtl_simulation_s``), partition / top
     -
     - 23.3 / 23.4 s

Every own check passed: flat timing and clock figures at SS and FF, the
targets check, scan shift through every chain at both corners, the
block-port check (552 partition pins), the phase and four-state reset
simulations, ``reset-axi``, the timed runs of the die (5 at SS and 5 at FF,
0 timing checks failed after the reset release), the AXI proof and the
equivalence of its mutant.

Mutants
-------

The draw moved with the mended RTL. Before ba68307 the function runs of
main left top 14, 91, 94 and partition 24, 98 and 17 alive. The new cases
(completions cut on every rx link, a request held for room through a bank
reset after a whole reset with requests open, a one-edge AXI reset in each
phase) catch top 14 and 91 and partition 24 and 98. Left:

* top 10, proved harmless as before (``make proof-axi``,
  ``make equiv-axi-mutant``);
* top 94, ``drop_completion`` stuck at 0 as the condition that frees port
  5 link 0's completion slot, in the logic of ``completion_offset``. In that
  logic the condition matters only when a completion word of the same
  link is written, or the link's completion is freed, in the cycle of the
  drop. Neither can happen: the rx link withholds its queued words of the
  open packet in the reset cycle (``word_valid`` is low while
  ``drop_low``), and a completion slot holds one completion, whose next
  header is not written until the slot is free. So the mutant changes no
  output. This is an argument from the RTL, not a proof. A bench case
  that cut completions while their data words moved into the ingress
  buffer (16 pulses, one to eight answering links a port, the pulse in
  both clk_bank cycles of a word) was run with a probe on port 5: the drop
  never met a write of the link, and the case was not kept;
* partition 17, bit 0 of the ingress arbiter's ``above_last``, the same
  weakness as release 1.3's partition 16: it breaks the arbiter's bound
  only when several links empty full queues within a few core cycles of
  each other, which no run arranges.
