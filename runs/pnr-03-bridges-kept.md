# Full place and route with the reset bridges kept apart, third attempt

The netlist of the tree after commit 3c31d42 (reset bridges kept apart in synthesis, register
slices between units) holds all 64 reset synchronizer groups of the RTL. It uses 52,687 LUT4,
4,175 carry cells, 55,855 flip-flops and 151 EBR; after packing, 66,627 logic cells (79 %) and
55,855 flip-flops (66 %). It was placed with the regions and `--placer static`, seeds 1 and 2,
and routed with router2. Placement took about 25 minutes.

| Clock | Target MHz | Second attempt (seed 1) | This attempt (seed 1) |
|---|---|---|---|
| `sram` | 133.33 | 75.34 | 127.63 |
| `tx` | 125.00 | 86.08 | 86.25 |
| `core` | 90.00 | 48.67 | 42.29 |
| `rx0` to `rx7` | 125.00 | 179 to 227 | 166 to 205 |

Figures are the placer's estimates. Keeping the bridges apart moved `sram` close to its target,
which confirms the reset fanout as its cause. It did not move `tx` or `core`.

    Info:     iter=1 wires=1288289 overused=114715 overuse=136797 archfail=NA
    Info:     iter=5 wires=1402280 overused=45304 overuse=46710 archfail=NA
    Info:     iter=10 wires=1472427 overused=55395 overuse=57136 archfail=NA

Router2 again stopped improving after five iterations, with about 4 % of the wires overused.
A run with `--placer heap --placer-heap-beta 0.75` and only the MAC regions found no legal site
for a flip-flop of port 7's TX FIFO inside its region, the same failure that heap met with the
SRAM controller regions.

The placement picture (`pnr-03-placement.png`, one pixel block a tile) shows the lookup engine
(purple) across the upper left over the splice SRAM controller (cyan), the link controllers
(red) over most of the centre and right, the parsers (yellow) spread between them, the client
MACs (blue) and server MACs (green) in their lower corners, and the host interface and clocks
(grey) scattered.

## Cause, as far as it is known

`sram` was limited by its reset fanout. For `tx` and `core` the cause is not found: nextpnr writes
a critical path only after routing, and no run has routed. The `tx` domain holds only the eight
MACs and three flip-flops of the clock block, all inside the MAC regions, and the MAC alone met
170 to 190 MHz on its own pins, so its in-device limit is not explained by anything this record
can show. The core units alone reach 120 to 145 MHz out of context; in the device they spread
over the whole die, so any path between units that still has logic on both ends of a long wire
is a candidate.

## Planned fix

Route a design that converges first, so that the critical paths can be read: give the core a
placement region of its own and bring down the routing demand of the link controllers (the
largest block). Then read the `tx` and `core` paths and fix them at their cause.

## Not checked

No routed delays, hold, crossing bounds or bitstream, as in the earlier attempts.
