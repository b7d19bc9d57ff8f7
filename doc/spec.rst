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
     - round robin of the four partitions and the hub's own transaction packets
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

``DESC_DEPTH`` (package ``hub_pkg``) sets the descriptor queue. It is 8 and may be set
from 4 to 16. The partition is never instantiated with a parameter override.

Link protocol
=============

Every PIPE carries the same link protocol, a subset of the USB 3.2 link layer. Words
are 32 bits with one K flag a byte, and byte 0 is bits 7:0. A word is a K word when
all four flags are set, and a data word when none is. A word with mixed flags, or
with ``rx_status`` nonzero, is a framing error. Idle is the data word 0 (logical
idle). Words with ``rx_valid`` low are ignored. A word of four SKP symbols (K28.1) is
dropped wherever it appears between packets.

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
data packet payload: DPPSTART, ``ceil(length / 4)`` data words, the CRC-32 word and
DPPEND. Unused bytes of the last data word are zero. A transmitter that cannot finish
a payload sends DPPABORT in place of the CRC-32 word, and the payload is then cut.
A 1,024-byte payload is 259 words, so a data packet is 264 words.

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
     - order and seed
   * - CRC-5
     - x^5 + x^2 + 1
     - bits 10:0 of a command or link control word
     - bit 10 first, seed ``0x1F``, result inverted
   * - CRC-16
     - ``0x100B``
     - DW0, DW1, DW2
     - bit 0 of DW0 first, seed ``0xFFFF``, result inverted
   * - CRC-32
     - ``0x04C11DB7``
     - the payload's data words
     - bit 0 of each word first, seed ``0xFFFFFFFF``, result inverted

A CRC is computed msb-first on the shift register as written: for each input bit,
the register shifts left by one, and the polynomial is added when the bit that
leaves the register differs from the input bit.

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

On LBAD the transmitter finishes the word in progress, sends LRTY, and then sends
again every header that it holds, oldest first, under its own number. A data packet
header sent again is followed by its whole payload again.

Link commands have priority over header packets at every packet boundary, LGOOD and
LBAD ahead of LCRD. A transmitter holding a complete packet and a credit never sends
idle.

Receiver rules
--------------

A receiver expects header sequence numbers in turn. A header packet with good CRC-16
and CRC-5 and the expected number is accepted: LGOOD with its number is sent, and the
expected number moves on. One with a bad CRC, or a framing error inside it, is
answered with LBAD, and every header packet is then ignored until LRTY is received.
A header with good CRCs and an older number (one of the four before the expected
one) is a repeat: it is dropped, and LGOOD with its number is sent again. Any other
number is a sequence error: it is dropped and counted, and nothing is sent.

The data payload of a dropped, repeated or ignored header is dropped too. A payload
with a bad CRC-32 or a framing error, a DPPABORT, or one cut by a stop, is dropped,
and its header with it. This is counted, and nothing is sent: the host recovers such
a packet by its own timeout.

A receiver sends LCRD for an entry once the entry is free again. The number of
credits that it has given and not yet had used up is never more than its free header
entries, and at a partition never more than its free payload buffers either. A
header without a payload gives its payload buffer back at once.

Advertisement after a restart
-----------------------------

When a port leaves its port reset, each end first sends LGOOD with the number of the
last header that it accepted (7 if it has accepted none since the chip reset), then
LCRD for each credit that it can give, starting again at A. Each end sets the far
end's credit count to zero before the advertisement and counts the LCRDs that
follow.

A transmitter decides from the advertised number what it still owes. Headers up to
that number are acknowledged. Every packet that is not both acknowledged and, if it
has a payload, fully sent before the stop is sent again, oldest first, numbered on
from the advertised number. So a packet whose header reached the far end but whose
payload was cut is sent again whole under the next number, and the far end drops the
cut copy. A packet whose header never reached the far end is sent with its payload
under the number that the far end expects. No packet is sent both ways.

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

A data packet is granted a transmit buffer of its partition, or answered with NRDY
and discarded, while its header is decoded. So the upstream receive ring never holds
a payload without a destination, and it drains as it fills. Payload words are
forwarded to the granted partition as they arrive, followed by a good or abort mark.
A cut or bad payload is marked abort, and the partition frees the buffer without
sending. A header without a payload waits for a descriptor entry of its port and
takes no buffer.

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
merges the four partitions and the hub's own transaction packets by round robin and
forwards each packet whole. Packets of one port reach the host in the order that
they arrived. The order between ports is free.

A partition keeps each packet, header and payload, until the top returns a credit for
it (``up_credit``). The top returns it when the packet is acknowledged by the host
and fully sent. If the upstream link must send a data packet again whose payload is
no longer whole in the transmit ring (after LBAD or a restart), the top asks every
partition to offer all of its unreleased packets again (``up_rewind``) and drops its
own copies of them. The hub's own transaction packets are sent again from the header
buffer.

NRDY and ERDY
-------------

A data packet for a port without a free transmit buffer is answered with an NRDY
transaction packet to the host, and discarded. The NRDY header has type transaction,
route string 0, the packet's device address, subtype NRDY, its endpoint number and
direction, and DW2 zero. The endpoint's pending record is set only when the upstream
arbiter has taken the NRDY into the ordered transmit path, so an ERDY can never
overtake its NRDY.

While a port has a pending record and a free transmit buffer, the hub sends an ERDY
for one of that port's pending endpoints: subtype ERDY, NumP 1, route string 0,
device address, endpoint number and direction of the NRDY, and DW2 zero. The record
is cleared when the ERDY is taken into the transmit path. The ERDY is sent again by
the header buffer's replay if it is lost in a stop. Records are level-sensitive: a
drain in the same cycle as an NRDY, or before it, still leads to an ERDY.

Each endpoint entry is indexed by port, endpoint number, direction and bit 0 of the
device address (256 entries). Two devices on one port whose addresses share bit 0
share entries, and the ERDY then goes to the device address last answered with NRDY.

Without contention, the ERDY appears on the upstream PIPE at most 14 core cycles
after the ``pclk_dn`` edge that frees the transmit buffer. The plan is 12:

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
bits 14:8 the device address, bits 4:0 the data sequence number of the last data
packet decoded. Every decoded data packet reads and writes its entry. The SRAM is
read on port A and written on port B, and the pipeline takes one read-modify-write
a cycle. A read of an entry with a write in flight, including a read and a write of
one address in one cycle, takes the newest value by bypass.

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
pins through a buffered tree. Every flop after the synchronizer has timed recovery
and removal.

A PCLK domain (each ``pclk_dn`` and ``pclk_us``) has two resets:

- the control reset, from ``rst_n`` alone, clears only the divided toggle that the
  monitor watches.
- the port reset clears the rest of the domain. It is asserted by ``rst_n``, and by
  the monitor's stop flag while the clock is stopped. It is released 16 PCLK cycles
  after PhyStatus reports the clock stable following the later of the two.

The stop flag also clears the PhyStatus capture and the release counter, and its
release into the PCLK domain is synchronized. So every restart waits for a new
PhyStatus and 16 cycles, even after the port has started before.

The monitor in ``clk_core`` watches the divided toggle through a synchronizer. It
declares the clock stopped after 16 ``clk_core`` cycles without a change and clears
the flag as soon as toggles return. The port is reported up in ``clk_core``
(``sts_port_up``, register ``PORT_STATUS``) only after the port reset's release has
been synchronized back. PhyStatus is a pulse of one PCLK cycle or more.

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
     - a shorter gap is not seen as a stop, and the port keeps running
   * - PhyStatus to release
     - 16 PCLK cycles
     - required by the plan for the PHY's clock to settle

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

Flow control and throughput
===========================

- A link credit is advertised only while a header entry and room for one maximum-size
  payload are both free, at a partition's receiver. A header without a payload
  returns its room at once.
- The upstream receiver ties its four credits to header entries alone, because every
  payload is forwarded as it arrives to a buffer that the scheduler has already
  granted.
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

Floorplan
=========

The outline of each level follows from its synthesized cell area times 1.12 for scan
and 1.18 for the clock tree and repair, with its SRAMs, at the target utilization:
52% for ``hub_port`` and 54% for ``hub_top``. Utilization is a level's own cell and
macro area over its own placeable core area, which at the top excludes the
partitions.

Partition ``hub_port``, about 910 x 1,650 um: the four SRAMs (703 x 137 um, signal
pins on the bottom edge in Metal2, supply pins upright on Metal4, Metal1 to Metal4
blocked) stand flush with the west edge in two facing pairs, the transmit pair low
(mirrored macro below, upright above) and the receive pair high, each pair with a
channel of about 80 um between for both ports' SRAM logic. The ``pclk_dn`` logic
fills the south band and the ``clk_core`` logic the north band. A column of about 160
um on the east side carries logic, clock buffers and north-south wiring past the
SRAMs. Signals route on Metal1 to Metal5. The grid uses Metal5 straps over the SRAMs
and TopMetal1 for the supply pins.

Top ``hub_top``, about 3,800 x 1,900 um: the partitions stand west to east along the
south edge with channels of at most 40 um and a band of 20 um under them for the
top's PIPE port buffers and antenna cells. The north strip, about 230 um high, holds
the upstream PIPE pins and ``pclk_us`` logic at the centre, the two upstream SRAMs
along the north edge on either side with their pins facing south, the scheduler and
``hub_ep_state`` with its SRAM at the centre, per-partition interface logic above each
partition and the register block at the west end. ``clk_core`` enters at the north
edge centre. The top's grid uses TopMetal1 and TopMetal2, with Metal5 straps over its
own SRAMs in the VDD! and VDDARRAY! bands of their Metal4 pins, and joins the
partitions' TopMetal1 pins from TopMetal2.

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
     - payload read, data one cycle after the enable
   * - ``rx_release``
     - in
     - one-cycle pulse: free the oldest unreleased packet's entry and buffer
   * - ``rx_rewind``
     - in
     - one-cycle pulse: offer every unreleased packet again from the oldest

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
   * - ``us_hdr_valid``, ``us_hdr_ready``, ``us_hdr``
     - in, out, in
     - header to send to the host, taken into the header FIFO in the cycle of the
       handshake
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
     - one-cycle pulse for each partition whose unreleased packets must be offered
       again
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
domain, the port reset of the PCLK domain through its repeater, and ``port_up`` in
``clk_core``. ``hub_pclk_monitor`` takes the toggle and drives the stop flag.
