R36: the specification's pipeline tables against the built chain
=================================================================

The specification's stage table presented a request's first beat on the
tx link at ``t+16``, while its own Latency section, the pins and the bench
give ``t+20``. Its credit loop of 22 + 2h core cycles and the ceiling table
were derived from the ``t+16`` chain, and the bench measured loops of 28
and 44 cycles at 1 and 8 hops. No RTL changed. This run traced the RTL,
rewrote the tables from the trace and ran the whole sign-off again.

Trace
-----

``make stage-trace`` (``tests/stage_trace_tb.sv``) drives the die from its
bank pins and follows one packet at a time through the internal registers.
It traced header-only and four-word WRITEs between ports 0 and 4, 3 and 6,
7 and 1, 2 and 7 and inside ports 0 and 5, and three completions. Every
trace of a kind gave the same times. Against the old table the chain has
these stages more:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage the old table lacked
     - Cost at the pins
   * - ``t+2``
     - ingress write register (buffer written at ``t+3``)
     - none, the packet is whole at ``t+2``
   * - ``t+7``, ``t+8``
     - grant registered in the port, ingress read
     - none, the first word still leaves at ``n+3``
   * - ``t+12``
     - egress write register
     - one core cycle
   * - ``t+13``
     - idle tx link set to read the egress buffer
     - one core cycle, with the egress read register at ``t+14``
   * - ``t+17``
     - beat register loaded in the core cycle after a clk_bank edge
     - the first beat waits for the edge at ``t+20``

The word reaches the tx core-side register at ``t+16``, the last cycle
that still presents at ``t+20``, so the chain has no slack where the old
table gave one cycle. A completion is whole in the tag table at ``t+16``
after its tenth beat and is presented at ``t+24``, as the Latency section
already said.

.. code-block:: text

   LOOP loop_1hop_port0_to_port4 o+8 offer of the eighth word (route.v offer_valid)
   LOOP loop_1hop_port0_to_port4 o+15 destination input register (route.v in_valid)
   LOOP loop_1hop_port0_to_port4 o+19 token counted (egress.v token_count)
   LOOP loop_1hop_port0_to_port4 o+20 token copied by the destination stop (ring.v token_seen, clk_half)
   LOOP loop_1hop_port0_to_port4 o+22 token in the ring register of stop 4 (ring.v flit_q)
   LOOP loop_1hop_port0_to_port4 o+24 token taken out by the source stop (ring.v token_received)
   LOOP loop_1hop_port0_to_port4 total 27 core cycles
   SUMMARY credit loop 22, 27 and 41 core cycles at 0, 1 and 8 hops
   STAGE TRACE PASS, 11 traces, 3 loops, 18 streams

The credit loop from fresh shares is 25 + 2h (22 inside a port). The route
unit offers to one destination in four cycles of five, so the eighth word
is offered at ``o+8``, not ``o+7``. The destination input register to the
token count takes four cycles, not three, and the destination stop copies
the count on clk_half before the ring register takes it. That copy takes
one cycle when the count changes between clk_half edges, as in these
loops, and two in silicon when it changes on one. In the steady one-word
streams of the RTL every count changed on a clk_half edge (153 of 153 at
1 hop, 100 of 100 at 8), where the simulation copies it on that same edge.
The RTL's streams therefore run at 16 / (24 + 2h), and the specification
takes 26 + 2h for silicon, which is inferred and not measured.

.. list-table:: Single streams, words per core cycle
   :header-rows: 1

   * - Hops
     - Old table, one-word / five-word
     - New table, one-word (16 / (26 + 2h))
     - RTL, one-word / five-word
   * - 0
     - 0.80 / 0.35
     - 0.73 (22 cycles)
     - 0.728 / 0.410
   * - 1
     - 0.67 / 0.31
     - 0.57
     - 0.616 / 0.358
   * - 4
     - 0.53 / 0.26
     - 0.47
     - 0.501 / 0.287
   * - 8
     - 0.42 / 0.22
     - 0.38
     - 0.400 / 0.233

The old five-word column could not be reproduced from the specification's
text, so the new one gives the RTL's rates, marked as upper figures. The
trace now fails a one-word stream more than 1% off 16 / (24 + 2h).

``make stage-trace-bad`` runs the trace on two copies of the RTL. A tx
link that loads its beat register one core cycle late gives 11 errors,
``t+18`` against ``t+17`` in every request trace and ``t+22`` against
``t+21`` in every completion trace. A ring stop that copies the token
counts one clk_half cycle late gives 10 errors:

.. code-block:: text

   ERROR: loop_1hop_port0_to_port4 takes 29 core cycles, the specification's credit loop gives 27
   ERROR: loop_8hop_port0_to_port1 takes 43 core cycles, the specification's credit loop gives 41
   ERROR: the one-word stream at 1 hops moves 0.572 words per core cycle, 16 over 26 cycles gives 0.615
   ERROR: the one-word stream at 8 hops moves 0.383 words per core cycle, 16 over 40 cycles gives 0.400

That copy takes no count earlier than silicon does, and takes a count that
changes on a clk_half edge exactly when silicon does, so its one-word
streams show the steady loop that the specification gives for silicon
(0.572 at 1 hop, 16 / 28, and 0.383 at 8, 16 / 42). Its five-word rates,
0.335 at 1 hop and 0.223 at 8, bound silicon's from below.

The same documents change says that ``rst_bank_n`` clears the packet open
on each bank link and keeps the gearboxes' whole packets, that ``rx_ready``
can stay low after a bank reset while a kept request waits for room, and
names the rotating spread in the README's open list.

Sign-off
--------

``make signoff`` ran on commit 0448d3e in the build folder of R35, whose
layouts the content checks found unchanged, from 21:09 to 21:57 UTC
(48 minutes), and ended in ``signoff: every part passed``. The stage trace
was not yet part of ``make own-checks``; it ran after the merge on commit
d267a2e, and with its stream check and second bad copy on 5cdee20, and
both of its targets passed each time.

.. code-block:: text

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS monsoon_port: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   fail hold/func/SS: -0.17175 ns (at least 0), bank2_rx_data[83] to u_port2/bank_rx_data[83]; 2176 of 9320 endpoints miss
   fail hold/func/FF: -0.11865 ns (at least 0), bank2_rx_data[83] to u_port2/bank_rx_data[83]; 2176 of 9320 endpoints miss
   fail hold/shift/SS: -0.038371 ns (at least 0), bank7_rx_data[83] to u_port7/bank_rx_data[83]; 1584 of 9320 endpoints miss
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF OPEN monsoon_noc (not signed off): 28 passed; open: slack, electrical, goals; not applicable: antenna, rebuilt, faults
   signoff: every part passed

Both record checks found every figure equal to ``runs/signoff.csv``. The
two 'tool:' rows were judged again and fail with R33's figures, and flat
timing and the block-port check, which stand in, pass. Mutants: 30 of 30
and 20 of 20 in the partition, 29 of 30 and 19 of 20 at the top (survivors
10 and 94, which the project's proofs show harmless). Coverage 99.4 / 99.3%
(partition) and 99.3 / 99.1% (top). The partition's twelve bench runs took
29.4 s and the top's 25.1 s, against sign-off's 40 s. Every own check
passed, the timed runs of the die at SS and FF with 0 timing checks failed
after reset among them.

CI (``.ci/run`` in a shallow clone of d267a2e with an empty home) passed
``make test``, now with the stage trace, in 891 s beside the sign-off run.

Not checked
-----------

* The silicon loop of 26 + 2h and the one-word ceilings rest on reading
  the ring stop's clk_half copy and on the late-copy variant. No timed run
  of the streams was made.
* The five-word rates are the RTL's and include its early copy of the
  token count on 20 to 80% of tokens, so silicon's lie between them and
  the late-copy variant's.
* Only loops at 0, 1 and 8 hops are checked. The other distances are the
  formula and the streams' printed rates.
* The case of ``rx_ready`` held low after a bank reset was not simulated
  as the interface now describes it. The bench's whole-reset case holds it
  low for 8 clk_bank cycles after the pulse and sees it rise once credit
  returns.
