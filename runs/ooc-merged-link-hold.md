# Link controller and hold manager out of context after the merges

Four changes met in the link controller and the hold manager at once: the payload limit of
admission (design review R27), the slot timelines of the IPv4 variant (R28), the write slots that
free only a lost frame's own chain, and the link controller's third area cut. Each was timed on its
own branch. This run times the merged tree, commit d7b605b, with `flow/ooc.sh` at seeds 1 to 3
against 120 MHz, the IPv4 and dual-stack link controller and the dual-stack build of the hold
manager, all nine runs side by side on a loaded machine.

| Unit | Variant | Seed 1 | Seed 2 | Seed 3 | Before (seeds 1, 2, 3) |
|---|---|---|---|---|---|
| Link controller | IPv4 | 126.41 | 133.42 | 126.68 | 128.53, 137.99, 138.16 (f17c12f) |
| Link controller | dual-stack | 128.44 | 120.61 | 124.16 | 120.60, 118.69, 123.26 (f17c12f) |
| Hold manager | dual-stack build | 113.31 | 118.92 | 127.31 | 125.44, 121.40, 120.45 (977774f) |

    Info: Max frequency for clock 'clk': 113.31 MHz (FAIL at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source replay_turn_TRELLIS_FF_Q.Q
    Info:      setup  0.00  8.82 Source replay_TRELLIS_FF_Q_22.DI

| Unit | Variant | Logic cells | LUT4 | Carry | LUT RAM | Flip-flops | EBR |
|---|---|---|---|---|---|---|---|
| Link controller | IPv4 | 5,829 | 4,345 | 352 | 98 | 4,294 | 29 |
| Link controller | dual-stack | 7,352 | 5,998 | 355 | 74 | 5,757 | 28 |
| Hold manager | dual-stack build | 8,054 | 4,988 | 935 | 75 | 3,761 | 23 |

The link controller meets 120 MHz at every seed in both variants. Against the third area cut alone
(5,498 and 7,070 logic cells, `runs/area-link-controller-third-cut.md`) the merged IPv4 controller
is 331 logic cells larger and the dual-stack one 282, which the write slots, the slot timelines
and the write epoch in the queued action account for. The IPv4 side RAM word is now 2,048 × 55,
and it still takes six EBR because synthesis leaves out its two option bits, which are written as
zero.

The hold manager's figures at seeds 1 and 2 are those of the write-slot branch alone, to the
hundredth, and it misses 120 MHz there. Its worst path runs from the replay engine's turn register
through the choice of the replayed cells into the replay registers, a path that the write slots
left as it was while they removed the lost-frame queue around it (`runs/lost-frame-write-slots.md`).
It was not worked on.

## Not checked

Only the two units were timed, out of context and without hold analysis. The lookup engine,
the parsers and the host interface were not timed again on this tree.
