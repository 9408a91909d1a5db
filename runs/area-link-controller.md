# Link controller area and timing with the cancelling pending table

Commit 5fab40b made the pending table cancel an op that reads an index one of the four ops ahead
of it will write, and issue it again, instead of forwarding the newer value. It quoted the area
out of context but was not timed. The link controller was synthesized alone on the tree before it
(512986c) and on main (1c82deb, whose RTL is that of 5fab40b), both variants, and timed with
`flow/ooc.sh link_controller 90` (nextpnr-ecp5 `--placer static`, 120 MHz), adding
`OOC_VARIANT=dual` for the dual-stack variant. Seeds 1 to 3 ran side by side.

## Area

LUT4, carry cells, LUT RAM, flip-flops and EBR are from the `synth_ecp5 -nowidelut` step of the
same runs. Our figures for 512986c and 1c82deb equal those in the commit message of 5fab40b.

| Tree | Variant | LUT4 | Carry cells | LUT RAM | Flip-flops | EBR |
|---|---|---|---|---|---|---|
| 512986c, forwarding | IPv4 | 5,521 | 387 | 98 | 5,021 | 28 |
| 1c82deb, cancelling | IPv4 | 4,413 | 386 | 98 | 4,633 | 28 |
| this change | IPv4 | 4,352 | 386 | 98 | 4,642 | 28 |
| 512986c, forwarding | dual-stack | 8,397 | 387 | 100 | 6,709 | 18 |
| 1c82deb, cancelling | dual-stack | 5,924 | 387 | 100 | 5,939 | 18 |
| this change | dual-stack | 5,732 | 387 | 100 | 5,948 | 18 |

The cancellation takes 1,108 LUT4 and 388 flip-flops off the IPv4 link controller and 2,473 LUT4
and 770 flip-flops off the dual-stack one.

## Timing before the change

On main the IPv4 link controller missed 120 MHz on seed 3 and the dual-stack one on every seed.
The tree before the cancellation was slower still: forwarding put the bypass select in front of
the update stage's compares. The record *Link controller out of context with the takeover and the
repeated SYN-ACK* gave 123.9 to 131.0 MHz on 612a628, before the hold buffer added its rules to
the update stage.

Three paths limited the runs on main:

* The flow cell limit. The update stage added the held count to the client's cells and compared
  the sum with the link's limit, and the held count was zeroed by the open decision first, so
  the adder and the compare, two carry cells each, followed the open decision's four LUT levels
  (`client` through `client_open` to `update_events` or `result_admit`, 8.1 to 9.1 ns, IPv4 seed
  1 and dual-stack seeds 1 to 3).
* The issue test. The table's occupancy was a sum of five stage valid bits, added to the
  action and chain queue counts and compared with their depths before the issue choice
  (`update_valid` to `a_op`, 8.38 ns, IPv4 seed 3).
* The check bits of the write. With the first fix in, the dual-stack runs were limited by the
  SECDED encoder between the write stage's register and the context RAM, seven LUT levels from
  `w_write` to the EBR's data input (8.79 ns, seed 1), because the code's encoder folds the
  columns into one chain per check bit.

## Fix

The flow limit is now compared a cycle early with the client's cells, which are held from the
op's issue: a register says whether the cells alone exceed the limit, and another holds the room
left for held cells. The update stage compares the held count with the room, and the open decision
only chooses between the two results. A simulation assertion checks the decision against the sum
for every client op. A flow limit written by the host now reaches the decision one core cycle
later than before, which the host cannot tell apart from the register write's own crossing, and
the assertion skips that cycle. The table's occupancy is a register counted as its stages are loaded, with
an assertion that it equals the stages' valid bits. The check bits of the write are each one
parity tree over their data bits, built from the code's own columns, with an assertion that the
written word equals the code's encoder output. Each assertion was seen to fire in the link unit
test on a copy with its fault planted: the occupancy counting cancelled ops in the write stage,
one column bit flipped, and the cells-over-limit register held at zero. None of the three changes
alters a decision or a cycle count: the link unit test gives the same figures as before
(takeover 66.1 cycles, SYN-ACK to commit 39 cycles).

| Tree | Variant | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| 612a628, earlier record | IPv4 | 127.99 | 130.99 | 123.92 |
| 512986c, forwarding | IPv4 | 113.86 | 120.34 | 121.64 |
| 1c82deb, cancelling | IPv4 | 123.29 | 123.41 | 119.27 |
| flow limit | IPv4 | 132.78 | not run | 127.49 |
| flow limit and occupancy | IPv4 | 121.76 | 125.77 | 130.98 |
| flow limit, occupancy and check bits (landed) | IPv4 | 134.05 | 125.25 | 127.34 |
| 512986c, forwarding | dual-stack | 101.32 | 98.42 | 90.39 |
| 1c82deb, cancelling | dual-stack | 110.40 | 119.43 | 119.85 |
| flow limit | dual-stack | 113.71 | not run | 119.83 |
| flow limit and occupancy | dual-stack | 119.99 | 126.97 | 123.95 |
| flow limit, occupancy and check bits (landed) | dual-stack | 120.82 | 131.87 | 135.91 |

Figures are MHz against 120. With all three changes every run meets 120 MHz. The worst, dual-stack
seed 1, now runs from the decoder's registered syndrome groups through the correction into
`u_context` (8.28 ns, 1.65 ns of it logic), with 0.7 % to spare:

    before: ERROR: Max frequency for clock 'clk': 110.40 MHz (FAIL at 120.00 MHz)
            client -> client_open -> flow limit adder and compare -> update_events, 9.06 ns
    after:  Info: Max frequency for clock 'clk': 120.82 MHz (PASS at 120.00 MHz)
            c_partial -> syndrome -> c_context -> u_context, 8.28 ns

The IPv4 runs end in the cookie engine, the frame builder or the update stage's next value.

## Checks

Link unit test 27 passed, 0 failed, and its 16 planted faults are each caught, on the tree of
7a3591a. After the rebase onto 81f7822, which adds the case `sweep_rewind_overridden` with its
known miss, it gives 28 passed, 0 failed. make lint passes on both variants. make testbench
(seed 1) gives 48 passed, 0 failed, 1 skipped, 3 known misses on both trees, as on 1c82deb, with
none of the new assertions firing. make testbench-dual (seed 1, the twelve cases that CI runs)
gave 12 passed on the tree of 82316e3, which exercises the 337-bit check bits against the code's
encoder.

## Not checked

Only seeds 1 to 3 were run, and nextpnr-ecp5 reports no hold analysis. The link unit test builds
the IPv4 link controller only, and the dual-stack top-level cases ran on the tree before the hold
manager's writers and the IPv6 parser walk landed. The planted faults were not run again after
the rebase. The dual-stack link controller carries no IPv6
logic yet, and its margin at seed 1 is small. The OOC runs of the first fix alone skipped seed 2.
