# Link controller area cut

The link controller was the largest unit of both variants: 5,705 logic cells (LUT4, two for each
carry cell and six for each LUT RAM block, as nextpnr packs them) and 4,677 flip-flops a link in
the IPv4 variant, and 8,913 and 7,115 in the dual-stack one, synthesized alone on the tree of
ebbf7ce with `synth_ecp5 -nowidelut`. We gave each cell of that netlist to the register or net it
drives (a scratch script; a cell that joins two parts can fall on either side), and tried the
changes below one at a time, each measured with the same synthesis.

## Where the cells went

| Part (IPv4, logic cells) | Cells | Dual-stack |
|---|---|---|
| Cookie engine (half SipRound core, key select, message store) | 1,239 | 1,863 |
| Frame path: builder, the SYN-ACK or action request multiplexer, seq and ack adders | 1,312 | 1,942 |
| Pending-table pipeline (SECDED encoder, syndrome and correction, issue) | 794 | 1,621 |
| Action, chain and replay queues in LUT RAM | 584 | 872 |
| Flow and ISN compares of the C stage with their multiplexer | 243 | 618 |
| Neighbour index (CRC-32C over 14 bytes, nine bits kept) | 176 | 175 |
| Splice request multiplexer (insert tracker or client delete) | 120 | 312 |

The frame path figure is the drop when no frame is ever requested; removing only the SYN-ACK source
saved 313 cells (482 dual-stack).

## Changes kept

* The neighbour table read an entry in the cycle it was written with a bypass of 113 flip-flops
  and a multiplexer. Its RAM now leaves that read undefined, and an action's frame is not offered
  in the cycle after such a read, so it takes the new entry a cycle later.
* The C stage compares the owner's flow and ISN directly with the RAM value, instead of first
  registering a copy chosen by the op.
* A repeated SYN-ACK keeps Δ when the new Δ equals its hit's offset, which drops the subtraction
  that formed the old cookie.
* An action's flow, cookie fields and neighbour are the next value's, so they share its registers.
  The retry deadline is one adder with the delay chosen ahead of it.
* The frame builder's IPv4 and IPv6 layouts share one field table: the TCP rows, and the address
  words, of which the IPv4 layout takes the low two of each address. Its word is formed in two
  registered halves, the MAC and address words and the rest, and the write stage takes one.
* The neighbour index is summed from a table of 448 nibble shares in one block RAM a link, two
  shares a cycle, and is complete 16 cycles after the segment's derive step, before any open can
  use it. An assertion checks each open's index against the CRC.
* The SYN-ACK and the action share one adder for the ISN plus one.
* The dual-stack whole-round SipHash core reads its next block from the staged request instead of
  latching the message, which takes 259 flip-flops a link for 30 logic cells. The half-round IPv4
  core kept its message store, where the same change cost 90 logic cells.

## Results

Synthesis of `link_controller` alone (`synth_ecp5 -nowidelut`), and `flow/ooc.sh link_controller
90` (nextpnr-ecp5 `--placer static`, 120 MHz target) with `OOC_VARIANT=dual` for the dual-stack
variant, seeds as shown. MHz against 120.

| Tree | Variant | Logic cells | LUT4 | Carry | LUT RAM | Flip-flops | EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|---|
| ebbf7ce, before | IPv4 | 5,705 | 4,343 | 387 | 98 | 4,677 | 28 | 132.17 | 132.73 | |
| 1a38e2a, first step | IPv4 | 5,517 | 4,209 | 360 | 98 | 4,172 | 28 | 121.88 | 123.17 | |
| 939e886, second step | IPv4 | 5,426 | 4,150 | 344 | 98 | 4,195 | 29 | 126.94 | 124.07 | |
| ebbf7ce, before | dual-stack | 8,913 | 7,127 | 455 | 146 | 7,115 | 18 | 113.31 | 116.92 | 115.50 |
| 1a38e2a, first step | dual-stack | 8,463 | 6,735 | 426 | 146 | 6,225 | 18 | 111.77 | 111.74 | |
| 939e886, second step | dual-stack | 8,378 | 6,682 | 410 | 146 | 5,990 | 19 | 113.71 | 114.43 | 112.02 |

The first step slowed both variants: its shared field table lengthened the builder's word
multiplexer, which became the worst path of every run (field register to the generated word,
8.2 ns IPv4 and 8.9 ns dual-stack at seed 1). Forming the word in two halves took it off:

    before (1a38e2a, dual-stack, seed 1): Source builder.field_TRELLIS_FF_Q_2.Q ... generated_word
    ERROR: Max frequency for clock 'clk': 111.77 MHz (FAIL at 120.00 MHz)
    after  (939e886, dual-stack, seed 1): Source cookies.core.b_TRELLIS_FF_Q_5.Q ... cookies.core.d
    ERROR: Max frequency for clock 'clk': 113.71 MHz (FAIL at 120.00 MHz)

The dual-stack runs now end in two places, neither of them new: the whole SipRound's adders into
the core's state (seeds 1 and 3, 8.79 and 8.93 ns), and the C stage's flow compare from the
register that chooses the client's or the server's flow (seed 2, 8.74 ns). The IPv4 runs end in
the half SipRound's state (seed 1, 7.88 ns). The spread between seeds, about 5 MHz, is as large as any change here.

Four links save 1,116 logic cells and 1,928 flip-flops in the IPv4 variant and 2,140 and 4,500 in
the dual-stack one, for four block RAMs in each (the nibble tables).

## Changes tried and dropped

* A copy of the header fields for the SYN-ACK and another for the action's frame, each loaded
  without a multiplexer, with the word multiplexer over both: 9 logic cells fewer and 273
  flip-flops more (IPv4), 37 and 465 (dual-stack).
* The half-round core reading its blocks from the held request: 90 logic cells more (IPv4).
* A field register copy for each nibble of the builder's word, for timing: 110 logic cells.
* Eight copies of the register that chooses the flow of the C stage's compare, for the seed 2 path:
  dual-stack 111.42 and 106.37 MHz at seeds 1 and 2, against 113.71 and 114.43 without them.
* The whole-round core's next block registered a cycle ahead, for the seed 1 and 3 paths: 111.15
  MHz at seed 1, 64 flip-flops more.

## Not met, and not checked

The cut is 279 logic cells a link in the IPv4 variant and 535 in the dual-stack one, against the
goals of 1,300 and 2,500. What is left is mostly the SipHash core, the SECDED code of the
contexts, the frame builder's multiplexers and the LUT RAM queues, each near its size for what it
does; the leads of templates in block RAM and of operands in LUT RAM save no logic cells here,
because the cost is in the multiplexers in front of the registers, not in the registers. The
dual-stack controller still misses 120 MHz. Only seeds 1 to 3 were run, and seed 3 only where
shown. No synthesis of the whole design (`make area`) or placement was run, and nextpnr-ecp5
reports no hold analysis.

Checks on 939e886: make lint passes; the link unit test gives 28 passed (IPv4) and 33 passed
(dual-stack), 0 failed, with the known miss of the rewind case; make testbench (seed 1, two jobs)
48 passed, 0 failed, 1 skipped, 3 known misses; make testbench-dual (seed 1, the CI cases) 19 passed, 0 failed, 2 skipped. The two
planted faults whose lines changed (the IPv6 payload length and the pseudo-header addresses) were
run alone and each is caught, as are four new ones that join the link's planted faults: a
neighbour share read with the wrong nibble (caught by the index check), the SYN-ACK's ISN adder
taking the action's ISN, the builder's write stage taking the wrong half, and the whole-round core
not stepping its block index. A fifth, the dual-stack message taking the live slot counter instead
of the one kept at the start, passed the unit test, because no test steps the slot counter during a
hash; it is not in the list, and that case is untested. The whole `make unit-planted` was not
run, and the top-level bench is built without the new assertion.
