# Link controller out of context with the IPv6 handshake

The dual-stack link controller now builds IPv6 frames, hashes the 48-byte IPv6 cookie message and
keeps the flow's kind in each context. Every address bit of its flows, its actions and its frame
requests is now live, where the IPv4 form left bits [127:32] unused and synthesis removed them, and
its SipHash core computes a whole SipRound a cycle (specification, section *Hashing*). Each run is
`flow/ooc.sh link_controller 90` (nextpnr-ecp5 `--placer static`, 120 MHz constraint, seed 1),
with `OOC_VARIANT=dual` for the dual-stack variant, one run at a time beside two testbench jobs.

## Cause and fix

The dual-stack link controller missed 120 MHz before this work as well: 110.40 MHz on 1c82deb,
from the client segment's register through the cookie check and the open's decision into the
flow-limit sum and its counter event.

With the IPv6 handshake in place the first run reached 105.71 MHz. Its worst path was the SECDED
encoder of the pending table, whose check bits were written as a chain of column XORs and came
out eleven LUT levels deep for 328 data bits:

    Info:      setup  0.18  9.46 Source table_pipeline.context_memory.0.9.DIA9
    ERROR: Max frequency for clock 'clk': 105.71 MHz (FAIL at 120.00 MHz)

Each check bit is now one parity reduction over its row, which gave 110.24 MHz and moved the
worst path into the frame builder, from the word index through the IPv6 field swap's range
compares into the next field. The swap and the address words became tables (108.10 MHz), the
cookie that an ACK claims (acknowledgment number less one) was registered at the client's derive
step, and the flow-limit sums were formed ahead of the open's decision, which removed the path of
the tree before this work (109.21 MHz). The worst path then ran from the client segment's kind
through the slot counter's subtraction and the message into the hash core's block registers.
Selecting the counter from four values formed ahead did not help (99.11 MHz, on the tree of
68f7e4c), since the path is mostly routing across a controller that grew by a fifth. The
dual-stack cookie engine now registers its request and assembles the message in the next cycle,
which takes the requesters' three-way tuple multiplexer and the op decode off the message paths at
the cost of 356 flip-flops and one cycle a hash (108.39 MHz). Its worst path is the frame
builder's word multiplexer, eight LUT levels from the field register into the generated word:

    Info:      setup  0.00  9.23 Source builder.generated_word_TRELLIS_FF_Q_2.DI
    ERROR: Max frequency for clock 'clk': 108.39 MHz (FAIL at 120.00 MHz)

Selecting the address word a cycle ahead, or a shift register for the addresses, would shorten
it; neither was tried.

## Results

| Tree | Variant | MHz | LUT4 | carry | LUT RAM | FF | EBR |
|---|---|---|---|---|---|---|---|
| 1c82deb, before | IPv4 | 123.29 | 4,413 | 386 | 98 | 4,633 | 28 |
| 1c82deb, before | dual-stack | 110.40 | 5,924 | 387 | 100 | 5,939 | 18 |
| first IPv6 handshake (07efd16) | dual-stack | 105.71 | 7,364 | 474 | 146 | 6,715 | 18 |
| encoder as row reductions | dual-stack | 110.24 | 7,153 | 476 | 146 | 6,715 | 18 |
| builder tables | dual-stack | 108.10 | 7,171 | 456 | 146 | 6,715 | 18 |
| claimed cookie registered | IPv4 | 123.02 | 4,380 | 386 | 98 | 4,665 | 28 |
| claimed cookie registered | dual-stack | 109.00 | 7,131 | 455 | 146 | 6,747 | 18 |
| flow-limit sums ahead | dual-stack | 109.21 | 7,177 | 453 | 146 | 6,747 | 18 |
| counter selected, 68f7e4c | dual-stack | 99.11 | 7,239 | 485 | 146 | 6,747 | 18 |
| request registered in the cookie engine | dual-stack | 108.39 | 7,172 | 452 | 146 | 7,103 | 18 |

The IPv4 variant keeps its size within synthesis noise; the 32 flip-flops are the registered
claimed cookie. The dual-stack controller grows by 1,248 LUT4 and 1,164 flip-flops a link, about
5,000 LUT4 and 4,700 flip-flops for the four links. Of that, the whole-round core adds two 64-bit adders (about
90 carry cells), and the rest is the upper address bits that are now live: the IPv6 message and
its block registers in the cookie engine, the three-way tuple multiplexer in front of it, the
action queue in LUT RAM (46 more blocks), the action register, and the frame request and builder
fields. The EBR count stays at 18, with the 338-bit contexts in 10 blocks and the 64-word slots of
each port in one block.

## Not checked

Only seed 1 was run, and the dual-stack link controller misses 120 MHz in every run here, as it
did before this work; its best figure with the IPv6 handshake is 110.24 MHz and the final tree's
108.39 MHz, against 110.40 MHz before. The IPv4 controller was last timed before the flow-limit
change, which does not alter its logic's function. No run of the full design was made for `make area` or placement.
