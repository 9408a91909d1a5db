# erhu-synproxy

An inline TCP SYN-proxy for four gigabit links (eight RGMII ports) on one Lattice
LFE5U-85F-8BG756C. Each link has a client-side port on the left edge of the board and a
server-side port on the right. The proxy answers every client SYN with a cookie SYN-ACK, validates
the returning ACK, opens the server handshake with the client's own ISN and then splices sequence
and acknowledgment numbers for the life of the flow. Everything it does not own is bridged
unchanged. Two variants, IPv4 and dual-stack, are built from one SystemVerilog source by the
top-level parameter `IPV6_ENABLE`.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It lints the RTL of both variants with Verilator and Yosys (read_slang), runs the flow model's unit
tests, the pin plan check with its planted faults and the unit testbenches, runs the top-level
testbench against the flow model with every case of the IPv4 variant and a subset of 21 cases of
the dual-stack one, synthesizes both variants with `synth_ecp5 -nowidelut`, packs each for the
LFE5U-85F in CABGA756 with the pin plan, and plants faults in copies of the design and flow to
show the checks catch them. A dry run of CI from a clean clone of commit 7eb91a1, with an empty
HOME, took 27 minutes on this machine beside other jobs; the IPv4 testbench took 12 minutes with
4 jobs, the dual-stack subset 6, and each synthesis runs beside them on one core. Tools used:
Yosys with read_slang, nextpnr-ecp5, Verilator, g++ and Python 3.

Targets run outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | full place and route of the IPv4 top level with the placement regions, one to two hours |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make area` | both variants synthesized, and each unit's LUT4, carry cells, LUT RAM, flip-flops and EBR against the requirements' estimate, with the dual-stack variant's growth over the IPv4 one |
| `make ooc` | out-of-context timing of the lookup engine (both variants), link controller, parser, MAC and SRAM controller |
| `make io-timing` | two RGMII ports placed on their pins, with their routed pad delays and budget |
| `make unit-planted` | the unit testbenches' planted faults |
| `make model` | the Murphi protocol models (needs Debian's `rumur`) |
| `make -C model loadstudy` | the flow model's load studies |

`build/` holds every output; a stage is redone when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design: `common` (package, FIFOs, codes), `shell`, `core`, `top` |
| `constraints/` | the pin plan (generated) |
| `flow/` | synthesis, placement regions, place and route, checks |
| `model/` | the bit-exact C++ flow model, its tests and load studies |
| `tb/` | the top-level testbench and the unit testbenches |
| `formal/murphi/` | protocol and pipeline models |
| `tests/cases/` | test inputs written by the project |
| `doc/` | specification, interface, clocks, pins, design review |
| `runs/` | records of the runs that decided something |

## Status

The top-level testbench of the IPv4 variant gives 48 passed, 0 failed, 1 skipped and 3 known
misses (seed 1) in a CI dry run from a clean clone of commit 7eb91a1, whose design and tests this
commit carries unchanged, and the other figures come from the commit or run record that they name. The IPv4 variant is built. The dual-stack variant
carries the IPv6 header walk, the ICMPv6 error rewrite and the IPv6 handshake of the link
controller, with its wider buckets, five-word splice entries and 512 contexts a link. IPv6 hold
and replay are not built, so early IPv6 data is refused and counted, and the variant does not fit
the device (known issue 4).

### Built and tested

| Unit | State | Tests |
|---|---|---|
| RGMII MAC with FIFOs and counters, clocks and resets | built | `tb/unit/shell` |
| ZBT SRAM controller, SPI host interface, counters, keys, link monitor | built | `tb/unit/memhost` |
| Splice-table lookup engine: cuckoo buckets, two relocation steps, stash, bucket holds, two-word (IPv4) and five-word (dual-stack) entries | built | `tb/unit/lookup` against the flow model, in both variants |
| Splice-table aging sweep: close linger, server close time, idle timeout | built | `tb/unit/lookup`, phase `aging`, against its own scoreboard; `tb/unit/aging`, the whole table of each variant against the flow model; top-level cases |
| Port parser, splice rewrite, egress arbiter, ICMP error rewrite, unchecked TCP rule | built | `tb/unit/datapath`; top-level cases `icmp_errors_spliced` and `tcp_fragments_to_server` |
| IPv6 header walk and ICMPv6 error rewrite of the dual-stack port parser | built | `tb/unit/datapath`, dual-stack phases; top-level cases `ipv6_unchecked_forms`, `ipv6_extension_headers`, `unchecked_tcp_forms` |
| Register slice at full and half rate | built | `tb/unit/slice` |
| Synchronous FIFO in LUT RAM with its head word shown ahead of the read | built | `tb/unit/fifo`, three widths and depths against a queue model with resets in mid-traffic; four planted faults caught |
| Link controller: SipHash cookies (a whole SipRound a cycle in the dual-stack variant), pending table, neighbour table, server handshake, IPv4 and IPv6 frames, context takeover, repeated SYN-ACKs | built | `tb/unit/link` in both variants; top-level IPv6 cases (`tb/top/README.md`) |
| Hold-buffer manager: cells and chains, admission, frame writes, replay through the server port's egress | built | `tb/unit/hold` against the flow model's hold buffer, all five cases pass; top-level cases of the hold buffer below |
| IPv6 hold and replay of the dual-stack variant | not built | early IPv6 data is refused and counted (`LC_DATA_REFUSED`); `ipv6_hold_replay` reports itself not run |

The top-level testbench (`tb/top`) runs the whole IPv4 design in Verilator from its pins, with
eight drifting RX clocks, both SRAMs, the PHYs' MDIO and an SPI host, and compares every frame at
the TX pins with the bit-exact flow model (`model/`). In the IPv4 variant it closes with 48
passed, 0 failed, 1 skipped and 3 known misses (seed 1). The cases cover handshakes and spliced data on
all four links at full table sizes, a SYN flood, a silent server, key rotation, a reset of each of
the `rx`, `tx`, `sram` and `core` domains alone in mid-traffic, and latency at the pins: a 64-byte
frame right behind a 1,518-byte frame gains 1.47 to 1.51 µs, and behind a clock-drift backlog with
SYN-ACKs in the stream at most 3.18 µs, against 4 µs. Cable pulls on a client and a server port,
reported through the PHYs' interrupts with an assumed fast link-down of 1.95 ms, hold their twins
2.04 ms after the pull, against 10 ms, and the ports come back under the bring-up rule, also when a
twin's own cable went meanwhile (`partner_loss_twin_down`). All eight ports at line rate, with
back-to-back spliced 64-byte and then 1,518-byte frames for half a millisecond each over a splice
table of 512K flows, lose no frame, every lookup hits, and the worst frame gains 2.44 µs
(`line_rate_all_ports`, seeds 1 to 3). The protocol models' traces of level top are replayed as
cases. Seven run and pass (`flow_reopen_on_data`, `flow_server_reset_closes_both`,
`flow_synack_hit_forwarded`, the hand-written `flow_ack_before_insert_pure_ack` and, through
the hold buffer, `flow_ack_before_insert`, `flow_drain_at_dequeue` and `flow_replay_unshifted`);
`flow_splice_during_replay` differs from the model only in the lookup engine's hit count and is
reported as not run with its reason (`tb/top/README.md`). Early data held on all four links is
replayed byte for byte (`hold_replay_all_links`), and the hold timeout frees a chain toward a
silent server (`hold_timeout_silent_server`); three other cases of the hold buffer are known
misses (known issue 3). The aging sweep, M3, M6,
the context takeover and the repeated SYN-ACK have their cases: the last ACK and a retransmitted FIN spliced in the
close linger and the entry gone after it (`fin_close_retransmitted`), an idle flow aged out and its
tuple opened again (`aging_idle_flow_reopened`), a late cookie ACK spliced after a server RST
(`server_rst_sets_server_bit`), a client RST that meets an outstanding insert
(`client_rst_meets_insert`), takeovers one at a time (`context_takeover_pairs`) and a legitimate
handshake beside a back-to-back valid-ACK flood (`valid_ack_flood_takeover`), a server that
repeats its SYN-ACK with its first ISN and with a new one (`repeated_synack`), and the port
parser's ICMP error rewrite and unchecked TCP rule (`icmp_errors_spliced`,
`tcp_fragments_to_server`). The bench's flow model follows the rules as built
(`tb/top/built_rules.h`). The dual-stack variant runs the same bench with twelve IPv6 cases
written from the specification: handshakes on all four links, spliced IPv6 data, a SYN flood,
client and server RSTs, ICMPv6 errors, extension headers, the unchecked forms, IPv4 and IPv6
flows mixed on every link, aging, a `core` reset and held IPv6 data. In the CI dry run of commit
7eb91a1 its CI subset gave 19 passed, 0 failed and 2 skipped (`ipv6_hold_replay`, which needs
IPv6 hold, and `ipv6_bridged_as_built`, which describes the variant before the walk); the IPv6
SYN flood, aging and `core` reset cases run in `make testbench-dual-full` only and were last run
on a tree before the final rebase. The flow model's 95 unit tests pass.
CI plants four faults from `flow/mutations.tsv` in copies of the tree and the checks catch all
four, and the unit benches catch their own planted faults outside CI (`make unit-planted`).

### Load studies (flow model)

| Study | Result | Target | Record |
|---|---|---|---|
| Splice table churn at 512K (IPv4) and 256K (dual-stack) flows | no insert refused in 1M churn steps | under 1 in 10,000 | `runs/model-splice-churn.md` |
| Splice SRAM accesses and turnarounds, minimum frames on all ports | 34.6 % (IPv4), 64.2 % (dual-stack) of the bank | under two thirds | `runs/model-splice-access.md` |
| Hold cells at 1.2 Gb/s | 55 ms of 1,518-byte frames, 7 ms of 64-byte frames | | `runs/model-hold-cells.md` |
| SYN flood at line rate | cookie engine 49.6 % busy, no SYN-ACK lost untagged, 2.3 % lost with a VLAN tag | | `runs/model-floods.md` |
| Valid-ACK flood toward a silent server, with the context takeover | 46.7 % of legitimate handshakes complete, none taken before its server's reply, 53.3 % refused as busy | | `runs/model-floods.md` |
| SYN-ACK wait behind a line-rate download | 105 µs mean, 306 µs worst | | `runs/model-egress-local-share.md` |

### Protocol models

`make model` runs the Murphi models of the per-flow protocol (7.7 M states, 224 s), of the plan's
three-stage pending pipeline (2.7 M states, 186 s, and its forwarding form, 3.5 M states, 126 s,
without liveness) and of the pending table as built, with its five stages, cancellation, reissue
and the sweep's rewind (14.5 M states, 179 s, and 1.75 M states, 99 s, with liveness). All pass.
Their 22 demonstrations each break one rule and fail as expected, and two findings runs show the
pending table as built breaking a rule it should keep (design review M7 and M8). These figures
come from the run of `make model` on the tree of commit 8380c31, 21 min 31 s on a loaded machine
(`doc/protocol_models.rst`).

### Timing

Out of context, each core unit of the IPv4 variant but the hold-buffer manager closes a third
above its clock, 120 MHz, at every seed that was run. The lookup engine reaches 124.75 to 130.51 MHz over
seeds 1 to 3 (`runs/ooc-lookup-select-copies.md`). The link controller reaches 125.3 to
134.1 MHz over seeds 1 to 3 with the cancelling pending table and the timing change of commit
875cfe9, and its dual-stack form 120.8 to 135.9 MHz (`runs/area-link-controller.md`; 119.3 to
123.4 and 110.4 to 119.9 MHz on 1c82deb before the change). Its cookie engine reaches
192.5 MHz, and the host interface 139 to 146 MHz. The port parser reaches 151.63 MHz in the
IPv4 variant and 153.70 MHz in the dual-stack one, with the IPv6 header walk and the ICMPv6
rewrite, at seed 1 (`runs/ooc-parser-ipv6-walk.md`). The hold-buffer manager with its writer
for each client port reaches 103.12 MHz (seed 1, commit 6c3bdda, known issue 3). The
dual-stack lookup engine misses at one seed of three (known issue 23). The MAC (`rgmii_port`) reaches `tx` 167.6, `rx` 204.7 and
`core` 128.1 MHz, and the SRAM controller `sram` 195.7 and `core` 195.5 MHz, against 166.7,
166.7, 120 and 177.8 MHz, with fabric registers standing in for their I/O registers
(`runs/shell-long-paths.md`, seed 1). Their
reset bridges repeat their last flip-flop for each group of registers, and the TX start buffer's
LUT RAM reads straight into registers, so the shell paths that the placements showed no longer
depend on one register reaching a whole unit.

The committed flow (`make pnr`: regions for the MACs and SRAM controllers set after packing,
`--placer static`, router1) has routed the full IPv4 top level of commit 338208c at seed 1 in
1 hour 43 minutes (`runs/pnr-05-committed-flow.md`). All eight `rx` clocks, `tx` and `sram`
meet their targets and every clock crossing is inside its bound, and `core` misses:

| Clock | Target MHz | First route, b4966f2, no regions | 338208c, committed flow |
|---|---|---|---|
| `rx0` to `rx7` | 125.00 | 139.6 to 199.0 | 196.6 to 223.5 |
| `tx` | 125.00 | 120.22 | 156.20 |
| `sram` | 133.33 | 132.00 | 145.82 |
| `core` | 90.00 | 59.20 | 78.08 |

The worst `core` path runs inside the parser of port 4, which the placer spread over the left
half of the die. Regions for the parsers and the link controllers were tried on the netlist of
commit 16b5c46 and did not place: the static placer's strict legaliser did not finish in an hour
and the heap placer found no legal site for single cells (`runs/pnr-06-core-regions.md`).
The netlist of commit 16b5c46, with the parsers' and the shell's long-path changes and the aging
sweep, routed at seed 2 in 1 hour 14 minutes with the same result: `rx0` to `rx7` 183.4 to
219.8 MHz, `tx` 162.73, `sram` 142.01, every crossing inside its bound, and `core` 72.85 MHz,
its worst path a parser's close update of nine LUT levels across the die. Seed 1 of that netlist
was still routing, congested, after 1 hour 50 minutes and has no figures.
The tree of 1c82deb, after the area changes of the lookup engine and the pending table, packs
into 72,655 of 83,640 logic cells (86.9 %) and did not place in 2 h 15 min
(`runs/pnr-08-legaliser-at-87-percent.md`). The tree of aff096b, with the hold manager's writer
for each client port, packs into 77,483 (92.6 %) and has not been placed.
The routed configuration of 338208c packs into a bitstream of 1.66 MB with ecppack.

`make io-timing` places two RGMII ports on their pins and reads the routed pad, IDDR and ODDR
delays (clock and reset plan, section "RGMII timing"). With the 40-step input delay on the
receive data it gives 195 ps of setup and 1,303 ps of hold slack from modelled delays, and
800 ps a side on transmit, against assumed RGMII 2.0 figures.

### Known issues

Each item has its reason. The specification's section "Not built, and where the RTL differs"
gives the detail, and `doc/design_review.rst` the status of every review finding.

1. Timing is not closed. The committed flow meets every `rx` clock, `tx` and `sram` on the
   netlists of commits 338208c and 16b5c46, but `core` reaches 78.08 and 72.85 MHz against 90
   (`runs/pnr-05-committed-flow.md`, `runs/pnr-06-core-regions.md`), because the placer spreads
   a parser, a link controller or the lookup engine over half the die and a long decision inside
   the unit crosses it, worst the parser's close update of nine LUT levels. Its clear now comes
   from two flip-flops (commit 941bf3a), but its set still takes eight LUT levels out of
   context and neither change has been placed. Regions for those units did not place with
   either placer here. The tree with the hold-buffer manager packs into
   92 % of the logic cells and did not place: the static placer's strict legaliser did not
   finish in an hour on two seeds, nor in 2 h 30 min with `--parallel-refine`, and the heap placer
   found no legal site for a MAC cell (`runs/pnr-07-legaliser-at-92-percent.md`). After the lookup
   engine's and the pending table's area changes the tree of 1c82deb packs into 72,655 logic cells
   (86.9 %), and it did not place either: the static placer's strict legaliser was stopped
   unfinished after 2 h 15 min and 2 h with the regions (seeds 1 and 2) and 1 h 17 min without
   them, and the heap placer did not finish its first iteration in 55 minutes
   (`runs/pnr-08-legaliser-at-87-percent.md`). Its 60,210 flip-flops fall into 2,754 control sets
   and need 74 % of the slices. The hold manager's writer for each client port then took the
   packed netlist to 77,483 logic cells (92.6 %, commit aff096b), so about 15,000 logic cells must
   go before this tree can be placed; area now limits closure more than placement does. The units
   furthest over their rows are the link controllers, the lookup engine, the hold-buffer manager
   and the parsers (item 5).
2. Hold is not checked: nextpnr-ecp5 reports no hold analysis. The clock crossings were checked
   on the routed runs, whose netlists predate the present tree.
3. The hold-buffer manager fails the replay phase of three of the seven top-level cases of the
   hold buffer (`hold_rate_admission`, `hold_rate_overload`, `hold_cells_exhausted`), which run
   and are reported as known misses. Their admission phases pass since each client port has its
   own writer (commit 67786ab, seed 1): 249 frames are held and 31 refused by rate (376,986 bytes
   against the bucket's 378,468), 90 held and 70 refused (136,260 against 137,408), and all
   16,384 cells are taken, one frame refused and every cell returned. In replay, the engine
   replays one head frame at a time and each segment waits for its server port's rule that the
   TX FIFO be empty for 80 core cycles, so with four links replaying the segments leave about
   2.2 µs apart, 0.50 Gb/s of payload against the 1.2 Gb/s admitted. In the rate cases SYN-ACKs
   come about 2 µs apart on all four server ports, faster than the links insert (1.9 to 5.9 µs an
   insert), so some are dropped at the server parsers and their ACKs never leave. The bench
   matches a flow's replayed segments right behind its own ACK, while the specification lets
   later flows' ACKs and other built frames go first (`runs/hold-writers-replay-phase.md`). The
   link controller's replay queue, which left room for only three flows, now holds 16 (commit
   d049edc). A replay rate that meets the admitted rate needs the segments of the four server
   ports built side by side. A forwarded frame decided right behind a replayed segment is not
   dropped (`latency_64_behind_replay`, worst 2.97 µs with none dropped, and
   `hold_client_rst_during_replay` pass, seed 1). `hold_replay_all_links` and
   `hold_timeout_silent_server` pass, and so do three protocol-model traces of the hold buffer.
   Besides: out of context the manager reaches 103.12 MHz against 120 (seed 1; 103.46 before the
   writers) and takes 7,539 LUT4, 838 carry cells, 270 LUT RAM blocks, 5,003 flip-flops and
   15 EBR against the 2,400 LUTs estimated; a frame behind a held frame on its client port waits
   while the held frame streams to the manager, up to 8.4 µs behind 1,518 bytes; a lost frame's
   chain is freed by its context index alone; and a held frame whose header word reads back
   corrupted is retried without end. The flow model does not model the token bucket. The hold
   device's OE# was found released one cycle too early for the last read of a burst, in the
   testbench's device model, and now stays low a cycle longer; only the memhost unit test and
   the top-level testbench have checked that.
4. The dual-stack variant does not fit the device. With the IPv6 header walk, the ICMPv6 rewrite,
   the IPv6 handshake and the hold manager's writers it packs into 102,401 logic cells and 88,943
   flip-flops against 83,640 (CI dry run of commit 7eb91a1), and `make pack-dual` reports the
   overrun as a known miss of the pack check. Before the IPv6 handshake, on the tree of 73dde75,
   `flow/area.py` gave 73,062 LUT4 against about 55,000, 16,841 more than the IPv4 variant against
   the 8,800 estimated: the parsers add 6,730 LUT4 and 9,160 flip-flops, the link controllers
   5,955 and the lookup engine 3,898, because the parsers now drive the upper 96 address bits and
   the 288-bit tuple logic behind them is no longer trimmed away. The IPv6 handshake adds about
   1,250 LUT4 a link more. One cookie core that makes a whole SipRound a cycle serves both tuple
   lengths in place of a second core. Out of context the dual-stack link controller with the IPv6
   handshake reaches 113.31 MHz against 120 at seed 1 on commit 7eb91a1 (7,127 LUT4, 7,115
   flip-flops, 18 EBR; `flow/ooc.sh link_controller 90` with `OOC_VARIANT=dual`), its worst path
   through the frame builder's word multiplexer (run record *Link controller out of context with
   the IPv6 handshake*); the IPv4 controller reaches 132.17 MHz on the same tree. IPv6 data that
   reaches a waiting context is refused and counted in `LC_DATA_REFUSED`, because IPv6 hold and
   replay are not built, and `ipv6_hold_replay` reports itself not run. The dual-stack variant
   has not been placed.
5. The design is larger than the requirements' estimate. `flow/area.py` on the synthesis of
   commit 1c82deb gives 53,243 LUT4 and 5,450 carry cells for the IPv4 variant against 46,200
   LUTs, and 56,807 LUT4 for the dual-stack one against about 55,000. The link controllers take
   13,908 LUT4 against 4,800, the lookup engine 10,749 against 2,600, the parsers 9,990 against
   7,200 and the hold-buffer manager 3,992 against 2,400. The hold manager's writer for each
   client port took the manager to 7,127 LUT4 and the IPv4 variant to 56,221 (commit aff096b,
   same script). The specification's section "Logic by unit" gives every unit against its row and
   the cause for each one more than a quarter over. The dual-stack variant's growth is in item 4.
6. The TX MAC shortens the inter-frame gap to 11 bytes while its backlog is above the gap level,
   below the 12 bytes of IEEE 802.3 and above the 8 a receiver must accept (R3). Since the gap
   and drop levels were split (R21), 1,518-byte frames with 1,000 ppm of drift lose one frame in
   `drift_600ppm`, and an `sram` reset loses four frames at the egress instead of one.
7. Under a flood of valid cookie ACKs toward a silent server at the full rate of a client port,
   a legitimate ACK finds the context at its index held by a flood handshake still inside its
   protection and is refused as busy about half the time (52 % by the specification's
   arithmetic, 53.3 % in the flood study; 81 % with the dual-stack variant's 512 contexts), so
   the requirement that such a handshake completes is met only for the handshakes that get
   their context (R19). A handshake that has its context is never taken before its second
   tick. A flow can only live at its own hashed index, so no rule on these contexts admits more
   than 58 %. A takeover costs the link controller 66.1 core cycles (link unit test
   `takeover_flood`), more than the 60.5 in which a minimum frame arrives; with half of the
   ACKs taking and half refused it takes 48.8 cycles an ACK. The top-level case `valid_ack_flood_takeover` keeps
   the flood's takeovers to one in four frames, within that rate, and no top-level case drives
   a flood in which most ACKs take a context. A SYN flood of VLAN-tagged frames at line rate
   loses 2.3 % of its SYN-ACKs.
8. Under dense FIN or RST traffic the close updates of cut-through segments are dropped and
   counted (R20), and an entry that misses its close bit waits for the idle timeout (3.4 to
   4.6 h) or the server close time (96 to 128 s) instead of the close linger. The egress drop
   level holds a forwarded frame to the latency budget only for frames of at least 60 bytes from
   the wire. A replayed segment that the share of eight forwarded frames forces onto a TX FIFO
   that is not empty makes the next forwarded frame face the plain drop level, and it is
   dropped when the segment takes the FIFO above it.
9. A server SYN-ACK that hits the splice table is now answered (M2), but only while the context
   of its flow still holds the client ISN; once another flow has opened that context, a server
   that answers with a new ISN keeps the old Δ. An entry placed by the insert of a context that
   an RST freed is now deleted (M6), but an entry that outlives both ends still takes the tuple's
   next connection until the idle timeout deletes it, 3.4 to 4.6 h after its last segment. The
   Murphi model of the pending table as built checks one context with held data, and two
   contexts only for the sweep's rewind. It found two weaknesses, both open. A cancelled sweep
   visit whose rewind is overridden by the next one waits a whole pass, about 23 µs, which the
   link unit test's phase `sweep_rewind_overridden` shows as a known miss (M7); a fix is checked
   in the model but not built. A context that fails its ECC check while replaying leaks its chain,
   and the replay then acts on the next flow opened at that index (M8, no unit test yet, because
   the link unit bench does not connect the hold manager's ports).
10. The SRAM read path works only if the board and I/O delays add up to between about 4.1 and
    9.6 ns, which rests on assumed SRAM and board figures. The idle cycle between a write and a
    read leaves 4.75 ns between the two drivers with the same assumed figures, and 0.75 ns
    between a read and a following write.
11. The RGMII receive budget rests on the assumed RGMII 2.0 window, the assumed 25 ps step of
    the input delay and a clock-tree insertion that no tool here models; it is met only while
    that insertion lies between 0 and 1.3 ns. Only two ports were probed.
12. The link's one frame builder serves both ports, so a SYN-ACK can wait for a server-bound
    frame already being built: with SYNs and valid ACKs mixed at 20 to 80 cycles, the worst
    SYN to SYN-ACK time rose from 110 to 116 core cycles.
13. The top-level case `flow_ack_before_insert_pure_ack` passes, but would pass an ACK sent at
    the commit too, because the insert is written before the ACK can leave; the rule is shown
    only by the link unit test with a held-back answer.
14. Not yet run: line coverage, a smoke test of the synthesized netlist and the four-state run
    of the whole top level (only the RGMII port has one).
15. Yosys 0.69 now and then dies in opt_clean on this design; the synthesis step is run once
    more when it dies on a signal, and an ordinary failure is not retried.
16. The SRAM controller's flush of its access pipeline while a `core` reset holds the response
    FIFO is needed by a margin of about one `sram` cycle: with the unit test's clocks a `core`
    reset of one cycle holds the FIFO's `sram` side for six cycles, and a read pair issued in the
    cycle before the hold writes its response when the hold has just ended. The test's four random
    `core` resets did not reach that case, so the planted fault `flush_on_sram_reset_only` went
    uncaught. A directed phase of 64 one-cycle `core` resets under back-to-back read pairs now
    catches it at both widths and seeds 1 to 3, and the controller passes it. Whether the
    top-level testbench's `core` reset case reaches it was not checked.
17. Client TCP that the parser does not check is dropped and counted unless LINK_POLICY bit 1
    passes it (R25): IPv4 fragments, stacked VLAN tags and frames over 1,920 bytes in both
    variants, all IPv6 TCP in the IPv4 variant, and in the dual-stack variant IPv6 that the walk
    cannot follow to TCP (a fragment header, a routing header with segments left, a header at
    byte 128 or later, mobility, HIP, shim6, 253 and 254). A link that passes it is open to a SYN
    flood sent that way. TCP inside tunnels (IP in IP, GRE) and behind ESP or AH is bridged
    unchecked. The IPv4 variant drops IPv6 multicast listener queries by default, and the
    dual-stack walk follows their hop-by-hop header to ICMPv6 and bridges them. Behind stacked
    tags both variants apply the first-next-header rule, and the parser bridges an IPv6 frame
    whose version is not 6 where the flow model takes it as unchecked, which was found by reading
    the code and is not tested. A frame behind a dropped oversize frame waits as behind a
    forwarded one. The top-level cases `tcp_fragments_to_server`, `unchecked_tcp_forms` and, in
    the dual-stack variant, `ipv6_unchecked_forms` cover the forms at the pins; frames over 1,920
    bytes and a third tag only the datapath unit test and the flow model's unit tests.
18. A live splice entry that a stale server RST has marked, and a flow that the server has
    half-closed while its client pauses, are deleted by the aging sweep after 96 to 128 s
    without a segment. The next segment then misses the table and is dropped as an invalid ACK,
    and the connection stalls (specification, section "Aging").
19. The aging unit test (`tb/unit/aging`) compares the engine's sweep with the flow model's over
    the whole table only with no request running, and it was seen to fail only on a planted
    fault in the model's class schedule, not on one in the RTL. The flow model makes every visit
    of a tick at the tick, and the design about 46 core cycles apart, so with a short
    TICK_CYCLES (the bench's default of 32) the design's sweep falls behind the model's; the
    top-level cases that depend on aging run at 900 cycles a tick with 16 visits a tick.
20. The top-level cases of partner loss and line rate rest on assumed figures and short runs. The
    PHY model's fast link-down of 1.95 ms is the specification's assumed figure, and its link-up
    times (200 µs after a plug, 1 ms after a reset) stand in for about 3 s of auto-negotiation,
    scaled to the bring-up time of the 32-cycle simulation tick. The PHY model keeps RXC running
    while a cable is out. At that tick the 100-tick status poll keeps both MDIO buses nearly always
    busy, so only `partner_loss_twin_down`, which detects the loss under the 1 ms tick, shows the
    interrupt path. `line_rate_all_ports` runs one millisecond of lookups of established flows,
    placed by the flow model's insert rules, without inserts, closes or churn.
21. The IPv6 header walk and the ICMPv6 error rewrite are built in the dual-stack port parser
    and switched on in the top-level bench's rules as built (`tb/top/built_rules.h`, commits
    73dde75 and c6ab272). The walk is checked at the pins by `unchecked_tcp_forms` and
    `ipv6_unchecked_forms`, and both rules by the datapath unit test's IPv6 and ICMPv6 phases on
    both ports (145 passed, six planted faults caught), whose reference was written with the RTL.
    The flow model's unit tests of the dual-stack rules (`model/tests/test_ipv6.cpp`, 12 cases)
    take their expected bytes from the specification's formats and their own arithmetic, and
    catch each of nine faults planted in the model by hand. Where the specification left the
    IPv6 rules open they were settled there: the walk's 128-byte limit holds for the TCP header
    too, a fragment header whose next header can stand in front of TCP and a routing header with
    segments left are unchecked TCP, and IPv6 data whose TCP header starts beyond byte 127 is
    refused. An IPv4 tuple and the IPv6 tuple of the
    same IPv4-compatible addresses are equal in the dual-stack table and contexts
    (specification, section "Canonical tuple and hashes"). The IPv4 variant's top-level cases of
    the ICMP rewrite and of client TCP in fragments are written from the specification; they
    were seen to fail on the RTL before the port parser carried the rules, and they pass with it
    (seed 1). The case of a client RST that meets an outstanding insert depends on another
    link's relocating insert lasting longer than the RST's 12 µs on the wire; it checks that the
    design committed the SYN-ACK before the RST came and fails as a setup miss when that timing
    no longer holds.
22. The hold manager's unit test (`tb/unit/hold`) drives the manager's ports as the link
    controllers and client parsers would and answers its SRAM requests, and compares the granted
    cells, every word of each held frame in the SRAM, the replayed segments, the free and link
    cell counts and the counter events with the flow model's hold buffer. All five cases pass
    (seed 1). The two it found, `HC_CELLS_FREED` counting 349 of 413 returned cells with returns
    back to back (its pending count was five bits) and the token bucket cut to a lowered
    HOLD_BURST at once, are fixed. Both planted faults of `make unit-planted` for the hold
    manager are caught on the fixed manager.
23. The dual-stack lookup engine reaches 122.22, 118.61 and 126.89 MHz out of context (seeds 1
    to 3, commit 4d60393, `runs/ooc-lookup-select-copies.md`) against 120 MHz, so seed 2 misses;
    it reached 119.72, 121.92 and 124.86 MHz before. The IPv4 engine reaches 124.75, 130.51 and
    126.01 MHz. The aging visit's and the stash's deletion counts and the tuple selection's select
    were taken off the worst paths, and each fix let the next path show within 1 to 2 MHz as the
    placement moved. The worst path is now the output register's handshake into the insert unit's
    beat counter; registering it would cost a cycle an insert access and was not tried.
24. The dual-stack lookup engine answers 10.31 M lookups a second in the lookup unit test (phase
    `rate`, seed 1, reported there as a known miss), against the 11.9 M of minimum frames on
    eight ports; the IPv4 engine answers 12.09 M. Each requester keeps one lookup at a time, and
    the three further words and two further requests of a dual-stack entry lengthen a lookup from
    59.6 to 69.8 cycles, against the 60.5 cycles in which a minimum frame arrives. The
    specification's section "Lookup" gives the arithmetic. Meeting the rate needs a shorter SRAM
    path or more than one lookup in flight a port; neither was tried.
25. The insert that outstayed the lookup engine's assertion in the unit test's phase `nearfull`
    (seed 3) waited, in arrival order, for ten older inserts, six of which read 70 relocation
    headers each in a table 96 % full with a full stash, so the 20,000-cycle bound was short and
    no design fault was found. The assertion now allows 70,560 cycles (specification, section
    "Ordering of requests"), and seeds 1 to 5 pass in both variants, the longest request taking
    20,032 cycles (commit b99cdd0). The read time in that bound is the longest measured, not
    derived from the SRAM path, and the bound is checked only by the unit tests, because the
    top-level testbench is built without assertions. A relocation's reservation is taken only in
    a cycle without a new request, so a continuous stream of requests could hold it back.
26. The planted fault `visit-kept-over-sram-reset` of the lookup unit test is caught only while
    the test's random timing reaches it: it went uncaught while a new phase shifted that timing,
    and it is caught again with that phase at the end of its group. The stash's aging walk is now
    covered by a phase that fills the stash, refuses a 17th insert and ages every entry out
    against the flow model (commit 198162d), and `make -C tb/unit/lookup planted` catches all 13
    faults in both variants.
27. The top-level testbench gives each case 600 s of wall-clock time. In a CI dry run on a machine
    loaded to about 25 jobs on 15 cores, `fin_close_retransmitted` reached that limit and failed,
    while it passes in 91 s (IPv4) and 100 s (dual-stack) in the final dry run. A case is judged
    partly by the machine's load, not only by simulated time.
