Protocol models
===============

The credit scheme, the two traffic classes, the completion order and the
bank reset are checked in two Murphi models under ``model/murphi``. The
message model follows packets and tokens between two ports. The route model
follows the route and tag unit of one port cycle by cycle. Both are explicit
state models checked with rumur, and both were written from the Interface
specification before the route and tag unit.

You run them with ``make model`` or ``model/run_models.sh``. The script
generates each verifier with four threads, compiles it with ``-O2 -mcx16``,
keeps the logs in ``build/model`` and fails on any error, on a counterexample
and on a run longer than five minutes. Neither model runs in CI.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time (4 threads)
     - Result
   * - ``messages.m``
     - 2,674,257
     - 105 s
     - no error
   * - ``route.m``
     - 2,870,104
     - 17 s
     - no error

Message model
-------------

The model has two ports. Banks 0 and 1 are on port 0, and bank 2 is on
port 1. Bank 0 sends READs to banks 1 and 2, bank 1 sends WRITEs of one to
three words to bank 2, and bank 2 sends READs to bank 0. So banks 0 and 1
share the credit of port 0 for port 1, READs cross between ports, local
traffic uses the crossbar and a port's credit to itself, and the two
completions of bank 0 can return in either order.

Each bank has a request queue and a completion queue in the ingress buffer
and one tx slot in the gearbox. The crossbar is an ordered channel for each
pair of ports. The ring is a token count for each pair, because tokens
carry no identity. Tokens and packets are not ordered against each other.
Each destination bank has one egress queue, which mixes the shares of both
source ports. A bank answers a READ as it takes it from its tx link, and it
does not take a READ while its previous completion is still in the ingress
buffer.

The checks are:

* credit conservation for every source and destination: the counter, the
  words offered or in the crossbar, the share, the words freed short of a
  token and the tokens on the ring add up to the share;
* no share overflow and no excess grant;
* per pair, every request delivered in order, once, unless it was cut by a
  bank reset;
* every completion delivered to a bank that expects it, in the order of
  that bank's READs;
* every tag held by exactly one READ or completion of the current epoch,
  and no completion arriving for a tag that is not outstanding;
* deadlock freedom: the traffic is bounded, and every state without an
  enabled rule must be the one in which all traffic has been delivered.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - share
     - 16 words
     - 4 words
   * - token
     - 8 words
     - 2 words
   * - longest request
     - 5 words
     - 3 words
   * - offers held for a port pair
     - 4
     - 1
   * - tags in a port
     - 32
     - 2
   * - traffic
     - unbounded
     - 2 READs from bank 0, 2 WRITEs from bank 1, 1 READ from bank 2
   * - bank resets
     - any number
     - up to 2

The sizes scale because credit depends only on the ratio of share to token
and on the longest packet. When nothing is in flight a counter is at least
the share less one token plus one word, because fewer than a token's words
can be held back at the destination. In the design that is 9 words against
a longest packet of 5, and in the model 3 against 3. So the model is the
tighter case, and a deadlock that the design can reach through credit is
also reachable here.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Words and beats. Packets move whole, and a packet's words leave the egress
  buffer together when it enters the tx slot. A packet partly received on an
  rx link is taken as never sent, because it takes no credit and no tag.
* Age order, the offer limit and crossbar timing, which the route model
  covers.
* Mailbox commands, barriers, TAKEN and ERROR flits and the AXI4-Lite slave.
* A second bank on port 1, and traffic beyond the budget above.
* The timing of the 8,192-cycle rule. The model allows a second bank reset
  only when no READ or completion of the epoch before is left in the
  network.

Route model
-----------

The model is the route and tag unit of one port, one rule firing per core
cycle, with two bank links and one destination port. Link 0 sends 5-word
(scaled to 3) WRITEs and READs, link 1 sends 1-word WRITEs and READs. Each
cycle takes four inputs: a new head, a grant, a credit token and a word
freed at the destination. The cycle then:

#. drives ``xbar_out`` from the grant three cycles earlier, and fails if the
   words of two grants overlap;
#. takes a completion word from ``xbar_in``;
#. takes a grant for the oldest offer, and blocks the next grant for the
   length of the packet;
#. counts freed words and adds a token to the counter;
#. offers the oldest waiting head when the counter covers it, fewer than
   the offer limit are outstanding and, for a READ, a tag is free. A younger
   head waits behind it;
#. queues a new head behind the waiting ones.

Between cycles a completion can start on ``xbar_in`` for any tag whose READ
has been granted, a late completion of the old epoch can start, the tx link
can take the oldest arrived completion of a bank, and the bank reset can
assert. The model starts at every credit level, with the rest of the share
held at the destination, so that short heads can meet a long one at any
level.

The checks are credit conservation, the counter within the share, the
offer limit, completion order for each link, a completion never finishing
into a tag that it does not hold, and age order: the oldest waiting head
must never see a second token arrive while it still cannot be covered.
Under age order one token always covers it.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - share, token, longest request
     - 16, 8, 5 words
     - 8, 4, 3 words
   * - offers outstanding to one destination
     - 4
     - 2
   * - grant to first word
     - 3 cycles
     - 3 cycles
   * - tags
     - 32
     - 2
   * - heads
     - 8 links
     - 2 links, 2 heads each
   * - bank resets
     - any number
     - 1

It leaves out the other destination ports and the round-robin choice among
them, the ingress buffer itself, the two-cycle crossbar traversal (a driven
word is taken as landed), the tx beats of a completion, and the epoch wrap
after a second reset, which the message model covers.

Findings
--------

Each finding below was first seen as a counterexample against the Interface
specification as written. The models now hold the proposed rule. The
``reset_bank`` run of the bench replays both sequences, and you find the
banks, delays and reset lengths that it uses in
``tests/cases/reset_bank_held_read.txt`` and
``tests/cases/reset_bank_cut_completion.txt``. In the bench the first READ goes
to bank 1.1 while bank 1.0 is stalled to hold the credit. The second reset
follows the completion's first beat by 10 clk_bank cycles, so that it
reaches port 0 one core cycle after the completion's first word, because the
ports take the bank reset only once per clk_bank cycle.

READ held in the ingress buffer across a bank reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification keeps whole packets in the ingress buffer through a bank
reset and writes the tag at issue. A READ that is whole in the ingress
buffer when the reset asserts is therefore issued afterwards with a tag of
the new epoch, and its completion is delivered to a bank that was reset and
no longer expects it. The message model reports "completion that the bank
did not expect".

Test sequence:

#. Bank 0.0 sends a READ to bank 1.0 while port 0 has no credit for port 1,
   so the READ waits whole in the ingress buffer.
#. Assert ``rst_bank_n`` and release it.
#. Return credit. The READ is issued, bank 1.0 answers it, and the
   completion must not reach bank 0.0.

The Interface specification now records the epoch when a READ is written
into the ingress buffer (section Bank reset in mid-traffic). It differs from
the rule in the model in one respect: such a READ is still sent, with the old
epoch and without taking a tag, and its completion is discarded at the
requester, where the model drops the READ at the head of its queue. The
model checks the discard of old-epoch completions separately, but the
variant in which the READ still travels has not been model-checked.

Completion in mid-arrival from the crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A completion takes five cycles on ``xbar_in`` and is accepted on its first
word. If the bank reset frees the tags while the rest of its words are
arriving, the words are written into a tag that is free or already belongs to
a new READ. The route model reports "completion written into a tag that it
does not hold". The specification lists partial packets among what the
bank reset clears, but it does not say that this includes a completion
arriving from the crossbar, which is otherwise not reset.

Test sequence:

#. Bank 0.0 reads bank 1.0, and the completion starts on ``xbar_in`` of
   port 0.
#. Assert ``rst_bank_n`` two cycles after the completion's first word.
#. Issue a new READ from bank 0.0 at once after the reset. Its completion
   must carry the new data, and the old words must be discarded.

The Interface specification now states, in the section Bank reset in
mid-traffic, that a completion partly received from the crossbar when the
bank reset asserts is discarded with the rest of its words.

Bank obligations and the banks' own reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two points had to be decided before the models could be written, and both
are now in the section Bank links of the Interface specification.

* The epoch rule is correct only if a bank forgets its outstanding READs when
  ``rst_bank_n`` asserts. Otherwise a bank waits for ever for a completion
  that the network discards. Both models reset the banks with the bank path.
* "Never waits on its own rx link" would need a bank to hold every READ that
  can reach it, up to 8 x ``TAGS``. The message model lets a bank hold one
  READ and wait while its completion is still in the ingress buffer, and it
  found no deadlock, because completions need no credit and always drain.
  The obligation can say that a bank may wait for its own COMPLETION on rx,
  but never for a request.

Age order
~~~~~~~~~

With age order as specified the route model found no starvation. When the
rule was replaced by a fixed priority for link 1, the model found the case of
finding DR-3 within 12 cycles. A short head and a long head wait with the
counter below the long length, a token arrives, two short heads take the
credit, and the long head sees a second token while still short of credit.
The bench run for DR-3 covers this.

Decisions
---------

These points are not in the specification and were decided for the models:

* A tie between heads that become waiting in the same cycle cannot occur in
  the model, because one head arrives per cycle. The RTL needs a rule, such
  as the lower link first.
* A READ without a free tag blocks younger heads to the same destination,
  like a head without credit.
* A tag is freed when its completion moves to the tx link.
* The 8,192-cycle rule holds only if every late completion arrives within
  that time. The specification should bound the time a bank takes to answer
  a READ, so that the rule can be met.

Checks of the checks
--------------------

Each model was seen to fail on a deliberately broken copy:

.. list-table::
   :header-rows: 1

   * - Model
     - Broken rule
     - Reported
   * - ``messages.m``
     - a request is issued with one word less credit than its length
     - counter underflow in rule "issue request" after 5 steps
   * - ``messages.m``
     - two bank resets with a READ of the first epoch still in flight
     - invariant "tag held by exactly its READ or completion"
   * - ``route.m``
     - link 1 takes credit first whenever it fits
     - invariant "oldest head passed over by credit"
   * - ``route.m``
     - the bank reset leaves a completion in mid-arrival
     - completion written into a tag that it does not hold
