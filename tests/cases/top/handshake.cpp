// Handshakes, floods, invalid ACKs, retransmissions, resets and server timeouts
#include "cases.h"

using namespace tb;

TB_CASE(handshake_all_links, 4.0, "Legitimate handshakes on all four links, then data both ways") {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  std::vector<TcpFlow> flows;
  for (int link = 0; link < LINKS; ++link) flows.emplace_back(bench, link, 1 + link);
  for (auto& flow : flows) flow.syn();
  for (auto& flow : flows) flow.ack();
  for (auto& flow : flows) flow.server_synack();
  for (auto& flow : flows) {
    flow.client_data(payload_for_wire(64));
    flow.server_data(payload_for_wire(1518));
    flow.client_data(payload_for_wire(1518));
    flow.server_data(payload_for_wire(64));
  }
}

TB_CASE(syn_flood, 4.0, "A burst of 256 SYNs at line rate on one link while handshakes open on another") {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  auto& random = bench.random();
  const int mss_choices[] = {-1, 500, 536, 1300, 1440, 1460, 9000};
  for (int i = 0; i < 256; ++i) {
    Segment s;
    s.destination = mac(0x20);
    s.source = mac(uint8_t(0x80 + i % 64));
    s.source_ip = ipv4(198, 18, uint8_t(i >> 8), uint8_t(i));
    s.destination_ip = ipv4(203, 0, 113, 10);
    s.source_port = uint16_t(1024 + random() % 60000);
    s.destination_port = 443;
    s.sequence = uint32_t(random());
    s.flags = FLAG_SYN;
    s.window = 64240;
    s.mss = mss_choices[i % 7];
    bench.send(0, build_segment(s));
  }
  TcpFlow other(bench, 2, 1);
  other.open();
  other.client_data(payload_for_wire(64));
  bench.wait_sent();
  TcpFlow after(bench, 0, 300);
  after.open();
  after.client_data(payload_for_wire(64));
  after.server_data(payload_for_wire(64));
}

TB_CASE(invalid_acks, 3.0, "ACKs with wrong cookies, key ids and slots are refused and counted") {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  auto& random = bench.random();

  // ACKs and data for flows that were never opened
  for (int i = 0; i < 40; ++i) {
    TcpFlow stray(bench, 1, 100 + i);
    stray.client_next = uint32_t(random());
    stray.cookie = uint32_t(random());
    stray.server_isn = stray.cookie;
    stray.server_next = uint32_t(random());
    bench.send(stray.client_port(), build_segment(stray.from_client(FLAG_ACK, i % 4 == 0 ? 20 : 0)));
  }

  // A real cookie with one field changed at a time
  TcpFlow flow(bench, 1, 1);
  flow.syn();
  const uint32_t changes[] = {1u << 29, 1u << 30, 1u << 27, 1u << 0, 1u << 26};  // id, slot, MSS, hash
  for (uint32_t change : changes) {
    Segment ack = flow.from_client(FLAG_ACK);
    ack.acknowledgment = (flow.cookie ^ change) + 1;
    flow.send_client(ack);
  }
  Segment wrong_sequence = flow.from_client(FLAG_ACK);
  wrong_sequence.acknowledgment = flow.cookie + 1;
  wrong_sequence.sequence = flow.client_isn + 2;
  flow.send_client(wrong_sequence);
  Segment reset = flow.from_client(FLAG_RST);
  flow.send_client(reset);
  bench.wait_sent();
  bench.run_for(20 * US);

  // The untouched cookie still opens the flow
  flow.syn();
  flow.ack();
  flow.server_synack();
  flow.client_data(payload_for_wire(64));
}

TB_CASE(retransmissions, 4.0, "Retransmitted SYNs, ACKs, SYN-ACKs and data") {
  bench.power_up();
  bench.configure();
  TcpFlow flow(bench, 2, 1);
  flow.syn();
  flow.syn();
  flow.ack();

  // A second ACK while the server handshake is pending is dropped.
  flow.send_client([&] {
    Segment s = flow.from_client(FLAG_ACK);
    s.acknowledgment = flow.cookie + 1;
    return s;
  }());
  bench.wait_sent();
  bench.run_for(10 * US);
  flow.server_synack();

  // The server's SYN-ACK again: answered with the handshake's ACK (M2), or, before that rule is
  // built, spliced toward the client
  uint32_t saved = flow.server_next;
  flow.server_next = flow.server_isn;
  Segment synack = flow.from_server(FLAG_SYN | FLAG_ACK);
  synack.mss = 1460;
  flow.server_next = saved;
  const bool answered = built_rules().repeated_synack;
  const int port = answered ? flow.server_port() : flow.client_port();
  size_t mark = bench.transmit_mark(port);
  flow.send_server(synack);
  bench.wait_transmit(port, mark,
                      [&](const TransmitRecord& r) {
                        return answered ? flow.is_to_server(r, FLAG_ACK) : flow.is_to_client(r, FLAG_SYN | FLAG_ACK);
                      },
                      50 * US, answered ? "ACK to the retransmitted SYN-ACK" : "retransmitted SYN-ACK toward the client");

  // Client data sent twice, server data sent twice
  uint32_t start = flow.client_next;
  flow.client_data(payload_for_wire(200));
  flow.client_next = start;
  flow.client_data(payload_for_wire(200));
  uint32_t server_start = flow.server_next;
  flow.server_data(payload_for_wire(1518));
  flow.server_next = server_start;
  flow.server_data(payload_for_wire(1518));

  // A SYN for the open flow is answered with a cookie again.
  TcpFlow again = flow;
  again.syn();
}

TB_CASE(server_rst, 4.0, "Server RST during the server handshake and on a spliced flow") {
  bench.power_up();
  bench.configure();

  // RST in answer to the proxy's SYN: the client gets an RST and the context is freed.
  TcpFlow refused(bench, 0, 1);
  refused.syn();
  refused.ack();
  Segment rst = refused.from_server(FLAG_RST | FLAG_ACK);
  rst.sequence = 0;
  rst.acknowledgment = refused.client_isn + 1;
  size_t mark = bench.transmit_mark(refused.client_port());
  refused.send_server(rst);
  bench.wait_transmit(refused.client_port(), mark,
                      [&](const TransmitRecord& r) { return refused.is_to_client(r, FLAG_RST | FLAG_ACK); }, 50 * US,
                      "RST toward the client");

  // The client's ACK again opens a fresh server handshake.
  refused.ack();
  refused.server_synack();
  refused.client_data(payload_for_wire(64));

  // RST on a spliced flow is spliced, and later segments still are.
  TcpFlow open(bench, 1, 2);
  open.open();
  open.client_data(payload_for_wire(64));
  bench.wait_sent();
  bench.run_for(10 * US);
  open.server_flags(FLAG_RST | FLAG_ACK);
  bench.wait_sent();
  bench.run_for(10 * US);
  open.client_data(payload_for_wire(64));
  open.server_data(payload_for_wire(64));
}

TB_CASE(silent_server, 9.0, "Silent server: SYN retransmitted at 1, 2 and 4 s, then an RST to the client (R8)") {
  bench.power_up();
  Setup setup;
  setup.tick_cycles = 16;
  bench.configure(setup);

  // A tagged flow, so the retransmissions and the RST must come from the neighbour table.
  TcpFlow tagged(bench, 2, 1, true, 0x0123);
  TcpFlow plain(bench, 3, 2);
  tagged.syn();
  tagged.ack();
  plain.syn();
  plain.ack();

  size_t marks[2] = {bench.transmit_mark(tagged.server_port()), bench.transmit_mark(plain.server_port())};
  int which = 0;
  for (auto* flow : {&tagged, &plain}) {
    size_t mark = marks[which++];
    for (int retry = 0; retry < 3; ++retry) {
      const TransmitRecord& syn = bench.wait_transmit(
          flow->server_port(), mark, [&](const TransmitRecord& r) { return flow->is_to_server(r, FLAG_SYN); },
          5 * MS, "retransmitted SYN " + std::to_string(retry + 1));
      mark = size_t(&syn - bench.transmitted(flow->server_port()).data()) + 1;
    }
  }
  for (auto* flow : {&tagged, &plain}) {
    bench.wait_transmit(flow->client_port(), 0,
                        [&](const TransmitRecord& r) { return flow->is_to_client(r, FLAG_RST | FLAG_ACK); }, 5 * MS,
                        "RST toward the client after the last retry");
  }
}

TB_CASE(server_initiated, 3.0, "A connection opened by the server passes with a zero offset") {
  bench.power_up();
  bench.configure();
  TcpFlow flow(bench, 3, 1);
  flow.cookie = flow.server_isn;  // no offset

  // Server SYN toward the client, client SYN-ACK back
  flow.server_next = flow.server_isn;
  Segment syn = flow.from_server(FLAG_SYN);
  syn.mss = 1460;
  size_t mark = bench.transmit_mark(flow.client_port());
  flow.send_server(syn);
  bench.wait_transmit(flow.client_port(), mark, [&](const TransmitRecord& r) { return flow.is_to_client(r, FLAG_SYN); },
                      50 * US, "server SYN toward the client");
  flow.server_next = flow.server_isn + 1;
  flow.client_next = flow.client_isn;
  Segment synack = flow.from_client(FLAG_SYN | FLAG_ACK);
  synack.mss = 1400;
  mark = bench.transmit_mark(flow.server_port());
  flow.send_client(synack);
  bench.wait_transmit(flow.server_port(), mark,
                      [&](const TransmitRecord& r) { return flow.is_to_server(r, FLAG_SYN | FLAG_ACK); }, 50 * US,
                      "client SYN-ACK toward the server");
  flow.client_next = flow.client_isn + 1;
  flow.send_server(flow.from_server(FLAG_ACK));
  flow.server_data(payload_for_wire(64));
  flow.client_data(payload_for_wire(1518));
  flow.server_data(payload_for_wire(1518));
  flow.client_flags(FLAG_FIN | FLAG_ACK);
  flow.server_flags(FLAG_FIN | FLAG_ACK);
}

TB_CASE(reopen_closed_tuple, 4.0, "A closed flow's last ACK is spliced, and a new cookie ACK on its tuple reopens it") {
  bench.power_up();
  bench.configure();
  TcpFlow flow(bench, 1, 1);
  flow.open();
  flow.client_data(payload_for_wire(100));
  flow.server_data(payload_for_wire(300));
  bench.wait_sent();
  bench.run_for(10 * US);

  // Close from both sides; the client's last ACK hits the closed entry and is still spliced.
  flow.client_flags(FLAG_FIN | FLAG_ACK);
  bench.wait_sent();
  bench.run_for(10 * US);
  flow.server_flags(FLAG_FIN | FLAG_ACK);
  bench.wait_sent();
  bench.run_for(10 * US);
  size_t mark = bench.transmit_mark(flow.server_port());
  flow.send_client(flow.from_client(FLAG_ACK));
  bench.wait_transmit(flow.server_port(), mark, [&](const TransmitRecord& r) { return flow.is_to_server(r, FLAG_ACK); },
                      50 * US, "last ACK of the closed flow");
  bench.run_for(10 * US);

  // Same tuple, new connection
  TcpFlow again(bench, 1, 1);
  again.open();
  again.client_data(payload_for_wire(64));
  again.server_data(payload_for_wire(64));
}
