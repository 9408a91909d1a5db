# Regions for the parsers and link controllers, and the tree of 16b5c46 routed

The run of the committed flow at 338208c (*Committed flow routed*) met `tx` and `sram` once the
MACs and SRAM controllers stayed in their regions, and left `core` at 78.08 MHz with a parser
spread over half the die. The next step was to give the parsers and the link controllers regions
of their own. The netlist is that of commit 16b5c46, which carries the parsers' and the shell's
long-path changes and the aging sweep: 48,775 LUT4, 53,024 flip-flops and 150 EBR, packed into
62,901 logic cells (75 %). Every region script gave the packer's unnamed carry and LUT RAM cells
the region of a named neighbour, so that no chain was split.

| Run | Placer | Regions | Result |
|---|---|---|---|
| P, seeds 1 and 2 | static | each side's parsers, slices and arbiters with its MACs, 43 × 64 tiles a side; SRAM controllers as committed | strict legaliser still running after 62 and 45 min, stopped |
| G, seed 1 | static | as P, plus the lookup engine with the splice controller, link 0 above and links 1 to 3 in bands that each keep 11 or more logic rows between EBR rows and 26 EBR sites | analytic placement had not converged after 70 min (32.8 % of the logic cells overlapping), stopped |
| heap G | heap, no control-set awareness | as G | no legal site for a cell of port 6's arbiter |
| heap M | heap | committed regions only | no legal placement after 60 min of its main loop, stopped |
| M, seeds 1 and 2 | static | committed regions only (MACs, SRAM controllers) | placed in about 15 min and routed, below |

The static placer spreads cells by their nets before it legalises, and a cell that lies far
from its region is then moved there one search at a time. The MACs and SRAM controllers sit by
their pins, where the nets pull them anyway, so their regions cost little. The parsers and link
controllers are pulled toward the lookup engine and the far port, so almost every one of their
cells started outside its region, and legalising 80,885 cells that way did not finish. The heap
placer, which keeps regions while it spreads, found no legal site for single cells of the MACs
or the arbiters in every attempt, also with no region on the cell that failed, so it cannot
place this design at all.

## Routed, committed regions

Seed 2 placed in 7 minutes and routed in 1 hour 7 minutes (router1 3,994 s). Seed 1 placed as
quickly but was still routing when this record was written, 13,069 arcs left after 6,587 s, its
batches growing from 5 s to 400 s as congestion rose, so it has no figures.

    Info: Routing 290503 arcs.
    Info:    1101776 |   399120     697146 |  227   497 |         0|       2.81    3993.74|
    Info: Router1 time 3993.74s
    ERROR: Max frequency for clock '$glbnet$core_clk': 72.85 MHz (FAIL at 90.00 MHz)

| Clock | Target MHz | 338208c, seed 1 | 16b5c46, seed 2 |
|---|---|---|---|
| `rx0` to `rx7` | 125.00 | 196.6 to 223.5 | 183.4 to 219.8 |
| `tx` | 125.00 | 156.20 | 162.73 |
| `sram` | 133.33 | 145.82 | 142.01 |
| `core` | 90.00 | 78.08 | 72.85 |

`flow/timing_report.py` found all 21 clock crossings inside their bounds (the largest, `core` to
`tx`, 3.13 ns against 8.0 ns). The shell changes keep `tx` and `sram` met. The worst `core` path is
again a parser's close update, now on port 2, whose cells lie at (42,92), (67,17), (43,74) and
(22,55):

    Source g_path[2].parser.back_valid_TRELLIS_FF_Q.Q
    Net    ...close_pending_LUT4_C_Z[1]          (42,55) -> (67,17)   2.71 ns
    Net    ...back_malformed_LUT4_D_Z[3]         (67,17) -> (43,74)   3.79 ns
    Net    ...close_pending_TRELLIS_FF_Q_LSR     (43,74) -> (22,55)   2.13 ns
    Sink   g_path[2].parser.close_pending_TRELLIS_FF_Q.LSR
    13.73 ns, 9.62 ns of it routing, nine LUT levels

The parsers' long-path change took reset and `take` out of the ready logic, but the close update's
decision (`back_valid` through `back_malformed` and `front_ready` to `close_issue` and the
synchronous clear of `close_pending`) still runs nine LUT levels in one cycle, and the placer
stretches it across the die. The picture (`pnr-06-placement.png`) shows the parsers (yellow)
along the bottom and up the right side, the link controllers (red) across the middle and the
lookup engine (purple) at the top.

## What follows

Region constraints on the core units need a placer that honours them while it spreads the
cells, which neither placer here does for this netlist. The remaining lever is the logic: the
paths that the routed reports name run through a long decision inside one unit (the parser's close
update here, a link controller's result into its builder enables and the lookup engine's admission
in the placement estimates), and each can be cut by a register, which also lets the placer spread
the unit with less penalty.

## Not checked

Hold (no analysis in nextpnr-ecp5); seeds 3 and 4; a netlist with the hold-buffer manager, which
landed after this netlist and packs into about 87 % of the logic cells.
