# Port parser out of context with the IPv6 header walk

The dual-stack parser now walks the IPv6 header and its extension headers, keeps the upper 96 bits
of both addresses in its front, back and close records, and hashes an IPv6 tuple's addresses one
word a cycle as they arrive. Where the client address comes second on the wire (a server port),
the client part is advanced over 16 zero bytes by a constant parity matrix and added to the server
part. The IPv4 variant keeps its logic; the new registers and the walk are generated only with
`IPV6_ENABLE`.

All runs are `flow/ooc.sh port_parser 90` (120 MHz constraint, `synth_ecp5 -nowidelut`, client
port 0), seed 1, with `OOC_VARIANT=dual` for the dual-stack columns. The before columns are the
tree of 1c82deb.

| | IPv4 before | IPv4 after | dual-stack before | dual-stack after |
|---|---|---|---|---|
| MHz, seed 1 | 159.26 | 161.86 | 161.26 | 164.58 |
| LUT4 | 1,496 | 1,484 | 1,479 | 2,528 |
| carry cells | 241 | 239 | 241 | 275 |
| flip-flops | 2,073 | 2,073 | 2,072 | 3,026 |

    dual-stack after: Info: Max frequency for clock 'clk': 164.58 MHz (PASS at 120.00 MHz)
                      worst path buffer.memory (DOB15) -> egress.rewrite.out_word, 4.26 ns EBR output, two LUTs

The worst path of both variants is still the frame buffer's output into the rewrite. The IPv4
variant lost 12 LUT4 and 2 carry cells with its flip-flops unchanged; the netlist was not compared
to find where. The dual-stack parser grew by 1,049 LUT4 and 954 flip-flops. About 770 of the
flip-flops are the upper address bits of the front, back and close records and of the summary
register, and the rest the address hash and the walk. The largest LUT items, by estimate and not
measured, are the 192-bit choice between the back and close records' tuples for the splice
request and the address hash's three parity networks (word term, step and the 16-byte advance).
Eight parsers add about 8,400 LUT4 to a dual-stack variant that did not fit the device before.

Leaner structures, not tried: hashing the client address of a server port from the records after
the hand-over, one word a cycle as the IPv4 tuple is hashed, instead of the 16-byte advance, at
the cost of eight cycles of lookup latency; and one tuple register for the splice request loaded
from the back or close record, which moves the choice but does not remove it.

## Not checked

Only seed 1 was timed, and only the client port's parser; the server port's parser, which takes
the advance for every IPv6 segment, differs only in constants. Neither variant was synthesized
whole for `make area`, placed or routed with the walk.

## With the ICMPv6 error rewrite

The ICMPv6 rule reuses the walk's states: an IPv6 header with next header 58 goes on to the ICMP
header, and a quoted IPv6 header is parsed as an outer one with the quote's direction, its
addresses hashed as they arrive. Same command, dual-stack variant, seed 1; the worst path is still
the frame buffer's output into the rewrite:

| | walk | walk and ICMPv6 |
|---|---|---|
| MHz, seed 1 | 164.58 | 153.70 |
| LUT4 | 2,528 | 2,544 |
| carry cells | 275 | 280 |
| flip-flops | 3,026 | 3,021 |

The IPv4 variant, whose new logic is all generated with `IPV6_ENABLE`, gives 1,494 LUT4, 241
carry cells, 2,073 flip-flops and 151.63 MHz on the same command, against 1,484, 239, 2,073 and
161.86 with the walk alone and 1,496, 241, 2,073 and 159.26 before it. The netlists were not
compared, so whether these few cells and the 10 MHz are more than synthesis and placement noise
is not known.
