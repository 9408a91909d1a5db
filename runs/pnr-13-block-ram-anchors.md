# Block RAM anchors at 80 %

Every placement so far put the parsers in the middle of the die, four of them on the far side from
their MACs, and regions on the core units' logic kept the static placer's strict legaliser busy
for an hour or more (`runs/pnr-06-core-regions.md`, `runs/pnr-11-router2-path-regions.md`). This
run tries a floorplan that gives the legaliser nothing new to do. `flow/anchors.py` binds each of
the 189 block RAMs to a site chosen for its unit before placement, and the placer keeps bound
cells where they are, so each unit's logic is drawn toward its own block RAMs.

| Unit | Block RAMs | Target |
|---|---|---|
| MAC of port *p* | 4 | its pins' rows, inside its MAC region |
| Port parser *p* | 1 | by its MAC |
| Link controller *n*, client and server builder | 1 and 1 | by ports *n* and *n* + 4 |
| Link controller *n*, contexts, side RAM and tables | 27 | the middle of the die, at its ports' rows |
| Lookup engine | 3 | by the splice SRAM pins, top left |
| Hold manager | 23 | by the hold SRAM pins, top right |
| Host interface | 7 | top middle |

The ports' pins lie on the left and right edges between rows 47 and 86, and the block RAM rows
are at 22, 46, 70 and 82, so each link takes the row nearest its ports, and a unit that finds its
row full spills to the next. The netlist is that of commit d00ac9c (the `sram` reset copy of the
clock and reset unit): 66,717 logic cells of 83,640 (79.8 %), 54,092 flip-flops, 189 EBR, and all
39 copy registers kept apart. All three placements ran at seed 1 with router1, on a machine
loaded to about 20 jobs by other runs.

## Placement

    Info: SA placement time 1058.21s     (regions only)
    Info: SA placement time 1056.98s     (regions and anchors)

| Clock | Target MHz | Regions only | Anchors, MAC box from row 48 | Anchors, MAC box from row 44 |
|---|---|---|---|---|
| `rx0` to `rx7` | 125.00 | 132.63 and up | 89.71 (`rx0`), 94.99 (`rx4`), others 150.76 and up | 109.73 (`rx1`), 121.62 (`rx4`), others 126.02 and up |
| `tx` | 125.00 | 116.04 | 133.00 | 115.21 |
| `sram` | 133.33 | 118.61 | 141.38 | 169.64 |
| `core` | 90.00 | 60.76 | 59.58 | 56.71 |

The figures are nextpnr's estimates after placement. With the anchors the parsers leave the
middle of the die and sit between their MACs and the link controllers, the lookup engine and the
hold manager take the top corners, and parser paths drop out of the 200 worst `core` endpoints
(23 of 200 with regions only, 2 and 0 with anchors). The MAC regions first began at row 48, so
the FIFOs of ports 0 and 4 went to the block RAM row at 70, and their receive logic was spread
from row 55 to row 80 (`rx0` 89.71 MHz). The regions now begin at row 44, which takes those
FIFOs to row 46, but `rx1` then fell to 109.73 MHz the same way, since ports 1 and 5 share row 70
with links 1 and 2. The MACs' FIFOs need their rows to be chosen with the receive logic, not by
the nearest free site, and that was not done.

![placement with anchors, d00ac9c seed 1](pnr-13-placement-anchors.png) ![routing demand](pnr-13-congestion-anchors.png)

## Worst paths

With regions only and with the second anchor form, the worst `core` path starts at the link
controller's one reset register and runs across the die to its splice request registers:

    17.47 ns  4 nets  to g_link[3].control.splice_request_TRELLIS_FF_Q_126.CE
       6.26  g_link[3].control.builder.reset_TRELLIS_FF_Q (98,23)
       2.17  g_link[3].control.splice_outstanding_LUT4_C (37,47)

The link controller had one `reset_sync` bridge for about 5,500 logic cells. It now takes five
copies from a reset tree, one each for its own logic, its frame builder, its cookie engine, its
pending table and the lookup engine's requester reset (commit 99ec4d3). Next in each placement
come the link controllers' own paths (91 and 142 of the 200 worst) and the splice SRAM
controller's `response_valid` into the lookup engine (83, 166 and 58), which has no cycle to
spare for a register (README, known issue 24).

## Routing demand

    regions only   tile demand: median 78.8, 90th percentile 122.3, 99th percentile 161.3, peak 212.0
    anchors (44)   tile demand: median 77.5, 90th percentile 127.1, 99th percentile 178.0, peak 236.4
        38.8     38  g_link[n].control.builder.write_word
        20.3     67  g_link[n].control.table_pipeline.context_read[n]

Four links share three block RAM rows below the middle of the die, so link 0 took row 46, link 3
row 82, and links 1 and 2 were split, 11 and 18 of link 1's RAMs in rows 46 and 70 and 14 and 15
of link 2's in rows 70 and 82. Each link's table RAMs span about 80 columns of their row, and the
demand peaks along rows 46 and 82 over them, where the context reads and the builders' write
words of two links run side by side. A floorplan that gives each link a row of its own needs a
fourth row of block RAM below the middle, which the device does not have, or one link's tables
in the row at 22, and neither was tried.

## Routing

Router1 did not finish on any of the three placements. All three were stopped together, with the
arcs still to route of 311,707 as below, and each was routing about seven to fifteen arcs a
second when stopped.

| Placement | After 1,200 to 1,800 s | After 2,200 to 2,800 s | After 3,800 to 5,000 s | When stopped |
|---|---|---|---|---|
| Regions only | 181,553 at 1,735 s | 160,864 at 2,782 s | 141,512 at 4,301 s | 120,937 at 6,948 s |
| Anchors, MAC box from row 48 | 218,418 at 1,206 s | 193,673 at 2,232 s | 156,724 at 4,966 s | 145,224 at 6,883 s |
| Anchors, MAC box from row 44 | 188,508 at 1,393 s | 166,042 at 2,386 s | 150,018 at 3,844 s | 143,252 at 4,768 s |

    Info:     642000 |   199985     440971 |  289   697 |    120937|      11.70    6948.11|
    Info:     554000 |   161083     392322 |  426   574 |    143252|      14.94    4768.14|

The second anchor form routes at about the pace of the regions alone, and the first anchor form
more slowly. None of them would finish within the three hours that a session allows: at the
rates seen at the stop, the regions-only run needed several more hours, as the 81 % netlist of
299fda0 did (20,997 arcs left after 16,497 s, `runs/pnr-10-routing-demand.md`). At 80 % the
area, not the floorplan, still sets the routing time.

## Changes that follow

| Change | Commit | Reason |
|---|---|---|
| `sram` reset in two copies, one for each SRAM controller | 559f9d4 | the one register drove the splice SRAM controller from the hold side in the 80 % placement of 977774f |
| Link controller reset in five copies | 99ec4d3 | the frame builder's reset launched the worst `core` path in two of the three placements |
| Block RAM anchors in `make pnr` | c642018 | the parsers sit by their MACs and the placement takes no longer; routing pace as with regions alone |

## The tree of 416ee30

The netlist of the CI dry run of commit 416ee30, which carries both reset changes, the payload
limit, the slot timelines, the write slots and the link controller's third area cut (67,172
logic cells, 80.3 %), was placed with the committed flow, anchors included, at seed 1 in 818 s.

| Clock | Target MHz | 416ee30, seed 1 |
|---|---|---|
| `rx0` to `rx7` | 125.00 | 109.06 (`rx5`), 118.78 (`rx1`), 120.38 (`rx0`), others 126.10 and up |
| `tx` | 125.00 | 116.88 |
| `sram` | 133.33 | 162.95 |
| `core` | 90.00 | 62.56 |

    tile demand: median 80.2, 90th percentile 134.2, 99th percentile 185.9, peak 235.8
       15.80 ns  3 nets  to g_path[3].parser.back_answer_TRELLIS_FF_Q_2.LSR
          7.01  lookup_response_TRELLIS_FF_Q (23,32)
          7.56  g_path[0].parser.answer_LUT4_Z (102,50)

The link controller's reset is off the worst paths. The worst `core` path now runs from the lookup
engine's response register through a decode that synthesis shares among the parsers, placed at
x = 102, to the parser of port 3 at x = 25. A copy of the response register for each parser, or
a decode kept inside each parser, is the fix for the next run and was not made. Router1 was
started on this placement and stopped unfinished when the session's landing time came.

The dual-stack netlist of the same dry run (77,527 logic cells, 92.7 %) was placed the same way.
The static placer reached its strict legaliser, with 102,548 cells to legalise, about 20 minutes
after its start and was still in it about 35 minutes later, when it was stopped.

## Not checked

No routed figures, crossings or bitstream, and only seed 1. The dual-stack netlist of the same
commit (80,418 logic cells, 96.1 %) was placed with the anchors at seed 1: the static placer
reached its strict legaliser within 16 minutes of its start and was still in it, with 104,005 cells
to legalise, when it was stopped two hours later, so the dual-stack variant has still never been
placed. The MAC FIFOs' rows were not chosen with their receive logic, so both anchor forms miss
one or two `rx` clocks by the estimate.
