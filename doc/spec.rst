==========================
Taveuni-HUB specification
==========================

Taveuni-HUB is the packet path of a four-port USB 3.2 Gen 1 hub in IHP SG13G2. It
buffers packets at each port, decodes route strings, schedules packets from the
upstream port to four downstream ports and back, and answers the host with NRDY and
ERDY when a downstream buffer fills and drains. The PHYs and link training are
outside the block. It runs at 125 MHz, one 32-bit word per cycle per direction per
port (4 Gb/s).

The block is one top level, ``hub_top``, with four copies of the hardened partition
``hub_port`` (instances ``u_port0`` to ``u_port3``) in a row along the top's south
edge. Ports, registers and the rules seen at them are given in the Taveuni-HUB
interface description. This document gives the function, the units and the physical
plan.

Levels and units
================

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - clock
     - function
   * - ``hub_pipe_rx``
     - both
     - PCLK
     - PIPE receive registers, framing, CRC-5, CRC-16 and CRC-32 checks, link command decode
   * - ``hub_pipe_tx``
     - both
     - PCLK
     - framing, CRC generation, link command insertion, PIPE output registers
   * - ``hub_link``
     - both
     - ``clk_core`` and PCLK
     - header buffers per direction (four entries), header sequence numbers, LGOOD,
       LBAD, LRTY, link credits, advertisement after a restart
   * - ``hub_payload_buf``
     - partition
     - both
     - two 256x32 two-port SRAMs per direction, one maximum-size payload each, and
       their ownership crossing
   * - ``hub_desc_queue``
     - partition
     - ``clk_core``
     - descriptor queue for downstream packets, ``DESC_DEPTH`` entries
   * - ``hub_port_if``
     - partition
     - ``clk_core``
     - ``down_`` and ``up_`` streams to the top, with credits
   * - ``hub_pclk_monitor``
     - both
     - ``clk_core``
     - PCLK stop detection
   * - ``hub_port_reset``
     - both
     - PCLK and ``clk_core``
     - port reset sequencing after a stop, PhyStatus and the 16-cycle release
   * - ``hub_us_link``
     - top
     - ``pclk_us`` and ``clk_core``
     - upstream link with its two 256x32 SRAMs, receive and transmit rings
   * - ``hub_route``
     - top
     - ``clk_core``
     - route string decode
   * - ``hub_sched``
     - top
     - ``clk_core``
     - downstream scheduler, credit check, NRDY decision, deferral
   * - ``hub_up_arb``
     - top
     - ``clk_core``
     - merge of the four partitions and the hub's own transaction packets
   * - ``hub_ep_state``
     - top
     - ``clk_core``
     - per-endpoint state in a 256x16 two-port SRAM, one read-modify-write per cycle
   * - ``hub_erdy``
     - top
     - ``clk_core``
     - NRDY records, one per endpoint entry, and a ready-made ERDY header per port
   * - ``hub_regs``
     - top
     - ``aclk``
     - AXI4-Lite slave and registers

Kit macros and cells are reached only through wrappers: ``hub_sram_2p_256x32``
(RM_IHPSG13_2P_256x32_c2_bm_bist), ``hub_sram_2p_256x16``
(RM_IHPSG13_2P_256x16_c2_bm_bist), ``hub_sync``, ``hub_reset_sync`` and
``hub_clock_gate`` (sg13g2_slgcp_1, opened by ``scan_en`` or ``test_mode``). SRAM
BIST inputs are tied off, ``A_DLY`` and ``B_DLY`` are tied to 1 and the bit masks are
all ones. Each partition holds four SRAMs and the top three, 19 in all.

``DESC_DEPTH`` (package ``hub_pkg``) sets the descriptor queue. It is 10 and may be set
from 4 to 16. The partition is never instantiated with a parameter override.

Link protocol
=============

Every PIPE carries the same link protocol, a subset of the USB 3.2 link layer. Words
are 32 bits with one K flag a byte, and byte 0 is bits 7:0. A word is a K word when
all four flags are set, and a data word when none is. Mixed flags are allowed only in
the two words that end a payload whose length is not a multiple of four (Packets,
below). Any other word with mixed flags, and any word with ``rx_status`` nonzero, is
a framing error. Idle is the data word 0 (logical idle). Words with ``rx_valid`` low
are ignored. A word of four SKP symbols (K28.1) is dropped wherever it appears between
packets. A receiver drops one inside a packet as well.

Framing words
-------------

.. list-table::
   :header-rows: 1

   * - name
     - bytes 0 to 3
     - value
   * - HPSTART
     - SHP SHP SHP EPF
     - ``0xF7FBFBFB``
   * - DPPSTART
     - SDP SDP SDP EPF
     - ``0xF75C5C5C``
   * - DPPEND
     - END END END EPF
     - ``0xF7FDFDFD``
   * - DPPABORT
     - EDB EDB EDB EPF
     - ``0xF77C7C7C``
   * - LCSTART
     - SLC SLC SLC EPF
     - ``0xF7FEFEFE``

Packets
-------

A header packet is five words: HPSTART, header words DW0, DW1 and DW2, and a last
word whose bits 15:0 are the CRC-16 of the header and whose bits 31:16 are the link
control word. The link control word holds the header sequence number in bits 2:0,
zeros in bits 10:3, and the CRC-5 of bits 10:0 in bits 15:11.

A data packet is a data packet header followed at once, with no word between, by a
data packet payload. The payload is DPPSTART followed by a stream of bytes in byte
order: the ``length`` payload bytes, the four bytes of the CRC-32 (low byte first),
and the four symbols of DPPEND. The K flag is set on the END and EPF symbols alone,
and the bytes after EPF up to the end of its word are logical idle (0x00, K flag
clear). A payload is thus ``ceil(length / 4) + 2`` words after DPPSTART, whatever the
length. A 1,024-byte payload is 259 words, DPPSTART included, so a data packet is 264
words.

The last three words of a payload depend on ``length`` mod 4 as below. Bytes are
listed from byte 0 to byte 3, D is a payload byte, C0 to C3 are the CRC-32 bytes and 0
is an idle byte. The K flags are written from byte 3 down to byte 0, as on ``datak``.

.. list-table::
   :header-rows: 1

   * - ``length`` mod 4
     - last data word
     - next word (K flags)
     - last word (K flags)
   * - 0
     - D D D D
     - C0 C1 C2 C3 (0000)
     - END END END EPF (1111)
   * - 1
     - D C0 C1 C2
     - C3 END END END (1110)
     - EPF 0 0 0 (0001)
   * - 2
     - D D C0 C1
     - C2 C3 END END (1100)
     - END EPF 0 0 (0011)
   * - 3
     - D D D C0
     - C1 C2 C3 END (1000)
     - END END EPF 0 (0111)

The hub holds a payload as ``ceil(length / 4)`` words, the bytes past ``length`` being
zero. A transmitter that cannot finish a payload sends DPPABORT, a whole K word, after
its last data word in place of the rest, and the payload is then cut.

A link command is two words: LCSTART, then the 16-bit command word twice (bits 15:0
and 31:16 equal). The command word holds an argument in bits 2:0, zeros in bits 6:3,
the command in bits 10:7 (LGOOD 0, LCRD 1, LRTY 2, LBAD 3) and the CRC-5 of bits
10:0 in bits 15:11. LGOOD carries a header sequence number and LCRD a credit index
(0 to 3 for A to D). A command whose two copies differ or whose CRC-5 fails is
dropped.

Link commands and header packets never start inside a data packet, and a data packet
payload never starts other than right after its header.

CRCs
----

.. list-table::
   :header-rows: 1

   * - CRC
     - polynomial
     - covers
     - seed and result
   * - CRC-5
     - x^5 + x^2 + 1
     - bits 10:0 of a command or link control word
     - seed ``0x1F``, result inverted
   * - CRC-16
     - ``0x100B``
     - DW0, DW1 and DW2
     - seed ``0xFFFF``, result inverted
   * - CRC-32
     - ``0x04C11DB7``
     - the ``length`` bytes of the payload
     - seed ``0xFFFFFFFF``, result inverted

Bits enter a CRC in the order in which USB 3.2 sends them: bit 0 of each byte first,
and byte 0 of each word first (bit 0 first for the CRC-5 as well). The inverted
remainder is placed in the same order with its highest term first, so the x^15 term
of the CRC-16 is in bit 0 of the last word and the x^4 term of the CRC-5 in bit 11 of
its word. The CRC-32 is thus the common CRC-32 of the payload bytes (reflected
polynomial ``0xEDB88320``), sent low byte first.

The header and the payloads below were captured from USB 3 hardware. LGOOD with
argument 0 has bits 10:0 all zero, as the link control word of that header has, and
so the same CRC-5.

.. list-table::
   :header-rows: 1

   * - input
     - field
   * - header ``0x00000280 0x00010004 0x00000000``, sequence 0
     - last word ``0x10001845`` (CRC-16 ``0x1845``, link control word ``0x1000``)
   * - LGOOD with argument 0
     - command word ``0x1000``
   * - payload ``AA BB``
     - CRC-32 ``0x49822C98``, words ``0x2C98BBAA``, ``0xFDFD4982`` (K flags 1100) and
       ``0x0000F7FD`` (0011) after DPPSTART
   * - payload ``12 01 00 03 00 00 00 09 FE 13 00 52 00 01 01 02 03 01``
     - CRC-32 ``0x540AA487``, last three words ``0xA4870103``, ``0xFDFD540A`` (K flags
       1100) and ``0x0000F7FD`` (0011)

Header fields
-------------

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - DW0
     - 4:0
     - type: link management 0x00, transaction 0x04, data 0x08, isochronous timestamp 0x0C
   * - DW0
     - 24:5
     - route string, five tiers of four bits, tier 0 in bits 8:5
   * - DW0
     - 31:25
     - device address
   * - DW1 (data)
     - 4:0
     - data sequence number
   * - DW1 (data)
     - 11:8
     - endpoint number
   * - DW1 (data)
     - 12
     - direction, 1 for IN (device to host)
   * - DW1 (data)
     - 31:16
     - data length in bytes, 0 to 1,024
   * - DW1 (transaction)
     - 3:0
     - subtype: ACK 1, NRDY 2, ERDY 3, STATUS 4, STALL 5, PING 7
   * - DW1 (transaction)
     - 11:8
     - endpoint number
   * - DW1 (transaction)
     - 12
     - direction
   * - DW1 (transaction)
     - 20:16
     - sequence number
   * - DW1 (transaction)
     - 25:21
     - number of packets (NumP)
   * - DW2
     - 31:0
     - carried unchanged

Bits not listed are carried unchanged. The hub changes no header that it forwards.

Transmitter rules
-----------------

A transmitter numbers its header packets 0 to 7 in turn and keeps each one until it
is acknowledged by an LGOOD with its number. LGOOD for a number acknowledges that
header and every older one still held. A transmitter holds a count of the far end's
credits and sends a header packet only while the count is above zero. Each header
sent takes one credit and each LCRD received returns one. LCRD indices must arrive in
turn (A, B, C, D, A, ...). One out of turn is ignored and counted as an error.

On LBAD the transmitter finishes the packet in progress (a data packet header with
its whole payload), sends LRTY, and then sends again every header that it holds and
that is not acknowledged, oldest first, under its own number. A header sent again
after LBAD takes no credit and needs none, because the receiver still holds the
entry that the first copy took. This holds only for the numbers sent since the
restart, and the header after them needs a credit. A data packet header sent again is followed by its
whole payload again, and the packet counts as fully sent only when the last word of
that latest copy has been sent.

When the oldest held payload is no longer whole in the upstream transmit ring, the replay
voids the held partition packets and the partitions offer them again. After an LBAD the far
end may hold any of them under its number with the LGOOD lost, so each partition entry keeps
its place in the header buffer and waits, unsent, for its own packet. The packets offered
again refill these entries one at a time, oldest first, and only the header's tag (source
and ring position) is written. Meanwhile no other partition packet is taken, and the hub's
own packets only into free entries. An entry waiting for its packet is never freed, so the
advertisement after a stop acknowledges only the entries before it. After a restart the far
end holds no number, so the replay skips and frees a voided entry, and its packet offered
again takes a new entry.

Link commands have priority over header packets at every packet boundary, LGOOD and
LBAD ahead of LCRD. A transmitter holding a complete packet and a credit never sends
idle. A transmitter starts no packet and no link command while its link is out of U0.

Receiver rules
--------------

A receiver expects header sequence numbers in turn. A header packet with good CRC-16
and CRC-5 and the expected number is accepted. A header without a payload is
acknowledged at once: LGOOD with its number is sent, and the expected number moves
on. A data packet header is acknowledged only when its payload has arrived whole with
a good CRC-32, and the expected number moves on only then, so that an acknowledged
packet has always been received whole.

A header packet with a bad CRC-16 or CRC-5, or a framing error inside it, is answered
with LBAD. So is a payload with a bad CRC-32, a framing error, a wrong length or a
DPPABORT. After an LBAD every header packet is ignored until LRTY is received, and the
packet comes again by the replay. The LGOODs of headers accepted before a bad packet
are sent ahead of its LBAD. A header with good CRCs and an older number (one of the
four before the expected one) is a repeat: it is dropped, and LGOOD with its number is
sent again. Any other number is a sequence error: it is dropped and counted, and
nothing is sent.

The data payload of a dropped, repeated or ignored header is dropped too. A payload
cut by a stop is dropped with its header, which was never acknowledged, and the
transmitter sends the packet again after the advertisement. Bad payloads are counted.
A payload whose number of data words differs from ``ceil(length / 4)`` of its header,
or exceeds 256, is a framing error.

The upstream receiver offers each header to the decode before its payload has arrived. A
copy whose payload ends bad or is cut before the decode has taken its header leaves the
header store, and its words are stepped over in the receive ring, unread, before the next
data header is taken. A copy already taken is forwarded with an abort mark.

A receiver sends LCRD for an entry once the entry is free again. An entry freed by a
bad packet is not free in this sense: its credit stays given for the replay, which
takes no new credit. The number of credits that it has given and not yet had used up
is never more than its free header entries, and at a partition never more than its
free payload buffers either. A header without a payload gives its payload buffer back
at once.

Advertisement after a restart
-----------------------------

A link restarts at both ends whenever it comes back to U0, after a PCLK stop or
after U1, U2 or U3. The port reset is therefore asserted as the link leaves U0, and
released while link training still keeps the link out of U0: at most 33 PCLK cycles
after the move out of U0 (and, after a PCLK stop, 16 PCLK cycles after the new
PhyStatus as well). Its receiver is then live before either end can send. When a port
leaves its port reset, each end first sends LGOOD with the number of the last header that it acknowledged (7 if it has acknowledged none since the chip reset), then
LCRD for each credit that it can give, starting again at A. Each end sets the far
end's credit count to zero before the advertisement and counts the LCRDs that
follow. A transmitter sends no header packet after a restart until it has received
the far end's advertisement.

Link training takes a link into U1 or U2 only when both ends are idle and every header
is acknowledged, as the U1 and U2 entry handshakes of USB 3.2 ensure. A link error
(Recovery with the PCLK running) and a PCLK stop may come at any time, with packets in
flight.

Far end and link training
-------------------------

The far end of a link (the host upstream, a device or hub downstream) sends its
advertisement once after each return to U0, at any PCLK cycle from its own entry to U0
on. Its entry can come before the hub's synchronized ``link_state`` shows U0, because
the two link training state machines leave Recovery independently and ``link_state``
crosses into the hub through synchronizers. The hub must take an advertisement that
arrives in any of those cycles.

``link_state`` reads U0 only while link training is in U0. In every other state,
Recovery and Polling included, it reads U1, U2 or U3. Every return to U0 passes through
Recovery (after U1, U2 or U3, or a link error) or Polling (after Rx.Detect). By the
Universal Serial Bus 3.2 Specification, chapter 7 (Link Layer), section 7.5 (Link
Training and Status State Machine), Recovery ends only after its port has received
eight consecutive TS1 ordered sets in Recovery.Active, sent sixteen TS2 ordered sets in
Recovery.Configuration after receiving the first TS2, and sent sixteen Idle Symbols in
Recovery.Idle. Polling.Active, Polling.Configuration and Polling.Idle have the same
minimum. At Gen 1, a symbol lasts 2 ns and the 32-bit PIPE carries four symbols a PCLK
cycle, so an ordered set of sixteen symbols takes four cycles. The shortest time out of
U0 is therefore:

.. list-table::
   :header-rows: 1

   * - interval
     - shortest time
     - made of
   * - from leaving U0 to the next return to U0, PCLK running (U1 or U2 exit, or a
       link error)
     - 100 PCLK cycles
     - 8 TS1 (32 cycles), 16 TS2 (64 cycles) and 16 Idle Symbols (4 cycles) of Recovery
   * - from PhyStatus after a PCLK stop to the return to U0
     - 100 PCLK cycles
     - the same sets in Recovery (U3 exit) or Polling (after Rx.Detect), which need
       the clock that PhyStatus reports stable

The low-power states, their entry handshakes and the LFPS exit only add to these times.
The port's restart, from the move of ``link_state`` out of U0 to the release of its port
reset, takes at most 33 PCLK cycles, so 67 cycles or more remain before the far end can
send its first word.

A transmitter decides from the advertised number what it still owes. Headers up to
that number are acknowledged. Every packet that is not both acknowledged and, if it
has a payload, fully sent before the stop is sent again, oldest first, numbered on
from the advertised number. So a packet whose header reached the far end but whose
payload was cut is sent again whole under the next number, and the far end drops the
cut copy. A packet whose header never reached the far end is sent with its payload
under the number that the far end expects. No packet is sent both ways.

The first branch arises only with a far end that acknowledges a data packet header
before its payload, as USB 3.2 allows. Such a far end can also lose a payload in
flight at a stop, or a bad payload, after acknowledging its header, which the
transmitter cannot see, and its protocol layer recovers that packet by timeout. The hub's own receivers
acknowledge only whole packets, so neither case arises on a link between two of
them. One duplicate remains possible: a packet whose LGOOD is lost, followed by a
LBAD and a stop that cuts the replayed copy, is delivered twice, and the far end
drops the second copy by its data sequence number. The block has no link command timers: a lost LCRD or LGOOD
stalls the link until link training brings it through another return to U0, which
after a lost LGOOD can only be a PCLK stop, since U1 and U2 need every header
acknowledged.

Forwarding
==========

Downstream
----------

A header packet from the host is decoded in the order of arrival. The route string
tier selected by ``HUB_DEPTH`` (register ``CTRL``) gives the downstream port number,
1 to 4 for partitions 0 to 3. Link management and isochronous timestamp headers, and
headers with port number 0 or above 4, are dropped and counted
(``DROP_COUNT``). A header for a port that is disabled (``CTRL.PORT_EN``) is dropped
and counted as well.

A data packet is granted a transmit buffer and a descriptor entry of its partition,
or answered with NRDY and discarded, while its header is decoded. It is answered with
NRDY when the port has no buffer credit, no header credit, or a header waiting. NRDYs
wait in a queue of four in the scheduler, so the decode never waits for the upstream
arbiter to take one. So the upstream receive ring never holds a payload without a
destination, and it drains as it fills. Payload words are
forwarded to the granted partition as they arrive, followed by a good or abort mark.
A cut or bad payload is marked abort, and the partition frees the buffer without
sending. A header without a payload takes no buffer. Without a header credit, or behind a
waiting header of its port, it waits in that port's wait queue of four entries, and
the decode goes on. A header without payload for a port whose wait queue is full is
dropped and counted (``DROP_COUNT``), so the decode never stalls and the ring never
holds a payload that cannot move.

The scheduler grants one header per cycle. It checks the target port's credits and
takes them in the same cycle, so back-to-back headers to different ports are granted
in consecutive cycles. Headers that wait for a descriptor entry are served in round
robin over the four ports.

A packet for a port in U1, U2 or U3 waits in that partition's transmit buffer and
descriptor queue, never in the ring. The partition asks for an exit on
``link_exit_req`` while it holds a packet and its link is not in U0, and sends once
the link is in U0 and its port is up.

A partition's transmit buffer is freed only when the header is acknowledged and the
payload's last word sent. The freed buffer is returned to the top as a buffer credit.

Upstream
--------

A header packet from a device is accepted by its partition under the receiver rules,
with its payload if it has one, and offered to the top in order of arrival. The top
merges the four partitions and the hub's own transaction packets and forwards each
packet whole. Packets of one port reach the host in the order that they arrived. The
order between ports is free.

A data packet header is sent only once its payload is whole in the upstream transmit
ring, and one payload at a time streams into the ring. The upstream link takes a data
header into its stage, outside the header buffer, whenever the stage is empty and no
replay is in progress, also while every entry of the buffer waits for its LGOOD, and holds
it there while the payload streams. The header takes an entry only when the payload
is whole and an entry is free, ahead of any header that the link takes later. The four entries thus hold
only packets that the transmitter can send. A header without a payload is taken into a
free entry while a payload streams, and is sent ahead of that payload's header.

The top takes headers in the order in which they reach it, but of the data headers that
wait for the ring only the one with the fewest payload words takes part, the oldest
among equals. A partition's data packet counts the payloads of other partitions that
stream whole into the ring while its header waits at the top, or while its partition
offers it again after a drop. Each of them reaches the host ahead of it. Once the count
reaches fifteen, the packet takes part before the others, oldest first among such
packets, and its payload is not dropped again. The count holds through a restart and
while the packet's own payload streams, and it clears when that payload has streamed or
a rewind of every unreleased packet meets it. So a data packet's payload streams into
the ring after at most 18 payloads of the other partitions that streamed after its
header reached the top: fifteen, and one for each other partition whose packet reached
the count first. While such a payload streams, no other payload can, so the transmitter
may idle with other partitions' packets complete.
After a payload has streamed, the next one waits up to six cycles for the next header
of the same partition, which has waited behind it.

While a payload streams, the data header that the top would pick next is offered at
once if it has fewer payload words than that payload has still to stream and the
streaming packet has not reached the count of fifteen. The link takes it in place of the
streaming payload while no replay is in progress and no entry waits for a refill. An offer that the link refuses is made again only after
a packet is done or the payload has streamed. The new payload is written from the first
ring position of the dropped one, and the dropped packet's partition is restarted: it
offers the dropped packet again and the packets behind it, while the packets before it
keep their entries of the header buffer. A partition reads at most ten words ahead of
the ring, so the link drops no payload with 16 words or fewer left to write, and the
dropped packet is then always the one that its partition is still reading. Packets of
one port keep their order throughout.

The words that a dropped payload wrote still count against the oldest held payload when
a replay decides whether that payload is whole.

A partition keeps each packet, header and payload, until the top returns a credit for
it (``up_credit``). The top returns it when the packet is acknowledged by the host
and fully sent. If the upstream link must send a data packet again whose payload is
no longer whole in the transmit ring (after LBAD or a restart), the top asks every
partition to offer all of its unreleased packets again (``up_rewind``) and drops its
own copies of them. After an LBAD the packets offered again are taken in the order of
the header buffer's entries that wait for them (Transmitter rules). The hub's own
transaction packets are sent again from the header buffer.

NRDY and ERDY
-------------

A data packet for a port without a free transmit buffer is answered with an NRDY
transaction packet to the host, and discarded. The NRDY header has type transaction,
route string 0, the packet's device address, subtype NRDY, its endpoint number and
direction, and DW2 zero. The endpoint's pending record is set when the endpoint state
records the NRDY, three cycles after the decision. The NRDY queue offers the NRDY to the
upstream arbiter only from then, and the arbiter takes no ERDY while an NRDY is offered,
so an ERDY can never overtake its NRDY.

While a port has a pending record, a free transmit buffer and a free descriptor
entry, and no header waiting, the hub sends an ERDY
for one of that port's pending endpoints: subtype ERDY, NumP 1, route string 0,
device address, endpoint number and direction of the NRDY, and DW2 zero. The record
is cleared when the ERDY is taken into the transmit path. The ERDY is sent again by
the header buffer's replay if it is lost in a stop. Records are level-sensitive: a
drain in the same cycle as an NRDY, or before it, still leads to an ERDY.

Each endpoint entry is indexed by port, endpoint number, direction and bit 0 of the device
address (256 entries), so devices behind a downstream hub whose addresses share bit 0 share
entries. An entry keeps the address of the device last answered with NRDY. When an NRDY for
another device takes an entry whose record is still pending, the ERDY owed to the previous
device is kept in the port's ERDY header if that header holds the entry's record or is free.
Taking a kept header leaves the record to the entry's new device, and a new NRDY of the kept
device returns the header to the record. Otherwise the scheduler holds the ERDY in one of four
places that each port has for displaced devices.

A held ERDY is sent on the NRDY queue's path under the same conditions as any other ERDY (a
free transmit buffer, a free descriptor entry and no header waiting at its port), and only
while no recorded NRDY waits in the queue. Ports with held ERDYs and room are served in turn,
so one full port delays no other port's ERDYs. A new NRDY of a held device on the same entry
clears its held ERDY, as the entry's record then stands for it. No ERDY is sent while its
port has no free transmit buffer, and on the drain every endpoint answered with NRDY gets one
ERDY.

A data packet that its port cannot take is answered with NRDY only while the port has a free
place for each of its NRDYs not yet recorded, as each may displace a device. Otherwise the
packet is discarded without an answer and counted in ``DROP_COUNT``, and the host sends it
again after its transaction timeout. Packets for other ports are not affected.

Without contention, the ERDY appears on the upstream PIPE at most 14 core cycles
after the ``pclk_dn`` edge that frees the transmit buffer. That edge comes one
``pclk_dn`` cycle after the edge at which the PIPE input register captures the second
word of the LGOOD that acknowledges the buffer's header, or is the edge that loads
DPPEND into the PIPE output register, whichever is later. The ERDY appears when its
HPSTART word is loaded into the upstream PIPE output register. The plan is 12:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - synchronizer into ``clk_core``
     - 3
   * - partition event register
     - 1
   * - top input register
     - 1
   * - ERDY header with CRC-16 from the per-port record
     - 1
   * - arbiter and write into the ``clk_core`` to ``pclk_us`` header FIFO
     - 1
   * - Gray pointer synchronizer into ``pclk_us``
     - 3
   * - read and PIPE output register
     - 2

No other stage is allowed on this path.

Endpoint state
--------------

``hub_ep_state`` holds an entry of 16 bits for each endpoint index: bit 15 valid,
bits 14:8 the device address, bit 7 set once the entry's address is that of an NRDY, and
bits 4:0 the data sequence number of the last data packet decoded. Every decoded data
packet reads and writes its entry. A packet answered with NRDY writes its address and
sequence number and sets bit 7. A granted packet writes its sequence number, and writes its
address only while bit 7 is clear; once set, bit 7 stays set until the clear after reset.
The entry's address is therefore always the device of the entry's last NRDY. The ERDY
record is set from the result of that same access, which also returns the previous
address, so the record and the address always change together. A pending record whose
previous address differs from the NRDY's is the case of a shared entry ('NRDY and ERDY').
Updates and lookups pass the pipeline in turn, so a lookup result always holds the address
of the last NRDY recorded before it.
The SRAM is read on port A and written on port B, and the pipeline takes one
read-modify-write a cycle. A read of an entry with a write in flight, including a read and
a write of one address in one cycle, takes the newest value by bypass. After reset the
entries are cleared one a cycle, and no header is decoded until all 256 are clear.

An earlier rule cleared bit 7 on a granted packet of the NRDY's own device. With the ERDY
record still set, a later granted packet of another device then wrote its address over the
NRDY's, and the ERDY reached that device while the host still waited for the ERDY of the
one answered with NRDY (stop and restart campaign at ``7381b27``, seeds 69 and 84). The
endpoint state unit bench checks that case at every spacing.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - where
   * - ``clk_core``
     - hub PLL, always running
     - 8.0 ns
     - top and every partition
   * - ``aclk``
     - ``clk_core`` divided by two outside the block, rising edges aligned with every
       second ``clk_core`` edge
     - 16.0 ns
     - top, register block
   * - ``pclk_us``
     - upstream PHY, stops in U3
     - 8.0 ns
     - top, upstream link
   * - ``pclk_dn0`` to ``pclk_dn3``
     - one PHY each, spread spectrum, each stops alone
     - 8.0 ns
     - partition k (port ``pclk_dn``)

``clk_core`` and ``aclk`` are one synchronous pair. Every other pair is asynchronous
and crosses only through synchronizers, Gray-coded pointers or buffers qualified by
them. Configuration from ``aclk`` to the other domains is quasi-static.

Scan shift runs every clock port from the scan clock pad at 25 MHz (40.0 ns), with
``scan_en`` and ``test_mode`` at 1. Each chain stays within one clock domain of one
level. In ``test_mode`` the reset synchronizers are bypassed, so that ``rst_n``
controls every reset directly, and the PCLK monitors cannot assert a reset.

Resets
======

``rst_n`` is the one chip reset, active low, asserted asynchronously. Each clock
domain of each level has its own synchronizer (two flops cleared by ``rst_n``),
followed by regional repeater flops, each cleared through its clear pin by the
synchronized reset, released one cycle later, and driving at most about 400 reset
pins through a buffered tree. Only the synchronizer's first stage takes the release
of ``rst_n`` untimed. Its second stage, which holds 0 on its data input until the
first has released, and every flop after it have timed recovery and removal.

A PCLK domain (each ``pclk_dn`` and ``pclk_us``) has two resets:

- the control reset, from ``rst_n`` alone, clears the divided toggle that the
  monitor watches and the two flops that keep PhyStatus.
- the port reset clears the rest of the domain. It is asserted by ``rst_n``, by the
  monitor's stop flag while the clock is stopped, and by a hold flag in ``clk_core``
  as the link state leaves U0. It is released 16 PCLK cycles after PhyStatus
  reports the clock stable following a chip reset or a stop, and after the hold has
  ended. The hold rises five ``clk_core`` cycles after the first sample of a state other
  than U0 that follows a sample of U0 in ``clk_core``, so that the link ends its session
  on still transmit positions ('Crossings at a port reset'). It ends once the port reset
  has been synchronized back into ``clk_core``, and its end reaches the PCLK domain
  through a synchronizer, so the port is released 28 to 33 PCLK cycles after the link
  leaves U0, while the link is still out of U0. Where the port reset is already seen in
  ``clk_core`` (a move out of U0 during the settle count after a stop), no session is live,
  the hold rises on that sample and lasts one cycle, and the release can come 22 cycles
  after the move.

The stop flag also clears the PhyStatus capture and the release counter, and its
release into the PCLK domain is synchronized. So every restart waits for a new
PhyStatus and 16 cycles, even after the port has started before.

The monitor in ``clk_core`` watches the divided toggle through a synchronizer. It
declares the clock stopped after 16 ``clk_core`` cycles without a change and clears
the flag as soon as toggles return. After 8 cycles without a change it raises a pause
mark for one cycle. The port is reported up in ``clk_core``
(``sts_port_up``, register ``PORT_STATUS``) only after the port reset's release has
been synchronized back, and it is reported down from the cycle in which the stop flag
or the hold asserts the port reset, also where a stop flag lasts a single cycle. PhyStatus is a pulse of one PCLK cycle or more, taken
from the second PCLK edge after ``rst_n`` rises or the clock restarts, also while the stop
flag still holds the port reset. One sampled while ``rst_n`` is low is ignored.

PhyStatus is kept until the next stop or pause, in two flops that the control reset clears:
``status_since_stop``, also cleared in the first ``clk_core`` cycle of a stop, and
``status_since_pause``, also cleared by the pause mark. A pause of 17 or 18 ``clk_core``
cycles can raise the stop flag after the clock has come back, and a PhyStatus of the return
is then kept in ``status_since_pause``, whose clear came while the clock was still stopped,
and taken back into ``status_since_stop`` at the next edge.

Reset distribution
------------------

Reset release is the block's first risk: each port's reset must reach every reset flop of
the port within one 8 ns cycle of ``clk_core`` or of its PCLK. The repeater nets are
therefore built as trees from placement and are not left to repair, which strings a wide
net into chains whose length, and insertion, grows with the net.

The layout flow builds each tree after global placement. It takes the reset pins behind
the repeater's test mux and splits them at the median across the longer side of their
box until each group holds at most eight pins whose wire from the group's centre stays
within 800 um. A buffer goes to the centre of each group's box (moved out of any macro
keep-out),
and the buffers are grouped the same way, level by level, with reaches of 2,000, 4,000
and 8,000 um, until one buffer is left. So every reset pin of a repeater stands under the
same number of buffers. Each buffer is the smallest of ``buf_2``, ``buf_4``, ``buf_8`` and
``buf_16`` whose share of load (0.04, 0.10, 0.25 pF, unlimited) holds the group's
estimated wire (0.2 fF per um) and pins (4 fF each), and the root is a ``buf_16``. The
repeater flop and its test mux move to the root buffer, at the centre of the tree. Box
centres rather than centroids keep each buffer's longest branch short: with centroids, one
root at the top drove a cluster 1,200 um away and its tree's insertion spread 0.64 ns. The tree's buffers and nets are
``dont_touch``, so later repair neither removes nor restrings them.

The flow builds the radius into the grouping too: a group is split while its farthest pin
lies more than 150 um from its centre at the leaves, or 500 um at the next level. Without
it, one leaf of the partition's core reset tree took two synchronizer flops 400 um apart
and spread the tree's insertion over 0.58 ns at the slow corner (runs 33 and 35).

Each synchronizer's net to its repeater flops (behind its test mux) is built once the
repeaters have moved: pins are grouped as above while more than eight remain, a pin left
alone in its group joining the next level unbuffered, a line of
``buf_8`` repeaters, one every 600 um, runs toward each group or pin farther away, and a
``buf_16`` root stands beside the test mux. Left to
repair, the top's core reset net to its five repeaters, 1.6 to 2.9 mm away, became a chain
of about 40 ``buf_1`` and ``buf_2`` cells that took 7 ns of the 8 ns recovery window
(0.46 ns of recovery slack at the slow corner, run 37); a single ``buf_16`` star over the
6.5 mm of that net left its far ends slower than the top's 0.75 ns repair limit.

The chip reset's synchronizers do not stay beside their logic. At both levels ``rst_n`` enters
on one edge (the partition's north edge, the top's west edge) and the synchronizers' logic lies
1.2 to 2.2 mm away, so the release, which reaches the first stages within their 8 ns bound
after ``rst_n``'s budget in the PHY clock, had 2.1 to 2.5 ns of wire where 2.5 to 2.7 ns were
left at the top, and the partition's own wire reached the top through its timing view. After
global placement the flow moves these synchronizers (both stages) and the gates that drive
their reset pins part of the way toward ``rst_n``: in the partition the port reset's
synchronizers 85% of the way and the core synchronizer 65%; at the top the upstream port
reset's synchronizers 60% of the way and the core synchronizer 30%, which left its second
stage a nanosecond of recovery with coupling bounded. The partition's synchronizers then take
the chip reset from a buffer of their own beside the port's buffer. For removal, a delay cell
stands before the second stage of the partition's control synchronizer (``dlygate4sd3``),
start synchronizer (``dlygate4sd1``) and core synchronizer (``dlygate4sd2``), and of the top's
core synchronizer (``dlygate4sd2``). At both levels every reset net that leaves the moved cells for their logic,
or comes to their reset gates from it (the PCLK monitors' stop flags), is built as a feed as
above with a repeater every 300 um, since these feeds run side by side. Their synchronized resets have a clock period to reach
the logic; driven by the cells themselves or by repair's small buffers, those long nets took
coupled glitches of the full supply.

The nets of the trees and feeds keep the default routing rule. The noise report (below)
judges their crosstalk; no sign-off check does.

Targets, at both corners:

- at most 5 buffer levels from the test mux to any reset pin (log base 8 of 400 pins is
  2.9; the reaches add a level where the pins spread over a partition);
- insertion spread among one repeater's pins at most 0.5 ns;
- recovery slack at least 1.0 ns, so that the release reaches every flop of its region
  with a nanosecond in hand;
- removal slack at least 0.1 ns, the hold margin of the flow.

The reset synchronizers' first stages take the release of ``rst_n`` at any time and keep only
its bound of 8 ns, against which they are held to a slack of 0.

The reset report of each routed level (``reports/reset_6_final.txt``, on the extracted
wires) gives, per repeater, its
reset pins, buffer levels, widest fanout, least and greatest insertion from the repeater's
output at the slow and the fast corner, their spread, and the worst recovery and removal
slack, and fails on any miss. The targets are judged there only: the same report after the
tree, on placement estimates, read up to 1.0 ns of spread on the widest trees of both
levels where the routed level gives 0.35 ns, a difference not traced further. The ten
control flops of each port reset
(``need_status``, ``status_since_stop``, ``status_since_pause``, ``control_started``, the
settle count ``settle_low`` and ``settle_top``, and ``toggle``) stand behind no
repeater: they are the port reset's own control on the PCLK, cleared by its start, hold
or control reset, and they produce the release; the report lists them with this
reason and fails on any other reset pin behind no repeater.

Crosstalk on reset and clock nets
---------------------------------

No net whose glitch can clear, set or clock a register may glitch past its receivers' limits
through coupling: at both levels and across the partition boundary, the chip reset from its pin
to each synchronizer and the reset gate, each synchronizer's feed to its repeaters, every reset
tree net to its sinks, the port resets and their control, the PCLK monitors' outputs, the
``RESET_B`` pins tied high on flops without reset, and every clock net (``clk_core``, ``aclk``,
``pclk_us``, ``pclk_dn0`` to ``pclk_dn3`` and the partition's ``clk_core`` and ``pclk_dn``, which
carry the scan clock in shift mode).

- Limits. For each receiving cell and pin (flop ``RESET_B`` and ``CLK``, the SRAM clock pins) the
  limit is the least glitch height, at each width, that changes a stored value or clocks the flop
  in circuit simulation of the kit's cells with its models, at the slow, typical and fast corners;
  a cell that never fails up to the supply has the supply as its limit. A glitch at the input of a
  tree cell (buffer, inverter, mux, gate) is carried to its output by the cell's simulated
  transfer and judged at the sinks below. The tables and their failure criteria are given in
  "Crosstalk noise cell tables".
- Margin. Each sink passes at most 80% of its limit at the next tabulated width up.
- Glitch. Each net is held at both levels by its own driver (its weakest holding resistance up to
  the deviation), every coupled neighbour switches against it at once at its fastest slew, with
  no timing window, on the extracted RC network with every coupling capacitor, at the cells of
  each of the three corners on the layout flow's extraction.
- Estimate. The net-level estimate must not read below full circuit simulation of the net
  (driver, RC network, couplings, aggressor ramps, receivers) on any net simulated for
  correlation.
- Delay. With the coupling of the clock and reset nets taken twice on late and not at all on
  early paths, hold between registers keeps at least 0, and removal and recovery at least the
  0.1 ns and 1.0 ns of "Reset distribution", at each corner; recovery at the synchronizers'
  first stages, which take the release at any time within their bound, keeps at least 0.

The layout meets these by building the chip reset and test mode nets into the partitions as reset
feeds (a ``buf_16`` root and a ``buf_8`` every 600 um, held by ``dont_touch``), the chip reset's
synchronizers moved toward ``rst_n`` with feeds on every net to and from them (see "Reset
distribution"), a tie cell beside each tied load, the clock tree's double-spacing rule on every
level above the leaf nets and on the SRAM clock pins' hangs, and hold repair with more in hand
where coupling can move the clock: the flow repairs the top's hold with the clock paths derated by
a further 15% each way (bounded coupling took up to 0.19 ns from hold between branches of the top's
tree that launch and capture do not share), and both levels' with an uncertainty of 0.2 ns at the
SRAM clock pins, whose hangs from tree nets up to 900 um away couple with data wires, and without
the paths from ``rst_n``, whose shared trunk the repair had padded for removal at the second stages.
All three hold for the repair alone; the constraints as signed off are unchanged.

Global placement keeps the partition's cells out of its soft-blocked SRAM channels, where the flops
of the payload buffers' read data sit beside the SRAM pins, so every tie cell more than 20 um from
its one load is moved beside it before detailed placement.

Minimum reset lengths
---------------------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - reason
   * - ``rst_n`` low
     - 100 ns
     - longer than every synchronizer, repeater and monitor path to assertion; the
       clear pins act at once, and the time covers one full ``aclk`` cycle plus margin
   * - PCLK stopped
     - 16 ``clk_core`` cycles (128 ns) plus 3 for the synchronizer
     - a gap of 124 ns or less is not seen as a stop, and the port keeps running. A gap
       between may be taken either way, and its stop flag can rise up to two cycles after
       the clock has come back, after which the port restarts as from any stop
   * - PhyStatus to release
     - 16 PCLK cycles
     - required by the plan for the PHY's clock to settle
   * - hold (link out of U0)
     - from five ``clk_core`` cycles after the move is seen until the port reset is seen in
       ``clk_core`` (one to three ``clk_core`` cycles), then 2 PCLK cycles for the
       synchronizer and 16 for the settle count
     - the PCLK side is cleared at once, ``port_up`` falls with the hold and rises only
       after the release is synchronized back, and the header FIFO is emptied on both
       sides; the restart ends at least 67 PCLK cycles before the link can return to U0

A transfer on ``down_``, ``up_`` or AXI is never accepted while the logic behind it is
in reset. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low in reset.
``down_ready`` and ``up_valid`` are low while the partition's ``clk_core`` domain is in
reset.

What a reset of one domain does
-------------------------------

.. list-table::
   :header-rows: 1

   * - domain reset
     - cleared
     - kept
   * - ``rst_n``
     - everything
     - nothing
   * - a ``pclk_dn`` port reset
     - the partition's PIPE datapath, its PCLK pointers, and the ``clk_core`` to PCLK
       header FIFO on both sides
     - sequence numbers, header buffers, payload ownership, committed pointers and
       credits, all in ``clk_core``; the top's records and scheduler state
   * - the ``pclk_us`` port reset
     - the upstream PIPE datapath and its PCLK pointers, and the ``clk_core`` to
       ``pclk_us`` header FIFO on both sides
     - the upstream sequence numbers, header buffer, committed ring pointers, NRDY
       records, partition packets not yet released

Stop and restart
----------------

State that must survive a PCLK stop lives in ``clk_core``: sequence numbers, header
buffers, payload buffer ownership, committed buffer pointers, NRDY records and link
credits. The PCLK domains hold only the datapath.

A PCLK writer counts good packets in a Gray-coded packet count that moves by one at
the end of each good packet, and holds each packet's end pointer and length in a
small buffer that ``clk_core`` reads only after the count has arrived. So no pointer
that moves by a whole packet crosses a clock boundary. ``clk_core`` keeps the count
and its own read pointer through a port reset, and after the restart the PCLK side is
loaded from them, held static while the port is in reset.

A ``clk_core`` to PCLK header FIFO is emptied on both sides together. Its ``clk_core``
side is held until the PCLK release has been synchronized back, and it is refilled
only by the header buffer's replay after the advertisement.

Crossings at a port reset
-------------------------

Each link keeps its transmit positions (``sent``, ``seq_done``, ``seq_next`` and
``ack_limit``, three binary bits each) in ``clk_core`` for the next session. While a
session is live (``link_live`` with ``loaded_sync``), ``clk_core`` copies them in every
cycle from a 12-bit two-flop synchronizer into the ``snap_`` registers. The positions are
not Gray-coded, so only a copy of positions that were still is valid, and only the last
copy of a session is used. The freeing count moves with ``seq_done``, so the copy also
matches the entries that ``clk_core`` has freed only when both are still.

Edge f is the ``clk_core`` edge at which the stop flag or ``hold_q`` rises. The port reset
asserts without a clock right after it, through the start or hold reset synchronizer, the
settle count and the repeaters, and ``port_up`` falls in the same cycle. Cycle f is the
fold cycle, and the ``load_`` registers are written at edge f + 1 from the copy written at
edge f. That copy holds the positions as sampled at edge f − 2. The clear of the port reset
reaches the synchronizer's first stage at edge f + 1 at the earliest, so the copy never
holds cleared positions. The copy is settled when the positions have not moved since
before edge f − 3: the synchronizer's two edges and one period of margin, which covers the
crossing's one-period maximum delay.

The PCLK side stops its positions and its freeing count at the first sample of
``link_state`` out of U0 after ``tx_on``, and starts no header packet from that sample on,
until its port reset. Its synchronizer shows the move after two PCLK edges, or three where
the first edge misses it, so the positions last move at most three PCLK cycles (24.1 ns)
after the move. With the port up, ``hold_q`` rises five cycles after ``clk_core`` has seen
the move, at the eighth ``clk_core`` edge after the move or later. Edge f − 3 then comes at
least 32 ns after the move, which covers a PCLK period of up to 10.6 ns.

.. list-table::
   :header-rows: 1

   * - event
     - port reset asserted
     - positions last move
     - positions still at edge f
     - settled
   * - PCLK stop (stop flag)
     - at edge f, 17 to 21 ``clk_core`` cycles after the last PCLK edge
     - at the last PCLK edge
     - 17 cycles or more (18.1 at least in the system testbench)
     - yes
   * - link out of U0 (``hold_q``), PCLK running or stopped
     - at edge f, 7 to 9 ``clk_core`` cycles after ``link_state`` leaves U0
     - at most three PCLK cycles after the move
     - 3.9 cycles or more
     - yes
   * - ``rst_n``
     - at once, together with every ``clk_core`` reset
     - cleared
     - no copy is read, and ``clk_core`` restarts from zero
     - not applicable
   * - PhyStatus
     - never, it only delays the release
     - none
     - none
     - not applicable
   * - ``test_mode``
     - never while it is 1, since the stop flag and the hold are masked and the port
       reset follows ``rst_n``
     - none
     - none
     - see below

The stop flag rises only after 16 quiet samples of the divided toggle, so a stopped PCLK
has left the positions still for far longer than the three cycles needed. A link that
leaves U0 while its port reset is still seen in ``clk_core`` has no live session, and its
hold rises at once.

The packet and freeing counts are Gray-coded and need no stillness, but the fold must
count what ``clk_core`` has done with them. A packet end and a freed buffer that arrive in
the fold cycle are counted in the fold (``load_rx_seq``, ``load_rx_buffer``, ``base`` and
``load_tx_sent``), and a header that arrives in it is not taken, since its end can no
longer follow, so the far end sends it again after the advertisement.

``test_mode`` falls only while every PCLK is held. Were it cleared with a PCLK running, a
session live and the settle count below 16, the repeaters would assert the port reset
without the stop flag or the hold, and ``port_up`` would fall only when the release
synchronizer follows two cycles later, so the copy would be read after the clear. With
``test_mode`` at 1 a move out of U0 stops the transmitter until ``rst_n``, since no hold
restarts the port.

Other multi-bit crossings
-------------------------

The other crossings of more than one bit that are not Gray-coded are given below, each
with the time for which it has been still when it is read.

.. list-table::
   :header-rows: 1

   * - crossing
     - level
     - written
     - read
     - still at the read
   * - ``link_state`` into ``hub_port_reset``
     - both
     - asynchronous
     - the hold is decided on one sample out of U0 after a sample of U0
     - 2 to 3 ``clk_core`` cycles after the move; a sample of U0 taken in a two-bit move
       between U1 and U2 restarts the port once more, out of U0, which is harmless
   * - ``link_state`` into ``hub_port_if`` (``sts_link_state``)
     - partition
     - asynchronous
     - on two equal samples
     - 3 to 4 ``clk_core`` cycles after the move
   * - ``link_state`` into ``hub_link_pclk`` (``tx_on`` and the stop of the positions)
     - both
     - asynchronous
     - ``tx_on`` on two samples of U0, the stop on one sample out of U0 after ``tx_on``
     - 2 to 3 PCLK cycles after the move; the synchronizer takes no port reset, so at a
       release out of U0 it already holds the link state, and ``tx_on`` needs two samples
       of U0 after the release
   * - ``link_us_state`` into ``hub_us_link`` (``us_link_state``)
     - top
     - asynchronous
     - on two equal samples
     - 3 to 4 ``clk_core`` cycles after the move
   * - ``base`` and the ``load_`` registers, ``read_base``, ``write_base``
     - both, the ring bases at the top
     - at edge f + 1
     - the PCLK side's first cycle after the release
     - 19 PCLK cycles or more (16 settle cycles, two synchronizer edges and the
       repeater), 31 ``clk_core`` cycles at least in the system testbench
   * - accepted header and packet end records
     - both
     - at the PCLK edge that moves the Gray count
     - when the synchronized count shows the record
     - 2 ``clk_core`` cycles or more
   * - header FIFO entries (``hdr_q``, ``tag_q``, ``void_q``)
     - both
     - at the ``clk_core`` edge that moves the push count, void marks while the PCLK
       side waits for the go toggle. The tag of an entry waiting for its packet is written
       before the push count reaches it, and the push count steps back to that entry only
       while the PCLK side waits, three ``clk_core`` cycles or more before the go toggle
     - when the header is taken by the framing
     - 2 PCLK cycles or more

A record is written at the PCLK edge that moves its Gray count. The count is sampled no
earlier than that edge, reaches the synchronizer's second stage one edge later and is read
at the next, so the record has been still for at least two periods. There are two records
of each kind, packets are at least five words apart, and ``clk_core`` takes a packet's
header and end in two cycles, so a record is not written again before it is read.
``record_settled`` covers only the two edges before the read, so an overwrite that came
earlier would not be seen by it.

The upstream status register took ``link_us_state`` from one sample in every cycle, so a
move of both bits (U0 to U3 or back, U1 to U2 or back) could show a state that the link
never had for one ``clk_core`` cycle in ``PORT_STATUS``; ``state_settled`` failed on it in
the system testbench's run ``deferral``. The upstream exit request was not affected,
because ``us_port_up`` is low through the whole move. The register now takes two equal
samples, as the partition's does.

The payload SRAMs and the upstream rings carry data ordered by Gray counts and ownership,
and they are not covered here.

Crossing checks
---------------

The system testbench binds the checks below into every ``hub_port`` and into ``hub_top``
for the upstream link. Each one stops the run with an error when it fails. The moves of a
source are counted wherever they happen, and a read is checked against the counts sampled
at the edges before it.

.. list-table::
   :header-rows: 1

   * - assertion
     - clock
     - checked at
     - requirement
   * - ``position_settled``
     - ``clk_core``
     - every fold after a copy
     - no move of the positions, the port reset's clear included, within three
       ``clk_core`` cycles before the edge that wrote the kept copy
   * - ``position_copy``
     - ``clk_core``
     - every fold
     - the kept copy equals the positions' last value before the port reset
   * - ``position_reset``
     - ``clk_core``
     - every fold
     - the PCLK side is already in its port reset
   * - ``static_settled``
     - PCLK
     - the first cycle after the release
     - the loaded values still for three ``clk_core`` cycles
   * - ``static_held``
     - PCLK
     - every later cycle out of the port reset
     - the loaded values unchanged
   * - ``state_settled``
     - either
     - every change of a register that takes the link state
     - with two samples, no move of the source between them and the value taken equal
       to the source. With one sample, no move of both bits within the sample's period
   * - ``record_settled``
     - the reading clock
     - every read of a record or header entry
     - no write to it within two edges of the reading clock

Each check was seen to fail on a copy of the RTL with one fault, in the runs named below.

.. list-table::
   :header-rows: 1

   * - fault in the copy
     - checks that failed
     - runs
   * - the fold one or two ``clk_core`` cycles after the port reset
     - ``position_settled``
     - ``stop_restart``, ``resets`` and six more
   * - the stop flag after one quiet sample, which stops a running PCLK
     - ``position_settled``, ``position_copy``
     - ``stop_restart``
   * - the port reset two cycles after the fold
     - ``position_reset``, ``static_held``
     - ``stop_restart``, ``resets`` and six more
   * - the ``load_`` registers and ring bases written during the session
     - ``static_held``
     - all twelve
   * - the ``load_`` registers and ring bases moving while the port is in reset
     - ``static_settled``, ``static_held``
     - all twelve
   * - the hold and the status register on one sample
     - ``state_settled`` of the hold and the status
     - ``deferral``, ``review``, ``random``
   * - the hold not resetting the PCLK side, and the transmitter on one sample
     - ``state_settled`` of ``tx_on``
     - ``deferral``, ``review``, ``random``
   * - the packet and push counts through one flop
     - ``record_settled``
     - all twelve
   * - the transmit positions moving after a move out of U0, and the hold at once
     - ``position_settled``, ``position_copy``
     - none of the system testbench, 11 of the 434 moves out of U0 in the link unit
       testbench, which binds the link's checks and the hold check as well
   * - the hold at once with the port up
     - ``state_settled`` of the hold
     - the link unit testbench

The hold starts on one sample of the link state by design, so the testbench checks it in
``hub_cdc_hold_check`` instead: the hold may rise only where the sampled link
state was out of U0 and the sample before it was U0, five cycles earlier while the port
reset was seen released. That check failed on a copy of the RTL
that took the hold from the unsynchronized ``link_state``. The status registers keep their
two equal samples and their ``state_settled`` check.

Flow control and throughput
===========================

- A link credit is advertised only while a header entry and room for one maximum-size
  payload are both free, at a partition's receiver. A header without a payload
  returns its room at once.
- The upstream receiver ties its four credits to header entries and to the scheduler's
  four NRDY slots: every payload is forwarded as it arrives to a buffer that the scheduler
  has already granted, and a header taken by the decode keeps its entry, and so its credit,
  until the count of host headers that the decode still holds (in the route queue or as an
  NRDY) falls below the headers taken. A data header keeps its entry as well until its
  payload has been forwarded. Credits given, headers not yet taken and headers held by the
  decode thus never exceed four, and a decision never waits for an NRDY slot while every
  copy arrives good.
- A copy with a bad payload that the decode has taken keeps its entry while its credit
  stays given for the replay, so its NRDY can take one slot beyond the credits. A copy sent
  again is the same packet. When a copy answered with NRDY ends with an abort mark, and the
  next header decoded is a data packet of the same port, endpoint, direction, device address
  and data sequence number, that copy is discarded with its payload and answered with
  nothing, however often it comes again. It takes no buffer and no NRDY slot, and the first
  copy's NRDY and its ERDY stand for the packet (run ``review``, a packet sent eight times
  with one NRDY). A copy that ends bad before it is taken leaves
  the header store (receiver rules), so the store never holds more than its four headers
  not yet taken. With the six headers that the decode can hold, two in the route queue and
  four as NRDYs, the upstream receiver counts up to ten entries, in four bits.
- The upstream forwarder keeps the ends of the payloads in the receive ring in eight
  records, and copies dropped in a row share one. While a payload is forwarded, its entry
  leaves room for three more packets, which with a record each and one for the dropped
  copies ahead of each fill seven records. With nothing forwarded, four packets fill eight.
  A header answered with NRDY counts twice until its payload has been discarded, which only
  delays a credit.
- A downstream data packet is granted a buffer or answered with NRDY while its header
  is decoded.
- A transmit buffer is freed only when its header has been acknowledged and its last
  payload word sent.

The sustained workload is IN traffic. The four devices keep the upstream transmitter
backlogged with 1,024-byte data packets, and the host answers each with one ACK. The
upstream transmitter then carries 264 words a packet and 4 words of link commands
(LGOOD and LCRD) for each ACK, 268 in all. The limit is 270 cycles per payload.

Budgets
=======

PIPE output at the slow corner, against the pin: 8.0 − 5.2 − 0.24 = 2.56 ns for PCLK
insertion, clock-to-output and wire. The plan is 1.4 ns insertion to the output
registers, 0.45 ns clock-to-output and 0.35 ns for an output buffer and wire, 2.31 ns
with 5% OCV. The output registers stand in the south band within 50 um of their pins,
with no logic after them. PIPE inputs are captured by registers at the pins. Their
minimum input delay is 0.0 ns against the pin, so each input needs about 1 ns of hold
delay at the fast corner.

SRAM read: clock to DOUT is 5.15 to 5.55 ns at the slow corner (5.1 ns for the
256x16). DOUT is registered at the macro's pins with no logic in front. Input hold at
the fast corner is 0.32 to 0.40 ns against a register's 0.15 ns clock-to-output, so
each SRAM clock pin is placed about 0.3 ns ahead of its channel registers.

Clock trees at the slow corner: each PCLK at most 2.0 ns insertion and 0.5 ns skew
(plan 1.5 and 0.3). ``clk_core`` with ``aclk`` through the partitions at most 5.1 ns
and 0.8 ns: 1.6 ns from the ``clk_core`` port to each partition pin plus 1.5 ns
inside, with the top's own sinks balanced to the same 3.1 ns.

IR drop: 3% per rail, 1.5% inside the partition and 1.5% in the top, added by the
project's own script.

Partition boundary
------------------

The partition's constraints assume a ``buf_4`` driving each input pin through 4 fF of
stub and diode with a 0.4 ns slew at its own input, 18 fF of load on each output pin (a
``buf_4`` input, a diode and the stub: the band under the partition holds its PIPE port
buffers and diodes in two rows, and legalization moved some of them 35 um from their pins,
15 fF in run 41), and the
arrivals and required times above. Streams and sideband take 4.8 ns of the top's from the
mean clock arrival. The exit request takes 5.6 ns: it runs to the top's own port on the
south edge, about 380 um from the pin, which the top times 4.0 ns from the mean clock
arrival, and the top's buffers and wire to that port took 0.77 to 1.12 ns (runs 39 and
40), against the 0.8 ns that 4.8 ns left it. PIPE inputs take 5.5 ns
at the pin and PIPE outputs 5.7 ns: the top's 5.2 ns at its ports, plus its port buffer,
its wire and the ``pclk_dn`` route to the pin (an output's path through the top to its port
took up to 0.17 ns at the slow corner). PIPE inputs may arrive up to 0.2 ns before the
clock reaches the pin, since the top's port buffer passes the data on before its clock
reaches the pin.

The scan budgets stand at the pin, as the partition's sign-off port limits ask, with the
figures that the top delivers there. The top times its scan ports 4.0 ns from its
registers' mean clock arrival, which lies about 1.2 ns after the partition's ``clk_core``
pin (the top's trees are balanced to the partition's registers) and at the partition's
``pclk_dn`` pin itself (the top has no ``pclk_dn`` register of its own). So a ``clk_core``
scan input may arrive up to 5.4 ns after the pin's edge (budget 5.6 ns) and never before
it (minimum 0.0 ns), and the top holds a ``clk_core`` scan output up to 0.4 ns after that
edge (minimum -0.5 ns). The two ``pclk_dn`` chains keep 5.0 ns, the top's 4.0 ns plus
1.0 ns for the wire, with inputs up to 0.2 ns early. With the earlier 5.0 ns and 0.0 ns on the
``clk_core`` chains, the boundary report found the top's scan budgets 0.37 to 0.39 ns past
the partition's on every one of those pins.

Every partition signal pin but the clocks has a buffer of the top just outside the
partition's 10 um keep-out, 12 um from the pin, which alone drives the input pin or alone
loads the output pin; the buffer and its pin net are ``dont_touch``. Outputs are loaded by
a ``buf_4``. Inputs are driven by a ``buf_8``, whose output slew stays within the
``buf_4``'s budget when the top's own net into it is slower than 0.4 ns: with ``buf_4`` on
inputs too, 62 inputs behind chains of two to five top buffers missed their slew budget by
up to 35 ps. The PIPE, link and scan pins run to the top's own ports in the band under the
partition instead, whose port buffers are ``buf_4`` and move to the same place 12 um
outside the pin; legalization in the band's two crowded rows leaves some of them up to
35 um away. The top's global placement is kept out of that band by a soft blockage. So
the top's timing of the partitions through their Liberty views sees the slews and loads
that the partitions were closed for, and flat timing agrees with it at the pins.

The scan inputs are timed in the functional mode like every other input, with no
exception: a scan input reaches the SCD pin of its chain's first flop in either mode,
and with the partition's scan ports beside the top's (both at the east end of the
partition's south edge) those paths take a few tenths of a nanosecond of their budget. An exception would only hide a layout that breaks the budget, as the earlier top
did with its scan ports on the west edge, 2.0 ns of buffered wire from ``u_port2``.

Floorplan
=========

The outline of each level follows from its synthesized cell area, grown for scan and
for the clock tree and repair, with its SRAMs, at the target utilization: 52% for
``hub_port`` and 54% for ``hub_top``. Utilization is a level's own cell and macro area
over its own placeable core area, which at the top excludes the partitions. The plan's
factors were 1.12 for scan and 1.18 for the tree and repair. The scan growth is counted
from the netlist, since every flop is swapped for its scan twin (1.17 at both levels).
The tree and repair grew the cells by 1.108 in the partition and 1.099 at the top from
the scan netlist to the routed level, so both outlines use 1.10. The top's outline plans
50.7%, but its routed level, with the pin buffers of the band, the spare cells and the tie
cells, ends nearer 54%, so its height was set from the routed figure of a trial layout: the
release build places 52.5% and routes 54.5%.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells (um2)
     - with scan
     - planned
     - SRAMs (um2)
     - core (um)
     - die (um)
   * - ``hub_port``
     - 306,788
     - 360,001
     - 396,001
     - 385,067
     - 962.88 x 1,519.56
     - 968.64 x 1,527.12
   * - ``hub_top``
     - 753,939
     - 880,570
     - 968,627
     - 250,054
     - 3,994.56 x 2,082.78
     - 4,000.32 x 2,090.34

The partition's width is set by its SRAM stack and its east column, and its height then
follows from its area. The top's width is the partitions' row with its channels, and its
height follows from the partitions and the top's own area. The top is held to an aspect
ratio of 1.9:1 to 2.1:1, so the partition is made wide and short: with an east column of
250 um the top is 1.91:1 (the floorplan check fails outside the range, and failed on the
earlier outline of 3,641 x 2,302 um, 1.58:1). The outlines are within the goals of
1.497 mm2 for the partition (1.479) and 9.04 mm2 for the top (8.362). The north strip is
536 um high; the top's own logic is about 2.4 times its estimate of 15,000 cells.

Partition ``hub_port``, 969 x 1,527 um. The four SRAMs (703 x 137 um, signal pins on
the bottom edge in Metal2, supply pins upright on Metal4, Metal1 to Metal4 blocked)
stand flush with the west edge in two facing pairs, each with a channel of 94 um between
them (90 um asked, rounded to rows) for its SRAM logic. The pairs follow the data flow.
Transmit payloads come in from the top on the north edge in ``clk_core``, are written
into the transmit pair and read in ``pclk_dn`` for the PIPE transmitter on the south
edge, whose output registers stand within 50 um of their pins and whose SRAM read
(clock to DOUT 5.15 to 5.55 ns at the slow corner) is the tightest path; so the
transmit pair stands low (mirrored macro below, upright above). Received payloads come
from the PIPE on the south edge in ``pclk_dn`` and leave on ``up_*`` at the north edge
in ``clk_core``, read by the same SRAM timing; the receive pair stands high, beside the
stream pins. The ``pclk_dn`` logic fills the south band and the ``clk_core`` logic the
north band. The east column, 250 um wide, carries what runs north and south past the
stack (the descriptor queue, the link's control between the streams and the PIPE, and
the clock and reset trunks); it is the one dimension that can grow, since the SRAMs fix
the rest of the width, so it takes the width that the 2:1 top needs. Signals route on
Metal1 to Metal5. The grid uses Metal5 straps over the SRAMs and TopMetal1 for the supply
pins. The scan ports stand at the east end of the south edge, beside the top's scan
ports for the partition's chains.

Top ``hub_top``, 4,000 x 2,090 um: the partitions stand west to east along the
south edge with channels of 40 um and a band of 20 um under them for the
top's PIPE and scan port buffers and antenna cells. The north strip holds
the upstream PIPE pins and ``pclk_us`` logic at the centre, the two upstream SRAMs
along the north edge on either side with their pins facing south, the scheduler and
``hub_ep_state`` with its SRAM at the centre, per-partition interface logic above each
partition and the register block at the west end. ``clk_core`` enters at the north
edge centre. Each partition signal pin but the clocks has a ``buf_4`` just outside the
partition's keep-out (see 'Partition boundary'). The top's grid uses TopMetal1 and
TopMetal2, with Metal5 straps over its own SRAMs in the VDD! and VDDARRAY! bands of
their Metal4 pins, and joins the partitions' TopMetal1 pins from TopMetal2.

Unit interfaces
===============

The units meet at the interfaces below. Headers are 96 bits with DW0 in bits 31:0,
DW1 in bits 63:32 and DW2 in bits 95:64. Word kinds are those of the partition
streams: 0 header, 1 payload, 2 good end, 3 abort end.

Partition link
--------------

``hub_link``, with ``hub_pipe_rx``, ``hub_pipe_tx`` and ``hub_payload_buf``, meets
``hub_desc_queue`` and ``hub_port_if`` in ``clk_core``:

.. list-table::
   :header-rows: 1

   * - signal
     - dir (at the link)
     - function
   * - ``tx_desc_valid``, ``tx_desc_ready``
     - in, out
     - descriptor queue head, taken when a header entry is free
   * - ``tx_desc_header``
     - in
     - 96-bit header
   * - ``tx_desc_payload``, ``tx_desc_buffer``
     - in
     - a data packet, and the transmit buffer (0 or 1) that holds its payload
   * - ``txbuf_wr_en``, ``txbuf_wr_buffer``, ``txbuf_wr_addr``, ``txbuf_wr_data``
     - in
     - payload words from ``down_``, written before the header is queued
   * - ``tx_buffer_free``, ``tx_buffer_free_index``
     - out
     - a one-cycle pulse: the buffer's header is acknowledged and its last word sent
   * - ``rx_pkt_valid``, ``rx_pkt_ready``
     - out, in
     - oldest good packet not yet offered
   * - ``rx_pkt_header``, ``rx_pkt_payload``, ``rx_pkt_buffer``, ``rx_pkt_words``
     - out
     - its header, whether it has a payload, its receive buffer and data word count
   * - ``rxbuf_rd_en``, ``rxbuf_rd_buffer``, ``rxbuf_rd_addr``, ``rxbuf_rd_data``
     - in, in, in, out
     - payload read, data two cycles after the enable
   * - ``rx_release``
     - in
     - one-cycle pulse: free the oldest unreleased packet's entry and buffer
   * - ``rx_rewind``
     - in
     - one-cycle pulse: offer every unreleased packet again from the oldest
   * - ``rx_restart``
     - in
     - one-cycle pulse: offer the last packet taken again, and those after it

Upstream link
-------------

``hub_us_link`` meets ``hub_route``, ``hub_sched`` and ``hub_up_arb`` in ``clk_core``:

.. list-table::
   :header-rows: 1

   * - signal
     - dir (at the link)
     - function
   * - ``dn_hdr_valid``, ``dn_hdr_ready``, ``dn_hdr``
     - out, in, out
     - headers accepted from the host, in order
   * - ``dn_pay_valid``, ``dn_pay_ready``, ``dn_pay_data``, ``dn_pay_kind``
     - out, in, out, out
     - payload words of the last data header as they arrive, then its end word
   * - ``dn_hdr_held``, ``dn_hdr_decided``
     - in, 3 bits and 1 bit
     - host headers that the decode holds in the route queue or as NRDYs, and whether it has
       decided every header taken
   * - ``us_hdr_valid``, ``us_hdr_ready``, ``us_hdr``
     - in, out, in
     - header to send to the host, taken into the header FIFO, or a data header into
       the stage, in the cycle of the handshake
   * - ``us_hdr_src``, ``us_hdr_payload``
     - in
     - source (partition 0 to 3, or 4 for the hub's own packets), and whether a payload
       follows on ``us_pay_*``
   * - ``us_pay_valid``, ``us_pay_ready``, ``us_pay_data``, ``us_pay_last``
     - in, out, in, in
     - payload words of the last header with a payload, into the transmit ring
   * - ``us_done_valid``, ``us_done_src``
     - out
     - a packet from that source is acknowledged and fully sent
   * - ``us_rewind``
     - out, 4 bits
     - for each partition whose unreleased packets must be offered again, a one-cycle
       pulse
   * - ``us_restart``
     - out, 4 bits
     - for each partition whose dropped payload's packet must be offered again, a
       one-cycle pulse; the arbiter sends it to the partition as ``up_credit`` and
       ``up_rewind`` together
   * - ``us_refill``
     - out
     - an entry waits for its packet offered again
   * - ``us_refill_full``, ``us_refill_open``, ``us_refill_source``
     - out, 1, 1 and 2 bits
     - registered: an entry waits and at most one entry is free, so the hub's own packets
       wait; whether the packet of the oldest waiting entry may be taken now, and its
       partition
   * - ``us_port_up``, ``us_link_state``
     - out
     - the upstream port's state in ``clk_core``
   * - ``us_hdr_error``, ``us_payload_error``, ``us_retry``
     - out
     - one-cycle event pulses

Port reset
----------

``hub_port_reset`` takes ``rst_n``, ``test_mode``, the PCLK and its PhyStatus, and the
stop flag of ``hub_pclk_monitor``. It drives the divided toggle in the PCLK control
domain, the port reset of the PCLK domain, and ``port_up`` in ``clk_core``. The port
reset leaves through repeaters released at the same edge. A partition has two: one for
the receive framing, and one for the transmit framing and the link's PCLK side. The
upstream link has three, one each for the receive framing, the transmit framing and the
link's PCLK side.
``hub_pclk_monitor`` takes the toggle and drives the stop flag.

Protocol models
===============

The link's ordering and replay rules and the ``hub_ep_state`` pipeline with the
scheduler's credit counters are model-checked with Rumur, an explicit-state checker
for Murphi. There are two models, ``link.m`` and ``ep_pipeline.m``, and a runner,
``run.sh``. The runner checks the link model with each of the two far ends described
below, then the endpoint model, at most four threads and five minutes each. It prints
each verdict with the states explored and exits nonzero unless all three pass. With
``--selftest`` it checks three copies with one rule changed, two of the link model
and one of the endpoint model, and each must stop with a counterexample.

Each model has a few rule choices as constants. The models as kept hold the rules
given below, and a choice turned back to the reading that failed reproduces its
counterexample.

Link model
----------

The link model is one direction of a link. The transmitting end loads packets into
its header buffer, numbers them, and sends headers, payloads and LRTY. The receiving
end accepts, repeats, ignores and drops headers and payloads under the receiver
rules, delivers whole packets to its application, and answers with LGOOD, LBAD and
LCRD, including the advertisement. Both wires are FIFOs that lose their contents at a
restart.

The constant ``EARLY_ACK`` selects the far end. When it is false, the far end is a
hub receiver, which acknowledges a data packet header only after its whole good
payload. When it is true, the far end acknowledges a data packet header at once, as
USB 3.2 allows, so a stop can cut a payload whose header is already acknowledged and
the first branch of the advertisement rule is reached.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - packets
     - 4: a data packet, a header without payload, two data packets
   * - transmit header buffer, receive header entries, link credits
     - 3 each
   * - header sequence numbers
     - 0 to 7, four-number repeat window
   * - items in flight
     - 3 forward (header, payload, LRTY), 4 back (link commands)
   * - faults
     - 3 PCLK stops (either end, at any point), 2 headers with a bad CRC, 2 payloads
       with a bad CRC-32 (hub receiver only), 2 link commands dropped (LGOOD, LBAD,
       LCRD or LRTY)

A payload is one item, so a payload is cut when the stop falls between its header
and its end. A bad CRC-32 stands for a DPPABORT and a wrong length as well, since the
receiver rules treat the three alike. A restart clears both wires and the PCLK state
of both ends: the transmitter's packet in progress, a pending LRTY, the receiver's
packet in progress and its wait for LRTY. It keeps the ``clk_core`` state listed
under 'Stop and restart': sequence numbers, the header buffer with each entry's
acknowledged and fully sent marks, and the receiver's header entries. Credit counts
and LCRD indices start again from zero and A.

A restart follows every PCLK stop, which may come at any point. The block has no link
command timers, so a link that has lost a link command stalls until it next returns
to U0. The model therefore lets the environment restart the link at any time after a
link command was lost. That restart is not counted as a fault, and it is not possible
on a link that has lost nothing since the last restart. A return from U1 or U2 comes
only on an idle link with every header acknowledged, which is one of the points at
which a stop is already taken.

The checks are:

- ownership: a header buffer entry is freed only after the far end has accepted its
  header, and never while its payload is being sent.
- data: the application receives each packet whole, in order, and once. With the
  hub receiver, no LGOOD and no advertised number covers a packet that was not
  received whole, and no packet is lost. A packet may arrive twice only in the case
  of counterexample 6, and only after a replay that needed its LGOOD to be dropped.
  With the early far end, a packet may also be missing, but only in the case of
  counterexample 5.
- reach: cover statements show that both settings reach the duplicate of
  counterexample 6 and the advertisement branch for a header that never arrived,
  and that the early far end reaches counterexample 5 and the branch that sends a
  cut packet whole under the next number. A cover that is never reached fails the
  run.
- unexpected messages: a header or LRTY inside a data packet, a payload without a
  header, a header without a credit or a free entry, a sequence error, LRTY without
  LBAD, an LGOOD for a number not sent, and an LCRD out of turn when no link command
  was lost are errors.
- deadlock freedom: from every reachable state, once faults end, a state is
  reachable in which every packet has been delivered (or lost as in counterexample
  5) and the header buffer is empty. Rumur checks this as a liveness property (a
  good state reachable from every state). No state other than the final one may be
  without an enabled step, so a link that lost no link command must finish without
  a return to U0.

Link commands are queued in the order in which they are generated. The priority of
LGOOD and LBAD over LCRD only reorders commands waiting together, so the model covers
a subset of those orders. The reverse direction carries no packets, so its
advertisement is left out. Framing, CRCs, SKP, link power states other than the
restart, and credits of payload buffers separate from header entries are left out.

Bad payloads are left out with the early far end. Such a far end drops a bad payload
after acknowledging its header, and the transmitter cannot see it, so the packet is
left to the far end's protocol layer like one lost at a stop. With that fault in, the
model also found the lost packet coming back out of order: a dropped LGOOD, an LBAD
and a stop that cuts the replay, as in counterexample 6, make the transmitter send it
again after the packet behind it was delivered.

Endpoint state and credit model
-------------------------------

The model fires one rule a ``clk_core`` cycle. A cycle takes at most one decoded
header (a data packet with its port and endpoint entry, or a header without payload
with its port), and at most one partition's descriptor entry and buffer pulses.

The ``hub_ep_state`` pipeline, as modelled:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - decode cycle
     - address on SRAM port A, captured at the edge
   * - S1
     - SRAM read data out
   * - S2
     - read data registered, bypass, modify, write on port B at the end of the cycle

A request read at edge t writes at edge t + 2. The write of the request one ahead
(edge t + 1) is missed by its read, and the write of the request two ahead falls at
edge t, in the cycle of its read. The model returns undefined data for a read and a
write of one address at one edge. S2 therefore takes the newest of the two last
writes (one register each for address and data) in place of the read data. An
entry holds one of two values and the modify step advances it, so a stale value
is always seen.

The scheduler checks the registered header and buffer credits of the port and takes
them in the cycle of the grant. Returns pass the partition's output register and are
added in the next cycle, and a grant and a return in one cycle move the count by the
sum. A header without payload that finds no header credit waits in a one-entry slot
of its port. Waiting slots are served in round robin in cycles without a new grant.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - ports
     - 2
   * - endpoint entries
     - 2, shared by both ports
   * - header credits
     - 2 a port (stands for ``DESC_DEPTH``; the counter logic does not depend on it)
   * - buffer credits
     - 2 a port

The checks are: each read in S2 sees the newest value of its entry, and never
undefined data; no credit count goes below zero or above its maximum; the credit
count, the returns in flight and the entries and buffers held by the partition add
up to the maximum in every cycle, so no grant or return is lost; no grant reaches a
partition without a free entry or buffer; and every waiting header is granted in
some continuation (liveness).

Returns of two partitions in one cycle, the top's input register on the credit path,
the NRDY and ERDY records and the down stream's words are left out. Entries are not
tied to ports as the real index is, so the model covers more collisions than the
design can produce.

Decisions
---------

.. list-table::
   :header-rows: 1

   * - model
     - decision
   * - link
     - The expected number moves on when a header is acknowledged, and the
       advertisement carries the number of the last header acknowledged. The
       receiver rules and 'Advertisement after a restart' use "accepted", which for a
       data packet header holds before its payload has arrived (counterexamples 8 and
       9).
   * - link
     - A bad payload frees its header's entry but keeps that credit given, as a bad
       header does. No LCRD is sent for the entry, and the replayed header finds the
       credit (counterexample 10).
   * - link
     - After the LBAD for a bad payload, headers are ignored until LRTY, as after a
       bad header.
   * - link
     - A repeated data packet header is acknowledged at once, because its packet was
       received whole before.
   * - link
     - After a restart the transmitter ignores LCRD and LBAD until the advertised
       LGOOD arrives. If that LGOOD was dropped, the link waits for the next return to
       U0.
   * - link
     - Headers are numbered when they enter the header buffer, and renumbered from
       the advertised number after a restart.
   * - endpoint state
     - The pipeline has three stages and two writes in flight, as in the table above.
   * - endpoint state
     - A data packet whose port has no header credit is answered with NRDY, like one
       without a buffer credit. 'Downstream' names only the buffer.
   * - endpoint state
     - A header without payload for a port whose wait slot is taken holds the decode
       for that cycle. The specification names no such stall, and it stops the
       upstream receive ring from draining, so the number of wait slots a port needs
       is still open.
   * - endpoint state
     - The SRAM starts with known contents. The specification does not say how the
       valid bits are cleared after reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - verdict
     - states
     - rules fired
     - time
   * - link, hub receiver
     - pass
     - 8,751,670
     - 39,656,423
     - 118 s
   * - link, early far end
     - pass
     - 8,633,540
     - 36,778,044
     - 101 s
   * - endpoint state and credits
     - pass
     - 750,384
     - 21,132,144
     - 95 s

Times are the checker's own, for four threads with liveness, on a shared machine
where they vary by about a fifth. Before the returns of two ports in one cycle were
left out, the endpoint model took 287 s for 1,433,592 states. With three packets and
two entries, the link model with the hub receiver took 7 s for 789,890 states.

Counterexamples
---------------

Counterexamples 1 to 7 were found by the link model under the rule as first read,
when the far end acknowledged every header at once. Counterexamples 8 to 10 were
found after the receiver came to acknowledge a data packet only with its whole
payload. The models now hold the rule in the last column. The endpoint model passed
at its first run. With either bypass removed it fails: two data packets to one entry
in consecutive cycles (the second misses the first write), and two data packets to
one entry with one cycle between (the read collides with the write).

.. list-table::
   :header-rows: 1

   * - number
     - trace
     - rule
   * - 1
     - The far end's PCLK stops after it has given the near end one credit. The far
       end zeroes its credits and advertises LGOOD 7, but the near end, whose PCLK
       ran on, does not restart, sends a header on its old credit, and the far end
       accepts a header without a credit. When only the near end stops, it waits for
       an advertisement that never comes.
     - Both ends restart whenever the link comes back to U0, whether or not their own
       PCLK stopped: each empties its PCLK datapath, zeroes the far end's credit
       count and advertises.
   * - 2
     - One credit is given. The first header is sent (credits 0) and arrives with a
       bad CRC. After LBAD and LRTY the transmitter needs a credit to send it again,
       but the receiver still counts that credit as given and sends no LCRD.
     - A header sent again after LBAD takes no credit and needs none.
   * - 3
     - A data packet is sent whole and its header arrives with a bad CRC. After LRTY
       its header is sent again and accepted, and the LGOOD arrives before the
       payload has been sent again. The entry is acknowledged and marked fully sent
       from the first copy, so it is freed while its payload is being sent. With the
       hub receiver the LGOOD comes this early only for a repeat, after the first
       LGOOD was dropped.
     - Fully sent refers to the latest copy. Sending a header again clears the mark,
       and it is set again when that copy's last payload word is sent.
   * - 4
     - LBAD arrives between a data packet header and its payload. LRTY sent after
       the word in progress starts inside the data packet.
     - On LBAD the transmitter finishes the packet in progress, a data packet header
       with its whole payload, and then sends LRTY.
   * - 5
     - A data packet's header is accepted and acknowledged, and its payload is in
       flight when the PCLK stops. The advertisement acknowledges the header and the
       transmitter sent the whole payload, so the packet is freed and never
       delivered.
     - A hub receiver acknowledges a data packet header only after its whole good
       payload. With a far end that acknowledges early the loss remains, and that far
       end's protocol layer recovers the packet by its timeout.
   * - 6
     - A data packet is delivered, its LGOOD is dropped, and the next header or
       payload is bad. The replay sends the packet again as a repeat, and a stop cuts
       its payload. The advertisement acknowledges it but its latest copy was not
       fully sent, so it is sent again under a new number and delivered twice.
     - The transmitter sees the same as when the far end holds a cut copy, so it
       sends the packet again. The far end's protocol layer drops the second copy by
       its data sequence number.
   * - 7
     - An LCRD is dropped. Every later LCRD is out of turn and ignored, and the link
       stalls for good. A dropped LGOOD for the last header, LBAD, LRTY or
       advertised LGOOD stalls it as well.
     - The block has no link command timers. The stalled link waits for the next
       return to U0, which restarts both ends. An earlier version of the model
       restarted the link by a timer instead.
   * - 8
     - A data packet header is accepted and the expected number moves on at once.
       Its payload has a bad CRC-32 and is answered with LBAD. The replayed header is
       then a repeat, so it is acknowledged and its payload dropped, and the
       transmitter frees a packet that was never received. A stop while the whole
       payload is in flight loses it the same way.
     - The expected number moves on only when the header is acknowledged, for a data
       packet header after its whole good payload.
   * - 9
     - A stop cuts a payload after its header was accepted, and the advertisement
       carries the number of that header. The transmitter sends the packet again
       under the next number, and the receiver, which still expects the cut
       header's number, drops it as a sequence error. The link stalls, and each
       return to U0 repeats it. Had the whole payload been sent, the packet would
       have been freed and lost.
     - The advertisement carries the number of the last header acknowledged.
   * - 10
     - A data packet's payload has a bad CRC-32. Its header's entry is freed, and
       the credit that the header used stays used up. The replayed header takes no
       credit, so the receiver finds a header without a credit.
     - A bad payload keeps its header's credit given, as a bad header does, and no
       LCRD is sent for the freed entry.

Each counterexample is a directed scene of the link unit testbench, named by its number,
except the first, which the system testbench's run ``review`` covers (a return to U0
with the PCLK running). The two bypass cases of the endpoint model are scenes of the
``hub_ep_state`` unit testbench.
