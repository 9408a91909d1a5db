# Routing demand at 81 %: the link controllers along the block RAM rows

The netlist of commit 299fda0 is the first with every register copy kept apart (38 copy registers,
and the lookup engine's `final_select_copies` constant in the IPv4 variant). It packs into 67,925
of 83,640 logic cells (81 %), 53,228 flip-flops and 186 of 208 EBR. It was placed with
`make pnr` at seeds 1, 2 and 3 side by side (static placer, MAC and SRAM controller regions,
router1), with the new routing-demand map (`flow/placement_congestion.py`), which spreads each
net's half-perimeter over its bounding box and names the nets through the hottest tile.

    Info: 	        TRELLIS_COMB:   67925/  83640    81%
    Info: SA placement time 636.36s
    Info: Routing 312475 arcs.

## Placement

All three seeds placed in 9 to 16 minutes of annealing after the strict legaliser. The figures are
nextpnr's estimates after placement.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | ebf6d38, seed 1 |
|---|---|---|---|---|---|
| `rx0` to `rx7` | 125.00 | 154.18 and up | 156.62 and up | 128.22 and up | 128.50 and up |
| `tx` | 125.00 | 133.30 | 125.03 | 123.12 | 136.97 |
| `sram` | 133.33 | 126.01 | 115.21 | 119.47 | 110.49 |
| `core` | 90.00 | 53.30 | 61.66 | 54.38 | 61.19 |

The reset copies took the path reset off the worst `core` paths, where it had been the launch of
120 of the 200 worst endpoints on ebf6d38. What is left, by `flow/placement_paths.py` at seed 1:
123 of the 200 worst endpoints lie inside a link controller, 30 run from a path's local slice back
into itself, and 38 from the splice SRAM controller's `response_valid` into the lookup engine. At
seed 2, 146 of them are that SRAM response path.

    14.87 ns  4 nets  to g_path[4].local_slice.g_full_rate.spare_data_TRELLIS_FF_Q_16.CE
       5.95  g_path[4].local_slice.out_valid_TRELLIS_FF_Q (31,66)
       0.62  g_path[4].tx_slice.reset_LUT4_D_Z_LUT4_Z_C_LUT4_Z_D_LUT4_Z (110,63)
       5.58  g_link[0].control.server_local_valid_LUT4_B_1_Z_LUT4_Z_1 (110,65)
       1.67  g_link[0].control.server_local_valid_LUT4_B_Z_LUT4_B (31,65)

The local slice sat by its link controller on the left, and its output's ready came from the
server port's merge and arbiter on the right, back across the die into the slice's enables in one
cycle. Commit 7933a4a gives the forwarded and built-frame lanes a second slice by the arbiter.
Its netlist, which also carries the hold manager's four replay senders (commit 2e98b8d), packs into
68,746 logic cells (82 %) and was placed at seeds 1 and 2. The local slices fell from 30 of the
200 worst `core` endpoints to 3 at seed 1 and none at seed 2, and what is left is the link
controllers (108 and 143) and the SRAM response into the lookup engine (57 and 29).

| Clock | Target MHz | 7933a4a, seed 1 | 7933a4a, seed 2 |
|---|---|---|---|
| `tx` | 125.00 | 105.42 | 141.86 |
| `sram` | 133.33 | 125.03 | 126.02 |
| `core` | 90.00 | 58.98 | 59.86 |

![placement of 7933a4a, seed 2](pnr-10-placement-7933a4a.png)

## Routing demand

![placement of 299fda0, seed 1](pnr-10-placement.png) ![routing demand, seed 1](pnr-10-congestion.png)

The demand is highest in a band along the block RAM row at y = 46, from x = 20 to x = 110. The
device has four EBR rows (y = 22, 46, 70 and 82, 52 sites each). The nets through the hottest
tile at seed 3, (46,45), are the link controllers' own:

    nets through the hottest tile (46,45), by name, demand and count:
        58.3     92  g_link[n].control.cookies.core.result
        30.9     94  g_link[n].control.table_pipeline.context_read[n]
        14.2     31  g_link[n].control.cookies.core.d[n]
        13.7     81  g_link[n].control.action_push[n]
        12.1     28  g_link[n].control.table_pipeline.side_read[n]

| Seed | Median | 90th percentile | 99th percentile | Peak |
|---|---|---|---|---|
| 1 | 70.3 | 109.6 | 169.7 | 224.2 |
| 2 | 72.4 | 108.3 | 135.7 | 167.1 |
| 3 | 71.2 | 110.3 | 159.8 | 216.1 |

Each link controller keeps 29 EBR: 16 for its 2,048 contexts of 144 bits with their check bits
(nine bits an EBR), six for the side words, four for the neighbour table, two for the frame
builder and one for the neighbour index's nibble table. Sixteen sites span about 40 columns of one
row, so each controller's context read runs along a row, and its cookie core and pending table
sit on it. In the placed sites of seed 3 (`placement_sites.txt`) the cells of a link controller
outside its cookie core, pending table and builder spread over 32 to 78 columns between their
10th and 90th percentiles, and the parsers as far: the parser of client port 1 has its median at
x = 69, across the die from its MAC.

## Routing

Seed 1 was left routing. Router1 left 56,230 arcs after 5,619 s, 48,473 after 6,919 s, 30,602
after 13,036 s and 20,997 after 16,497 s, when it was stopped for the session's last checks. The
netlist of 338208c at 72 % had finished in 4,890 s. Seed 2 of 7933a4a was stopped after 8,453 s
with 65,847 arcs left. Seeds 2 and 3 were stopped after 5,746
and 4,636 s with 61,662 and 70,300 arcs left, for the next netlist.

    Info:     700000 |   212663     483741 |  441   546 |     56230|      11.23    5619.43|
    Info:     781000 |   250053     527184 |  468   532 |     48473|      13.17    6919.35|
    Info:    1003000 |   355334     643344 |  523   477 |     30602|      78.43   13036.12|
    Info:    1117000 |   411758     700892 |  569   431 |     20997|      27.58   16496.56|

## Link controller regions

One placement at seed 1 gave each link controller a region of its own, 33 by 45 tiles in a square
of four in the middle of the die, besides the committed MAC and SRAM controller regions. With the
controllers' EBR in their regions the legaliser of the 590 large cells did not finish in 10
minutes: the region of links 1 and 2 holds 26 EBR sites in its two rows, fewer than the 29 a
controller needs. With the EBR left free it passed that step and then stayed 26 minutes in the
strict legaliser of the 80,163 cells, which takes 9 minutes without the regions, and was stopped.
This is the fifth form of region for the core units that the static placer has not placed.

## Not checked

No routed figures, clock-crossing check or bitstream for this netlist. nextpnr-ecp5 reports no
hold analysis. The routing-demand map counts wire over bounding boxes and not routing tracks, so
it ranks places on the die and is not a capacity check.
