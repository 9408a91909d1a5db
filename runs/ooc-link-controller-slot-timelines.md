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

The fix costs 25 LUT4 a link, 100 for the four links, and no EBR. On the landed tree the worst
path of seed 1 is the frame builder's, as on main at seed 2, and that of seed 2 is the cookie
request into the SipHash core's start, as main's at seed 2 (server state into the core's state).

## Checks and what was not run

On acba0ae: make lint passes; the link unit test 29 passed (IPv4) and 34 passed (dual-stack), 0
failed; the host interface unit test passes; the top-level cases `cookie_replay_slots`,
`host_registers` and `handshake_all_links` pass in the IPv4 variant and `cookie_replay_slots` and
`host_registers` in the dual-stack one. The whole IPv4 top-level testbench (seed 1, three jobs)
passed 53, failed 0 and skipped 1 (`flow_splice_during_replay`, skipped on main too), with no
known misses. With the rebuild held on the live counter in a copy of the
RTL, `cookie_replay_slots` failed in the IPv4 variant: the client's data reached the server with
ack badcd6dc where the flow model gave b6508773. make model-test passes 95 of 96 tests.
`context_cookie_after_slot_writes` fails in its IPv4 form, because it expects the cookie rebuilt
with the counter as it stands, and passes with the flow model's rule `slot_timelines` off.

Seed 3 was not run, nor the dual-stack variant out of context. The link unit test benches leave the
new ports of the link controller unconnected, so the retired timeline is exercised only by the
top-level case, and the refusal of a write by no committed test. A scratch bench of the timebase
alone (not kept) saw a plain load, a retirement, a refusal with both timelines in use, the
refusal held until 128,000 ticks after the last open, a retirement by a link's check alone and
both timelines stepping at the slot's end. The unit benches' planted faults were not run.
