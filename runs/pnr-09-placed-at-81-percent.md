# Placement after the area cuts: the IPv4 variant places at 81 %

The netlist of commit ebf6d38 carries the area cuts of the link controllers, the lookup engine,
the parsers, the host interface and the hold manager, and the synthesis that folds
single-flip-flop enables and resets into logic (run record *Synthesis: single-flip-flop enables
and resets folded into logic*). `make synth` gives 50,022 LUT4, 4,664 carry cells, 862 LUT RAM
blocks, 53,102 flip-flops and 186 EBR, and the pack 67,856 of 83,640 logic cells (81.1 %) in
2,092 control sets. It was placed with `make pnr SEED=1` and `SEED=2` side by side (static
placer, MAC and SRAM controller regions, router1).

    Info: 	        TRELLIS_COMB:   67856/  83640    81%
    Info: Strict legalising 79978 cells...
    Info: SA placement time 772.27s

## Results

Both seeds placed in about 20 minutes, the strict legaliser taking about 9 of them, where every
netlist at 87 % or more had stalled in it for hours (run record *Placement after the area
changes: strict legaliser unfinished at 87 %*). The figures are nextpnr's estimates after
placement.

| Clock | Target MHz | Seed 1 | Seed 2 |
|---|---|---|---|
| `rx0` to `rx7` | 125.00 | 128.50 to 252.84 | 145.69 to 207.34 |
| `tx` | 125.00 | 136.97 | 133.42 |
| `sram` | 133.33 | 110.49 | 100.19 |
| `core` | 90.00 | 61.19 | 56.93 |

On the netlist of 338208c the placer's estimates of `sram` 109.73 and `core` 55.81 MHz routed to
145.82 and 78.08 MHz (run record *Committed flow routed*), so `sram` is expected to close and
`core` to miss by about a fifth. A merge of the same four units' branches as they stood an hour
earlier, 67,841 logic cells, placed in the same time at both seeds (`core` 57.87 and 54.59 MHz
estimated). Its seed 1 was routed for 2 h 16 min and stopped with 36,450 arcs still overused.

    Info:     871000 |   283153     583712 |  480   520 |     36450|      14.41    8132.20|

![placement, seed 1](pnr-09-placement.png)

## Causes of the `core` estimate

`flow/placement_paths.py` names the units of the 200 worst `core` endpoints of seed 1: 120 run from
a path's reset into its parser, 24 within a link controller, 23 within a local slice and 8 from a
path's reset into a link controller.

    14.99 ns  4 nets  to g_path[0].parser.segment_TRELLIS_FF_Q_301.CE
       7.25  g_path[0].arbiter.reset_TRELLIS_FF_Q (116,33)
       2.17  g_path[0].parser.segment_valid_..._LUT4_D (54,72)
       4.53  g_path[0].parser.send_summary_LUT4_Z (50,56)

The path reset of port 0 was placed at the right edge and gates the segment slice's ready beside
the parser 62 tiles away. The tree of ebf6d38 already gives every slice its own copy of the path
reset, yet the netlist holds one register: `wreduce` folds the equal bits of a multi-bit
register into one even when it is marked keep, so every reset bridge's copies and the lookup
engine's `final_select_copies` were a single register in this and every earlier netlist, and
`flow/check_copies.py` finds 37 of 39 copy registers merged in it. `flow/synth.tcl` and
`flow/ooc.sh` now split those registers into single-bit flip-flops before marking them keep, and
`make pack` runs `flow/check_copies.py`, which fails on the netlist of ebf6d38. With the split,
38 of the 39 stay apart, and the netlist grows to 50,079 LUT4, 53,228 flip-flops and 67,925 logic
cells. The IPv4 lookup engine's `final_select_copies` is still merged, by a step not found, and
the check reports it as a known miss. In the dual-stack netlist all 39 stay apart. The second
cause is known from earlier runs: the link controllers and parsers are interleaved over the
core area (red and yellow in the picture), and one link controller's `server_local_valid` crosses
from (106,79) to (29,83) and back.

## Not checked

The routing of ebf6d38 at seeds 1 and 2 was stopped after 42 and 39 minutes with 126,582 and
95,307 arcs overused, so there are no routed figures, no clock-crossing check and no bitstream
for this netlist. The netlist with the copies kept apart was not placed. nextpnr-ecp5
reports no hold analysis. The dual-stack variant, at 106.7 % of the logic cells, was not placed.
