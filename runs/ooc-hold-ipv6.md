# Hold manager out of context with the IPv6 replay

The hold manager replays IPv6 frames in the dual-stack variant. The replay engine keeps one more
flag (the frame's EtherType is 0x86DD), the IPv6 pseudo-header's address lanes in its TCP sum,
and the IPv6 header's lanes 1 and 5, which the chunk's IPv4 total length and header checksum
fields carry for an IPv6 frame. The identification's field carries the payload length. The
senders are unchanged, so they still put the three IPv4 fields at IP header lanes 1, 2 and 5.

A first form gated the senders' field decode with a per-frame IPv6 flag instead, so that an IPv6
segment took only the length field, at lane 2. It reached 119.93, 121.77 and 120.74 MHz at seeds
1 to 3, with 5,425 LUT4, 934 carry cells and 3,993 flip-flops. Its worst paths at seeds 1 and 2
ran in a writer's spare-nibble read and at seed 3 from a sender's lane counter through the TCP
field compare to its buffer's read address. Moving the IPv6 values into the engine's field
registers, as committed, left the senders as they were. A further try that counted the senders'
TCP-relative lane in a register, to take a subtraction off the read address, reached 119.10,
117.34 and 125.39 MHz with 73 more LUT4 and 32 more flip-flops, its worst paths now in the link
engine's free head and the poison index, and was dropped.

    flow/ooc.sh hold_manager 90, SEED=1..3 (default IPV6_ENABLE=1, --placer static)
    clk  125.44  120.00 met    (seed 1)
    clk  121.40  120.00 met    (seed 2, worst path lost_in_held to poison_index clock enable)
    clk  120.45  120.00 met    (seed 3, worst path sender lane to buffer read address)

| Hold manager, out of context | Before (main at 82e53cc) | IPv6 replay, dual-stack build | IPv6 replay, IPv4 build |
|---|---|---|---|
| LUT4 | 5,351 | 5,401 | 5,348 |
| Carry cells | 925 | 935 | 928 |
| LUT RAM blocks | 85 | 85 | 85 |
| Logic cells (LUT4 + 2 carry + 6 LUT RAM) | 7,711 | 7,781 | 7,714 |
| Flip-flops | 3,977 | 4,031 | 3,984 |
| EBR | 23 | 23 | 23 |
| Seeds 1, 2, 3 (MHz) | 123.75, 124.33, 122.68 | 125.44, 121.40, 120.45 | not placed |

The before figures were run again here from an export of 82e53cc and agree with those of the run
record *Hold manager: the four server ports replay side by side*. The IPv4 build was synthesized
only, with `flow/synth.tcl` and `-G IPV6_ENABLE=0`, since `flow/ooc.sh` builds a unit with its
default parameters outside the dual-stack setting.

Every seed meets 120 MHz, but seeds 2 and 3 fall 2.9 and 2.2 MHz below the manager before the
change, so its figure is not kept at every seed. Their worst paths are in logic that the change
does not touch, and the loss lies within the spread that placement gives. The link controller, whose change is one more refusal term in its update stage, was
not run out of context, and neither variant was synthesized whole (`make area`).
