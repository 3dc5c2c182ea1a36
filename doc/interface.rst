Monsoon-NoC interface
=====================

Monsoon-NoC connects 64 bank processors, eight on each of eight ports, and a
host. This document specifies what is seen at the pins of ``monsoon_noc`` and
at its registers, and the packet, header and ring formats that cross the
partition boundary. It is the reference for the testbench and for the
reference model. Bank ``b`` (0 to 63) is link ``b % 8`` of port ``b / 8``.

In the tables, a reset value is the value that an output holds while its
reset is asserted, from the first edge of its clock in reset. An output
without a reset value holds whatever it had and carries meaning only while
its valid signal is high.

Clocks and resets
-----------------

All clocks are synchronous and derived from ``clk_core``. Every divided clock
rises together with ``clk_core`` on the cycle that the dividers call phase 0.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Width
     - Clock
     - Reset value
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     -
     - 1.0 GHz core clock
   * - ``clk_scan``
     - in
     - 1
     -
     -
     - 100 MHz scan shift clock, used only while ``scan_mode`` is 1
   * - ``align``
     - in
     - 1
     - ``clk_core``
     -
     - phase pulse, one cycle high, sampled by one register on the rising
       edge
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - whole-design reset, active low, may assert at any time
   * - ``rst_bank_n``
     - in
     - 1
     - none
     -
     - bank-path reset, active low, may assert at any time
   * - ``rst_axi_n``
     - in
     - 1
     - none
     -
     - AXI4-Lite slave reset, active low, may assert at any time
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - 0 in mode ``func``, 1 in mode ``shift``. It steers the clock muxes,
       which are plain AND-OR gates, so change it only in reset.
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``, ``clk_scan`` in shift
     -
     - scan shift enable. It must be 0 in mode ``func``.
   * - ``scan_in[33:0]``
     - in
     - 34
     - ``clk_scan`` in shift
     -
     - scan chain inputs. Chains 4p to 4p+3 lie in port partition p, and
       chains 32 and 33 in the top.
   * - ``scan_out[33:0]``
     - out
     - 34
     - ``clk_scan`` in shift
     -
     - scan chain outputs. They are tied to 0 in the RTL and become the
       last flop of each chain in the netlist, so their value in mode
       ``func`` has no meaning.

Each reset pin passes a two-register synchronizer on ``clk_core`` and then an
equal-latency pipeline, so every partition sees each edge on the same
``clk_core`` cycle. The internal names are:

* the divider reset, which restarts all seventeen dividers
* the logic reset, which resets the control registers of the design except
  the dividers and the phase counter (data registers and the memories keep
  their contents)
* the bank reset, from ``rst_bank_n``, which is also asserted throughout
  the logic reset
* the AXI reset, from ``rst_axi_n``, which is also asserted throughout the
  logic reset

After a shift in mode ``shift`` every register holds scan data, the phase
counter included, so you must run the align and reset sequence again before
functional use.

With ``scan_en`` at 0 in mode ``shift``, every register runs on
``clk_scan``, the divided clocks included, and the network still moves
traffic. A clk_bank cycle is then four ``clk_scan`` cycles of the phase
counter, and a ring hop takes one. A bank changes and samples its link pins
only on the ``clk_scan`` edges that begin phase 0. A tx link moves a beat on
every edge that sees ``tx_ready``, so a bank must hold ``tx_ready`` high for
whole clk_bank cycles. Bench run ``reset_core`` uses this mode to check the
clk_half bypass muxes of the stops that its credit tokens pass.

Phase counter and align
~~~~~~~~~~~~~~~~~~~~~~~

The top holds a two-bit phase counter on ``clk_core`` that no reset clears.
While ``rst_n`` is low and the logic reset is asserted, an ``align`` pulse
sampled high on a ``clk_core`` rising edge ``E`` loads the counter so that
it reads 0 in the cycle that starts 8 ``clk_core`` cycles after ``E``
(``ALIGN_LATENCY`` = 8), and asserts the divider reset again. The counter
counts modulo 4 in every other cycle. The divider reset is timed so that
every divided clock first rises on the ``clk_core`` edge that begins phase
0, in every partition and at the top, that is on the edges ``E + 8 + 4k``
(``clk_bank``) and ``E + 8 + 2k`` (``clk_half``). An align pulse that
restarts the dividers also restarts the logic reset, which then ends 8
cycles after the new divider release. What a pulse does after ``rst_n`` has
risen is given under Where requests meet. The host must give one align pulse
while ``rst_n`` is low before ``rst_n`` first rises, because the phase
counter has no reset. Each reset pin must stay low for at least two
``clk_core`` cycles. The bank and AXI resets end on a phase-0 cycle, so the
clk_bank and clk_half registers see them.

Outside reset an align pulse does not move the dividers, load the counter
or disturb traffic. It is compared with the running phase. A pulse sampled
on an edge ``E + 4k``, where ``E`` is the edge of the pulse that set the
phase, matches. A pulse on any other edge sets ``STATUS.align_mismatch``.

In reset, a pulse that stays high for several cycles acts as a pulse on its
last cycle. Outside reset, such a pulse is out of phase in at least one of
its cycles and sets ``STATUS.align_mismatch``.

Reset sequence
~~~~~~~~~~~~~~

When ``rst_n`` falls, the logic reset is asserted first, and the dividers
stop only after it has been held for 8 ``clk_core`` cycles, so every link
and AXI output is cleared by a clock edge of its own domain before that
clock stops. An align pulse in the logic reset, while ``rst_n`` is low,
loads the phase counter at once and starts the dividers on the new phase for
8 cycles, still within the logic reset, before they stop and restart, so
every clk_bank and clk_half register takes its reset even when the dividers
were stopped at power-up. Until that pulse, the bank-link and AXI4-Lite
outputs are unknown. After ``rst_n`` rises, the divider reset ends first, on
a phase-0 boundary. The logic reset ends 8 ``clk_core`` cycles later (phase
0 again), so every register on every clock sees clock edges while in reset.
From the cycle after the logic reset ends, the bank links and the AXI4-Lite
slave accept transfers. No minimum time is needed between the align pulse
and the rise of ``rst_n``, because the block finishes the 8-cycle run before
it starts the release.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What keeps running
   * - ``rst_n``
     - everything, the dividers included. Credit counters return to 16
       words, and all buffers and tag tables are emptied.
     - memory contents (descriptors, log), which are kept but not valid,
       and the descriptor staging register, which has no reset
   * - ``rst_bank_n``
     - the packet open on each bank link (see Bank reset in mid-traffic),
       every requester's outstanding tags, held completions and
       issue-order lists, and the port command registers
     - whole packets in the gearboxes and in the ingress and egress
       buffers, the crossbar, the ring, credit counters, the mailbox
       engine, AXI4-Lite
   * - ``rst_axi_n``
     - the AXI4-Lite slave alone. An outstanding transaction is dropped
       without a response.
     - every register behind the slave, including the mailbox engine and
       ``irq``

While the bank reset is asserted every link holds ``rx_ready``,
``rx_admit`` and ``tx_valid`` low. While the AXI reset is asserted the slave
holds ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low.
A port accepts nothing while the logic behind it is in reset.

Bank reset latency
~~~~~~~~~~~~~~~~~~

The bank reset acts on the links only at clk_bank edges, so its latency at
the link pins depends on the phase that begins with the ``clk_core`` edge
that samples ``rst_bank_n``. The table counts ``clk_core`` cycles from the
edge that first samples the pin low to the clk_bank edge on which
``rx_ready``, ``rx_admit`` and ``tx_valid`` go low on every link, and from
the edge that first samples it high again to the clk_bank edge on which
``rx_ready`` rises. The pins stay low on every clk_bank edge in between.

.. list-table::
   :header-rows: 1

   * - Phase begun by the sampling edge
     - Sampled low to link pins low
     - Sampled high to ``rx_ready`` high
   * - 0
     - 8
     - 8
   * - 1
     - 7
     - 11
   * - 2
     - 6
     - 10
   * - 3
     - 5
     - 9

The link pins therefore go low 5 to 8 cycles after the pin is sampled low,
and ``rx_ready`` rises 8 to 11 cycles after it is sampled high. A request
held for room (see Bank links) whose every beat has moved is kept through
the reset, and its link's ``rx_ready`` then stays low after the reset until
the request region has room for it. ``rx_admit``
rises on the same edge as ``rx_ready`` on a link whose request region holds
no more whole packets than the admit rule allows (see Bank links).

Bank reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~

* A packet partly received on an rx link is dropped with the words that it
  had written. A packet whose every beat has moved on its rx link before
  the bank reset acts on that link (see Bank reset latency) is kept and
  delivered.
* On a tx link only the packet cut short is dropped. A packet counts as cut
  short once its first beat has been presented, moved or not. Its remaining
  words are still read out of the egress buffer and count for credit tokens
  as if sent. Every request packet behind it is kept and delivered after
  the reset.
* Each requester flips its tag epoch (tag bit 6) in the first cycle of the
  bank reset and frees all its tags. Completions that it had received but
  not yet delivered are discarded, and a completion cut short on a tx link
  is dropped with its remaining words. The epoch of a READ is the one in
  which its header word is taken whole on its rx link. A READ taken before
  a bank reset is still sent, with the old epoch, tag 0 and without taking
  a tag, so its completion is discarded. A completion whose epoch differs
  from the requester's current epoch, or whose tag is not outstanding, is
  discarded when it arrives and is never delivered. Late completions
  therefore never reach a bank that did not ask for them, and no tag is
  lost. A tag value is reused only after a second bank reset, so two bank
  resets must be at least 8,192 ``clk_core`` cycles apart.
* A completion partly received from the crossbar when the bank reset
  asserts is discarded with the rest of its words.
* A mailbox command held in a port, or cut short on its tx link, is dropped
  and reported to the engine as taken with the dropped flag set. The cases
  are listed under Where requests meet.

Bank links
----------

Each port has eight rx links (bank to network) and eight tx links (network
to bank), on the clk_bank of its partition, 250 MHz, which rises on the
``clk_core`` edges that begin phase 0. Pin names carry the port number, for
example ``bank3_rx_data[255:0]``. Link ``k`` uses bits ``[32k+31:32k]`` of
the data bus and bit ``k`` of the control buses. Every output is a register
on clk_bank.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Width
     - Reset value
     - Description
   * - ``bank<p>_rx_valid[7:0]``
     - in
     - 8
     -
     - beat valid
   * - ``bank<p>_rx_data[255:0]``
     - in
     - 256
     -
     - beat data
   * - ``bank<p>_rx_ready[7:0]``
     - out
     - 8
     - 0
     - the network takes the beat in this cycle if valid is high. It rises
       on the first clk_bank edge after the bank reset ends, unless a
       request held for room is kept (see Bank reset latency).
   * - ``bank<p>_rx_admit[7:0]``
     - out
     - 8
     - 0
     - a whole request packet of five words can be taken. It is high while
       the link has at most six of its eleven request words and at most
       three request packets in use.
   * - ``bank<p>_tx_valid[7:0]``
     - out
     - 8
     - 0
     - beat valid
   * - ``bank<p>_tx_data[255:0]``
     - out
     - 256
     -
     - beat data, meaningful only while ``tx_valid`` is high
   * - ``bank<p>_tx_ready[7:0]``
     - in
     - 8
     -
     - the bank takes the beat in this cycle if valid is high

A beat moves on a rising edge of clk_bank with valid and ready both high.
Valid and data must not change until the beat has moved, and the network
keeps the same rule on the tx links. A 64-bit word is two beats, bits
``[31:0]`` first. A packet is a header word followed by its data words, sent
without gaps in its framing (idle cycles between beats are allowed, and the
network inserts them on a tx link).

An rx link holds ``rx_ready`` low while its two-word assembly queue is full.
A COMPLETION started while the link's previous completion is still in the
ingress buffer waits in that queue, so ``rx_ready`` falls once the queue is
full. A request header that finds too little room, which happens only when
the bank started it without admit, is taken whole, and ``rx_ready`` then
stays low until the request region has room for the whole packet.

The ingress buffer of a port writes one word a core cycle, taken in turn
from the eight rx links. While a link's word waits, every other link of the
port has at most one word written before it, so the word is written within
8 core cycles of becoming whole. A link completes at most one word in 8 core
cycles (two beats), so its queue never fills for want of a turn. An rx link
that sends only requests, each started while ``rx_admit`` is high,
therefore sees ``rx_ready`` high in every clk_bank cycle, whatever the other
links of its port send. Beyond this bound the order in which words of
different links are written is free.

Bank obligations:

* A bank starts a request packet (any type but COMPLETION) only in a cycle in
  which ``rx_admit`` is high. It may start a COMPLETION at any time.
* A bank takes every tx beat offered within a bounded time. It may wait for
  room on its own rx link to send a COMPLETION first, but never for room to
  send a request.
* A bank forgets the READs it has taken when ``rst_bank_n`` asserts, because
  the bank reset resets the banks as well as the bank path.
* A bank answers every READ that it has taken with exactly one COMPLETION of
  four data words, carrying the READ's tag, source bank and address, within
  1,024 ``clk_core`` cycles unless it is reset first.
* A bank holds its links in reset from the fall of ``rst_n`` or
  ``rst_bank_n`` until ``rx_ready`` rises after the network's own link
  reset (see Bank reset latency), and then starts every link with a header.
* A bank that registers ``rx_admit`` starts no request in the clk_bank
  cycle right after the last beat of a header-only request, because
  ``rx_admit`` counts a request only from the clk_bank edge after the one
  on which its first beat moves.
* A bank executes a COMMAND by sending its write packets and marks the last
  one final (see Mailbox commands).
* A bank sends 0 in the reserved header bits.

Packet format
-------------

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [2:0]
     - type
     - 0 WRITE, 1 READ, 2 COMPLETION, 3 COMMAND. Types 4 to 7 are handled
       as WRITE and delivered with their type unchanged.
   * - [5:3]
     - length
     - data words after the header, 0 to 4. Values 5 to 7 are rewritten as
       4 when the header enters the network.
   * - [11:6]
     - destination bank
     - for a COMPLETION, the requester
   * - [17:12]
     - source bank
     - written by the network on ingress. The bank's value is ignored.
   * - [24:18]
     - tag
     - READ: written by the network at issue (bit 6 is the epoch).
       COMPLETION: copied by the answering bank from the READ, and
       delivered with the requester's current epoch and the tag. Other
       types: carried unchanged.
   * - [28:25]
     - barrier group
     - used with final
   * - [29]
     - final
     - the destination port sends a barrier arrival for the group once the
       destination bank has taken the packet's last beat. It is acted on in
       a packet of any type.
   * - [31:30]
     - reserved
     - 0, carried unchanged
   * - [63:32]
     - address
     - working-memory word address in the destination bank (READ: in the
       answering bank. COMPLETION: copied from the READ.)

The requester and tag are in the first beat, so a port can identify a
completion from its first beat alone.

Classes:

* Requests are WRITE, READ and COMMAND packets (and reserved types). They
  need credit at the destination port.
* Completions need no credit. Every stage reserves space for them, so no
  request can block a completion.

A READ is one word (length 0) and its COMPLETION is five words (length 4).
A READ waits at the head of its queue while its port has no free tag.
A WRITE of length 0 is legal and carries only its header. A COMMAND sent by
a bank travels as a request like a WRITE, and the destination port returns
no TAKEN for it.

Delivery order
~~~~~~~~~~~~~~

* Requests from one source bank to one destination bank arrive in the order
  they were sent.
* Packets from different source banks to one destination bank arrive whole
  and never interleave. Their order is free.
* A COMPLETION travels apart from requests, so it may arrive before or after
  a request that its bank sent earlier to the same destination bank.
* Completions are delivered to each requester bank in the order in which its
  READs were issued, whatever order the answering banks reply in.
* On one tx link the network chooses among egress packets, completions and
  the port's command at packet boundaries, in turn.

Credits
-------

Each destination port's egress buffer (128 words) is divided into eight
shares of 16 words, one for each source port. A source port holds a credit
counter for each destination port, 16 words after ``rst_n``. A request of
``n`` words (header included) is sent only when the counter is at least
``n``, and the counter falls by ``n`` when it is sent.

Each time eight words of a source's share leave towards the bank links (or
are dropped after a tx cut), the destination sends that source one credit
token, and the source's counter rises by eight. A stop that owes one source
two tokens sends them in one slot with the two-token bit set.

* A token that would raise a counter above 16 is an excess grant. It is
  dropped, and the source port reports a credit error of kind 0.
* A packet that would take a share past 16 words is dropped whole at the
  destination, which reports a credit error of kind 1. Its words return no
  token.

A port counts its unsent error reports modulo 4 for each kind and other
port, so it can hold three. Four unsent reports of one kind for one other
port read as none and are lost, and ``ERROR_COUNT`` counts only the ERROR
flits that reach the top.

Heads waiting for credit to one destination are served in age order: a head
that has waited longer is sent before a younger one, even when the younger
one is shorter. Heads that start waiting in the same ``clk_core`` cycle are
ordered by link, lower first. A READ waiting for a free tag holds back
younger heads to the same destination in the same way. Completions, and
traffic between banks of one port, use the same crossbar path. A port's
credit to itself is returned inside the port.

A request head starts waiting in the ``clk_core`` cycle that begins 2 cycles
after the clk_bank edge on which its last beat moves. The ingress buffer
writes one word a core cycle from the port's eight links, so every word of
another link written ahead of the head's last word starts it one cycle
later. A head queued behind a request of its own link starts waiting 2
cycles after the cycle in which ``xbar_gnt_valid`` grants that request at
the port.

Ring
----

The ring is 32 bits wide on clk_half and visits the stops in the order port
0, 1, 2, 3, 7, 6, top, 5, 4 and back to port 0. Every hop is one register.
A flit never waits. A stop removes the flits addressed to it and inserts its
own only into an empty flit or into empty token slots.

.. list-table:: Flit types, bits [31:29]
   :header-rows: 1

   * - Type
     - Name
     - Fields
   * - 0
     - EMPTY
     - all other bits 0
   * - 1
     - CREDIT
     - four token slots, slot j in bits [7j+6:7j]: [6] two tokens, [5:3]
       receiving port, [2:0] granting port. A slot whose receiving and
       granting ports are equal is empty, and a CREDIT flit whose slots are
       all empty counts as EMPTY. Bit 28 is 0.
   * - 2
     - COMMAND_A
     - [28:26] port, [25:23] link, [22:17] destination bank, [16:13] barrier
       group, [12:5] length in words, [4:0] 0
   * - 3
     - COMMAND_B
     - [28:26] port, [25:24] 0, [23:0] working-memory address
   * - 4
     - BARRIER
     - [28:26] reporting port, [25:4] 0, [3:0] barrier group
   * - 5
     - TAKEN
     - [28:26] reporting port, [25:1] 0, [0] dropped
   * - 6
     - ERROR
     - [28:26] reporting port, [25:24] kind (0 excess grant, 1 share
       overflow), [23:21] the other port, [20:0] 0
   * - 7
     - reserved
     - dropped by every stop

.. list-table:: What each stop removes and inserts
   :header-rows: 1

   * - Stop
     - Removes
     - Inserts, in order of priority
   * - port p
     - COMMAND_A and COMMAND_B for port p, the token slots that it
       receives, reserved flits
     - TAKEN, BARRIER (lowest link first), ERROR (kind 0 first, then
       lowest other port), CREDIT. The stop also
       puts one owed token slot into the first empty slot of a passing
       CREDIT flit.
   * - top
     - BARRIER, TAKEN, ERROR, reserved flits
     - COMMAND_A or COMMAND_B, then the slot written to ``TOKEN_INJECT``.
       The injected slot also goes into the first empty slot of a passing
       CREDIT flit.

A CREDIT flit whose last slot a port removes leaves that stop as an EMPTY
flit or as the stop's own flit.

An injected slot leaves the top's stop in the first clk_half cycle in which
the flit arriving there has room for it and the engine does not take that
flit for a command. A flit has room when it is EMPTY, reserved, a flit that
the top removes, or a CREDIT flit with an empty slot. The engine takes at
most two flits in a row (COMMAND_A and COMMAND_B) and then at least three
cycles pass before its next command, so the slot waits at most two cycles
and leaves within three clk_half cycles of the ``TOKEN_INJECT`` write taking
effect. The slave passes the next write on four cycles after a write takes
effect at the earliest, so a second ``TOKEN_INJECT`` write is never held by
the slot before it.

The bound does not hold while CREDIT flits with all four slots in use pass
the top's stop, because each one adds a cycle to the wait. A stop
puts at most one slot into a passing flit, so such a flit carries tokens of
four ports that all pass the top's stop in the same lap.

Mailbox commands
----------------

The host writes descriptors and starts them. The engine sends each started
descriptor to its source bank's port as COMMAND_A then COMMAND_B. Each port
holds one command. The engine sends a port its next command only after that
port's TAKEN flit has arrived. It handles descriptors in order and never
passes a descriptor whose port is busy, so a descriptor for a busy port
holds back the ones after it.

The port delivers the command on the source bank's tx link as a COMMAND
packet: a header (type 3, length 1, destination bank = the source bank, all
other fields 0) and one data word:

.. list-table:: Command data word
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - working-memory address
   * - [31:24]
     - length in words
   * - [37:32]
     - destination bank
   * - [41:38]
     - barrier group
   * - [63:42]
     - 0

When the bank has taken the COMMAND's last beat, the port sends TAKEN. The
bank then sends ``length`` words to the destination bank as WRITE packets of
at most four data words, at consecutive addresses, and sets final and the
group in the last one. A length of 0 is sent as one final WRITE of length 0.

Barriers
~~~~~~~~

When a destination bank has taken the last beat of a final packet, its port
sends a BARRIER flit for the group. A tx link delivers one final packet at a
time. A final packet waits at the head of its link until the BARRIER flit of
the link's previous final packet has left the port's stop.

The engine counts arrivals for each of the 16 groups. When a group's count
reaches its ``BARRIER_EXPECT`` value (non-zero), the count returns to 0, a
log entry is written, and the group's bit in ``IRQ_STATUS`` is set. A group
whose ``BARRIER_EXPECT`` is 0 never completes, but its arrivals are still
counted in ``BARRIER_COUNT``, modulo 1024. A barrier therefore completes
only after the data that it covers has been taken by the destination banks.

AXI4-Lite
---------

The slave runs on the top's clk_half, 500 MHz, with 16-bit byte addresses and
32-bit data. Every register is 32 bits and word aligned. Address bits
``[1:0]`` are ignored, so an unaligned address reaches the word that holds
it. Write strobes and protection bits are ignored, and every response is
OKAY. A read of an address that is not listed returns 0, and a write to it,
or to a read-only register, has no effect.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Width
     - Reset value
     - Description
   * - ``axi_awaddr[15:0]``
     - in
     - 16
     -
     - write address, bits [1:0] ignored
   * - ``axi_awprot[2:0]``
     - in
     - 3
     -
     - ignored
   * - ``axi_awvalid``
     - in
     - 1
     -
     -
   * - ``axi_awready``
     - out
     - 1
     - 0
     -
   * - ``axi_wdata[31:0]``
     - in
     - 32
     -
     -
   * - ``axi_wstrb[3:0]``
     - in
     - 4
     -
     - ignored, every write stores all 32 bits
   * - ``axi_wvalid``
     - in
     - 1
     -
     -
   * - ``axi_wready``
     - out
     - 1
     - 0
     -
   * - ``axi_bresp[1:0]``
     - out
     - 2
     - 0
     - always 0 (OKAY)
   * - ``axi_bvalid``
     - out
     - 1
     - 0
     -
   * - ``axi_bready``
     - in
     - 1
     -
     -
   * - ``axi_araddr[15:0]``
     - in
     - 16
     -
     - read address, bits [1:0] ignored
   * - ``axi_arprot[2:0]``
     - in
     - 3
     -
     - ignored
   * - ``axi_arvalid``
     - in
     - 1
     -
     -
   * - ``axi_arready``
     - out
     - 1
     - 0
     -
   * - ``axi_rdata[31:0]``
     - out
     - 32
     -
     - read data, held while ``rvalid`` is high
   * - ``axi_rresp[1:0]``
     - out
     - 2
     - 0
     - always 0 (OKAY)
   * - ``axi_rvalid``
     - out
     - 1
     - 0
     -
   * - ``axi_rready``
     - in
     - 1
     -
     -
   * - ``irq``
     - out
     - 1
     - 0 in the logic reset
     - high while any enabled ``IRQ_STATUS`` bit is set. It changes on the
       same clk_half edge as the bits, and ``rst_axi_n`` does not reset it.

Every output is a register on clk_half. The ready outputs and the AXI reset
values apply while the AXI reset is asserted, which includes the logic
reset.

Transactions
~~~~~~~~~~~~

The slave takes one transaction at a time. It raises ``awready``,
``wready`` or ``arready`` for one cycle, at the earliest in the clk_half
cycle after it has seen the matching valid, and never before the valid. A
write needs both its address and its data, which may come in either order
or together, and the slave takes no read until it has both. ``bvalid`` and
``rvalid`` stay high until the host takes the response.

When a read and a write are both waiting at the start of a transaction, the
write goes first after reset or after a read, and the read goes first after
a write.

A register write takes effect on the first clk_half edge after the
handshake that completes it, and ``bvalid`` rises one edge later. A
register read samples the register on the first edge after its address
handshake, and ``rvalid`` rises one edge later. A read of a descriptor or
of the log takes one edge more. A descriptor read or a ``DESC_HI`` write
waits an edge while the engine reads the descriptor memories, and a log
read waits an edge while a log entry is written. A ``TOKEN_INJECT`` write
waits until the previously injected slot has left the top's stop.

Registers
~~~~~~~~~

All registers are reset by the logic reset alone. The descriptor and log
memories have no reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000 + 8i
     - ``DESC_LO[i]``
     - RW
     - none
     - descriptor i (0 to 511), bits [31:0]. A write goes to the one
       staging register that all descriptors share. A read returns bits
       [31:0] of the stored descriptor, not the staging register.
   * - 0x0004 + 8i
     - ``DESC_HI[i]``
     - RW
     - none
     - descriptor i, bits [63:32]. A write stores the staging register and
       this word as one 64-bit descriptor i. A read returns bits [63:32] of
       the stored descriptor.
   * - 0x1000
     - ``START``
     - RW
     - 0
     - write: [8:0] first descriptor, [24:16] count (0 to 511, 0 means
       none). Descriptor numbers wrap from 511 to 0. A write while busy is
       ignored and sets ``STATUS.start_overrun``.
       Read: [0] busy, [24:16] descriptors not yet sent. Busy clears when
       the last descriptor's COMMAND_B flit enters the ring, before its
       TAKEN returns.
   * - 0x1004
     - ``STATUS``
     - R, W1C
     - 0
     - [0] excess grant seen, [1] share overflow seen, [2] align mismatch
       seen, [3] command dropped seen, [4] start overrun, [5] crossbar
       length mismatch (``xbar_mismatch``)
   * - 0x1008
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - [15:0] barrier group completed
   * - 0x100C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [15:0]
   * - 0x1010
     - ``LOG_HEAD``
     - R
     - 0
     - [7:0] index of the next log entry, [31:8] entries written since
       reset, modulo 2^24
   * - 0x1014
     - ``ERROR_COUNT``
     - R
     - 0
     - [15:0] ERROR flits of kind 0, [31:16] of kind 1, each saturating at
       65,535
   * - 0x1018
     - ``ERROR_LAST``
     - R
     - 0
     - [2:0] reporting port, [5:4] kind, [10:8] other port of the last
       ERROR flit
   * - 0x101C
     - ``TOKEN_INJECT``
     - W
     - no slot waiting
     - [2:0] receiving port, [6:4] granting port, [8] two tokens. The top
       stop inserts one token slot. Ports equal: no effect. Reads return 0.
   * - 0x1020
     - ``COMMANDS``
     - R
     - 0
     - [15:0] TAKEN flits without the dropped flag, [31:16] with it, each
       saturating at 65,535
   * - 0x1040 + 4g
     - ``BARRIER_EXPECT[g]``
     - RW
     - 0
     - [9:0] arrivals that complete group g (0 to 15). 0 disables
       completion of the group. A write also clears ``BARRIER_COUNT[g]``.
   * - 0x1080 + 4g
     - ``BARRIER_COUNT[g]``
     - R
     - 0
     - [9:0] arrivals counted for group g
   * - 0x2000 + 4e
     - ``LOG[e]``
     - R
     - none
     - log entry e (0 to 255): [3:0] group, [13:4] arrivals, [31:14] entry
       number modulo 2^18. The entry numbered n since reset is written at
       index n modulo 256, over the older entry there.

Bits that a description does not name read 0. ``STATUS`` bits are set by
these events: an ERROR flit of kind 0 or 1 at the top, an align pulse out
of phase outside reset, a TAKEN flit with the dropped flag, a ``START``
write while busy, and a crossbar word whose valid or last flag does not
match the allocator's count. ``ERROR_COUNT``, ``ERROR_LAST`` and
``COMMANDS`` are cleared only by ``rst_n``. Write ``DESC_LO`` before
``DESC_HI`` after every reset, because the staging register has no reset.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - [5:0]
     - source bank
   * - [11:6]
     - destination bank
   * - [15:12]
     - barrier group
   * - [23:16]
     - length in words
   * - [47:24]
     - working-memory address
   * - [63:48]
     - write 0. The bits are stored and read back, and the engine ignores
       them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two AXI writes to one register
     - The slave takes one transaction at a time, so the writes take effect
       in the order of their responses. A RW register keeps the later
       value, and W1C clears add up.
   * - an AXI read and an AXI write to one register or descriptor
     - They are served one after the other, in the order given under
       Transactions. The read returns the value after every write whose
       response has been sent.
   * - ``DESC_LO`` writes to several descriptors before one ``DESC_HI``
     - The ``DESC_HI`` write stores the last ``DESC_LO`` value written to
       any descriptor.
   * - an AXI write to a descriptor that the engine is reading
     - The engine sends either the old or the new descriptor, never a mix,
       because the descriptor is stored as one 64-bit word.
   * - an AXI write to a descriptor of the running range that the engine
       has not reached
     - The engine sends the new descriptor. Whether it has been reached is
       free.
   * - a ``START`` write while a range is in progress
     - The write is ignored and flagged, also in the cycle in which the last
       descriptor's COMMAND_B flit leaves. A ``START`` with count 0 while
       idle has no effect and is not flagged.
   * - an event and a W1C clear of its ``STATUS`` or ``IRQ_STATUS`` bit in
       the same cycle
     - The bit stays set.
   * - a ``BARRIER_EXPECT`` write and an arrival for the same group in the
       same cycle
     - An arrival that completes the group under the old value completes it
       (log entry and ``IRQ_STATUS`` bit), and the new count starts at 0.
       Any other arrival counts as the first of the new count.
   * - a ``TOKEN_INJECT`` write while an injected slot still waits
     - The write waits, and its response with it, until the earlier slot
       has left the top's stop.
   * - arrivals for one group from several ports
     - The top takes one flit a clk_half cycle, so they are counted, and log
       entries written, in the order in which they reach the top.
   * - ``rst_axi_n`` during a transaction
     - The transaction ends without a response. A write whose address and
       data had both been taken may or may not have taken effect.
   * - two banks sending to one destination bank in the same cycle, from one
       port or from several
     - Both packets arrive whole, one after the other. Their order is free.
   * - several ports offering to one destination port in the same cycle
     - The allocator grants one of them, round robin, and the others follow
       in later grants.
   * - a request and a completion for one tx link
     - The link takes egress packets, completions and the port's command in
       turn at packet boundaries.
   * - a completion for a requester bank while an earlier READ of that bank
       is outstanding
     - It waits in the tag table until the earlier one is delivered.
   * - an offer and a token for one destination at the source port in the
       same cycle
     - The offer's words are subtracted first. The token is then an excess
       grant only if the counter after the offer is above 8.
   * - a packet header and a word leaving the same share at the destination
       in the same cycle
     - The packet is checked against the share before the leaving word is
       counted as free. The order of the token and the packet on the ring
       and the crossbar is free.
   * - several flits to insert at one stop
     - They go in the order given in the ring's stop table, one a flit.
   * - ``rst_bank_n`` after COMMAND_A and before COMMAND_B reach a port, or
       with COMMAND_B arriving in the bank reset
     - The command is dropped when COMMAND_B arrives and reported as taken
       with the dropped flag.
   * - ``rst_bank_n`` while a port holds a command or delivers it on its tx
       link
     - The command is dropped and reported as taken with the dropped flag.
   * - ``rst_bank_n`` just after the bank has taken the COMMAND's last beat
     - The command is reported either as taken or as dropped. Which is free.
   * - mailbox commands while ``rst_bank_n`` is held
     - The engine goes on sending, and every command is dropped and
       reported. A barrier group whose writes were lost does not complete,
       and the host must program it again.
   * - ``rst_bank_n`` or ``rst_axi_n`` during ``rst_n``
     - ``rst_n`` governs, because the bank and AXI resets are asserted
       throughout the logic reset.
   * - an align pulse during traffic
     - The dividers, the phase counter and the traffic are not disturbed.
       A pulse out of phase sets ``STATUS.align_mismatch``.
   * - an align pulse after ``rst_n`` has risen
     - Counted from the ``clk_core`` edge that first samples ``rst_n`` high,
       a pulse sampled within 8 cycles restarts the dividers and the logic
       reset on its phase, and a pulse sampled after the links accept
       transfers is only compared with the running phase. A pulse in between
       does either, which is free.

Port partition boundary
-----------------------

The partition ``monsoon_port`` is the same in every port. Its number comes
in on ``port_id[2:0]``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Width
     - Clock
     - Reset value
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock from the top, after the top's scan clock mux
   * - ``clk_half_o``, ``clk_bank_o``
     - out
     - 1 each
     -
     - low in the divider reset
     - divided clocks, after the bypass mux. In mode ``shift`` they carry
       ``clk_core``.
   * - ``clk_half_i``, ``clk_bank_i``
     - in
     - 1 each
     -
     -
     - divided clocks, looped back at the top. They clock the partition's
       divided-clock logic.
   * - ``sync_div_rst_n``, ``sync_rst_n``, ``sync_bank_rst_n``
     - in
     - 1 each
     - clk_core
     -
     - the divider, logic and bank resets, registered once more inside. The
       partition's bank reset is asserted while either ``sync_rst_n`` or
       ``sync_bank_rst_n`` is low.
   * - ``scan_mode``, ``scan_en``, ``scan_in[3:0]``
     - in
     - 1, 1, 4
     - clk_core
     -
     - scan
   * - ``scan_out[3:0]``
     - out
     - 4
     - clk_core
     -
     - scan, tied to 0 in the RTL
   * - ``port_id[2:0]``
     - in
     - 3
     -
     -
     - port number, tied at the top
   * - ``bank_rx_*``, ``bank_tx_*``
     - as at the top
     - as at the top
     - clk_bank
     - as at the top
     - the eight bank links, as at the top
   * - ``xbar_req_valid``
     - out
     - 1
     - clk_core
     - 0
     - one packet offered to the allocator
   * - ``xbar_req_dest[2:0]``, ``xbar_req_len[2:0]``
     - out
     - 3 each
     - clk_core
     -
     - the offer's destination port and words (1 to 5)
   * - ``xbar_gnt_valid``
     - in
     - 1
     - clk_core
     -
     - the oldest offered packet to ``xbar_gnt_dest`` is granted
   * - ``xbar_gnt_dest[2:0]``
     - in
     - 3
     - clk_core
     -
     - destination port of the grant
   * - ``xbar_out_valid``
     - out
     - 1
     - clk_core
     - 0
     - word valid, to the crossbar
   * - ``xbar_out_last``
     - out
     - 1
     - clk_core
     -
     - last word of the packet, to the crossbar
   * - ``xbar_out_data[63:0]``
     - out
     - 64
     - clk_core
     -
     - words to the crossbar
   * - ``xbar_in_valid``, ``xbar_in_last``
     - in
     - 1 each
     - clk_core
     -
     - word valid and last word, from the crossbar
   * - ``xbar_in_src[2:0]``
     - in
     - 3
     - clk_core
     -
     - source port of the word
   * - ``xbar_in_data[63:0]``
     - in
     - 64
     - clk_core
     -
     - words from the crossbar
   * - ``ring_in[31:0]``
     - in
     - 32
     - clk_half
     -
     - ring flits from the previous stop
   * - ``ring_out[31:0]``
     - out
     - 32
     - clk_half
     - 0 (EMPTY)
     - ring flits to the next stop, from a register

Crossbar timing
~~~~~~~~~~~~~~~

A port offers a packet by holding ``xbar_req_valid`` high for one cycle, and
can offer one packet in every cycle. An offer in cycle ``o`` can be granted
at the earliest in cycle ``o+2`` at the allocator's output. The
top keeps up to four offered packets for each source and destination pair,
in order, and the port never has more than four offered and not granted to
one destination. Credit is taken when a packet is offered.

If ``xbar_gnt_valid`` is high at the port in core cycle ``n``, the port
drives the packet's words on ``xbar_out`` in cycles ``n+3`` to ``n+3+L-1``
for a packet of ``L`` words, with ``xbar_out_last`` on the last. The
allocator grants a source only when its previous packet ends, and a
destination only when its previous packet ends, so consecutive packets
follow each other without a gap. The top registers the word once, and the
destination port's input register takes it in cycle ``n+5``. The traversal
from the source's output register to the destination's input register is
two core cycles. The allocator counts each packet's words down and checks
``xbar_out_valid`` and ``xbar_out_last`` against the count in each of the
packet's cycles. A mismatch sets ``STATUS.xbar_mismatch``.
