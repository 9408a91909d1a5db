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
testbench against the flow model with every case of the IPv4 variant and a subset of 22 cases of
the dual-stack one, synthesizes both variants with `synth_ecp5 -nowidelut`, packs each for the
LFE5U-85F in CABGA756 with the pin plan, and plants faults in copies of the design and flow to
show the checks catch them. A dry run of CI from a clean clone of commit 17594a5, with an empty
HOME, took 28 minutes on this machine; the IPv4 testbench took 16 minutes with 4 jobs, the
dual-stack subset 7, and each synthesis runs beside them on one core. Tools used:
Yosys with read_slang, nextpnr-ecp5, Verilator, g++ and Python 3.

Targets run outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | full place and route of the IPv4 top level with the placement regions, one to two hours |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make area` | both variants synthesized, and each unit's LUT4, carry cells, LUT RAM, flip-flops and EBR against the requirements' estimate, with the dual-stack variant's growth over the IPv4 one |
| `make ooc` | out-of-context timing of the lookup engine with its request slices (both variants), link controller, parser, MAC and SRAM controller |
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

The top-level testbench of the IPv4 variant gives 50 passed, 0 failed, 1 skipped and 3 known
misses (seed 1) in a CI dry run from a clean clone of commit 17594a5, whose design, tests and flow
this commit carries unchanged, and the other figures come from the commit or run record that they name. The IPv4 variant is built. The dual-stack variant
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
| Link controller joined to the hold manager: held data replayed after its ACK, failed context checks (M8) | built | `tb/unit/linkhold` in both variants, eight cases |
| IPv6 hold and replay of the dual-stack variant | not built | early IPv6 data is refused and counted (`LC_DATA_REFUSED`); `ipv6_hold_replay` reports itself not run |

The top-level testbench (`tb/top`) runs the whole IPv4 design in Verilator from its pins, with
eight drifting RX clocks, both SRAMs, the PHYs' MDIO and an SPI host, and compares every frame at
the TX pins with the bit-exact flow model (`model/`). In the IPv4 variant it closes with 50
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
17594a5 its CI subset of 22 cases gave 20 passed, 0 failed and 2 skipped (`ipv6_hold_replay`, which needs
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

Each core unit is timed alone with `flow/ooc.sh` against a third above its clock, 120 MHz for
`core`. After the area cuts every core unit of the IPv4 variant closes at every seed that was
run, and two units of the dual-stack variant miss:

| Unit | Variant | MHz at seeds 1, 2, 3 | Record |
|---|---|---|---|
| Lookup engine with its request slices | IPv4 | 132.21, 125.03, 127.60 | `runs/area-lookup-cut.md` |
| | dual-stack | 127.28, 119.80, 127.63 | `runs/area-lookup-cut.md` |
| Link controller | IPv4 | 126.94, 124.07, not run | `runs/area-link-controller-cut.md` |
| | dual-stack | 113.71, 114.43, 112.02 | `runs/area-link-controller-cut.md` |
| Port parser, client port 0 | IPv4 | 154.92, 162.68, 162.73 | `runs/area-parser-cut.md` |
| | dual-stack | 146.93, 152.46, 144.40 | `runs/area-parser-cut.md` |
| Hold-buffer manager | both | 123.08, 127.86, 122.29 | `runs/area-host-hold-cut.md` |
| Host interface | IPv4 | 130.92, 122.85, not run | `runs/area-host-hold-cut.md` |

The parser and host interface figures come from the out-of-context flow as it stood before
single-flip-flop enables and resets were folded into logic (`runs/synth-control-sets.md`), the
others from the flow with it. The cookie engine reached 192.5 MHz before. The MAC (`rgmii_port`)
reaches `tx` 167.6, `rx` 204.7 and `core` 128.1 MHz, and the SRAM controller `sram` 195.7 and
`core` 195.5 MHz, against 166.7, 166.7, 120 and 177.8 MHz, with fabric registers standing in for
their I/O registers (`runs/shell-long-paths.md`, seed 1). Their reset bridges repeat their last
flip-flop for each group of registers, and the TX start buffer's LUT RAM reads straight into
registers. Synthesis folded every bridge's copies into one register until the flow split them
into single-bit flip-flops (known issue 1), so every placement so far had one reset register
for each bridge.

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
The tree of 1c82deb packs into 72,655 of 83,640 logic cells (86.9 %) and did not place in
2 h 15 min (`runs/pnr-08-legaliser-at-87-percent.md`), nor did the 92.6 % of aff096b. After the
area cuts the tree of ebf6d38 packs into 67,856 logic cells (81.1 %) and places in about
20 minutes at seeds 1 and 2 (`runs/pnr-09-placed-at-81-percent.md`). The placer estimates
`core` at 61.19 and 56.93 MHz, `sram` at 110.49 and 100.19, `tx` at 136.97 and 133.42 and every
`rx` clock at 128.50 MHz or more. Both runs were stopped while routing.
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
   the unit crosses it. Regions for those units did not place with either placer here. Netlists
   at 87 % and 92 % of the logic cells stalled in the static placer's strict legaliser for hours
   (`runs/pnr-07-legaliser-at-92-percent.md`, `runs/pnr-08-legaliser-at-87-percent.md`). The
   area cuts of the link controllers, the lookup engine, the parsers, the host interface and the
   hold manager took the IPv4 variant from 77,421 to 67,856 logic cells (81.1 %, commit
   ebf6d38), and it now places in about 20 minutes, with placer estimates of `core` 61.19 and
   56.93 MHz and `sram` 110.49 and 100.19 MHz at seeds 1 and 2
   (`runs/pnr-09-placed-at-81-percent.md`). It has not been routed: both seeds were stopped
   while routing, and a near copy of the netlist still had 36,450 arcs overused after 2 h 16 min
   of router1. Its worst estimated `core` paths run from a path's reset, placed up to 62 tiles
   from the parser whose segment slice it gates, and across link controllers interleaved with
   the parsers. That placement showed that synthesis had folded the copies of every reset
   bridge, and the lookup engine's `final_select_copies`, into one register in every netlist so
   far (37 of 39 copy registers in ebf6d38), because `wreduce` merges the equal bits of a
   register marked keep. The flow now splits them into single-bit flip-flops first, which keeps
   every copy apart and adds 126 flip-flops, and `make pack` checks every copy
   (`flow/check_copies.py`). The lookup engine's `final_select_copies`, once listed as merged in
   the IPv4 variant, is the constant 1 there, since an IPv4 entry is read in one beat, and the
   check now lists it as constant. The first netlist with the copies apart (commit 299fda0, 81 %)
   placed at seeds 1 to 3 with `core` estimated at 53.30, 61.66 and 54.38 MHz, and router1 had
   20,997 arcs left after 16,497 s at seed 1 when it was stopped, where the 72 % netlist of
   338208c routed in 4,890 s (`runs/pnr-10-routing-demand.md`). The routing demand is highest
   along the block RAM row at y = 46, where the link controllers' cookie results and 144-bit
   context reads run; each controller keeps 29 EBR, 16 of them for its 2,048 contexts, which span
   about 40 columns of a row. The worst estimated `core` paths now lie inside the link controllers
   and from the splice SRAM controller's response into the lookup engine, whose lookup time
   leaves no cycle for a register there (item 24). The local slices' ready, which crossed the die
   and back, is off those paths since the forwarded and built-frame lanes got a slice at each end
   (commit 7933a4a; `core` 58.98 and 59.86 MHz estimated). Link controller regions, a fifth form
   of region for the core units, did not place: the strict legaliser ran 26 minutes against 9
   without them and was stopped. Routing at 81 % exceeds the three hours that a session allows, so
   the area of the IPv4 variant, not only its paths, limits the next routed run.
   The dual-stack variant does not fit the device (item 4).
2. Hold is not checked: nextpnr-ecp5 reports no hold analysis. The clock crossings were checked
   on the routed runs, whose netlists predate the present tree.
3. The hold-buffer manager fails the replay phase of three of the seven top-level cases of the
   hold buffer (`hold_rate_admission`, `hold_rate_overload`, `hold_cells_exhausted`), which run
   and are reported as known misses. Their admission phases pass since each client port has its
   own writer (commit 67786ab, seed 1): 249 frames are held and 31 refused by rate (376,986
   bytes against the bucket's 378,468), 90 held and 70 refused (136,260 against 137,408), and
   all 16,384 cells are taken, one frame refused and every cell returned. In replay, the engine
   replays one head frame at a time and each segment waits for its server port's rule that the
   TX FIFO be empty for 80 core cycles, so with four links replaying the segments leave about
   2.2 µs apart, 0.50 Gb/s of payload against the 1.2 Gb/s admitted. In the rate cases SYN-ACKs
   come about 2 µs apart on all four server ports, faster than the links insert (1.9 to 5.9 µs
   an insert), so some are dropped at the server parsers and their ACKs never leave. The bench
   matches a flow's replayed segments right behind its own ACK, while the specification lets
   later flows' ACKs and other built frames go first (`runs/hold-writers-replay-phase.md`). The
   link controller's replay queue, which left room for only three flows, now holds 16 (commit
   d049edc). Since commit 2e98b8d the manager copies each link's head frame whole into a block RAM
   of its own and a sender a link builds the segments from it, so the four server ports replay
   side by side (hold unit test seeds 1 to 3, four planted faults caught; 124.25 MHz, 5,318 LUT4
   and 23 EBR out of context at seed 1). The three cases still fail in their replay phase, as
   listed above: SYN-ACKs dropped at the server parsers, and the bench's order of a flow's
   replayed segments behind its own ACK, which the specification does not require. The bench's
   matching rule was not changed in this tree, and the replay rate at the pins was not
   measured. A forwarded frame decided right behind a replayed segment is not
   dropped (`latency_64_behind_replay`, worst 2.97 µs with none dropped, and
   `hold_client_rst_during_replay` pass, seed 1). `hold_replay_all_links` and
   `hold_timeout_silent_server` pass, and so do three protocol-model traces of the hold buffer.
   Besides: out of context the manager takes 5,180 LUT4, 845 carry cells, 70 LUT RAM blocks,
   3,961 flip-flops and 20 EBR against the 2,400 LUTs estimated and reaches 123.08, 127.86 and
   122.29 MHz at seeds 1 to 3 (commit a132fbc, `runs/area-host-hold-cut.md`; 7,552 LUT4, 270 LUT
   RAM blocks and 94.67 to 96.30 MHz before). Its area cut takes a chain operation a cycle after
   it is chosen, allows 13 reads in flight instead of 14, flushes a pair in two cycles and
   copies a job a cycle after its grant; a frame behind a held frame on its client port waits
   while the held frame streams to the manager, up to 8.4 µs behind 1,518 bytes; a lost frame's
   chain is freed by its context index alone; and a held frame whose header word reads back
   corrupted is retried without end. The flow model does not model the token bucket. The hold
   device's OE# was found released one cycle too early for the last read of a burst, in the
   testbench's device model, and now stays low a cycle longer; only the memhost unit test and
   the top-level testbench have checked that.
4. The dual-stack variant does not fit the device. With the IPv6 header walk, the ICMPv6
   rewrite, the IPv6 handshake and the hold manager's writers it packed into 102,401 logic cells
   and 88,943 flip-flops against 83,640 (CI dry run of commit 7eb91a1). After the area cuts of
   the link controllers, the lookup engine, the parsers and the hold manager it packs into
   89,238 logic cells (106.7 %) and 71,934 flip-flops (commit ebf6d38; 89,045 and 72,063 with
   the register copies kept apart, CI dry runs of 1a1cffd and 585ba0c). The parser cut of the
   close record's tuple copy and request select (`runs/area-parser-dual-cut.md`) takes it to
   87,187 logic cells (104.2 %) and 73,447 flip-flops in the CI dry run of 17594a5, whose IPv4
   variant packs into 68,550 logic cells (82.0 %) and 54,532 flip-flops with the hold manager's
   replay senders and the lane slices, and `make pack-dual`
   reports the overrun as a known miss of the pack check. `flow/area.py` on the same synthesis
   gives 68,536 LUT4 against about 55,000, 18,514 more than the IPv4 variant against the 8,800
   estimated, in the parsers (+4,379), the cookie engines' whole-round SipHash cores (+3,530),
   the link controllers' wider contexts and IPv6 frames (+6,739) and the lookup engine's 288-bit
   tuple selection and compares (+3,882) (specification, section "Logic by unit"). One cookie
   core that makes a whole SipRound a cycle serves both tuple lengths in place of a second core.
   Out of context the dual-stack link controller reaches 113.71, 114.43 and 112.02 MHz against
   120 at seeds 1 to 3 after its area cut (113.31, 116.92 and 115.50 before), its worst paths in
   the SipHash adders and the pending table's flow compare now that the frame builder's word is
   formed in two registered halves (`runs/area-link-controller-cut.md`). IPv6 data that reaches
   a waiting context is refused and counted in `LC_DATA_REFUSED`, because IPv6 hold and replay
   are not built, and `ipv6_hold_replay` reports itself not run. The dual-stack variant has not
   been placed.
5. The design is larger than the requirements' estimate. `flow/area.py` on the synthesis of
   commit ebf6d38 gives 50,022 LUT4 and 4,664 carry cells for the IPv4 variant against 46,200
   LUTs (53,243 LUT4 and 5,450 carry cells on 1c82deb), and 68,536 LUT4 for the dual-stack one
   against about 55,000. The link controllers take 12,825 LUT4 against 4,800, the lookup engine
   9,563 against 2,600, the parsers 9,589 against 7,200, the hold-buffer manager 4,630 against
   2,400 and the host interface 2,691 against 1,400. The area cuts of this tree reached less
   than was sought: the link controller lost 279 logic cells a link in the IPv4 variant and 535
   in the dual-stack one against 1,300 and 2,500, because its cost lies in the multiplexers in
   front of its registers, the SipHash core and the contexts' SECDED code rather than in
   storage; the lookup engine about 1,320 logic cells against 4,500, its twelve-way tuple
   selection staying as long as every requester holds its tuple in registers of its own; and the
   dual-stack parser 28.7 % of its flip-flops and 21.7 % of its logic cells against 35 % and
   25 %, limited by the close record's own tuple copy and the summary register. The host interface
   keeps its 2,304 LFSR flip-flops, which the rule that no counter event is lost needs at every
   rate. The specification's section "Logic by unit" gives every unit against its row and the
   run records `runs/area-*-cut.md` the steps.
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
   contexts only for the sweep's rewind. The two weaknesses it found are now fixed. A retried
   sweep visit rewinds the sweep only when it was issued since the last rewind (one epoch bit a
   rewind), so a later visit's rewind no longer makes an earlier one wait a pass, and the link
   unit test's phase `sweep_rewind_overridden` passes in both variants (M7). A replay step acts
   only on the context in REPLAY that holds its replay's number, and a context that fails its
   check frees the chain its side word names (M8). The unit bench `tb/unit/linkhold`, which joins
   a link controller to the hold manager, plants double-bit errors in waiting, replaying and
   queued contexts and at the replay's own step; its six cases fail on the earlier link
   controller and pass with the fix in both variants. A side word that fails its parity still
   leaves its chain off the free list until a `core` reset. The Murphi model checks a failed
   check only without timer deadlines.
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
    tags both variants apply the first-next-header rule, and IPv6 there is unchecked TCP whatever
    its version field, while IPv4 there needs version 4 and an IHL of at least 5
    (`stacked_ipv6_version_unchecked`, `stacked_ipv4_version_bridged` and the datapath unit
    test's stacked-tag phases, both variants and both policy settings). A frame behind a dropped oversize frame waits as behind a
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
23. The dual-stack lookup engine with its request slices reaches 127.28, 119.80 and 127.63 MHz
    out of context (seeds 1 to 3, `flow/ooc.sh splice_lookup_channels 90`,
    `runs/area-lookup-cut.md`) against 120 MHz, so seed 2 misses; before the area cut it reached
    121.46, 118.39 and 108.94 MHz with the same slices. The IPv4 engine reaches 132.21, 125.03
    and 127.60 MHz. The aging visit's and the stash's deletion counts, the tuple selection's
    select and the pop flag were taken off the worst paths, and each fix let the next path show
    within 1 to 2 MHz as the placement moved.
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
    and it is caught again with that phase at the end of its group. The stash's aging walk is
    now covered by a phase that fills the stash, refuses a 17th insert and ages every entry out
    against the flow model (commit 198162d), and `make -C tb/unit/lookup planted` catches 16 of
    its 17 faults. The miss, two requests that share only their second buckets, is a fault added
    with the area cut whose case no phase builds, and it stays listed.
27. The top-level testbench gives each case 600 s of wall-clock time. In a CI dry run on a machine
    loaded to about 25 jobs on 15 cores, `fin_close_retransmitted` reached that limit and failed,
    while it passes in 91 s (IPv4) and 100 s (dual-stack) in the final dry run. A case is judged
    partly by the machine's load, not only by simulated time.
28. The area cuts rest on timing rules that simulation checks and no proof does. The link
    controller's neighbour index, now summed from a table in block RAM, is complete 16 cycles
    after the derive step and is needed no earlier than 21 cycles after it, which only the link
    unit test's assertion checks, since the top-level testbench is built without assertions; an
    action frame offered right after a write to the same neighbour entry now takes the new
    entry. The link unit test's phase `cookie_slot_step_during_hash` steps the slot counter and
    commits a key at every cycle of a hash, and it catches the planted faults that make the
    dual-stack message take the live counter or the live key id. The lookup engine's request slices hold a request while the engine
    uses it, a rule kept by the wrapper's held flag that only the top-level testbench exercises.
    A parser summary whose words could not be copied ahead of its send leaves eight cycles late
    and holds the port's next decision. A datapath phase takes that path 11 of 12 times (IPv4)
    and 9 of 12 (dual-stack) and checks the summaries, but no top-level case is known to take it,
    and a planted fault that lets the next decision go ahead during the copy was not caught. An ICMPv6
    error with a short quote waits up to two cycles longer for its tuple, and in the datapath
    unit test's random mixes the close updates sent moved from 163 to 162 of 164 on the client
    port and from 451 to 452 of 466 on the server port.
