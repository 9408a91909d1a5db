# Placement at 80 % after the area cuts

The netlist of commit 977774f, synthesized by its CI dry run, carries the lookup engine's second
area cut, the parsers' hash cut, the dual-stack stored cookie and the IPv6 hold and replay. It
packs into 66,678 of 83,640 logic cells (79.7 %, from 68,550 on 17594a5), 54,091 flip-flops and
189 of 208 EBR. It was placed with the committed flow (`make pnr` settings, static placer, MAC and
SRAM controller regions) at seed 1, and the strict legaliser and annealing took 487.55 s against
879.60 s for the 82 % netlist of 7933a4a.

    Info: 	        TRELLIS_COMB:   66678/  83640    79%
    Info: SA placement time 487.55s
    Info: Routing 311858 arcs.

| Clock | Target MHz | 7933a4a, seed 1 (82 %) | 977774f, seed 1 (80 %) |
|---|---|---|---|
| `rx0` to `rx7` | 125.00 | 141.62 and up | 148.37 and up |
| `tx` | 125.00 | 105.42 | 144.01 |
| `sram` | 133.33 | 125.03 | 109.72 |
| `core` | 90.00 | 58.98 | 59.86 |

The figures are nextpnr's estimates after placement. Routing was started and stopped unfinished
when the session's landing time came, so there are no routed figures.

![placement, 977774f seed 1](pnr-12-placement.png)

## Worst paths

By `flow/placement_paths.py`, 133 of the 200 worst `core` endpoints now lie inside a parser, 44
run from the splice SRAM controller's `response_valid` into the lookup engine and 21 inside a link
controller (108 of 200 inside the link controllers on 7933a4a). The worst runs inside the parser
of client port 1, whose mean site is at x = 77 while its MAC is at x = 7, across the die and back:

    15.16 ns  6 nets  to g_path[1].parser.parse_state_TRELLIS_FF_Q_6.DI
       6.32  g_path[1].parser.front_ready_TRELLIS_FF_Q (89,41)
       6.82  g_path[1].parser.take_LUT4_Z (18,56)

Four of the eight parsers again have their mean site on the far half from their MAC. The worst
`sram` path is new: the `sram` reset register of the clock and reset unit sits at (119,49), by
the hold SRAM controller on the right, and drives the splice SRAM controller's reset bridge and
FIFO resets on the left in one net of 8.43 ns:

    8.93 ns  1 nets  to splice_memory.request_fifo.read_reset_TRELLIS_FF_Q.LSR
       8.43  clocks.sram_reset_TRELLIS_FF_Q (119,49)

The fix for the next run is a copy of that register for each SRAM controller, kept apart as the
reset bridges' copies are. It was not made in this tree.

## Routing demand

    tile demand: median 77.3, 90th percentile 116.4, 99th percentile 152.1, peak 187.0
        21.8     22  g_link[n].control.table_pipeline.write_check
        14.5     63  g_link[n].control.table_pipeline.context_read[n]

The hottest windows are still the link controllers' (570 to 687 of their cells in each of the
three hottest), and the demand percentiles are those of the 82 % placement of 7933a4a (75.1,
114.9, 151.6): the cuts went to the lookup engine and the parsers, and the link controllers'
context reads along the block RAM rows set the peak.

## Not checked

No routed figures, crossings or bitstream, and only seed 1. The dual-stack variant, now at 96.1 %
of the logic cells, was not placed.
