# Lost frames and write slots

A held frame lost to an `sram` reset was reported to its link controller by its context index,
and the op that freed its chain compared nothing else. When the lost frame's own chain had
already been freed (its client reset the flow during the reset) and a new flow had opened the
context and held data, the report freed the new flow's chain. The linkhold unit case
`lost_frame_new_flow` showed it at every delay it tries, in both variants. The hold manager's
poisoned-context set, which kept a lost chain from being replayed, had the same weakness and held
only two contexts a link.

We now keep a write slot in the link controller for every appended frame, four a link, and the
hold manager settles each link's writes in append order, confirmed or lost, on two signals a
link. Every op that ends a chain marks the slots of its index freed, so a lost frame whose slot
is not freed belongs to the chain that its context still holds, and only then frees it (or ends
its replay). A replay step waits while its chain has a slot unsettled, or lost and not yet
handled, which replaces the poisoned set. The manager loses its lost-frame queue, the poisoned
set and the context index of its write jobs and read tags. To keep the settles in order, an
`sram` reset drops the write requests that the writers have not yet handed over, and a dropped
fence loses its frame. The slots' index compares are made once, in C, for both the marks and
the replay test; a first form with a second set of compares against a registered index took 204
more LUT4 than main in the IPv4 build.

The side word's hold tail and count also got their own parity bit (bit 53), which fits in the
last column of the sixth EBR of the IPv4 side RAM, so only a side word that fails that parity
still strands its chain.

    flow/ooc.sh link_controller 90, SEED=1 and 2, OOC_VARIANT=dual for the dual-stack variant
    (synthesis with flow/synth.tcl, nextpnr-ecp5 --placer static, 120 MHz target)
    IPv4        clk  134.93  120.00 met (seed 1)    129.99  120.00 met (seed 2)
    dual-stack  clk  120.63  120.00 met (seed 1)    115.81  120.00 FAIL (seed 2)
                114.31  120.00 FAIL (seed 3)

| Link controller, out of context | Main, IPv4 | Slots, IPv4 | Main, dual-stack | Slots, dual-stack |
|---|---|---|---|---|
| LUT4 | 4,223 | 4,341 | 6,143 | 6,282 |
| Carry cells | 354 | 353 | 355 | 355 |
| LUT RAM blocks | 98 | 98 | 146 | 146 |
| Logic cells (LUT4 + 2 carry + 6 LUT RAM) | 5,519 | 5,635 | 7,729 | 7,868 |
| Flip-flops | 4,231 | 4,294 | 6,041 | 6,099 |
| EBR | 29 | 29 | 20 | 20 |
| MHz, seed 1 | 128.53 | 134.93 | 120.60 | 120.63 |
| MHz, seed 2 | 137.99 | 129.99 | 118.69 | 115.81 |
| MHz, seed 3 | 138.16 | not run | 123.26 | 114.31 |

The dual-stack build misses 120 MHz at seed 2, 115.81 MHz against main's 118.69, which missed
too. Its worst path runs from the context's partial syndromes through the SECDED correction into
the corrected context register (8.64 ns, 2.05 ns of it in the last net). The change does not
touch that path, but the split side parity adds to the same stage's discard decision, and yosys
named the path's LUTs after that cone.

At seed 3 the dual-stack build ends in the frame builder's field lookup, from a port's used
slots through the builder's accept and next position into the field register (8.75 ns, 7.09 ns
of it routing), the path on which main missed at seed 2 and which the change does not touch.

The main figures are those of run record *Dual-stack link controller timing and area*, on the
link controller of f17c12f, which main at d00ac9c still carries. A run of the first form at
seed 1 reached 120.09 MHz in the IPv4 build, its worst path in the neighbour index's nibble
table address, which the change does not touch.

The link controller joined to the hold manager (`tb/unit/linkhold`) passes all its cases in both
variants, `lost_frame_new_flow` included, with no listed miss, and its six planted faults are
caught. The link and hold manager unit tests pass in both variants, and the top-level cases
`hold_replay_all_links`, `reset_sram_domain` and `hold_cells_exhausted` pass (IPv4, seed 1).
The link controller's three new assertions were each seen to fail once, in the IPv4 joined
bench, on a copy with a fault planted by hand: settles raised at the append (a write settled with
no frame appended), appends let through with every slot busy and none released (frame appended
with no write slot), and a lost frame acting whatever its slot's mark (lost frame's slot names a
context that holds no chain). The same bench with the side word's bit 40 flipped in place of bit
20 in `side_parity_keeps_chain` saw the chain freed at the failed check, as the hold parity rule
says; that copy of the case is not committed. The whole design synthesized and packed with the
change (`make pack` and `make pack-dual`, both passing their checks) takes 66,731 logic cells and
54,096 flip-flops in the IPv4 variant and 80,378 logic cells and 72,642 flip-flops in the
dual-stack variant, against 66,678 and 80,354 logic cells in the CI dry run of 977774f, which
this tree was not compared with directly; the link controllers' growth and the hold manager's
cut about cancel out. Seed 3 was not run for the IPv4 build, and the rate cases of the top-level
testbench were not run. The write slots are not in the Murphi models, which leave lost frames
out.

The hold manager loses its lost-frame queue, the poisoned set and the context indexes, and
places worse. Both trees were run on this machine with the same flow, and main's figures match
run record *Hold manager out of context with the IPv6 replay*.

    flow/ooc.sh hold_manager 90, SEED=1 and 2 (default IPV6_ENABLE=1, --placer static)
    main at d00ac9c  clk  125.44  120.00 met (seed 1)    121.40  120.00 met (seed 2)
    write slots      clk  113.31  120.00 FAIL (seed 1)   118.92  120.00 FAIL (seed 2)

| Hold manager, out of context | Main | Write slots |
|---|---|---|
| LUT4 | 5,401 | 4,988 |
| Carry cells | 935 | 935 |
| LUT RAM blocks | 85 | 75 |
| Logic cells | 7,781 | 7,308 |
| Flip-flops | 4,031 | 3,761 |
| EBR | 23 | 23 |

Its seed 1 path runs from the replay engine's turn through the round-robin pick and the job
multiplexer into the replay register (8.82 ns, 7.17 ns of it routing), and its seed 2 path from
a writer's early-word read address through the flush phase into the spare nibble, both paths
that the change leaves as they were, if narrower. The misses are listed and not yet worked on.

