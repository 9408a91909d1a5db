# Lookup engine out of context: visit counts, tuple select copies and stash counts

After the area change (run record *Lookup engine area*) the dual-stack lookup engine reached
119.72 MHz out of context at seed 1, against the 120 MHz that every core unit must reach. Both
variants were timed with `flow/ooc.sh splice_lookup 90` (the dual-stack one with
`OOC_VARIANT=dual`), seeds 1 to 3 side by side, before and after.

## Cause

The worst path of the dual-stack engine was a different one at each seed. At seed 1 it ran from
the aging visit's step classes through the new header and a chain of adders that counted the
deleted ways into the visit's deletion count, ten LUT levels with 6.5 ns of routing. At seed 2
it ran from the tag pop into the select of the twelve-way tuple selection and on into the head
key. The path of seed 1 with only the visit fix in place (117.32 MHz) and of seed 3 (115.45 MHz)
ran the same way from the registered select (`behind_source_onehot`): one select bit drives 320
LUTs of the selection in the dual-stack engine, and its net crossed the engine (2.9 ns to the
select LUT, 2.2 ns from it to the selection).

    ERROR: Max frequency for clock 'clk': 119.72 MHz (FAIL at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source visit_step_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  8.35 Source visit_deleted_idle_TRELLIS_FF_Q_2.DI

## Fixes

* The visit registers which ways it deletes, closed and idle, as flags and counts them in the
  next cycle. Whether the header changed is taken as any valid way stepping, which is the same
  condition, instead of comparing the new header with the old one. The deletion events come a
  cycle later.
* Each quarter of the tuple bits has its own copy of the select registers (the entry behind the
  head, and the head or port B). Synthesis merged the first copies into one register (seed 1,
  111.47 MHz), so the flow now keeps registers named `*_select_copies` apart, as it keeps the
  reset bridges' copies, in `flow/synth.tcl` and `flow/ooc.sh`.
* The stash registers its deleted entries as flags and counts them in the next cycle, which
  took the count's carry chain off the aging decode (the worst path of seed 3 after the first
  two fixes). A visit waits one cycle longer for the stash.

## Results

| Engine | Tree | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz | LUT4 | FF |
|---|---|---|---|---|---|---|
| IPv4 | before (1c82deb) | 125.09 | 123.75 | 121.51 | 10,015 | 7,267 |
| IPv4 | after | 124.75 | 130.51 | 126.01 | 10,181 | 7,382 |
| Dual-stack | before (1c82deb) | 119.72 | 121.92 | 124.86 | 12,437 | 11,075 |
| Dual-stack | visit counts alone | 117.32 | 119.33 | 115.45 | 12,449 | 11,085 |
| Dual-stack | and select copies | 119.09 | 121.92 | 121.95 | 12,659 | 11,157 |
| Dual-stack | after, with stash counts | 122.22 | 118.61 | 126.89 | 12,719 | 11,190 |

LUT4 and flip-flops are those of the synthesis step (seed 1). The worst paths after the change:

| Engine | Seed | From | To |
|---|---|---|---|
| IPv4 | 1 | head key | fast answer (`r1_fast`) |
| IPv4 | 2 | stash aging walk index | stash walk match |
| IPv4 | 3 | descriptor fresh flag | I1 write data |
| Dual-stack | 1 | output register valid | insert unit beat (reset input) |
| Dual-stack | 2 | output register valid | insert unit beat (reset input) |
| Dual-stack | 3 | R2 word | slow prefix compare |

## Not met, and not checked

The dual-stack engine still misses 120 MHz on one seed of three: seed 2 reaches 118.61 MHz,
where it reached 121.92 before, and the lowest of the three seeds falls from 119.72 to
118.61 MHz, while the IPv4 engine's lowest rises from 121.51 to 124.75 MHz. The three
changes each removed the path they were aimed at, but the placement of the larger engine moves
from run to run, and the next path comes up within 1 to 2 MHz. The new worst path of seeds 1 and
2 runs from the output register's handshake through the slow issue stage's load into the
insert unit's beat counter, eight LUT levels. Registering the insert unit's issue taken would
cut it, at one cycle more for each access of an insert, and was not tried. The copies add
about 280 LUT4 and 115 flip-flops to the dual-stack engine. The lookup and aging unit tests pass
in both variants (seed 1), `make lint` passes, and the top-level testbench was run on the
IPv4 variant only (seed 1). Only seeds 1 to 3 were placed, and the engines were not placed in
the full design.
