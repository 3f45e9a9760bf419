=============
7 Host Link
=============

The host link is a gigabit Ethernet port that serves the register bus to one
host computer. host_port contains an RGMII MAC for 1000 Mb/s full duplex,
answers ARP and carries its own protocol in UDP over IPv4. Its MAC and IP
addresses come from the mac_address and ip_address ports, and it listens on
UDP port 20805. Each request frame carries a 16-bit sequence number and one
command. The device executes a request whose number is the expected one,
answers it, and keeps the answer so that a repeated request is answered
again without a second execution. Capture records and gate edge events leave
on two streams of their own.

The receive side runs in clk_rx, the clock of rgmii_rxc. It removes the
preamble, checks the frame check sequence (FCS) and writes the frame into a
FIFO toward clk_host. In clk_host a parser checks the headers, classifies a
request by its sequence number and, once the frame has ended and passed every
check, hands it to the executor, which is the register bus master of section
5.1. A transmitter sends responses, NAKs and ARP replies.

7.1 Ports
=========

The following table gives the ports of host_port.

=================  =====  ==========  ========================================================
Port               Dir    Clock       Use
=================  =====  ==========  ========================================================
clk_host           in                 125 MHz, parser, executor and transmitter
rst_host           in     clk_host    active high, holds the whole port including clk_rx
clk_host_tx90      in                 clk_host shifted by 90 degrees, forwarded as TXC
rgmii_rxc          in                 receive clock from the PHY (clk_rx)
rgmii_rxd[3:0]     in     clk_rx      receive data, both edges (IDDRX1F)
rgmii_rx_ctl       in     clk_rx      RX_DV on the rising edge, RX_DV xor RX_ER on the falling
rgmii_txc          out                transmit clock (ODDRX1F on clk_host_tx90)
rgmii_txd[3:0]     out    clk_host    transmit data, both edges (ODDRX1F)
rgmii_tx_ctl       out    clk_host    TX_EN on both edges, TX_ER is never asserted
phy_mdc            out                held low
phy_mdio_o         out                held low
phy_mdio_oe        out                held low, MDIO is never driven
phy_mdio_i         in                 not used
phy_rst_n          out    clk_host    PHY reset, section 7.10
hb_*               both   clk_host    register bus master, section 5.1
mac_address[47:0]  in     static      device MAC address, first byte on the wire in bits 47:40
ip_address[31:0]   in     static      device IPv4 address, first byte in bits 31:24
=================  =====  ==========  ========================================================

The transmit data and TX_EN change on the rising edge of clk_host, and TXC
rises 2 ns later, so a PHY without a transmit delay samples in the middle of
the data eye. The receive side expects the PHY to delay RXC (RGMII receive
delay enabled, an assumed PHY setting). The port runs at 1000 Mb/s only. A
frame received at 10 or 100 Mb/s shows no start delimiter, so it is dropped
and counted in no counter.

7.2 Frames on the wire
======================

Bytes are numbered from the first byte of the destination address (offset 0)
and multi-byte fields are big-endian, except the FCS. A received frame is
taken when it meets every rule of the following table. A frame that fails a
rule is dropped without an answer and counted (section 7.5).

==============================  ============================================================
Field                           Rule
==============================  ============================================================
Length                          64 to 1,518 bytes including the FCS, no RX_ER, correct FCS
Destination address             mac_address, or ff:ff:ff:ff:ff:ff for an ARP request
Ethertype                       0x0800 (IPv4) or 0x0806 (ARP), no VLAN tag
IPv4 version and header length  0x45, so no options
IPv4 total length               28 to 1,500, and the frame holds all of it
IPv4 flags and fragment offset  MF clear and offset 0, DF is ignored
IPv4 protocol                   17 (UDP)
IPv4 header checksum            correct
IPv4 destination                ip_address, any source
UDP destination port            20805, any source port
UDP length                      IPv4 total length minus 20
UDP checksum                    0 (not sent) or correct
Payload                         a request or a capture acknowledgement of section 7.3 that
                                meets its own length rules
ARP                             hardware 1, protocol 0x0800, sizes 6 and 4, operation 1,
                                target protocol address ip_address, 42 bytes present
==============================  ============================================================

Bytes after the end of the IPv4 datagram (Ethernet padding) are ignored. The
device sends frames with the fixed header values of the following table.

==========================  ================================================================
Field                       Value
==========================  ================================================================
Destination address         source address of the latest accepted request, or the sender
                            hardware address of the ARP request
Source address              mac_address
IPv4                        version 4, header length 5, TOS 0, total length 40 + D,
                            identification 0, DF set, TTL 64, protocol 17
IPv4 addresses              ip_address to the source address of the latest accepted request
UDP ports                   20805 to the source port of the latest accepted request
UDP length and checksum     20 + D, and 0 (no checksum)
ARP reply                   operation 2, sender mac_address and ip_address, target the
                            requester, padded with zero bytes to 60
==========================  ================================================================

D is the number of payload bytes after the 12-byte header: 8 for a response
or NAK, 64 per record of a capture frame and 8 per event of an event frame.
A UDP frame is therefore 58 + D bytes and an ARP reply 64 bytes, FCS
included. At least 13 clk_host cycles separate two transmitted frames. The device keeps
no ARP cache, so it answers whoever sent the latest accepted request. It
serves one host at a time.

7.3 Payloads
============

Every payload starts with the header of the following table.

======  =====  ========  =============================================================
Offset  Bytes  Field     Use
======  =====  ========  =============================================================
0       2      magic     0x5145
2       1      type      0x01 request, 0x02 capture acknowledgement, 0x81 response,
                         0x82 NAK, 0x83 capture data, 0x84 edge events
3       1      command   request command, echoed in responses and NAKs, 0 otherwise
4       2      seq       request sequence number, event frame number
6       2      count     words, records or events that the frame covers
8       4      address   word address (bits 31:24 zero), capture offset, event drop count
12             data      as the type defines
======  =====  ========  =============================================================

The following table gives the commands of a request (type 0x01). A request
carries exactly count data words for WRITE and BLOCK_WRITE and none
otherwise, so its UDP length is 20 + 4 x words. A request with another count,
another length, an unknown command or address bits 31:24 set is dropped.

=====  ===========  ======  =========================================================
Code   Command      count   Execution
=====  ===========  ======  =========================================================
0x00   SYNC         0       never executed, answered with a NAK of cause 2
0x01   READ         1       one bus read of address, the data is returned
0x02   WRITE        1       one bus write of the data word to address
0x03   BLOCK_WRITE  1-256   count bus writes of the data words to address, address + 1,
                            and so on, modulo 2^24
0x04   LINK_READ    1       reads link counter address (0 to 12, others read 0), no bus
                            access
=====  ===========  ======  =========================================================

A capture acknowledgement (type 0x02) is the header alone, so its UDP length
is 20. Its address field carries the capture offset, and its command, seq
and count fields are not checked. An acknowledgement of another length is
dropped. It does not change the destination of the frames that the device
sends, and the sequence rules of section 7.4 do not apply to it.

Responses (type 0x81) and NAKs (type 0x82) have 20 payload bytes. The
following table gives their fields after the header.

======  =====  ====================================  ======================================
Offset  Bytes  Response                              NAK
======  =====  ====================================  ======================================
3       1      command of the request                command of the request
4       2      seq of the request                    seq of the request
6       2      count of the request                  0
8       4      address of the request                0
12      4      number of accesses answered with      cause, 1 sequence or 2 SYNC
               hb_err (bits 15:0)
16      4      read data (READ, LINK_READ), else 0   expected sequence number (bits 15:0)
======  =====  ====================================  ======================================

7.4 Sequence rules
==================

The device holds the expected number E and at most one kept response. Both
are cleared by a reset, which sets E to 0 and keeps no response. A request
that passes every receive rule is treated by the first matching row of the
following table. The comparison is made when the sequence field arrives, and
nothing happens unless the whole frame passes its checks.

=====================================  ==================================================
Request                                Outcome
=====================================  ==================================================
SYNC, any seq                          NAK of cause 2 carrying E, nothing else changes
seq = E                                executed once, response sent and kept,
                                       E becomes seq + 1 modulo 2^16
seq = E - 1 (modulo 2^16), a response  the kept response is sent again unchanged, nothing
is kept                                is executed (replay)
any other seq                          NAK of cause 1 carrying seq and E, nothing executed
=====================================  ==================================================

Every accepted request, a NAKed one included, makes its source address, IP
address and port the destination of the next responses and NAKs.

The host follows four rules, which the model of section 7.11 assumes.

1. It sends SYNC until a NAK of cause 2 arrives, and takes the E in it as
   its next sequence number.
2. It sends one request at a time and takes only the response that carries
   that number. Every other response and NAK is discarded.
3. On a timeout it sends the same request with the same number again. The
   timeout must cover a block write of 256 words, each taking 3 clk_host
   cycles plus the bus time.
4. A NAK of cause 1 that echoes the outstanding number calls for a
   retransmission, never for another number. When its E is neither the
   outstanding number nor the next one, the device was reset, so the host
   synchronizes again and treats the outstanding request as possibly
   executed in part.

A request is executed only after its last byte has passed the FCS and every
length check, so a damaged block write executes none of its words. The
executor issues the accesses in address order, one at a time, and issues all
of them even when some are answered with hb_err. The response then counts
those accesses. A WRITE or BLOCK_WRITE word takes 3 clk_host cycles plus the
cycles that hb_req stays high, and the commit one cycle more.

7.5 Link counters
=================

LINK_READ returns one of the counters of the following table. The counters
are 32 bits wide, wrap, and are cleared by a reset of clk_host. Received
frames are counted when their end has been checked, so a LINK_READ sees
itself in RX_GOOD. Stream frames are counted when they start.

=======  ==============  ===================================================================
Address  Name            Counted
=======  ==============  ===================================================================
0        RX_GOOD         frames with correct FCS and length
1        RX_ERROR        frames with FCS error, RX_ER, shorter than 64 or longer than 1,518
                         bytes
2        RX_OVERFLOW     frames cut or lost because the receive FIFO was full
3        RX_IGNORED      frames with correct FCS but failing another rule of section 7.2
4        REPLAYS         replay requests, each one also when several share one frame
5        NAKS            requests answered with a NAK, SYNC included, also when the NAK is
                         dropped for a full slot (TX_DROPPED)
6        TX_DROPPED      ARP or NAK answers lost because their slot was full
7        CAP_FRAMES      capture frames sent
8        CAP_RECORDS     records sent in capture frames, repeated ones included
9        CAP_ACKS        capture acknowledgements passed to the capture unit
10       EVENT_FRAMES    event frames sent
11       EVENTS_SENT     events sent in event frames
12       EVENTS_DROPPED  events dropped since the clk_gate reset (event_dropped), which a
                         reset of clk_host does not clear
=======  ==============  ===================================================================

RX_OVERFLOW is exact up to 31 frames lost in a row. Beyond that, it saturates
for that episode.

7.6 Transmit order
==================

The transmitter finishes the frame it is sending and then picks, in this
order, a pending ARP reply, the pending response, a pending NAK, an event
frame and a capture frame. The first three have one slot each. An ARP
request or a NAK-class request that finds its slot full is dropped and
counted in TX_DROPPED. The response slot is a flag on the kept response, so
several requests for it give one frame. A frame is built from copies taken
when it starts, so a response that is replaced while being sent goes out
whole.

Events go ahead of capture records because their credit (section 7.9)
already holds them to 16 MB/s, so they cannot starve the capture stream,
while a capture drain that catches up after a rewind has records ready for
long stretches and would hold events back until the event FIFO overflows.
An answer waits for at most one stream frame, 1,103 clk_host cycles for the
largest with its preamble and gap, which the host timeout of rule 3 of
section 7.4 must include. Neither stream sends anything before the first
accepted request after a reset, because its destination is not known until
then.

7.7 Requests that meet
======================

The host sends one request at a time, but copies, late frames and ARP can
arrive at any point. The parser starts no frame while a request executes.
The following table gives the outcome wherever two requests meet.

======================================================  =============================================
Situation                                               Outcome
======================================================  =============================================
Copy of request s arrives while s executes              waits in the receive FIFO, then replayed.
                                                        s executes once.
Request s + 1 or SYNC arrives while s executes          waits, then handled with E = s + 1
Replay of s waits for the transmitter when s + 1 is     only the response of s + 1 is sent. The host
committed                                               sent s + 1, so it already had that of s.
Replay requested while the same response waits          one frame
Copy of s with a bad FCS, then a good copy              the first is dropped, the second executes
Request whose count or lengths disagree, good FCS       dropped as RX_IGNORED, nothing executed
Copy of s arrives after s + 1 was executed              NAK carrying s and E = s + 2, not executed
First request after reset carries 0xFFFF                NAK carrying E = 0, because no response is kept
ARP request while another ARP reply waits               the second is dropped (TX_DROPPED)
NAK-class request while a NAK waits                     the second NAK is dropped (TX_DROPPED)
Block write where some words get hb_err                 every word issued, the error count returned
======================================================  =============================================

7.8 Capture stream
==================

The drain of section 12.4 hands window records to the host port in order,
and the port packs them into capture frames (type 0x83). A frame carries the
records available when it starts, 1 to 16 of 64 bytes, in count. Its address
field is the byte offset of its first record from the start of the window,
64 x j modulo 2^32. Frames leave in increasing offset, except that the drain
returns to the oldest unacknowledged record when the retransmit timer
expires.

The host acknowledges with type 0x02, whose address field is the offset of
the first record it has not received. The acknowledgement is cumulative, so
a lost or late one does no harm. The host takes a frame only when its offset
equals the next offset it expects, discards any other, and acknowledges at
least once for every 64 KiB taken. The device applies an acknowledgement as
section 12.4 states, so one that is older than the acknowledged point or
beyond the highest record sent changes nothing. The retransmit timer runs
while records are unacknowledged and restarts whenever the acknowledged
point advances. It expires after 2^17 clk_host cycles (1.05 ms).

The offset must tell every record in flight from every record that a late
acknowledgement can name, which the model of section 7.11 shows to need
more than twice the window. DRAIN_WINDOW is at most 4,096 records (256 KiB),
far below the 2^26 records of the offset space.

A capture frame carries command 0, seq 0, the record count k in count and the
offset in the address field, followed by the k records, each in the byte
order of section 12.1. It is 58 + 64 k bytes long, 1,082 bytes for 16
records. The capture unit shows the records ready at its head on cap_count
and the offset of the first one on cap_offset (section 7.13). The port
starts a frame whenever cap_count is not 0 and no other frame waits, and the
frame takes every record ready at that point, up to 16. Records that become
ready during the frame wait for the next one. With the link otherwise idle a
steady 64 MB/s therefore leaves in frames of one or two records. When other
frames hold the link, records gather and the frames grow, which keeps the
rate (section 11.4).

An acknowledgement that passes the rules of sections 7.2 and 7.3 is handed
to the capture unit as a one-cycle pulse on cap_ack with its address field
on cap_ack_offset, in the third cycle after its end leaves the receive
FIFO, and is counted in CAP_ACKS. The port applies no rule of its own to
it. Acknowledgements are handed over before the first request too.

7.9 Event stream
================

Edge events of the gate unit (section 3.2) leave in event frames (type
0x84). The seq field numbers the frames, starting at 0 after a reset and
wrapping at 2^16, so the host sees a lost frame as a gap. count holds 1 to
128 events, and the address field holds the number of events dropped since
the clk_gate reset, modulo 2^32, as it stood when the frame started. command
is 0. A frame of n events is 58 + 8 n bytes long. The following table gives
an event record.

======  =====  ==================================================
Offset  Bytes  Field
======  =====  ==================================================
0       4      step number of the edge
4       1      tick in the step, 0 to 149
5       1      bit 7 new level, bits 4:0 input
6       2      0
======  =====  ==================================================

Events are sent in the order the gate unit recorded them and are never
repeated. A frame may start only while the sender holds a credit of at least
its length (destination address to FCS). The credit grows by 16 bytes every
125 clk_host cycles up to 2,048 bytes, and every frame sent takes its length
from it, which holds the stream to 16 MB/s. Events that find the event FIFO
full are dropped and counted. Nothing is sent before the first accepted
request after a reset.

The port moves events from the gate unit's FIFO of 512 entries into a
buffer of its own of 128 entries whenever there is room. An event frame
carries every event in that buffer when it starts, and starts as soon as
the credit covers it and no answer waits. The credit is 0 after a reset of
clk_host and grows at the end of every 125th cycle. Over any T consecutive
clk_host cycles the event frames that start therefore hold at most 2,048 +
16 x (floor(T / 125) + 1) bytes. Events that arrive faster than the credit
fill the buffer, so the frames carry 128 events and the event payload is at
most 16 x 1,024 / 1,082 = 15.1 MB/s. Below that rate the buffer holds few
events, so the frames are short and leave with little delay.

The host takes an event frame only when its seq lies less than 2^15 ahead
of the next number it expects (modulo 2^16), counts the numbers in between
as lost frames, and discards any other frame as a late copy. The model of
section 7.11 shows that this holds while fewer than 32,766 event frames in
a row are lost or overtaken, which at 14,800 frames/s is about 2 s of link
failure. After such a failure, and after it has found a device reset by
rule 4 of section 7.4, the host takes the next event frame whatever its
seq.

event_dropped reaches clk_host through a two-slot crossing (section 6.5),
which the clk_gate side refills whenever a slot is free, so it trails the
count by a few cycles of each clock. A frame can thus lack the latest drops,
and the next frame carries them.

7.10 Resets
===========

rst_host holds the whole port. clk_rx has no reset of its own. It is held
through a reset synchronizer on rgmii_rxc, and the receive FIFO leaves reset
as a pair (section 6.3), so no byte received before a reset is read after
it. While rst_host is high the port accepts nothing: hb_req is low, TX_CTL
is low and phy_rst_n is low. A reset clears E, the kept response, the
counters, the slots and the host address, and with them the event sequence
number, the credit and the port's event buffer. The gate unit's event FIFO
is held with the clk_host reset (section 6.4), so the events in both are
discarded without being counted as dropped. The host sees such a loss as
seq starting again at 0. cap_frame, cap_read and cap_ack are low while
rst_host is high, and event_read is low because the held FIFO shows
empty.

After the release, the receive side leaves reset on the third rising edge of
rgmii_rxc, which therefore must run. The input cells and the input register
delay the line by two edges, so a frame whose preamble started before the
second rising edge is dropped whole and counted in no counter, and every
later frame is received. A request
that was executing when the reset came is abandoned. The words it wrote
stay written, and the host finds out through the NAK that its next request
gets (rule 4 of section 7.4). A frame that was being sent is cut, and the host sees a
bad FCS. The records of a cut capture frame stay unacknowledged, so the
capture unit sends them again (section 12.4).

phy_rst_n stays low for PHY_RESET_CYCLES clk_host cycles after the release,
2^21 (16.8 ms) by default, to give the PHY a reset pulse of at least 10 ms
(assumed PHY figure). MDC and MDIO are never driven, so the PHY runs from
its strap settings.

7.11 Model check
================

The rules of sections 7.4 to 7.8 were checked in two Murphi models before
any RTL was written, and the stream rules of sections 7.8 and 7.9 in two
more. ``make model`` runs the four with rumur on three threads (outside CI)
and fails if rumur is missing, a property fails or a model explores no
state. It also runs fourteen planted faults and fails unless each is caught
with its own message.

formal/murphi/host_link_messages.m holds the host, the device and the
capture drain, joined by two links of depth 2 that lose, duplicate and
reorder frames. A frame may overtake the one ahead of it once, and a copy
keeps that mark. Four requests (alternating write and read) use sequence
numbers modulo 3, and six capture frames with a window of 2 use offsets
modulo 5, so both wrap. The device starts with any expected number, so the
host must SYNC. A message that its receiver does not expect in its state is
an error. The model checks that every request executes exactly once and in
order, that each response carries the data of its own request, that no NAK
answers the outstanding request, that every capture frame is taken once and
in order, and that the run can always complete.

formal/murphi/host_link_pipeline.m holds the clk_host pipeline cycle by
cycle: the FIFO output, the parser, the request buffer, the executor with a
bus target that answers after any delay, the response, NAK and ARP slots and
the transmitter. Three frames with any sequence number modulo 4, any command
(READ, WRITE, BLOCK_WRITE of 2 words, SYNC, ARP), a good or bad FCS and an
early end meet a reference that applies section 7.4 at each frame end. It
checks that the class read at the header equals the reference at the end,
that the request buffer is not written during execution and each word read
is the one written, that the bus request holds still until its acknowledge,
that the bus target equals the reference after every execution, that every
response and NAK sent equals the reference, and that every response owed is
sent and the pipeline drains.

The streams add three things that these two models do not hold: capture
frames of more than one record, event frames that are numbered but never
repeated, and the start of a capture frame, where the port reads the
capture unit's head and pops it later while acknowledgements and the
retransmit timer move it.

formal/murphi/host_link_streams.m holds the capture drain and the event
sender of the device and the host's rules for both streams, joined by the
links of the message model. A capture frame carries one or two records,
any number that the window allows, because the records ready depend on
timing. The window is 2 records and offsets run modulo 5. The host takes a
capture frame only at the offset it expects and moves on by its count.
Eight event frames are numbered modulo 6, and the host applies the rule of
section 7.9. The link loses at most one event frame in a run, which stands
for the real link losing fewer than half the number space in a row. The
model checks that every record is taken once and in order, that
acknowledgements are applied only within the records sent, that no event
frame is taken twice or out of order, that the host's count of lost event
frames is exact, and that the capture completes.

formal/murphi/host_link_capture_port.m holds the capture frame start cycle
by cycle: the capture unit's clk_host part with A, N and H, outputs one
cycle behind its state, records that complete, a retransmit timer that can
expire and acknowledgements at any edge, and the port's IDLE, ARM, SEND and
closing steps, with a word taken every fourth cycle and popped in the next.
Six records and up to three per frame are used, with two words per record.
It checks that every word taken is the one that the frame's offset and
count place there, that a frame counts only records that are ready, and
that A stays within H and H within the records written.

The following table gives the runs, with 3 threads.

========================  ==========  ==============  =======
Model                     States      Rules fired     Time
========================  ==========  ==============  =======
host_link_messages        4,292,733   32,573,382      43 s
host_link_pipeline        957,568     1,874,440       6 s
host_link_streams         1,226,362   8,697,086       11 s
host_link_capture_port    8,492       212,128         0 s
========================  ==========  ==============  =======

Writing the models decided the following.

* A request with another number gets a NAK instead of being dropped, so a
  host learns E in one exchange and tells a reset device from a lost frame.
  SYNC is never executed, because a host that guessed its first number could
  otherwise have that request executed by a late copy. This point was
  argued, not run as a model variant.
* The sequence space must exceed the lateness of the link. With one
  overtaking per frame a modulus of 2 executes a late copy twice and 3 is
  enough. A copy that loses its overtaking mark makes any modulus too small,
  so the 16-bit space assumes that no frame arrives more than 32,768 requests
  late, which a direct or switched Ethernet link meets.
* A NAK is advisory. After a wrap a late NAK can echo the outstanding
  number, so the host retransmits instead of acting on it.
* Capture acknowledgements are applied only within the records sent. With
  offsets modulo 4 and a window of 2, a late acknowledgement passes for a new
  one and releases records the host never took.
* The parser starts no frame while a request executes. Without that stall a
  copy of the executing request is classified as new and runs twice.
* A new response sets its flag over the transmitter clearing it. With the
  opposite priority a response is lost.
* Capture frames of several records need no larger offset space. With a
  window of 3 and up to 3 records per frame, offsets modulo 6 let a late
  acknowledgement pass for a new one and modulo 7 pass, the bound of more
  than twice the window found for single records.
* Event frames need the host rule of section 7.9. A host that takes every
  number takes a late copy again. With one event frame lost, numbers modulo
  5 let a copy that was overtaken arrive three numbers late and be taken,
  and 6 pass. With two lost, 7 fail and 8 pass, so the space must exceed
  twice the lost frames plus two.
* The port takes cap_count and cap_offset two edges after cap_frame rises.
  Taken one edge after, a unit whose outputs trail its state by a cycle
  shows the head from before a rewind made at the edge where cap_frame
  rose, and the frame sends records under another offset. A unit that
  rewinds while cap_frame is high makes the frame count records that are
  not ready.
* A unit whose outputs trail its state by a cycle needs two edges after a
  pop to show the next word, so the port takes a word every fourth cycle
  and the unit may take up to three.

The models leave out the clk_rx domain, the FIFO and its overflow markers,
the header, checksum and address checks (folded into the good flag and the
early end of a frame), LINK_READ, resets, the event credit and byte timing.
The stream models have no device reset, the capture port model has no
event frames or answers between capture frames (they only delay the arm),
and the event frames of the stream model carry no events, because the
port reads its buffer only inside a frame.
The message model has no device reset and no ARP. The pipeline model decides
a frame in the cycle of its end, where the RTL takes three, and writes a data
word in the cycle it arrives, where the RTL writes it one cycle later.
Neither moves the ownership of any state, because the parser stalls until
the executor is idle. Section 7.12 lists the cases that cover these parts on
the RTL.

7.12 Test cases
===============

Each counterexample that a model produced, planted faults included, became
a frame sequence in tests/cases/host_link, generated by
``python3 -m qemt_link.cases`` from host/qemt_link/cases.py. A case file
lists the frames to send (``send``, FCS included, with an optional RX_ER
byte), idle gaps, the frames expected back in order (``expect``, or ``may``
where the transmitter timing decides), the register bus accesses in order
(``write`` and ``read``), and the bus contents and faults. The expected
values come from the reference device of host/qemt_link/device.py, which
does not model FIFO overflow, so a case keeps the traffic that waits behind
an execution within 2,048 FIFO entries. The following table gives the
cases.

===========================  ================================  ===================================
Case                         Origin                            Passes when
===========================  ================================  ===================================
stale_duplicate              sequence modulus 2                the late copy gets a NAK with
                                                               E = 2 and writes nothing
lost_response_replay         planted fault, no replay          the repeated request is replayed
                                                               and written once
duplicate_during_execution   planted fault, no parser stall    a copy that waits behind a block
                                                               write, alone or with its request,
                                                               is replayed
bad_fcs_block_write          planted fault, FCS ignored        no word of the damaged copy is
                                                               written
truncated_request            planted fault, length ignored     both short requests are ignored
replay_racing_new            planted fault, clear wins         the response of the new request is
                                                               always sent
replay_after_reset           planted fault, replay with no     seq 0xFFFF after reset gets a NAK
                             kept response
wrong_sequence               host SYNC rule                    NAK with E, then SYNC, then
                                                               execution
arp_reply                    receive rules                     the device address is answered,
                                                               another address is ignored
sync_read_write              normal operation                  SYNC, WRITE, READ and LINK_READ
                                                               answers equal the reference
block_write                  normal operation                  blocks of 1, 17 and 256 words
dropped_frames               receive rules                     every broken frame is dropped and
                                                               counted, no checksum is accepted
bus_error                    execution                         errors are counted, every word is
                                                               issued
streams_full_rate            bandwidth budget (section 11.4)   capture keeps 64 MB/s and events
                                                               16 MB/s while block writes, reads
                                                               and writes are answered
capture_lost_frames          drain rule, lost frames           every seventh frame lost, every
                                                               record taken once and in order
capture_retransmit_timer     retransmit timer                  a lost frame is sent again after
                                                               2^17 cycles
capture_ack_rules            acknowledgement rule              duplicated, reordered, withheld
                                                               and out-of-range acknowledgements
                                                               release nothing the host lacks,
                                                               broken acknowledgement frames are
                                                               not passed on
capture_late_ack_wrap        capture offsets modulo 3 and 4    acknowledgements 48 records late
                                                               with a window of 16, offsets
                                                               wrapping through 2^32, change
                                                               nothing
events_credit                event credit                      16 MB/s measured, the rest dropped
                                                               and counted, seq without a gap
events_during_catch_up       transmit order (section 7.6)      events keep 16 MB/s while the
                                                               drain sends its window back to back
streams_reset                clk_host reset                    nothing sent before the next
                                                               accepted request, seq from 0, the
                                                               cut records sent again
events_seq_wrap              event frame numbers               65,600 frames, seq wraps (long run)
===========================  ================================  ===================================

The capture counterexamples (offsets modulo 3 and 4, and modulo 6 with
frames of three records) have no frame sequence of their own. Their test is
the drain row of section 12.6 with a window of
DRAIN_WINDOW and acknowledgements that arrive after the offset has moved on
by more than the window. The two capture unit faults of the port model
(rewind while cap_frame is high, next word two cycles after a pop) are rules
of that unit and belong to its testbench.

The frame start counterexample is the rewind case of tests/host_stream_smoke,
a bring-up test of host_port with a capture unit whose outputs trail its
state by one cycle. It makes a rewind at the edge where cap_frame rises,
every 2,000 cycles, and passes when every record sent equals the record
that its frame's offset names. With the count taken one edge after
cap_frame rises, the case fails. The same test runs capture at 64 MB/s with
events beyond the credit and checks the event order, seq, drop count and
credit, the stream counters and the acknowledgement hand-over. A third
case resets clk_host in the middle of an event frame and passes when that
frame has a bad FCS, nothing leaves before the next request, seq starts
again at 0 and the credit again from 0. Three more run events a little
slower than the credit, so that frames start as the credit catches up while
the buffer still grows, and the bench stops if the credit ever passes 2,048.

The event counterexamples concern host software only. Their test is a host
that receives a copy of an event frame after a newer one and must discard
it, and one that loses fewer than half the number space and must count the
gap exactly.

The stream cases stand in tests/cases/host_link/streams, and those that run
for minutes in tests/cases/host_link/long. A stream case adds the record and
event sources of the testbench (``records``,
``events``), the host that takes capture frames in offset order and
acknowledges them (``host``, ``ackframe``), the acknowledgements the port must
pass on (``ack``), the rates to measure (``measure``), a reset cycle
(``reset``) and LINK_READs whose value the stream timing decides
(``counter``). Stream frames depend on the transmitter timing, so they are
not listed. The testbench logs the transmitted frames with their start
cycles and the cap_*, event_* and acknowledgement signals, and
host/qemt_link/stream_check.py applies the rules of the following table to
the log. The reference device run with the same sources in
host/qemt_link/link_sim.py meets every rule, and each rule fails on a
planted fault of that run.

==================  ====================================================================
Rule                Holds when
==================  ====================================================================
capture_data        every record equals record j of its offset, byte 4w in bits 7:0 of
                    word w
capture_handshake   each capture frame has one cap_frame period that read 16 words per
                    record, and no period reads words without a frame
capture_offset      the address field equals cap_offset while cap_frame was high
capture_available   count is 1 to 16 and the records ready when the frame started
capture_order       offsets rise, except after a rewind, an acknowledgement or a reset
capture_delivery    a host that takes frames in offset order gets the whole window
capture_release     the acknowledged point never passes what the host took
ack_handoff         one cap_ack pulse per acknowledgement that passed the receive rules,
                    with its address field, in arrival order
event_seq           seq counts from 0 after each reset without a gap
event_order         the events sent are those read, in order, none twice
event_dropped       the address field is a value of event_dropped near the frame start
event_credit        no run of event frames exceeds 2,048 bytes plus 16 bytes per 125
                    cycles
event_rate          the measured event rate lies within the case's limits
answer_priority     an answer waits for at most the stream frame already started
quiet_start         no stream frame before the first accepted request after a reset
link_counter        a stream counter lies between its values at the request end and the
                    response start
==================  ====================================================================

The capture counterexamples of section 7.11 cannot occur with offsets of 32
bits, so capture_late_ack_wrap holds acknowledgements back until the offset
has moved on by three times the window and lets the offsets wrap through
2^32. capture_retransmit_timer uses the retransmit timer of 2^17 cycles,
and the other capture cases shorten it to 4,096 cycles, because it belongs
to the capture unit, which the testbench models.

The late-NAK counterexample concerns host software only. Its test is a host
that receives a NAK echoing its outstanding number with E differing from
that number and the next, and must retransmit.

tests/host_link plays every case through host_port in Icarus with RXC 125 ppm
slow against clk_host and a bus target that answers after 1 to 7 cycles. It
also resets the port during a block write and at seven points around the
start of a frame, and checks that the port is idle in reset, that the frame
at the release is taken or dropped whole and that the next one is answered
by a fresh device. An acknowledgement at the same seven points is passed on
whole or not at all, with both streams running. Three runs plant a fault in
a testbench source (the offset of the next record, the event after the one
read, a lost acknowledgement) and must fail their rule. ``make
full-host-link`` plays the long cases of tests/cases/host_link/long with
the same testbench built by Verilator, outside CI.

7.13 Implementation
===================

The receive MAC registers the IDDRX1F outputs, finds the start delimiter,
runs the CRC over the frame and holds the last four bytes back, so the FCS
never enters the FIFO. Each frame ends with a marker entry that carries good,
error and overflow bits and the number of frames lost while the marker waited
for space. The FIFO holds 2,048 entries of 9 bits, which is one frame of
1,514 bytes with room to spare. The parser takes one byte per cycle, collects
the header fields, forms the checksums in wide sums, writes the data words
into a 256-word request buffer and registers every check in the two cycles
after the marker. The executor reads the buffer, drives the bus and commits E
and the kept response in one cycle.

The streams add the clk_host ports of the following table to those of
section 7.1.

====================  =====  ===============================================================
Port                  Dir    Use
====================  =====  ===============================================================
cap_count[4:0]        in     whole records ready at the capture unit's head, 0 to 16
cap_offset[31:0]      in     byte offset of the head record, 64 x j modulo 2^32
cap_data[31:0]        in     head word of the head record, record byte 4w in bits 7:0
cap_read              out    pops one word, 16 per record
cap_frame             out    high while a capture frame takes words from the unit
cap_ack               out    one-cycle pulse per acknowledgement passed on
cap_ack_offset        out    address field of that acknowledgement
event_read            out    reads one event from the gate unit's FIFO
event_data[45:0]      in     event, valid the cycle after event_read: input in bits 45:41,
                             new level in bit 40, step in bits 39:8, tick in bits 7:0
event_empty           in     the gate unit's FIFO is empty or held
event_dropped[31:0]   in     events dropped since the clk_gate reset, synchronized
====================  =====  ===============================================================

The transmitter chooses the next frame in one cycle and takes its copies in
the next, so the copy enables come from flops, and the gap keeps its 13
cycles. It forms every frame from a header lookup of 54 bytes and, for
stream frames, a byte shift register that keeps step with the first lookup
stage. The IPv4 length, the UDP length and the header checksum follow from
the payload length D taken with the other copies, and the checksum is
complete before its byte is looked up. For a capture frame the transmitter
raises cap_frame and takes cap_count and cap_offset at the second clk_host
edge after that, so that a rewind made at the edge where cap_frame rose is
seen even through an output register of the unit. If cap_count is 0 at that
point, cap_frame falls and nothing is sent. While the records are sent the
port takes cap_data at every fourth payload byte and holds cap_read high in
the next cycle, so the unit pops at the following edge and must show the
next word by the third edge after the pop. cap_frame falls two cycles after
the last pop. The unit must change its head only by pops while cap_frame is
high.

host_events holds the event buffer of 128 entries of 46 bits, the credit
and the event sequence number. It reads the gate unit's FIFO whenever that
FIFO is not empty and the buffer has room, and counts an event as held from
that read, one cycle before it is written. It offers a frame of every held
event when the credit covers it. The offer is registered and holds from the
cycle in which the transmitter chooses it to the one in which it takes it,
so the frame carries exactly the events that the credit was checked for.
It is stale by two cycles when chosen, which is safe because events leave
the buffer only while an event frame is sent and the credit falls only when
a frame starts. The transmitter takes each event at every eighth payload
byte, more than 50 cycles after the frame started.

host_port was placed and routed out of context with nextpnr-ecp5 for the
LFE5U-85F-8 in CABGA554 at a 166 MHz target for both clocks, with the
IOLOGIC cells cut out. The following table gives the result with the
streams on two seeds. The record of the run, with the four seeds before
the streams, is runs/ooc/host_port.md.

=========  ==============  ==============  ============  ==========  ======
Seed       clk_host        clk_rx          LUT4          Flip-flops  EBR
=========  ==============  ==============  ============  ==========  ======
1          166.5 MHz       200.0 MHz       3,030         2,844       4
2          172.6 MHz       194.9 MHz       3,030         2,844       4
=========  ==============  ==============  ============  ==========  ======

In the image qemt_top joins these ports to the drain of the capture unit
(section 12.7).
