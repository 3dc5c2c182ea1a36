R35: the bench follows the bank obligations, and the last survivors answered
============================================================================

Main after release 1.5 changes no RTL, constraint or layout. It adds:

* the partition's outline and pins in the repository (R34), so CI places
  the partition on the released outline;
* banks in the bench that hold both links in reset from the fall of
  ``rst_n`` or ``rst_bank_n`` until ``rx_ready`` rises after the network's
  link reset, and start again with a header, as the interface's bank
  obligations require, with a scoreboard that owes every packet taken whole
  exactly once and counts as cut only the request whose first tx beat was
  offered before the link reset (commit c92f724). Before, the banks kept
  ``tx_ready`` high and the scoreboard let every packet in flight go at a
  bank reset;
* ``keep_old_read`` in ``reset_bank``: a READ taken whole and waiting for
  credit in port 3's ingress when a bank reset comes arrives afterwards with
  the old epoch and tag 0 (tag field ``0x40``), its completion is discarded,
  sixteen later READs of the same bank all get tags, and the credit is
  whole again (commit 511e81a). Run alone it fails on three route-unit
  mutants in a scratch copy (the kept READ sent with the new epoch, the kept
  READ taking a tag, a completion accepted without its epoch compared), which
  the old bench also caught through other symptoms;
* an in-step case in ``starvation``: links 1 to 7 of port 0 start
  five-word WRITEs on one clk_bank edge while link 0 offers two completion
  words back to back, and every sampled clk_bank cycle of links 1 to 7 must
  show ``rx_ready`` high, as the interface's ingress bound promises
  (commit ea69631). With the partition's mutant 17 link 0 wins twice, the
  pointer restarts at link 1, link 7's word waits a ninth core cycle and
  the run fails ("link 7 of port 0 saw rx_ready low in 6 of 253 clk_bank
  cycles"). Eight links streaming requests alone cannot show the mutant,
  because at most 8 words become whole in any 8 core cycles;
* ``make proof-rx-drop``, an unbounded proof that an rx link never offers a
  completion word in a cycle that drops its open completion, which shows
  that the top's mutant 94 changes no output (the checks document, Receive
  link drop proof). ``make proof-rx-drop-bad`` fails it on a link without
  the guard, with a counterexample at step 67.

Runs
----

``make signoff`` ran twice in one build folder, which started empty: on commit e761789 (the outline and the proof, old bench),
from 17:10 to 18:12 UTC, and with ``SIGNOFF_FLAGS=--record`` on commit
4e79123 (the merged bench), from 18:17 to 19:10 UTC. The machine carried
the function runs of the bench work and a CI run beside both, so the wall
times are long. Both ended in ``signoff: every part passed``.

.. code-block:: text

   e761789
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS monsoon_port: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF OPEN monsoon_noc (not signed off): 28 passed; open: slack, electrical, goals; not applicable: antenna, rebuilt, faults

   4e79123, --record
   SIGNOFF PASS monsoon_port: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
           note: survivor 10 (all): rtl/top/monsoon_noc_axi.v:99: u_axi.rready inverted in 'rvalid && rready', in the logic of u_axi.bvalid
           note: survivor 94 (control): rtl/port/monsoon_port_ingress.v:301: [...] in the logic of u_port5.u_ingress.completion_offset
   SIGNOFF OPEN monsoon_noc (not signed off): 27 passed; open: slack, electrical, goals; not applicable: antenna, rebuilt, faults, record
   signoff: every part passed

The first run's record check compared every figure with the file that R33
wrote and found them equal, so the layouts built from the outline file are
R33's. The second wrote ``runs/signoff.csv`` again, with no figure
changed. The top is open on the pending rows alone, as in R33.

.. list-table::
   :header-rows: 1

   * - Figure
     - R33 (release 1.5)
     - R35, commit 4e79123
   * - mutants, partition (all, control)
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - mutants, top (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (10 and 94 proved harmless)
   * - lines / branches, partition; top
     - 99.4 / 99.3%; 99.3 / 99.1%
     - 99.4 / 99.3%; 99.3 / 99.1%
   * - bench time (``rtl_simulation_s``), partition / top
     - 23.3 / 23.4 s
     - 24.5 / 21.8 s
   * - partition setup / hold, sign-off
     - +47.1 / +10.1 ps
     - +47.1 / +10.1 ps
   * - top hold at the bank-link inputs (pending 'tool:' row)
     - -171.8 SS, -118.7 FF, shift -38.4 ps
     - -171.8 SS, -118.7 FF, shift -38.4 ps
   * - timed runs of the die, SS and FF
     - 10 pass, 0 timing checks failed after reset
     - 10 pass, 0 timing checks failed after reset

Every own check passed in both runs: flat timing and clock figures at SS
and FF, the targets check, scan shift at both corners, the block-port
check, the phase and four-state reset simulations, ``reset-axi``, the
outline check and its failing copy, the timed runs of the die with the new
bench (``reset_bank`` 471 s at SS and 423 s at FF), the AXI proof and its
equivalence, and both receive link proof targets.

CI (``.ci/run`` in a shallow clone of 4e79123 with an empty home) passed
``make test`` in 768 s beside the second run.

What is left
------------

* Top mutants 10 and 94 stay survivors in sign-off's count, because its own
  proof does not decide them within its time; the project's proofs show
  both harmless.
* The in-step case needs link 0 to hold a completion behind the crossbar;
  on the RTL one round of four gets none and is skipped, and a change of
  timing could leave the case passing without testing the bound.
* The bank-reset pulses of the bench stay a few hundred core cycles apart,
  not the 8,192 that the interface requires.
* In the first run the partition's twelve bench runs took 29.3 s beside
  the bench work, against sign-off's 40 s.
