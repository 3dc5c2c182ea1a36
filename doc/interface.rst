Monsoon-NoC interface
=====================

Monsoon-NoC connects 64 bank processors, eight on each of eight ports, and a
host. This document specifies what is seen at the pins of ``monsoon_noc`` and
at its registers, and the packet, header and ring formats that cross the
partition boundary. It is the reference for the testbench and for the
reference model. Bank ``b`` (0 to 63) is link ``b % 8`` of port ``b / 8``.

Clocks and resets
-----------------

All clocks are synchronous and derived from ``clk_core``. Every divided clock
rises together with ``clk_core`` on the cycle that the dividers call phase 0.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 1.0 GHz core clock
   * - ``clk_scan``
     - in
     - 100 MHz scan shift clock, used only while ``scan_mode`` is 1
   * - ``align``
     - in
     - phase pulse, synchronous to ``clk_core``, one cycle high
   * - ``rst_n``
     - in
     - whole-design reset, active low, may assert at any time
   * - ``rst_bank_n``
     - in
     - bank-path reset, active low, may assert at any time
   * - ``rst_axi_n``
     - in
     - AXI4-Lite slave reset, active low, may assert at any time
   * - ``scan_mode``
     - in
     - 0 in functional mode, 1 in scan shift
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[33:0]``, ``scan_out[33:0]``
     - in, out
     - scan chains; chains 4p to 4p+3 lie in port partition p, chains 32
       and 33 in the top

Each reset pin passes a two-register synchronizer on ``clk_core`` and then an
equal-latency pipeline, so every partition sees each edge on the same
``clk_core`` cycle. The internal names are:

* the divider reset, which restarts all seventeen dividers;
* the logic reset, which clears every register of the design except the
  dividers, the phase counter and the memories;
* the bank reset, from ``rst_bank_n``;
* the AXI reset, from ``rst_axi_n``.

Phase counter and align
~~~~~~~~~~~~~~~~~~~~~~~

The top holds a two-bit phase counter on ``clk_core`` that no reset clears.
While the logic reset is asserted, an ``align`` pulse sampled high on a
``clk_core`` rising edge ``E`` loads the counter so that it reads 0 in the
cycle that starts 8 ``clk_core`` cycles after ``E`` (``ALIGN_LATENCY`` = 8),
and asserts the divider reset again. The counter counts modulo 4 in every
other cycle. The divider reset is timed so that every divided clock first
rises on the ``clk_core`` edge that begins phase 0, in every partition and at
the top. An align pulse that restarts the dividers also restarts the
logic reset, which then ends 8 cycles after the new divider release. The host must give one align
pulse while ``rst_n`` is low before ``rst_n`` first rises, because the phase
counter has no reset. Each reset pin must stay low for at least two
``clk_core`` cycles. The bank and AXI resets end on a phase-0 cycle, so the
clk_bank and clk_half registers see them. Outside reset an align pulse does not move the
dividers. It is compared with the running phase, and a mismatch sets
``STATUS.align_mismatch``.

Reset sequence
~~~~~~~~~~~~~~

When ``rst_n`` falls, the logic reset is asserted first, and the dividers
stop only after it has been held for 8 ``clk_core`` cycles, so every link
and AXI output is cleared by a clock edge of its own domain before that
clock stops. An align pulse during the logic reset loads the phase counter
at once and starts the dividers on the new phase for 8 cycles, still within
the logic reset, before they stop and restart, so every clk_bank and
clk_half register takes its reset even when the dividers were stopped at
power-up. After ``rst_n`` rises, the divider reset ends first, on a phase-0
boundary.
The logic reset ends 8 ``clk_core`` cycles later (phase 0 again), so every
register on every clock sees clock edges while in reset. From the cycle
after the logic reset ends, the bank links and the AXI4-Lite slave accept
transfers.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What keeps running
   * - ``rst_n``
     - everything, the dividers included; credit counters return to 16 words,
       all buffers and tag tables are emptied
     - memory contents (descriptors, log) are kept but not valid
   * - ``rst_bank_n``
     - both sides of every gearbox, partial packets, every requester's
       outstanding tags and issue-order lists, port command registers
     - whole packets in the ingress and egress buffers, the crossbar, the
       ring, credit counters, the mailbox engine, AXI4-Lite
   * - ``rst_axi_n``
     - the AXI4-Lite slave alone: an outstanding transaction is dropped
       without a response
     - every register behind the slave, including the mailbox engine

While the bank reset is asserted every link holds ``rx_ready``,
``rx_admit`` and ``tx_valid`` low. While the AXI reset is asserted the slave
holds ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low.
A port accepts nothing while the logic behind it is in reset.

Bank reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~

* A packet partly received on an rx link is dropped with the words that it
  had written.
* A packet cut short on a tx link is dropped. Its remaining words are still
  read out of the egress buffer and count for credit tokens as if sent.
* Each requester flips its tag epoch (tag bit 6) and frees all its tags. The
  epoch of a READ is recorded when its header is written into the ingress
  buffer. A READ written before a bank reset is still sent, with the old
  epoch and without taking a tag, so its completion is discarded. A
  completion whose epoch differs from the requester's current epoch, or
  whose tag is not outstanding, is discarded when it arrives and is never
  delivered. Late completions therefore never reach a bank that did not ask
  for them, and no tag is lost. A tag value is reused only after a second
  bank reset, so two bank resets must be at least 8,192 ``clk_core`` cycles
  apart.
* A completion partly received from the crossbar when the bank reset
  asserts is discarded with the rest of its words.
* A mailbox command held in a port, or cut short on its tx link, is dropped
  and reported to the engine as taken with the dropped flag set.

Bank links
----------

Each port has eight rx links (bank to network) and eight tx links (network
to bank), on the clk_bank of its partition, 250 MHz. Pin names carry the
port number, for example ``bank3_rx_data[255:0]``. Link ``k`` uses bits
``[32k+31:32k]`` of the data bus and bit ``k`` of the control buses.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``bank<p>_rx_valid[7:0]``
     - in
     - beat valid
   * - ``bank<p>_rx_data[255:0]``
     - in
     - beat data
   * - ``bank<p>_rx_ready[7:0]``
     - out
     - the network takes the beat in this cycle if valid is high
   * - ``bank<p>_rx_admit[7:0]``
     - out
     - a whole request packet of five words can be taken
   * - ``bank<p>_tx_valid[7:0]``
     - out
     - beat valid
   * - ``bank<p>_tx_data[255:0]``
     - out
     - beat data
   * - ``bank<p>_tx_ready[7:0]``
     - in
     - the bank takes the beat in this cycle if valid is high

A beat moves on a rising edge of clk_bank with valid and ready both high.
Valid and data must not change until the beat has moved. A 64-bit word is two
beats, bits ``[31:0]`` first. A packet is a header word followed by its data
words, sent without gaps in its framing (idle cycles between beats are
allowed).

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
* A bank starts every link with a header after ``rst_n`` and after
  ``rst_bank_n``.
* A bank executes a COMMAND by sending its write packets and marks the last
  one final (see Mailbox commands).

Packet format
-------------

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [2:0]
     - type
     - 0 WRITE, 1 READ, 2 COMPLETION, 3 COMMAND; 4 to 7 travel as WRITE
   * - [5:3]
     - length
     - data words after the header, 0 to 4; values 5 to 7 are taken as 4
   * - [11:6]
     - destination bank
     - for a COMPLETION, the requester
   * - [17:12]
     - source bank
     - written by the network on ingress; the bank's value is ignored
   * - [24:18]
     - tag
     - READ: written by the network at issue (bit 6 is the epoch);
       COMPLETION: copied by the answering bank from the READ
   * - [28:25]
     - barrier group
     - used with final
   * - [29]
     - final
     - the destination port sends a barrier arrival for the group once the
       destination bank has taken the packet's last beat
   * - [31:30]
     - reserved
     - 0
   * - [63:32]
     - address
     - working-memory word address in the destination bank (READ: in the
       answering bank; COMPLETION: copied from the READ)

The requester and tag are in the first beat, so a port can identify a
completion from its first beat alone.

Classes:

* Requests are WRITE, READ and COMMAND packets (and reserved types). They
  need credit at the destination port.
* Completions need no credit. Every stage reserves space for them, so no
  request can block a completion.

A READ is one word (length 0) and its COMPLETION is five words (length 4).
A READ waits at the head of its queue while its port has no free tag.
A WRITE of length 0 is legal and carries only its header.

Delivery order
~~~~~~~~~~~~~~

* Packets from one source bank to one destination bank arrive in the order
  they were sent.
* Packets from different source banks to one destination bank arrive whole
  and never interleave; their order is free.
* Completions are delivered to each requester bank in the order in which its
  READs were issued, whatever order the answering banks reply in.

Credits
-------

Each destination port's egress buffer (128 words) is divided into eight
shares of 16 words, one for each source port. A source port holds a credit
counter for each destination port, 16 words after ``rst_n``. A request of
``n`` words (header included) is sent only when the counter is at least
``n``, and the counter falls by ``n`` when it is sent.

Each time eight words of a source's share leave towards the bank links (or
are dropped after a tx cut), the destination sends that source one credit
token, and the source's counter rises by eight.

* A token that would raise a counter above 16 is an excess grant. It is
  dropped, and the source port reports a credit error of kind 0.
* A packet that would take a share past 16 words is dropped whole at the
  destination, which reports a credit error of kind 1.

Heads waiting for credit to one destination are served in age order: a head
that has waited longer is sent before a younger one, even when the younger
one is shorter. Heads that start waiting in the same cycle are ordered by
link, lower first. A READ waiting for a free tag holds back younger heads to
the same destination in the same way. Completions, and traffic between banks of one port, use the
same crossbar path; a port's credit to itself is returned inside the port.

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
       receiving port, [2:0] granting port; a slot whose receiving and
       granting ports are equal is empty, and a CREDIT flit whose slots are
       all empty counts as EMPTY
   * - 2
     - COMMAND_A
     - [28:26] port, [25:23] link, [22:17] destination bank, [16:13] barrier
       group, [12:5] length in words
   * - 3
     - COMMAND_B
     - [28:26] port, [23:0] working-memory address
   * - 4
     - BARRIER
     - [28:26] reporting port, [3:0] barrier group
   * - 5
     - TAKEN
     - [28:26] reporting port, [0] dropped
   * - 6
     - ERROR
     - [28:26] reporting port, [25:24] kind (0 excess grant, 1 share
       overflow), [23:21] the other port
   * - 7
     - reserved
     - dropped by every stop

Mailbox commands
----------------

The host writes descriptors and starts them. The engine sends each started
descriptor to its source bank's port as COMMAND_A then COMMAND_B. Each port
holds one command. The engine sends a port its next command only after that
port's TAKEN flit has arrived. It handles descriptors in order and never
passes a descriptor whose port is busy.

The port delivers the command on the source bank's tx link as a COMMAND
packet: a header (type 3, length 1, destination bank = the source bank) and
one data word:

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
sends a BARRIER flit for the group. The engine counts arrivals for each of
the 16 groups. When a group's count reaches its ``BARRIER_EXPECT`` value
(non-zero), the count returns to 0, a log entry is written, and the group's
bit in ``IRQ_STATUS`` is set. A barrier therefore completes only after the
data that it covers has been taken by the destination banks.

AXI4-Lite
---------

The slave runs on the top's clk_half, 500 MHz, with 16-bit byte addresses and
32-bit data. Every register is 32 bits and word aligned. Write strobes are
ignored, and every response is OKAY. A read of an address that is not listed
returns 0, and a write to it has no effect. The slave takes one transaction
at a time; a write needs both its address and its data before it is done.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
   * - ``axi_awaddr[15:0]``, ``axi_awprot[2:0]``, ``axi_awvalid``
     - in
   * - ``axi_awready``
     - out
   * - ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``
     - in
   * - ``axi_wready``
     - out
   * - ``axi_bresp[1:0]``, ``axi_bvalid``
     - out
   * - ``axi_bready``
     - in
   * - ``axi_araddr[15:0]``, ``axi_arprot[2:0]``, ``axi_arvalid``
     - in
   * - ``axi_arready``
     - out
   * - ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid``
     - out
   * - ``axi_rready``
     - in
   * - ``irq``
     - out, clk_half, high while any enabled ``IRQ_STATUS`` bit is set

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x0000 + 8i
     - ``DESC_LO[i]``
     - RW
     - descriptor i (0 to 511), bits [31:0]; a write goes to a staging
       register
   * - 0x0004 + 8i
     - ``DESC_HI[i]``
     - RW
     - descriptor i, bits [63:32]; a write stores the staging register and
       this word as one 64-bit descriptor
   * - 0x1000
     - ``START``
     - RW
     - write: [8:0] first descriptor, [24:16] count (0 means none); ignored
       and sets ``STATUS.start_overrun`` while a range is in progress.
       Read: [0] busy, [24:16] descriptors not yet sent
   * - 0x1004
     - ``STATUS``
     - R, W1C
     - [0] excess grant seen, [1] share overflow seen, [2] align mismatch
       seen, [3] command dropped seen, [4] start overrun, [5] crossbar
       length mismatch (``xbar_mismatch``)
   * - 0x1008
     - ``IRQ_STATUS``
     - R, W1C
     - [15:0] barrier group completed
   * - 0x100C
     - ``IRQ_ENABLE``
     - RW
     - [15:0]
   * - 0x1010
     - ``LOG_HEAD``
     - R
     - [7:0] index of the next log entry, [31:8] entries written since reset
   * - 0x1014
     - ``ERROR_COUNT``
     - R
     - [15:0] excess grants, [31:16] share overflows (saturating)
   * - 0x1018
     - ``ERROR_LAST``
     - R
     - [2:0] reporting port, [5:4] kind, [10:8] other port of the last error
   * - 0x101C
     - ``TOKEN_INJECT``
     - W
     - [2:0] receiving port, [6:4] granting port, [8] two tokens; the top
       stop inserts one token slot. Ports equal: no effect
   * - 0x1020
     - ``COMMANDS``
     - R
     - [15:0] commands taken, [31:16] commands dropped (saturating)
   * - 0x1040 + 4g
     - ``BARRIER_EXPECT[g]``
     - RW
     - [9:0] arrivals that complete group g (0 to 15); 0 disables the group.
       A write also clears ``BARRIER_COUNT[g]``; an arrival in the same
       cycle that does not complete the group counts as the first of the new
       count
   * - 0x1080 + 4g
     - ``BARRIER_COUNT[g]``
     - R
     - [9:0] arrivals counted for group g
   * - 0x2000 + 4e
     - ``LOG[e]``
     - R
     - log entry e (0 to 255): [3:0] group, [13:4] arrivals, [31:14] entry
       number modulo 2^18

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
     - 0

Where requests meet
~~~~~~~~~~~~~~~~~~~

* An AXI write to a descriptor that the engine is reading: the engine sends
  either the old or the new descriptor, never a mix, because the descriptor
  is stored as one 64-bit word.
* A ``START`` write while a range is in progress is ignored and flagged.
* Two banks writing one bank: both packets arrive whole; their order is free.
* A token and a packet for one share in the same cycle: the packet is
  checked against the share before the token's words are counted as free;
  the order of the token and the packet on the ring and crossbar is free.
* An arrival and an ``IRQ_STATUS`` clear of the same group in the same cycle:
  the bit stays set.
* A completion for a requester bank while an earlier READ of that bank is
  outstanding: it waits in the tag table until the earlier one is delivered.

Port partition boundary
-----------------------

The partition ``monsoon_port`` is the same in every port. Its number comes
in on ``port_id[2:0]``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Description
   * - ``clk_core``
     - in
     -
     - core clock from the top
   * - ``clk_half_o``, ``clk_bank_o``
     - out
     -
     - divided clocks, after the bypass mux
   * - ``clk_half_i``, ``clk_bank_i``
     - in
     -
     - divided clocks, looped back at the top; they clock the partition's
       divided-clock logic
   * - ``sync_div_rst_n``, ``sync_rst_n``, ``sync_bank_rst_n``
     - in
     - clk_core
     - the divider, logic and bank resets, registered once more inside
   * - ``scan_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - clk_core
     - scan
   * - ``port_id[2:0]``
     - in
     -
     - port number, tied at the top
   * - ``bank_rx_*``, ``bank_tx_*``
     -
     - clk_bank
     - the eight bank links, as at the top
   * - ``xbar_req_valid``, ``xbar_req_dest[2:0]``, ``xbar_req_len[2:0]``
     - out
     - clk_core
     - one packet offered to the allocator: destination port and words
       (1 to 5)
   * - ``xbar_gnt_valid``, ``xbar_gnt_dest[2:0]``
     - in
     - clk_core
     - the oldest offered packet to that destination is granted
   * - ``xbar_out_valid``, ``xbar_out_last``, ``xbar_out_data[63:0]``
     - out
     - clk_core
     - words to the crossbar
   * - ``xbar_in_valid``, ``xbar_in_last``, ``xbar_in_src[2:0]``,
       ``xbar_in_data[63:0]``
     - in
     - clk_core
     - words from the crossbar, with the source port
   * - ``ring_in[31:0]``, ``ring_out[31:0]``
     - in, out
     - clk_half
     - ring flits; ``ring_out`` is a register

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
``xbar_out_last`` against the count; a mismatch sets
``STATUS.xbar_mismatch``.
