# Placement after the area changes: strict legaliser unfinished at 87 %

The netlist of commit 1c82deb carries the lookup engine's and the pending table's area changes.
It synthesizes (`make synth`) to 53,243 LUT4, 5,450 carry cells, 814 LUT RAM blocks, 60,210
flip-flops and 175 EBR, and packs into 72,655 of 83,640 logic cells (86.9 %), down from 76,638
(92 %) on 4eab699. It was placed three times side by side on a machine shared with seven other
jobs (load average about 20 on 15 cores).

| Run | Placer and regions | Analytic phase | Strict legaliser on 88,677 cells |
|---|---|---|---|
| `make pnr SEED=1` | static, MAC and SRAM controller regions | 8 min, COMB 10.0 % and FF 3.9 % overlapping at iteration 590 | unfinished after 2 h 15 min, stopped |
| `make pnr SEED=2` | static, same regions | 8 min, COMB 9.9 % overlapping | unfinished after 2 h, stopped |
| seed 1, no `--pre-place` | static, no regions | COMB 9.8 % and FF 2.7 % overlapping | unfinished after 1 h 17 min, stopped |
| seed 1, `--placer heap` | heap, same regions | first iteration of the main placer unfinished after 55 min, stopped | |

    Info: overlap: COMB=10.0%, FF=3.9%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 88677 cells...

No run reached routing, so there are no timing figures and no placement picture.

## Cause

The run without regions stalls in the same step, so the MAC and SRAM controller regions are not
the cause. The netlists that placed in minutes packed into 72 % and 75 % of the logic cells, and
every netlist at 87 % or more has stalled in the strict legaliser, on two placers and four
seeds. The flip-flops add to the logic cells' density: 60,210 of them (72 %) fall into 2,754
control sets of clock, LSR and clock enable, 899 of which hold a single flip-flop. Packed two to
a slice by control set they need 30,861 slices, 74 % of the device's 41,820, while the LUTs
alone need 87 %. The legaliser moves one cell at a time to a random legal site near it, and with
few free sites whose control sets match, its searches grow to the whole die.

Density is therefore the limit for placement as well as for timing. To reach the 75 % of the
last placed netlist the IPv4 variant must lose about 10,000 logic cells. The largest units over
their estimate rows in the same synthesis (`flow/area.py`) are the link controllers (13,908 LUT4
and 14,844 flip-flops against 4,800 LUTs), the lookup engine (10,749 LUT4 and 8,637 flip-flops
against 2,600) and the parsers (9,990 LUT4 and 16,256 flip-flops against 7,200).

## Not tried

Synthesis that keeps sync resets and clock enables on named reset and enable nets only, which
would cut the control sets at the cost of LUT inputs, was not tried. Nor were longer runs of the
legaliser: the previous record saw 2 h 30 min at 92 % without an end.
