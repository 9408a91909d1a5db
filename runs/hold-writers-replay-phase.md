# Hold manager: a writer for each client port, and the replay phase

The three top-level cases `hold_rate_admission`, `hold_rate_overload` and `hold_cells_exhausted`
lost held frames in the RX FIFOs, because the manager wrote one held frame at a time, a lane word
a cycle, while all four client ports carried held data. A refusal taken at frame start would not
have been enough: the bucket's burst of 65,536 bytes must be admitted at the rate it arrives, and
at 4 Gb/s that is about 93 KB in the 187 µs the burst lasts, against about 33 KB that one writer
at 1.44 Gb/s stores and 16 KB that four RX FIFOs and frame buffers of 2 KB hold. At 1.6 Gb/s the backlog
still reaches about 36 KB. So each client port now has its own writer, with its own job queue,
first 50 frame words and chunk sums. The writers take turns at the SRAM request port, the replay
engine gets every other request while a writer waits, and a replay waits only for its own link's
writes.

With four ports admitting back to back, `hold_rate_overload` then admitted 166,540 bytes against
the bucket's 137,408, because the bucket shows a take two cycles after the grant and the next
admission's check came one cycle earlier. No admission is now taken in the cycle after a grant.

The replay phase was traced with `$display` lines in scratch copies of the link controller and the
manager (not kept). With all four links replaying, each segment of the one head frame in hand
waits for its server port's egress rule, so segments left one at a time about 2.2 µs apart: in
`hold_rate_overload` 960 segments in 2,107 µs, about 0.50 Gb/s of payload, a link's 1,514-byte
frame taking about 104 µs. The link controller's replay queue of eight flows left room for three,
because its test added the pending-table ops in flight, which the sweep keeps at five. The fourth
insert answer then held the insert tracker for a whole replay, and the SYN-ACKs behind it were
dropped at the server parser's summary channel. The queue now holds 16 flows and waits only on its
own count; one end of an insert is in the pipeline at a time, and an assertion checks for
overflow. In a scratch copy with a queue of two flows and no room test, the assertion stopped
`hold_cells_exhausted` at 9,482.8 µs (seed 1). In the rate cases one to five SYN-ACKs a link are still dropped with it, because they
come about 2 µs apart on all four server ports and an insert took 1.9 to 5.9 µs with four links
inserting. The bench also matches each server port's built frames and replayed segments in the
model's order, so the ACKs of later flows, which leave before an earlier flow's replay is done as
the specification allows, turn that flow's segments into mismatches.

    hold_rate_admission, before: 280 frames offered in 2089.5 us (1.62 Gb/s of held bytes), 198 held (299772 bytes), 0 refused by rate; the bucket allows 378468 bytes
    hold_rate_admission, after:  280 frames offered in 2089.5 us (1.62 Gb/s of held bytes), 249 held (376986 bytes), 31 refused by rate; the bucket allows 378468 bytes
    hold_rate_overload, before:  160 frames offered in 479.9 us (4.01 Gb/s of held bytes), 50 held (75700 bytes), 0 refused by rate; the bucket allows 137408 bytes
    hold_rate_overload, after:   160 frames offered in 479.9 us (4.01 Gb/s of held bytes), 90 held (136260 bytes), 70 refused by rate; the bucket allows 137408 bytes

All figures are seed 1. Before is the manager of b99cdd0 in the tree of the writers' commit
(hold_rate_admission on 1c82deb). Accepted SYN-ACKs are counted from the trace lines.

| Case, phase | before | writers | writers and replay queue of 16 |
|---|---|---|---|
| `hold_rate_admission`, admission | fails, 198 held, none refused | passes | passes |
| `hold_rate_admission`, SYN-ACKs taken a link of 14 | | | 9 to 10 |
| `hold_rate_overload`, admission | fails, 50 held, none refused | 110 held (bucket race), then passes with 90 | passes |
| `hold_rate_overload`, SYN-ACKs taken a link of 8 | | 7 | 7 |
| `hold_cells_exhausted`, every cell taken, one refused | fails, 8,298 taken | passes | passes |
| `hold_cells_exhausted`, link 0 SYN-ACKs taken of 10 | | 8 | 10 |
| `hold_cells_exhausted`, HOLD_FREE_CELLS at the end | 8,101 | 16,354 | 16,384 |
| `hold_cells_exhausted`, counters against the model | | 6 differ | none differ |

Out of context (`flow/ooc.sh hold_manager 90`, seed 1) the manager reached 103.46 MHz with 4,600
LUT4, 577 carry cells, 83 LUT RAM blocks, 3,079 flip-flops and 17 EBR before the writers, and
103.12 MHz with 7,539 LUT4, 838 carry cells, 270 LUT RAM blocks, 5,003 flip-flops and 15 EBR with
them, against 120 MHz. A first form that added a write job still in flight to the link engine's
choice reached 84.40 MHz; the queue now counts as full one job early instead.

## Not checked

All three cases remain known misses. The replay engine's rate, the SYN-ACK pacing of the two rate
cases and the bench's order of replayed segments were not changed. Only seed 1 was run and
timed, the link controller was not timed out of context after its change, and the whole design
was neither synthesized nor packed with the writers, which add about 2,900 LUT4 and 1,900
flip-flops to a design that already does not place.
