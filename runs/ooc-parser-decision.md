# Port parser out of context with a registered decision

The back frame's decision was the parser's worst path out of context (seven LUT levels from the
back record into the descriptor enables), and in the routed full design a parser's close update
of eight to nine levels limited the `core` clock. The decision is now taken from registers into
registers and carried out one cycle later, where only the room in the summary channel is added.
The tuple hash is split into the word's own CRC term, registered, and the step over a zero word,
both written as parity trees. The splice rewrite registers its substitution select for the next
word, the port stalls for one cycle at each handoff so the back record's words are known from
`in_back` alone, and the first eleven word positions and the header end positions are flags.

Both runs are `flow/ooc.sh port_parser 90` (120 MHz constraint), seed 1, the before column on
the tree of 3859ddf.

| | before | after |
|---|---|---|
| MHz, seed 1 | 135.24 | 159.26 |
| LUT4 | 1,378 | 1,496 |
| carry cells | 212 | 241 |
| flip-flops | 1,971 | 2,073 |
| LUT4 with carry and RAM, before packing | 1,832 | 2,008 |

    before: Info: Max frequency for clock 'clk': 135.24 MHz (PASS at 120.00 MHz)
            worst path back_payload_length -> decide -> descriptor_offset (CE), seven LUTs
    after:  Info: Max frequency for clock 'clk': 159.26 MHz (PASS at 120.00 MHz)
            worst path buffer.memory (DOB0) -> egress.rewrite.out_word, 4.26 ns EBR output, three LUTs

The parser grew by 118 LUT4 and 29 carry cells. About 39 of the carry cells come from the 16-bit
compares behind the datagram byte flags, which can be written as a zero test and a small table.
That change was made but not tested and is not in this tree.

Datapath unit test: 81 passed, 0 failed. A backlog of 2,000 minimum frames takes 54.7 cycles a
frame on a client port (53.7 before) and 59.1 on a server port (57.1 before), against 60.5 for
line rate, and a 64-byte frame takes 83 cycles from parser in to out (82 before). Under
back-to-back FIN segments 515 of 2,000 close updates were sent (559 before), the rest dropped and
counted. make lint passes on both variants. make testbench (seed 1, three jobs) gave 47 passed,
0 failed, 1 skipped, 3 known misses on the tree of db5cb90, which lacked the case
`ipv6_bridged_as_built` until 512986c restored it. On main at 1c82deb, which carries this change,
make testbench (seed 1, one job) gives 48 passed, 0 failed, 1 skipped, 3 known misses.

The datapath planted-fault script (`make -C tb/unit/datapath planted`, which `TARGET=planted
flow/run_unit_tests.sh` runs) was run on 1c82deb after the change had landed. The unchanged
bench passes there with 81 passed, 0 failed, and each of the eleven faults is caught:

| Fault | Result |
|---|---|
| rewrite-sign | 61 passed, 20 failed |
| checksum-protocol | 55 passed, 26 failed |
| reopen-close | 79 passed, 2 failed |
| rewind | client bench timed out after 2,000,000 cycles |
| close-bad-end | 74 passed, 7 failed |
| synack-hit-spliced | 79 passed, 2 failed |
| fragment-checked | 71 passed, 10 failed |
| policy-ignored | client bench timed out after 2,000,000 cycles |
| icmp-direction | 75 passed, 6 failed |
| icmp-checksum | stopped by the assertion that the rewrite is decided after its positions settle |
| local-share | 80 passed, 1 failed |

The fault icmp-checksum is caught by that assertion, not by a compare of the rewritten ICMP
checksum, so whether the bench's own check of that checksum would catch it was not seen.

## Not checked

The datapath planted-fault script was run only after the change had landed, as above. Only
seed 1 was timed, the full design was not placed and routed (`make area` on 1c82deb gives the
eight parsers 9,990 LUT4), and the server port's backlog margin of 1.4 cycles a frame is the
smallest in the unit test.
