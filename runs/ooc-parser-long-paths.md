# Port parser out of context, before and after the long-path fix

The placement of commit a8e21e4 (run record *Full place and route, first attempt*) estimated its
worst `core` paths from the reset bridge of port 0's path, placed with the arbiter, through the
parser's ready logic and its `take` enable to some 100 flip-flop enables spread over the die. The
parser was timed out of context with `flow/ooc.sh port_parser 90` (nextpnr-ecp5 `--placer static`,
constraint 120 MHz), one run at a time, on the tree of commit a9e5075 and on the fixed tree.

## Cause

`rx_ready` was `!reset && buffer_room && (!front_ready || back_free)`, so the shared path reset
fed `take` combinationally, and `take` enabled every header field: MAC addresses, VLAN tag,
addresses, ports, sequence and acknowledgment numbers, window and checksum, as well as the 26-bit
checksum sum and the option scan. Yosys also folded the synchronous reset into the enables of
registers that have both. Counted in the synthesized netlist, within two LUT levels:

| Net | Flip-flop enables before | after |
|---|---|---|
| `take` | 356 (47 direct, 105 and 204 behind one and two LUTs) | 61 (31 and 30) |
| `reset` | 255 | 0 (its three copies reach 71 synchronous resets and one asynchronous clear directly, 6 behind one LUT) |

## Fix

- The parser has its own reset bridge in the top level, with three copies of its last stage
  (`reset_tree`): one for the parse and decision logic, one for the egress and one that clears the
  ready register (`buffer_room`) asynchronously. The ready register is released one edge after the
  copies, so the ready and the take carry no reset and the port is still not ready in the first
  cycle of a reset.
- Header fields load by word position alone. A position moves only when its word is taken, so
  the last load is the taken word; a simulation assertion checks that a segment's front record
  is handed over only after its position has left the front fields (seen to fire in a scratch
  copy that handed over at the first port word).
- The checksum sum and the option scan run one cycle behind the take. The fold takes the sum
  with the last word added, so the checksum is known as early as before.
- The close record's fields follow the back record while the close record is free, so their
  enable is two flip-flops instead of the decision logic, which had become the worst path.

## Results

| Seed | MHz before | MHz after |
|---|---|---|
| 1 | 145.65 | 155.11 |
| 2 | 143.45 | 156.32 |
| 3 | 139.47 | 141.36 |

Both columns were run with the `flow/ooc.sh` of commit 66bc5a6, the before column on the tree of
commit a9e5075.

    before, seed 1: Info: Max frequency for clock 'clk': 145.65 MHz (PASS at 120.00 MHz)
                    worst path back_payload_length -> close_server_address, 1.65 ns logic, 5.21 ns routing
    after, seed 3:  Info: Max frequency for clock 'clk': 141.36 MHz (PASS at 120.00 MHz)
                    worst path back_crc_data -> back_crc, the tuple hash's CRC step, six LUTs, 7.07 ns

With one copy of the reset for the whole parser, an intermediate version reached 163.35, 160.33
and 155.33 MHz on the same seeds; the spread between seeds is as large as the difference, so the
copies cost nothing that these runs can show. The tuple hash's 16-bit CRC step is now the worst
path on seed 3 and could be split over two cycles if the parser needs more margin.

Synthesis: LUT4 1,111 to 1,110, flip-flops 1,795 to 1,824, carry cells 200 to 196, one EBR.
The datapath unit test passes 63 checks before and after. A 64-byte frame still takes 82 cycles
from parser in to out, and a close update still leaves 6 cycles after its segment's end.

## With the ICMP rewrite and the unchecked TCP rule

The ICMP error rewrite and the unchecked TCP rule, added after this fix, grew the parser to
1,350 LUT4 and 1,891 flip-flops and brought it down to 143.31, 134.30 and 132.49 MHz on seeds 1
to 3. The worst path on seeds 2 and 3 was the chain of three adders from the VLAN flag and the
two header lengths to the quoted field's word position. The positions are now registered from
the back record in two steps, which is safe because a rewrite waits for its lookup and the lookup
for the eight-cycle hash (a simulation assertion compares them at every rewrite decision, and
fired on a scratch copy with a wrong quoted-header offset). Then:

| Seed | MHz |
|---|---|
| 1 | 155.26 |
| 2 | 149.12 |
| 3 | 152.74 |

Synthesis: 1,369 LUT4, 1,919 flip-flops, 209 carry cells, one EBR.

Rebased onto commit 612a628, whose repeated SYN-ACK rule adds a 32-bit offset to the parser's
segment summary, the parser synthesizes to 1,372 LUT4, 1,951 flip-flops and 215 carry cells and
reaches 148.90, 148.24 and 141.08 MHz on seeds 1 to 3, still above the figures before the fix on
every seed.

## Close update issue registered

The routed full design missed the `core` clock on a path into the synchronous clear of
`close_pending`: from `back_valid` through the back record's state, `front_ready` and
`close_issue`, nine LUT levels. The close update's issue condition (no update outstanding, no
lookup pending, and no frame waiting for a lookup unless it shares the update's bucket and tag)
is now a register, and `close_issue` is `close_pending` and that register. A lookup issue one
cycle after the condition held needs a frame that already waited, which the condition allows
only with `close_first`, and `close_first` still blocks that lookup. A simulation assertion
checks that no close update is issued with a lookup, a pending lookup or another outstanding
update (seen to fire in a scratch copy whose issue left `close_pending` set). Both runs are `flow/ooc.sh port_parser 90`, seed 1, the before column on the tree of
commit b39c1a5. LUT levels were counted in the synthesized netlist of each run.

| | before | after |
|---|---|---|
| LUT levels into the clear of `close_pending` | 7 | 2 |
| LUT levels into its enable (the set) | 7 | 8 |
| MHz, seed 1 | 148.72 | 135.24 |
| LUT4, flip-flops, carry cells | 1,383, 1,970, 204 | 1,378, 1,971, 212 |

    before: Info: Max frequency for clock 'clk': 148.72 MHz (PASS at 120.00 MHz)
            worst path buffer.memory (DOB3) -> egress.rewrite.out_word, 4.26 ns EBR output, three LUTs
    after:  Info: Max frequency for clock 'clk': 135.24 MHz (PASS at 120.00 MHz)
            worst path back_payload_length -> decide -> descriptor_offset (CE), seven LUTs

The worst path after the change is the back frame's decision into the summary registers, not the
close update, and lies within the spread that seeds 1 to 3 showed earlier; only seed 1 was run.
The set of `close_pending` still comes from the decision (`close_wanted`) through eight LUT
levels into its enable, so the close record still has a long path from the decision, now into
the enable instead of the clear. The datapath unit test passes 81 checks, its eleven planted faults are caught, and the top-level
testbench gives 45 passed, 0 failed, 1 skipped and 5 known misses, as before the change.

## Not checked

Out of context the reset and `rx_valid` are free inputs, so the run cannot show the path from the
path bridge that the full placement showed; the enable counts above stand for it. Neither fix has
been placed or routed in the full design.
