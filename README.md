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

It lints the RTL with Verilator and Yosys (read_slang), runs the flow model's unit tests, the pin
plan check with its planted faults, the unit testbenches, the top-level testbench against the flow
model, synthesizes the IPv4 design with `synth_ecp5 -nowidelut`, packs it for the LFE5U-85F in
CABGA756 with the pin plan, and plants faults in copies of the design and flow to show the checks
catch them. Tools used: Yosys with read_slang, nextpnr-ecp5, Verilator, g++ and Python 3.

Targets run outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | full place and route of the IPv4 top level with the placement regions |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make ooc` | out-of-context timing of the lookup engine, link controller and parser |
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

The figures below come from the tree of commit b79bd74 unless a run record names another. The
IPv4 variant is built; the dual-stack variant elaborates with its wider buckets and contexts, but
its IPv6 parsing, IPv6 frames and second hash core are not written.

### Built and tested

| Unit | State | Tests |
|---|---|---|
| RGMII MAC with FIFOs and counters, clocks and resets | built | `tb/unit/shell` |
| ZBT SRAM controller, SPI host interface, counters, keys, link monitor | built | `tb/unit/memhost` |
| Splice-table lookup engine: cuckoo buckets, two relocation steps, stash, bucket holds | built | `tb/unit/lookup` against the flow model |
| Port parser, splice rewrite, egress arbiter | built | `tb/unit/datapath` |
| Link controller: SipHash cookies, pending table, neighbour table, server handshake, frames | built | `tb/unit/link` |
| Hold-buffer manager, aging, ICMP error rewrite | not built | early client data is refused and counted |
| IPv6 parsing and the dual-stack core | not built | |

The top-level testbench (`tb/top`) runs the whole IPv4 design in Verilator from its pins, with
eight drifting RX clocks, both SRAMs, the PHYs' MDIO and an SPI host, and compares every frame at
the TX pins with the bit-exact flow model (`model/`). Its 21 cases pass, among them handshakes
and spliced data on all four links at full table sizes, a SYN flood, a silent server, key
rotation, latency at the pins (a 64-byte frame right behind a 1,518-byte frame gains 1.45 to
1.48 µs, and no 64-byte frame of that case more than 2.10 µs, against 4 µs)
and a reset of each `rx`, `tx` and `sram` domain alone in mid-traffic. The flow model's 47 unit
tests pass. CI plants four faults from `flow/mutations.tsv` in copies of the tree and the checks
catch all four. The whole CI run took 10 minutes on a clean checkout of that commit.

### Load studies (flow model)

| Study | Result | Target | Record |
|---|---|---|---|
| Splice table churn at 512K (IPv4) and 256K (dual-stack) flows | no insert refused in 1M churn steps | under 1 in 10,000 | `runs/model-splice-churn.md` |
| Splice SRAM accesses, minimum frames on all ports | 32.7 % (IPv4), 61.5 % (dual-stack) of the bank | under two thirds | `runs/model-splice-access.md` |
| Hold cells at 1.2 Gb/s | 55 ms of 1,518-byte frames, 7 ms of 64-byte frames | | `runs/model-hold-cells.md` |
| SYN flood at line rate | cookie engine 49.6 % busy, no SYN-ACK lost untagged, 2.3 % lost with a VLAN tag | | `runs/model-floods.md` |
| Valid-ACK flood toward a silent server | every context of the link taken, legitimate handshakes refused | | `runs/model-floods.md` |
| SYN-ACK wait behind a line-rate download | 105 µs mean, 306 µs worst | | `runs/model-egress-local-share.md` |

### Protocol models

`make model` runs the Murphi models of the per-flow protocol (7.7 M states, 183 s) and of the
pending-table pipeline (3.5 M states, 206 s); both pass, and their twelve demonstration runs each
break one rule and fail as expected (`doc/protocol_models.rst`). The traces are kept as cases in
`tests/cases/murphi/`; the top-level testbench does not replay them yet, since most involve held
data.

### Timing

Out of context, each core unit closes a third above its clock: the lookup engine at 125.6 to
133.3 MHz over six seeds, the link controller at 122.7 to 126.3 MHz, its cookie engine at
192.5 MHz, the port parser at 145.7 MHz and the host interface at 139 to 146 MHz, against
120 MHz. These figures come from the units' own runs, recorded in the commits that landed them.

The full IPv4 top level packs for the LFE5U-85F in CABGA756 with all 297 I/O placed, and has
been placed three times (`runs/pnr-01-first-placement.md`, `runs/pnr-02-reset-bridges-merged.md`,
`runs/pnr-03-bridges-kept.md`). None of the runs routed: router2 stalls with about 4 % of its
wires overused, so no routed delays, hold figures, crossing bounds or bitstream exist yet. The
placer's estimates of the third run:

| Clock | Target MHz | Placer estimate MHz |
|---|---|---|
| `rx0` to `rx7` | 125.00 | 166 to 205 |
| `tx` | 125.00 | 86.25 |
| `core` | 90.00 | 42.29 |
| `sram` | 133.33 | 127.63 |

The netlist of the third run packed into 66,627 logic cells (79 %) and 55,855 flip-flops (66 %).
The tree of this README synthesizes to 52,763 LUT4, 4,178 carry cells, 495 LUT-RAM blocks,
56,023 flip-flops, 151 of 208 EBR and three PLLs, and packs into 66,713 logic cells (80 %).

### Known issues

Each item has its reason. The specification's section "Not built, and where the RTL differs"
gives the detail, and `doc/design_review.rst` the status of every review finding.

1. Timing is not closed, and no full place and route has routed yet (see Timing above). The
   `sram` clock now reaches the placer's estimate of 127.6 MHz against 133.33; `tx` stays near
   86 MHz and `core` near 42 to 49 MHz, for reasons not yet found, and router2 has not converged
   on any placement.
2. The crossing bounds of `doc/clocks.rst`, hold, and the bitstream have not been checked on a
   routed design, for the same reason.
3. The hold-buffer manager and replay are not built, so client data that arrives before the
   server's SYN-ACK is refused and counted (design review R7, R13). Aging, the close linger and
   the ICMP rewrite (R9, R10) are not built either.
4. The dual-stack variant elaborates, but its IPv6 parsing, frames and second hash core are not
   written, and it has not been placed.
5. The design is larger than the requirements' estimate: about 52,800 LUT4 and 4,200 carry
   cells against 46,200 LUTs, mainly because each link controller takes about 7,200 logic cells
   against about 2,700 estimated. The estimate was not used to cut the design.
6. The TX MAC shortens the inter-frame gap to 11 bytes while its backlog is high, below the
   12 bytes of IEEE 802.3 and above the 8 a receiver must accept (R3).
7. A flood of valid cookie ACKs toward a silent server takes every pending context of its link,
   and legitimate handshakes are refused as context busy until the contexts time out (R19); no
   fix is decided. A SYN flood of VLAN-tagged frames at line rate loses 2.3 % of its SYN-ACKs.
8. The egress drop threshold and the shortened-gap threshold share one 128-word level, above the
   1.8 µs latency slack (R21). FIN and RST segments are now cut through (R20), but under dense
   FIN or RST traffic their close updates are dropped and counted, and an entry that misses its
   close bit would wait for the idle timeout instead of the close linger once aging is built.
9. The protocol models disagree with the RTL in two rules: a server SYN-ACK that hits the
   splice table is forwarded instead of answered, and a server RST sets both close bits instead
   of the server bit. The pending-table model checks the three-stage pipeline of the plan, not
   the five-stage one that is built.
10. The SRAM read path works only if the board and I/O delays add up to between about 4.1 and
    9.6 ns, and with the assumed figures both ends drive DQ for up to 2.75 ns at a write-to-read
    turnaround. Both rest on assumed SRAM and board figures.
11. The RGMII receive timing at the pins is not analysed: no input delay is used, on the
    assumption that the PHY centres RXD on RXC.
12. Not yet run: a reset of the core domain alone, partner loss through the PHY's interrupt at
    the top level, the Murphi traces as top-level cases, line coverage, a smoke test of the
    synthesized netlist and the four-state run of the whole top level (only the RGMII port has
    one).
13. Yosys 0.69 now and then dies in opt_clean on this design; the synthesis step is run once
    more when it dies on a signal, and an ordinary failure is not retried.
