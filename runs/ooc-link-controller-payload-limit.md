# Link controller out of context with the payload offset limit

Admission's first check now also refuses held data whose payload starts after byte 140 (design
review R27). The link controller decides it at the client segment's derive step into one
flip-flop, which the update stage reads where it read the TCP offset flag before, so the update
stage keeps its depth. The unit was timed with `flow/ooc.sh link_controller 90` (nextpnr-ecp5
`--placer static`, constraint 120 MHz) at seeds 1 and 2 side by side, in both variants, on the
tree before the limit and on two forms of it.

## Cause and fix

Written as `payload_offset > 140`, the limit synthesized to a carry chain of three to five CCU2C
cells and about 13 more LUT4 a link. The compare is now written out bit by bit (8'b1000_1100),
which leaves the unit's carry cells where they were before the limit. An assertion checks the
written-out form against the package constant at all 256 offsets. A copy with one bit of it
wrong failed the link unit test at offsets 137 to 139 and 141.

## Results

LUT4, CCU2C and flip-flops come from the runs' `synth_ecp5 -nowidelut` statistics, which are the
same at both seeds.

| Tree | Variant | MHz, seed 1 | MHz, seed 2 | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|
| d00ac9c, before the limit | IPv4 | 138.01 | 131.75 | 4,219 | 354 | 4,231 |
| de12c58, compare | IPv4 | 132.73 | 128.12 | 4,232 | 357 | 4,232 |
| d1c0b90, written out | IPv4 | 122.88 | 122.61 | 4,213 | 352 | 4,232 |
| d00ac9c, before the limit | dual-stack | 121.86 | 114.12 (fail) | 6,160 | 353 | 6,042 |
| de12c58, compare | dual-stack | 124.01 | 122.32 | 6,173 | 358 | 6,043 |
| d1c0b90, written out | dual-stack | 124.52 | 124.07 | 6,176 | 353 | 6,043 |

No worst path runs through the new flip-flop. On d1c0b90 the IPv4 worst paths run from the frame
builder's field register to its generated word (1.65 ns logic and 6.48 ns routing at seed 1), and
the dual-stack ones from the pending pipeline's C stage to the update stage's context (seed 1) and
from the action push register to the context RAM (seed 2). The tree before the limit failed at
seed 2 of the dual-stack variant on a path from the SYN-ACK turn to the builder's field register,
7.29 ns of it routing.

The IPv4 figures fell from 138.01 and 131.75 MHz to 122.88 and 122.61 MHz, with the change off
every reported worst path and about 2.5 ns of routing more on the builder path, while the
dual-stack figures rose by a similar spread. We read both as placement spread of the static
placer, and the limit as neutral. Seed 3 was not run, and the whole design was not placed with
the change. The commit message of d1c0b90 quotes 4,219 LUT4 from a synthesis of the same logic
written inline, before it was moved into a function; the committed tree gives 4,213.
