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

## Not tried

`--parallel-refine`, the heap placer's cell placement timeout and a lower target density were
not tried on this netlist. The heap placer found no legal site for single MAC or arbiter cells
on every earlier netlist (run record *Regions for the parsers and link controllers*), so it was
not run again.
