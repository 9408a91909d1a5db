# Committed flow routed: regions after packing, router1

This is the first routed run of the committed `make pnr` flow, with the MAC and SRAM controller
regions set after packing. The netlist is that of commit 338208c (46,875 LUT4 in synthesis,
60,738 logic cells after packing, 72 %), placed with `--placer static` and routed with router1 at
seed 1. The run took 22 minutes to place and 1 hour 21 minutes to route (router1 4,890 s) on a
machine shared with other jobs.

    Info: Routing 281138 arcs.
    Info:     939000 |   332316     602878 |  607   393 |      9460|       8.62    4766.23|
    Info: Routing complete.
    Info: Router1 time 4889.87s
    ERROR: Max frequency for clock '$glbnet$core_clk': 78.08 MHz (FAIL at 90.00 MHz)

| Clock | Target MHz | Placer estimate MHz | Routed MHz, this run | Routed MHz, first route |
|---|---|---|---|---|
| `rx0` to `rx7` | 125.00 | 168.2 to 213.3 | 196.6 to 223.5 | 139.6 to 199.0 |
| `tx` | 125.00 | 136.26 | 156.20 | 120.22 |
| `sram` | 133.33 | 109.73 | 145.82 | 132.00 |
| `core` | 90.00 | 55.81 | 78.08 | 59.20 |

`flow/timing_report.py` found every clock crossing of the report in the clock and reset plan and
inside its bound (the largest, `core` to `tx`, 2.56 ns against 8.0 ns), and ecppack packed the
routed configuration into a bitstream of 1.66 MB. nextpnr-ecp5 reports no hold analysis, so
hold was not checked.

With the MACs and SRAM controllers held in their regions, `tx` and `sram` now close with margin,
so the packer's split cells were what had spread them. The `core` clock still misses, and its
worst path shows the same cause as before in another unit: the parser of port 4, a server port
on the right edge, was placed in the left half, and one cycle of its close-update logic runs
(18,59) -> (35,44) -> (59,5) -> (22,45) -> (25,63), 11.07 ns of routing in 12.81 ns.

    Source g_path[4].parser.back_valid_TRELLIS_FF_Q.Q
    Net    ...close_pending_LUT4_D_Z[2]       (35,44) -> (59,5)    3.01 ns
    Net    ...issue_lookup_LUT4_Z_C[1]         (59,5)  -> (22,45)   3.70 ns
    Net    g_path[4].parser.close_issue        (22,45) -> (25,63)   1.60 ns
    Sink   g_path[4].parser.close_outstanding_TRELLIS_FF_Q.CE

The placement estimate named the same units before routing (`flow/placement_paths.py`): parser
cells of one port at x = 19, 47 and 79, and link controller 0 with cells at (25,62) and (78,9).
The picture (`pnr-05-placement.png`) shows the parsers (yellow) and link controllers (red)
interleaved over the whole core area.

## Router2

The same placement was routed with router2 side by side. Its overuse fell from 112,713 wires to
19,780 by the ninth iteration and then rose again to 24,772 by the thirteenth, so it was stopped.
Router2 is not used.

    Info:     iter=1 wires=1154041 overused=94572 overuse=112713 archfail=NA
    Info:     iter=9 wires=1278838 overused=19474 overuse=19780 archfail=NA
    Info:     iter=13 wires=1308141 overused=24323 overuse=24772 archfail=NA

## Regions for the core units

Placements of the same netlist with regions for the parsers, the link controllers and the lookup
engine were tried next, placement only:

| Placer | Regions | Result |
|---|---|---|
| static | links in four bands 23 rows high, parsers beside their MACs | strict legaliser still running after 20 min |
| heap | the same | no legal site for packer-made carry cells (no region) |
| heap | the same, packer cells given their neighbour's region | no legal site for a TX FIFO cell of port 4 or 5, also with the MACs unconstrained |
| static | links in bands that cross EBR rows | 547 cells left to the strict legaliser after 30 min |

Two causes were found. The packer's carry and LUT RAM cells carry no hierarchical name, so a
carry chain was split between a region and the open die. A region script must give each such
cell the region of a named cell on one of its nets, which the attempts of the next record do
(*Regions for the parsers and link controllers*). And carry chains cannot cross the EBR rows
(rows 22, 46, 70 and 82), so a band of a link controller that an EBR row cuts into pieces of 6
and 8 rows has no room for its longer chains. Regions must therefore keep a run of PLC rows at
least as tall as the longest chain of their unit, and each link controller region must reach 26
EBR sites. The heap placer failed on a MAC cell even without MAC regions, so it is not used.

## Not checked

Hold (no analysis in nextpnr-ecp5), the other three seeds, and the routed delays of the parser
and shell long-path changes that landed after commit 338208c.
