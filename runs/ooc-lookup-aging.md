# Lookup engine out of context with the aging sweep

The aging sweep adds a fifteenth requester to the lookup engine's slow issue stage and a
fourth kind of admission check. The engine was timed out of context with
`flow/ooc.sh splice_lookup 90` (nextpnr-ecp5 `--placer static`, constraint 120 MHz), one run at
a time: on the tree of commit a9e5075 without aging, on the aging tree as first built, and on
the aging tree with the fix below.

## Cause

With the visit's requester, the worst path ran from the slow issue grant register through the
OR over all fifteen grant bits (`slow_grant_valid`), the load of stage S0 (`s0_load`) and
`maintain_taken` into the maintenance state, 8.26 ns of which 6.7 ns were routing:

    Info: Max frequency for clock 'clk': 121.04 MHz (PASS at 120.00 MHz)

## Fix

Whether the stage holds a grant is kept in a flip-flop of its own, loaded with the grant, so the
wide OR moves in front of that register. A simulation assertion checks that the flag and the
grant agree in every cycle. The worst path is then the round-robin pick of the next grant, from
the write log's room register, as before the change in structure.

## Results

| Tree | Seed | MHz | LUT4 | FF | CCU2C |
|---|---|---|---|---|---|
| a9e5075, no aging | 1 | 125.75 | 10,554 | 7,285 | 108 |
| aging as first built | 1 | 121.04 | 11,533 | 7,705 | 216 |
| aging with the grant flag | 1 | 124.25 | 11,517 | 7,706 | 216 |
| aging with the grant flag | 2 | 125.79 | 11,517 | 7,706 | 216 |

Aging costs 963 LUT4, 421 flip-flops and 108 carry cells; how they split between the sweep's
counters, its header update, the stash match and the reservation compare was not measured. Only
seeds 1 and 2 of the fixed tree were run, and the six-seed range of the engine before aging
(125.6 to 133.3 MHz) has not been repeated.
