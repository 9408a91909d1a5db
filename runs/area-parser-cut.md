# Port parser area cut

Eight parsers took about 24,000 of the dual-stack variant's 84,172 flip-flops. Counted by the
registers each cell feeds in the out-of-context netlist (seed 1, tree of ebbf7ce), a dual-stack
parser held its frame's header three and four times over: the MAC addresses, VLAN tag and tuple in
the front record, again in the back record, the tuple a third time in the close record and
everything once more in the summary register (602 flip-flops). The upper address words alone took
576 flip-flops in the front, back and close records, and their clear at the frame start put a
select on each bit (372 cells). Beside these, the splice rewrite carried a full copy of its
descriptor and a three-adder checksum update with a two-stage fold (167 flip-flops), the
datagram byte count compared with small bounds on 54 carry cells, and the address hash and the
TCP checksum check kept registered terms, a 128-bit advance and a second fold.

## Changes

- The MAC addresses, VLAN tag and window, and an ICMP error's checksum, are written as they pass
  into a 16-word LUT RAM with one slot for the front frame and one for the back. The summary
  register copies them one word a cycle, ahead of the send once the segment's window is in and the
  register is free, or after the send when it was full. The descriptor reads the ICMP checksum
  from the same slot.
- The tuple's words go into LUT RAM slots beside them, the low address words and ports in the
  order of the canonical tuple and, in the dual-stack variant, the upper words of each address
  in a RAM of their own. The back record loads them one word a cycle from its handoff, and the
  tuple hash takes the same words as they pass, so the front record's tuple and the hash's
  six-way select go. An IPv6 tuple loads its ports first, so its hash and load end with the TCP
  flags at the earliest, as the lookup did before.
- The splice rewrite reads the descriptor in its load cycle and the next (the parser cannot fill
  it again before two cycles, a simulation assertion checks it), sums the RFC 1624 update one
  term a cycle through one adder with an end-around carry, and registers only which word it
  substitutes.
- The IPv6 address hash takes its terms from the register of the taken word, and the client part
  of a server-first tuple advances each word's term over 16 zero bytes as it comes, so the term,
  advanced-CRC and hash registers and the 128-bit advance go. The tuple hash registers the
  16-bit word instead of its 32-bit term.
- The TCP checksum sum is 17 bits with an end-around carry. It is checked against 0xFFFF and
  0x1FFFE, the only values that fold to 0xFFFF, two cycles after the sum as before, so the fold
  goes.
- Byte counts against small bounds, the option lengths and the buffer room are a zero test and a
  table instead of carry chains; the write pointer's and read pointer's increments are shared.

The first version copied the summary words only after the send. The eight cycles it added to
every summary moved the dual-stack case `hold_replay_all_links` (seed 1) to replay a client
segment out of order (port 4, "replayed segment out of sequence", 3,068 of 3,020 held bytes); the
copy ahead of the send restored it.

## Results

All runs are `flow/ooc.sh port_parser 90` (120 MHz constraint, `synth_ecp5 -nowidelut`, client
port 0), with `OOC_VARIANT=dual` for the dual-stack rows, and the `flow/ooc.sh` of ebbf7ce. Before
is the tree of ebbf7ce, after the parser of 3451d82, timed before that commit was rebased onto
68a2bc8 and later main (68a2bc8 folds single flip-flop enables into logic in synthesis; the
parser's files are the same). Logic cells are LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4.

| | IPv4 before | IPv4 after | change | dual-stack before | dual-stack after | change |
|---|---|---|---|---|---|---|
| LUT4 | 1,494 | 1,298 | | 2,544 | 2,034 | |
| carry cells | 241 | 128 | | 280 | 147 | |
| LUT RAM blocks | 5 | 13 | | 5 | 21 | |
| logic cells | 2,006 | 1,632 | −18.6 % | 3,134 | 2,454 | −21.7 % |
| flip-flops | 2,073 | 1,456 | −29.8 % | 3,021 | 2,153 | −28.7 % |
| MHz, seed 1 | 151.03 | 154.92 | | 153.70 | 146.93 | |
| MHz, seed 2 | 155.21 | 162.68 | | 162.39 | 152.46 | |
| MHz, seed 3 | 145.90 | 162.73 | | 161.73 | 144.40 | |

    IPv4 after, seed 1:  Info: Max frequency for clock 'clk': 154.92 MHz (PASS at 120.00 MHz)
                         worst path header_word -> front_ready, 2.21 ns logic, 4.24 ns routing
    dual after, seed 1:  Info: Max frequency for clock 'clk': 146.93 MHz (PASS at 120.00 MHz)
                         worst path header_word -> ip_remaining, 1.65 ns logic, 5.15 ns routing
    dual after, seed 3:  Info: Max frequency for clock 'clk': 144.40 MHz (PASS at 120.00 MHz)
                         worst path ip_remaining -> ip_remaining (synchronous reset), 6.93 ns

The IPv4 parser meets its goals of 25 % fewer flip-flops and 15 % fewer logic cells. The
dual-stack parser misses its goals of 35 % and 25 % by about 190 flip-flops and 100 logic cells.
What is left in it is mostly the close record's copy of the tuple (288 flip-flops) with its
select onto the splice request (311 cells), the summary register (602 flip-flops), the back
record's tuple (288) and the address hash's two matrices (305 cells). The close record needs its
own copy because a waiting close update gives way to the lookups of later frames. Sending it
first instead would fail the datapath unit test's line-rate and backlog phases of FIN segments,
so it was not done. A design that keeps the policy was worked out but not built: a third LUT RAM
slot pinned by a waiting close update and the back record's tuple used as the one request
register, reloaded from the close update's slot before it goes, with the summary taking its tuple
from LUT RAM. By the netlist counts it would take about 290 flip-flops and 180 logic cells off
each dual-stack parser.

Datapath unit test: 145 passed, 0 failed, as before. A backlog of 2,000 minimum frames takes
121,149 cycles on a client port, as before. In the line-rate FIN and RST phases 515 of 2,000
close updates are sent on each port, as before; in the random mixes 162 of 164 on the client port
(163 before) and 452 of 466 on the server port (451 before), the rest dropped and counted.

## Checks

`make lint` passes. The datapath unit test passes 145 of 145 at every step. Its planted faults
(`make -C tb/unit/datapath planted`, three at a time) were run on the parser of 3451d82 with
three new faults: a frame decided while the rewrite reads the previous descriptor, the rewritten field's low word
carrying the high word, and the summary words copied before the window is written, each stopped
by its simulation assertion. A fourth, deciding a frame while its summary words are copied after
the send, went uncaught on its own, because the copy ahead leaves no such copy in the bench; with
the copy ahead disabled as well, in a scratch copy, its assertion fired. All 20 planted faults
were caught.

`make testbench TESTBENCH_JOBS=3` (seed 1) gave 48 passed, 0 failed, 1 skipped and 3 known
misses on the first step and on the last, before the rebase onto 68a2bc8, as on main. `make
testbench-dual TESTBENCH_JOBS=3` (seed 1) gave 19 passed, 0 failed and 2 skipped on the last step
before the rebase, and after it (`TESTBENCH_JOBS=2`), as on main; on the first two steps it
failed `hold_replay_all_links` as above. After the rebase onto a132fbc, `make testbench-dual
TESTBENCH_JOBS=2` gave 19 passed, 0 failed, 2 skipped. After the rebase onto 68a2bc8, `make
testbench TESTBENCH_JOBS=2` gave 48 passed, 0 failed, 1 skipped and 3 known misses; it finished
after the landing. The IPv4 bench was not run on a132fbc, and
neither bench was run after the last rebases onto d98d859 and 1f251a8, which changed the host
interface, the top level's path resets and the lookup engine; `make lint` passes there. Some of these runs were made beside each
other, up to eight jobs at a time, to land before the deadline.

## Not checked

The whole chip was not synthesized (`make area`), placed or routed with the change, and only the
client port's parser was timed. The summary's eight-cycle delay when its copy could not be made
ahead is not exercised by a top-level case that was seen to take that path.
