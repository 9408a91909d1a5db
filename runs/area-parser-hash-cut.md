# Port parser area cut of the hash, the rewrite positions and the frame skip

The whole dual-stack design packed into 87,187 logic cells of 83,640 (tree of 17594a5). Out of
context a dual-stack parser took 2,105 logic cells and an IPv4 one 1,600 (tree of 83de101). Every logic cell of the parser's own
synthesis was given to the registers, LUT RAM and outputs that it feeds, shared equally where
it feeds several. In the dual-stack parser the tuple hash took about 420 cells against 158 in
the IPv4 one: the front frame's address hash with its word term advanced over 16 zero bytes for
a server-first tuple, the set-aside server part and its three-way sum, and the select of both
the CRC and the word onto the CRC step that it shared with the back record's hash. In both
variants the rewrite positions were sums of the header lengths in two registered steps (about
75 cells), and the end pointers of the front record, back record and descriptor, with the
egress's skip, took about 60.

## Changes

- The rewrite positions are the word indices at which the parser meets the rewritten field and
  the TCP checksum, taken as the words pass. An ICMP error whose quote ends before the TCP
  checksum keeps the index of its own checksum word instead. The rewrite counts the index of the
  word after the one taken, so one compare and its adder go, and it takes the low field word in
  the word after the high one.
- An IPv4 datagram count is loaded with the total length itself and runs four bytes above the
  bytes left, its one-, two- and three-byte flags taken at bounds four higher.
- The dual-stack tuple hash reads the back frame's address words from a 16-word LUT RAM, written
  in the canonical order as they arrive, words 0 to 15 of an IPv6 tuple and 4 to 7 of an IPv4
  one, and then the ports from the tuple's LUT RAM. It runs from the handoff like the IPv4 one,
  one word a cycle, so an IPv6 hash now takes 18 words and ends 16 cycles later than before.
  The front address hash, its advanced term, the set-aside part and the select onto the CRC step
  go. The RAM holds one frame; the next frame writes its first address word twelve words after
  its start, so every word of a segment is read before it is written again (simulation
  assertion).
- The TCP length enters the checksum as the total length, a data word, and the ones' complement
  of the header length in the IPv4 header's first word, so the length register leaves the term
  select.
- The option walk selects the operand of its byte count before one subtraction instead of three.
- A frame that is not forwarded (consumed, runt) is streamed out of the buffer and dropped like
  dropped unchecked TCP, so the front record, back record and descriptor keep no end pointer and
  the egress has no skip.

The first run of the new hash assertion fired on frames decided before their hash ended, for
which the hash is no longer read; the assertion now looks only at an undecided segment. A
simulation of the datapath unit test with the IPv6 hash held 19 cycles after the handoff, before
the change was built, kept the line-rate phase of 74-byte IPv6 segments at a receive backlog of
one word (first word in to first word out at most 110 cycles against 97).

## Results

Out of context, `flow/ooc.sh port_parser 90` (client port 0), with `OOC_VARIANT=dual` for the
dual-stack rows. Before is main at 83de101, after the parser of 658f6e7. Logic cells are LUT4 +
2 × CCU2C + 6 × TRELLIS_DPR16X4. The first step (positions and datagram count, 44acf2f) alone
gave 1,530 and 2,027 logic cells at 165.04, 157.58, 154.87 MHz (IPv4) and 154.11, 161.32,
153.99 MHz (dual-stack), seeds 1 to 3.

| | IPv4 before | IPv4 after | dual-stack before | dual-stack after |
|---|---|---|---|---|
| LUT4 | 1,250 | 1,168 | 1,645 | 1,331 |
| carry cells | 124 | 98 | 143 | 116 |
| LUT RAM blocks | 17 | 17 | 29 | 33 |
| logic cells | 1,600 | 1,466 (−8.4 %) | 2,105 | 1,761 (−16.3 %) |
| flip-flops | 1,509 | 1,463 | 2,216 | 2,114 |
| EBR | 1 | 1 | 1 | 1 |
| MHz, seed 1 | 159.16 | 142.78 | 147.56 | 142.39 |
| MHz, seed 2 | 159.16 | 144.28 | 148.68 | 153.49 |
| MHz, seed 3 | 152.35 | 146.50 | 149.63 | 143.76 |

Over the eight parsers that is 1,072 logic cells and 368 flip-flops less in IPv4 and 2,752 logic
cells and 816 flip-flops less in the dual-stack variant. Speed was traded for it: the worst path
of every seed now starts at the frame buffer's block RAM output, whose clock-to-output delay is
4.26 ns, and runs through the decode of the word's flags into the rewrite stage.

    IPv4 after, seed 1:  Info: Max frequency for clock 'clk': 142.78 MHz (PASS at 120.00 MHz)
                         buffer.memory.0.0.DOB17 -> buffer.memory.0.0_DOB16_LUT4_Z.B,
                         5.09 ns logic, 1.91 ns routing
    dual after, seed 1:  Info: Max frequency for clock 'clk': 142.39 MHz (PASS at 120.00 MHz)

## Checks

The series was checked before its last rebases, onto 82e53cc and af72915, which change no parser
file, no file of the datapath unit test and nothing that `flow/ooc.sh port_parser` builds.
`make lint` passes on the series rebased onto af72915. Datapath unit test: 161 passed, 0 failed, as
before. The backlog phases take the same cycles a frame as before (55.1 for FIN segments, 59.1
for server SYNs), and the line-rate phase of 74-byte IPv6 segments keeps a receive backlog of one
word with first word in to first word out at most 109 cycles (97 before). In the server port's
random mix 441 of 466 close updates are sent, the rest dropped and counted (450 before). The
datapath's 21 planted faults were all caught, run as two halves side by
side from copies of the planted-fault script. Three faults follow rewritten lines: the ICMP
checksum patched when the TCP checksum is quoted now selects the ICMP checksum's position for
every ICMP error, the low field word's substitution carries the high word, and the wire-order
hash writes the address words by their place on the wire. The new hash assertion was
seen to fire, on decided frames, before it was narrowed to undecided segments; it was not seen
to fire on a real fault.

`make testbench TESTBENCH_JOBS=2` (seed 1) on the first step on 83de101: 50
passed, 0 failed, 1 skipped, 3 known misses, as on main; `make testbench-dual TESTBENCH_JOBS=2`:
20 passed, 0 failed, 2 skipped. On the whole series rebased onto 82e53cc, `make testbench
TESTBENCH_JOBS=1`: 53 passed, 0 failed, 1 skipped, 0 known misses, as on main. On the series
rebased onto af72915, `make testbench TESTBENCH_JOBS=2`: 53 passed, 0 failed, 1 skipped, 0 known
misses; `make testbench-dual TESTBENCH_JOBS=1`: 21 passed, 0 failed, 1 skipped, as on main.

## Not checked

The whole chip was not placed or routed with the change, and only the client port's parser was
timed. The whole design was not synthesized with the change, so the per-unit split of
`make area` and the packed logic cells of either variant are not given; the figures above are
the out-of-context parser's. The summary's tuple copy and the upper address words held in the
request registers, the summary and the segment register are unchanged, so the dual-stack
parser still holds the tuple three times over in flip-flops.
