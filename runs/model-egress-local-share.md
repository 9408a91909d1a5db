# Built frames on a port carrying a line-rate download

Design review finding R2: a line-rate download leaves no free frame boundary on the client
port's transmit side, so cookie SYN-ACKs could wait forever. The fix is the egress arbiter's rule
that a waiting built frame is sent after at most eight forwarded frames. This study measures how
long a SYN-ACK waits under that rule while the port forwards back-to-back 1,518-byte frames, and
what the rule costs the download.

    build/model/loadstudy egress                  (also --slack-us 18 and --ppm 200)

The arbiter is modelled at frame boundaries. Forwarded frames arrive exactly at line rate
(12.304 µs each), SYN-ACKs (64 bytes, 0.672 µs) arrive at random with the rate given, and up to
four wait. A forwarded frame that has waited longer than the latency slack is dropped whole. The
slack was taken as 1.8 µs, one largest built frame, as the architecture allows. A forwarded frame
that starts late is followed by the TX MAC's 11-byte gap. Ten seconds are simulated for each row,
in 0.4 s for the whole table.

| SYN-ACKs offered (/s) | Sent (/s) | Dropped | Wait mean | Wait p99 | Wait max | Forwarded frames dropped |
|---|---|---|---|---|---|---|
| 100 | 97 | 0 | 105 µs | 111 µs | 198 µs | 0 |
| 1,000 | 995 | 0 | 108 µs | 195 µs | 279 µs | 0.14 % |
| 5,000 | 4,961 | 0.34 % | 115 µs | 248 µs | 306 µs | 1.4 % |
| 10,000 | 9,581 | 4.1 % | 122 µs | 270 µs | 306 µs | 2.4 % |
| 20,000 | 15,485 | 23 % | 137 µs | 285 µs | 308 µs | 3.3 % |
| 50,000 | 19,580 | 61 % | 161 µs | 296 µs | 308 µs | 3.7 % |

The rule works as intended: handshakes do open during the download, and a SYN-ACK waits about
eight forwarded frames, 105 µs, and at most about 300 µs behind earlier SYN-ACKs. The rule alone
carries one SYN-ACK every 99.1 µs, 10,090 a second per client port. More go through only because
every built frame pushes the back-to-back forwarded stream back by its own length, and once the
backlog passes the slack a whole forwarded frame is dropped, which opens a free boundary. That is
the rule's cost: above about 1,000 SYN-ACKs a second the download loses 0.1 % to 3.7 % of its
frames, each of them a TCP segment to retransmit.

For comparison, serving a waiting built frame first cuts the wait to at most one forwarded frame
(12.2 µs at the 99th percentile) with no SYN-ACK lost, at a higher forwarded loss (3.7 % at
10,000 a second). A slack of 18 µs, the 1,518-byte frame's budget less the pipeline, lowers the
forwarded loss to 0.5 % at 10,000 a second and raises the SYN-ACK loss to 13 %. With the
ingress 200 ppm faster than the transmit clock, the shortened gaps leave an occasional free
boundary, the mean wait falls to 84 µs, and the forwarded loss is 0.20 % at 1,000 and 2.6 % at
10,000 SYN-ACKs a second.

Not modelled: the server port's direction (SYNs and ACKs to the server behind an upload behave the
same way), frame sizes other than 1,518 bytes in the download, the TX FIFO's threshold for the
shortened gap, and the link controller's real buffer depth, which was taken as four frames.
