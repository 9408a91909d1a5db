# Top-level testbench

The testbench runs `synproxy_top` (IPv4 variant) in Verilator with a C++ harness that acts at the
pins. It drives the three 25 MHz references and the eight RGMII receive ports, decodes the eight
RGMII transmit ports, models both ZBT SRAM banks and the PHYs' management interface, and reaches
the registers over SPI as the host does. Every frame that leaves a TX port is compared byte for
byte with the C++ flow model, which gets the same register writes and the same frames and is
advanced in ticks with the RTL's tick counter.

## Running

    make -C tb/top build            # Verilator model, harness and flow model library
    make -C tb/top run              # every case, then "N passed, N failed"
    make -C tb/top run CASE=syn_flood
    make -C tb/top run JOBS=3       # cases side by side

Output goes to `BUILD` (default `build/testbench`); each case writes `logs/<case>.log`. A case runs
in its own process, and a crash, a time-out or a missing result line counts as a failure. The
binary `obj/Vsynproxy_top` also takes `--case NAME`, `--seed N`, `--plant` (flips one byte of the
first checked frame in the harness's copy, to show the checker failing), `--trace-sram`,
`--sram-timing-ps TCO HOLD` and `--sram-board-ps OUT IN`.

The model is built with `--timing`, because the EHXPLLL model in `tb/models` makes its output
clocks with delays from its divider and phase settings, as the device does. The harness takes the
next event from its own sources and from Verilator's timing queue.

## What the harness models

| Part | Behaviour |
|---|---|
| References | one 25 MHz oscillator on the three reference pins, a random offset within ±50 ppm |
| RGMII receive | each port its own RXC within ±100 ppm (some cases ±600 ppm), data centre-aligned, in-band status between frames, RX_ER on request; RXC stops while the port's PHY is in reset and for 2 µs after |
| RGMII transmit | TXD and TX_CTL taken at both TXC edges; preamble, SFD, FCS, padding and gap checked; setup and hold to TXC at least 1.2 ns |
| ZBT SRAM | pipelined, read latency 2, sparse storage; the splice pair is one 72-bit array, the hold device has byte writes and OE#; clock-to-output 3.5 ns, output hold 1.5 ns, and assumed I/O and board delays of 4.5 ns out and 1.5 ns in, as in the SRAM controller's unit testbench; unwritten words read zero |
| PHY management | clause 22 frames on each MDIO bus, PHY addresses 0 to 3, basic status with link up, other registers store what is written; interrupts idle |
| SPI host | mode 0 at 10 MHz with a random start phase against the core clock, MISO taken at the rising edge after the one that launched it |

## What is checked

Each TX frame must match the head of the model's forwarded queue or local queue for its port, with
padding to 60 bytes of zeros, and a complemented FCS exactly where the model marks a bad end. At
the end every queue must be empty. Forwarded frames must leave within 4 µs (64-byte frames) or
20 µs (longer frames) of their first bit in. Every good TCP frame's checksums are checked apart
from the model. Counters are read over SPI and compared with the model, and TX frames, shortened
gaps and egress drops with what the harness saw. Core-side handshakes of `synproxy_top` are
watched for a transfer while the logic behind them is in reset.

In a reset case, frames on the ports behind the reset may be lost, cut short or, where a lookup
was retired, forwarded unchanged; everything else, and everything after the reset, is checked
strictly. The counters of ports and links behind a reset are not compared with the model, which
does not know which frames the reset took.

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
| `latency_64_behind_1518` | pin-to-pin latency of a 64-byte frame behind a 1,518-byte frame (R1) |
| `handshakes_during_download`, `handshakes_during_upload` | built frames on a port carrying back-to-back frames (R2) |
| `drift_600ppm` | 1,000 ppm faster input than output and 600 ppm slower (R3) |
| `reset_rx_domain` | RXC stopped in mid-frame, twin held down, traffic from the first byte times after (R11, R12) |
| `reset_tx_domain` | tx PLL unlocked in mid-traffic, no TX_EN in reset |
| `reset_sram_domain` | sram PLL unlocked in mid-traffic, the splice table survives |

`harness_selftest` checks the pin models on their own before the cases, including that a planted
corruption is caught.
