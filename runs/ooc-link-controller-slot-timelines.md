# Link controller out of context with the slot timelines

Design review R28: an IPv4 context keeps only the cookie fields, so a host write of the slot
counter changed the cookie that its server SYN-ACK, repeats and RSTs to the client rebuild. The
fix keeps a retired slot timeline in the timebase and a write epoch bit in the spare bit of the
side word (2,048 × 54, still six EBR of the 2,048 × 9 mode), and the cookie engine hashes a rebuild
with the counter of the context's own timeline (specification, section *Slot counter writes*).
In the link controller this is a 32-bit two-way choice of the engine's slot counter, three epoch
registers and an epoch field in the action entry.

The first build chose the counter by the client's and the server's state decodes, which the
synthesis folded into the decode of the cookie request. Seed 1 then fell from 138.01 to 123.00 MHz,
its worst path from the client segment register through the request's key id and the key choice
into the SipHash core's state (8.13 ns, 6.47 ns of it routing). The choice now follows registered
copies of the two hash states (`client_hash_turn`, `server_hash_turn`), set and cleared with the
states, and simulation assertions check them against the states. With a turn left set after its
grant, the assertion fired and the link unit test failed in its first case.

## Results

`flow/ooc.sh link_controller 90` (synthesis with `flow/synth.tcl`, nextpnr-ecp5 `--placer static`,
120 MHz target), IPv4 variant, seeds 1 and 2 side by side. Logic cells are LUT4 + 2 × carry + 6 ×
LUT RAM. The first row is main at d00ac9c, run on this machine for the comparison. The link
controller's figures in the commit that landed its last timing change (f17c12f) were 128.53, 137.99
and 138.16 MHz and 5,519 logic cells.

| Tree | Logic cells | LUT4 | Carry | LUT RAM | Flip-flops | EBR | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|
| d00ac9c, before | 5,515 | 4,219 | 354 | 98 | 4,231 | 29 | 138.01 | 131.75 |
| 12df907, choice by state decode | 5,554 | 4,258 | 354 | 98 | 4,230 | 29 | 123.00 | 125.64 |
| acba0ae, choice by registered turns | 5,540 | 4,244 | 354 | 98 | 4,232 | 29 | 138.05 | 132.61 |

    12df907, seed 1: Source client_TRELLIS_FF_Q_547.Q ... cookies.core.d_TRELLIS_FF_Q_60.DI
    Info: 1.65 ns logic, 6.47 ns routing
    acba0ae, seed 1: Source neighbours.entries.0.0.DOA16 ... builder.last_index_TRELLIS_FF_Q_1.LSR
    Info: 4.93 ns logic, 2.32 ns routing
    acba0ae, seed 2: Source client_state_TRELLIS_FF_Q_1.Q ... cookies.core.c_TRELLIS_FF_Q_56.DI
    Info: 1.48 ns logic, 6.07 ns routing

Out of context the fix costs 25 LUT4 a link and no EBR. On the landed tree the worst
path of seed 1 is the frame builder's, as on main at seed 2, and that of seed 2 is the cookie
request into the SipHash core's start, as main's at seed 2 (server state into the core's state).

The dual-stack link controller first stored its side word with the epoch bit, written as zero,
and reached 117.97 MHz at seed 1 against 121.86 on d00ac9c, its worst path in the frame builder's
address word (8.48 ns, 7.00 ns of it routing). Its side word is now stored without the bit, as an
IPv4 context is stored without its kind bit, and it reached 124.10 MHz with 6,158 LUT4, 353
carry, 146 LUT RAM, 6,042 flip-flops and 20 EBR (d00ac9c: 6,160, 353, 146, 6,042 and 20).

## Whole design

`make pack` of the IPv4 variant on acba0ae, whose IPv4 logic the later commits leave as it is,
against d00ac9c packed on this machine. `flow/area.py` splits the same netlists by unit.

| Figure | d00ac9c | acba0ae | Change |
|---|---|---|---|
| TRELLIS_COMB of 83,640 | 66,717 | 67,242 | +525 |
| TRELLIS_FF | 54,092 | 54,188 | +96 |
| DP16KD of 208 | 189 | 189 | 0 |
| LUT4 + carry, four link controllers with their cookie engines | 17,137 + 1,411 | 17,375 + 1,412 | +238 LUT4 |
| LUT4 + carry, timebase, clocks and reset bridges | 29 + 41 | 176 + 75 | +147 LUT4, +34 carry |
| LUT4 + carry, host interface | 2,782 + 185 | 2,726 + 191 | −56 LUT4, +6 carry |

The whole design grows by 525 logic cells, 0.6 % of the device, to 80.4 %. The link controllers
take about 60 LUT4 each in the whole design against 25 out of context. The timebase's retired
counter and its two 17-bit in-use counters take the carry cells. The other units moved by up to
67 LUT4 each with no change of their RTL, which is the spread of one synthesis to the next.

## Checks and what was not run

On acba0ae: make lint passes, the host interface unit test passes, and the whole IPv4 top-level
testbench (seed 1, three jobs) passed 53, failed 0 and skipped 1 (`flow_splice_during_replay`,
skipped on main too), with no known misses. On 587d1eb: make lint passes; the link unit test
passed 29 (IPv4) and 34 (dual-stack), 0 failed; the link and hold unit test passed 11 and 12 with
its listed miss `lost_frame_new_flow` in each, as on main; the top-level cases
`cookie_replay_slots`, `host_registers` and `handshake_all_links` pass in the IPv4 variant, and
`cookie_replay_slots`, `host_registers` and `key_rotation` in the dual-stack one.

With the rebuild held on the live counter in a copy of the RTL, `cookie_replay_slots` failed in
the IPv4 variant: the client's data reached the server with ack badcd6dc where the flow model gave
b6508773. make model-test passes 95 of 96 tests. `context_cookie_after_slot_writes` fails in its
IPv4 form, because it expects the cookie rebuilt with the counter as it stands, and it passes with
the flow model's rule `slot_timelines` off.

Seed 3 was not run, and the dual-stack variant out of context at seed 1 only. The dual-stack
variant was not packed. The link unit test benches leave the new ports of the link controller
unconnected, so the retired timeline is exercised only by the top-level case, and the refusal of
a write, SLOT_STATUS and IRQ_STATUS bit 2 by no committed test. A scratch bench of the timebase
alone (not kept) saw a plain load, a retirement, a refusal with both timelines in use, the refusal
held until 128,000 ticks after the last open, a retirement by a link's check alone and both
timelines stepping at the slot's end. The unit benches' planted faults were not run, and the
assertion on the client's hash turn is not among them.
