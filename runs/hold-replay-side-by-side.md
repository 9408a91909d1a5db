# Hold manager: the four server ports replay side by side

The replay engine built one segment at a time for all links and sent the finished segments
through one output queue in the order it built them. Each segment waits for its server port's
rule that the TX FIFO be empty for 80 core cycles, so a segment at the head of the queue held up
every link behind it, and a 12-chunk frame held up the engine until its port had taken each
segment. In `hold_rate_overload` (seed 1) 960 segments left in 2,107 µs, about 0.50 Gb/s of
payload for the four links together, against 1.2 Gb/s admitted.

Now each link has a replay buffer, one EBR of 512 words. The engine copies the head frame of a
replaying link into that link's buffer, its header words and chunk sums as before and then the
rest of the frame in word pairs, and writes the fields that each chunk's segment changes beside
it, five words a chunk, with the segment's last lane word. The link's sender then builds the
segments one after another, a lane word a cycle, reading for each lane either the held frame's
own word or a changed field, and passes them through a queue of four lane words to the server
port. The engine copies one frame at a time, the links in turn, and takes a link's next frame only
once the link's sender is idle. It hands the frame to the sender once the header words and the
fields are written, and the sender starts each segment only once the copy has written the
segment's last word, so the copy overlaps the first segments. A frame is reported done, and its
cells popped, when its sender has read its last lane, so the rule that a client RST ends the
replay after the frame being replayed is unchanged. A copy that an `sram` reset ends stops the
sender after its segment, and the frame is replayed again from its first segment, as before. The
copy's pair answers carry a second word, so the read
answers grew from 36 to 68 bits. To keep them in about the same LUT RAM, the reads in flight are
limited to 12 instead of 14 and the tags to 16 instead of 32. The hold manager's port `replay_word` now carries a word a link, and the top level and the
linkhold unit top take each link's own.

## Replay rate and the cases of the hold buffer

The rate figures below come from the manager of 2e98b8d, before the copy overlapped the first
segments, and the overlap of a7bed76 was not measured at the pins. The three known misses were
run with the committed bench and with a scratch copy of the bench, not
committed, that makes two changes (seed 1). On a server port it matches built frames and replayed
segments each in its own order, and a frame may pass frames of the other class but not frames of
its own flow. In the two rate cases it sends the SYN-ACKs in rounds, one a link, each round after
the ACKs of the round before, and in `hold_cells_exhausted` it sends the RSTs of link 0's other
flows after the ten ACKs. The scratch copy noted the payload of the replayed segments at each
server port from the first to the last segment.

    hold_rate_admission, after: replay on port 4: 840 segments, 102200 payload bytes in 2290.4 us, 0.357 Gb/s
    hold_rate_admission, after: replay on all ports: 363540 payload bytes in 2310.0 us, 1.259 Gb/s
    hold_rate_admission, before: replay on all ports: 285084 payload bytes in 5086.1 us, 0.448 Gb/s
    hold_rate_overload, after: replay on port 6: 480 segments, 58400 payload bytes in 1306.3 us, 0.358 Gb/s
    hold_rate_overload, after: replay on all ports: 131400 payload bytes in 1312.3 us, 0.801 Gb/s

| Case, bench | Manager of 3ec9a27 | This change |
|---|---|---|
| `hold_rate_admission`, committed bench | known miss, bench order | known miss, bench order |
| `hold_rate_overload`, committed bench | known miss, bench order | known miss, bench order |
| `hold_cells_exhausted`, committed bench | known miss, bench order | known miss, bench order |
| `hold_rate_admission`, scratch bench | fails, replay at 0.448 Gb/s passes the 10 ms limit | passes, 1.259 Gb/s |
| `hold_rate_overload`, scratch bench | passes, 0.443 Gb/s | passes, 0.801 Gb/s (port 6 carries 480 of 1,080 segments) |
| `hold_cells_exhausted`, scratch bench | passes | passes |

With 2e98b8d a link replays a 1,514-byte frame in about 32.7 µs: its twelve segments at about 2.2 µs each
by the egress rule, and about 6 µs for the link controller's pop and next step and the copy of the
next frame, which cannot begin while the sender still reads the buffer. That is 0.357 Gb/s of
payload a link and, with all four links replaying, 1.26 Gb/s, or 1.31 Gb/s of stored bytes,
above the 1.2 Gb/s admitted. A link that holds more than its share replays no faster than that.

With the committed bench the three cases still fail, on the order of the frames at the server
ports and not on the replay. The bench expects a flow's replayed segments right behind its own
ACK, while the design lets later flows' ACKs and other built frames go first. In the rate cases
SYN-ACKs that come about 2 µs apart on all four server ports wait for their link's one insert at a
time, which took 1.9 to 5.9 µs with four links inserting, and once the two-summary channel of the
server parser is full the next one is dropped and counted (`PC_SEGMENT_DROPS`). The specification
allows both: the inserts of four links are held to the update cap of 5 M words a second, about
5.2 µs an insert a link when all four insert, and a consumed segment that finds the channel full
is dropped. In `hold_cells_exhausted` the client RSTs of link 0 become built RSTs before the ACKs
that wait for their inserts, while the flow model answers each insert at once.

## The replay step's retry

With the copy overlapping the first segments, `flow_drain_at_dequeue` failed: the replayed
segment left twice. The hold manager reported the frame done 14 cycles before the client's next
segment reached the link's pending table, the table retried the replay step, and the link
controller issued it again without its pop, so the step replayed the head frame a second time.
The controller now keeps the pop of a retried step, and the case passes. That fix was made here
as commit 6bab60c and dropped when the branch was rebased, because main carries the same fix
(commit c36a40d). The runs below that name 6bab60c are of a7bed76's manager with that fix.

    before: FAIL trace: flow_drain_at_dequeue.txt line 19 'out  server 4  DATA     seq=C+101 ack=S+1 len=100': the design sent seq 6fc783d3, the trace gives 6fc78437
    after:  RESULT flow_drain_at_dequeue PASS simulated 1932.5 us

## Other checks

The hold unit test passes at seeds 1 to 3 and catches its four planted faults. A fault tried by
hand, the sender's TCP fields taken one place early, was caught by `hold_and_replay`. The
sender's wait for the copy is never reached with the bench's SRAM latency of 8 cycles; in a
scratch copy of the bench with a latency of 400 cycles the manager passes, and a sender without
the wait stops on the assertion that no frame word is read before its copy. The linkhold unit
test gives 2 passed and its listed misses (6 on 6bab60c, one of them added on main meanwhile) in
both variants, as on main, and catches its three planted faults. The link unit test gives 29 and
34 passed. `make lint` passes. The IPv4 `make testbench` gave 48 passed, 0 failed, 1 skipped and
3 known misses on the tree of a8dd0d2, as before, and 48 passed, 0 failed, 1 skipped and 4 known
misses on the tree of 6bab60c, the fourth the newer `stacked_ipv6_version_unchecked`.
`latency_64_behind_replay` saw 26 (a8dd0d2) and 29 (6bab60c) frames right behind a replayed
segment, the worst 2.678 µs pin to pin and none dropped (2.97 µs before). `hold_replay_all_links`,
`hold_client_rst_during_replay`, `reset_sram_domain` and the protocol-model traces of the hold
buffer pass.

Out of context (`flow/ooc.sh hold_manager 90`, `--placer static`):

| Tree | LUT4 | Carry | LUT RAM | Logic cells | Flip-flops | EBR | MHz, seeds 1, 2, 3 |
|---|---|---|---|---|---|---|---|
| 3ec9a27 | 5,180 | 845 | 70 | 7,290 | 3,961 | 20 | 123.08, 127.86, 122.29 |
| 2e98b8d | 5,318 | 885 | 85 | 7,598 | 3,921 | 23 | 124.25, 123.50, 123.35 |
| a7bed76 | 5,351 | 925 | 85 | 7,711 | 3,977 | 23 | 123.75, 124.33, 122.68 |

Logic cells are LUT4 + 2 × carry + 6 × LUT RAM. The three EBR added are the four replay buffers
less the segment buffer they replace. A first form that kept 32 read tags and read answers of 68
bits took 5,624 LUT4, 916 carry cells and 106 LUT RAM blocks (8,092 logic cells) and reached
122.43 MHz at seed 1.

## Not checked

The tree of d6bc683, a7bed76 rebased onto main with its own replay-step changes, was
linted and not simulated.

The bench changes above were run only in a scratch copy and are not committed, so the three
cases stay known misses. Only seed 1 of the top-level cases was run. The dual-stack testbench was
not run, since the variant replays no IPv6 frame and the manager has no variant parameter. No
case drives all held data through one link at the full admitted rate, where a link's 0.36 Gb/s
would fall behind.
