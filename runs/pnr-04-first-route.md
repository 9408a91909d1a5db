# First routed full-size run: router1, no placement regions

Router2 stalled on every earlier placement with about 4 % of its wires overused. The static
placer aims at 70 % of the logic cells, and the netlist needs 79.5 % of them, so it could insert
no spacers and spread every unit at full density. Four runs of the same netlist (commit b4966f2,
52,583 LUT4, 4,176 carry cells, 56,023 flip-flops) were started side by side to find a way to a
routed design: router2 with the regions and a congestion heatmap, router2 without regions,
router1 with the regions, and router1 without regions. The heatmap showed congestion over most of
the upper half, where the lookup engine, the link controllers and the parsers meet, rather than in
a region, and the nets with the most overuse belonged to the link controllers. Both router2 runs
stopped improving after about six iterations, as before.

Router1 without regions routed. It took 16 minutes to place and 2 hours 46 minutes to route
(3 h 01 min in all, 2.5 GB peak), and ecppack packed the routed configuration into a bitstream of
1.77 MB. Router1 with the regions was still routing when this record was written, with 45,808 of
305,108 arcs left after 3 hours 20 minutes.

    Info: Routing 305108 arcs.
    Info:     400000 |    93754     305313 |  348   652 |    106036|       4.14    1097.72|
    Info:    1200000 |   467920     728150 |  574   426 |     17963|       6.10    7256.13|
    Info:    1387215 |   562898     818887 |   41   152 |         0|       2.87    9934.35|
    Info: Routing complete.
    Info: Router1 time 9934.35s

| Resource | Used | Of | Share |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 66,525 | 83,640 | 79 % |
| Flip-flops | 56,023 | 83,640 | 66 % |
| LUT RAM write ports (TRELLIS_RAMW) | 495 | 10,455 | 4 % |
| EBR (DP16KD) | 151 | 208 | 72 % |
| I/O | 297 | 365 | 81 % |
| PLL | 3 | 4 | 75 % |
| Global clocks (DCCA) | 13 | 56 | 23 % |

| Clock | Target MHz | Placer estimate MHz | Routed MHz |
|---|---|---|---|
| `rx0` to `rx7` | 125.00 | 110 to 176 | 139.6 to 199.0 |
| `tx` | 125.00 | 80.28 | 120.22 |
| `sram` | 133.33 | 92.32 | 132.00 |
| `core` | 90.00 | 42.53 | 59.20 |

`flow/timing_report.py` found every clock crossing in the report listed in the clock and reset
plan and inside its bound (the largest, `sram` to `core`, 3.58 ns against 7.5 ns). nextpnr-ecp5
reports no hold analysis, so hold was not checked.

The placement picture (`pnr-04-placement.png`, one pixel block a tile, from a rerun of the same
placement) shows the lookup engine (purple) in the upper left, the link controllers (red) across
the middle, the parsers (yellow) between and below them, and the MACs (blue, green) and the host
interface (grey) pulled in from their corners.

## Cause

The routed paths show the cause that the placer's estimates could not: each failing clock's
worst path runs between cells of one unit that the placer spread across the die.

    tx:   g_port[4].mac.tx_fifo.read_side_reset  (124,15) -> (24,72)   6.55 ns of 8.32 ns
    sram: splice_memory.request_fifo              (75,5)  -> (3,4)    3.02 ns of 7.58 ns
    core: g_path[7].parser.close_pending          (90,29) -> (52,78) -> (52,26) -> (49,80) -> (90,29)
          14.77 ns routing and 2.12 ns logic in eight LUTs, 16.89 ns

Without regions, port 4's MAC reached from the right edge to the left half, and the splice SRAM
controller from its pins to the middle of the top edge. The parser of port 7 had cells in four
places up to 90 tiles apart, and its close-update loop crossed the die four times in one cycle.
The same spread showed in the earlier runs with regions: the packer splits LUT RAM and carry cells
into new cells that do not inherit a region set before packing, and a placement of commit 6ab9162
had the TX buffer of port 6 at (92,67), outside its region, 30 tiles from its read register.

## Fix

The regions are now set after packing, so that every cell of a MAC and of an SRAM controller is
held in its region, and the MAC regions are 39 columns wide (`flow/regions.py`). A placement of
commit 6ab9162 with these regions kept the TX MACs inside them and estimated `tx` at 128.65 MHz.
Placing each parser in its MAC's region as well was tried twice, with the MAC regions 39 and
51 columns wide, and in both runs the static placer's strict legaliser had not finished after
30 minutes, so the parsers are not constrained yet. The netlist was cut at the same time: the
segment channel's slice runs at half rate (1,925 LUT4 and 2,160 flip-flops less) and the link
controller lost about 1,000 LUT4 and 1,100 flip-flops a link, which brings the logic cells from
79.5 % to 72.6 % of the device.

Before routing, `flow/placement_paths.py` now lists the worst register-to-register paths of the
placement from nextpnr's own net estimates, which names the spread units without waiting hours
for the router. On the placement of commit 6ab9162 its worst `core` path was the same kind as the
routed one, inside the parser of port 1 with cells at (40,17), (38,47), (38,73), (92,35) and
(116,24), 18.9 ns estimated. Its next paths show two more causes that regions alone will not
remove. The synchronous reset of a link controller also gates its ready signals, so its bridge
register drives logic across the whole unit (7.1 ns estimated on that net), and the lookup
engine's request channels have no register slice, so a link controller's request crosses the die
into the engine's admission logic in the same cycle.

A placement of commit a8e21e4 by `make pnr SEED=1` (regions after packing, 72.6 % of the logic
cells) estimated `tx` at 124.67 MHz, `sram` at 129.99 and `core` at 50.29, with a wire length of
529,071 against 721,545 for the first run's netlist with the old regions. Its worst `core` paths
start at the reset bridge of port 0's path, which gates ready logic in the parser, and run
through the parser's `take` enable to some 100 flip-flop enables spread over the die:

    17.53 ns  4 nets  to g_path[0].parser.front_source_mac_TRELLIS_FF_Q_33.CE
       6.63  g_path[0].arbiter.reset_TRELLIS_FF_Q (110,44)
       6.70  g_path[0].parser.take_LUT4_Z (34,59)
       1.86  g_path[0].parser.in_back_..._LUT4_Z (102,35)

That run and seed 2 were still routing when this record was written.

## Not checked

Hold, the dual-stack variant and seeds other than 1 were not checked, and no design placed with
the regions after packing has routed yet. The routed run used no placement regions, which the
flow requires, so its figures show the routed cost of the spread and not the committed flow.
The path figures of `flow/placement_paths.py` use fixed cell delays and nextpnr's estimates; they
rank paths and are no substitute for routed timing.
