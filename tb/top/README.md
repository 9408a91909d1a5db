# Top-level testbench

The testbench runs `synproxy_top` (IPv4 variant) in Verilator with a C++ harness that acts at the
pins. It drives the three 25 MHz references and the eight RGMII receive ports, decodes the eight
RGMII transmit ports, models both ZBT SRAM banks and the PHYs' management interface, and reaches
the registers over SPI as the host does. Every frame that leaves a TX port is compared byte for
byte with the C++ flow model, which gets the same register writes and the same frames and is
advanced in ticks with the RTL's tick counter.

## Running

    make -C tb/top build            # Verilator model, harness and flow model library
    make -C tb/top run              # every case, then "N passed, N failed, N skipped, N known misses"
    make -C tb/top run CASE=syn_flood
    make -C tb/top run JOBS=3       # cases side by side
    make -C tb/top run CASE=flow_synack_hit_forwarded RUN_SKIPPED=1

Output goes to `BUILD` (default `build/testbench`); each case writes `logs/<case>.log`. A case runs
in its own process, and a crash, a time-out or a missing result line counts as a failure. A skipped
case is a protocol-model trace that the built design cannot carry, or a case that needs a rule of
the specification that the RTL does not carry yet; it is listed with its reason on every run and
does not fail the run. `RUN_SKIPPED=1` runs such cases anyway, and `ALL_RULES=1` (`--all-rules`)
makes the flow model follow every rule of the specification, built or not. A case marked as a
known miss (`TB_KNOWN_MISS`) runs as always; its failure is reported as `MISS` with the known
issue it stands for and does not fail the run, and a pass fails the run until the mark is
removed. The binary
`obj/Vsynproxy_top` also takes `--case NAME`, `--seed N`, `--plant` (flips one byte of the first
checked frame in the harness's copy, to show the checker failing), `--trace-sram`,
`--sram-timing-ps TCO HOLD`, `--sram-board-ps OUT IN`, `--traces DIR` (registers the traces of a
directory as cases, as `make run` does with `tests/cases/murphi`), `--trace-file FILE` (replays one
trace file) and `--run-skipped`.

## Rules as built

The flow model implements the specification's rules, and the design carries them as their RTL
lands. `built_rules.h` lists the rules that the model can switch off, and whether the RTL carries
each: the server RST that sets only the server close bit (M3) and the aging sweep of the lookup
engine, built; the context takeover (R19) and the repeated SYN-ACK (M2) of the link controller,
built; the port parser's ICMP error rewrite (R9) and unchecked TCP rule, built. It also
lists the delete after the insert of a freed context (M6), built, which only the design shows,
and the four dual-stack rules, which the IPv4 variant never applies: the port parser's IPv6 header
walk and ICMPv6 rewrite, the IPv6 handshake frames, the stored cookie and IPv6 hold, all built.
The bench's model follows the rules as built, so that every other case keeps checking the design
byte for byte, and a case that needs a rule (`TB_CASE_NEEDS`) is skipped with its reason until it
is switched on. A rule is switched on in `built_rules.h` in the commit that lands its RTL, and the
specification's section "Not built, and where the RTL differs" gives the behaviour that the model
follows until then. The hold buffer has its own switch, `HOLD_BUFFER_BUILT` (below).

The flow model answers every insert before it takes the next frame, so it cannot show a segment
that meets an outstanding insert. A case can send a frame with `SendOptions::model_held`, which
keeps it from the model, and give it to the model with `release_to_model` once the frame that
met the insert has been given, so that the model sees the two in the design's order.

The aging sweep starts once the splice table's clearing has ended. The bench restarts the model's
sweep when it sees the clearing end, within the 10 µs step of its wait. The model makes every
visit of a tick at the tick, and the design makes them at about 46 core cycles a visit, so a case
that depends on aging sets TICK_CYCLES long enough for the design to keep that pace. With the
bench's default of 32 cycles a tick the design's sweep falls behind the model's, and a case that
left a closed entry for more than about 2 ms would see it deleted in the model and not in the
design; no case does.

The model is built with `--timing`, because the EHXPLLL model in `tb/models` makes its output
clocks with delays from its divider and phase settings, as the device does. The harness takes the
next event from its own sources and from Verilator's timing queue.

## What the harness models

| Part | Behaviour |
|---|---|
| References | one 25 MHz oscillator on the three reference pins, a random offset within ±50 ppm |
| RGMII receive | each port its own RXC within ±100 ppm (some cases ±600 ppm), data centre-aligned, in-band status between frames, RX_ER on request; RXC stops while the port's PHY is in reset and for 2 µs after |
| RGMII transmit | TXD and TX_CTL taken at both TXC edges; preamble, SFD, FCS, padding and gap checked; setup and hold to TXC at least 1.2 ns |
| ZBT SRAM | pipelined, read latency 2, sparse storage; the splice pair is one 72-bit array, the hold device has byte writes and OE#; clock-to-output 3.5 ns, output hold 1.5 ns, and assumed I/O and board delays of 4.5 ns out and 1.5 ns in, as in the SRAM controller's unit testbench; unwritten words read zero. A case can load the splice pair with the flow model's splice table, each word with its SECDED(72,64) check bits, once the design has cleared the table |
| PHY management | clause 22 frames on each MDIO bus, PHY addresses 0 to 3, basic status with its latched-low link bit, other registers store what is written. A case can pull a cable: the PHY reports the loss after 1.95 ms once its fast link-down control holds the specification's assumed value (750 ms otherwise), and a cable back or a release from reset after a link-up time of the case's choice (zero unless set). Each reported change sets the link-change bit of the assumed interrupt status register, which drives `phy_interrupt_n` low while its enable bit is set and is cleared by a read. RXC keeps running while a cable is out, and the in-band status shows the link down |
| SPI host | mode 0 at 10 MHz with a random start phase against the core clock, MISO taken at the rising edge after the one that launched it |

## What is checked

Each TX frame must match the head of the model's forwarded queue or local queue for its port, with
padding to 60 bytes of zeros, and a complemented FCS exactly where the model marks a bad end. At
the end every queue must be empty. Forwarded frames must leave within 4 µs (64-byte frames) or
20 µs (longer frames) of their first bit in. Every good TCP frame's checksums are checked apart
from the model. Counters are read over SPI and compared with the model, and TX frames, shortened
gaps and egress drops with what the harness saw. The counters compared are the port counters, link
counters 0 to 15 and 19 to 25, the lookup engine's first eight and the hold manager's first four. Core-side handshakes of `synproxy_top` are
watched for a transfer while the logic behind them is in reset. For the core domain that includes
the three core edges after `core_reset` falls, during which every core unit's own reset bridge
still holds it.

On a server port, the built frames of the link and its replayed segments share the local queue.
The specification orders a flow's own frames there (its ACK ahead of its replayed segments, and
the segments in chain order) and the link's replays one flow at a time in the order of their
inserts' answers, but lets a flow's frames leave before or after the built frames of other flows.
The flow model answers every insert at once, so the ACKs of later flows and the RSTs of other flows
come after an earlier flow's whole replay in its queue, while the design sends them as soon as they
are built. A case that holds data for several flows of a link therefore matches the local frames
of its server ports in their own flow's order (`order_local_by_flow`): a local TCP frame is
compared with the first queued entry of its own flow, other flows' entries ahead of it stay
queued, and a replayed segment that passes a queued replayed segment of another flow fails the
case, since that flow's replay had not drained.

In a reset case, frames on the ports behind the reset may be lost, cut short or, where a lookup
was retired, forwarded unchanged; everything else, and everything after the reset, is checked
strictly. The counters of ports and links behind a reset are not compared with the model, which
does not know which frames the reset took.

A core reset clears everything that the flow model keeps, and the model has no reset of its own,
so `reset_core_domain` starts a new model instance in the cycle the reset ends. The design's
counters restart at zero with it, so from then on every counter is compared again, and the
harness's own TX tallies count from the same point.

## Cases

| Case | Covers |
|---|---|
| `host_registers` | identification, read-back, abandoned write, unused addresses, TICK_CYCLES floor, refused commit and the IRQ pin |
| `bridge_non_tcp` | ARP, UDP, IPv6, other EtherTypes, fragments and TCP on a link without the proxy |
| `fcs_error_cut_through` | bad FCS and RX_ER in cut-through frames, a bad-FCS SYN that must change nothing |
| `handshake_all_links` | handshakes on all four links, data both ways |
| `splice_data_64_1518` | spliced data at 64 and 1,518 bytes, tagged and untagged |
| `syn_flood` | 256 SYNs at line rate beside handshakes on another link |
| `invalid_acks` | stray ACKs and cookies with one field changed |
| `retransmissions` | SYNs, ACKs, SYN-ACKs and data sent again |
| `server_rst` | RST to the proxy's SYN, RST on a spliced flow |
| `silent_server` | SYN retransmissions and the final RST, from the neighbour table (R8) |
| `server_initiated` | a connection opened by the server |
| `reopen_closed_tuple` | last ACK of a closed flow, then a new cookie ACK reopening its tuple |
| `cookie_replay_slots` | cookies one, two and four slots old |
| `key_rotation` | commit mid-traffic, a handshake under the previous key, a refused second commit |
| `cookie_slot_write_ipv4` | IPv4 only: slot counter writes during pending handshakes, a write that retires the live timeline, one that only loads the counter and one refused with both timelines in use, each with SLOT_STATUS against the rule and the model, the refusal's IRQ_STATUS bit and interrupt pin; the SYN-ACKs of both timelines and a client RST carrying the client's own cookie (R28) |
| `latency_64_behind_1518` | pin-to-pin latency of a 64-byte frame behind a 1,518-byte frame (R1) |
| `handshakes_during_download`, `handshakes_during_upload` | built frames on a port carrying back-to-back frames (R2) |
| `drift_600ppm` | 1,000 ppm faster input than output and 600 ppm slower (R3) |
| `latency_64_with_drift_backlog` | pin-to-pin latency of 64-byte spliced frames behind a TX FIFO backlog that 1,000 ppm of drift has raised to its threshold, first under 1,518-byte and then under 64-byte frames, with and without a SYN-ACK just ahead (R21) |
| `reset_rx_domain` | RXC stopped in mid-frame, twin held down, traffic from the first byte times after (R11, R12) |
| `reset_tx_domain` | tx PLL unlocked in mid-traffic, no TX_EN in reset |
| `reset_sram_domain` | sram PLL unlocked in mid-traffic, the splice table survives |
| `sram_reset_keeps_idle_flows` | sram PLL unlocked 30 µs after a flow's insert, the last splice SRAM access: both flows of the link keep their SRAM words and splice both ways after the reset |
| `reset_core_domain` | core PLL unlocked in mid-traffic with two spliced flows and a pending handshake open; PHYs held and no frame started during the reset, a host access from the first core cycles after it, registers and counters at their reset values, RX taken only after two clock-check windows, every link bridging until configured, the old flows and the pending context gone, a new handshake on an old tuple (R12) |
| `hold_replay_all_links` | early data held on all four links at once (12-chunk frames, a tagged frame, small frames up to the flow limit and one refused past it), all four SYN-ACKs together, replay byte for byte with the acknowledgment in server space and valid checksums (R7), spliced data after the drain |
| `hold_rate_admission` | 280 frames of 1,514 bytes offered at 1.6 Gb/s of held bytes on all four links for 2.1 ms; held bytes within three frames of the bucket's 65,536 bytes plus 1.198 Gb/s over the offer, every other frame refused by rate and counted; the servers then answer one flow a link at a time, and every held frame is replayed whole, byte for byte against the model in its flow's order, and counted, and every cell returns |
| `hold_rate_overload` | the same with 160 frames back to back on all four client ports, 4 Gb/s |
| `hold_timeout_silent_server` | chain freed at the first SYN retransmission, the client's data sent again held and replayed; with HOLD_TIMEOUT 0 the chain kept until the give-up's RST |
| `hold_cells_exhausted` | 4,096 one-cell frames a link, 1.6 µs apart (1.2 Gb/s of held bytes in all), take all 16,384 cells on flows whose contexts all differ; one more is refused for want of cells, cells freed by RSTs are taken again, ten flows of link 0 are answered and replayed byte for byte in their flows' order while the other flows are reset, every cell returns |
| `hold_client_rst_during_replay` | a client RST while four held frames are replayed: forwarded at once, the replay ends after whole frames, the RST counted on the context, every cell returned |
| `latency_64_behind_replay` | 64-byte spliced frames decided right behind replay chunks on the same server port, each within 4 µs and none dropped (R1) |
| `partner_loss_twin_down` | cable pulls on a client and a server port reported through the PHY's interrupt under the 1 ms tick, twins held within 10 ms, bring-up after the partner returns, the twin's own cable pulled while it is held, the other links forwarding throughout (R11) |
| `line_rate_all_ports` | back-to-back spliced 64-byte and then 1,518-byte frames on all eight ports for half a millisecond each, over a splice table of 512K flows |
| `flow_reopen_on_data` | protocol-model trace: a retransmitted first data segment after both FINs is spliced, not taken as a reopen |
| `flow_ack_before_insert_pure_ack` | protocol-model trace: after a pure cookie ACK, server data sent on the proxy's ACK reaches the client shifted to K+1 |
| `flow_server_reset_closes_both` | protocol-model trace: a stale server RST sets only the server close bit, so a late handshake ACK is spliced instead of reopening the live entry (M3) |
| `flow_ack_before_insert`, `flow_drain_at_dequeue`, `flow_replay_unshifted`, `flow_splice_during_replay`, `flow_synack_hit_forwarded` | protocol-model traces, skipped (below) |
| `fin_close_retransmitted` | both FINs, the last ACK and a retransmitted server FIN spliced during the close linger, each restarting it, and the entry gone four sweeps after the last hit: the client's ACK is then taken as an invalid cookie and the server's FIN passes unshifted (R10) |
| `aging_idle_flow_reopened` | an open flow kept by a hit and then aged out by the idle timeout at one sweep a step, its server data passing unshifted, and its tuple opened again by a new handshake |
| `server_rst_sets_server_bit` | a server RST on a spliced flow, then the client's late handshake ACK spliced to the server instead of reopening the entry, and the entry gone after the server close time at one sweep a step (M3) |
| `repeated_synack` | a server repeats its SYN-ACK with its first ISN and then with a new one: each answered with the handshake's ACK and never forwarded, the new ISN's data spliced with the new offset, a SYN-ACK with a wrong ack dropped (M2); needs M2 |
| `context_takeover_pairs` | three pairs of flows at shared context indices, at a tick of 10 µs: the second flow's valid ACK is refused while the first handshake is protected and takes it three ticks later, with an RST to the first client, and its handshake completes (R19) |
| `client_rst_meets_insert` | a flow's client RST, a 1,518-byte frame whose lookup misses before the SYN-ACK's commit, reaches the link controller while the flow's insert waits behind another link's insert that reads 72 headers through both relocation rules; the SYN-ACK is held from the model until the RST has been given to it, and the tuple's next handshake must open a context, which needs the delete that follows the insert (M6) |
| `icmp_errors_spliced` | ICMP errors for a spliced flow: fragmentation needed from a client-side router quoting 8 and 20 bytes of the server's segment (quoted sequence number back in server space, the ICMP or the quoted TCP checksum patched) and time exceeded from a server-side router quoting the client's segment (quoted acknowledgment number back in cookie space); a quote cut short and an error for another flow bridged unchanged (R9) |
| `tcp_fragments_to_server` | a client SYN in a first IPv4 fragment and a later fragment of protocol 6: dropped and counted with the link's policy bit clear, passed unchanged with it set; a server fragment bridged |
| `unchecked_tcp_forms` | client SYNs behind an 802.1ad service tag, behind two 802.1Q tags and in IPv6 with and without a hop-by-hop header: dropped and counted with the link's policy bit clear, passed unchanged with it set; UDP behind two tags bridged. On the parser of commit a1fa4ae, before the rule, every one reached the server. Once the dual-stack walk is built, an IPv6 SYN behind a fragment header and one behind a hop-by-hop and a routing header with segments left take the place of the two IPv6 SYNs, which the walk reads as TCP |
| `stacked_ipv6_version_unchecked` | client IPv6 SYNs behind an 802.1ad service tag or two 802.1Q tags with version fields 4, 0 and 6: dropped and counted with the link's policy bit clear, passed unchanged with it set; a version-4 SYN behind one tag bridged. A known miss on the parser of commit 299fda0, which bridges the frames whose version is not 6 (both variants, seed 1) |
| `stacked_ipv4_version_bridged` | client IPv4 SYNs behind two tags with version 5 or an IHL of 4 bridged, one with version 4 dropped and counted |
| `client_tcp_over_960_words_unchecked` | client segments of 1,921 and 1,922 bytes (961 lane words) that miss the splice table: dropped and counted as unchecked TCP with the link's policy bit clear, passed unchanged and counted as unchecked and bridged with it set; one of 1,920 bytes consumed as an invalid ACK |
| `valid_ack_flood_takeover` | valid cookie ACKs of new tuples back to back on client port 0 toward a silent server fill all 2,048 contexts, take the oldest handshakes and are refused at protected ones, while a legitimate ACK takes the flood's handshake at its index, two flood ACKs there 200 and 600 µs later are refused, and the server answers 900 µs after its SYN (R19) |

The aging cases run with TICK_CYCLES 900 (10 µs a tick), a sweep of buckets 0 to 255 in 16 ticks
(160 µs, 16 visits a tick, which the lookup engine finishes in under 800 of the tick's 900 cycles)
and their flows placed in those buckets by their client port. The idle and server close intervals
are kept at 65,535 sweeps except where a case sets one of them to 1, so the design's and the
model's counts of sweeps since a class last stepped, which differ by the sweeps made before the
registers were written, never decide anything. Every frame that a case sends near a deletion is at
least one sweep away from it. Run on the RTL before the aging sweep, each failed at its first
deletion (the counter read 0, and the entry's next segment was still spliced).

`client_rst_meets_insert` lets the design meet an outstanding insert, which the model cannot
show. Its flows are placed by server SYNs on port 5 whose tuples are solved for their bucket and
tag, so that the other link's insert reads its two full buckets, the ten full buckets of their
residents' alternates and, five times each, the ten full buckets of those buckets' alternates,
about 25 µs of header reads at the update cap's pace, before the stash takes it. Three counters
differ by the order that the model could not see and are given their design values (the
commit's `LC_SERVER_SYNACK` and the insert's `KC_INSERTS` in the design, the dropped SYN-ACK's
`LC_SEGMENT_DROPS` in the model), after the case has checked that the design committed the
SYN-ACK before the RST came. On the link controller of commit 6fb839e, without the delete, the
new handshake's ACK was spliced to the server with the old offset where the model expected a SYN.

`valid_ack_flood_takeover` runs at the default tick of 1 ms. The harness computes each flood
ACK's cookie from the specification (slot, key id, MSS index and SipHash-2-4 over the tuple, the
client ISN, the slot counter and the fields) and checks it against the SYN-ACK of the legitimate
SYN before the flood starts. Flood tuples are chosen by their context index, H[31:21]. The flood
fills every context in index order, then every fourth ACK takes the oldest flood handshake once it
is more than 3.5 ticks old, every other ACK of the rest is refused at an index opened in the same
tick, and the remainder repeat an ACK of a handshake that the flood holds, which changes nothing.
An ACK that opens, takes or is refused is planned at least 8 µs from a tick edge, so the design's
pipeline, which sees it about 1 µs after its last byte, and the model, which sees it at its last
byte, count the same ticks. The pattern keeps the builder within its rate, one RST and one SYN in
every four frame times: a flood in which every ACK took a context would need two built frames
a frame time, and the segments that the link controller cannot take would be dropped at the
parser where the model cannot follow them (specification, section "Context takeover (R19)").
Before the legitimate ACK the case checks that the takeovers' RSTs have left the pins. On the
link controller before commit 0c410e1 that check failed: one takeover's RST and SYN left, the
design counted ten takeovers and then built no frame again, dropped 2,513 segments at the client
parser by 6.8 ms and was still silent 500 µs after the flood stopped. With that commit's cookie
engine fix the case passes (seed 1): 9,205 flood ACKs, 981 takeovers and 1,910 refusals planned
and matched frame for frame, the legitimate ACK answered with its SYN at 6,772.5 µs, and all 70
counters equal to the model's.

The nine cases above, from `fin_close_retransmitted` to `valid_ack_flood_takeover`, also passed
with seeds 2 and 3 at commit 0a1c36a, each run on its own.

`harness_selftest` checks the pin models on their own before the cases, including that a planted
corruption is caught and that the PHY model reports a pulled cable after its fast or slow link-down
time with its interrupt. A copy of the PHY model that ignored its fast link-down control failed it.

Every case that holds data reads HOLD_FREE_CELLS at its end and must find 16,384, with no link's
HOLD_CELLS showing a cell in use. The `hold_*` cases and `latency_64_behind_replay` are
registered with a not-run reason while `HOLD_BUFFER_BUILT` in `bench.h` is false, and the flow
model then refuses early data as the design without a hold manager does. With the hold manager
built, the cases that the built design fails are kept and reported as not run with their causes,
which the README lists as known issues.
The flow model does not
model the token bucket, so the two rate cases let the model's replayed segments be absent at the
pins (`allow_absent_replays`) and check the admitted bytes, the refusals and the whole-frame
replays from the design's counters and the pins themselves. The cases that do not time out on
purpose run with a tick of 900 or 2,700 core cycles, so that no SYN retransmission or hold
timeout falls inside them.

The cases `hold_rate_admission`, `hold_rate_overload` and `hold_cells_exhausted` check the
hold buffer's limits: admission at the bucket's rate with the rest refused and counted, and every
cell taken and then returned. Until commit 67786ab their admission phases failed, and after it
they failed in their replay phase, for two reasons of the bench. Each server port's local frames
were matched in the model's order, in which each flow's replayed segments follow its own ACK at
once, while the design sends the ACKs of later flows and the RSTs of other flows before an earlier
flow's replay is done, as the specification allows. And the rate cases sent all SYN-ACKs at once,
about 2 µs apart on all four server ports. A link commits one SYN-ACK for each insert and its
server parser's summary channel holds two, so SYN-ACKs that came faster than the links inserted
were dropped there and counted (`PC_SEGMENT_DROPS`), as the specification says, and their flows'
ACKs never left. The cases now match those ports' local frames in their flows' order, and the
servers of the rate cases answer in rounds of one flow a link, each round's ACKs awaited, so
no SYN-ACK is dropped (the case notes `PC_SEGMENT_DROPS` of the server ports). The case
`hold_cells_exhausted` sends link 0's SYN-ACKs and the other flows' RSTs at the same time, as
before. The SYN-ACK drops themselves remain a shortfall that the specification lists. With seed 1
all three pass on the design of commit 3d81f1a (and of 83de101 before it):
`hold_rate_admission` held 249 frames and refused 31 by rate (376,986 bytes against the bucket's
378,468) and replayed 2,988 segments, `hold_rate_overload` held 90 and refused 70 (136,260 bytes
against 137,408) and replayed 1,080, and `hold_cells_exhausted` took all 16,384 cells, and every
case read 16,384 free cells at its end. The rate cases note the payload rate of their replay
phases at the pins, from the first replayed segment to the last: 363,540 bytes in 2,056 µs
(1.41 Gb/s) and 131,400 bytes in 1,169 µs (0.90 Gb/s) on 3d81f1a, against 1.26 and 0.80 Gb/s on
83de101. The phases include the servers' rounds, so these are not the replay engine's limit.

`latency_64_behind_replay` sends 60 spliced 64-byte frames, about 2 µs apart, to server port 4
while four held 1,514-byte frames of another flow of the link are replayed there, 48 segments of
182 bytes. On the egress arbiter before replayed segments had their own start rule, 40 of the
frames were dropped at the egress (seed 1), and the client's RST of
`hold_client_rst_during_replay` was dropped the same way. With a segment started only on an empty
TX FIFO, 43 frames left right behind a segment, the worst 3.63 µs pin to pin; with the TX FIFO
also empty for 80 core cycles before the segment, as built, 30 frames did, the worst 2.96 µs, and
none was dropped (seed 1).

## IPv6 cases

The cases below check the dual-stack variant's IPv6 rules. They are registered in the dual-stack
build only (`TB_DUAL_CASE`), and each names the dual-stack rules of `built_rules.h` that it needs.
While one of them is off, the case is reported as not run with the rules that are missing. Their
flows are `TcpFlow`s turned to IPv6 by `use_ipv6`, whose segments can carry extension headers. The
harness's frame writer puts a segment's extension headers between the IPv6 header and TCP, and its
parser and checksum check follow hop-by-hop, routing and destination options headers, so every
IPv6 frame at the pins has its TCP checksum checked as an IPv4 frame has. Built IPv6 frames are
checked field by field against the specification's table of frames built by the proxy, apart
from the model: MAC addresses, VLAN tag, version, traffic class and flow label, payload length,
next header 6, hop limit 64, addresses, ports, sequence and acknowledgment numbers, data offset,
flags, window, urgent pointer and the MSS option.

| Case | Rules | Covers |
|---|---|---|
| `ipv6_handshake_all_links` | walk, handshake | IPv6 handshakes on all four links, one tagged, client MSS options giving indices 3, 1, 0 and 3; SYN-ACK, SYN and ACK built as specified; data both ways at 78 to 1,518 bytes and both FINs |
| `ipv6_splice_data_78_1518` | walk, handshake | spliced IPv6 data both ways in minimum frames (78 bytes without payload and 79 with one byte, 4 more when tagged) and 1,518-byte frames, tagged and untagged, each server segment's sequence number shifted by the flow's offset |
| `ipv6_syn_flood` | walk, handshake | 256 IPv6 SYNs back to back on client port 0, each counted and answered or its SYN-ACK dropped and counted, while an IPv6 handshake opens on link 2, then a handshake on link 0 |
| `ipv6_client_rst` | walk, handshake | a client RST during the server handshake (RST to the server built as specified, the late SYN-ACK dropped, the cookie ACK opening a new handshake) and on a spliced flow (spliced with its acknowledgment in server space, then the tuple reopened by a new cookie ACK) |
| `ipv6_server_rst` | walk, handshake | a server RST to the proxy's SYN (RST to the client built as specified, then a new handshake) and on a spliced flow (spliced with its sequence number in cookie space, later segments still spliced) |
| `icmpv6_errors_spliced` | walk, handshake, ICMPv6 rewrite | ICMPv6 types 1, 2 and 3 quoting a spliced flow's segments from both sides, quoting 8, 14 and 20 TCP bytes and the whole segment, one tagged: the quoted number moved into the receiver's space, the quoted TCP checksum restored or the ICMPv6 checksum patched; a quoted IPv6 header cut short (39 bytes), TCP quotes cut short, a quote that runs past the outer payload length, extension headers in front of the ICMPv6 header and of the quoted TCP header, a quoted segment without ACK, types 4 and 129 bridged unchanged without a lookup, and an error for another flow looked up and bridged (R9) |
| `ipv6_extension_headers` | walk, handshake | flows whose every segment carries hop-by-hop, routing (segments left 0) and destination options headers, one with its TCP header at byte 120: answered with built frames without extension headers, and spliced both ways with the headers kept; a server segment with its TCP header at byte 128 bridged unshifted |
| `ipv6_unchecked_forms` | walk | client IPv6 SYNs behind fragment headers (offset 0 and 200, M set, behind hop-by-hop, tagged), routing headers with segments left, a TCP header or an extension header at byte 128, mobility, HIP, shim6, 253 and 254: dropped and counted with LINK_POLICY bit 1 clear, passed unchanged and counted with it set; chains ending in UDP, ESP or no next header and a chain whose next header runs past the payload length bridged; two SYNs that the walk reaches (TCP at byte 120, routing with segments left 0) consumed, and answered once the IPv6 frames are built; the same unchecked forms from the server port bridged; no lookup |
| `ipv4_ipv6_mixed_all_links` | walk, handshake | an IPv4 and an IPv6 flow on every link, tagged on link 1, opened and spliced side by side, and an IPv6 flow on the IPv4-compatible addresses of link 3's IPv4 flow, spliced with its own offset |
| `ipv6_aging_idle_flow_reopened` | walk, handshake | `aging_idle_flow_reopened` with an IPv6 flow, placed in the swept buckets by its 36-byte tuple hash |
| `ipv6_reset_core_domain` | walk, handshake | `reset_core_domain` with IPv6 flows: two spliced and one pending when the core PLL unlocks, and the new handshakes after the reset |
| `ipv6_hold_replay` | walk, handshake, hold | early IPv6 data held on all four links, tagged on link 1 and behind a 64-byte destination options header on link 2 (TCP header at byte 118), replayed with the extension headers and each chunk's payload length; data on link 3 with its TCP header at byte 134 refused (`LC_DATA_REFUSED`), sent again after the SYN-ACK and spliced |
| `ipv6_hold_payload_after_140_refused` | walk, handshake, hold | early IPv6 data behind extension headers with its payload at byte 138, untagged and tagged (the tagged frame with 12 bytes of TCP options), held and replayed byte for byte in segments of 266 bytes; payload at byte 142 tagged and untagged and at byte 186 (a 60-byte TCP header at byte 126) refused (`LC_DATA_REFUSED`) with no cell held, sent again after the SYN-ACK and spliced |
| `latency_64_behind_ipv6_replay` | walk, handshake, hold | 100 spliced 64-byte IPv4 frames, 1.06 to 2.26 µs apart at random, to server port 4 while five held 1,514-byte IPv6 frames of another flow, payload at byte 138, are replayed there in 266-byte segments; each within 4 µs and none dropped (R1, R27) |

Every case was run with the four dual-stack rules forced on in a scratch copy of `built_rules.h`
against the dual-stack RTL that bridges IPv6 or drops it as unchecked TCP (seed 1), and each
failed. Eleven stopped at their first handshake with no SYN-ACK within 100 µs, and
`ipv6_unchecked_forms` failed its bridged frames (dropped as unchecked TCP) and its count of
unchecked frames (23 where the walk gives 15), while the model's counts matched the case's own
expectation. With the IPv6 header walk built (commit 73dde75), `ipv6_unchecked_forms` runs and passes: in the
`make testbench-dual TESTBENCH_JOBS=4` run of commit 81f7822 (seed 1) the subset closed with
12 passed, 0 failed and 9 skipped in 252 s. The other eleven need the IPv6 handshake and have not
yet run on RTL in the tree that carries their rules.

`make testbench-dual` runs nine of them in CI, and `ipv6_syn_flood`, `ipv6_aging_idle_flow_reopened`
and `ipv6_reset_core_domain` run in `make testbench-dual-full` only, as their IPv4 forms do. The
run time of the CI subset with the nine running has not been measured on RTL in the tree. Taken
at the time of the nearest IPv4 case (`handshake_all_links` for the extension header and mixed
cases, `server_rst` for the client RST), they come to about 530 s of work in the `make testbench
TESTBENCH_JOBS=3` run on the tree of commit cd53d6a (seed 1), which at 4 jobs adds about 130 s
to the subset's 319 s at 3 jobs.

## Payload position limit of held IPv6 data

A payload offset is 54 or 58 plus a multiple of four, since extension headers come in 8-byte
units and the TCP header in 4-byte units. So `ipv6_hold_payload_after_140_refused` holds data
whose payload starts at byte 138, the largest offset within the specification's limit of 140,
and refuses it at byte 142, the smallest beyond. The refused frames have their TCP headers at
bytes 110 to 126, which the byte-127 check and the header walk both pass, so only the payload
limit refuses them. The harness builds the TCP options of these frames itself (an experimental
option of kind 254 and two NOPs), because its segments otherwise carry only the MSS option. On
the tree of commit d00ac9c, before the limit, the case failed (seed 1): the three frames beyond
byte 140 were held and replayed, and links 1 to 3 counted `LC_DATA_HELD` 2, 1 and 1 with
`LC_DATA_REFUSED` 0.

`latency_64_behind_ipv6_replay` takes the latency of the 64-byte frames that leave right behind a
266-byte segment, the largest that admission lets through. A replayed segment starts only after
889 ns without a frame written into the TX FIFO, so the frames are sent at random spacing, and
some of them are decided just as a segment has started. Run on the tree of commit 620dded (the
limit merged), single runs of each seed:

| Seed | Frames right behind a 266-byte segment | Worst latency | Wall time |
|---|---|---|---|
| 1 | 30 | 3.956 µs | 57.3 s |
| 2 | 29 | 3.939 µs | 55.3 s |
| 3 | 27 | 3.926 µs | 60.3 s |

The specification derives at most 3.98 µs. Seed 1 gave 3.956 µs on commit d00ac9c as well, and
on commit c3a8a5c, whose link controller decides the limit bit by bit, where
`ipv6_hold_payload_after_140_refused` passed too. A
scratch copy of the case whose held frames put their payload at byte 186 (a 60-byte TCP header
at byte 126), so that their segments were 314 bytes, failed on commit d00ac9c (seed 1), where
admission still took such frames: a 64-byte frame took 4.328 µs pin to pin, against the 4.36 µs
derived for such segments. An earlier form of the case, with the frames 1.87 µs apart, gave
3.793 µs behind 266-byte segments and 3.776 µs behind 314-byte ones and could not tell the two
apart. A scratch copy of the egress arbiter that starts a replayed segment after 8 quiet core
cycles in place of 80 failed the case on the tree of commit 429b5e3 (seed 1): forwarded frames
were dropped at the egress, and two took 4.014 and 4.018 µs.

Both cases run in `make testbench-dual`. In the runs above, with two or three cases side by side,
`ipv6_hold_payload_after_140_refused` took 95 to 105 s and `latency_64_behind_ipv6_replay` 55 to
61 s. The 24 cases of the subset, run with `JOBS=3` on the tree of commit 8cd8c7a (seed 1),
closed with 23 passed, 0 failed and 1 skipped (`ipv6_bridged_as_built`) in 527 s.

## Slot counter writes

`cookie_slot_write_ipv4` follows the example of the specification's section *Slot counter
writes*. Flows on links 0 and 1 take cookies of slot 10, and the host writes 11 before their ACKs,
15 once they have opened, which retires the live timeline, and 17, which only loads the counter.
The server's SYN-ACK on link 0 must then give the Δ of the client's own cookie, so the server's
first byte reaches the client at the cookie + 1. A flow on link 2 opens on the new live timeline,
and a write of 20 is then refused. The server of link 1 resets the proxy's SYN, and the RST to
the client must carry that client's cookie + 1. Client ports are quiet for 10 µs around each
write, as the interface document asks of a test that compares the outcome. A tick of 10 µs keeps
the timelines in use, and every timer, beyond the case, so the end of the 128,000 ticks of use
is not reached. The case is registered in the IPv4 build only.

On the tree of commit 8602b87, before the rule, the case failed (seed 1): SLOT_STATUS read 0,
the write of 20 was taken, the server data of link 0 reached the client at another sequence
number than the cookie + 1, and the RST to the client of link 1 carried another sequence number.
On the tree of commit 6edafa5 (the rule merged) it passes (seed 1, 2,838 µs simulated in 60 s),
and so it does on a copy of the tree of commit da19284, a later form of the rule's RTL, with the
case added. The whole IPv4 bench with `JOBS=3` on the tree of commit 6a2cbc1 (seed 1) closed with
54 passed, 0 failed and 1 skipped (`flow_splice_during_replay`) in 1,141 s, the case taking 47 s.

## Core reset

`reset_core_domain` holds the core PLL unlocked for 10 µs while a 1,400 to 1,518-byte frame is on
the wire of every RX port and their cut-through copies leave the twins. It checks what the
specification's reset section gives for a reset of `core` alone. While `core_reset` is high, every
PHY must be held in reset and no TX port may start a frame. The frame on each TX port must end
with a complemented FCS, and no frame at the pins may be cut or malformed. The first host access
is an SPI read of a counter, started less than two core cycles after `core_reset` falls, so it
meets the host interface while its reset bridge still holds it. It must read zero, and TICK_CYCLES,
KEY_STATUS, a link's POLICY and SLOT_COUNTER must read their reset values. Frames sent every 4 µs
into port 3 from its PHY's release must be refused until the port's clock check has passed two
windows (364 µs), and none may be lost after the first is taken. No other frame may leave a TX
port before traffic resumes. With the proxy still disabled, the old flows' data must cross
unchanged. Once the host has configured the design again, the old flow's client data must be
refused, its server data must pass unspliced, and the late SYN-ACK of the pending handshake must
find no context. A new handshake on the old flow's tuple and one on another link must open and
splice, and every counter is compared with the restarted model at the end.

In the `make -C tb/top run JOBS=4` run at commit 2cfdc1d (seed 1) the core was in reset for
11.3 µs, every PHY was released 42.8 µs after the reset ended, port 3 took traffic again 504.0 µs
after its RX clock returned and lost none of the 54 frames after that, and all 192 counters
matched. In a run with the model restart taken out of the case (seed 1), it fails at its first register read after the
reset (TICK_CYCLES reads 90,000, the old model has 32), which shows that the checks see the state
that the reset clears.

## Partner loss

`partner_loss_twin_down` pulls the cable of client port 1 twice, and that of server port 6 once
together with the first, so both MDIO buses serve a link-change interrupt at once. Links 0 and 3
carry spliced and bridged frames both ways throughout, a few every 25 µs, each compared with the
model, and link 2 joins them once it is up again. Each loss is detected with TICK_CYCLES at 90,000
(a 1 ms tick), so the link monitor's status poll comes only every 100 ms and only the PHY's
interrupt can report the loss within 10 ms. RXC keeps running, so the RX clock check sees nothing
either. The short tick returns for the bring-up, whose 5,000 ticks are then 1,777.8 µs. The PHY
model takes 200 µs to link after a cable is plugged in and 1 ms after a release from reset, which
stays inside the bring-up time as auto-negotiation does in the field.

The first time, ports 5 and 2 must each be held within 10 ms of the pull and not before their
partner's PHY reports the loss, ports 1 and 6 must never be held, and each twin must stay held until
its partner links again. The twins are then released and must not hold their partners while they
have no link in their bring-up time. The second time, port 5's own cable is pulled while it is held.
After port 1 links, port 5 is released, and port 1 must be held once port 5's bring-up time has run
out, not before, and released only after port 5's cable is back and it has linked. Links 1 and 2
then carry spliced data both ways again, the two ports of a link are never held at once, and every
counter is compared with the model at the end.

In the `make testbench TESTBENCH_JOBS=3` run at commit e36918c (seed 1), each PHY reported its loss
1,950 µs after the pull, its interrupt status was read 20.95 µs later, and its twin was held 2,036.2
µs after the pull, on both buses alike. After the first return, ports 5 and 2 were released 24.6 µs
after their partners linked and linked themselves 1,000 µs later, with ports 1 and 6 left running.
After the second, port 1 was held 1,777.7 µs after port 5's release and released 41.8 µs after port
5 linked. Links 0 and 3 forwarded 712 frames during the first outage, and links 0, 2 and 3 forwarded
1,785 during the second. In all 2,538 frames were checked and the 224 counters matched. Seeds 2 to
4, single runs of the same build, pass as well, with port 1 held 1,777.69 to 1,777.81 µs after port
5's release.

The case was seen to fail on bad input, in a scratch run of seed 1 before the rebase onto commit
6fb839e, when it pulled port 1's cable alone. With the harness's interrupt pins held high, port 5
was still not held 10.1 ms after the pull, and the case stopped there.

## Line rate

`line_rate_all_ports` fills the flow model's splice table with 512K flows (524,288, none in the
stash) and loads its image into the splice SRAM model after the design has cleared the table. Every
port then receives back-to-back data segments of random flows of its link, client to server on
the client ports and server to client on the server ports: 745 frames of 64 bytes and then 41 of
1,518 bytes, half a millisecond each at the fastest RX clock. The 64-byte frames offer 11.9 M
lookups a second. Every frame must leave its twin spliced as the model gives it, inside 4 µs
(64-byte) or 20 µs (1,518-byte) of its first bit in, and nothing may be dropped or overflow.
KC_LOOKUPS and KC_HITS must equal the frames sent, and KC_ERRORS, KC_ECC_CORRECTED,
PC_LOOKUP_ERRORS, PC_RX_OVERFLOWS and PC_EGRESS_DROPS must read zero.

| Seed | Worst latency, 64-byte | Worst latency, 1,518-byte | Splice SRAM accesses, 64-byte phase | Wall time |
|---|---|---|---|---|
| 1 | 2.162 µs | 2.154 µs | 40.5 M/s (30.3 %) | 47.1 s |
| 2 | 2.440 µs | 2.432 µs | 40.5 M/s (30.4 %) | 44.6 s |
| 3 | 2.217 µs | 2.209 µs | 40.5 M/s (30.4 %) | 44.1 s |

Seed 1 is from the `make testbench TESTBENCH_JOBS=3` run at commit e36918c, and seeds 2 and 3 are
single runs of a build with the same RTL and line-rate case, made just before the rebase onto commit
8c5ff62. All 6,288 frames of each run left spliced. The splice SRAM accesses are counted by the
harness from the first 64-byte frame to the last, and the percentage is of the bank's 133.33 M
accesses a second. They include the aging sweep's header reads, which at the 32-cycle tick run at
the sweep's full pace beside the lookups: 2.8 M words a second in the 100 µs before the frames.
Without them a lookup took about 3.17 words, if the sweep kept that pace. No splice SRAM word was
written while the frames ran, since a hit on an entry of age zero writes nothing and the sweep steps
the age of an established flow only once in 2,048 sweeps. The case runs in CI, since it takes about
a minute. It covers one millisecond of established flows only, without inserts, closes or churn, and
with the RX clocks at their random ±100 ppm.

The case was seen to fail on bad input, in runs of seed 1 before the rebase onto commit 6fb839e, the
last two with a scratch copy of the harness. With `--plant` it failed on the first frame checked, at
byte 20. With the image written without its check bits, 6,078 lookups ended in errors and 3,939
words were corrected, so most frames left unspliced and failed their comparison. With no image
loaded, no lookup hit and every frame left unspliced. A scratch copy of the case at commit d7a0090
that went on inserting flows into the model's table until one reached its stash, which lives on chip
and cannot be loaded, stopped at the load with "the splice table image has 1 flows in the stash".

## Protocol-model traces

The counterexamples of the protocol models are kept as case files in `tests/cases/murphi`. Every
file of level `top` is registered as a case named after the file. The replayer reads the file
strictly: an unknown line, kind, field or symbol fails the case with its line number.

The flow is client 10.0.0.1:40000 and server 10.0.4.1:80 on link 0, as the case files give it.
An `in` line is sent once every `out` line before it has been seen. Its kind sets the flags
(DATA has PSH, and ACK is set when the line gives an acknowledgment), and a SYN or SYN-ACK carries
an MSS of 1,460. A symbol that first appears in an `in` line is picked by the harness at random,
at least 2^24 from every other symbol, so it lies outside any window of another (C, S, S1, S2 and
X). A symbol that first appears in an `out` line is bound from the frame the design sent (K from
the SYN-ACK). Each `out` must be the next frame of the flow on its port within 200 µs of the last
frame entering, with the kind and the seq, ack and len that the line gives. No other frame of the
flow may follow the last `out` of a port. A `none` line forbids that kind on that port from the
`in` before it to the end of the trace, and a `lose` line must name a frame that the design has
already sent, which the end then ignores. A `hold` line is an ordering condition of the model. The
replayer logs it and does not arrange it. Of the traces that run, only
`flow_ack_before_insert_pure_ack` has one, and the timing it gets is given below. The bench's
byte-for-byte check against the flow model runs beside the replay, as in every case.

A trace that the built design cannot carry has a `needs` or `differs` field, and the replayer
reports it as "not run" with that text and counts it as skipped. The field must be removed when
the part it names is built.

Client data that a trace sends after the server's SYN-ACK of a flow that held data can meet the
replay. The design then appends it to the chain and replays it, or splices it once the replay has
drained, and the flow model always splices it. The bytes at the server pin are the same either
way for segments of up to 128 bytes of payload, so the frame check holds, but the replayer gives
the counters that tell the two apart (the client port's spliced and consumed frames, the server
port's built frames, the link's held data and replayed segments, and the hold manager's frames
and cells) a range of one segment each way for every such segment.

| Trace | Result | Reason |
|---|---|---|
| `flow_reopen_on_data` | passes | |
| `flow_ack_before_insert_pure_ack` | passes | |
| `flow_ack_before_insert` | passes | |
| `flow_drain_at_dequeue` | passes | |
| `flow_replay_unshifted` | passes | |
| `flow_splice_during_replay` | skipped | the client's data segment misses the splice table in the design, before the insert places the entry, and joins the chain; the server gets the data in order, but the lookup engine counts no hit where the model counts one |
| `flow_synack_hit_forwarded` | passes | skipped until the link controller answered a server SYN-ACK that hits |
| `flow_server_reset_closes_both` | passes | skipped until the server RST set only the server bit |

The four traces of the hold buffer passed or, for `flow_splice_during_replay`, failed on the
lookup engine's hit count alone, when run with the hold manager built (`--run-skipped`, seed 1).
The skipped traces were also run with `RUN_SKIPPED=1` at commit 2cfdc1d (seed 1), before the hold
manager was built, one
`make -C tb/top run CASE=<trace> RUN_SKIPPED=1` each. Each failed at the step its reason predicts,
and the flow model agreed with the RTL on every frame checked before the stop.

| Trace | First miss |
|---|---|
| `flow_ack_before_insert` | line 19, no replayed DATA on port 4 within 200 µs |
| `flow_drain_at_dequeue` | line 19, the second segment (seq C+101) reached port 4 where the replay of C+1 was due |
| `flow_replay_unshifted` | line 16, no replayed DATA on port 4 within 200 µs |
| `flow_splice_during_replay` | line 18, no replayed DATA on port 4 within 200 µs |
| `flow_synack_hit_forwarded` | line 21, no ACK on port 4; line 20, the second SYN-ACK reached the client with seq S2 − S1 + K |
| `flow_server_reset_closes_both` | line 26, port 4 sent a SYN (the entry was reopened) where the ACK was due; it passes since the server RST sets only the server bit |

`flow_ack_before_insert_pure_ack` is `flow_ack_before_insert` with a pure cookie ACK in place of
the opening data segment, so it runs without the hold-buffer manager. The server's data is queued
in the step in which the replayer finds the proxy's ACK, and the replayer looks for sent frames
once a microsecond. The data's first bit therefore enters port 4 between one RXC cycle and about
1 µs after the ACK's last byte has left it. The case log shows only that step (1,488.500 µs in
the seed 1 run, for both the ACK seen and the data sent). The pin times below come from a
scratch build of the harness that also logs the first and last bit of both frames, run with
`--trace-sram` at commit 418aa2b.

| Seed | Insert's last SRAM write to ACK first bit | ACK last byte to data first bit | Insert's last write to the data's first lookup read | Same RTL, ACK queued at the commit: insert's last write to ACK first bit |
|---|---|---|---|---|
| 1 | 881 ns | 302 ns | 2,437 ns | 217 ns |
| 2 | 883 ns | 303 ns | 2,445 ns | 203 ns |
| 3 | 882 ns | 305 ns | 2,445 ns | 202 ns |
| 4 | 884 ns | 302 ns | 2,452 ns | 220 ns |

The case shows the shifted data, but it does not tell an early ACK from a correct one. A scratch
copy of the RTL whose link controller queues the ACK at the SYN-ACK commit instead of at the
insert's answer passes it on all four seeds (last column). Even then the insert is written before
the ACK's first bit leaves, because the frame builder and the TX path take longer than the
insert, and a lookup that arrives after the insert request waits behind it for the same bucket.
An early ACK would show at the pins only if the insert request reached the lookup engine after
the server's data, and nothing in this case delays it. The same copy fails the link controller's
unit test `insert_refused` ("no ACK to the server for a refused insert").

The five traces of level `unit` (`pipeline_*`) are not replayed. They place OPEN, APPEND,
SYN_ACK, TIMEOUT and DEQUEUE events at the read stage of one link's pending table in chosen
core cycles, and check the cells of the held chains and the free list. The one-cycle spacing
cannot be set from the pins through the parsers and the segment channel, and the cells are not
visible at the pins. They belong to a
testbench of the pending table.

The replayer was seen to fail on bad input. A copy of `flow_reopen_on_data` whose line 23 expects
the server FIN at seq K+60 instead of K+61, run with `--trace-file`, stopped with
"line 23 ... the design sent seq 3b378b2f, the trace gives 3b378b2e". A copy whose line 27 forbids
DATA instead of SYN on port 4 failed with "line 27 'none server 4 DATA': the design sent ... payload
100", and a copy with an unknown kind failed with "line 27: unknown frame kind 'SYNX'". A copy of
`flow_ack_before_insert_pure_ack` whose line 18 expects the server's data at the client unshifted
(seq S+1) stopped with "line 18 ... the design sent seq 39f6f053, the trace gives 933e6809"
(seed 1, commit 55975b4). In the `make -C tb/top run JOBS=3` run at that commit (seed 1) the case
passed in 10.1 s, and the run closed with "25 passed, 0 failed, 6 skipped" in 125 s.

## Run times

In the `make -C tb/top run JOBS=4` run at commit 2cfdc1d, the whole run took 169 s and closed
with "24 passed, 0 failed, 6 skipped" (the harness self-test counts as one of the 24). `reset_core_domain` simulated 4,440 µs in 40.5 s and
`flow_reopen_on_data` 1,839 µs in 20.7 s. The longest cases were `silent_server` (50.0 s) and
`drift_600ppm` (49.1 s).

In the `make testbench TESTBENCH_JOBS=3` run at commit e36918c, on a machine shared with other runs,
the whole run took 272 s and closed with "29 passed, 0 failed, 11 skipped". The longest cases were
`partner_loss_twin_down` (12,628 µs simulated in 117.9 s) and `line_rate_all_ports` (4,607 µs in
47.1 s), so both run in CI.
