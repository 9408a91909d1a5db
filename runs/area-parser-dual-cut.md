# Dual-stack port parser area cut

The dual-stack variant packed into 89,045 logic cells against the device's 83,640, and its eight
parsers took +4,379 LUT4 and +7,112 flip-flops over the IPv4 variant's. The parser was
synthesized alone (the synthesis step of `flow/ooc.sh`, client port 0) and every logic cell was
given to the registers, LUT RAM and outputs that it feeds, shared equally where it feeds several.
In the dual-stack parser of main (2,457 logic cells) the largest items were the select between the
close record's tuple and the back record's onto the splice request lines (311 cells, a LUT a
tuple bit), the IPv6 address hash with its own CRC step, word term and advanced term (236), the
tuple hash (200), the loads of the upper address words with their clear for IPv4 (95) and the
datagram byte count (72). The IPv4 parser (1,644 cells) had the same select at 120 cells and the
tuple hash at 143. The lookup engine was measured the same way (12,387 cells dual-stack, 9,923
IPv4): its largest dual-stack items are the twelve-way selection of a requester's tuple (about
2,150 cells, 850 in IPv4), the admission compares (614) and the prefix compares of the first
two answers of an entry, raw and corrected (about 460). None of these was changed here; see
below.

## Changes

- The tuple's words in LUT RAM have three slots instead of two: the front frame's, the back
  frame's and one kept by a waiting close update. The request registers (the back record's tuple)
  are the only source of the request lines. A waiting close update reloads them from its slot,
  six words in six cycles, once the channel has taken the later frame's lookup, or at once when
  it goes first, and the back frame's tuple is loaded again behind it when its lookup is still to
  come. The close record keeps only its operation, bucket, tag and slot, and the summary a copy of
  the back frame's tuple taken as its load ends. A handoff waits while the channel holds a request
  from the registers or a close update may go. The addresses and the ports are in LUT RAMs of
  their own (four and two words a slot), and so are the dual-stack upper words (words 0 to 3 of
  each address, and words 4 and 5 of both).
- The dual-stack address hash shares the tuple hash's CRC step and word term; the two never
  meet, which a simulation assertion checks. Both address parts start from a zero CRC, cleared by
  the flip-flops' synchronous reset, and the initial value's share is a constant added at the
  handoff.
- An IPv4 tuple's upper words are cleared by a synchronous reset, and the rewritten field
  (sequence or acknowledgment number) is captured from its own header words instead of selected
  at the decision.
- Timing: the TCP checksum check compares the registered sum a cycle after the last add, the
  address and upper words are written to LUT RAM a cycle after their take from the taken word's
  register, header word ranges are decoded from a table instead of carry-chain compares, and the
  datagram count's decrement takes its registered flag.

The first three steps took the dual-stack parser to 2,111 cells but to 128.24, 141.38 and
136.69 MHz, its worst paths the checksum check, the handoff onto the upper words' enables and the
reload start onto their clear. The timing steps restored it.

## Results

Out of context, `flow/ooc.sh port_parser 90` (client port 0), with `OOC_VARIANT=dual` for the
dual-stack rows. Before is main at 3ec9a27, after the tree of 88c2064. Logic cells are LUT4 + 2 ×
CCU2C + 6 × TRELLIS_DPR16X4.

| | IPv4 before | IPv4 after | dual-stack before | dual-stack after |
|---|---|---|---|---|
| LUT4 | 1,310 | 1,250 | 2,037 | 1,645 |
| carry cells | 128 | 124 | 147 | 143 |
| LUT RAM blocks | 13 | 17 | 21 | 29 |
| logic cells | 1,644 | 1,600 (−2.7 %) | 2,457 | 2,105 (−14.3 %) |
| flip-flops | 1,456 | 1,509 | 2,153 | 2,216 |
| EBR | 1 | 1 | 1 | 1 |
| MHz, seed 1 | 162.71 | 159.16 | 144.30 | 147.56 |
| MHz, seed 2 | 155.35 | 159.16 | 143.33 | 148.68 |
| MHz, seed 3 | 153.19 | 152.35 | 139.96 | 149.63 |

Whole design, `make synth` of each variant (`synth_ecp5 -nowidelut`), `flow/area.py` for the
unit split and `nextpnr-ecp5 --pack-only` with the pin plan for the packed counts. Before is
3ec9a27, after the tree of 88c2064. The lookup engine's row falls although the engine is unchanged:
`flow/area.py` gives a cell that joins two units to either side, and the parsers' request select
had fallen to the engine.

| | IPv4 before | IPv4 after | dual-stack before | dual-stack after |
|---|---|---|---|---|
| LUT4 | 50,079 | 49,421 | 68,361 | 65,209 |
| carry cells | 4,667 | 4,636 | 5,110 | 5,095 |
| LUT RAM blocks | 862 | 894 | 1,142 | 1,206 |
| flip-flops | 53,228 | 53,652 | 72,063 | 72,567 |
| EBR | 186 | 186 | 151 | 151 |
| logic cells, packed (TRELLIS_COMB) | 67,925 (81.2 %) | 67,333 (80.5 %) | 89,045 (106.5 %) | 86,201 (103.1 %) |
| parser row, LUT4 | 9,671 | 9,783 | 13,975 | 13,082 |
| lookup engine row, LUT4 | 9,569 | 8,825 | 13,280 | 11,005 |

    pack, dual-stack after:  Info:  TRELLIS_COMB:   86201/  83640   103%
                             Info:  TRELLIS_FF:     72567/  83640    86%
    pack, IPv4 after:        Info:  TRELLIS_COMB:   67333/  83640    80%

The lookup engine itself was not changed. Out of context it reaches 128.58 MHz (IPv4) and
121.64 MHz (dual-stack) at seed 1 on main; seeds 2 and 3 were not rerun, since its netlist is the
same.

## Checks

All on the tree of 4ce027f (the RTL of 88c2064 and the removal of the listed misses of the
stacked-tag IPv6 checks), rebased onto aa21d1c. `make lint` passes. Datapath unit test: 161
passed, 0 failed, the stacked-tag IPv6 checks of both variants included; its 21 planted faults
(`make -C tb/unit/datapath planted`) are all caught. Lookup unit test: IPv4 222,425 passed, 0
failed; dual-stack 183,936 passed, 0 failed, 1 known miss (lookup rate 10.32 M/s). Aging unit
test: 14 passed in each variant. `make testbench TESTBENCH_JOBS=2` (seed 1): 49 passed, 0 failed,
1 skipped, 3 known misses. `make testbench-dual TESTBENCH_JOBS=2`: 20 passed, 0 failed, 2 skipped.

In the datapath unit test's random mixes 163 of 164 close updates are sent on the client port
(162 before) and 450 of 466 on the server port (452 before); the backlog of 400 FIN segments
takes 55.1 cycles a frame (54.7 before), and the dual-stack receive backlog behind dropped
fragments reaches 14 words (10 before), against a bound of 48.

Each new simulation assertion was seen to fail once on a fault in a scratch copy: a front slot
that ignores the close update's slot (tuple slots overlap), a handoff that ignores the channel
(request tuple changed while the channel holds its request), the rewritten field's low word taken
from the other field (rewritten field taken from the wrong header word). A hash word counted
during reloads was stopped by the close-match assertion before the shared-step assertion. The
shared-step assertion itself fired only with its own condition loosened, so its firing on a real
fault was not shown.

## Not done, and weaknesses

- Nothing of this cut has landed: the checks ended after the landing deadline. The work is on
  branch `dualparse`.
- The dual-stack variant still does not fit (103.1 %). The lookup engine was not cut: its
  twelve-way tuple selection needs requesters that hand their tuples over in words, which changes
  the interface to the link controllers, and its raw and corrected prefix compares both serve
  the lookup rate, which already misses.
- The IPv4 parser gains little (−2.7 %): the third slot's RAMs and the reload control cost about
  as much as the 96-bit select they replace.
- A close update that goes first now waits six cycles for its tuple, and close updates that give
  way to later lookups are dropped slightly more often in dense traffic.
- The parser's whole design and the dual-stack variant were not placed.
- IPv4 behind stacked tags: the parser and the specification check version 4 and an IHL of at
  least 5, which the flow model followed only from 5ac5c86.
