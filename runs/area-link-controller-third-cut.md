# Link controller area, third cut

The four link controllers take 12,961 LUT4 of the IPv4 design against the requirements' 4,800,
and about 7,700 logic cells each in the dual-stack variant, which packs into 96.1 % of the
device. The link controller was synthesized alone in both variants with `flow/synth.tcl`, as
`flow/ooc.sh link_controller 90` runs it, and every LUT4, carry cell and LUT RAM block of the
netlist was given to the registers, RAMs and outputs that its output reaches first, shared
equally where it reaches several (a scratch script). Logic cells are LUT4 + 2 × carry + 6 × LUT
RAM, as nextpnr packs them.

| Part (logic cells) | IPv4 before | IPv4 after | Dual before | Dual after |
|---|---|---|---|---|
| Sequencing, timers, counters, issue and the rest | 1,252 | 1,255 | 1,166 | 1,160 |
| SipHash core and cookie engine with its request | 1,237 | 1,238 | 1,332 | 1,333 |
| Frame builder and its request | 1,103 | 1,114 | 1,501 | 1,514 |
| Action, chain and replay queues | 508 | 509 | 793 | 362 |
| Context ECC: syndrome, correction, check bits | 503 | 504 | 1,269 | 1,089 |
| Next value, action and chain entries | 465 | 464 | 714 | 747 |
| Flow and ISN compares of the C stage | 201 | 172 | 530 | 430 |
| Splice request | 123 | 123 | 315 | 315 |
| Neighbour index | 123 | 120 | 122 | 120 |
| Total | 5,514 | 5,498 | 7,742 | 7,070 |

## Cause

Three structures of the dual-stack controller were larger than their work needs. The action
queue kept its 288-bit flows in 72 LUT RAM blocks, 432 logic cells, for 16 entries. The contexts'
SECDED(365,355) code used check columns of weight three and five, so its check and syndrome trees
took 1,535 data bits and its correction decoded the syndrome in three parts. The C stage selected
the client's or the server's flow and ISN in front of one 320-bit compare, which mapped one bit
and the select to a LUT.

The IPv4 controller has no such structure. Its largest parts are the half-round SipHash core
with its three-way request, the frame builder's request and word multiplexers, the five-stage
pipeline's sequencing and the LUT RAM queues, each near its size for what it does, as the first
cut found. The IPv4 contexts and their nine check bits fill 16 block RAMs of nine bits, so their
code cannot take more check bits.

## Fix

* The action queue keeps its flows in a memory of their own. The dual-stack variant maps it to
  8 EBR in the 512 × 36 mode, and the flow is read into its register as the action is popped; the
  other fields, whose ISN feeds the builder's adder, stay in LUT RAM. The IPv4 flows stay in LUT
  RAM, because their 3 EBR a link would take the design to 201 of 208 and add to the routing
  demand along the block RAM rows.
* The dual-stack contexts take 14 check bits of weight three, SECDED(369,355), in the same 11
  EBR. Their trees take 1,065 data bits, and a data bit is corrected when the three syndrome bits
  of its column are set. A double error can then flip other bits, but such a value is discarded.
* The C stage compares the client's and the server's fields each as pairs of bits and parts of
  eight, kept as nets, and the op's owner takes one result.
* The frame builder decodes the frame's last word from its registered layout flags instead of
  registering it from the request, which took the neighbour RAM's output off the path into that
  register (dual-stack seed 3 after the first change, 119.13 MHz).

Three attempts were dropped. Laying the dual-stack engine's IPv4 message over the last four
blocks of the IPv6 one, with the core skipping three blocks, added 54 logic cells, since the
block selection for the start cost more than the message store saved. Taking the action's flow
from the pending table's write stage changed nothing: synthesis had already merged the two
registers. Counting a held frame's cells with compares instead of the word count added 62 logic
cells with two more carry chains.

## Results

Synthesis of `link_controller` alone with `flow/synth.tcl`, and `flow/ooc.sh link_controller 90`
(nextpnr-ecp5 `--placer static`, 120 MHz) with `OOC_VARIANT=dual` for the dual-stack variant,
seeds 1 to 3 side by side on a machine loaded by other runs. The rows before are main at d00ac9c
on the same machine. The landed run record gave 128.53, 137.99 and 138.16 MHz (IPv4) and 120.60,
118.69 and 123.26 MHz (dual-stack) for the same tree.

| Tree | Variant | Logic cells | LUT4 | Carry | LUT RAM | Flip-flops | EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|---|
| d00ac9c, before | IPv4 | 5,515 | 4,219 | 354 | 98 | 4,231 | 29 | 138.01 | 131.75 | 133.64 |
| 0f1a976, after | IPv4 | 5,498 | 4,202 | 354 | 98 | 4,229 | 29 | 138.35 | 124.55 | 131.72 |
| d00ac9c, before | dual-stack | 7,742 | 6,160 | 353 | 146 | 6,042 | 20 | 121.86 | 114.12 | 122.03 |
| 0f517f7, flows in EBR | dual-stack | 7,298 | 6,144 | 355 | 74 | 5,754 | 28 | 121.86 | 119.62 | 119.13 |
| ecb04fb, with builder and ECC | dual-stack | 7,169 | 6,015 | 355 | 74 | 5,699 | 28 | 127.75 | 122.53 | 129.00 |
| 0f1a976, after | dual-stack | 7,070 | 5,916 | 355 | 74 | 5,699 | 28 | 123.23 | 123.96 | 128.98 |

The IPv4 runs were made on c3da18a, whose link controller netlist equals that of 0f1a976 cell for
cell. The same tree synthesizes to within about 40 LUT4 of itself from run to run, so the IPv4
change of 17 logic cells is not distinguished from that noise. The cut saves 672 logic cells
and 343 flip-flops a link in the dual-stack variant, 2,688 and 1,372 for the four links, for 8
more EBR a link.

    before (d00ac9c, dual-stack, seed 2): ERROR: Max frequency for clock 'clk': 114.12 MHz (FAIL at 120.00 MHz)
    after  (0f1a976, dual-stack, seed 2): Source client ... Sink table_pipeline.w_write
           Info: Max frequency for clock 'clk': 123.96 MHz (PASS at 120.00 MHz)
    after  (c3da18a, IPv4, seed 2): action_push ... table_pipeline.write_check ... context_memory.0.15.DIA0
           Info: Max frequency for clock 'clk': 124.55 MHz (PASS at 120.00 MHz)

The IPv4 seed 2 path is the SECDED(144,135) check bits between the write stage and the context
RAM, seven LUT levels, which this cut does not change; it fell from 131.75 MHz with the
placement.

## Checks and what was not run

make lint passes in both variants. The link unit test gives 29 passed (IPv4) and 34 passed
(dual-stack), 0 failed, on every commit of the cut, and the link and hold bench 11 and 12 passed,
0 failed, with its listed miss `lost_frame_new_flow`, on every commit but the frame builder's,
whose tree it ran with the ECC change that followed. `make -C tb/unit/link planted` catches all 32
of its faults on 0f1a976, among them three new ones: the flow read without the pop, the last word
decoded without the VLAN flag and the weight-three correction ignoring one syndrome bit. A first
draft that read the newest queued flow instead of the oldest passed the unit test, because no
case queues two actions of different flows, so that case is not covered. The link and hold
bench's planted target catches its 6 faults on the same tree.

`make pack` and `make pack-dual`, run on d00ac9c and on 0f1a976 on the same machine, give the
whole design:

| Tree | Variant | Logic cells of 83,640 | Flip-flops | EBR of 208 |
|---|---|---|---|---|
| d00ac9c, before | IPv4 | 66,717 (79.8 %) | 54,092 | 189 |
| 0f1a976, after | IPv4 | 66,648 (79.7 %) | 54,084 | 189 |
| d00ac9c, before | dual-stack | 80,418 (96.1 %) | 72,674 | 158 |
| 0f1a976, after | dual-stack | 77,493 (92.7 %) | 71,302 | 190 |

Two IPv4 options were measured and not landed. The IPv4 action flows in block RAM take the
controller alone from 5,498 to 5,362 logic cells for 3 EBR a link, which would bring the design
to 201 of 208 EBR and add 96-bit buses along the block RAM rows, where the routing demand already
peaks. Giving the ISN adder a carry-in of one except for a SYN, so that a SYN's sequence number
no longer has a source of its own, takes 28 LUT4 off, about the synthesis noise.

`make testbench-dual` (seed 1, the 22 CI cases, four jobs) on 0f1a976 gives 21 passed, 0 failed,
1 skipped (`ipv6_bridged_as_built`), as on main. `make testbench` (seed 1, every IPv4 case, four
jobs) gives 53 passed, 0 failed, 1 skipped (`flow_splice_during_replay`), 0 known misses, as on
main.

Not run: any placement or routing of the whole design, and `make area`. nextpnr-ecp5 reports no
hold analysis. Only seeds 1 to 3 were run. The dual-stack contexts' code is now SECDED(369,355),
where the README's known issue 4 still names SECDED(365,355).
