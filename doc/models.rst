Protocol models
===============

The credit scheme, the two traffic classes, the ingress pool, the
completion order and the bank reset are checked in two Murphi models under
``model/murphi``. The message model follows packets and tokens between two
ports. The route model
follows the route and tag unit of one port cycle by cycle. Both are explicit
state models checked with rumur. They were written from the Interface
specification before the route and tag unit, and changed for the ingress
pool of release 2.0 before its RTL.

You run them with ``make model`` or ``model/run_models.sh``. The script
generates each verifier with four threads, compiles it with ``-O2 -mcx16``,
keeps the logs in ``build/model`` and fails on any error, on a counterexample
and on a run longer than five minutes. The message model runs twice, at a
pool of four slots and again at three (``messages-cap``), where the cap on a
link's request slots binds. Neither model runs in CI.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time (4 threads)
     - Result
   * - ``messages.m``
     - 3,258,420
     - 239 s
     - no error
   * - ``messages.m`` at a pool of 3 (``messages-cap``)
     - 2,853,516
     - 200 s
     - no error
   * - ``route.m``
     - 3,075,680
     - 20 s
     - no error

The message model at a pool of four slots is the closest to the limit.
Before the ingress pool it had 2,674,257 states and took 115 s, and the
route model had 2,870,104 states and took 19 s.

Message model
-------------

The model has two ports. Banks 0 and 1 are on port 0, and bank 2 is on
port 1. Bank 0 sends READs to banks 1 and 2, bank 1 sends WRITEs of one to
three words to bank 2, and bank 2 sends READs to bank 0. So banks 0 and 1
share the credit of port 0 for port 1, READs cross between ports, local
traffic uses the crossbar and a port's credit to itself, and the two
completions of bank 0 can return in either order.

Each port has an ingress pool of ``POOL`` slots. A packet takes one slot
from the write of its header to its issue. Whole requests wait in the pool
in the order in which they were written, and the route unit issues the
oldest one for each destination port. A port sets a slot aside for a link
(``rx_admit``) while ``F - O - 1`` covers every asking link, and otherwise
for one of them while it is at least one. A bank sends a request only while
it holds a set-aside slot, and the header is written as it is taken. A
COMPLETION waits on its rx link until the link has no completion in the pool
and ``F - O >= 1``. The bank does not take a READ from its tx link while its
previous completion still waits on the rx link. Each bank has one tx slot
in the gearbox. The crossbar is an ordered channel for each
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
  enabled rule must be the one in which all traffic has been delivered;
* every slot owed to a link is free (``F >= O``), so a request header never
  finds no slot;
* while no completion is in a pool, ``F - O >= 1``, so a completion waits
  only for completions ahead of it;
* no completion waits for ever: from every state, a state without a
  completion waiting on an rx link can be reached (a liveness property);
* no link holds more than ``CAP`` request slots, counting a set-aside one.

With bounded traffic, a completion that waits for ever is also a deadlock.
The liveness property therefore adds a check only when you run the model
without deadlock detection.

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
   * - ingress slots in a port
     - 25
     - 4 (3 in ``messages-cap``)
   * - links of a port
     - 8
     - 2 on port 0, 1 on port 1
   * - request slots of a link (cap)
     - 6
     - 2 (1 in ``messages-cap``)
   * - bank resets
     - any number
     - 1

The sizes scale because credit depends only on the ratio of share to token
and on the longest packet. When nothing is in flight a counter is at least
the share less one token plus one word, because fewer than a token's words
can be held back at the destination. In the design that is 9 words against
a longest packet of 5, and in the model 3 against 3. So the model is the
tighter case, and a deadlock that the design can reach through credit is
also reachable here.

The pool is the smallest at which requests and completions collide. At four
slots, requests can hold three and one is kept, so both links of port 0 can
hold requests while a completion takes the kept slot and the other waits.
The cap of two never binds there, because no link sends more than two
requests. At three slots two requests fill the part that can be claimed,
and a cap of one keeps a link from taking both.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Words and beats. Packets move whole, and a packet's words leave the egress
  buffer together when it enters the tx slot. A packet partly received on an
  rx link is taken as never sent, because it takes no credit and no tag.
* Age order, the offer limit and crossbar timing, which the route model
  covers.
* Mailbox commands, barriers, TAKEN and ERROR flits and the AXI4-Lite slave.
* A second bank on port 1, and traffic beyond the budget above.
* A second bank reset and the epoch wrap. Release 1.x's model checked up
  to two resets, and a second reset does not fit in five minutes with the
  pool. ``RESETS`` still takes 2 if you want to run it.
* The timing of the 8,192-cycle rule.
* Words in the pool. A request's header and its last word are written
  together, and a slot is released when its packet is issued.
* Requests started without admit, whose header is taken and waits for a
  slot. The banks keep the admit obligation.
* Idle links. Only a bank with a request still to send asks for a slot, so
  no link holds a set-aside slot that it never uses.
* The round-robin pointer. When slots are short any one asking link is
  served, which includes the round-robin order but does not check that no
  link is passed over for ever.

Route model
-----------

The model is the route and tag unit of one port, one rule firing per core
cycle, with two bank links and one destination port. Whole requests wait in
the destination queue in the order in which they became whole, and a link
can have both of its requests in the queue at once. Link 0 sends 5-word
(scaled to 3) WRITEs and READs, link 1 sends 1-word WRITEs and READs. Each
cycle takes four inputs: a new head, a grant, a credit token and a word
freed at the destination. The cycle then:

#. drives ``xbar_out`` from the grant three cycles earlier, and fails if the
   words of two grants overlap;
#. takes a completion word from ``xbar_in``;
#. takes a grant for the oldest offer, and blocks the next grant for the
   length of the packet;
#. counts freed words and adds a token to the counter;
#. offers the head of the queue when the counter covers it, fewer than
   the offer limit are outstanding and, for a READ, a tag is free. A younger
   head waits behind it;
#. queues a new head at the tail.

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
     - 8 links, up to 6 heads each
     - 2 links, 2 heads each, all in one queue
   * - bank resets
     - any number
     - 1

Only one head is judged in a cycle, because the model offers at most one
packet a cycle. The second entry, which the design judges for back-to-back
offers, adds no order of its own. The model leaves out the other
destination ports and the two allocator passes among them, the ingress
pool itself, the two-cycle crossbar traversal (a driven word is taken as
landed), the tx beats of a completion, and the epoch wrap after a second
reset. The message model of release 1.x covered the epoch wrap, and the
current one does not.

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

READs of one link issued out of order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With queues by destination, a link's requests to different destination
ports wait independently, as the Ingress pool section of the specification
intends. A READ to a free destination is then issued before an older READ of
the same bank that waits for credit, takes its tag first, and its completion
is delivered first. The Interface specification (section Delivery order)
still delivers completions in the order of the bank's READs. The message
model reports "completion that the bank did not expect" after 17 steps:

#. Port 0 sets slots aside for banks 0.0 and 0.1.
#. Bank 0.1 sends two 3-word WRITEs to bank 1.0, the model's longest.
#. Bank 0.0 sends a READ to bank 1.0, which is queued behind the WRITEs.
#. Port 0 issues the first WRITE, which leaves too little credit for the
   second, so the second WRITE and the READ wait.
#. Port 0 sets another slot aside for bank 0.0, and bank 0.0 sends a READ
   to bank 0.1 (its own port).
#. Port 0 issues that READ at once, and bank 0.1 answers it.
#. Port 0 delivers the COMPLETION to bank 0.0 before its first READ has
   been issued.

Test sequence for the bench:

#. Stall the tx link of bank 1.0, and use up port 0's credit for port 1
   with WRITEs from bank 0.1 to bank 1.0.
#. Bank 0.0 sends a READ to bank 1.0, which waits for credit, and then a
   READ to bank 0.1.
#. Release bank 1.0. Bank 0.0 must receive the completion from bank 1.0
   first.

The model now holds a READ while an older READ of its link waits in the
pool for another destination, and a READ so held holds back the younger
requests of its own queue. WRITEs still pass. The alternative is to deliver
completions in the network's issue order, which the bank then matches by
address. Either way, the specification has to choose one.

Ingress pool
~~~~~~~~~~~~

With the rule above, neither size of the message model found a
counterexample to the pool rules of the specification. Every owed slot was
free, ``F - O >= 1`` held while no completion was in the pool, and no
completion waited for ever.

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
* A bank reset drops every set-aside slot with the owed headers, and the
  ports set slots aside again afterwards. This follows ``rx_admit`` rising
  with ``rx_ready``.
* A bank reset drops a COMPLETION waiting on its rx link, which is a
  partial packet, and keeps one that is in the pool.
* A READ of an old epoch at the head of its queue is dropped there, as
  before.
* ``O`` counts a link's set-aside slot until the header that uses it is
  written. The model writes the header as it is taken, so the owed header
  and the set-aside slot are one.

Checks of the checks
--------------------

Each model was seen to fail on a deliberately broken copy. The rows for the
pool were run on the sizes above, and the others on release 1.x's models:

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
   * - ``messages.m``
     - slots set aside while ``F - O`` covers them, keeping none back
     - invariant "slot kept for completions" after 4 steps
   * - ``messages.m``
     - a completion header written on ``F - O >= 0``
     - invariant "owed slots are free" after 16 steps
   * - ``messages-cap``
     - a link asks whatever number of request slots it holds
     - invariant "link within its request cap" after 4 steps
   * - ``messages.m``, no deadlock detection
     - port 1 never writes a completion
     - liveness "no completion waits for ever" in 175 s
   * - ``messages.m``
     - a READ issued before an older READ of its link
     - completion that the bank did not expect, after 17 steps
   * - ``route.m``
     - link 1 takes credit first whenever it fits
     - invariant "oldest head passed over by credit"
   * - ``route.m``
     - the bank reset leaves a completion in mid-arrival
     - completion written into a tag that it does not hold
