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

Both variants, IPv4 and dual-stack, are built from one source with the top-level parameter
``IPV6_ENABLE``. The shell (MACs, SRAM controllers, clocking, host bus, pinout) is the same in
both, and only the proxy core differs. The shared types and the register map are defined once in
``rtl/common/synproxy_pkg.sv``. The C++ flow model in ``model/`` follows this document bit for
bit, and the testbench judges the RTL against it. Where a unit is not built yet, the rule below is
the intended one and the section says so. The last section lists every part that is not built and
every place where the RTL still falls short of the plan or of the protocol models.

Units and clocks
----------------

Eleven clock domains are used: the eight receive clocks ``rx0`` to ``rx7`` (125 MHz ±100 ppm from
each PHY's RXC), ``tx`` (125 MHz with a 90° copy for TXC), ``core`` (90 MHz) and ``sram``
(133.33 MHz with a capture copy). The PLL settings, the resets and every clock-domain crossing are
given in the clock and reset plan.

.. list-table::
   :header-rows: 1
   :widths: 40 8 20 32

   * - Unit
     - Count
     - Domain
     - Memories
   * - RGMII MAC with RX and TX FIFOs
     - 8
     - ``rxN``, ``tx``, ``core``
     - RX FIFO and TX FIFO, 1,024 lane words each
   * - Port parser, classification and rewrite
     - 8
     - ``core``
     - frame buffer, 1,024 × 18
   * - Egress arbiter
     - 8
     - ``core``
     - none
   * - Link controller: cookie engine, pending table, server handshake, frame builders
     - 4
     - ``core``
     - contexts, side RAM, neighbour table, one frame builder with eight slots a port
   * - Splice lookup engine with stash
     - 1
     - ``core``
     - LUT RAM only
   * - Hold-buffer manager
     - 1
     - ``core``
     - cell link RAM, 16K × 14, a segment buffer, a buffer of a frame's first 50 words for each
       writer and one of the replayed frame's header words
   * - SRAM controller
     - 2
     - ``sram``, ``core``
     - request and response FIFOs, 16 deep, in LUT RAM
   * - Host interface and counters
     - 1
     - ``core``
     - two counter RAMs, 144 × 56, each with an LFSR position table, and a read-back copy of the
       written registers, 128 × 32
   * - Link monitor with two MDIO masters
     - 1
     - ``core``
     - none

Lane words
----------

Inside the ``core`` domain every port carries one 16-bit lane word a cycle (``lane_t``,
{sof, eof, odd, good, data[15:0]}, 20 bits). The earlier byte on the wire is ``data[15:8]``. A
frame runs from the destination MAC address to the last byte before the FCS. The preamble, SFD and
FCS are not carried. The first word has ``sof`` set and the last has ``eof`` set. On the last word
``odd`` means that only ``data[15:8]`` is valid, and ``good`` means that the FCS matched and
RX_ER was never asserted. ``good`` is ignored on other words. Lanes use a valid/ready handshake.

The TX MAC appends the FCS. A frame whose last word has ``good`` clear, or whose words ran dry in
the middle of the frame, is sent with the bitwise complement of its correct FCS, so the far end
discards it. Frames shorter than 60 bytes are padded with zero bytes to 60 bytes by the TX MAC.
The proxy's own frames leave their builders unpadded and are padded there too.

The RX MAC passes every byte through a four-byte delay line, so the FCS never reaches the lane,
and writes each word into the RX FIFO as it arrives (cut through). When the RX FIFO has no room
for a word, the frame is ended with ``good`` clear as soon as there is room again, and the rest of
it is discarded and counted as an RX overflow. A frame that finds no room for its first word never
reaches the lane and is dropped whole, counted as an RX overflow. When the RX domain is reset in the middle of a frame, the core side
closes the frame with a word that has ``eof`` set and ``good`` clear, so a lane never shows a
frame without its end.

Every lane, segment and lookup channel between two ``core`` units passes a register slice whose
ready comes from a flip-flop, because these channels cross the device (a parser forwards to its
twin's arbiter on the far side, and all twelve requesters reach the one lookup engine). A lane
slice has two registers and moves one word a cycle. The forwarded lanes and the link controllers'
built-frame lanes have a slice at each end, one by the sender and one by the egress arbiter, so
that the wires across the device run from flip-flop to flip-flop in both directions; with a single
slice, the arbiter's ready came back across the device into the slice's enables in one cycle. A segment carries one summary a frame, so its
slice has one register and moves one summary every second cycle. A requester holds one lookup
request until it is answered, so its request slice has one register as well. The request slices
belong to the lookup engine's wrapper, and a slice takes no new request while the engine holds the
one it passed on, so its register keeps the request steady until the answer leaves. The engine
reads each request's operation, buckets, tag and tuple from these registers and keeps no copy of
its own. The lookup response has no ready and is registered once at the engine's output, valid
bits reset with the engine. Each slice and the response register add one cycle of latency, so a
lookup takes two cycles more than the engine alone.

Parsing
-------

A frame shorter than 14 bytes (a runt) is dropped and counted, even when the link's proxy is
disabled. Any other frame is parsed. The parser accepts an Ethernet II frame with at most one
802.1Q tag (TPID 0x8100). A frame is a TCP segment when all of the following hold:

* the EtherType is 0x0800, the IPv4 version is 4 and the IHL is at least 5 (IPv4 options are
  skipped);
* MF is clear and the fragment offset is zero (DF is ignored);
* the protocol is 6;
* the TCP data offset is at least 5 and the TCP header lies wholly inside the frame and inside
  the IPv4 total length.

Any other frame is bridged unchanged, except where the rules for ICMP errors and for unchecked
TCP below apply. That covers a second VLAN tag, an IPv4 fragment (first or later), another
protocol, and a header that ends beyond the frame. The IPv4 header checksum is
not checked. An IPv4 total length that runs past the end of the frame is not a reason to bridge:
the segment is TCP and its TCP checksum fails. The payload length is the IPv4 total length minus
both header lengths. Bytes after the IPv4 total length (Ethernet padding) are forwarded unchanged
and are not part of the segment.

In the IPv4 variant an IPv6 frame is bridged unchanged, unless it is unchecked TCP on a client
port (below). In the dual-stack variant an IPv6 frame (EtherType 0x86DD, version 6) is a TCP
segment when the next header of its IPv6 header, or of the last extension header that the
parser's walk follows (*Unchecked TCP toward the servers*), is 6 and no fragment header comes
before it. Its TCP header must lie wholly inside the frame and inside the IPv6 payload length, the
payload length of the segment is the IPv6 payload length minus the extension headers and the TCP
header, and the TCP checksum takes the pseudo-header of RFC 8200 with the IPv6 header's two
addresses. The walk takes IPv6 behind at most one 802.1Q tag. Behind stacked tags the dual-stack
variant applies the IPv4 variant's rule for unchecked TCP.

A segment whose IP datagram is fragmented is never spliced. Server-to-client fragments are
bridged, and client-to-server fragments are unchecked TCP, dropped unless the link's policy
passes them. A spliced flow therefore relies on DF and path-MTU discovery, and the ICMP rule
below keeps path-MTU discovery working through the proxy (R9).

TCP options
~~~~~~~~~~~

Options are scanned only in segments with SYN set, and only for MSS. The first option of kind 2
and length 4 gives the client's MSS. EOL, an option length below 2, or an option that runs past
the TCP header ends the scan. NOP is skipped.

The proxy's SYN-ACK offers MSS and nothing else. Window scaling, SACK permission and timestamps
are not offered in the first release, and the proxy's SYN to the server carries the same single
option, so neither end uses them on a spliced flow. Window scaling and SACK permission cannot be
recovered at the ACK, because the cookie has no room for them yet (release 2 below). Timestamps
would need a per-flow timestamp offset in both directions, and the splice entry has no room for
one. SACK blocks need no rewrite while SACK is not negotiated: RFC 2018 forbids a SACK option on a
connection whose SYN exchange did not carry SACK permission, so no spliced segment carries one.
When SACK is negotiated in release 2, only client-to-server blocks need shifting, because they
acknowledge server sequence numbers, which the client sees in cookie space. Server-to-client
blocks acknowledge client sequence numbers, which the proxy never shifts.

Canonical tuple and hashes
--------------------------

Every TCP segment is keyed by its canonical tuple (``tuple_t``): client address, server address,
client port, server port. For a segment from a client port the client is the IP source, and for
a segment from a server port the client is the IP destination. Two tuples are equal when their
addresses and ports are equal.

The tuple hash *H* is CRC-32C (Castagnoli, reflected, initial value 0xFFFFFFFF, final XOR
0xFFFFFFFF) over the tuple bytes in network order: client address, server address, client port,
server port. For IPv4 that is 12 bytes and for IPv6 36 bytes. The CRC-32C of the nine ASCII bytes
"123456789" is 0xE3069283. The parser computes it one 16-bit word a cycle once the ports are
known, from the handoff of the frame's header to the back record, eight cycles for IPv4 and 20
for IPv6. The words are read from LUT RAM, where they were written in the canonical order as they
arrived, so a server port, whose client address comes second on the wire, hashes in the same
time.

======================  ===========================  =========================
Use                     IPv4                         Dual-stack
======================  ===========================  =========================
First bucket            H[16:0]                      H[15:0]
Tag                     H[23:17]                     H[22:16]
Pending context index   H[31:21]                     H[31:23]
======================  ===========================  =========================

The second bucket is the first bucket XOR {tag, ~tag, tag[6:4]}, truncated to the bucket width
(``alternate_bucket`` in the package). The mix is never zero and is its own inverse, so the
alternate of a resident's bucket, taken with the resident's tag, is the resident's other bucket.

The neighbour index of a client frame is bits [8:0] of the CRC-32C over 14 bytes: destination
MAC, source MAC, and the VLAN TCI (zero without a tag), each in network order. The link controller
sums it as the constant and one share for each of the 28 nibbles, read two a cycle from a table of
448 shares in one block RAM, so the index is complete 16 cycles after the segment's derive step.
Only a validated ACK uses it, and its hash takes longer than that in both variants.

The dual-stack variant keeps IPv4 and IPv6 flows in one splice table and one set of contexts. The
splice table does not record which kind a flow is, and a context records it only to build its
frames (*Pending contexts*). An IPv4 address is held as a 128-bit address
with bits [127:32] zero, so an IPv4 tuple equals the IPv6 tuple of the same IPv4-compatible
addresses (::/96, deprecated by RFC 4291). The two hash over 12 and 36 bytes, so they meet only
when their first buckets and tags, or their context indices, agree by chance.

Splice table
------------

The splice table lives in the 72-bit SRAM pair, 2M words. Every word carries 64 data bits under
SECDED(72,64) as {check[7:0], data[63:0]}, a Hsiao code in which data bit *i* owns the *i*-th
8-bit column of odd weight three or more in ascending order. The all-zero word is a valid code
word, so a cleared header is an empty bucket.

IPv4 bucket *b* occupies words 16b to 16b + 15. Word 0 is the header, and way *w* (0 to 4) is
held in words 1 + 2w and 2 + 2w. Words 11 to 15 are unused. That gives 128K buckets and 640K
ways, so 512K flows fill 80 % of them. Dual-stack bucket *b* occupies words 32b to 32b + 31, with
way *w* in words 1 + 5w to 5 + 5w, which gives 64K buckets and 320K ways for 256K flows, again
80 %.

Header word, way *w* at bits [12w + 11 : 12w]:

=========  ======  ===================================================
Bits       Field   Meaning
=========  ======  ===================================================
11         valid   way holds a flow
10:4       tag     tag of the flow
3:2        age     cleared on every hit, stepped by the aging sweep
1          server  the server has sent FIN or RST
0          client  the client has sent FIN or RST
=========  ======  ===================================================

Bits [63:60] are zero. IPv4 entry words are {client address, server address} and
{client port, server port, Δ}, most significant field first. Dual-stack entry words are client
address bits [127:64], [63:0], server address bits [127:64], [63:0], and {client port,
server port, Δ}. Δ is always the last 32 bits of the last entry word.

The engine reads and writes at most two words a request, so an IPv4 entry is one pair request.
A search reads a dual-stack entry in three requests that leave the engine back to back, with no
other request between them: word 0 alone, words 1 and 2, and words 3 and 4. Their answers
therefore also arrive together and in that order. The last one carries the server address bits
[63:0], the ports and Δ in the same places as an IPv4 entry pair does, and the tuple is compared
part by part as the answers arrive. The entry holds the tuple only when all three parts match,
and a single-bit error in any of its five words is corrected before the compare that decides.
An insert reads and writes the entry of a resident that it moves, and writes a new entry, as
words 0 and 1, words 2 and 3, and word 4. Every word counts as one access of the update cap
(below), so an insert's or a delete's search pays five words for each dual-stack entry that it
reads.

A word with a single-bit error is corrected and counted (``KC_ECC_CORRECTED``), and the corrected
value is not written back. A word with an uncorrectable error ends the request with
``STATUS_ERROR``.

The on-chip stash holds up to 16 flows that found no way in either bucket. Each entry keeps the
tuple, Δ, the close bits, and the flow's first bucket and tag, which serve as its signature. A
flow is never moved from the stash back into a bucket. A request is sent to the stash when an
entry's tag and the low five bits of its first bucket match the request's, and the stash then
compares the tuple of every entry in turn, one a cycle. A match of the short signature alone
costs that walk, after which the request searches its buckets as usual. The stash's tuples are
kept in block RAM (3 EBR in the IPv4 variant, 8 in the dual-stack one), and the rest of each entry
in LUT RAM and flip-flops.

Lookup
~~~~~~

A lookup (``OP_LOOKUP``, ``OP_LOOKUP_FIN``, ``OP_LOOKUP_RST``) searches the stash and the two
buckets of its tuple:

1. The stash is searched on chip at the same time as the first header is read. A stash entry
   that holds the tuple answers the lookup.
2. The first bucket's header is read, and every valid way whose tag matches is read in ascending
   way order until one holds the tuple.
3. When the first bucket did not hold the tuple, because no way matched by tag or because every
   tag match was false, the second bucket's header is read and searched the same way.

A lookup that finds the tuple in a bucket or in the stash is a hit. ``OP_LOOKUP_FIN`` sets the
close bit of the sending side. ``OP_LOOKUP_RST`` sets both close bits when it comes from a
client port and only the server bit when it comes from a server port (M3). A hit clears the
way's age. The
header is written back only when the close bits or the age change. A plain ``OP_LOOKUP`` that
would only clear the age, and finds its bucket held by another request at that moment, answers
without writing, and a later hit clears the age. Every response carries the close state after the
operation, and Δ on a hit.

Step 3 replaced an earlier rule that read the second header only when no way of the first bucket
matched by tag. That rule misses a flow that was placed in its second bucket whenever its first
bucket holds another flow with the same 7-bit tag, and placement puts flows into second buckets
all the time under churn: 0.40 % of established flows after filling and 0.99 % after churn, in
the run record *Splice table placement under churn*. The cost is small: with this rule and two
relocation steps, the run record *Splice SRAM accesses at line rate* counts 43.67 M accesses a
second (IPv4) and 82.04 M (dual-stack), against 43.40 M and 81.43 M under the earlier rule, about
0.6 M/s more.

A lookup takes two reads of the SRAM in most cases, a header and an entry, and each requester
keeps one request at a time, so the lookup rate rests on the read latency. The lookup unit test
drives eight requesters with back-to-back lookups of established flows, in a table filled to
80 % by the flow model, through an SRAM model that answers after 15 to 30 cycles and serves at
most 80 words in 81 core cycles (the two thirds of the bank that the access budget allows). The
IPv4 engine answers 12.09 M lookups a second there, 59.6 cycles a lookup, and the dual-stack
engine 10.31 M, 69.8 cycles a lookup with the modelled bank 71 % busy (seed 1), against the 11.9 M
of minimum frames on eight ports. The three further words of a dual-stack entry take the
difference: they hold the bank longer for each lookup and lengthen its queue. A probe on a scratch copy of
the bench, whose SRAM model gave requests loaded in consecutive cycles one latency instead of
one each, reached 10.97 M (65.6 cycles), so the model's independent latencies, of which an
entry waits for the longest of three, account for less than half of the shortfall.

Insert and delete
~~~~~~~~~~~~~~~~~

An insert (``OP_INSERT``) and a delete (``OP_DELETE``) search both buckets in full and the stash.
An insert of a tuple that is present overwrites its Δ (only the last entry word is written) and
clears its close bits and age (the header is written only when they were not zero), and answers
``STATUS_HIT``. Otherwise the first rule that applies places it, and the new way gets valid set,
its tag, age 0 and close 0:

1. the lowest free way of the first bucket;
2. the lowest free way of the second bucket;
3. one relocation step: the residents of the first bucket in ascending way order, then those of
   the second bucket, are taken in turn. For resident *r* in bucket *s*, let *m* be
   ``alternate_bucket(s, tag of r)``. If *m* is the first or the second bucket, *r* is skipped.
   Otherwise *m*'s header is read, and if *m* has a free way, *r* is moved to the lowest free way
   of *m* (its entry words, then *m*'s header), and the new flow takes the way that *r* left
   (its entry words, then *s*'s header). The first resident that can move ends the search;
4. two relocation steps, tried only when rule 3 has found no resident that can move. The
   residents are taken in the same order. For resident *r* in bucket *s* with *m* as in rule 3,
   not one of the two buckets (so *m* is full), the ways of *m* are taken in ascending order. For
   way *k* of *m*, holding resident *q*, let *d* be ``alternate_bucket(m, tag of q)``. If *d* is
   the first or the second bucket, *k* is skipped. Otherwise *d*'s header is read, and if *d* has
   a free way, *q* is moved to the lowest free way of *d* (entry words, then *d*'s header), *r* is
   moved into way *k* of *m* (entry words, then *m*'s header), and the new flow takes the way that
   *r* left (entry words, then *s*'s header). The first pair (*r*, *k*) that can move ends the
   search;
5. the lowest free stash entry;
6. otherwise the insert is refused (``STATUS_REFUSED``) and counted.

A moved resident keeps its tag, age and close bits. Rule 3 reads at most ten headers besides the
two buckets, and rule 4 at most sixty. An insert that placed the flow answers ``STATUS_HIT``.
``KC_RELOCATIONS`` counts an insert that moved residents once, whether it took one step or two.

One relocation step alone left 5.2 to 6.0 refusals in 10,000 churn inserts at 512K IPv4 flows
(4.9 to 5.4 at 256K dual-stack), against the target of fewer than 1 in 10,000, because the stash
fills before the table does and is never emptied. With the second step no insert was refused in
1,000,000 churn steps of either variant and the stash stayed empty (run record *Splice table
placement under churn*, seeds 1 to 3).

A delete clears the way's 12 header bits and leaves its entry words, or clears the stash entry.
It answers ``STATUS_HIT`` when it found the tuple and ``STATUS_MISS`` otherwise.

Ordering of requests
~~~~~~~~~~~~~~~~~~~~

A request holds both of its buckets from the cycle it is admitted until it answers. A request
that writes (an insert, a delete, or a lookup with FIN or RST) is admitted only when no admitted
request holds either of its buckets, and any request waits while an admitted writer holds one of
its buckets. Requests that conflict are admitted in arrival order. A relocation reserves each
further bucket that it reads (*m*, and *d* in rule 4) before reading its header, and the
reservation waits for every request that holds that bucket. So a lookup never misses a flow that
an insert moves while the lookup is between its two buckets, and no header changes between its
read and its write. Only one insert runs at a time. All accesses leave through one output
register in admission order, and the SRAM answers reads in order.

Inserts are admitted one at a time in arrival order, so a request can wait for an insert of every
other requester before its own answer, and the longest time a request stays in the engine is set
by the longest insert. An insert makes its reads one after another: the search of both buckets
(two headers and at most ten entries), at most ten headers for rule 3 and sixty for rule 4, and
the two entries that a relocation moves, 84 reads in all. Its writes follow the last read without
waiting for answers. Each read waits for the one before it, and a relocation header also waits
for its reservation, which is picked only in a cycle without a new request. In the lookup unit
test (SRAM latency 15 to 30 cycles, twelve busy requesters) such a step took 46 cycles on average
and 69 at most, so an insert takes at most 84 × 70 = 5,880 cycles, and a request stays at most
12 × 5,880 = 70,560 cycles. The engine's assertion holds every request to that bound. The update
cap is not counted separately. An insert's own accesses cost 18 cycles each, fewer than the
46 cycles that a read step takes on average, and the unit test saw at most 165 cycles between
one insert's answer and the next insert's admission, well inside the 84 × 24 cycles that taking
the longest step for every read leaves over the average.

The bound is reached only when every requester inserts into a table so full that relocations
fail. In the lookup unit test's phase ``nearfull`` (96 % of the ways filled, a full stash that is
never emptied, twelve requesters issuing mostly inserts) a full search of 70 relocation headers
took 2,750 to 3,350 cycles, and an insert that found ten older inserts ahead of it, six of them
such searches, stayed 20,278 cycles. The insert unit served the contexts in arrival order
throughout, with no insert overtaken, no relocation repeated and the cap negative for under
2,500 cycles. A bound of 20,000 cycles, which the assertion had before, fired there. In the
appliance the link controllers insert, and so do the server-side parsers for server SYNs.

Update cap
~~~~~~~~~~

Inserts and deletes are charged against a token bucket of 18 core cycles for every SRAM word they
read or write, 5 M words a second, with a burst of 32 words. An insert or delete waits at
admission while the bucket is empty. The aging sweep's header reads and writes are charged in
the same way. Lookups, FIN and RST updates and the age clears of hits are not charged.

Aging
~~~~~

A sweep visits the bucket headers in ascending order, from bucket 0 to the last bucket, and then
starts again at bucket 0. One pass is a sweep. A visit reads the header, steps the age of every
valid way that its class lets step in this sweep, deletes the ways that it finds at age 3, and
writes the header back only when it changed. A way is in one of three classes by its close bits,
and each class has its own step interval in sweeps:

=================  ============================  ===============  =============================
Close bits         Class                         Step interval    Deleted after, at the default
                                                 (default)        sweep of 2,000 ticks
=================  ============================  ===============  =============================
both               close linger                  1 sweep          6 to 8 s without a hit
server alone       server close                  16 sweeps        96 to 128 s without a hit
client alone,      idle timeout                  2,048 sweeps     3.4 to 4.6 h without a hit
or none
=================  ============================  ===============  =============================

A way that a stepping visit finds at age 0, 1 or 2 gets age + 1, and one that it finds at age 3
is deleted, so the way goes after its fourth stepping visit since its last hit. Every hit clears
the age, a lookup as well as a FIN or RST update, so a close starts the linger afresh, and so
does the last ACK or a retransmitted FIN that hits during it. A deletion clears the way's 12
header bits, as a delete does, and counts ``KC_AGED_CLOSED`` for a way of the close linger or
server close class and ``KC_AGED_IDLE`` for the idle timeout. ``KC_SWEEPS`` counts every sweep
when the visit of its last bucket starts.

The close linger covers the client's last ACK and two or three of the server's FIN
retransmissions (R10). Closed entries take close rate × 8 s ways, so the 128K ways above 512K
flows hold the closed entries of 16,000 closes a second. The idle timeout is longer than the
2-hour keepalive time that hosts use, so a kept-alive idle connection is refreshed before it ages
out. Slow aging of open entries also keeps hits from writing headers: at most one hit an entry in
4,096 s finds a non-zero age. These values have not been checked by a model study.

A server RST that hits sets only the server close bit (M3), and a client RST sets both. A stale
server RST that arrives after a new entry of its tuple was inserted therefore cannot make the live
entry reopenable, since a reopen needs both close bits. A flow that the server resets still goes
from the table, after the server close time, because its client answers an RST with nothing and
the entry then has no hits. The same class holds a flow that the server has half-closed with a FIN
while the client still sends. It is kept far longer than the linger, so such a flow survives a
pause of up to 96 s, and an entry that a stale server RST has marked is lost only when its flow is
silent that long. The client bit alone ages as an open entry, because the server may still send
for a long time after a client's FIN.

Every sweep counts its stepping classes afresh. Each class keeps the number of sweeps since it
last stepped, and a sweep steps the class when that number, with the sweep itself, reaches the
class's interval. After a ``core`` reset the count is zero, so with the defaults the first
sweep steps the close linger class only, the 16th sweep the server close class as well and the
2,048th sweep the idle timeout class. An interval register written lower takes effect at the next
sweep.

The stash is aged with the buckets. A visit of bucket *b* also steps and deletes, by the same
rule, every stash entry whose first bucket is *b*, and a stash hit clears its entry's age. The
stash finds those entries by comparing the first bucket of one entry a cycle from the cycle the
visit is granted its bucket, 16 cycles that the visit's header read outlasts, and the step waits
for the walk if it is asked for sooner.

Pacing
^^^^^^

Visits are paced by ticks. At every tick the sweep earns credit equal to the number of buckets
it covers, *N*, the value of SWEEP_BUCKETS (131,072 in the IPv4 variant and 65,536 in the
dual-stack variant after reset), and a visit
may start while the credit is at least SWEEP_TICKS, which it takes from the credit. At each tick,
credit that is already at SWEEP_TICKS or above is cut to SWEEP_TICKS − 1 before the new credit is
added, so a sweep that falls behind becomes late and never catches up in a burst. *N* visits then
take SWEEP_TICKS ticks, 2 s at the default. A visit's header read and its header write are
charged to the update cap as update accesses, and a visit starts only when the cap allows an
update. At the default the sweep reads 65,536 headers a second in the IPv4 variant, and writes
at most as many, 2.6 % of the cap at most. The 65 or 66 visits of one tick in the IPv4 variant
follow each other. A visit takes about 46 core cycles with the SRAM latency of the lookup unit
test (15 to 30 cycles), so the sweep is busy for about 3,000 of the 90,000 cycles of a tick.

The sweep counts tick pulses. A write of TIME_TICKS loads the tick counter and does not move the
sweep. A short TICK_CYCLES speeds it up, up to the rate at which one visit follows another, about
46 core cycles a visit, 67 ms a sweep of the IPv4 table, or slower while the update cap is
shared with inserts. For tests, SWEEP_BUCKETS shortens a sweep to buckets 0 to SWEEP_BUCKETS − 1,
and flows in the other buckets then never age.

Ordering
^^^^^^^^

A visit is a writer of its one bucket. It reserves the bucket, as a relocation does, and the
reservation waits for every admitted request that holds the bucket and for an insert's
reservation of it. From the cycle the visit asks for its bucket, a new request that would hold
it waits at admission, so a busy bucket cannot keep a visit waiting for ever. While the visit
holds the bucket, an insert also waits before it reserves it. The visit releases the bucket when its
header write leaves the output register, or when its header read has been answered with no
change. A lookup, an insert or a delete therefore sees the bucket wholly before or wholly after
the visit, in admission order, and a hit's age clear and a visit's step never meet within one
header. A plain lookup writes its age clear while it still holds its buckets, so no visit comes
between its read and its write.

The visit's header write joins the log of buckets with a write in flight, so an ``sram`` reset
that cuts it clears the bucket as for any other write. The visit in progress at an ``sram`` reset
is dropped, and the sweep goes on with the next bucket once the engine takes requests again, so
the dropped bucket is stepped at the next sweep. A ``core`` reset clears the table, and the sweep
starts at bucket 0 with zero credit and zero counts once the clearing has finished. A visit
whose header read has an uncorrectable error leaves the header as it is, steps nothing and counts
``KC_ERRORS``. One with a corrected error writes the corrected header when it writes.

The lookup unit test checks the sweep on its own. With a sweep of 512 buckets and step intervals
of 1, 2 and 4, flows closed by both FINs, by a server RST, by a client FIN alone and left open
were deleted in the sweeps that the rule gives and not before, flows looked up meanwhile stayed,
and a server RST answered with the server bit alone. With a sweep of 256 buckets and SWEEP_TICKS
of 4, 40 ticks gave 10 sweeps. Three sweeps of 256 buckets under random requests of twelve
requesters deleted nothing and left the table as the scoreboard expected, while the engine's
assertions checked that no write reached a bucket that a visit or a request held. With every
header filled by the backdoor, three flows went to the stash, and the two that were closed were
deleted in the fifth sweep and not within three, while the open one stayed. A full stash was
aged out entry by entry: sixteen flows whose first buckets lie in a sweep of 32 buckets, in
random order, were stashed behind twins that filled both their buckets, a seventeenth was
refused, and with the twins deleted the sweep made one visit a tick. The close linger, server
close and idle timeout entries, two of them hit again after two sweeps, were each deleted at the
visit of their own first bucket in the sweep that the rule gives, and the deletions of every
visit matched the flow model's. Eight ``sram``
resets, half in the cycle after a visit's write and half while the next visit ran, left the
engine ready, the sweep finishing its pass and the table as the scoreboard expected, with the
buckets of logged writes cleared. A visit left a header with a double-bit error as it was and
counted it in ``KC_ERRORS``, and wrote one with a single-bit error back corrected with its age
stepped. A sweep of the whole
IPv4 table filled to 80 %, at the default SWEEP_TICKS with a tick of 4,000 cycles and every class
stepping, took exactly 2,000 ticks and stepped each of the 524,288 ways once
(``--only fullsweep``, which the default run leaves out for its 8 M cycles).

Registers
^^^^^^^^^

The aging registers are global, at 0x0020 to 0x0024, and are given in the ports and registers
document. Their defaults are the values above: SWEEP_TICKS 2,000, the three step intervals 1, 16
and 2,048, and SWEEP_BUCKETS the whole table.

Reset of the table
~~~~~~~~~~~~~~~~~~

After a ``core`` reset the engine writes a zero header into every bucket (128K or 64K writes,
about 1.5 ms) and empties the stash before it takes its first request and before the aging
sweep starts. The parsers' lookups wait meanwhile. What an ``sram`` reset does to the table is
given under Resets.

Cookies
-------

The ISN of the proxy's SYN-ACK is ``cookie_t``:

=======  ==========  ===================================================
Bits     Field       Meaning
=======  ==========  ===================================================
31:30    slot        low two bits of the slot counter at issue
29       key id      id of the key that made the hash
28:27    MSS index   index into the link's MSS table
26:0     hash        bits [26:0] of SipHash-2-4 over the message below
=======  ==========  ===================================================

The hash is taken under the 128-bit key K over a 24-byte message (IPv4) or 48-byte message
(IPv6):

==========  ============================  ==================================
Bytes       IPv4                          IPv6
==========  ============================  ==================================
address     client, server (4 + 4)        client, server (16 + 16)
ports       client, server (2 + 2)        client, server (2 + 2)
ISN         client ISN (4)                client ISN (4)
slot        slot counter (4)              slot counter (4)
fields      {00000, key id, MSS index},   the same (4)
            three zero bytes (4)
==========  ============================  ==================================

All fields are in network byte order. The key K is {KEY_3, KEY_2, KEY_1, KEY_0} as written to
the key registers, and SipHash key byte *i* is K[8i + 7 : 8i]. So k0 is K[63:0] and k1 is
K[127:64] read as little-endian words, as the SipHash paper defines them.

The slot counter counts up by one every 64,000 ticks from zero at core reset, so a slot is 64 s
at the default tick. The full 32-bit counter is hashed and rebuilt from the two slot bits, so a
cookie never becomes valid again when the two slot bits wrap (S4).

A cookie is valid when its slot bits equal the low two bits of the current counter *S* or of
S − 1 (for S ≥ 1), and its hash matches the one recomputed with that counter value, the key that
its key id names, and client ISN = sequence number − 1.

The frames that follow a validated ACK need its cookie ISN again: the server's SYN-ACK and a
repeated one derive Δ from it, which decides whether the ACK to the server of a repeated SYN-ACK
goes with or without an insert, and an RST to the client carries it as its sequence number less
one. The dual-stack variant keeps the cookie ISN of the validated ACK (its acknowledgment number
− 1) in the context and takes it from there every time, so it never hashes for these frames. The
IPv4 variant keeps only the cookie fields, so that 2,048 contexts fit in 16 EBR, and rebuilds the
cookie with the counter value T − ((T − slot) mod 4), the most recent value not above *T* whose
low two bits are the slot bits, and the key that the key id names at that moment. *T* is the
counter of the context's own timeline, which is the slot counter *S* unless the host has written
the counter since the context opened (below). The rebuilt value equals the client's cookie while
*T* is not below the counter value that made the cookie and at most three above it. Without
writes that holds for at least 128,000 ticks (two slots) after the ACK, because the ACK was valid
only with that value or the next one. So it covers the whole life of a context, at most 15.125 s,
and a server's repeated SYN-ACKs for two minutes after the handshake. The key hold-off keeps the
key that the id names (*Keys and rotation*).

Slot counter writes
~~~~~~~~~~~~~~~~~~~

The host can write the slot counter at any time. A write between the client's SYN and the ACK
decides only whether the ACK is valid, as above. A client SYN retransmitted after such a write
is answered with a cookie made with the new counter, and whichever of its cookies the client
acknowledges is checked and kept. In the dual-stack variant every write loads the counter at
once and changes nothing after the ACK, since the server's SYN-ACK, every repeat of it and every
RST to the client take the stored cookie.

In the IPv4 variant a write moves the counter that rebuilds the cookies of the contexts already
open, so the proxy keeps two timelines of the counter. The live timeline is the slot counter *S*
itself. The retired timeline *R* is the value that *S* had when a write last replaced it, and *R*
steps by one whenever *S* steps at its slot's end. A context belongs to the timeline that was
live when its ACK was checked, and a write epoch bit in its side word records which one. The
epoch register names the live timeline, and a context whose bit differs from it rebuilds its
cookie with *R* in place of *S*. A write never changes the timeline of a context, so the host
must not be allowed to replace a timeline that contexts still need.

A timeline is in use for 128,000 ticks after the last context opened on it. The retired timeline
is also in use for 128,000 ticks after the write that retired it, and the live one while any
link controller is handling a client segment other than a SYN, so that an ACK checked just before
a write opens its context on a timeline that is kept. The in-use times count ticks and
ignore writes to TIME_TICKS. A write to SLOT_COUNTER has one of three effects:

===============================  ===========================================================
Timelines in use at the write    Effect of the write
===============================  ===========================================================
live not in use                  *S* takes the written value and starts a new slot. *R* and
                                 the epoch are unchanged.
live in use, retired not         *R* takes the value of *S*, the epoch flips and is written
                                 into the contexts opened from then on, and *S* takes the
                                 written value and starts a new slot. The retired timeline is
                                 in use from then on.
both in use                      refused. *S*, *R* and the epoch are unchanged, and the
                                 refusal is counted and shown in the slot status register and
                                 IRQ_STATUS.
===============================  ===========================================================

So every IPv4 context rebuilds the client's cookie for at least 128,000 ticks after its ACK,
whatever the host writes, as without writes. While no handshake has opened a context for two
slots the host can write the counter as often as it likes, and under traffic one write is
accepted in 128,000 ticks. A write of the value that *S* holds already is a write like any other.
In the cycle of an accepted write neither *S* nor *R* steps. After a core reset *S*, *R* and the
epoch are zero and neither timeline is in use.

Example. The counter stands at 10 when a client's SYN is answered, and the host writes 11 before
the ACK, which is then valid in the previous slot and opens a context on the live timeline, with
epoch 0. A write of 15 finds the live timeline in use and the retired one not, so *R* becomes 11,
the epoch 1 and *S* 15. A write of 17 a little later finds no context opened on the live timeline
(epoch 1) and only loads *S*. The server's SYN-ACK then finds epoch 0 in the context, and the
cookie is rebuilt with 11 − ((11 − 2) mod 4) = 10, the counter value that made it. A third write
before 128,000 ticks have passed since the write of 15 is refused when a context has opened since
the write of 17, and only loads *S* otherwise.

A rebuild more than 128,000 ticks after its ACK, which only a very late repeat of a server's
SYN-ACK asks for, may give another cookie, with or without writes. That SYN-ACK then commits a Δ
that shifts the flow's server segments out of the client's sequence space and overwrites the
entry that the first SYN-ACK made right, which the dual-stack variant's stored cookie avoids.

The MSS index is the largest *i* for which MSS table entry *i* is not above the client's MSS
option. A SYN without the option, or with an MSS below entry 1, gets index 0. The table is
ascending, and its default is 536, 1,220, 1,440 and 1,460.

The engine picks the slot counter and the key in the cycle it accepts a message, so a key commit,
a slot step or a write later in the hash cannot change a hash in flight. For an IPv4 rebuild it
picks *S* or *R* by the epoch bit that the context keeps, and an ACK's check records the epoch of
the cycle in which its message is accepted. It computes a half SipRound a
cycle in both variants. An IPv4 message takes 25 cycles of the engine (24 half SipRounds and the
start) and its result is ready 26 cycles after acceptance, and the dual-stack engine's IPv6
message takes 37 cycles (36 half SipRounds and the start) and is ready after 38 (section
*Hashing*). In the IPv4 variant the link controller's three users of the engine (client segments,
server SYN-ACKs and actions) take turns, and in the dual-stack variant only client segments hash.
The next hash is accepted only once the previous result has left the engine, one cycle after it
is ready (27 cycles after the previous acceptance for an IPv4 message, 39 for an IPv6 one), so
every result reaches the user that asked for it. Each user hashes the message of its flow's kind:
a client segment the kind of its own frame, and a server SYN-ACK or an action the kind that its
context keeps.

Keys and rotation
~~~~~~~~~~~~~~~~~

Two keys are kept, current and previous, each with its id bit. New cookies use the current key.
A write to KEY_COMMIT moves the current key to previous, loads the staged KEY_0 to KEY_3 as the
new current key and flips the current key id. Both keys are zero and the current key id is 0
after reset. The first commit after reset is allowed at once. Any later commit within 150,000
ticks of the previous accepted one is refused, which the key status register and IRQ_STATUS
show. The hold-off counts ticks since the last accepted commit and ignores writes to TIME_TICKS.

The hold-off covers the longest life of a handshake. A cookie is accepted for up to two slots,
128 s. The ACK then opens a context, which lives up to 15 s plus one timer unit, 15.125 s. In the
IPv4 variant the server's SYN-ACK or the give-up recomputes the cookie with the key that its id
names until then, 143.1 s after issue, and two commits within that time would make the key id
name a different key. 150 s leaves 6.9 s of margin (R16). The dual-stack contexts keep the
cookie itself, so there the key is needed only for the ACK's check, up to 128 s after issue, and
a key commit never changes a cookie that a context holds.

Classification
--------------

When a link's proxy enable bit is clear, both its ports bridge everything. Otherwise each TCP
segment is handled by its port and flags as below. A SYN means SYN set and ACK clear. A pure ACK
means ACK set, SYN, FIN and RST clear, and no payload.

A segment changes state only with a good end and a good TCP checksum. When either fails:

* FIN and RST lookups become plain ``OP_LOOKUP``, so no close bit moves;
* a server SYN is bridged without an insert;
* a segment that would be consumed is dropped, counted as consumed, and never reaches the link
  controller;
* a hit is still spliced and forwarded (with the bad end, its FCS is complemented);
* a reopen candidate is spliced and forwarded.

Client port:

=========================================  ==================================================
Segment                                    Action
=========================================  ==================================================
SYN                                        consumed, answered with a cookie SYN-ACK; never
                                           looked up
pure ACK, splice hit, both close bits set  reopen candidate: handed to the link controller,
                                           which checks the cookie. Valid reopens (below) and
                                           the frame is consumed, invalid is spliced
other, splice hit                          spliced (ack + Δ when ACK is set) and forwarded,
                                           or handed to the link controller while the link
                                           holds data (hold buffer)
other, splice miss                         consumed by the link controller (below)
=========================================  ==================================================

Server port:

=========================================  ==================================================
Segment                                    Action
=========================================  ==================================================
SYN                                        ``OP_INSERT`` with Δ = 0, then forwarded
                                           unchanged, so server-initiated connections pass.
                                           The insert overwrites a flow already present
SYN-ACK, splice hit                        consumed by the link controller, which answers a
                                           repeated handshake (below)
any other, splice hit                      spliced (seq − Δ) and forwarded
SYN-ACK, splice miss                       consumed by the link controller
RST, splice miss                           consumed by the link controller
other, splice miss                         forwarded unchanged
=========================================  ==================================================

A segment with RST set uses ``OP_LOOKUP_RST``, one with FIN set ``OP_LOOKUP_FIN``, and every
other segment ``OP_LOOKUP``. The parser issues the lookup once the TCP flags are in and the tuple
hash is done, eight cycles after the header's hand-over for IPv4 and 20 for IPv6, because the
operation depends on the flags. A lookup and its decision need only the header up to the TCP flags, so a hit is forwarded
while the frame is still arriving. A server SYN issues its insert only after a good end and a good
TCP checksum, so a bad frame never inserts a flow. A server SYN, a reopen candidate and every
segment that may be consumed therefore wait for their end before they leave the parser.

A server SYN-ACK here has SYN and ACK set and RST and FIN clear. One that hits is handed to the
link controller as ``SEGMENT_SERVER_SYNACK_HIT`` with the Δ of the hit in the summary's
``offset`` field, and it is never forwarded to the client. With a bad end or checksum it is
dropped and counted as consumed, like every segment that would be consumed.

A FIN or RST segment is cut through (R20). Its plain ``OP_LOOKUP`` is issued as soon as the flags
are in, like any other segment's, and a hit is spliced and forwarded at once. After a good end and
a good TCP checksum the parser sends a close update for the same tuple as a second request,
``OP_LOOKUP_RST`` for a segment with RST and ``OP_LOOKUP_FIN`` otherwise, so a bad frame never
moves a close bit. The segment keeps the parser's back record until its end and checksum are
known, about four cycles after its last word. One close update can wait on a port. A close update
needed while another waits or is outstanding is dropped and counted (``PC_SEGMENT_DROPS``), and
one answered with ``STATUS_ERROR`` counts ``PC_LOOKUP_ERRORS``. A waiting close update gives way
to the lookups of later frames. It goes first only when no frame waits for a lookup, or when the
next lookup has the same bucket and tag, so a later segment of the same flow sees the close bits.
Whether a waiting close update may go is registered, so it leaves one cycle after the port's own
lookups allow it, once its tuple is in the request registers. A parser has one set of request
registers, loaded one word a cycle from the tuple words that the frame left in LUT RAM, and the
words of a frame whose close update waits are kept until the update goes. The update's tuple is
loaded again, in six cycles, as soon as the channel to the lookup engine has taken the later
frame's lookup, so it is in place by the time that lookup is answered. An update that goes first,
ahead of a lookup with the same bucket and tag, waits the six cycles, and the later frame's tuple
is loaded again behind it. A frame is handed to the back record only while the channel holds no
request from the registers and no close update may go.
A FIN or RST that misses is handled by the tables below. The cut-through costs a second header
access a close. In the datapath unit test a 64-byte frame behind a 1,518-byte FIN segment leaves
the parser 82 cycles after it arrives, as behind any frame.

A lookup answered with ``STATUS_ERROR`` forwards the frame unchanged and counts it as bridged and
in ``PC_LOOKUP_ERRORS``.

The parser hands a consumed segment to its link controller as a ``segment_t`` summary. The
channel holds two summaries: the parser's output register and the register of the slice
between the units. A consumed segment whose summary finds the parser's output
register still full is dropped, counted as consumed and in ``PC_SEGMENT_DROPS``. The summary's MAC
addresses, VLAN tag and window are kept in LUT RAM with the frame's other header words and are
copied into the output register one word a cycle, ahead of the send once the segment's window is in
and the register is free. A summary sent while the copy has not been made leaves eight cycles after
it is sent, and the port takes no decision until then. A reopen
candidate that finds the channel full in the same way is spliced and forwarded, and also counts
``PC_SEGMENT_DROPS``. The parser waits for a verdict without a time limit.

A frame still undecided after 960 lane words (1,920 bytes) is forwarded unchanged and counted as
bridged, without its lookup's state change, so a frame that waits for its own end cannot fill the
2 KB frame buffer. On a client port such a TCP segment is unchecked TCP instead (below). Frames of
the Ethernet maximum are 759 lane words at most, so only frames longer than the Ethernet maximum
meet this rule.

Splice rewrite
~~~~~~~~~~~~~~

A server-to-client segment gets seq − Δ, and a client-to-server segment with ACK set gets
ack + Δ. The TCP checksum is updated by RFC 1624 equation 3, HC' = ~(~HC + ~m + m'), over both
16-bit halves of the field in one end-around-carry sum. A zero Δ leaves the segment exactly as
received, so a server-initiated flow (inserted with Δ = 0) passes untouched and a checksum field
of 0xFFFF is never turned into 0x0000. Both fields lie ahead of the checksum in the header, so
nothing is buffered for the rewrite.

ICMP errors (R9)
~~~~~~~~~~~~~~~~

A router between the proxy and an end host reports a dropped segment with an ICMP error that
quotes the segment's IP header and the start of its TCP header. For a spliced flow the quoted
numbers are in the space of the side the segment was sent to, so the other end would discard the
error, and path-MTU discovery through the proxy would fail. Such an error is therefore rewritten
into the space of the end it is forwarded to:

* an error arriving on a client port quotes a server-to-client segment. Its quoted sequence number
  gets + Δ, and it is forwarded toward the server;
* an error arriving on a server port quotes a client-to-server segment. Its quoted acknowledgment
  number gets − Δ, and it is forwarded toward the client.

A frame is an ICMP error for this rule when all of the following hold:

* it is an Ethernet II frame with at most one 802.1Q tag and EtherType 0x0800, version 4, IHL at
  least 5 (options are skipped), MF clear and a zero fragment offset, and protocol 1;
* the ICMP type is 3 (destination unreachable, any code, "fragmentation needed" being code 4) or
  11 (time exceeded, any code). Every other type is bridged;
* the quoted IPv4 header, which follows the 8-byte ICMP header, has version 4, IHL at least 5
  (its options are skipped), protocol 6 and a zero fragment offset. Its MF bit is ignored, since
  a first fragment quotes the TCP header too;
* the quoted TCP header is quoted at least as far as the rewrite needs: 8 bytes (ports and
  sequence number) on a client port, and 14 bytes (through the flags) with ACK set on a server
  port, because only a segment with ACK set had its acknowledgment number shifted.

A quoted byte counts only when its whole 16-bit lane word lies inside the outer IPv4 total length
and inside the frame. A frame that fails any condition is bridged unchanged without a lookup. That
covers another ICMP type, a quoted fragment with a non-zero offset, a quoted protocol other than
TCP, a quote cut short before the field (RFC 792 requires only 8 bytes of the quoted datagram),
an ICMP error inside a fragment, and a second VLAN tag. The outer IPv4 addresses, the outer and
quoted IPv4 header checksums and the ICMP checksum are not checked.

The quoted tuple is made canonical from the quoted segment's direction. On a client port the
client is the quoted destination (address and port) and the server the quoted source, and on a
server port the client is the quoted source. The tuple is looked up with a plain ``OP_LOOKUP``,
which counts in ``KC_LOOKUPS`` and clears the entry's age on a hit like any other lookup. A hit is
rewritten and forwarded, and counts ``PC_SPLICED`` on the port and ``LC_ICMP_REWRITTEN`` on its
link. A miss is forwarded unchanged and counts ``PC_BRIDGED``, and a lookup error counts
``PC_BRIDGED`` and ``PC_LOOKUP_ERRORS``. The close bits of the entry have no effect and do not
change, and an ICMP error changes no context, so it is cut through like a spliced segment and does
not wait for its good end. With a bad end it leaves with its FCS complemented. The parser
issues the lookup once the quote has arrived as far as the quoted TCP checksum, or has ended, and
the tuple hash is done.

Every checksum that covers the rewritten field is kept correct. When the quoted TCP checksum is
quoted (18 bytes of the TCP header), it gets the RFC 1624 update of the field, which restores the
value its sender computed, and the ICMP checksum is left as it is, because the ones'-complement
sum of the bytes it covers does not change. When the quoted TCP checksum is cut off, the ICMP
checksum gets the same RFC 1624 update instead. So exactly one checksum word changes, as in the
splice rewrite, and a zero Δ leaves the frame exactly as received. The outer and the quoted IPv4
headers, the VLAN tag and every byte outside the field and the one checksum pass unchanged.

Example. A router on the client side cannot forward a 1,500-byte server segment with DF set and
returns type 3, code 4 with next-hop MTU 1,400 to the server address. The quote holds the server's
IPv4 header and the first 8 bytes of its TCP header, with seq = S − Δ as the client saw it. The
client port rewrites the quoted sequence number to S, patches the ICMP checksum for the change,
and forwards the error to the server, which matches it to its socket and lowers its MSS.

In the dual-stack variant the same rule holds for ICMPv6 types 1 (destination unreachable),
2 (packet too big) and 3 (time exceeded), any code, in an IPv6 frame whose next header is 58 and
that quotes an IPv6 header whose next header is 6. A frame with an extension header in front of
the ICMPv6 header or of the quoted TCP header is bridged. The quote is bounded by the outer
payload length. The ICMPv6 checksum covers a pseudo-header, which the rewrite does not change,
so the same single-word update applies. An ICMPv6 error quotes as much of the offending packet as
fits in 1,280 bytes, so its TCP header is normally quoted whole. The quoted IPv6 header must be
quoted whole, 40 bytes behind the 8-byte ICMPv6 header, as the quoted IPv4 header must, and a
quoted byte counts only when its lane word lies inside the frame and the outer payload length.
The quoted TCP header then starts 48 bytes into the ICMPv6 message, its sequence number at
bytes 52 to 55 and its checksum at bytes 64 and 65. The quoted tuple is hashed as an IPv6
segment's is, with the client address first or second on the wire by the quoted direction.

Unchecked TCP toward the servers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proxy answers a client SYN only when it can read the SYN. A client frame that carries TCP in a
form that the parser does not check would otherwise be bridged to the server, so a SYN flood
packed that way would reach the servers untouched. Such a frame is unchecked TCP. On a client port
whose link has the proxy enabled, these frames are unchecked TCP:

* an IPv4 datagram with protocol 6 and MF set or a non-zero fragment offset. A first fragment
  carries the TCP header but not the whole segment, and a later fragment has no TCP header and
  is recognised by protocol 6 with a non-zero offset alone;
* a frame with stacked tags, which the parser does not parse: a first tag with TPID 0x88A8 (an
  802.1ad service tag), or a second tag with TPID 0x8100 or 0x88A8. It is unchecked TCP when the
  EtherType behind its tags (one or two) is IPv4 with version 4, IHL at least 5 and protocol 6,
  fragmented or not, or IPv6 with one of the next headers named in the next item, or when a third
  tag follows the second. Behind stacked tags the IPv6 version field is not checked, so a frame
  with EtherType 0x86DD, a version other than 6 and one of those next headers is unchecked TCP,
  in both variants;
* in the IPv4 variant, an IPv6 frame with version 6 whose next header is 6 (TCP) or an IPv6
  extension header that can stand in front of TCP: hop-by-hop options (0), routing (43), fragment
  (44), destination options (60), mobility (135), HIP (139), shim6 (140) and the experimental
  values 253 and 254;
* in the dual-stack variant, an IPv6 frame with a fragment header whose next header is 6 or one
  of the extension headers named in the previous item, at any fragment offset, an IPv6 frame with
  a routing header whose segments left is not zero, and an IPv6 frame whose extension headers run
  past the parser's walk (below);
* a TCP segment still undecided after 960 lane words.

LINK_POLICY bit 1 ("pass unchecked TCP") decides what happens to them. Clear, which is its value
after reset, drops the frame. Set forwards it unchanged to the server port. Either way the frame
counts ``PC_UNCHECKED_TCP`` on its client port. A passed frame also counts ``PC_BRIDGED``, and a
dropped frame counts nothing else. A drop does not wait for a good end, because it changes no
state. Like the proxy enable bit, the policy bit is taken at the start of each frame.

A dropped frame is read out of the frame buffer at the core rate as if it were forwarded, because
a frame over the oversize limit may be longer than the buffer, and its words are discarded. So a
frame behind it waits as it would behind a forwarded frame of the same length.

Only the client side is checked. Server ports bridge fragments, IPv6 and frames with stacked tags
as before, toward the client. A client-to-server fragment of a spliced flow could not be spliced
anyway, since its acknowledgment number would stay in cookie space, so the drop costs nothing
that worked before. ESP (50) and AH (51) count as protocols other than TCP, because a forged
segment inside them fails the server's integrity check. TCP inside a tunnel (IP in IP, GRE,
IPv6 in IPv4) is bridged as another protocol and is not checked. A TCP header that is malformed
or cut short (data offset below 5, a header that ends beyond the frame or the IPv4 total length,
an IHL below 5) is bridged, because the receiving host discards it.

In the dual-stack variant the parser follows the hop-by-hop options, routing, destination
options and fragment headers as long as the next header
starts within the first 128 bytes after the IPv6 header. A chain that ends in next header 6
without a fragment header is a TCP segment. A chain that still has an extension header to
follow at that limit, or that meets one of the other extension headers named above, may carry
TCP and is unchecked TCP.

The limit holds for every header that the walk reaches, the TCP header included, so a TCP header
or an extension header to follow that starts at byte 128 of the IPv6 payload or later makes the
frame unchecked TCP. The walk reads the first four bytes of each extension header it follows (next
header, length and, in a routing header, segments left), and a frame in which these bytes do not
lie inside the frame and the IPv6 payload length is bridged as malformed. The walk ends at a
fragment header, whose next header decides as above. It also ends at a routing header whose
segments left is not zero, and the frame is unchecked TCP, because its TCP checksum and its flow
are those of the final destination inside the routing header, not of the IPv6 destination address
that the parser reads. Every other byte of an extension header is ignored.

Example. A client SYN behind a hop-by-hop header of 8 bytes and a destination options header of
112 bytes has its TCP header at byte 120 of the IPv6 payload and is answered with a SYN-ACK. With
a destination options header of 120 bytes, the TCP header starts at byte 128, and the SYN is
unchecked TCP.

The IPv4 variant therefore drops IPv6 TCP from the client side by default. A link whose servers
take IPv6 through the IPv4 variant must set the policy bit, and its IPv6 connections then pass
unchecked. Multicast listener queries carry a hop-by-hop header and are dropped by default in the
same way by the IPv4 variant. The dual-stack walk follows their hop-by-hop header to ICMPv6 and
bridges them.

Link controller
---------------

Each link has one link controller with its cookie engine, its pending table of contexts, a side
RAM, a neighbour table and one frame builder. The builder serves both ports of the link, each
with its own slots, frame buffer and output, and builds one frame at a time, so a SYN-ACK can wait
for one server-bound frame already being built (about 35 core cycles).

Pending contexts
~~~~~~~~~~~~~~~~

A context is stored under a Hsiao SECDED code as {check bits, data}, 2,048 contexts of
SECDED(144,135) in the IPv4 variant and 512 of SECDED(369,355) in the dual-stack variant. The
dual-stack code has 14 check bits and gives every data bit a column of weight three, so a data
bit is corrected when the three syndrome bits of its column are set; it fits the 11 block RAMs
that ten check bits would take, and its check and syndrome trees are a third smaller. The side
RAM word keeps two even parity bits, one over its hold tail and hold count and one over its
other data bits, 34 in the IPv4 variant with the write epoch and 33 in the dual-stack variant. A
context read with a single-bit error is corrected and written back, and its operation is issued
again on the corrected value. A context
with an uncorrectable error, or a side word with a parity error, is written back as all zero, a
free context, and its operation is issued again, so it finds the context free. A side word fails
its check when either parity bit fails. What then happens
to the context's held chain and replay is given under *Failed checks (M8)* below.

=========  =============  ==============  ===================================================
IPv4 bits  Dual bits      Field           Meaning
=========  =============  ==============  ===================================================
           354            IPv6            the flow's frames are IPv6
134:103    353:226        client address
102:71     225:98         server address
70:55      97:82          client port
54:39      81:66          server port
38:7       65:34          ISN or Δ        client ISN, replaced by Δ at the server's SYN-ACK
                                          and restored when the insert succeeds
6:5        33:32          state           0 free, 1 SYN-SENT, 2 ESTABLISHING (insert
                                          outstanding), 3 REPLAY (held data being replayed)
4:0                       cookie fields   {slot, key id, MSS index} of the cookie
           31:0           cookie          the cookie ISN, {slot, key id, MSS index} in its top
                                          five bits
143:135    368:355        check bits
=========  =============  ==============  ===================================================

The IPv6 bit is taken from the segment that opens the context, and every frame of the context
follows it. It is not part of the flow, so a context is still matched by addresses and ports
alone. An IPv6 flow whose addresses are both IPv4-compatible (::/96) therefore keeps its IPv6
frames, although its addresses equal those of an IPv4 flow. A dual-stack context keeps the whole
cookie ISN of its validated ACK, where an IPv4 context keeps only the cookie's fields and the
engine recomputes the rest, so that the dual-stack engine serves the client port alone (section
*Hashing*). The 512 × 369 contexts take 11 EBR of the 512 × 36 mode, one more than the 512 × 338
contexts of cookie fields took.

Side RAM word, 2,048 × 55 (IPv4) or 512 × 54 (dual-stack, without the epoch bit, its two parity
bits in bits 53 and 52):

=======  ===========  ===========================================================
Bits     Field        Meaning
=======  ===========  ===========================================================
54       hold parity  even parity over bits [29:11], the hold tail and hold count
53       parity       even parity over bits [52:30] and [10:0]
52       epoch        write epoch of the slot timeline on which the ACK was checked
                      (section *Slot counter writes*), IPv4 only
51:44    opened       low eight bits of the link's tick count when the context opened;
                      in REPLAY, the number of the context's replay (0 to 31)
43:32    deadline     next timer deadline in units of 125 ticks, modulo 4,096
31:30    retries      SYNs retransmitted so far
29:16    hold tail    last cell of the held chain
15:11    hold count   cells held, 0 for no chain
10:9     options      release 2 option bits (zero)
8:0      neighbour    index into the link's neighbour table
=======  ===========  ===========================================================

Neighbour table entry, 512 × 113: {destination MAC, source MAC, VLAN valid, VLAN TCI} as received
on the client port, written when a context opens and read when each frame of that context is
built. So a retransmitted SYN or a timeout RST can be built long after the frame that opened the
flow (R8). Two flows whose MAC pairs hash to one index share the entry, and the later writer wins.

The pending table is read, updated and written back in a five-stage pipeline that takes one
operation a cycle: address, RAM output, correction, update and write. Every operation writes its
next value back, changed or not (R6). The RAM read of an operation misses the writes of the four
operations ahead of it, so no value is forwarded. Instead an operation that finds one of those
four with its own index, and that one will write, is cancelled in the address stage. It passes
the later stages without deciding or writing anything, and its owner issues it again once its
result comes back, five cycles after the issue. A cancelled visit of the timer sweep sends the
sweep back to that index. Two operations of one index that are not cancelled therefore reach the
update stage at least five cycles apart, and each reads the value that the other wrote. Simulation
assertions check that every operation that is not cancelled uses the last value written to its
index, and that none of the same index is left uncancelled behind it. The operations are, in order
of priority at issue: the clear after reset, the end of an insert, a server SYN-ACK or RST, a
client segment, and the timer sweep. A context is matched by its tuple (addresses and ports) only.

No owner issues a second operation before the result of its first, so only operations of different
owners on one index are cancelled: a server segment and a client segment of the same flow, an end
of insert and a repeated SYN-ACK, or any of them and the sweep. That costs the later one about six
cycles. The plan forwarded from both later stages instead (R6). Forwarding in the five stages took
1,108 LUT4 a link in the IPv4 variant and 2,473 in the dual-stack variant, for multiplexers as
wide as a context and its side word, three more flow compares and two more copies of the last
writes (the link controller synthesized out of context with ``synth_ecp5 -nowidelut``, 5,521 and
8,397 LUT4 with forwarding against 4,413 and 5,924 with cancellation).

A retried sweep visit, cancelled or corrected, is made again five cycles after the first at the
earliest, and the visits that the sweep issued behind it are made a second time, each after its
first has written. A second visit of a context that the first fired reads the re-armed deadline and
changes nothing, since deadlines are at least 16 timer units apart. Only a visit issued since the
last rewind sends the sweep back. The sweep keeps an epoch bit, which every rewind flips and every
visit takes with it from its issue, and a retried visit whose epoch is no longer the sweep's was
issued before the last rewind. The sweep, which has gone back to an earlier index, reaches that
visit's index again on its way. Without this rule, two retried visits of neighbouring contexts
with another owner's operation between their results both rewound the sweep, the second before the
sweep had issued again, and the first context waited for the next pass (design review M7). So
every retried visit is made again within its pass, and a due context fires within one pass of the
sweep (below).

The Murphi model of the pending table as built (document *Protocol models*) checks the five
stages, the cancellation, the owners' reissue, the sweep's rewind and the rules of the next section
(without timer deadlines) at one context, and the rewind alone at two.

Failed checks (M8)
~~~~~~~~~~~~~~~~~~

A context that fails its check has lost its flow, state and cookie fields, so the link controller
frees it, as above, and gives its held data up. The failure is found by the first operation that
reads the context, at the latest by the sweep's next visit, within one pass. The side word's hold
tail and hold count keep their own parity bit, and when it passes they still name the chain,
whatever else of the context or side word failed, so a single flipped bit outside those 19 bits
never strands a chain. The operation that reads the failed value, whichever owner issued it, acts
on the chain as the first row below that matches says. The clear after reset is the exception, because it reads the words
left from before the reset, whose cells the hold manager has already returned. The link's running
replay is the one that the link has taken from its replay queue and not yet ended.

====================================================  ==============================================
Case                                                  Held chain
====================================================  ==============================================
hold parity of the side word fails                    left off the free list until a ``core`` reset,
                                                      because nothing names it
hold count zero                                       none
context index is the index of the link's running      handed to the replay, which lets a frame
replay                                                that it is replaying finish, pops that
                                                      frame's cells, frees the rest of the chain
                                                      and ends
any other                                             freed at once (chain operation free)
====================================================  ==============================================

A freed chain returns every cell to the free list and to the link's quota, as every way out of the
hold buffer does, and ``HC_CELLS_FREED`` counts them. No link counter counts a failed check. The
held data is never replayed, and the flow's client sends it again after its retransmission timeout.
When the flow's insert has been answered, those segments hit the splice table and are spliced and
forwarded, since no context holds the flow any more.

A replay acts only on its own flow's context. Each replay has a number from 0 to 31, the write
position of its entry in the link's replay queue counted modulo 32, and no two of the at most 17
replays that are queued or running at once share a number. When the end of an insert moves a
context to REPLAY, it writes the replay's number in the side word's opened field. A replay step
acts only on a context in REPLAY whose opened field holds the replay's own number. A step that
finds anything else writes the context back unchanged, replays, pops and frees nothing of its
chain, and ends the replay, after freeing a chain handed to the replay as in the table. So a flow
that opens the freed context, and any later flow there, keeps its handshake and held data, is
replayed by its own replay with its own Δ, and never receives the held data of the flow that
failed its check.

Client segments
~~~~~~~~~~~~~~~

A client segment that missed the splice table is matched against the pending context at its
index.

==============================================  ============================================
Case                                            Action
==============================================  ============================================
context holds the tuple, RST                    RST to the server, context and chain freed
context holds the tuple, FIN                    refused and counted (``LC_DATA_REFUSED``)
context holds the tuple, payload                held or refused by admission (hold buffer)
context holds the tuple, other                  dropped silently
no match, ACK set, no SYN or RST, valid cookie  context opened, SYN to the server, neighbour
                                                learnt; payload held or refused as above
no match, valid cookie, index held by a         the handshake there ends (RST to its client,
handshake that can be taken (below)             chain freed), then the context is opened as
                                                above
no match, valid cookie, index taken otherwise   dropped, counted as context busy
no match, otherwise                             dropped, counted as invalid ACK
==============================================  ============================================

A context that holds the tuple is one in SYN-SENT or ESTABLISHING here. A context in REPLAY
follows the rules of the hold buffer section.

A reopen candidate whose cookie is valid deletes the old entry (``OP_DELETE``), counts one
``LC_ACK_VALID`` and one ``LC_REOPENED``, and then proceeds as a miss with a valid cookie (S2), so
it also counts ``LC_CONTEXT_OPENED`` or ``LC_CONTEXT_BUSY``. Its payload is
refused, since a late copy of the old connection's first segment looks the same. A reopen
candidate whose cookie is not valid is spliced and forwarded, so the last ACK of a closed flow
still reaches the server (R10). The parser holds the frame until the link controller's verdict,
and verdicts come in order, one outstanding a port.

Context takeover (R19)
~~~~~~~~~~~~~~~~~~~~~~

A flood of valid cookie ACKs toward a server that never answers would otherwise hold every
context of its link for the 15 s of the give-up, and refuse every other handshake meanwhile. So a
valid cookie ACK whose context is held by another flow's handshake may take that context once the
handshake has waited longer than a server is given to answer.

A flow can only be kept in the context at its own index, because the server's SYN-ACK finds it
there by the tuple hash. The oldest handshake that a valid ACK can take is therefore the one at its
index, and it is taken only when it is old enough. A context can be taken when it is in SYN-SENT
(its SYN sent and no SYN-ACK committed) and either a SYN has been retransmitted (retries not zero)
or the link's tick count has advanced by at least 2 since it opened. The tick count is the
link's own count of ticks since core reset, which a TIME_TICKS write leaves alone, like the timer
units, and the side word keeps its low eight bits at the open (opened). The age is read in two
parts, because the eight bits wrap every 256 ticks. A context whose timer unit count has
advanced by 2 or more since its open (the unit count less its first deadline plus 9, modulo
4,096, while retries is zero) is more than 125 ticks old and can be taken. Any younger context
is less than 250 ticks old, and (ticks − opened) modulo 256 ≥ 2 decides. A context in
ESTABLISHING is never taken.

Taking a context costs two operations of the pipeline. The first ends the old handshake as a
give-up does: its client is sent an RST built from the context (cookie recomputed, or taken
from the context in the dual-stack variant, and neighbour entry), no RST goes to the server, the context is freed and ``LC_CONTEXT_TAKEN`` counts it. The
ACK's operation is then issued again and opens the freed context as on a free one, with its SYN to
the server, the neighbour learnt, ``LC_ACK_VALID`` and ``LC_CONTEXT_OPENED``. A reopen candidate
with a valid cookie takes a context the same way after its delete.

A handshake is protected for more than one tick after its context opens and for at most two.
At the default tick of 1 ms, a server whose SYN-ACK reaches the link controller within 1 ms of
the opening always completes, whatever arrives at that index meanwhile. The SYN waits for the
builder in the action queue, at most 16 actions and 8 slots ahead of it, 24 frames or about
16 µs at the server port's line rate, and a SYN-ACK takes about 2 µs through the parser and the
check, so the bound is met by a server that answers within about 980 µs of receiving the SYN.
A server that answers between 980 µs and 1 ms is covered only when no valid ACK of the flood
reaches its index in the last 20 µs of the protection, which the flood at full rate does with
probability 1.5 %.

The flood's own handshakes are protected the same way, and this decides what a legitimate ACK
finds. The arithmetic at the highest rate of one client port:

==================================================  ====================================
Figure                                              Value
==================================================  ====================================
valid ACKs of the flood, 64-byte frames             1.488 M a second
contexts of the link, indexed by the tuple hash     2,048
flood ACKs at one index                             λ = 727 a second
mean gap between them                               τ = 1/λ = 1.376 ms
protection of a handshake, mean                     1.5 ms (between 1 and 2 ticks)
share of time an index is protected                 1.5 / (1.5 + 1.376) = 52 %
legitimate ACK admitted, first try                  48 %
admitted within three independent tries             1 − 0.52³ = 86 %
==================================================  ====================================

Under the flood every index holds a flood handshake. Each is protected for its 1 to 2 ticks, and
the first flood ACK to its index after that takes it, on average 1.376 ms later. A legitimate ACK
that arrives while the handshake at its index is protected is refused as context busy, with no
RST, and the client's next segment that carries the cookie (its first data, or a retransmission
of it) tries again. So the target holds for every legitimate handshake that gets its context, and
only 48 % of legitimate ACKs get it at the first try while the flood runs at the full rate. No rule
on hashed contexts does much better: any age that protects a legitimate handshake for 1 ms
protects the flood's handshakes as long, and admits at most τ / (τ + 1 ms) = 58 %. Only a table in
which any context could hold any flow would reach the target outright, since 2,048 contexts
emptied oldest first last 2,048 / 1.488 M = 1.376 ms each, longer than the 1 ms a server is given.

The flow model's flood study (run record *SYN floods and valid-ACK floods on one link*) follows
this rule and finds 46.7 % of legitimate handshakes completed and none taken, with no frame lost
at the parser. With the 512 contexts of the dual-stack variant, λ is 2,906 a second and the
arithmetic gives 0.344 / (0.344 + 1.5) = 19 %, and the study 17.0 %.

These figures assume that the link controller takes every ACK at the port's rate. A takeover
recomputes a cookie (in the IPv4 variant) and builds two frames, the RST to the old client and the
SYN to the new server. The link unit test ``takeover_flood`` measures 66.1 core cycles a takeover
(65.3 in the dual-stack variant), with 200
valid ACKs back to back that each take a context and both ports always ready, against the
60.5 cycles in which a minimum frame arrives. ACKs that all took contexts would therefore
outrun the link controller by 8.5 %, and the segments that it cannot take are dropped at the
parser as segment drops (``PC_SEGMENT_DROPS``), a legitimate ACK among them. In the flood above
about half of the ACKs are refused as busy, which costs no frame. The same test then sends 200
ACKs of which every second takes a context and every other finds a protected one, and measures
48.8 cycles an ACK, inside the 60.5 cycles of the port. A flood in which well over half of the
ACKs take contexts is faster than the link controller. The flood study does not model the link
controller's action queue and frame builder.

Server segments
~~~~~~~~~~~~~~~

A server SYN-ACK that matches a context in SYN-SENT with ack = client ISN + 1 is checked in the
pipeline, the cookie is recomputed from the context (read from it in the dual-stack variant), and
the pipeline then commits
Δ = server ISN − cookie ISN in place of the client ISN and moves the context to ESTABLISHING. The
flow is inserted with Δ. Only when the insert is answered with success is an ACK sent to the
server, so every server segment that follows the ACK hits the splice table. The context is then
freed, or moves to REPLAY when it holds data, and its held frames follow the ACK (hold buffer
section).
A refused insert, or one answered with an error, sends an RST to the server and one to the client
instead of the ACK and counts ``LC_INSERT_REFUSED``. A link has one insert outstanding at a time,
and a further SYN-ACK waits. While the insert is outstanding, the client ISN and the cookie ISN
of the flow are kept in the link's insert tracker, because the context holds Δ. A SYN-ACK with
another ack, without a context, or whose context changed between check and commit is dropped and
counted. When the insert is answered with success, the context is freed with the client ISN
written back over Δ from the insert tracker, so it keeps the flow, the client ISN and the cookie
fields, or the whole cookie in the dual-stack variant, until another flow opens it. A repeated
SYN-ACK uses them.

A server RST that matches a context in SYN-SENT or ESTABLISHING sends an RST to the client and
frees the context. A server RST without a context is dropped and counted.

Repeated SYN-ACK (M2)
~~~~~~~~~~~~~~~~~~~~~

A server repeats its SYN-ACK when the proxy's ACK is lost, and a server that dropped its
half-open connection answers a retransmitted SYN with a new ISN. Either SYN-ACK hits the entry
that the first one inserted. Forwarded and spliced, it would give the client a SYN-ACK in a wrong
space, and after a new ISN every later server segment would be shifted by the old Δ. So a server
SYN-ACK that hits (``SEGMENT_SERVER_SYNACK_HIT``, with the hit's Δ) is consumed by the link
controller and checked against the context at its index:

======================================================  ========================================
Context at the index                                    Action
======================================================  ========================================
SYN-SENT, holds the tuple, ack = client ISN + 1         committed and inserted as a SYN-ACK that
                                                        missed (above), ``LC_SERVER_SYNACK``
free, holds the tuple, ack = client ISN + 1, new Δ      ACK to the server without an insert,
equal to the hit's                                      entry unchanged,
                                                        ``LC_SYNACK_REPEATED``
free, holds the tuple, ack = client ISN + 1, new Δ      Δ committed and the entry overwritten
different from the hit's                                (``OP_INSERT``), then the ACK to the
                                                        server, ``LC_SYNACK_REPEATED``
any other                                               dropped, ``LC_SEGMENT_DROPS``
======================================================  ========================================

The new Δ is the SYN-ACK's sequence number minus the cookie ISN, which is recomputed from the
tuple, the client ISN and the context's cookie fields, or read from the context in the dual-stack
variant, as for a first SYN-ACK. A dual-stack SYN-ACK repeated with the first ISN therefore always
finds Δ unchanged, also after a host write to the slot counter (section *Cookies*). An IPv4 one
does so for at least 128,000 ticks after the ACK (section *Slot counter writes*). A free context
qualifies only with its flow, client ISN and cookie fields as the successful insert left them,
so the ack must acknowledge the client ISN of the handshake that made the entry, and an ACK with
another ack, or one to a SYN-ACK whose context was opened since by another flow, is never sent.
The ACK is the one of the first handshake: sequence number client ISN + 1, acknowledgment
number the SYN-ACK's sequence number + 1, built from the neighbour entry. Either way the context
is committed like a first SYN-ACK's and goes to ESTABLISHING. When Δ is unchanged, the insert
tracker skips the insert and ends at once, so the ACK is sent and the context freed again within
a few cycles, and the entry, its close bits and its age are not touched. When Δ has changed, the
insert overwrites Δ and clears the close bits, and the ACK follows the insert's answer as for a
first SYN-ACK, or a refusal resets both ends. The table's
first row is a SYN-ACK that answers a pending handshake while an entry of the tuple is still in
the table, and overwrites it.

A server SYN-ACK that hits the zero-offset entry of a server-initiated flow, which happens only
in a simultaneous open, finds no context of its flow and is dropped and counted, where it was
forwarded unchanged before this rule.

Both repeated rows wait, like a commit, for the link's one insert to be free. A free context that
a give-up or an RST freed also keeps the tuple and the client ISN, so a SYN-ACK that acknowledges
a handshake given up meanwhile would qualify when an entry of the tuple is in the table. A given-up
handshake of a tuple and an entry of the same tuple exist together only when a server SYN
inserted that entry or when an RST met an outstanding insert (below), so this is not guarded.

Insert answers of freed contexts (M6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A client RST or a server RST can meet a context whose insert is outstanding. It is handled as
above, with the client ISN and the cookie taken from the insert tracker, and the context is
freed. The insert still completes, and its answer then sends neither the ACK nor the RSTs of a
refusal. When the answer says that the insert placed or overwrote the entry (``STATUS_HIT``), the
insert tracker deletes the tuple (``OP_DELETE``) before it takes the next insert, so the next
connection on that tuple is not spliced with the old Δ. A refused or errored insert placed
nothing and sends no delete. The tracker knows that the context was freed because the context
is no longer in ESTABLISHING when the insert's answer reaches the pipeline.

Whether a server RST meets the context or, once the insert has placed the entry, hits the splice
table and is spliced to the client depends on the order in which the lookup engine admits the
two. That order is free. A server segment admitted between the insert and the delete is spliced
with the Δ of the insert. The C++ flow model answers every insert before it takes the next frame,
so it never shows this case.

Server handshake timers
~~~~~~~~~~~~~~~~~~~~~~~

Timer deadlines are kept in units of 125 ticks. The unit count is ticks since core reset divided
by 125, and a TIME_TICKS write leaves it alone. When a context opens at unit *u*, its first
deadline is *u* + 9: the first SYN retransmission goes 1,001 to 1,125 ticks after the SYN,
1,000 ticks rounded up to the next unit boundary plus one unit. Each later deadline is the
previous deadline plus the interval: 16 units (2,000 ticks) to the second retransmission,
32 units (4,000 ticks) to the third, and 64 units (8,000 ticks) to the give-up. At the give-up
the client is sent an RST and the context is freed. So the SYN goes out at about 0, 1, 3 and 7 s
and the give-up comes at about 15 s after the first SYN, 125 ticks later at most.

A context is due when the unit count has reached its deadline, compared modulo 4,096 (a deadline
up to 2,047 units in the past is due). A sweep visits the link's contexts continuously, one a
cycle whenever the pipeline has no other operation, and fires a due context at its first visit, or
at that visit's repeat within the same pass when the visit is retried, so within one pass of the
sweep (2,048 cycles or 23 µs in the IPv4 variant and 512 cycles in the dual-stack one, longer
while other operations take the pipeline). The frames of contexts due in the same unit therefore
leave in the sweep's order from wherever it stands. The C++ flow model fires them at the unit boundary in index order. The order
is free, and the testbench does not depend on it. Timers keep running while the link's proxy is
disabled.

Frames built by the proxy
-------------------------

Every built IPv4 frame has IPv4 header 0x45, TOS 0, identification 0, flags DF (0x4000), TTL 64,
protocol 6 and a correct header checksum, a TCP urgent pointer of 0 and a correct TCP checksum.
Every built IPv6 frame has version 6, traffic class 0, flow label 0, next header 6 and hop limit
64, and no extension header, whatever the frames that led to it carried. Its payload length is the TCP
header and options, 24 bytes with the MSS option and 20 without. Built frames leave unpadded, and
the TX MAC pads them.

=============  ===========  ===================  ===============  ==========  ========  ================================
Frame          Sent on      MAC dst, src; VLAN   IP src, dst      seq         ack       Flags, window, options
=============  ===========  ===================  ===============  ==========  ========  ================================
SYN-ACK        client port  SYN's src, dst; SYN  server, client   cookie ISN  ISN + 1   SYN ACK, SYN-ACK window, MSS
SYN            server port  neighbour dst, src   client, server   client ISN  0         SYN, SYN window, MSS
ACK            server port  neighbour dst, src   client, server   ISN + 1     S + 1     ACK, SYN window
RST to server  server port  neighbour dst, src   client, server   ISN + 1     0         RST, 0
RST to client  client port  neighbour src, dst   server, client   cookie + 1  ISN + 1   RST ACK, 0
=============  ===========  ===================  ===============  ==========  ========  ================================

ISN is the client ISN, S the server ISN and cookie the cookie ISN. The neighbour entry is the one
learnt from the validated ACK, {destination MAC, source MAC, VLAN} as received on the client
port. The MSS option carries MSS table entry *i* of the cookie's MSS index, and the TCP data
offset is 6 with it and 5 without. A link's client builder has eight frame slots. A SYN-ACK
whose hash completes while all eight are taken is dropped and counted (``LC_SYNACK_DROPS``), and
server-bound frames wait for a slot. ``LC_SYNACK_SENT`` counts a SYN-ACK when its last word leaves
the builder. The neighbour entry is read when each frame is built, so a later flow that overwrites
the entry changes the MAC addresses of frames built after it.

Hold buffer
-----------

Client data that reaches a context before the server's SYN-ACK is held in the hold SRAM and
replayed to the server once the flow is in the splice table. One hold-buffer manager serves the
four links. Its link engine admits frames and carries out each link's chain operations one at a
time in the order the link controller issued them, a writer for each client port takes the
port's held frames from its parser, and its replay engine copies the head frame of a replaying
link into that link's replay buffer, one frame at a time and the links in turn. Each link's sender
then builds the frame's segments from its buffer, so the four server ports replay side by side.

Cells and chains
~~~~~~~~~~~~~~~~

The hold SRAM is one 2M × 36 device, 16K cells of 128 words, 512 bytes of frame data a cell.
Cell *c* occupies words 128c to 128c + 127, so a word address is {cell[13:0], word[6:0]}. A
word carries four frame bytes in bits [31:0], the earliest in [31:24], and one spare bit a byte
lane in bits [35:32]. The controller writes all four byte lanes of every word.

A held frame is stored whole, from the destination MAC to the last byte inside the IPv4 total
length or the IPv6 payload length, in one to three cells, because the parser has verified its end
and checksum before the frame is written. Ethernet padding is not stored. The stored length *L* is the payload offset
plus the payload length. Word 0 of the first cell is the frame's header word:

=======  ===================  ============================================================
Bits     Field                Meaning
=======  ===================  ============================================================
35:32    zero
31:30    zero
29:23    TCP offset           offset of the TCP header in the frame, in bytes
22:19    chunks               number of payload chunks, ceil(payload length / 128)
18:11    payload offset       offset of the TCP payload in the frame, in bytes
10:0     length               *L* in bytes
=======  ===================  ============================================================

Frame byte *j* is in word 1 + ⌊*j* / 4⌋ of the frame, counted on through the frame's cells in
chain order (word 128 of a frame is word 0 of its second cell), at bits [31 − 8(*j* mod 4) −:
8]. Bytes of the last word beyond *L* are zero. A frame takes *n* = ⌈(1 + ⌈*L* / 4⌉) / 128⌉
cells, one for *L* up to 508 bytes, two up to 1,020 and three up to 1,532. A frame with *L*
above 1,532 is never held (it is refused as below and counts ``LC_DATA_REFUSED``). An untagged
1,514-byte frame takes 380 words and a tagged 1,518-byte frame 381, so every frame of the
Ethernet maximum fits in three cells.

Payload chunk *k* covers payload bytes 128k to 128k + 127, the last chunk possibly shorter. Its
partial checksum is the 16-bit one's-complement sum of its bytes taken as big-endian 16-bit
words, an odd last byte padded with a zero byte, folded with end-around carry and not
complemented (a chunk of zero bytes sums to 0x0000). It is kept in the spare bits of words
4k + 1 to 4k + 4 of the first cell, most significant nibble first, so sum bits [15:12] are bits
[35:32] of word 4k + 1. Spare bits that hold no sum are zero. A frame has at most 12 chunks, so
the sums take the spare bits of words 1 to 48 at most. Because a byte lane's spare bit is written
with its byte, the manager keeps the frame's words 1 to 48 on chip while the frame streams in,
writes the rest as it arrives, and writes words 1 to 48 with their sums and then word 0 once the
frame has ended.

Free cells and per-flow chains share one link RAM of 16K × 14 bits, where entry *c* names the
cell after *c*. A flow's chain is circular: the link of its last cell (its tail) names its first
cell (its head). The flow's context keeps only the tail and the number of cells held, in the
side RAM's hold tail and hold count fields, and a count of zero means no chain. The free list is
a linear list of the same links with a head, a tail and a count kept in the manager. After a
``core`` reset the manager writes entry *c* = *c* + 1 for every cell, 16,384 cycles (182 µs),
and sets the free head to 0, the free tail to 16,383 and the free count to 16,384. The link RAM
is changed only by these operations, each done whole before the next:

================  ==================================================================
Operation         Link RAM accesses
================  ==================================================================
take *n*          cells *c*\ :sub:`1` to *c*\ :sub:`n` are the first *n* cells of the free
                  list, which are already linked in that order; the free head becomes the
                  link of *c*\ :sub:`n`
append            the taken cells join the chain with tail *t*: with an empty chain the
                  link of *c*\ :sub:`n` becomes *c*\ :sub:`1`, otherwise the link of
                  *c*\ :sub:`n` becomes the head (the link of *t*) and the link of *t*
                  becomes *c*\ :sub:`1`. The tail becomes *c*\ :sub:`n`
read head         the head is the link of the tail
pop *n*           the first *n* cells of the chain, one frame, leave it: unless they were
                  the whole chain the link of the tail becomes the link of the frame's last
                  cell. They join the free list
free              the whole chain joins the free list with one link write, because its tail
                  names its head: the link of the free tail becomes the head and the free
                  tail becomes the chain's tail
================  ==================================================================

A flow can hold at most 15 cells (the per-flow limit is four bits), and the hold count field
has five bits.

Admission
~~~~~~~~~

A client segment is a candidate for holding when it matches a context that waits for the server
(below), carries payload and has none of SYN, FIN and RST set. Its frame needs *n* cells and
*L* bytes as above. It is admitted only when every check below passes, and the first check that
fails refuses it and counts its cause on the link:

===  ======================================================  ==========================
#    Check                                                   Refusal counted in
===  ======================================================  ==========================
1    *L* is at most 1,532 bytes, the TCP offset is at most   ``LC_DATA_REFUSED``
     127 bytes, and the payload offset is at most 140 bytes
2    the flow's hold count plus *n* is at most the flow      ``LC_HOLD_REFUSED_FLOW``
     cell limit (HOLD_LIMITS [19:16])
3    the token bucket holds at least *L* bytes               ``LC_HOLD_REFUSED_RATE``
4    the link's cells in use plus *n* are at most the link   ``LC_HOLD_REFUSED_QUOTA``
     cell quota (HOLD_LIMITS [13:0])
5    the free list holds at least *n* cells                  ``LC_HOLD_REFUSED_CELLS``
===  ======================================================  ==========================

The TCP offset and the payload offset are the numbers of frame bytes ahead of the TCP header and
ahead of the TCP payload, counted from the first byte of the destination MAC address, so a VLAN
tag counts. They are the fields of the header word above. The TCP offset must fit the field's
seven bits. The payload offset limit keeps every replayed segment within 268 bytes, which keeps the
latency budget of a 64-byte frame sent right behind it (section *Latency at the pins*, design
review R27). Both position checks apply in both variants, but only an IPv6 segment with extension
headers can fail them. An IPv4 TCP header starts by byte 78, and an IPv4 payload starts by byte 138 even
with a tag, 40 bytes of IPv4 options and a 60-byte TCP header. An IPv6 payload starts after byte
140 when the extension headers and the TCP header together are longer than 86 bytes, or 82 bytes
behind a tag. Its payload offset is 54 or 58 plus a multiple of four, so an IPv6 segment whose
payload starts at byte 138 can be held, and one whose payload starts at byte 142 is refused.

An admitted frame takes *L* bytes from the bucket and *n* cells from the free list, is appended
to the flow's chain and counts ``LC_DATA_HELD``. A refused segment is dropped. It still counts
``PC_CONSUMED``, and the context, its chain and the flow are unchanged, so the client sends the
data again after its retransmission timeout and a later copy may be held. Held frames that
follow a refused one are replayed after the gap, which the server buffers as out-of-order data.

The token bucket is shared by the four links and counts stored bytes, *L* a frame. It gains
HOLD_RATE / 256 bytes every core cycle, up to HOLD_BURST bytes, and is full after a ``core``
reset. The rate of 1.2 Gb/s is 1.2 × 10\ :sup:`9` / 8 / 90 MHz = 1.667 bytes a cycle, 426.7 in
units of 1/256 byte, and the reset value 426 gives 1.198 Gb/s, the largest rate not above the
requirement. The burst of 65,536 bytes holds about the first flight of four clients (an initial
window of ten 1,460-byte segments each) and refills in 437 µs. Written and read once, 1.2 Gb/s of
held data takes 2.4 Gb/s of the 3.0 Gb/s that the hold SRAM gives at 70 % efficiency.

The link's cells in use are the cells taken for it and not yet returned. The default quota of
4,096 cells a link gives each link a quarter of the cells, so one link cannot take another's.
The default per-flow limit of 3 cells holds one frame of the Ethernet maximum or three smaller
frames.

The flow model does not model the token bucket, which depends on timing, and its testbench
keeps held data below the burst.

Waiting contexts
~~~~~~~~~~~~~~~~

A context waits for the server in SYN-SENT and while its insert is outstanding (ESTABLISHING).
For a client segment that matches a waiting context:

* data that passes admission is held, and data that fails it is dropped;
* a FIN (with or without data) is refused and counted (``LC_DATA_REFUSED``) and dropped;
* a pure ACK is dropped silently;
* an RST sends an RST to the server and frees the context and its chain (``LC_CLIENT_RST``).

The parser keeps every client segment that misses the splice table with payload and none of SYN,
FIN and RST in its frame buffer until the link controller's verdict, hold or drop, as it does a
reopen candidate. Such a segment waits for room in the segment channel rather than being dropped
when the channel is full. The link controller decides in two operations of its pending table. The
first matches the context and checks the frame length and the flow limit. The manager then
checks the rate, the quota and the free cells and takes the cells, and the second operation
appends them to the chain if the context still holds the flow. If a timer, an RST or a drain
has freed it meanwhile, the cells are returned, and the segment is dropped and counted
(``LC_DATA_REFUSED``), or forwarded spliced if it hit the splice table. After the append the
verdict hold is given, and the parser streams the frame to the manager at one lane word a cycle,
ahead of the frames behind it. Each client port's writer writes the port's frames in the order
of their appends, and the four writers work at once, so held data of all four ports can arrive
at line rate. A replay of a link waits only until the link's own appended frames ahead of it
have been written and confirmed.

The segment that opens a context keeps its payload: the context is opened and the SYN sent first,
and the payload is then a candidate against the new context. So an opening ACK with data counts
``LC_CONTEXT_OPENED`` and then ``LC_DATA_HELD`` or one refusal. An opening ACK with FIN and data
opens the context and counts ``LC_DATA_REFUSED``. One with FIN and no data opens the context, and
its FIN is dropped uncounted.

Replay
~~~~~~

When the insert of a flow has been answered with success, the link controller sends the ACK to
the server as before. A context with an empty chain is then freed. A context that holds cells
moves to a fourth state, REPLAY (state 3), in which it stays allocated until its replay has
drained, and no timer fires and no takeover takes it. It keeps the flow, the client ISN and the
cookie fields as a successful insert leaves them, and Δ is kept with the link's replay, whose
number the context keeps in its side word (section *Failed checks (M8)*). A server
SYN-ACK that hits while its context is in REPLAY finds no free context and is dropped
(``LC_SEGMENT_DROPS``). The held frames are replayed to the server in chain order, each as
one segment a payload chunk, chunk 0 first. The flow's ACK leaves the server port ahead of the
first replayed segment, because the replay of a flow starts only when its ACK has left the frame
builder and the server port's egress takes a waiting frame of the builder ahead of a replayed
segment. The link replays one flow at a time, in the order of their inserts' answers, and a
flow's replayed segments may leave the server port before or after built frames of other flows
of the link.

Replayed segment *k* of a held frame with payload length *P* carries payload bytes 128k to
min(128k + 128, *P*) − 1. Its bytes are the held frame's bytes up to the payload offset, that is
the MAC addresses, the VLAN tag, the IPv4 header with its options (or the IPv6 header with its
extension headers) and the TCP header with its options, followed by the chunk's payload, with
these fields changed:

==========================  ====================================================================
Field                       Value in segment *k*
==========================  ====================================================================
IPv4 total length           IHL × 4 + TCP data offset × 4 + the chunk's payload length
IPv4 identification         the held frame's identification + *k*, modulo 2\ :sup:`16`
IPv4 header checksum        computed afresh over the segment's IPv4 header, options included
IPv6 payload length         the extension headers' length + TCP data offset × 4 + the chunk's
                            payload length
TCP sequence number         the held frame's sequence number + 128k, modulo 2\ :sup:`32`
TCP acknowledgment number   the held acknowledgment number + Δ, when ACK is set (the splice
                            rewrite's rule); unchanged when it is clear
TCP flags                   the held flags, with PSH cleared in every segment but the last
TCP checksum                computed afresh: the one's complement of the one's-complement sum
                            of the pseudo-header (source and destination address, zero,
                            protocol 6, TCP length, in the IPv4 or the IPv6 form), the TCP
                            header with the fields above and the checksum field taken as zero,
                            and the chunk's partial sum
==========================  ====================================================================

Every other byte is copied, the window and urgent pointer included. The segment leaves unpadded,
and the TX MAC pads it to 60 bytes. Every word of a segment is in its link's replay buffer (below)
before the segment is offered, so it enters the TX FIFO at one lane word a cycle and cannot
underrun. The largest replayed segment is 266 bytes (138 bytes of headers with a tag and the largest options,
and 128 of payload), and an untagged segment without options is 182 bytes. An IPv6 segment
is 202 bytes untagged without extension headers or options, and at most 266 bytes, as an IPv4
one. Admission refuses data whose payload starts after byte 140, and an IPv6 payload offset is 54
or 58 plus a multiple of four, so a held IPv6 payload starts by byte 138. ``LC_REPLAY_SEGMENTS``
counts a replayed segment when its last word is taken by the server port's egress arbiter, and
``PC_LOCAL_SENT`` counts it with the built frames.

The replay of a held frame reads its word 0, its header words and the words of its chunk sums
once, and then the rest of the frame in word pairs. The frame's cells are popped from the chain
only after its last segment has been read from the replay buffer, and so after all its words have
been read from the hold SRAM, and no cell is reused while it is being read.

Each link's replay buffer is one EBR of 512 words of 32 bits. Frame word *w* of the held frame is
kept at address *w* (words 1 to 383), and the changed fields of chunk *k* at addresses 384 + 8k to
388 + 8k, two 16-bit fields a word, high half first: the total length and identification, the
IPv4 header checksum and the upper half of the sequence number, its lower half and the upper half
of the acknowledgment number, its lower half and the data offset and flags word, and the TCP
checksum with the segment's last lane word. The sender puts the three IPv4 fields at bytes 2, 4
and 10 of the IP header whatever the frame, so for an IPv6 frame the identification's field
carries the payload length, and the other two carry the frame's own bytes 2 and 3 and 10 and 11. The engine starts a link's frame only once the link's
sender is idle, and hands the frame to the sender as soon as the header words and every chunk's
fields are written, while it copies the rest. The sender makes the segments one after another, a
lane word a cycle, reading one buffer word for every lane word, the held frame's own or a changed
field, and starts a segment only once the copy has written the segment's last word. A frame waits
in its buffer until the server port's egress has taken each segment (section *Egress*), while the
engine copies the head frames of the other links. A copy that an ``sram`` reset ends stops the
sender after the segment it is sending, and the frame is replayed again from its first segment.

While a context is in REPLAY, every client segment of the flow goes to the link controller even
when its lookup hits, and:

* data joins the chain under the admission checks (a refused segment is dropped);
* a FIN is refused and counted (``LC_DATA_REFUSED``) and dropped;
* a pure ACK is spliced and forwarded;
* an RST is spliced and forwarded and ends the replay: the frame being replayed at that moment is
  still sent, and the rest of the chain and the context are then freed (``LC_CLIENT_RST``).

A replay has drained when the chain is empty at the link controller's check and every replayed
segment of the link has been taken by the server port's egress arbiter into the TX FIFO. Only
then is the context freed, and the flow's later client segments are spliced and forwarded.
The check and an append are operations of the context in the pending-table pipeline, so an
append that comes before the check is replayed in the same replay, after the cells ahead of it.

For the client port to send a flow's segments to the link controller, it learns from the link
controller whether the link holds data. The link holds data while any of its cells is in use or
a replay of the link has not drained. While it does, every client segment that hits the splice
table with a good end and a good TCP checksum, except a reopen candidate, waits for its end and
is handed to the link controller, which answers with a verdict: forward (spliced), hold or drop.
A segment that matches no context in REPLAY, and no waiting context that holds cells, is forwarded
spliced, as it would have been without the rule. A hit with a bad end or checksum is spliced and
forwarded at once. The C++ flow model replays a flow's chain at once, after the ACK, when the
insert is answered, so a test that sends client data while a replay drains must accept it in
either class.

Ways out
~~~~~~~~

Every way out returns the flow's cells to the free list and to its link's quota. With no other
data held, the free count (HOLD_FREE_CELLS) reads 16,384 afterwards.

=================================  ==========================================================
Event                              Cells and context
=================================  ==========================================================
replay drained                     each frame's cells are popped as it is replayed; the
                                   context is freed at the drain
server RST, waiting context        RST to the client, context and chain freed
client RST, waiting context        RST to the server, context and chain freed
client RST, context in REPLAY      RST spliced and forwarded, chain and context freed after
                                   the frame being replayed
give-up after the third SYN        RST to the client, context and chain freed
retransmission
context taken by a valid ACK       RST to its client, context and chain freed, then opened
(R19)                              for the new flow
hold timeout                       the chain is freed at the SYN retransmission that
                                   HOLD_TIMEOUT names, and counts ``LC_HOLD_TIMEOUTS``; the
                                   context stays and later data may be held again
insert refused or errored          RSTs to both ends, context and chain freed
context fails its check            chain freed unless the hold parity of its side word
                                   fails, after the frame being replayed when the context's
                                   replay is running (section *Failed checks (M8)*)
``sram`` reset                     a chain with a lost frame is freed, or its replay ended,
                                   while its context still holds it (section *Lost frames*)
``core`` reset                     every cell returns to the free list when it is rebuilt
=================================  ==========================================================

The hold timeout frees held data that the client has already sent again. A client's first
retransmission timeout is 1 s (RFC 6298), so data held past the first SYN retransmission, 1,001 to
1,125 ticks after the open, has a newer copy on its way, and the cells are better spent on other
flows. With the default HOLD_TIMEOUT of 1, a link's 4,096 cells hold the data of 1,213 new
silent flows a second at three cells a flow (4,096 / 3 cells / 1.125 s), against 91 a second if
the cells stayed until the give-up at 15 s. HOLD_TIMEOUT 2 and 3 free the chain at the second
and third retransmission (about 3 s and 7 s), and 0 keeps it until the give-up.

Lost frames
~~~~~~~~~~~

A held frame is written after its append, so for a while its context names a chain whose last
frame is not yet in the hold SRAM. An ``sram`` reset can cut that write (section *Resets*), and
the frame is then lost. The chain that the frame was appended to must be freed, but by then the
chain may already have left its context, and another chain, of a new flow or of the same flow,
may have started there. So the link controller keeps a write slot for each appended frame, four
a link, and the hold manager settles the writes of a link in the order of their appends, each
confirmed by its read or lost. An append waits for a free slot. The slot of a frame is marked
freed when an operation of its context ends the chain, by any way out of the hold buffer, by a
failed check, or by the lost frame itself. A lost frame whose slot is not freed therefore
belongs to the chain that its context still holds, and a lost frame whose slot is freed belongs
to a chain that has gone.

The slots are released in append order. A lost frame at the head whose slot is not freed is
handled by an operation of its context, which acts as the first row below that matches says:

==============================  ================================================================
Context                         Chain
==============================  ================================================================
slot freed meanwhile            nothing, the chain has already gone
waiting                         freed at once, and the context is kept
in REPLAY                       the replay ends as for a client RST in REPLAY: the frame being
                                replayed is still sent, and the rest of the chain and the context
                                are freed
==============================  ================================================================

``HC_CHAINS_LOST`` counts every lost frame, whether its chain is freed by it or has gone. A
replay step does not start the next frame of its chain while a slot of its context holds a frame
that is not yet settled, or lost and not yet handled. It waits until a slot changes and is then
issued again, so a lost frame is never read. As in every other way out, a chain that a later flow
or the flow itself starts at the context after the chain of the lost frame has gone keeps its
held data and is replayed as usual.

IPv6 segments
~~~~~~~~~~~~~

In the dual-stack variant, IPv6 segments are held and replayed under the rules above, with the
IPv6 rows of the replay table and the position check of admission. The parser marks a segment
whose TCP header starts at byte 128 or later, and the link controller refuses its data in the
first check of admission (``LC_DATA_REFUSED``). The same check refuses data whose payload starts
after byte 140. The held frame is stored as an IPv4 frame is,
extension headers included, and its header word gives the TCP offset that the replay needs.

The replay engine tells an IPv6 frame by its EtherType, 0x86DD after the source MAC or after the
VLAN tag. Each segment keeps the IPv6 header and every extension header byte for byte, except
the payload length, which is written for the chunk. The TCP checksum's pseudo-header sums the
32 bytes of the source and destination addresses, the TCP length and protocol 6, and no
extension header.

The IPv4 variant builds the hold manager without the IPv6 replay, since its link controllers
never hold an IPv6 frame.

Two unit test phases check the rules above. The
hold manager's ``ipv6_hold_and_replay`` holds untagged and tagged IPv6 frames behind up to
72 bytes of extension headers, one with its TCP header at byte 126 (the deepest that whole
extension headers allow without a tag) and one of 1,532 bytes, and compares their stored words
and replayed segments with the flow model and with field checks of the replay table. It drives
the manager alone, which does not check positions, and it passes. The joined
link controller and hold manager's ``ipv6_held_and_replayed`` (dual-stack variant) holds two
frames of an IPv6 flow, the second with its payload at byte 138, replays them after its IPv6 ACK,
and expects a frame whose payload starts at byte 186 (its TCP header at byte 126 with 40 bytes
of TCP options), one whose TCP header starts at byte 134 and one of 1,533 bytes to be refused
(``LC_DATA_REFUSED``). It passes with the payload offset limit and fails without it.

Protocol rules
~~~~~~~~~~~~~~

The rules below were settled with the flow protocol model and the pending-table model of the
document *Protocol models*, each against a demonstration that breaks it, and the design above
follows them:

* the segment that opens a context keeps its payload, which becomes the first held frame;
* a context with held frames stays allocated after its insert has been answered, in a replay
  state, and the client port learns the replay state from the link controller;
* a replay has drained only when its chain is empty and its last chunk has been taken from the
  built-frame queue into the TX FIFO;
* a cell has one owner at a time. The manager takes a frame's cells at its admission, before the
  append, from the cells that were free when the admission began, and returns them when the
  append finds the context gone. A freed cell goes to the tail of the free list and can be taken
  by the next admission. A freed chain joins the free list with one link write, because its tail
  points at its head;
* a replayed cell is freed only after its payload has been read from the hold SRAM. The model
  assumes this and does not check it.

Egress
------

Each port's egress arbiter serves forwarded frames from its twin's parser and frames built by its
link controller, whole frames at a time, into the port's TX FIFO. Forwarded frames go first, but a
built frame that is waiting is taken at the next frame boundary once eight forwarded frames have
started ahead of it (R2). A forwarded frame that is chosen at a boundary while the TX FIFO holds
more than its drop level (a registered level, one cycle old) is read from the parser at the core
rate and dropped whole, and counted (``PC_EGRESS_DROPS``). A dropped frame counts among the eight
that a waiting built frame lets go first. Built frames are never dropped there.

On a server port the built frames and the link's replayed segments share the built input, and a
waiting built frame goes ahead of a segment. A replayed segment is taken only once the TX FIFO has
read empty for 80 consecutive core cycles with nothing written, or when eight forwarded frames have
started ahead of it. A forwarded frame chosen while the TX FIFO holds only a segment that started
on the empty FIFO is never dropped. It waits at the boundary until the TX FIFO holds no more than
its drop level and is then forwarded. Both rules are derived under *Latency at the pins*.

The TX MAC gathers 32 lane words (64 bytes) of a frame, or its end, before it starts the frame,
so a frame never underruns on a TX FIFO that is being filled at the core rate. It follows every
frame with a gap of 12 bytes, or 11 while the TX FIFO holds more than its gap level, which lies
below the drop level. Both levels are derived under *Latency at the pins*. Shortened gaps alone
absorb 11,900 ppm of clock drift at minimum frames (1 byte in 84) and 650 ppm at 1,518-byte
frames (1 byte in 1,538), against the 200 ppm that two ±100 ppm clocks can differ by (R3), so
drift is worked off before a frame is dropped. A larger drift passes the drop level. An 11-byte
gap is below the 96-bit transmit gap of IEEE 802.3 and above the 64 bits that a receiver must
accept. This is a known deviation.

A forwarded frame and a built frame that wait at the same time may leave in either order, and the
testbench compares each class in its own order. Frames of one class leave a port in the order
they were decided.

SRAM interface
--------------

Each SRAM controller takes requests from ``core`` through an asynchronous FIFO and issues one
address cycle a word, so a pair takes two consecutive cycles. A read is never issued in the cycle
right after a write, so that cycle stays idle as a bus turnaround (below). ADV/LD stays low, and
every access loads its own address. Write data follows its address by two cycles, in the cycle in which the
device takes it. Read data is registered on the ``sram`` capture clock, which lags ``sram`` by a
quarter cycle (1.875 ns), moved to ``sram`` at the next edge and returned to ``core`` through a
second FIFO, both words of a pair in one beat. The ``core`` side takes every response at once, so
a read is issued only while the response FIFO has room for it and for every read already in
flight (12 of 16 entries). The hold device's OE# goes low one cycle ahead of its read data and rises one cycle after the
edge that ends the data cycle, since the capture comes after that edge. The
forwarded clock leaves inverted through an output DDR register, the same I/O path as the other
outputs, so its rising edge reaches the device half a cycle after address, control and write
data change.

No SRAM part or board is named, so the figures below are assumed. The testbench and the SRAM
controller's unit test use them.

=====================================  ========  =====================================================
Figure                                 Value     Note
=====================================  ========  =====================================================
FPGA clock to output pad               4.0 ns    assumed, outputs and forwarded clock alike
Board trace, each way                  0.5 ns    assumed
FPGA input buffer to capture register  1.0 ns    assumed
Output delay *O*, FPGA to device       4.5 ns    4.0 + 0.5
Input delay *I*, device to FPGA        1.5 ns    0.5 + 1.0
SRAM clock to output                   3.5 ns    assumed
SRAM output hold                       1.5 ns    assumed
SRAM output turn-on after its edge     1.0 ns    assumed
SRAM output turn-off after its edge    3.0 ns    assumed
=====================================  ========  =====================================================

Take the ``sram`` edge whose forwarded clock edge makes the device drive a read word. That clock
edge reaches the device at T/2 + *O*, where T is 7.5 ns, and the word is valid at the FPGA pins
from T/2 + *O* + 3.5 ns + *I* to T/2 + *O* + T + 1.5 ns + *I*. The controller captures it at
2T + 1.875 ns, so the capture sees valid data while 4.125 ns ≤ *O* + *I* ≤ 9.625 ns, before the
setup and hold of the capture register are taken off. The assumed figures give *O* + *I* = 6.0 ns, 1.9 ns above the lower edge and 3.6 ns
below the upper one. The testbench case ``splice_data_64_1518``, run with ``--sram-board-ps`` at
other delays, passed at *O* + *I* = 4.2, 6.0 and 9.5 ns and failed at 4.0, 4.1 and 9.7 ns, which
agrees with the window. A board whose delays fall outside it needs another capture phase (CLKOS
phase of the ``sram`` PLL). The transfer from the capture register to ``sram`` has three quarters
of a cycle, 5.6 ns, and routed out of context in 1.15 ns.

The controller releases DQ at the ``sram`` edge after a write data cycle, and that release
reaches the device 3.75 ns after the device's edge that takes the write data. A read issued right
after the write would turn its data on 1.0 ns after that same edge, so both sides would drive DQ
for up to 2.75 ns with the assumed figures. The controller therefore leaves one idle cycle between
a write and a following read. The read data then comes on 1.0 ns after the next device edge,
4.75 ns after the release. A write after a read needs no idle cycle, because the device turns its
output off 3.0 ns after its edge and the write data arrives 3.75 ns after it, 0.75 ns later. An
earlier release was not taken. A falling-edge tristate register would release DQ at the device
edge that takes the write data, with no hold time left for the write. The only tristate DDR
registers in the ECP5 cell library installed here (TSHX2DQA and TSHX2DQSA) need an edge clock and
the DQS write clock, which this interface does not have.

The SRAM controller's unit test measures the time in which both sides drive DQ, with the assumed
figures at both widths, and fails on any overlap. It measures none with the idle cycle, and
2,750 ps on the controller without it (and one of its planted faults removes the idle cycle). The
idle cycles cost at most one cycle for each write request. The run record *Splice SRAM accesses at
line rate* counts them, and both variants stay under two thirds of the bank with them. The hold
bank's 70 % efficiency figure is assumed to cover its idle cycles, since a held chunk is written
and read as runs of words.

Timebase and timers
-------------------

A tick is TICK_CYCLES core cycles, 90,000 (1 ms) after reset. A new value applies at once, and a
tick whose count has already reached it ends in the next cycle. The tick counter and the slot
counter start at zero on a core reset. Every timer of the design counts ticks:

======================================  =================  ============================================
Timer                                   Value              Status
======================================  =================  ============================================
Cookie slot                             64,000 ticks       built; a cookie is accepted for up to two
                                                           slots, 128 s
Key commit hold-off                     150,000 ticks      built
Slot timeline in use                    128,000 ticks      built (IPv4); after the last context opened
                                                           on it, and after the write that retired it
First SYN retransmission                1,000 ticks        built, deadline as above
Second SYN retransmission               2,000 ticks        built
Third SYN retransmission                4,000 ticks        built
Give-up after the third retransmission  8,000 ticks        built, 15 s in all
Timer unit                              125 ticks          built
Hold timeout                            at the SYN         built; HOLD_TIMEOUT names the
                                        retransmission     retransmission, the first (1,001 to
                                        HOLD_TIMEOUT       1,125 ticks after the open) by default
Aging sweep of all buckets              2,000 ticks        built, SWEEP_TICKS
Close linger                            6 to 8 s           built, 3 to 4 sweeps without a hit
Server close                            96 to 128 s        built, 48 to 64 sweeps without a hit
Idle timeout                            3.4 to 4.6 h       built, 6,144 to 8,192 sweeps without a hit
RX clock check window                   16,384 cycles      built: bad after one window outside ±1 %,
                                                           good after two inside (182 µs a window)
Twin port down after a cause            10 ms              built (link monitor)
PHY reset pulse                         10 ticks           built (link monitor)
First MDIO access after a PHY reset     5 ticks            built (link monitor)
PHY status poll                         100 ticks          built (link monitor)
Twin bring-up time (S1)                 5,000 ticks        built (link monitor)
Takeover protection (R19)               2 ticks            built; a handshake is protected for
                                                           more than 1 and at most 2 ticks
======================================  =================  ============================================

Counters
--------

Every event counter is 48 bits wide, is zero after a ``core`` reset, runs freely and wraps. The
counters are listed with their addresses and meanings in the register map of the ports and
registers document. The rules that decide them are these:

* every frame received with 14 bytes or more counts exactly one of ``PC_BRIDGED``,
  ``PC_SPLICED`` and ``PC_CONSUMED`` on its port, and ``PC_BAD_FORWARDED`` in addition when it is
  forwarded with a bad end. The two exceptions are unchecked TCP dropped by the link's policy,
  which counts ``PC_UNCHECKED_TCP`` alone, and a frame dropped whole at a full RX FIFO, which
  counts ``PC_RX_OVERFLOWS`` alone. Unchecked TCP that the policy passes counts
  ``PC_UNCHECKED_TCP`` and ``PC_BRIDGED``. A reopen candidate counts ``PC_SPLICED`` or
  ``PC_CONSUMED`` by its verdict. A frame forwarded after a lookup error counts ``PC_BRIDGED``.
  A rewritten ICMP error counts ``PC_SPLICED`` on its port and ``LC_ICMP_REWRITTEN`` on its
  link, so the two parsers of a link raise that link counter. ``PC_RX_FRAMES`` counts every frame
  received and ``PC_TX_FRAMES`` every frame sent;
* ``LC_ACK_VALID`` counts every valid cookie, including those that find the context busy and
  reopens, and a reopen counts it once. ``LC_ACK_INVALID`` counts every unmatched client segment
  that is not a valid cookie ACK, RSTs included. ``LC_SEGMENT_DROPS`` counts server SYN-ACKs
  without a context, with a wrong ack or whose context changed between check and commit, server
  SYN-ACKs that hit and do not qualify as repeated, server RSTs without a context, and, in
  the IPv4 variant only, a segment marked IPv6, which its parser never hands over. It would also count a summary of a kind that its port never sends, which the parser does not
  produce. A segment without payload or FIN that matches a context counts nothing.
  ``LC_DATA_REFUSED`` counts a FIN on a waiting or replaying context, a frame that would be held
  and is above 1,532 bytes, has its TCP header beyond byte 127 or has its payload beyond byte 140,
  and a frame whose append found its context gone. Every other candidate for
  holding counts exactly one of ``LC_DATA_HELD``, ``LC_HOLD_REFUSED_FLOW``,
  ``LC_HOLD_REFUSED_RATE``, ``LC_HOLD_REFUSED_QUOTA`` and ``LC_HOLD_REFUSED_CELLS``.
  ``LC_SERVER_RST`` and ``LC_CLIENT_RST`` count only segments that match a context. ``LC_CONTEXT_TAKEN`` counts the
  handshakes ended by a takeover, which count neither ``LC_GIVE_UPS`` nor ``LC_CONTEXT_BUSY``, and
  the ACK that took the context counts ``LC_ACK_VALID`` and ``LC_CONTEXT_OPENED`` once each.
  ``LC_SYNACK_REPEATED`` counts server SYN-ACKs that hit and matched a free context as repeated,
  whether or not Δ changed, and ``LC_SERVER_SYNACK`` counts only SYN-ACKs committed on a context
  in SYN-SENT;
* ``KC_LOOKUPS`` and ``KC_HITS`` count plain ``OP_LOOKUP`` requests only, so a FIN or RST
  segment counts once although its close update is a second request. ``KC_INSERTS`` counts
  inserts that placed or overwrote, and ``KC_RELOCATIONS`` one per relocating insert;
* ``KC_AGED_CLOSED`` and ``KC_AGED_IDLE`` count one for every way or stash entry that the aging
  sweep deletes, and ``KC_SWEEPS`` one for every sweep whose last visit starts. The flow
  model keeps ``KC_SWEEPS`` at zero, because its count depends on timing.

The MAC, egress, ECC and error counters (``PC_RX_OVERFLOWS``, ``PC_TX_UNDERRUNS``,
``PC_TX_GAP_SHORTENED``, ``PC_SEGMENT_DROPS``, ``PC_LOOKUP_ERRORS``, ``PC_EGRESS_DROPS``,
``LC_SYNACK_DROPS``, ``KC_ECC_CORRECTED``, ``KC_ERRORS``, ``KC_SWEEPS``,
``LC_HOLD_REFUSED_RATE``, ``HC_SRAM_ERRORS``, ``HC_CHAINS_LOST``) depend on timing, and the flow
model keeps them at zero.

Host interface
--------------

The host reaches the registers over SPI mode 0 at up to 10 MHz. SCK, CS_N and MOSI are
oversampled in ``core``. A transaction starts with CS_N falling and carries, most significant bit
first, a command byte (0x02 write, 0x03 read), a 16-bit register address and then either four
data bytes to write, or one dummy byte followed by four data bytes read on MISO. MISO changes
after the slave has detected a rising edge of SCK, so the master samples it on the next rising
edge. Each transaction reaches one 32-bit register, and CS_N rising before the last bit abandons
it. The register map, the reset values and the order of requests that meet on one register are
given in the ports and registers document.

A counter is read as two words. Reading the low word copies all 48 bits to a snapshot, and the
high word returns the snapshot's upper bits, so a counter read as low then high is consistent.
One snapshot is shared by all counters. The counters live in ``core``, in block RAM. Each
counter's events step an 8-bit LFSR in flip-flops, and a scan folds one counter a cycle into the
RAM, so no event is lost at any rate. A read of a low word takes the scan's next slot for its
counter. The snapshot and ordering rules are given in the ports and registers document.

The design has no register that reads the splice table, the stash or the pending contexts.

Link monitor
------------

The link monitor watches every port and holds a twin port's PHY in reset when its partner port
goes down, so that the far ends of a link see the loss together, while the other links keep
forwarding. A port is up when its RX clock check is good and its PHY reports link. A running port
that is not up is a cause, and its twin's PHY is held in reset (``phy_reset_n`` low). A port that
the proxy holds in reset is never a cause. The twin is released once the causing port is up again
and the twin's reset has lasted at least 10 ticks. Only one port of a link is ever held. When both
ports of a link become causes in the same cycle, the client port counts as the cause and the
server port is held. When both RX clocks of a link stop together, either port may be held, because
each port's clock check counts its windows from its own unit's reset and the units of one domain
may leave reset a cycle apart.

A released port is in bring-up. Its down state is ignored for 5,000 ticks, longer than
1000BASE-T auto-negotiation with its master-slave training, which takes about 3 s. It runs as
soon as it is up, and at the end of the bring-up time it runs whether it is up or not, so a port
that has still not linked then becomes a cause and holds its twin down until it links. Every PHY
is held for 10 ticks at power-up and after a ``core`` reset and then brought up by the same rule,
so two ports of one link can never hold each other down after one cable pull (S1).

The PHYs are managed over two MDIO buses, bus 0 for ports 0 to 3 and bus 1 for ports 4 to 7, at
PHY addresses 0 to 3. MDC runs at 2.25 MHz (20 core cycles a half period). Five ticks after a
PHY's reset is released, its MDIO master configures it with two writes and then reads its status.
A status read reads the interrupt status register, which clears the PHY's interrupt, and the basic
status register twice, because its link bit latches low and only the second read gives the
present state. Status is read after configuration, whenever the PHY's interrupt is asserted and
every 100 ticks. The PHYs of a bus are served in turn. No PHY part is named, so the two vendor
registers below are assumed figures, set as parameters of the link monitor.

==============================  ========  ===========  ==================================================
PHY register                    Address   Value        Use
==============================  ========  ===========  ==================================================
fast link-down control          0x1C      0x0001       written at configuration (assumed)
interrupt enable                0x12      0x0400       written at configuration, link change (assumed)
interrupt status                0x13      read         read and cleared at every status read (assumed)
basic status                    0x01      read         bit 2, link status, read twice (IEEE 802.3)
==============================  ========  ===========  ==================================================

The time from a cable pull to the twin's reset is the PHY's fast link-down time, an assumed
figure, plus the status read that its interrupt starts. The link monitor's unit test held the
twin 2.04 to 2.11 ms after a cable pull with a fast link-down time of 1.95 ms, and 0.1 µs after
the RX clock check reported a lost clock. The top-level testbench case ``reset_rx_domain`` checks
that the twin is held within 320 µs of a stopped RX clock, and it saw both ports of the link up
again 1.02 ms after the clock returned. The case ``partner_loss_twin_down`` pulls a cable with
the same fast link-down time while TICK_CYCLES gives a 1 ms tick, so the status poll comes only
every 100 ms and the interrupt alone can report the loss in time. It saw the twin held 2.04 ms
after the pull. These are far inside the 10 ms of the requirements, provided the PHY's fast
link-down time is below about 9.8 ms.

Resets
------

Every domain has its own reset, asserted asynchronously and released synchronously. Every unit
releases its own copy of each of its domain resets through a local reset bridge, three edges of
its own clock after the domain reset, so that no release path crosses the device (run record
*Full place and route, first attempt*). The units of one domain may leave reset up to one cycle
apart, and each keeps its ports not ready until it has left reset. A
domain reset also resets the far side of every FIFO it crosses, and both sides leave reset together
after a request and acknowledge exchange. While either side is in reset, the FIFO reports full to
its writer and empty to its reader, so no port accepts a transfer while the logic behind it is
in reset. The clock and reset plan gives the sources and timing. What a reset of one domain alone
does to traffic and state follows, as built unless marked.

``rxN`` alone (RXC of port N absent or off frequency, detected at the end of the check window in
which it happens, at most about 184 µs later):

* the RX MAC of port N and both sides of its RX FIFO are held in reset until RXC has been good
  for two whole windows, 364 to 546 µs after it returns, and the words in the RX FIFO are lost.
  The testbench case ``reset_rx_domain`` saw the port take traffic again 456 µs after its clock
  returned;
* a frame cut in the middle is closed on the lane with a bad end, so a forwarded frame leaves the
  twin with a complemented FCS and a consumed frame is dropped;
* the link's pending contexts, the splice table, the other ports and the other links are
  untouched. Port N's TX side keeps sending;
* the twin port's PHY is held in reset by the link monitor, and released by the link monitor's
  rules once port N is up again.

``tx`` alone (tx PLL unlocked):

* the eight TX MACs stop at once, so a frame on the wire is cut short and the partner discards
  it. The TX FIFOs are emptied on both sides;
* meanwhile the egress arbiters cannot write, forwarded traffic backs up through the parsers into
  the RX FIFOs, and frames that find an RX FIFO full are cut and counted as RX overflows. Built
  SYN-ACKs that find their builder's eight slots full are dropped and counted;
* after the reset the TX MAC discards lane words up to the next start of frame, so the tail of a
  frame whose head was lost is never sent. Lookups, contexts and timers run on.

``core`` alone (core PLL unlocked):

* every core unit restarts: counters, keys, link configuration (proxy disabled, so every link
  bridges), tick and slot counters with the slot timelines, pending contexts (cleared in 2,048
  cycles) and the stash;
* the splice table is cleared by writing every bucket header, about 1.5 ms, so every spliced flow
  breaks. The aging sweep then starts again at bucket 0;
* every held frame is lost with its context. The hold manager rebuilds the free list
  in 16,384 cycles (182 µs), and HOLD_FREE_CELLS then reads 16,384;
* every RX FIFO, TX FIFO and SRAM FIFO is reset on both sides. The RX domains are held in reset
  until their clock check has passed two windows again, 364 µs, so no frame is taken before then.
  A frame being sent underruns and leaves with a complemented FCS;
* every PHY is held in reset while ``core`` is in reset and for 10 ticks after, and is then
  brought up under the link monitor's bring-up rule, so every link partner sees its link drop;
* an SPI transaction in progress is abandoned, and the host raises CS_N before the next.

``sram`` alone (sram PLL unlocked):

* the SRAM controllers stop issuing, with CE high, so a pair write can be cut after its first
  word. Their request and response FIFOs are emptied on both sides, and ``sram_in_reset`` is high
  in ``core`` from the reset until both FIFOs are released;
* the lookup engine takes no request meanwhile and answers every request it holds with
  ``STATUS_ERROR``, counted. Only the answer that leaves in the first cycle of the reset keeps
  the status decided before it. A parser forwards an errored frame unchanged and counts it. A link
  controller treats an errored insert as refused and resets both ends. New lookups wait, so TCP
  frames on proxied links back up into the RX FIFOs, and the frames behind them on those ports
  wait too;
* after the reset the engine writes a zero header into every bucket that had a write in flight
  (at most eight, logged as they are issued), reads once to fence those writes, and then takes
  requests again. The flows of those buckets are lost, and every other flow survives, because the
  SRAM keeps its contents. A write leaves the log when a read issued after it returns, and while
  logged writes wait and no read is out the engine issues such a read itself, so a write stays
  logged for about one SRAM round trip. An aging visit in progress is dropped, and the sweep goes
  on with the next bucket. An ``sram`` reset during the clearing after a core reset starts the
  clearing again;
* when the lookups resume, the frames that waited behind them leave back to back, and the TX FIFO
  of a port can pass its drop level. Forwarded frames chosen meanwhile are dropped whole and
  counted (``PC_EGRESS_DROPS``). In the testbench case ``reset_sram_domain`` (seed 1, with the
  levels of commit 64c1073) four frames were lost after the PLL locked again, a 60-byte frame on
  port 4 after 7 µs, and on port 1 a 1,518-byte frame after 18 µs and two 60-byte frames after 23
  and 24 µs. This is a weakness that the design review lists;
* the hold manager takes no admission and issues no hold SRAM request meanwhile. It
  retires every hold SRAM request that has not been answered as an error, counted
  (``HC_SRAM_ERRORS``), and drops every request that its writers have not yet handed over. A
  frame counts as written only when a read issued after its last word has been answered, so
  every frame still being written, or written without that answer, is lost and counted
  (``HC_CHAINS_LOST``). A lost frame writes nothing more. Its chain is freed with its context
  kept, or ends its replay as a client RST does in REPLAY, if the context still holds that
  chain (section *Lost frames*). A frame whose replay meets the reset
  is replayed again from its first segment after it, so the server can receive some of its
  segments twice, which TCP discards as duplicates. Every other held frame survives, because
  the SRAM keeps its contents, and its replay goes on after the reset. Frames waiting for
  admission wait for the reset's end.

Sizes and margins
-----------------

Line rate and lanes
~~~~~~~~~~~~~~~~~~~

A 64-byte frame takes 84 bytes on the wire with its preamble and gap, 672 ns at 1 Gb/s, so a
port receives at most 1.488 M frames a second and the eight ports 11.9 M. A 672 ns frame time
is 60.5 cycles at 90 MHz. The frame without its FCS is 60 bytes, 30 lane words, so the lane is
busy for 30 of the 60.5 cycles and carries minimum frames 2.02 times as fast as they arrive. A
1,518-byte frame is 757 lane words, 8.4 µs of the lane against 12.3 µs on the wire.

Hashing
~~~~~~~

The parser's CRC-32C takes eight cycles of a 60.5-cycle frame time. The cookie engine of a link
serves one hash for each SYN or missed ACK on the client port and one for each server SYN-ACK
that matches a context, at most 2 × 1.488 M = 2.98 M hashes a second. The link controller starts
a hash only once the previous result has left the engine, so hashes start at most every 27 cycles,
and 2.98 M hashes a second take 80.5 M cycles, 89 % of the engine. The engine is also shared with
the recomputation for RSTs to the client, which comes with a give-up, a server RST and a context
takeover. A SYN flood at line rate uses 45 % of it, or 49.6 % at the plan's 30 cycles a hash,
which the run record *SYN floods and valid-ACK floods on one link* assumes. A flood of valid ACKs
that each take a context needs two hashes an ACK, and the link unit test ``takeover_flood``
measures 66.1 cycles a takeover with both ports always ready, against the 60.5 cycles in which
a minimum frame arrives (section *Context takeover (R19)*). In the dual-stack variant the 48-byte message takes seven blocks.
Minimum IPv6 frames (78 bytes, 784 ns, 70.6 cycles) on both ports would give 2.55 M hashes a
second. At a half SipRound a cycle a hash takes 37 cycles and the next can start 39 cycles after
it, 99.5 M cycles a second, more than one engine has. No core that adds at most one 64-bit word to
another in a cycle can keep up with one hash at a time either, because a hash of seven blocks
chains 36 such additions and 2.55 M × 36 is 91.8 M. A core that chained two additions a cycle, a
whole SipRound, met that rate but held the dual-stack link controller at 112 to 116 MHz out of
context against 120, its worst paths in those two additions (run record *Dual-stack link
controller timing and area*). The dual-stack context therefore keeps the whole cookie ISN
(section *Pending contexts*), so a server SYN-ACK and an RST to the client need no hash, and only
the client port's SYNs and missed ACKs do, at most 1.276 M IPv6 or 1.488 M IPv4 hashes a second.
The engine computes a half SipRound a cycle as in the IPv4 variant. An IPv6 hash is accepted
every 39 cycles against 70.6 cycles for a minimum IPv6 frame, 55 % of the engine, and an IPv4
hash every 27 cycles against 60.5, 45 %, which is also what SYN floods of either kind at line
rate take. The link unit test's ``ipv6_syn_flood`` answers 400 IPv6 SYNs at 70.6 cycles each
without a drop or a wait.

Splice SRAM accesses
~~~~~~~~~~~~~~~~~~~~

The splice pair takes one word an access at 133.33 MHz, 133.3 M accesses a second, and the
requirement allows two thirds of them, 88.9 M. The run record *Splice SRAM accesses at line rate*
drives the flow model's table, filled to 80 %, with 11.9 M requests a second, including half a
million new flows a second, each closed by two FINs and deleted later.

=====================================================  ============  ============
Figure                                                 IPv4          Dual-stack
=====================================================  ============  ============
words a lookup of an established flow                  3.25          6.33
words a FIN update                                     3.97          6.96
words a lookup that misses                             2.09          2.27
words an insert                                        6.5           10.7
words a delete                                         4.27          7.38
false tag matches a lookup                             0.027         0.028
second headers a lookup                                0.25          0.29
accesses a second, earlier lookup rule                 43.40 M       81.43 M
accesses a second, lookup and insert rules above       43.67 M       82.04 M
share of the bank, accesses alone                      32.7 %        61.5 %
turnaround cycles a second, at most one a write        2.41 M        3.50 M
share of the bank with turnarounds (limit 66.7 %)      34.6 %        64.2 %
=====================================================  ============  ============

Both variants stay under two thirds, the dual-stack one with 3.4 M cycles a second to spare once
every write request is charged a turnaround cycle (SRAM interface).
An IPv4 flow costs 10.75 words of inserts and deletes and a dual-stack flow 18.1, so the 5 M/s
update cap allows about 465,000 new IPv4 flows a second and 276,000 dual-stack flows, not the
half million the plan gave. The table's read path into ``core`` carries two words a cycle, so an
IPv4 entry is one pair read.

Hold buffer
~~~~~~~~~~~

The hold SRAM moves 32 bits of data an access at 133.33 MHz, 4.27 Gb/s, about 3.0 Gb/s at 70 %
efficiency. Admitted data is written once and read once, so 1.2 Gb/s of held data uses 2.4 Gb/s,
80 % of it. The 16K cells are 8 MB. At 1.2 Gb/s spread over four links, the cells hold 55 ms of
1,518-byte frames (three cells a frame) and 7.0 ms of 64-byte frames (one cell a frame) before
the first refusal (run record *Hold cells with silent servers and small segments*). A server that
answers within that time never sees held data refused at the full rate. With the default quota of
4,096 cells a link, 1,366 silent flows of three 64-byte frames exhaust one link's quota. Without
the hold timeout 91 new silent flows a second would keep it exhausted until their give-up (R13).
The hold timeout at the first SYN retransmission raises that to 1,213 a second, while the other
links are untouched.

A held frame of *L* bytes costs 1 + ⌈*L* / 4⌉ word writes and one read that confirms them, and
its replay reads about as many words again, the header words once a frame and not once a
segment. The manager writes word pairs, reads word 0 and the header words singly and the rest of a
replayed frame in pairs, and makes at most one request a core cycle.
Its writers take turns at the request port, and the replay engine gets every other request while
a writer also waits. While the token bucket's burst lasts, four client ports of 1,514-byte frames
at line rate bring 492 MB/s of held frames, about 123 M word writes a second, 92 % of the
device's 133.3 M accesses, so the writes then come close to its limit. Once the bucket is empty
only 1.2 Gb/s is admitted.

A held frame leaves the parser's frame buffer for the hold manager at one lane word a cycle, after
its verdict. The frames behind it on the same client port wait meanwhile, up to 757 cycles
(8.4 µs) behind a held 1,518-byte frame, which is more than the 4 µs budget of a 64-byte spliced
frame. While its link holds data, a client segment that hits waits for its own end before it is
forwarded, which adds its arrival time, at most 12.3 µs for a 1,518-byte frame, within its 20 µs.

Latency at the pins
~~~~~~~~~~~~~~~~~~~

Forwarded frames are cut through. A spliced client segment is decided once its TCP flags are in,
48 bytes after the start of the frame (448 ns with the preamble), and its lookup has answered.
The lookup reads a header and then an entry pair, and each read crosses to ``sram`` and back.
The TX MAC starts once it holds 64 bytes of the frame or its end. So a 1,518-byte frame leaves
after its lookup and 64 bytes, and a 64-byte frame after its whole arrival (576 ns with the
preamble) and its lookup. The plan estimated about 2 µs of pipeline for both. The testbench case
``latency_64_behind_1518`` measured, first bit in to first bit out with seeds 1 and 2, 1.40 to
1.45 µs for a 64-byte spliced frame right behind a 1,518-byte frame, at most 1.45 µs for the
1,518-byte frames and at most 2.07 µs for a 64-byte frame behind a SYN-ACK. The datapath unit test measured 82 cycles (0.91 µs) from the
first word of a spliced 64-byte frame into the parser to its first word out. Both were measured
before the register slices between the units were added, which add four core cycles (44 ns) to
a forwarded frame's path, one on its RX lane, two between parser and arbiter and one into the TX
FIFO, and two more (22 ns) to the lookup of a spliced frame. Two waits can come on top:

* built frames ahead of it in the TX FIFO. The largest built frame of release 1 other than a
  replayed segment is a tagged IPv6 SYN-ACK with MSS, 106 bytes on the wire (0.85 µs). A
  replayed segment of 128 payload bytes is 206 bytes on the wire untagged without options
  (182 + 4 FCS + 8 preamble + 12 gap, 1.65 µs) and up to 290 bytes (2.32 µs) with a tag and the
  largest options. An IPv6 segment is 226 bytes on the wire (1.81 µs) untagged without
  extension headers or options, and at most 290 bytes (2.32 µs) as well, because data whose
  payload starts after byte 140 is not held (section *Admission*);
* a backlog of forwarded frames in the TX FIFO, which clock drift builds up, or a burst of
  frames that waited for their lookups.

Every frame ahead of a forwarded frame is in the TX FIFO, or among the 33 words that the TX MAC
holds, when the egress arbiter decides it, so the drop level bounds both waits together. It
keeps their wire time within the 4 − 1.48 = 2.52 µs that the 64-byte budget leaves. A lane word
costs at most 24.9 ns on the wire, in a 54-byte built frame padded to 60 bytes (27 words and 84
bytes with preamble, FCS and gap), and the frame on the wire can add 22 bytes (176 ns) of
padding, FCS and gap, so (2.52 − 0.18) µs holds 94 words. Less the 33 words in the TX MAC and 3
that the registered level does not count yet (two in the register slice and one written in its
cycle), the drop level is 58 lane words. The gap level is 28 lane words, one minimum frame
(30 words) below it, because the level rises by a whole frame when a parser releases one at the
lane rate, and the gaps must shorten before a decision sees the drop level.

Frames shorter than 60 bytes from the wire, which no compliant sender makes, cost up to 96 ns a
word (7 words padded to 84 bytes), and a backlog of them is not held to the budget.

A replayed segment is 91 to 133 lane words, more than the drop level by itself, although its wire
time fits in the slack, because the drop level prices every word as a word of a minimum frame.
Without a rule of its own, every forwarded frame decided right behind a segment would be dropped.
So the egress arbiter starts a replayed segment only once the TX FIFO has read empty for 80
consecutive core cycles (889 ns) with nothing written into it, unless the share of R2 forces the
segment. A forwarded frame decided while the TX FIFO holds only a segment started that way is not
dropped above the drop level but waits at the boundary until the level falls to it. When the FIFO
first reads empty, at most the 33 words in the TX MAC and the 3 uncounted words are still to be
sent, at most 36 × 24.9 ns + 176 ns = 1,072 ns on the wire. Every frame among them is whole, so the
TX MAC sends them without a pause, and at most 183 ns of them remain when the segment starts. A
forwarded frame right behind the segment then has at most 0.18 + 2.32 = 2.50 µs ahead of it, within
the 2.52 µs, for the largest IPv4 segment. That holds for a segment of up to 268 bytes, whose
payload starts by byte 140, and admission refuses data whose payload starts later. Without that
check a replayed IPv6 segment, which keeps every extension header, could be 314 bytes with its
TCP header at byte 126 and 40 bytes of TCP options, 338 bytes on the wire (2.70 µs). A forwarded
frame right behind it would have up to 0.18 + 2.70 = 2.88 µs ahead of it, over the slack, and a
64-byte frame would gain 4.36 µs (design review R27). Waiting at the boundary does not lengthen the wait, because the
TX FIFO drains at the wire's rate meanwhile. The price is replay rate: the port's wire idles for up
to about 0.5 µs before each segment (the 889 ns less what the TX MAC still held), so a server
port replays an untagged segment without options about every 2.2 µs, about 0.47 Gb/s of payload.
A link also waits between frames while the manager copies its next frame (section *Replay*), and
in the run record *Hold manager: the four server ports replay side by side* (seed 1) a link
replayed 1,514-byte frames at 0.357 Gb/s of payload, about 32.7 µs a frame. The four server ports
replay side by side, so four links replaying together gave 1.26 Gb/s of payload (1.31 Gb/s of
stored bytes), above the 1.2 Gb/s admitted. Data held on fewer links replays more slowly.

A segment with FIN or RST ahead of the frame is cut through and costs no more than any frame of
its length.

================================  ===========  ===============================================
Frame                             Budget       Worst case as built
================================  ===========  ===============================================
1,518-byte spliced frame          20 µs        1.48 µs + at most 2.52 µs ahead = 4.0 µs
64-byte spliced frame             4 µs         1.48 µs + at most 2.52 µs ahead = 4.0 µs;
                                               2.3 µs behind one built frame of release 1 in
                                               an otherwise empty TX FIFO
64-byte spliced frame right       4 µs         1.48 µs + at most 2.50 µs ahead = 3.98 µs
behind a replayed segment,
IPv4 or IPv6
================================  ===========  ===============================================

Both worst cases are derived. The testbench case ``latency_64_with_drift_backlog`` (seed 1, with
the levels of commit 64c1073) drives 1,000 ppm of drift under 1,518-byte frames, more than the
shortened gaps absorb, and then minimum frames. Its 64-byte frames left at most 2.53 µs pin to pin
behind the drift backlog alone and 3.16 µs right behind a SYN-ACK, against 1.43 µs with an empty
TX FIFO. Its 1,518-byte frames left within 2.43 µs.

Egress share
~~~~~~~~~~~~

Under a line-rate download of 1,518-byte frames, a built frame waits at most eight forwarded
frames, 98 µs, so the client port can send 10,090 SYN-ACKs a second by the rule alone. The run
record *Built frames on a port carrying a line-rate download* measures a mean wait of 105 µs and
a maximum of 306 µs, and shows the price: each built frame pushes the back-to-back forwarded
stream back by its own length, and once the backlog passes the slack a whole forwarded frame is
dropped. The download loses 0.14 % of its frames at 1,000 SYN-ACKs a second and 2.4 % at 10,000.

Block RAMs
~~~~~~~~~~

The LFE5U-85F has 208 EBR of 18 Kb. The counts below come from out-of-context synthesis of each
unit with ``synth_ecp5 -nowidelut`` on the IPv4 variant, except where marked planned.

=====================================  =====  ==========  ===========  =================================
Unit                                   Count  Each, plan  Each, built  Contents
=====================================  =====  ==========  ===========  =================================
RGMII MAC with FIFOs                   8      4           4            RX FIFO 2, TX FIFO 2
Port parser                            8      1           1            frame buffer 1,024 × 18
Link controller                        4      26          28           contexts 16, side RAM 6,
                                                                       neighbour table 4, frame
                                                                       buffers 2
Splice lookup engine                   1      8           3            stash tuples 3, queues and
                                                                       logs in LUT RAM and flip-flops
Hold-buffer manager                    1      16          23           cell link RAM 16K × 14 in
                                                                       14, replay buffers 4, first
                                                                       words 4, header words 1
SRAM controller                        2      4           0            FIFOs in LUT RAM
Host interface and counters            1      2           7            two banks, each a counter
                                                                       RAM 2 and an LFSR position
                                                                       table 1; read-back copy of
                                                                       the written registers 1
Total                                         178         185
=====================================  =====  ==========  ===========  =================================

The plan counted three EBR for the neighbour table, but its 113-bit entry needs four in the
512 × 36 mode. The plan's link controller total of 26 is its cookie engine 1, contexts 16, side
RAM 5, neighbour table 3 and splice engine 1. The built side RAM holds the hold chain's tail and
count, the takeover's eight tick bits (R19) and the write epoch bit (R28) but no option bits,
which are written as zero. With the epoch bit and the second parity bit the word is 2,048 × 55,
and since synthesis leaves out the two option bits it still takes six EBR of the 2,048 × 9 mode,
so the link controller synthesized alone takes 29 EBR in the IPv4 variant (out-of-context run of
commit d7b605b), where it took 28 (commit 1c82deb), and ``make area`` on the same tree counts 175 in the whole design. The lookup
engine's stash tuples have since moved into block RAM, 3 EBR of the 512 × 36 mode for 96-bit IPv4
tuples and 8 for 288-bit dual-stack tuples (run record *Lookup engine area cut*). The
requirements estimated 146. In the dual-stack variant a context is
355 data bits with its IPv6 bit and whole cookie, and 512 of them under SECDED(369,355) take 11 EBR
in the 512 × 36 mode, inside the 16 of the IPv4 contexts. The dual-stack link controller
synthesizes to 28 EBR: contexts 11, side RAM 2, neighbour table 4, frame buffers 2, one each of
512 × 16 for the eight 64-word slots of a port, the neighbour index's share table 1 and the
action queue's 288-bit flows 8, which the IPv4 variant keeps in LUT RAM. The lookup engine charges its update cap by
constants and maps to no MULT18X18D block, as the requirements expect.

Logic by unit
~~~~~~~~~~~~~

The table splits one synthesis of the whole IPv4 design by unit, beside the requirements'
estimate rows. It comes from ``make synth`` of both variants (``synth_ecp5 -nowidelut``, with
the single-flip-flop enables and resets folded into logic) and ``flow/area.py`` on the tree of
commit ebf6d38, after the area cuts of the link controller, the lookup engine, the parsers, the
host interface and the hold manager. ``flow/area.py`` gives every cell to the unit that its own
name or a net that it drives places it in, so a cell that joins two units can fall on either
side. The requirements count LUTs, which are compared with LUT4 alone. A carry cell (CCU2C) holds
two more LUT4, and a LUT RAM block (TRELLIS_DPR16X4) holds 16 words of 4 bits and takes six logic
cells when packed. The link controller is split into its cookie engine and the rest, and the
splice engine is built as the rewrite stage of each port's parser.

============================================  =====  =============  ======  =========  =====  =======  ==========  ===  ============
Unit                                          Count  Estimate LUTs  LUT4    Over       Carry  LUT RAM  Flip-flops  EBR  Estimate EBR
============================================  =====  =============  ======  =========  =====  =======  ==========  ===  ============
RGMII MAC with FIFOs and counters             8      16,000         4,607   −71 %      744    80       5,660       32   32
Header parser, checksum and rewrite           8      7,200          9,589   +33 %      760    104      13,808      8    8
Cookie engine                                 4      6,000          4,185   −30 %      320    0        2,100       0    4
Pending-flow table and server handshake       4      4,800          12,825  +167 %     1,043  392      13,092      116  64
Splice-table lookup, insert and aging         1      2,600          9,563   +268 %     216    105      6,424       3    8
Splice engine                                 8      3,200          919     −71 %      232    0        776         0    4
Hold-buffer manager                           1      2,400          4,630   +93 %      836    70       3,953       20   16
Synchronous SRAM controller                   2      2,600          533     −80 %      76     111      2,425       0    8
Host register bus and key rotation            1      1,400          2,691   +92 %      184    0        4,391       7    2
Link monitor and MDIO                         1                     417                212    0        327         0
Timebase, clocks and top-level reset bridges  1                     63                 41     0        146         0
Total                                                46,200         50,022  +8 %       4,664  862      53,102      186  146
============================================  =====  =============  ======  =========  =====  =======  ==========  ===  ============

The hold manager's replay buffers (commit a7bed76) added 171 LUT4, 80 carry cells, 15 LUT RAM
blocks, 16 flip-flops and 3 EBR to the manager synthesized alone (run record *Hold manager: the
four server ports replay side by side*). The whole-design split above was not run again.

Packed by nextpnr, the IPv4 variant takes 67,856 of the device's 83,640 logic cells (81.1 %) and
53,102 flip-flops (63 %), against 77,421 logic cells and 62,425 flip-flops on the tree of ebbf7ce
before the cuts. The same run synthesizes the dual-stack variant and sets each unit beside its
IPv4 figure.

============================================  =========  ==========  =========  ============  ===========
Unit                                          IPv4 LUT4  Dual LUT4   Added      Added         Added EBR
                                                                     LUT4       flip-flops
============================================  =========  ==========  =========  ============  ===========
RGMII MAC with FIFOs and counters             4,607      4,553       −54        0             0
Header parser, checksum and rewrite           9,589      13,968      +4,379     +7,112        0
Cookie engine                                 4,185      7,715       +3,530     +1,164        0
Pending-flow table and server handshake       12,825     19,564      +6,739     +7,580        −40
Splice-table lookup, insert and aging         9,563      13,445      +3,882     +2,994        +5
Splice engine                                 919        916         −3         −8            0
Hold-buffer manager                           4,630      4,659       +29        −10           0
Synchronous SRAM controller                   533        548         +15        0             0
Host register bus and key rotation            2,691      2,719       +28        0             0
Link monitor and MDIO                         417        410         −7         0             0
Timebase, clocks and top-level reset bridges  63         39          −24        0             0
Total                                         50,022     68,536      +18,514    +18,832       −35
============================================  =========  ==========  =========  ============  ===========

The dual-stack variant adds 18,514 LUT4 and 18,832 flip-flops, against the requirements'
estimate of about 8,800 LUTs, and packs into 89,238 logic cells (106.7 %) and 71,934 flip-flops
(86 %), so it does not fit the device. The growth lies where the 288-bit tuple is carried. The
parsers walk IPv6 headers and hold 128-bit addresses (+4,379 LUT4 and +7,112 flip-flops for the
eight). Each cookie engine made a whole SipRound a cycle to hash the longer tuple within the
SYN-flood budget (+3,530 for the four, section *Hashing*). The link controllers hold 512 contexts
of 327 bits and build IPv6 frames (+6,739 for the four), and the lookup engine selects and
compares 288-bit tuples from twelve requesters and moves five-word entries (+3,882). The IPv6
hold and replay, built later, add 70 logic cells to the hold manager out of context (run record
*Hold manager out of context with the IPv6 replay*). Since this synthesis the dual-stack
contexts keep the whole cookie, so the engine hashes client segments alone with the half-round
core, and a dual-stack link controller synthesized alone takes 7,664 logic cells instead of 8,388,
about 2,900 fewer for the four links (run record *Dual-stack link controller timing and area*).
``make area`` was not run on that tree.

A later cut of the parsers (run record *Dual-stack port parser area cut*) took the dual-stack
variant to 86,201 logic cells (103.1 %) and 72,567 flip-flops, and the IPv4 variant to 67,333
logic cells (80.5 %) and 53,652 flip-flops, on the tree of 88c2064, against 89,045 and 67,925 on
the tree of 3ec9a27. The script gives a cell that joins two units to either side, and the select
onto each parser's splice request lines, which the cut removed, had fallen to the lookup engine's
row, which went from 13,280 to 11,005 LUT4 (dual-stack) and from 9,569 to 8,825 (IPv4) with no
change to the engine.

With the stored cookie, the parsers' tuple hash from LUT RAM, the lookup engine's second cut and
the IPv6 hold and replay, the CI dry run of commit 977774f packs the dual-stack variant into
80,354 logic cells (96.1 %) and 72,673 flip-flops, inside the device, and the IPv4 variant into
66,678 (79.7 %) and 54,091. ``flow/area.py`` on that synthesis gives 60,090 LUT4 for the
dual-stack variant and 48,968 for the IPv4 one, 11,122 more against the 8,800 estimated. The
dual-stack variant has not been placed, and 96 % leaves the placer little room.

Five units are more than a quarter over their rows:

* Pending-flow table and server handshake. The row holds the whole link controller apart from
  its cookie engine, about 3,210 LUT4 and 3,270 flip-flops a link against 1,200 LUTs. It carries
  the frame builder, which builds every SYN, ACK and RST with its checksums and which no estimate
  row names, the five-stage pending-table pipeline with SECDED over 144-bit contexts, the
  controller's own sequencing, timers and splice-table requests, and since the hold buffer was
  built the hold rules, chain operations and replay steps. Its action, chain-operation and replay
  queues take 92 of its 98 LUT RAM blocks a link. The cancellation that replaced forwarding (R6) took about 1,100
  LUT4 a link off this row. Each link controller takes about 4,250 LUT4 with its cookie engine,
  against 2,700 in the two rows together. A later cut (run record *Link controller area cut*)
  took the controller alone from 5,705 to 5,426 logic cells in the IPv4 variant and from 8,913 to
  8,378 in the dual-stack one, and 482 and 1,125 flip-flops, for one more block RAM a link. It
  is short of a cut of 1,300 and 2,500 logic cells a link. A copy of the header fields for each
  source of frames, with the word multiplexer over both, saved 9 logic cells and cost 273
  flip-flops, and was not kept; the requests' operands are held in flip-flops with an enable, which
  cost no logic cells, and their multiplexers would stand in front of a LUT RAM as well. A third
  cut (run record *Link controller area, third cut*) took the dual-stack controller alone from
  7,742 to 7,070 logic cells, with its action queue's flows in 8 EBR, its contexts under
  SECDED(369,355) and the C stage's compares as pairs of bits, and left the IPv4 controller at
  about 5,500, whose parts hold no structure that a leaner form cut.
* Splice-table lookup, insert and aging. The twelve request contexts, the 16-entry stash with
  whole-tuple compares and the insert unit with two relocation steps are built in flip-flops and
  LUTs, where the plan kept the request queues in 8 EBR. The stash's aging match now walks its
  entries in LUT RAM, which took the engine from 11,525 to 10,013 LUT4 out of context (run record
  *Lookup engine area*). Since then the contexts read their requests from the request slices
  instead of keeping copies, admission compares buckets through first buckets and tags, and the
  stash's tuples are in block RAM. Out of context with its slices the engine went from 11,279 to
  9,959 logic cells and from 9,266 to 6,666 flip-flops in the IPv4 variant, and from 14,078 to
  12,559 logic cells and 15,366 to 9,660 flip-flops in the dual-stack one (run record *Lookup
  engine area cut*). A second cut sent the insert unit's header writes through the slow issue
  stage's header copy and field merge, confirmed logged writes through a mask carried beside the
  read tags, and kept the bucket, signature, entry and prefix compares as two-bit compares with
  short trees, which took the engine with its slices from 9,923 to 9,231 logic cells (IPv4) and
  from 12,387 to 11,408 (dual-stack) out of context on the flow of 83de101 (run record *Lookup
  engine area, second cut*). The largest remaining part is the twelve-way selection of a
  requester's tuple, about 1,100 LUT4 (IPv4) and 2,800 (dual-stack), which stays as long as each
  requester holds its tuple in registers of its own. Leaner structure, not tried: requesters that
  write their requests into a shared queue in block RAM.
* Host register bus and key rotation. All 288 counters, with an 8-bit LFSR in flip-flops for
  each, sit in the host interface, while the requirements count the port counters in the MAC
  row. The MAC and host interface together are far under their two rows. The LFSRs stay, because
  a counter that is raised every cycle gains up to 144 events between two visits of its bank's
  scan, and each event must be kept (section *Host interface*), so a counter needs eight bits of its
  own however the visits are arranged. The registers that the host writes are now read back from
  a copy in block RAM instead of a multiplexer over the flip-flops, the count is read from the
  counter RAM two stages later, so that it is not carried along the LFSR's stages, and the LFSRs
  of a group are selected by a one-hot mask (run record *Area of the host interface and the hold
  manager*).
* Hold-buffer manager. The manager sums each held frame's chunks as it is written and computes each
  replayed segment's header fields and checksums afresh, beside the free list and chains, the token
  bucket, the link quotas and the lost-frame handling. The writer of each client port took it to
  7,539 LUT4, 838 carry cells and 270 LUT RAM blocks out of context, mostly in each writer's first
  50 frame words and write jobs in LUT RAM, its chunk sums and requests in flip-flops and their
  multiplexers. The first words and the replay's header words now sit in five EBR, the chunk sums
  and write jobs in LUT RAM and the pairs in one register set a writer, which brought it to about
  5,150 LUT4, 850 carry cells and 70 LUT RAM blocks out of context and 4,630 LUT4 in the whole
  design (run record *Area of the host interface and the hold manager*).
* Header parser, checksum and rewrite. The eight parsers take 1,199 LUT4 each against 900 (1,249
  on the tree of 1c82deb, and 1,496 out of context in the run record *Port parser out of context
  with a registered decision*).
  The front record's tuple and the summary's MAC addresses, VLAN tag and window have since moved
  into LUT RAM, and the rewrite sums its checksum update through one adder. Out of context a
  parser now takes 1,298 LUT4 and 1,456 flip-flops in the IPv4 variant and 2,034 LUT4 and 2,153
  flip-flops in the dual-stack one, against 1,494 and 2,073, and 2,544 and 3,021, before (run
  record *Port parser area cut*). A second cut gave the request lines one set of registers,
  reloaded from LUT RAM for a waiting close update, shared the CRC step between the address
  hash and the tuple hash, and took a parser to 1,250 LUT4 and 1,509 flip-flops (IPv4) and 1,645
  LUT4 and 2,216 flip-flops (dual-stack), 1,600 and 2,105 logic cells against 1,644 and 2,457 (run
  record *Dual-stack port parser area cut*). A third cut took the rewrite positions from the
  word indices at which the fields pass, hashed the dual-stack tuple from LUT RAM after the
  handoff and streamed frames that are not forwarded out of the buffer instead of skipping them,
  which took a parser to 1,168 LUT4 and 1,463 flip-flops (IPv4) and 1,331 LUT4 and 2,114
  flip-flops (dual-stack), 1,466 and 1,761 logic cells (run record *Port parser area cut of the
  hash, the rewrite positions and the frame skip*).
  Since the tree of f4541f4, when they stood 8 % over, they gained the ICMP error rewrite, the
  unchecked TCP rule, the verdict wait and held-frame stream of the hold buffer and the registered
  decision, 2,194 LUT4 for the eight; the split among these was not measured.

The shell units (MACs, SRAM controllers, link monitor) are all under their rows, so no leaner
structure was put in this time. The link monitor has no row of its own. Its 212 carry cells are
mostly the eight 13-bit bring-up timers, one a port, which a shared tick count and per-port
deadlines would replace.

Figures that differ
~~~~~~~~~~~~~~~~~~~

Where a figure of the plan and an external figure disagree, the external one is kept and the
arithmetic recorded:

* the lane carries 2.02 times the minimum-frame rate, not 1.89. The plan counted 32 lane words a
  frame, with the FCS, which the lane does not carry;
* the update cap allows 465,000 IPv4 and 276,000 dual-stack flows a second, not half a million,
  from the measured 10.75 and 18.1 words a flow;
* a lookup of an established flow costs 3.25 and 6.33 words, not 3.8 and 6.8, because only a
  quarter of the lookups read the second header;
* the largest built frame of the plan, 226 bytes, is an untagged IPv6 replay chunk. With a tag
  it is 230 bytes, 1.84 µs;
* the cookie engine takes 25 cycles a hash in the IPv4 variant, not the plan's 30.

Release 2
---------

After the first release, the cookie will also carry window scaling and SACK permission, so that
the server handshake can offer them. The rules below are marked for release 2 and none is built.

* Cookie: the window-scale shift (4 bits) and SACK permission (1 bit) are taken from the hash
  field, which keeps at least 22 bits. The proxy's SYN-ACK then offers window scaling and SACK
  permission when the client's SYN did, and the SYN to the server carries the client's values.
* Splice entry (S6): one SECDED code over a whole entry instead of one a word frees 7 bits in the
  IPv4 entry (135 data bits under SECDED(144,135) in the two words) and 30 in the dual-stack entry
  (350 data bits under a 10-bit code in the five words). They hold the difference between the
  server's window scale and the one the proxy offered, and the splice engine rescales the window
  field of every server-to-client segment by it, with the checksum update folded in.
* SACK blocks (S5): the parser captures the SACK edges of a client-to-server segment before its
  header leaves the frame buffer, the splice rewrite adds Δ to each edge, and the changes are
  folded into the same checksum update as the acknowledgment number.

Not built, and where the RTL differs
------------------------------------

Everything marked for release 2 is not built. The dual-stack variant is built with its
five-word splice entries. Its parsers walk IPv6, splice IPv6 segments that hit and rewrite ICMPv6
errors, its link controllers take IPv6 segments with their IPv6 frames and keep the cookie in each
context, and its hold manager holds and replays IPv6 data (*IPv6 segments*).

The flow model carries the dual-stack rules of this document, each behind a switch of its rule
set. Its unit tests check each rule with its switch on and the behaviour with it off. A bench of
the dual-stack RTL turns off the switch of any rule not built, so that the model then does what
the RTL does, and with the IPv6 hold built all five are on:

==================  ======================================  ===========================================
Switch              Rule                                    With the switch off
==================  ======================================  ===========================================
``ipv6_walk``       IPv6 header walk and IPv6 segments      IPv6 parsed as in the IPv4 variant
                    (*Parsing*, *Unchecked TCP toward the
                    servers*)
``icmpv6_rewrite``  ICMPv6 errors (*ICMP errors (R9)*)      every ICMPv6 message bridged
``ipv6_handshake``  IPv6 SYN-ACK, SYN, ACK and RSTs of the  IPv6 segments dropped by the link
                    link controller                         controller (``LC_SEGMENT_DROPS``)
``ipv6_hold``       held and replayed IPv6 data (*IPv6      IPv6 data of a waiting context refused
                    segments*)                              (``LC_DATA_REFUSED``)
``stored_cookie``   the context's own cookie for the        the cookie recomputed as in the IPv4
                    SYN-ACK, its repeats and the RSTs to    variant
                    the client (*Cookies*)
==================  ======================================  ===========================================

The RTL falls short of the plan or of the protocol models in these places:

* a chain whose side word fails its hold parity stays off the free list until a ``core`` reset.
  A copy of every context's hold tail and count in the hold manager, under its own parity and
  written by each chain operation, would let the manager free it, but it takes 8,192 × 19 bits,
  about ten EBR in the IPv4 variant, and is not built;
* the dual-stack link controller reaches 120.60, 118.69 and 123.26 MHz out of context at seeds 1
  to 3 against the 120 MHz that the core units are held to, seed 2 ending in the frame builder's
  field lookup (run record *Dual-stack link controller timing and area*). It grows by about 1,900
  LUT4 and 1,800 flip-flops a link with the IPv6 handshake, about 7,700 LUT4 for the four links.
  With the write slots of section *Lost frames* and the side word's hold parity it reaches
  120.63, 115.81 and 114.31 MHz at seeds 1 to 3, seed 2 ending in the context's SECDED
  correction and seed 3 in the frame builder's field lookup, with 139 more LUT4 and 58 more
  flip-flops a link, and the IPv4 link controller reaches 134.93 and
  129.99 MHz with 118 more LUT4 and 63 more flip-flops (run record *Lost frames and write
  slots*);
* a link replays no faster than its server port's egress rule lets it (section *Latency at the
  pins*), and waits between frames while the manager copies its next frame into its replay
  buffer, about 0.36 Gb/s of payload a link for 1,514-byte frames. The four links replay side by
  side, 1.26 Gb/s together when all four replay (run record *Hold manager: the four server ports
  replay side by side*), but data held at the full rate on one or two links is replayed more
  slowly than it was admitted, and under sustained admission there the cells stay held longer and
  the quota or free-cell refusals come sooner than the figures above;
* a link inserts one flow at a time, and the next SYN-ACK's commit waits for the insert. With
  four links inserting at once, an insert took 1.9 to 5.9 µs in ``hold_rate_overload``, as the
  update cap of section *Splice SRAM accesses* allows (about 5.2 µs an insert a link when all
  four insert), so SYN-ACKs that come about 2 µs apart on all four server ports fill the summary
  channel and one SYN-ACK of each link was dropped at its server parser (``PC_SEGMENT_DROPS``),
  as section *Classification* specifies for a full channel. Its flow then waits for the server
  to send the SYN-ACK again, and with the default HOLD_TIMEOUT its held data is freed at the
  first SYN retransmission;
* the hold manager with its IPv6 replay synthesizes to 5,401 LUT4, 935 carry cells, 85 LUT RAM
  blocks, 4,031 flip-flops and 23 EBR out of context, against the 2,400 LUTs of the requirements'
  estimate, and reaches 125.44, 121.40 and 120.45 MHz at seeds 1 to 3 against the 120 MHz that the
  core units are held to (``--placer static``, run record *Hold manager out of context with the
  IPv6 replay*), below its 123.75, 124.33 and 122.68 MHz before the IPv6 replay at seeds 2 and 3.
  Built for the IPv4 variant it takes 5,348 LUT4, 928 carry cells and 3,984 flip-flops. Before
  the IPv6 replay it took 5,351 LUT4, 925 carry cells and 3,977 flip-flops (commit a7bed76, run
  record *Hold manager: the four server ports replay side by side*). Before its replay buffers it took 5,180 LUT4, 845 carry cells, 70 LUT RAM
  blocks, 3,961 flip-flops and 20 EBR and reached 123.08, 127.86 and 122.29 MHz (commit a132fbc).
  Before that change, with the writer of each client
  port, it took 7,552 LUT4, 838 carry cells, 270 LUT RAM blocks and 5,003 flip-flops and reached
  94.67, 96.30 and 90.81 MHz on the same flow, its worst path from the link engine's round-robin
  choice of a chain operation to the engine's state (run record *Area of the host interface and the
  hold manager*). Without its lost-frame queue and poisoned set (section *Lost frames*) it takes
  4,988 LUT4, 75 LUT RAM blocks and 3,761 flip-flops and reaches only 113.31 and 118.92 MHz at
  seeds 1 and 2, on the replay engine's pick and a writer's flush, paths that the change leaves
  as they were (run record *Lost frames and write slots*);
* a held frame leaves the client parser after its verdict at one lane word a cycle, and the
  frames behind it wait (section *Latency at the pins*);
* a held frame whose header word reads back corrupted is reported done with no cell, so its
  replay is tried again without end. The hold SRAM has no check code;
* a repeated SYN-ACK can be answered only while its context still holds the flow. Once another
  flow has opened that context, the SYN-ACK is dropped and counted, and a server with a new ISN
  keeps its half-open connection while the client's segments reach it shifted by the old Δ;
* under a valid-ACK flood at the full rate of the client port, a legitimate ACK finds the
  context at its index protected and is refused as busy 52 % of the time (81 % with the 512
  contexts of the dual-stack variant), so the target that a legitimate handshake completes
  holds only for handshakes that get their context (section *Context takeover (R19)*). A
  takeover costs the link controller 66.1 cycles, more than the 60.5 in which a minimum frame
  arrives, so a flood in which well over half of the ACKs take contexts outruns it (48.8 cycles
  an ACK were measured with half of them taking);
* the flow protocol model checks neither the aging sweep nor the server close class. A live
  entry that a stale server RST has marked is deleted when its flow is silent for the server
  close time, 96 to 128 s, and a half-closed flow whose client pauses that long is lost with it;
* an open entry that outlives both ends (the client's RST lost, the server's half-open
  connection dropped) takes the tuple's next connection until the idle timeout deletes it;
* the dual-stack lookup engine reaches 120.80, 124.55 and 118.09 MHz out of context (seeds 1 to
  3, run record *Idle flows across an sram reset*), so on seed 3 it misses the 120 MHz, a third
  above ``core``, that every core unit must reach;
* the dual-stack lookup engine answers 10.31 M lookups a second in the lookup unit test, below
  the 11.9 M of minimum frames on eight ports (section *Lookup*), so in the dual-stack variant
  minimum frames on all ports would back up behind their lookups;
* a relocation's reservation is picked only in a cycle without a new request, so a stream of
  new requests that filled every pick would hold an insert back without bound. The bound on a
  request's time (section *Ordering of requests*) takes the longest reservation wait that the
  lookup unit test saw, 27 cycles;
