Monsoon-NoC specification
=========================

Monsoon-NoC moves messages between the 64 bank processors of a
processing-in-DRAM base die, in ASAP7 at 1.0 GHz. Eight port partitions
(``monsoon_port``, instances ``u_port0`` to ``u_port7``) each serve eight
banks and sit along the north and south edges of a notched die. The crossbar
top ``monsoon_noc`` fills the centre column above the notch and switches
64-bit words between the ports. A 32-bit ring on clk_half carries credit
tokens, mailbox commands and barrier arrivals. The host programs a mailbox
and barrier engine through an AXI4-Lite slave.

The pins, packet, header and ring formats, credits, resets, registers and
crossbar timing are specified in the Monsoon-NoC interface document
(``doc/interface.rst``). This document derives the sizes and cycle counts
that follow from them and states what the interface leaves to the design.
Where the two differ, the interface document holds.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Instance
     - Unit
     - Clock
   * - partition
     - ``u_gearbox``
     - eight rx and eight tx bank links, 32 bits each, to and from one
       64-bit word per core cycle
     - clk_bank and clk_core
   * - partition
     - ``u_ingress``
     - ingress buffer, 128 x 64 two-port memory, a request and a
       completion queue for each link
     - clk_core
   * - partition
     - ``u_egress``
     - egress buffer, 128 x 64 two-port memory, eight 16-word shares kept
       as a linked queue for each destination bank
     - clk_core
   * - partition
     - ``u_route``
     - route and tag unit: credit counters, age order, offers, completion
       tag table, command register
     - clk_core
   * - partition
     - ``u_ring``
     - ring stop
     - clk_half
   * - partition
     - ``u_clocks``
     - /2 and /4 dividers and their bypass muxes
     - clk_core
   * - top
     - ``u_alloc``
     - separable round-robin allocator with four offers queued for each
       source and destination pair
     - clk_core
   * - top
     - ``u_xbar``
     - 8 x 8 crossbar with one register stage
     - clk_core
   * - top
     - ``u_ring``
     - top ring stop
     - clk_half
   * - top
     - ``u_mailbox``
     - 512 descriptors in two 256 x 64 memories, 16 barrier groups, a
       256 x 32 completion log
     - clk_half
   * - top
     - ``u_axi``
     - AXI4-Lite slave
     - clk_half
   * - top
     - ``u_clocks``
     - scan clock mux, top /2 divider, phase counter, reset and align
       pipelines
     - clk_core

The partition is hardened once and placed eight times with no parameter
override. Its number arrives on ``port_id[2:0]``, tied at the top. Its one
size parameter is ``TAGS``, the completion tags per port (planned 32,
accepted 16 to 64), chosen as described under Reads and completion tags.

Data flow
---------

Traffic has two classes. Requests (WRITE, READ and COMMAND) need credit at
the destination port. Completions carry read data back, need no credit, and
have reserved space at every stage.

A write moves as follows. The source bank sends a header and up to four data
words on its rx link, two beats a word. The gearbox assembles the words and
writes them into the link's request queue in the ingress buffer. When the
packet is whole, the route unit offers it to the allocator if the port holds
credit for all of its words, serving waiting heads in age order. After the
grant the port reads the packet out of the ingress buffer onto
``xbar_out``. The word passes one register at the top and enters the
destination port, which writes it into the source's share of the egress
buffer and queues it for the destination bank. The egress buffer feeds the
bank's tx link one word at a time. Each time eight words of a share have
left, the destination sends the source a credit token on the ring.

A read is a one-word request. The requesting port gives it a completion tag
when it is offered. The answering bank returns a COMPLETION of a header and
four data words on its rx link, at any time and without waiting for admit.
The completion goes through the crossbar like a request but lands in the
requester's completion tag table, not in the egress buffer. The table
delivers completions to each requesting bank in the order of its READs.

A mailbox transfer starts when the host writes ``START``. The engine sends
each descriptor to the source bank's port as COMMAND_A and COMMAND_B flits.
The port holds the command in its one command register and delivers it as a
COMMAND packet on the source bank's tx link. When the bank has taken the
packet, the port returns a TAKEN flit, and only then does the engine send
that port its next command. The bank then writes the data to the
destination bank as WRITE packets and marks the last one final. When the
destination bank has taken the last beat of the final packet, the
destination port sends a BARRIER flit to the top, so a barrier counts data
that has arrived.

Packet size
-----------

A packet is a header and at most four data words. The size follows from the
buffers. The ingress buffer holds 128 words for eight links, 16 words a
link. One whole completion (five words) is reserved for each link, so that a
completion can always be received. That leaves 11 words for requests.

Because a packet is offered only when whole, a link keeps its full rate
only if one packet can wait for its grant while the next one arrives
behind it. Two packets of five words take ten words, and the eleventh holds
the word that the gearbox has assembled but not yet written, which
``bank_rx_admit`` counts as taken. A packet of six words would not fit
twice, and the nine-word packets first considered fitted only once, so a
link would stall for every grant.

The egress share of 16 words then holds three packets of the largest size.
Since a packet is never longer than the eight words that one token returns,
a head that waits for credit can always go after one token, whatever the
counter held before. The same five words are a four-word read burst with its
header, so the longest WRITE and the COMPLETION are the same size. A
transfer longer than four words is split by the bank into several packets.

Crossbar and pipeline
---------------------

The stage latencies below are the design's. The interface fixes the grant
to first word (``n+3``) and the two-cycle traversal. The offer-to-grant
time of two cycles is set here: the top registers the offer and the
allocator registers the grant in the following cycle. Every crossing
between clk_bank and clk_core is given one core cycle and needs no
multicycle path. Times are core cycles, counted from the clk_bank edge
``t`` at which the last beat of a packet is taken on the source rx link.
Every clk_bank edge falls on a core cycle whose phase is 0, so ``t`` is a
multiple of 4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - ``t``
     - last beat in the gearbox's bank-side register
   * - ``t+1``
     - word in the gearbox's core-side register
   * - ``t+2``
     - word in the ingress write register, packet whole
   * - ``t+3``
     - word written into the ingress buffer, eligibility registered
       (credit, age order, free tag for a READ)
   * - ``t+4``
     - offer on ``xbar_req_valid`` (cycle ``o``), credit and tag taken
   * - ``t+5``
     - offer registered at the top
   * - ``t+6``
     - grant at the port (cycle ``n = o+2``)
   * - ``t+7``
     - grant registered in the port
   * - ``t+8``
     - first word read out of the ingress buffer
   * - ``t+9``
     - first word on ``xbar_out`` (``n+3``)
   * - ``t+10``
     - top register
   * - ``t+11``
     - destination input register (``n+5``)
   * - ``t+12``
     - word in the egress write register
   * - ``t+13``
     - word written into the egress buffer, and an idle tx link set to
       read the egress buffer
   * - ``t+14``
     - egress read registered
   * - ``t+15``
     - word read out towards its tx link, which counts it for credit
   * - ``t+16``
     - word in the tx core-side register
   * - ``t+17``
     - beat register loaded, in the core cycle after the clk_bank edge
       ``t+16``
   * - ``t+20``
     - first beat presented on the tx link

The egress buffer hands a packet's first word to its tx link while the
rest is still arriving, because the crossbar delivers a packet's words back
to back and the tx link drains them eight times slower. A tx link loads its
beat register only in the core cycle after a clk_bank edge, so the chain
has no slack: one more core cycle before ``t+16`` moves the first beat to
``t+24``.

A completion takes the same stages to the destination input register,
counted from its tenth beat, and then waits in the tag table until it is
whole:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - ``t+12``
     - header written into the tag table
   * - ``t+15``
     - last word in the requester's input register
   * - ``t+16``
     - completion whole in the tag table, ready for its tx link
   * - ``t+17``
     - idle tx link set to read the tag table
   * - ``t+18``
     - tag table read registered
   * - ``t+19``
     - header read out of the tag table
   * - ``t+20``
     - header in the tx core-side register
   * - ``t+21``
     - beat register loaded
   * - ``t+24``
     - header's first beat presented on the tx link

The latency, the credit loop and the read round trip below follow from
these stage times. ``make stage-trace`` traces every stage in the RTL, for
requests and completions between ports and inside one port, and fails if
any stage moves to another edge.

Latency
-------

The latency figure is the number of clk_bank cycles from a message's first
beat taken on the source rx link to its first beat presented on the
destination tx link, less the beats of the message minus one. That is the
time from the last beat taken to the first beat presented. A request's
first beat is presented 20 core cycles after its last beat, and a
completion's header 24 core cycles after its tenth beat, because the tag
table delivers a completion only once it is whole (see Crossbar and
pipeline). The network's latency figure is therefore 6 clk_bank cycles, 5
for a request of every length and 6 for a COMPLETION.

.. list-table:: Latency without contention, clk_bank cycles
   :header-rows: 1

   * - Message
     - Beats
     - First beat to first beat
     - Latency figure
     - Limit
   * - header only (WRITE of length 0, READ)
     - 2
     - 6
     - 5
     - 9
   * - header and 1 word
     - 4
     - 8
     - 5
     - 9
   * - header and 2 words
     - 6
     - 10
     - 5
     - 9
   * - header and 3 words
     - 8
     - 12
     - 5
     - 9
   * - header and 4 words
     - 10
     - 14
     - 5
     - 9
   * - COMPLETION, answering bank to requester
     - 10
     - 15
     - 6
     - 9

The margin is three clk_bank cycles, so the limit still holds with 12 more
core cycles in the chain. A COMPLETION is delivered as soon as it arrives
only if the requester's earlier completions have been delivered. A READ
takes 23 clk_bank cycles plus the bank's answer time from its first beat
on the requester's rx link to the first beat of its completion on the
requester's tx link (see Reads and completion tags).

The testbench's latency run measures the figure at the pins of an idle
network. Three pairs of banks, one of them inside a port, each send a READ
and a WRITE of every length from 0 to 4 data words, and each READ's
completion is a sample too. The run counts to the clk_bank edge on which
the destination bank takes the first beat, one edge after the edge that
presents it, so the worst sample, which it prints as
``FIGURE bank_latency_cycles``, is the figure plus one, 7.

Credits and ring distance
-------------------------

The ring visits the stops in the order 0, 1, 2, 3, 7, 6, top, 5, 4. Data
flows from a source to a destination port and its tokens come back on the
ring from the destination to the source. The table gives the token's hops,
``h``, for each pair. A port's credit to itself returns inside the port.

.. list-table:: Token hops, destination to source
   :header-rows: 1
   :stub-columns: 1

   * - Source \\ destination
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 0
     - 8
     - 7
     - 6
     - 1
     - 2
     - 4
     - 5
   * - 1
     - 1
     - 0
     - 8
     - 7
     - 2
     - 3
     - 5
     - 6
   * - 2
     - 2
     - 1
     - 0
     - 8
     - 3
     - 4
     - 6
     - 7
   * - 3
     - 3
     - 2
     - 1
     - 0
     - 4
     - 5
     - 7
     - 8
   * - 4
     - 8
     - 7
     - 6
     - 5
     - 0
     - 1
     - 3
     - 4
   * - 5
     - 7
     - 6
     - 5
     - 4
     - 8
     - 0
     - 2
     - 3
   * - 6
     - 5
     - 4
     - 3
     - 2
     - 6
     - 7
     - 0
     - 1
   * - 7
     - 4
     - 3
     - 2
     - 1
     - 5
     - 6
     - 8
     - 0

Over the 56 pairs of different ports a token travels 4.5 hops on average.

A single stream from one source port to one destination port holds at most
16 words of credit. Its credit loop is the time from the offer of the first
of 16 words to the offer that the first returned token allows. The route
unit offers to one destination in at most four cycles of five, because its
queue for that destination frees a place only with the registered grant.
For one-word packets, with each word finding its tx link free, the loop
adds up as follows:

.. list-table:: Credit loop, core cycles
   :header-rows: 1

   * - Step
     - Cycles
   * - offer of the eighth word after the first
     - 8
   * - offer to grant
     - 2
   * - grant to first word out
     - 3
   * - traversal
     - 2
   * - egress write, read and token counted
     - 4
   * - count copied by the destination stop at a clk_half edge
     - 1, or 2 when the count changes on a clk_half edge
   * - into the destination stop's ring register
     - 2
   * - ring, one clk_half cycle a hop
     - 2h
   * - out of the source stop into the credit counter
     - 1
   * - eligibility and offer
     - 2
   * - total
     - 25 + 2h or 26 + 2h

A stream inside one port returns its tokens without the ring and takes 22
cycles. A loop from a fresh share takes the shorter total, 22, 27 and 41
cycles at 0, 1 and 8 hops, which ``make stage-trace`` checks. In the RTL's
steady one-word streams every count changes on a clk_half edge, so the
table below takes the longer total. A stream of one-word packets moves 16
words per loop, so its ceiling is 16 / (26 + 2h) words per core cycle.

Packets of five words load the tx links as well, because each packet goes
to one bank and its words leave the share at one per 8 core cycles. Their
column is measured by ``make stage-trace`` on the RTL, with the packets
sent to the destination's banks in turn. The RTL simulation copies a count
that changes on a clk_half edge on that same edge (see the checks
document, Timed runs of the die), so its loop can be up to two cycles
shorter than the silicon's, and its rates are upper figures. Its one-word
streams run within 1% of 16 / (24 + 2h) for h from 1 to 8. A copy of the
RTL whose stops take every count one clk_half cycle late, never earlier
than silicon takes it, runs them at 16 / (26 + 2h) and the five-word streams
at the rate one hop further out (0.335 at 1 hop, 0.223 at 8), which bounds
silicon's from below.

.. list-table:: Single-stream ceiling, words per core cycle
   :header-rows: 1

   * - Hops h
     - Loop (core cycles)
     - One-word packets, derived
     - Five-word packets, RTL
   * - 0 (same port)
     - 22
     - 0.73
     - 0.410
   * - 1
     - 28
     - 0.57
     - 0.358
   * - 2
     - 30
     - 0.53
     - 0.333
   * - 3
     - 32
     - 0.50
     - 0.307
   * - 4
     - 34
     - 0.47
     - 0.287
   * - 5
     - 36
     - 0.44
     - 0.274
   * - 6
     - 38
     - 0.42
     - 0.255
   * - 7
     - 40
     - 0.40
     - 0.245
   * - 8
     - 42
     - 0.38
     - 0.233

A stream to a single destination bank is held to its tx link, one word per
8 core cycles, at every distance. The window never limits it, because the
loop stays far below the 128 cycles that 16 words take on that link.

A port therefore reaches one word per core cycle only with traffic spread
over several destination ports, at least three for one-word packets and at
least five for five-word packets at the longest distance. At full rate every
tx link is busy all the time, so a workload can reach full rate only if it
keeps every destination bank equally loaded (for example, each source bank
sending to the destination banks in a rotating order). The testbench's
workload run measures two workloads, and for each it prints the lowest port
and direction rate over a steady window.

* In the shuffle, bank ``8p + k`` sends at step ``s`` a WRITE of four data
  words to link ``k XOR (s / 8)`` of port ``p XOR k XOR (s mod 8)``, where
  ``s`` runs from 0 to 63 and then from 0 again and ``s / 8`` is rounded
  down. A bank sends no READ and starts a step only once every bank has
  started the one before. The run prints the rate as
  ``FIGURE port_words_per_cycle``, with a goal of at least 0.99.
* In the rotating spread, the ``n``-th request that bank ``8p + k`` starts,
  counted from 0, goes to link ``(k + n / 8) mod 8`` of port
  ``(p + k + n) mod 8`` with ``n mod 5`` data words, except that every
  seventh (``n mod 7 = 3``) is a READ, answered after 2 clk_bank cycles, and
  every eleventh that is not a READ (``n mod 11 = 5``) has a reserved type.
  The run prints the rate as ``FIGURE random_words_per_cycle``.

Credit errors
~~~~~~~~~~~~~

The scheme follows the SpaceWire UVM verification IP paper, whose
Operational Results section shows both of its credit errors: more credit
than the receive buffer holds, and more characters than the credit allows.
A source drops a token that would raise its counter above 16 and reports
kind 0. A destination drops a packet that would take a share past 16 words
and reports kind 1. The second check catches a duplicated token that the
first does not see, for example a token arriving at a counter of 7, which
would otherwise let the share overflow into the other shares' words. Tokens
are lost only by reset. With ``TOKEN_INJECT`` you can cause both errors
from the pins.

Ring
----

The ring has nine stops and one register at each, so nine flits are in
flight. A flit never waits. A stop takes out what is addressed to it and
inserts its own only into an empty flit or into empty token slots. A
CREDIT flit whose slots are all empty counts as an empty flit, so that
whole-flit traffic (commands, TAKEN, BARRIER, ERROR) cannot be shut out by
credit flits.

A credit token needs a receiving port, a granting port and a count, which
fit in seven bits, so one flit carries four token slots after its type. A
share of 16 words can have at most two tokens pending at its destination,
and the two-token bit lets one slot carry both.

At full rate each destination port drains one word per core cycle and so
returns one token every 8 core cycles, which is 0.25 tokens per clk_half
cycle. The eight ports together return 2 tokens per clk_half cycle.

.. list-table:: Ring load at full rate
   :header-rows: 1

   * - Traffic
     - Tokens per clk_half cycle on the ring
     - Mean hops
     - Slot-hops used of 36
   * - each port spread evenly over all eight ports
     - 1.75
     - 4.5
     - 7.9 (22%)
   * - each port to the neighbour whose tokens go furthest
     - 2
     - 7.9
     - 15.8 (44%)

With one token a flit, the even case alone would take 88% of the ring's
nine flit-hops per clk_half cycle, and the far case would not fit. In any
window of ``W`` clk_half cycles at most ``2W`` tokens plus the bounded
number pending can pass a stop, against ``4W`` slots, so a waiting token is
inserted within a bounded time. Commands, TAKEN and BARRIER flits come at
most once per descriptor and do not change these figures.

.. list-table:: Hops from and to the top stop
   :header-rows: 1
   :stub-columns: 1

   * - Port
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - top to port (commands)
     - 3
     - 4
     - 5
     - 6
     - 2
     - 1
     - 8
     - 7
   * - port to top (TAKEN, BARRIER, ERROR)
     - 6
     - 5
     - 4
     - 3
     - 7
     - 8
     - 1
     - 2

Reads and completion tags
-------------------------

A port's tag table holds, for each of its ``TAGS`` tags, the state, the
header fields and four data words (256 bits), which is 8,192 data flops at
32 tags. A READ becomes eligible only when a tag is free, and takes the tag
when it is offered. Its epoch bit is the one in which its header word was
taken whole on its rx link, so that a READ taken before a bank reset is
recognised after it (see Resets). A tag is freed when the last data word
of its completion leaves the table for the tx link.

The round trip of one read, with the answering bank taking ``A`` core
cycles from the READ's last beat to the completion's first beat, is given
below. The stage times are those of the RTL at commit 443024f, read from a
probe of one READ in the latency run of the bench (``A`` = 4). A tx link
loads its beat register only in the cycle after a clk_bank edge, so a word
is presented 4 cycles after it reaches the tx queue, and a completion is
delivered only once it is whole in the tag table.

.. list-table:: Read round trip, core cycles from the READ's last rx beat
   :header-rows: 1

   * - Edge
     - Stage
   * - 4
     - READ offered, tag taken
   * - 20
     - READ's first beat presented to the answering bank
   * - 28
     - READ's second beat taken by the bank
   * - 28 + A
     - completion's first beat taken on the answering bank's rx link
   * - 64 + A
     - completion's tenth beat taken
   * - 68 + A
     - completion offered (no credit needed)
   * - 75 + A
     - completion in the requester's input register
   * - 88 + A
     - header's first beat presented to the requesting bank
   * - 106 + A
     - last data word leaves the table, tag free from the next cycle

A tag is thus held for ``103 + A`` core cycles. Full read rate is counted
as one four-word read every four core cycles per port, so the tags last
while ``103 + A < 4 x TAGS``. The answer time ``A`` is a
whole number of clk_bank cycles ``a`` (``A = 4a``, and ``a`` is at least
1), so full read rate holds while

   a <= TAGS - 26 clk_bank cycles.

At the planned ``TAGS`` of 32 a bank may take up to 6 clk_bank cycles
(24 core cycles, round trip 126 core cycles). Below 27 tags no answer time
keeps full read rate. Because each completion also carries its header, the
tx links can deliver at most one completion every five core cycles per
port, so the rule has a margin of a quarter.

``TAGS`` is set from the first synthesis: the value in 16 to 64 that brings
the partition nearest 27,000 cells is taken. The counts below come from
synthesis of the first full RTL at the slow corner, before scan and layout.
Each tag costs about 760 cells, because every tag data flop also needs an
inverter (the kit's scan flops have an inverted output only).

.. list-table:: Partition cells by ``TAGS``, first synthesis
   :header-rows: 1

   * - ``TAGS``
     - Cells
     - Registers
   * - 16
     - 37,304
     - 12,831
   * - 32
     - 49,771
     - 18,098
   * - 48
     - 62,363
     - 23,397
   * - 64
     - 75,376
     - 28,645

``TAGS`` is therefore 16, and the partition is about 38% over its planned
size even there. At 16 tags the round trip (``103 + A``) is never under
``4 x TAGS`` = 64 core cycles, so no answer time keeps full read rate. A
port that issues only reads reaches ``64 / (103 + A)`` of full read rate,
0.60 at the shortest answer time of one clk_bank cycle. Mixed traffic, in
which reads are a share of a port's requests, is not limited by this. The
bench run of reads measures the read rate at the shortest answer time
against this figure.

Mailbox and barriers
--------------------

The engine reads descriptors in order, one 64-bit word each, from two
256 x 64 memories on clk_half. It sends a command only when the source
bank's port has returned TAKEN for its previous one, and it does not pass a
descriptor whose port is busy. A command takes two flits from the top stop
and TAKEN one flit back. The way out and the way back add up to the nine
hops of the ring, so a port receives at most one command every ten
clk_half cycles plus the time that the port and the bank take to deliver
the COMMAND packet (two words, 16 core cycles on the tx link). The engine counts
BARRIER flits for each of the 16 groups, writes a 32-bit log entry into the
256 x 32 memory when a group completes, and raises ``irq``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - ``clk_core``
     - pin ``clk_core`` through the top's scan clock mux
     - 1.0 ns
     - crossbar, allocator, buffers, route unit, gearbox core side
   * - ``clk_half``
     - /2 divider at the top
     - 2.0 ns
     - top ring stop, mailbox engine, AXI4-Lite slave
   * - ``clk_half_p<p>``
     - /2 divider in partition p
     - 2.0 ns
     - the partition's ring stop
   * - ``clk_bank_p<p>``
     - /4 divider in partition p
     - 4.0 ns
     - gearbox bank side and bank links of partition p
   * - ``clk_scan``
     - pin ``clk_scan``
     - 10 ns
     - every register, in mode ``shift`` only

There are seventeen dividers, a /2 at the top and a /2 and a /4 in each
partition. A divider is a register on clk_core followed by a dont-touch
clock buffer, and the generated clock is created on the buffer's output,
because a generated clock on the register output stops the clock tree
builder. Each partition drives its divided clocks out on ``clk_half_o`` and
``clk_bank_o`` after the bypass mux and takes them back on ``clk_half_i``
and ``clk_bank_i``, which root its divided-clock trees. The top joins each
pair with a short net at the partition's clock corner and creates
``clk_half_p<p>`` and ``clk_bank_p<p>`` on the ``_o`` pins. Inside the
partition's own constraints the divided clocks are generated clocks of
clk_core on the ``_i`` pins. A bank link pin is therefore timed against its
own partition's clk_bank, and a ring hop against the two partitions'
clk_half, in both the partition views and the top.

All paths among the functional clocks are timed as synchronous, with no
false path or clock group among them. The insertion delay targets (595 ps
on clk_core, 714 ps on divided clocks) put the divided-clock leaves about
120 ps after the clk_core leaves. Paths from clk_core to a divided clock are
therefore hold-critical, and paths the other way lose that much setup.

In mode ``func`` ``scan_mode`` is held at 0. In mode ``shift``
``scan_mode`` and ``scan_en`` are 1, the top's clock mux sends clk_scan to
every partition's ``clk_core`` pin, and the mux after each divider bypasses
it, so every register shifts on clk_scan. Each partition has four scan
chains and the top two, 34 in all, and each chain runs between top-level
pins.

Phase counter and align
~~~~~~~~~~~~~~~~~~~~~~~

The host owns the phase of the divided clocks. A two-bit counter at the top
on clk_core holds the phase. No reset clears it, so the host must give one
align pulse before ``rst_n`` first rises. An align pulse sampled on edge
``E`` loads the counter so that phase 0 begins at ``E+8``, and every
divided clock then rises on the edges ``E + 8 + 4k`` (clk_bank) and
``E + 8 + 2k`` (clk_half).

While ``rst_n`` is low and the logic reset is asserted, an align pulse
asserts the divider reset again, and the logic reset then ends 8 cycles
after the new divider release. The interface document gives, under Where
requests meet, what a pulse does after ``rst_n`` has risen. The dividers are
released only in a cycle whose phase is 0 at the partitions. The top issues
the release early by the length of the reset pipeline, which is equal to
every partition. Outside reset a restart would shorten a divided-clock
cycle, so align there neither loads the counter nor moves the dividers. It
is compared with the running phase, and a mismatch sets
``STATUS.align_mismatch``.

Reset sequence
~~~~~~~~~~~~~~

Each reset pin passes a two-register synchronizer on clk_core at the top
and an equal-latency pipeline, so every partition sees each edge in the
same clk_core cycle. Registers use synchronous resets. After ``rst_n``
rises, the divider reset ends first, on a phase-0 cycle. The logic reset
ends 8 clk_core cycles later, on a phase-0 cycle again, so every register
on every clock sees clock edges while in reset and all seventeen divided
clocks are in phase from their first edge. The bank reset and the AXI reset
also end on a phase-0 cycle, so that clk_bank and clk_half registers see
at least one edge in reset however short the pin's pulse.

Resets in mid-traffic
---------------------

``rst_n`` alone clears the whole design but the memory contents, which
stay but are not valid. Every packet in the network is lost, every credit
counter returns to 16 words and every tag is free. The banks must restart
their links with a header after it, because the network no longer knows
any packet's framing. The descriptors must be written again.

``rst_bank_n`` alone drops every packet partly received on an rx link, so no
half-word survives it. A packet whose every beat has moved on its rx link
before the bank reset acts on that link is kept and delivered. On a tx link
only the packet whose first beat has been presented is dropped, with its
remaining words, and every request packet behind it is kept. Whole packets
in the ingress and egress buffers, the crossbar, the ring, the credit
counters and the mailbox engine keep running. The reset handles the cases
that lose completion tags as follows:

* A READ cut short on a tx link is dropped, and its remaining words are
  read out of the egress buffer and counted for tokens, so the source's
  credit comes back.
* A completion partly received on an rx link is dropped with its words.
* A READ taken by a bank just before its reset may never be answered.

Every requester flips its tag epoch and frees all its tags, so none of
these can hold a tag. A completion of the old epoch, or for a tag that is
not outstanding, is discarded when it arrives. A READ taken whole on its
rx link before the reset is still sent, with the old epoch and without
taking a tag, and its completion is discarded. Tag values recur only after
a second bank reset, so bank resets must be at least 8,192 core cycles
apart. That spacing is safe only if every old READ has been answered or
dropped, and its completion delivered or discarded, within 8,192 core
cycles of the reset. An egress queue full of 128 words to one bank takes
1,024 core cycles to drain, which leaves the rest for the banks' own answer
time.

A command held in a port, or cut short on its tx link, is dropped and
reported as taken with the dropped flag, and the engine goes on with the
next descriptor. A barrier group whose writes were lost will not complete,
and the host must reprogram it.

``rst_axi_n`` alone resets the AXI4-Lite slave, which takes a synchronized
low of one core cycle in any phase. An outstanding transaction is dropped
without a response, so the host's master must be reset with it.
The mailbox engine, the registers, the barrier counts and ``irq`` keep
running.

A port accepts nothing while the logic behind it is in reset, and accepts a
transfer offered in the first cycle after its reset ends.

Bank obligations
----------------

The obligations listed under Bank links in the interface document are what
the deadlock argument below and the read rate above rest on. In addition, a
bank that is to keep full read rate must answer a READ within ``TAGS - 26``
clk_bank cycles (none is enough at the chosen 16 tags, see Reads and
completion tags), and a bank restarts its rx and tx links at a packet
boundary whenever ``rst_n`` or ``rst_bank_n`` is asserted.

Deadlock freedom
----------------

No pattern of traffic can deadlock the network while the banks keep their
obligations. The argument follows the dependencies from the banks back:

* Banks take every tx beat without waiting on their rx links, so egress
  queues and tag tables always drain.
* An egress share drains, so its destination returns tokens. The ring
  never stops a flit, and a token is inserted within a bounded time, so
  credit comes back to every source.
* A request waits only for credit and, for a READ, a free tag. Credit
  returns as above, and tags return because completions always move.
* A completion needs no credit and has reserved space at each stage: one
  whole completion in each link's ingress space, and an entry in the tag
  table that its READ reserved. The crossbar has no back-pressure, so a
  granted packet always reaches its destination, and the round-robin
  allocator grants every waiting head in turn.
* A bank starts a request only while ``bank_rx_admit`` is high, so a
  request never stalls half-sent on an rx link in front of a completion.
  This breaks the cycle in which two banks that read from each other each
  wait for the other's completions behind their own requests.
* Credit for a destination goes to waiting heads in age order, and a
  packet never needs more than one token's worth of credit, so no head
  waits for ever.
* A command waits only for TAKEN, which follows from the bank taking tx
  beats.

The message and pipeline models in ``doc/models.rst`` check the credit
scheme and the completion order at their smallest colliding size.

Floorplan
---------

The die is a rectangle ``W`` wide and ``H = W/2`` high, notched at the
centre of the south edge by ``0.3W`` and ``0.35H`` around the host-interface
controller. Ports 0 to 3 fill the north row and ports 4 to 7 the south
row, two each side of the centre column, with 12 um channels between the
rows and between the two partitions of a pair. A partition is

   Wp = (0.7H - 12 - m) / 2 and Hp = (H - 12) / 2,

where ``m`` is the gap from ports 5 and 6 to the notch wall.

The partition area follows from its cells at 54% utilization. At 32 tags a
partition holds about 12,300 scan flops (8,192 in the tag table) at
0.3645 um2 each, about 14,500 other cells at an average of about 0.09 um2
(a two-input NAND is 0.087 um2), and two 128 x 64 macros of 8.36 x 33.6 um:

   (4,480 + 1,330 + 560) um2 / 0.54 = about 11,800 um2.

Solving ``Wp x Hp = 11,800`` gives the sizes below. The cell counts are the
first synthesis's to replace, and the macro size is that of its abstract, so
these are estimates. The floorplan document (``doc/floorplan.rst``) gives
the sizes recomputed from the synthesized netlist.

.. list-table:: Estimated sizes
   :header-rows: 1

   * - Item
     - Size (um)
   * - die ``W x H``
     - 551 x 276
   * - partition ``Wp x Hp``
     - 90 x 132
   * - centre column above the notch
     - 167 x 179
   * - notch
     - 165 x 96

These figures leave ``m`` at about 1 um. The notch walls carry the
AXI4-Lite, align, reset and scan pins (about 195), whose wires run up
beside ports 5 and 6 to the centre column, so ``m`` should be a channel of
up to 12 um like the others. With ``m = 12`` the same area gives a die of
about 566 x 283 um and a partition of about 87 x 136 um.

The partitions are placed with the orientations below, which put every
partition's bank links on its die edge and its ring pins on the middle
channel.

.. list-table::
   :header-rows: 1

   * - Port
     - Place
     - Orientation
   * - 0
     - north row, west end
     - R0
   * - 1
     - north row, next to the centre column
     - R0
   * - 2
     - north row, next to the centre column
     - MY
   * - 3
     - north row, east end
     - MY
   * - 4
     - south row, west end
     - MX
   * - 5
     - south row, next to the notch
     - MX
   * - 6
     - south row, next to the notch
     - R180
   * - 7
     - south row, east end
     - R180

The crossbar pins lie within 25 um of the partition's corner towards the
centre, so in ports 5 and 6 they stand above the notch ceiling. With the
crossbar registers in the centre column at the level of the middle channel,
a crossbar leg is about 210 um for ports 0, 3, 4 and 7 and about 110 um for
the others, each in one core cycle. A port's crossbar bus is 146 wires
(66 out, 69 in, 7 offer and 4 grant). The middle channel on each side
carries the buses of the two outer ports, 292 wires, with two ring buses of
32 wires. A 12 um channel has about 250 tracks on M4 and 187 on M6, so that
channel is the first place to look at the top's first global route. If it
overflows, the pin order and bus routing change and the channel width
stays.

Power
-----

A partition has rails on M1 and M2, straps on M5 and M6 and its supply
pins on M6. Its M5 straps cross the macros' M4 supply pins. The top adds
vertical M7 straps across the whole die, fed at every bump and connected to
the partitions' M6 straps and to the top's own M5 and M6 grid in the centre
column and channels.

The static IR drop limit is 3% per rail. The drops of the two levels add,
so the limit is shared. A partition fed over its own pins from straps
above it drops little, while the top's grid carries the current of all
eight partitions along M7 to the bumps. The split is therefore 0.75% inside
a partition and 2.25% at the top, about 5 mV and 16 mV at the nominal
0.7 V.

.. list-table:: Macro power for the IR analysis
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Each (mW)
     - Total (mW)
   * - ``fakeregfile_128x64``
     - ingress and egress buffers
     - 16
     - 2.0
     - 32.0
   * - ``fakeram_256x64``
     - mailbox descriptors
     - 2
     - 2.5
     - 5.0
   * - ``fakeram7_256x32``
     - completion log
     - 1
     - 1.5
     - 1.5

A partition's macros take 4.0 mW and the top's 6.5 mW. The memory views are
typical-only and carry a 10% derate, so every figure that rests on them is
an estimate. The standard cells' power comes from the activity of the
workload run, which has not been run yet.
