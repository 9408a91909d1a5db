erhu-synproxy specification
===========================

The proxy sits in the wire of four links. Link L has client port L on the left edge and server
port L + 4 on the right edge, so the twin of port P is P XOR 4. Every frame that the proxy does
not own is bridged unchanged to the twin port. A client SYN is never forwarded. It is answered
with a SYN-ACK whose ISN is a keyed cookie, and only a returning ACK with a valid cookie opens a
connection to the server, with the client's own ISN. Once the server answers, the flow is entered
in the splice table with the offset Δ = server ISN − cookie ISN (modulo 2^32), and from then on
every server-to-client sequence number is reduced by Δ and every client-to-server acknowledgment
number is increased by Δ, with the TCP checksum patched incrementally.

The shared types and the register map are defined once in ``rtl/common/synproxy_pkg.sv``. The C++
flow model in ``model/`` follows this document bit for bit, and the testbench judges the RTL
against it.

Lane words
----------

Inside the ``core`` domain every port carries one 16-bit lane word a cycle (``lane_t``). The
earlier byte on the wire is ``data[15:8]``. A frame runs from the destination MAC address to the
last byte before the FCS; the preamble, SFD and FCS are not carried. The first word has ``sof``
set and the last has ``eof`` set. On the last word ``odd`` means that only ``data[15:8]`` is
valid, and ``good`` means that the FCS matched and RX_ER was never asserted. ``good`` is ignored
on other words. Lanes use a valid/ready handshake.

The TX MAC appends the FCS. A frame whose last word has ``good`` clear is sent with the bitwise
complement of its correct FCS, so the far end discards it.

Frames shorter than 60 bytes are padded with zero bytes to 60 bytes by the TX MAC.

Parsing
-------

The parser accepts an Ethernet II frame with at most one 802.1Q tag (TPID 0x8100). The frame is
IPv4 when its EtherType is 0x0800, the version is 4 and the IHL is at least 5. IPv4 options are
skipped. A segment is TCP when the protocol is 6, the fragment offset is zero and MF is clear.
The TCP header length comes from the data offset, and TCP options are scanned for the MSS option
(kind 2, length 4) only in SYN segments. The payload length is the IPv4 total length minus both
header lengths. Bytes after the IPv4 total length (Ethernet padding) are forwarded unchanged and
are not part of the segment.

In the IPv4 variant an IPv6 frame is bridged unchanged. A frame with a second VLAN tag, an
IPv4 fragment, a non-TCP protocol or a header that ends beyond the frame is bridged unchanged.

Canonical tuple and hashes
--------------------------

Every TCP segment is keyed by its canonical tuple (``tuple_t``): client address, server address,
client port, server port. For a segment from a client port the client is the IP source; for a
segment from a server port the client is the IP destination.

The tuple hash *H* is CRC-32C (Castagnoli, reflected, initial value 0xFFFFFFFF, final XOR
0xFFFFFFFF) over the tuple bytes in network order: client address, server address, client port,
server port. For IPv4 that is 12 bytes and for IPv6 36 bytes. The CRC-32C of the nine ASCII bytes
"123456789" is 0xE3069283.

======================  ===========================  =========================
Use                     IPv4                         Dual-stack
======================  ===========================  =========================
First bucket            H[16:0]                      H[15:0]
Tag                     H[23:17]                     H[22:16]
Pending context index   H[31:21]                     H[31:23]
======================  ===========================  =========================

The second bucket is the first bucket XOR {tag, ~tag, tag[6:4]}, truncated to the bucket width
(``alternate_bucket`` in the package). The mix is never zero and is its own inverse.

The neighbour index of a client frame is bits [8:0] of the CRC-32C over 14 bytes: destination
MAC, source MAC, and the VLAN TCI (zero without a tag), each in network order.

Splice table
------------

The splice table lives in the 72-bit SRAM pair. Every word carries 64 data bits under SECDED.

IPv4 bucket *b* occupies words 16b to 16b + 15. Word 0 is the header, and way *w* (0 to 4) is
held in words 1 + 2w and 2 + 2w. Words 11 to 15 are unused. Dual-stack bucket *b* occupies
words 32b to 32b + 31, with way *w* in words 1 + 5w to 5 + 5w.

Header word, way *w* at bits [12w + 11 : 12w]:

=========  ======  ===================================================
Bits       Field   Meaning
=========  ======  ===================================================
11         valid   way holds a flow
10:4       tag     tag of the flow
3:2        age     cleared on every hit (aging is not built yet)
1          server  the server has sent FIN or RST
0          client  the client has sent FIN or RST
=========  ======  ===================================================

Bits [63:60] are zero. IPv4 entry words are {client address, server address} and
{client port, server port, Δ}, most significant field first. Dual-stack entry words are client
address bits [127:64], [63:0], server address bits [127:64], [63:0], and {client port,
server port, Δ}.

Lookup
~~~~~~

The 16-entry stash is searched on chip at the same time. The first bucket's header is read, and
every valid way whose tag matches is read in ascending way order until one holds the tuple.
Only when no way of the first bucket matched by tag is the second bucket's header read and
searched the same way. A lookup that finds the tuple in a bucket or in the stash is a hit.

OP_LOOKUP_FIN sets the close bit of the sending side, OP_LOOKUP_RST sets both, and both write
the header back only when it changes. Every response carries the close state after the
operation.

Insert
~~~~~~

An insert of a tuple that is present overwrites its Δ and clears its close bits. Otherwise the
first rule that applies places it:

1. the lowest free way of the first bucket;
2. the lowest free way of the second bucket;
3. for the ways of the first bucket, then of the second, in ascending order, the first resident
   whose own alternate bucket has a free way is moved to the lowest free way there, and the new
   flow takes the way it left;
4. the lowest free stash entry;
5. otherwise the insert is refused (``STATUS_REFUSED``) and counted.

A lookup that has read a header of bucket *b* and not yet answered holds *b*. A relocation,
insert or delete that would write a bucket held by a lookup waits until that lookup answers, and
a new lookup of a bucket with a write outstanding waits until the write is done. So a lookup
never misses a flow that moves while it is between its two buckets.

Cookies
-------

The ISN of the proxy's SYN-ACK is ``cookie_t``: {slot[1:0], key id, MSS index[1:0], hash[26:0]}.
The hash is bits [26:0] of SipHash-2-4 under the 128-bit key K over a 24-byte message (IPv4) or
48-byte message (IPv6):

==========  ========================  ==================================
Bytes       IPv4                      IPv6
==========  ========================  ==================================
address     client, server (4 + 4)    client, server (16 + 16)
ports       client, server (2 + 2)    client, server (2 + 2)
ISN         client ISN (4)            client ISN (4)
slot        slot counter (4)          slot counter (4)
fields      {00000, key id, MSS index}, then three zero bytes
==========  ========================  ==================================

All fields are in network byte order. The key K is {KEY_3, KEY_2, KEY_1, KEY_0} as written to
the key registers, and SipHash key byte *i* is K[8i + 7 : 8i]. So k0 is K[63:0] and k1 is
K[127:64] read as little-endian words, as the SipHash paper defines them.

The slot counter counts up by one every 64,000 ticks from zero at core reset, so a slot is 64 s
at the default tick. The full 32-bit counter is hashed, so a cookie never becomes valid again
when the two slot bits wrap.

A cookie is valid when its slot bits equal the low two bits of the current counter *S* or of
S − 1 (for S ≥ 1), and its hash matches the one recomputed with that counter value, the key that
its key id names, and client ISN = sequence number − 1. Wherever the cookie is recomputed later,
the counter value is the most recent one not above *S* whose low two bits are the slot bits.

The MSS index is the largest *i* for which MSS table entry *i* is not above the client's MSS
option. A SYN without the option, or with an MSS below entry 0, gets index 0. The table is
ascending, and its default is 536, 1,220, 1,440 and 1,460.

Keys and rotation
~~~~~~~~~~~~~~~~~

Two keys are kept, current and previous, each with its id bit. New cookies use the current key.
A write to KEY_COMMIT moves the current key to previous, loads the staged KEY_0 to KEY_3 as the
new current key and flips the current key id. A commit within 150,000 ticks of the previous one
is refused, which the key status register shows. Both keys are zero after reset.

Classification
--------------

When a link's proxy enable bit is clear, both its ports bridge everything. Otherwise each TCP
segment is handled by its port and flags as below. A frame whose end is bad, or whose TCP
checksum fails, never changes state or reaches a link controller. It is dropped where the table
says "consumed", and otherwise forwarded as the table says.

Client port:

=========================================  ==================================================
Segment                                    Action
=========================================  ==================================================
SYN without ACK                            consumed, answered with a cookie SYN-ACK
other, splice hit, entry open              spliced (ack + Δ when ACK is set), forwarded
pure ACK without payload, hit, both        handed to the link controller, which checks the
close bits set                             cookie: valid reopens (below), invalid is spliced
other, splice hit, entry closed            spliced and forwarded
other, splice miss                         consumed by the link controller (below)
=========================================  ==================================================

Server port:

=========================================  ==================================================
Segment                                    Action
=========================================  ==================================================
SYN without ACK                            zero-offset insert, forwarded unchanged
any, splice hit                            spliced (seq − Δ), forwarded
SYN-ACK, splice miss                       consumed by the link controller
RST, splice miss                           consumed by the link controller
other, splice miss                         forwarded unchanged
=========================================  ==================================================

FIN from either side uses OP_LOOKUP_FIN, RST uses OP_LOOKUP_RST, and every other segment
OP_LOOKUP. A server SYN uses OP_INSERT with Δ = 0, so server-initiated connections pass.

Link controller
---------------

A client segment that missed the splice table is matched against the pending context at its
index.

==============================================  ============================================
Case                                            Action
==============================================  ============================================
context holds the tuple, RST                    RST to the server, context freed
context holds the tuple, payload or FIN         data refused and counted (hold not built)
context holds the tuple, other                  dropped silently
no match, ACK set, no SYN or RST, valid cookie  context opened, SYN to the server, neighbour
                                                learnt; payload refused and counted
no match, valid cookie, index taken             dropped, counted as context busy
no match, otherwise                             dropped, counted as invalid ACK
==============================================  ============================================

A server SYN-ACK that matches a context in SYN-SENT with ack = client ISN + 1 gives
Δ = server ISN − cookie ISN, where the cookie is recomputed from the context. Δ replaces the
client ISN in the context, the flow is inserted, and an ACK is sent to the server. The context is
freed when the insert is answered. A refused insert sends an RST to the server and one to the
client instead. A SYN-ACK with another ack, or without a context, is dropped and counted.

A server RST that matches a context sends an RST to the client and frees the context.

A reopen that finds a valid cookie deletes the old entry (OP_DELETE) and then proceeds as for a
miss with a valid cookie.

Server handshake timers
~~~~~~~~~~~~~~~~~~~~~~~

The SYN is sent again 1,000, 2,000 and 4,000 ticks after the previous one, and 8,000 ticks after
the third retransmission the client is sent an RST and the context is freed. Deadlines are kept
in units of 125 ticks and a context is examined by a sweep, so a timer fires up to one sweep
(2,048 cycles) after its deadline.

Frames built by the proxy
-------------------------

Every built frame has IPv4 header 0x45, TOS 0, identification 0, flags DF (0x4000), TTL 64,
protocol 6 and a correct header checksum, a TCP urgent pointer of 0 and a correct TCP checksum.
It is padded with zero bytes to 60 bytes before the FCS.

=============  =================  ===================  ============  ==========  ========  ===========
Frame          Sent on            MAC dst, src; VLAN   IP src, dst   seq         ack       Flags, window, options
=============  =================  ===================  ============  ==========  ========  ===========
SYN-ACK        client port        SYN's src, dst; SYN  server, client  cookie ISN  ISN + 1   SYN ACK, SYN-ACK window, MSS
SYN            server port        neighbour dst, src   client, server  client ISN  0         SYN, SYN window, MSS
ACK            server port        neighbour dst, src   client, server  ISN + 1     S + 1     ACK, SYN window
RST to server  server port        neighbour dst, src   client, server  ISN + 1     0         RST, 0
RST to client  client port        neighbour src, dst   server, client  cookie + 1  ISN + 1   RST ACK, 0
=============  =================  ===================  ============  ==========  ========  ===========

ISN is the client ISN, S the server ISN and cookie the cookie ISN. The neighbour entry is the one
learnt from the validated ACK, {destination MAC, source MAC, VLAN} as received on the client
port. The MSS option carries MSS table entry *i* of the cookie's MSS index, and the TCP data
offset is 6 with it and 5 without.

Egress
------

Each port's egress arbiter serves forwarded frames from its twin's parser and frames built by its
link controller, whole frames at a time. A built frame that is waiting is sent after at most
eight forwarded frames. A forwarded frame and a built frame that wait at the same time may leave
in either order, and the testbench compares each class in its own order.

Timebase
--------

A tick is TICK_CYCLES core cycles, 90,000 (1 ms) after reset. The tick counter and the slot
counter start at zero on a core reset.

Host interface
--------------

The host reaches the registers over SPI mode 0 at up to 10 MHz. SCK, CS_N and MOSI are
oversampled in ``core``. A transaction starts with CS_N falling and carries, most significant bit
first, a command byte (0x02 write, 0x03 read), a 16-bit register address and then either four
data bytes to write, or one dummy byte followed by four data bytes read on MISO. MISO changes
after the slave has detected a rising edge of SCK, so the master samples it on the next rising
edge. Each transaction reaches one 32-bit register, and CS_N rising before the last bit abandons
it.

=================  =======  ==========  ===================================================
Register           Address  Access      Contents
=================  =======  ==========  ===================================================
ID                 0x0000   read        0x45524855
VERSION            0x0001   read        [16] dual-stack variant, [15:0] 1
CONTROL            0x0002   read/write  reserved, reads 0
STATUS             0x0003   read        [2:0] PLL locked (tx, core, sram), [15:8] RX clock
                                        present by port, [17] splice SRAM in reset, [18]
                                        hold SRAM in reset
TICK_CYCLES        0x0004   read/write  core cycles a tick, 90,000 after reset, at least 16
SCRATCH            0x0005   read/write  no effect
IRQ_STATUS         0x0006   read/w1c    [0] PLL lost lock, [1] key commit refused
IRQ_ENABLE         0x0007   read/write  mask of IRQ_STATUS bits that drive IRQ_N low
KEY_0 to KEY_3     0x0010   read/write  staged key, KEY_0 holds key bits [31:0]
KEY_COMMIT         0x0014   write       any value commits the staged key
KEY_STATUS         0x0015   read        [0] current key id, [1] last commit refused,
                                        [2] a commit is allowed now
TIME_TICKS         0x0016   read/write  tick counter; a write loads it (test use)
SLOT_COUNTER       0x0017   read/write  cookie slot counter; a write loads it and restarts
                                        the slot (test use)
link L registers   0x0100   read/write  at 0x0100 + 0x10 L, below
counter n          0x1000   read        low 32 bits at 0x1000 + 2n, high 16 at 0x1001 + 2n
=================  =======  ==========  ===================================================

Reading the low word of a counter copies all 48 bits to a snapshot, and the high word returns the
snapshot's upper bits, so a counter read as low then high is consistent. Counters run freely and
wrap.

==============  ======  ==========================================  ======================
Link register   Offset  Contents                                    After reset
==============  ======  ==========================================  ======================
MSS_01          0x0     MSS table entries 0 in [15:0], 1 in [31:16]  536, 1,220
MSS_23          0x1     entries 2 and 3                              1,440, 1,460
WINDOW          0x2     [15:0] SYN-ACK window, [31:16] SYN window    16,384, 65,535
POLICY          0x3     [0] proxy enable                             0 (bridge everything)
HOLD_LIMITS     0x4     [13:0] link cell quota, [19:16] flow limit   4,096, 3
==============  ======  ==========================================  ======================
