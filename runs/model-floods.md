# SYN floods and valid-ACK floods on one link

This study puts one link's client port under a flood of 64-byte frames at line rate,
1.488 M frames a second, and measures what the cookie engine, the pending table and the two
built-frame lanes do with it. The engine takes 30 cycles at 90 MHz for a hash (333 ns), one for
each client SYN, each client ACK that misses, and each server SYN-ACK that matches a context. The
pending table has 2,048 contexts, indexed by the tuple hash, each held until the server's SYN-ACK
is answered or until the give-up 15 s after the first SYN. Every valid ACK in the flood carries a
valid cookie for a new tuple.

    build/model/loadstudy flood                    (also --contexts 512)

The tables below come from that command, seed 1, on the tree of the link controller's takeover
commit.

The link is simulated event by event for 20 s and measured over the last 4 s (the SYN floods over
0.5 s of 1 s), 60 s of run time. A built frame is handed to its port whole on a valid/ready
channel, so the engine stalls while the lane it needs holds four frames, and the client parser
then stalls too. Frames that arrive while 32 segments wait are counted as lost; that depth stands
for the parser's buffer and the RX FIFO. The ports carry no forwarded traffic.

The study follows the context takeover of the specification (section *Context takeover (R19)*):
a valid ACK whose index holds a handshake in SYN-SENT that has retransmitted, or that opened two
or more 1 ms ticks ago, takes that context. The takeover costs the engine a second hash, for the
RST to the old client, and puts that RST on the client port's lane. In the silent-server flood,
one valid ACK in 1,000 is a legitimate handshake whose server replies 1 ms after its SYN leaves,
and the study follows each of them.

| Flood (IPv4, 2,048 contexts) | Engine busy | Client frames lost | Valid ACKs refused, context busy | Contexts in use | Contexts taken | Flows inserted | Server-port built frames |
|---|---|---|---|---|---|---|---|
| SYN, untagged | 49.6 % | 0 | - | 0 | 0 | 0 | 0 |
| SYN, VLAN-tagged | 48.4 % | 2.33 % | - | 0 | 0 | 0 | 0 |
| valid ACK, silent server, 1 in 1,000 legitimate | 72.9 % | 0 | 53.1 % | 100 % | 0.697 M/s | 0.0007 M/s | 0.698 M/s |
| valid ACK, server replies in 100 µs | 50.6 % | 48.1 % | 3.7 % | 3.8 % | 0 | 0.744 M/s | 1.488 M/s |
| valid ACK, server replies in 1 ms | 63.8 % | 21.3 % | 36.4 % | 36.5 % | 0 | 0.744 M/s | 1.488 M/s |
| half SYN, half valid ACK, 1 ms | 67.8 % | 0 | 26.7 % | 26.7 % | 0 | 0.546 M/s | 1.091 M/s |

| Legitimate handshakes in the silent-server flood | Share of 5,952 |
|---|---|
| lost at the stalled parser | 0 % |
| refused as context busy | 53.3 % |
| context opened | 46.7 % |
| context taken before the server replied | 0 % |
| completed | 46.7 % |

The cookie engine is never the bottleneck. A SYN flood uses half of it, and the untagged SYN-ACK
(60 bytes padded, 64 on the wire) leaves the client port exactly as fast as SYNs arrive, so no
SYN-ACK is refused. A tagged SYN of 64 bytes gives a 66-byte SYN-ACK, which the port cannot carry
at the SYN rate, and 2.3 % of the flood is lost behind it.

A valid-ACK flood against a silent server takes every context within about 10 ms (some 16,000
ACKs, as random indices cover all 2,048). Before the takeover rule, every later valid ACK was
refused as context busy, legitimate ones included, until the contexts gave up together 15 s
later and were taken again at once, so new connections on the link failed for as long as the
flood lasted (R19). With the takeover, each flood handshake holds its context for its 1 to 2
ticks of protection and is then taken by the next flood ACK to its index, 0.697 M takeovers a
second. Every legitimate handshake that got its context completed, and none was taken before its
server's reply, but 53.3 % of them found their index protected and were refused, against 52 %
from the arithmetic of the specification. The engine stays below 73 % busy and no frame is lost
at the parser, so the link controller keeps up with the port here. The study charges a takeover
one hash and one lane frame more, and does not model the RTL's action queue and its shared frame
builder, which build the RST and the SYN one after the other. With a server that answers, each new flow puts two built frames (SYN and
ACK) on the server port, so the port's line rate caps new flows at 0.744 M a second a link. The
engine then stalls on the full lane and the excess is lost at the client parser, together with any
forwarded frames that share it. The contexts fill by Little's law: at a 1 ms reply 2,048 contexts
hold 0.744 M/s × 1 ms ≈ 750 flows and a third of the valid ACKs find their index taken.

| Same floods, 512 contexts (dual-stack size) | Valid ACKs refused, context busy | Client frames lost | Flows inserted |
|---|---|---|---|
| valid ACK, silent server, 1 in 1,000 legitimate | 83 % | 0 | 0.0003 M/s (17.0 % of the legitimate ACKs) |
| valid ACK, server replies in 100 µs | 15 % | 41 % | 0.744 M/s |
| valid ACK, server replies in 1 ms | 74 % | 0 | 0.381 M/s |
| half SYN, half valid ACK, 1 ms | 59 % | 0 | 0.303 M/s |

At the pins, the top-level case `valid_ack_flood_takeover` runs a back-to-back flood of valid
cookie ACKs on client port 0 at the 1 ms tick: all 2,048 contexts filled, then one ACK in four
taking the oldest flood handshake, one in three of the rest refused at a handshake opened in the
same tick, and the others repeating an ACK of a held handshake. A legitimate ACK takes the flood's
handshake at its index, two flood ACKs there 200 and 600 µs later are refused, and the server's
SYN-ACK 900 µs after the SYN completes the handshake, its data spliced both ways. In the seed 1 run
at commit 655bbd5 the flood sent 9,205 ACKs with 981 takeovers and 1,910 refusals, every frame
at the pins matched the flow model and every counter read the model's value. On the link
controller before commit 0c410e1 the same case stopped after ten takeovers, which that commit's
cookie engine fix removed. The case keeps takeovers to one frame in four, so it does not show the
rate at which the link controller falls behind.

Three consequences reach beyond this study. Four links each inserting 0.744 M flows a second
would need about 32 M splice SRAM words a second (10.75 an IPv4 flow), six times the update cap.
A valid-ACK flood towards unanswering addresses denied every new connection on its link before
the takeover rule (R19), and still refuses about half of them. And the loss at a stalled parser falls on whatever
the client port receives, not only on the flood.

Not modelled: the dual-stack engine's longer hash (the 512-context rows use the IPv4 timing),
forwarded traffic on either port, the 125-tick rounding of the timers, hash collisions between
contexts of the same tuple, and the cost to an attacker of completing valid cookies.
