# Placement of the tree with the hold-buffer manager: strict legaliser unfinished

The netlist of commit 3859ddf carries the hold-buffer manager and every unit of the IPv4 variant
built so far. It synthesizes to 57,940 LUT4 and packs into 76,694 of the 83,640 logic cells
(92 %), where the netlists of the routed runs packed into 72 % and 75 %. It was placed with the
committed flow (`make pnr`, static placer, MAC and SRAM controller regions only, router1) at
seeds 1 and 2, side by side.

The analytic phase of the static placer ended after about 14 minutes on both seeds with 10.0 %
and 10.4 % of the logic cells overlapping. The strict legaliser then started on 94,505 cells and
was still running on both seeds an hour later, when the machine was stopped. The logs were lost
with the machine, so no report lines are kept, and the figures here are those read off the logs
while the runs were going.

| Netlist | Logic cells | Regions | Analytic phase | Strict legaliser |
|---|---|---|---|---|
| 338208c | 60,738 (72 %) | MACs, SRAM controllers | minutes | finished, placed in 22 min |
| 16b5c46 | 62,901 (75 %) | MACs, SRAM controllers | minutes | finished, placed in 7 min |
| 3859ddf, seed 1 | 76,694 (92 %) | MACs, SRAM controllers | about 14 min, 10.0 % overlap | unfinished after 60 min |
| 3859ddf, seed 2 | 76,694 (92 %) | MACs, SRAM controllers | about 14 min, 10.4 % overlap | unfinished after 60 min |

## Cause

The legaliser moves each overlapping cell to a free site near it, one search at a time, and at
92 % few free sites lie near any cell. The netlist also holds 807 LUT RAM blocks, each of which
takes two slices of a logic block for its RAM and a third for its write port, so those cells
have few legal sites of their own. Area reduction of the largest units over their rows (the
link controllers, the lookup engine, the parsers and the hold-buffer manager) is therefore the
prerequisite for placement and routing of this tree, and it is the next step.

## Second netlist, other placer settings

The netlist of commit 4eab699 (57,898 LUT4, 5,194 carry cells, 807 LUT RAM blocks, packed into
76,638 logic cells) was placed at seed 1 twice more, side by side, with the committed regions.

| Run | Placer settings | Result |
|---|---|---|
| A | heap, `--placer-heap-beta 0.97` | no legal site for a TX FIFO reset flip-flop of port 7 after 10,001 attempts |
| B | static, `--parallel-refine` | analytic phase done with COMB 10.0 % overlapping, strict legaliser on 94,508 cells unfinished after 2 h 30 min, stopped |

    ERROR: Unable to find legal placement for cell 'g_port[7].mac.tx_fifo.write_side_reset.again_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts
    Info: overlap: COMB=10.0%, FF=3.5%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 94508 cells...

## Not tried

The heap placer with no limit on its placement attempts was not tried, and no netlist after the
lookup engine's and link controllers' area changes has been placed.
