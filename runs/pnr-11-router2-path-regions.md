# Router2 and path regions at 82 %

Two questions were left by the routing-demand run (`runs/pnr-10-routing-demand.md`): whether
router2 converges where router1 runs past the session's three hours, and whether the parsers,
which the placer puts across the die from their MACs, can be held on their own port's side.

## Router2

The netlist of commit 7933a4a (68,746 logic cells, 82 %, 189 of 208 EBR) was placed as
`make pnr` places it at seed 1, which gives the placement of that record (`core` estimated at
58.98 MHz), and routed with `--router router2` in place of router1. Overuse fell for six
iterations and then rose at every iteration, and the run was stopped after the twelfth, 36
minutes into routing:

    Info:     iter=1 wires=1295954 overused=109775 overuse=131362 archfail=NA
    Info:     iter=6 wires=1410153 overused=36515 overuse=37522 archfail=NA
    Info:     iter=9 wires=1445223 overused=40634 overuse=41800 archfail=NA
    Info:     iter=12 wires=1479235 overused=50889 overuse=52575 archfail=NA

This is the same stall that router2 showed on every earlier placement, so router1 stays in the
committed flow. The routing-demand map of this placement has its hottest windows over the link
controllers (517 to 745 of their cells in each of the twelve hottest 8 by 8 windows), and the
nets through its hottest tile (80,23) are the lookup engine's stash key and the link controllers'
ISN and action buses:

    tile demand: median 75.1, 90th percentile 114.9, 99th percentile 151.6, peak 185.1
        37.1     62  lookup.engine.stash.fetch_key[n]
        33.2     18  g_link[n].control.server_client_isn

![placement, 7933a4a seed 1](pnr-11-placement.png) ![routing demand](pnr-11-congestion.png)

## Where the units sit

The cell sites of the placement of 7933a4a at seed 1 (`placement_sites.txt`) give each unit's
mean site. Every client MAC is at x = 7 to 11 and every server MAC at x = 109 to 116, but the
parsers sit in the middle of the die whatever their side, and the two sides are crossed:

| Path | MAC x | Parser mean x | Parser spread (x, y) |
|---|---|---|---|
| client port 0 | 10 | 55 | 13, 19 |
| client port 1 | 7 | 85 | 21, 10 |
| client port 2 | 7 | 72 | 17, 20 |
| client port 3 | 11 | 32 | 14, 20 |
| server port 4 | 111 | 44 | 11, 26 |
| server port 5 | 116 | 78 | 9, 32 |
| server port 6 | 110 | 57 | 5, 29 |
| server port 7 | 109 | 29 | 8, 28 |

A parser talks to its MAC through a 16-bit word and a few flags and to its link controller and the
lookup engine through wide buses, so wire length alone pulls it to the middle. The link
controllers have their means at x = 42 to 79 with a spread of 13 to 31 columns.

## Path regions

The netlist of commit 17594a5 (68,550 logic cells) was placed at seed 1 with the committed regions
and each path's cells (`g_path[n]`: slices, parser, arbiter) in its port's half of the die,
columns 2 to 62 for the client ports and 64 to 124 for the server ports
(`runs/pnr-11-path-regions.py`, 15,823 and 13,993 cells). A second run added a band of columns 32
to 94 for the four link controllers, with their EBR left free (`LINK_BAND=1`).

    regions: 15823 cells constrained to client_paths
    regions: 13993 cells constrained to server_paths
    Info: Strict legalising 81801 cells...

Both passed the legaliser of the 593 large cells and the annealing and then stayed in the strict
legaliser of all 81,801 cells for 73 minutes, against about 9 minutes without the path regions,
and were stopped. The heap placer with the same regions stopped at once with no legal site for a
carry cell after 10,001 attempts:

    ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1618$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts

and with the attempt limit removed (`--placer-heap-cell-placement-timeout 0`) it had not left its
first iteration of the main analytical placer after an hour. These are the sixth and seventh
forms of region for the core units that neither placer has placed at this density.

| Run | Placer, router | Regions | Result |
|---|---|---|---|
| 7933a4a, seed 1 | static, router2 | committed | placed, `core` 58.98 MHz estimated; overuse rising from iteration 7, stopped at 12 |
| 17594a5, seed 1 | static | paths in halves | strict legaliser 73 min, stopped |
| 17594a5, seed 1 | static | paths in halves, links in a band | strict legaliser 73 min, stopped |
| 17594a5, seed 1 | heap | paths in halves | no legal site for a carry cell |
| 17594a5, seed 1 | heap, no attempt limit | paths in halves | first iteration not finished in an hour, stopped |

## Not checked

No run here was routed, so there are no routed figures, crossings or bitstream. Router2 was not
tried with `--router2-alt-weights` or `--tmg-ripup`, and the regions were not tried at a lower
density, which is where the area cuts in progress point.
