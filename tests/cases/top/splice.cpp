// Spliced data, latency at the pins, handshakes under load and clock drift
#include "cases.h"

using namespace tb;

TB_CASE(splice_data_64_1518, 4.0, "Spliced data both ways at 64 and 1,518 bytes, tagged and untagged") {
  bench.power_up();
  bench.configure();
  TcpFlow plain(bench, 0, 1);
  TcpFlow tagged(bench, 1, 2, true, 0x0FFE);
  plain.open();
  tagged.open();
  for (auto* flow : {&plain, &tagged}) {
    for (size_t bytes : {64, 1518, 64, 1518, 1518, 64}) {
      flow->client_data(payload_for_wire(bytes, flow->vlan));
      flow->server_data(payload_for_wire(bytes, flow->vlan));
    }
  }
  bench.wait_sent();
  plain.client_flags(FLAG_FIN | FLAG_ACK);
  plain.server_flags(FLAG_FIN | FLAG_ACK);
}

TB_CASE(latency_64_behind_1518, 4.0, "Pin-to-pin latency of a 64-byte frame right behind a 1,518-byte frame (R1)") {
  bench.power_up();
  bench.configure();
  TcpFlow flow(bench, 0, 1);
  flow.open();
  bench.wait_sent();
  bench.run_for(10 * US);

  for (int round = 0; round < 3; ++round) {
    flow.client_data(payload_for_wire(1518));
    int short_up = flow.client_data(payload_for_wire(64));
    flow.server_data(payload_for_wire(1518));
    int short_down = flow.server_data(payload_for_wire(64));
    bench.wait_sent();
    bench.run_for(30 * US);
    for (int id : {short_up, short_down}) {
      int out = bench.input(id).port ^ 4;
      for (auto& record : bench.transmitted(out)) {
        if (record.origin != id) continue;
        char text[128];
        snprintf(text, sizeof text, "64-byte frame behind a 1,518-byte frame, port %d to %d: %.3f us",
                 bench.input(id).port, out, to_us(record.first_bit - bench.input(id).first_bit));
        bench.note(text);
      }
    }
  }

  // Behind a locally built frame: a SYN-ACK leaves on the client port as server data arrives.
  TcpFlow newcomer(bench, 0, 2);
  Segment syn = newcomer.from_client(FLAG_SYN);
  syn.sequence = newcomer.client_isn;
  syn.mss = 1460;
  newcomer.send_client(syn);
  for (int i = 0; i < 4; ++i) flow.server_data(payload_for_wire(64));
  bench.wait_sent();
  bench.run_for(20 * US);
  char text[96];
  snprintf(text, sizeof text, "worst pin-to-pin latency: 64-byte %.3f us, longer %.3f us", to_us(bench.maximum_latency(true)),
           to_us(bench.maximum_latency(false)));
  bench.note(text);
  bench.check(bench.maximum_latency(true) > 0, "latency", "no 64-byte frame was measured");
}

namespace {

// Back-to-back 1,518-byte frames one way on an open flow while new clients open handshakes
void handshakes_under_load(Bench& bench, bool download) {
  TcpFlow bulk(bench, 0, 1);
  bulk.open();
  bench.wait_sent();
  bench.allow_egress_drops(true);

  const int frames = 24;
  int busy_port = download ? bulk.client_port() : bulk.server_port();
  size_t mark = bench.transmit_mark(busy_port);
  for (int i = 0; i < frames; ++i) {
    if (download)
      bulk.server_data(payload_for_wire(1518));
    else
      bulk.client_data(payload_for_wire(1518));
  }

  // New clients: in a download their SYN-ACKs must get onto the busy client port; in an upload
  // their SYNs and ACKs cut into the client's stream and the SYNs must get onto the busy server port.
  std::vector<TcpFlow> clients;
  for (int i = 0; i < 3; ++i) {
    clients.emplace_back(bench, 0, 10 + i + (download ? 0 : 10));
    clients.back().answer_timeout = 300 * US;
  }
  for (auto& client : clients) {
    bench.run_for(40 * US);
    if (download) {
      client.syn();
    } else {
      client.syn(true);
      client.ack(true);
    }
  }
  bench.wait_sent();

  // The local frame left while the bulk transfer was still running, behind at most eight frames.
  for (auto& client : clients) {
    uint8_t flags = download ? (FLAG_SYN | FLAG_ACK) : FLAG_SYN;
    auto& records = bench.transmitted(busy_port);
    long local_at = -1;
    for (size_t i = mark; i < records.size(); ++i) {
      bool match = download ? client.is_to_client(records[i], flags) : client.is_to_server(records[i], flags);
      if (match) {
        local_at = long(i);
        break;
      }
    }
    if (local_at < 0) continue;
    const TransmitRecord& local = records[size_t(local_at)];
    if (local.origin >= 0) {
      int waited = 0;
      for (size_t i = mark; i < size_t(local_at); ++i)
        if (!records[i].local && records[i].end > bench.input(local.origin).last_byte) ++waited;
      bench.check(waited <= 9, "arbiter",
                  "a local frame waited behind " + std::to_string(waited) + " forwarded frames on port " +
                      std::to_string(busy_port));
      char text[128];
      snprintf(text, sizeof text, "local frame on port %d left %.2f us after its trigger, behind %d forwarded frames",
               busy_port, to_us(local.first_bit - bench.input(local.origin).last_byte), waited);
      bench.note(text);
    }
    int forwarded_after = 0;
    for (size_t i = size_t(local_at) + 1; i < records.size(); ++i)
      if (!records[i].local) ++forwarded_after;
    bench.check(forwarded_after > 0, "arbiter",
                "a local frame waited until the bulk transfer had drained on port " + std::to_string(busy_port));
  }
  for (auto& client : clients) {
    if (download) client.ack();
    client.server_synack();
    client.client_data(payload_for_wire(64));
  }
}

}  // namespace

TB_CASE(handshakes_during_download, 6.0, "Handshakes open while a download fills the client port (R2)") {
  bench.power_up();
  bench.configure();
  handshakes_under_load(bench, true);
}

TB_CASE(handshakes_during_upload, 6.0, "Server handshakes open while an upload fills the server port (R2)") {
  bench.power_up();
  bench.configure();
  handshakes_under_load(bench, false);
}

// The server port's RXC runs 600 ppm fast against a reference 400 ppm slow, 1,000 ppm in all, more
// than the 650 ppm that shortened gaps absorb, so the TX FIFO backlog reaches its threshold: gaps
// shorten and whole frames may be dropped, each counted. Port 1 runs 600 ppm slow against the same
// reference, so its twin's cut-through transmit must not run dry.
TB_CASE(drift_600ppm, 8.0, "Back-to-back 1,518-byte frames with RX clocks 600 ppm fast and slow (R3)") {
  bench.set_reference_ppm(-400);
  bench.set_rx_ppm(4, +600);
  bench.set_rx_ppm(1, -600);
  bench.power_up();
  bench.configure();
  bench.allow_egress_drops(true);

  TcpFlow down(bench, 0, 1);
  down.open();
  Segment up;
  up.destination = mac(0x51);
  up.source = mac(0x61);
  up.source_ip = ipv4(10, 9, 1, 1);
  up.destination_ip = ipv4(10, 9, 2, 1);
  up.protocol = 17;
  up.source_port = 9;
  up.destination_port = 9;
  for (int i = 0; i < 220; ++i) {
    down.server_data(payload_for_wire(1518));
    up.payload.assign(1472, uint8_t(i));
    bench.send(1, build_segment(up));
  }
  bench.wait_sent(5 * MS);
  bench.run_for(30 * US);
  bench.check(bench.short_gaps(down.client_port()) > 0, "drift",
              "no shortened gap on port 0 with a 1,000 ppm faster input");
}
