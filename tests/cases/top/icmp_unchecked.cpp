// ICMP errors for spliced flows in both directions (R9), and client TCP in IPv4 fragments
#include "cases.h"

using namespace tb;

namespace {

const char* const NEEDS_ICMP =
    "needs the ICMP error rewrite (R9) of the port parser, which is not built: ICMP is bridged unchanged";
const char* const NEEDS_UNCHECKED =
    "needs the unchecked TCP rule of the port parser, which is not built: client fragments are bridged";

uint16_t sum16(const Bytes& bytes, size_t from, size_t length) {
  uint32_t sum = 0;
  for (size_t i = 0; i < length; i += 2)
    sum += uint32_t(bytes[from + i]) << 8 | (i + 1 < length ? bytes[from + i + 1] : 0);
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(sum);
}

uint32_t get32(const Bytes& bytes, size_t at) {
  return uint32_t(bytes[at]) << 24 | uint32_t(bytes[at + 1]) << 16 | uint32_t(bytes[at + 2]) << 8 | bytes[at + 3];
}

// Stacked tags, inserted after the source MAC address
Bytes with_tags(const Bytes& frame, const std::vector<uint16_t>& tpids) {
  Bytes tagged(frame.begin(), frame.begin() + 12);
  uint16_t tci = 5;
  for (uint16_t tpid : tpids) {
    tagged.push_back(uint8_t(tpid >> 8));
    tagged.push_back(uint8_t(tpid));
    tagged.push_back(uint8_t(tci >> 8));
    tagged.push_back(uint8_t(tci++));
  }
  tagged.insert(tagged.end(), frame.begin() + 12, frame.end());
  return tagged;
}

// An ICMP error from a router, quoting the IPv4 header and the first `quote` bytes of the TCP
// header of an untagged segment frame, toward the quoted segment's source.
Bytes icmp_error(const Mac& destination, const Mac& source, uint8_t type, uint8_t code, const Bytes& quoted,
                 size_t quote) {
  Bytes icmp = {type, code, 0, 0, 0, 0, uint8_t(type == 3 ? 0x05 : 0), uint8_t(type == 3 ? 0x78 : 0)};
  icmp.insert(icmp.end(), quoted.begin() + 14, quoted.begin() + 14 + 20 + quote);
  put16(icmp, 2, uint16_t(~sum16(icmp, 0, icmp.size())));
  Bytes frame(destination.begin(), destination.end());
  frame.insert(frame.end(), source.begin(), source.end());
  frame.push_back(0x08);
  frame.push_back(0x00);
  Bytes ip = {0x45, 0, 0, 0, 0, 0, 0, 0, 64, 1, 0, 0, 192, 0, 2, 254};
  ip.insert(ip.end(), quoted.begin() + 14 + 12, quoted.begin() + 14 + 16);  // to the quoted source
  put16(ip, 2, uint16_t(20 + icmp.size()));
  put16(ip, 10, uint16_t(~sum16(ip, 0, 20)));
  frame.insert(frame.end(), ip.begin(), ip.end());
  frame.insert(frame.end(), icmp.begin(), icmp.end());
  while (frame.size() < MINIMUM_FRAME) frame.push_back(0);
  return frame;
}

void expect_counter(Bench& bench, int index, uint64_t expected) {
  const uint64_t value = bench.read_counter(index);
  bench.check(value == expected, "counter",
              counter::name(index) + " reads " + std::to_string(value) + ", the rule gives " +
                  std::to_string(expected));
}

const TransmitRecord& wait_icmp(Bench& bench, int port, size_t mark, const std::string& what) {
  return bench.wait_transmit(
      port, mark, [](const TransmitRecord& r) { return r.data.size() > 23 && r.data[12] == 0x08 && r.data[23] == 1; },
      50 * US, what);
}

}  // namespace

TB_CASE_NEEDS(icmp_errors_spliced, 4.0,
              "ICMP errors quoting a spliced flow's segments, from a client-side router (quoted sequence number "
              "shifted by the offset) and from a server-side router (quoted acknowledgment number shifted back), "
              "quoted 8 and 20 bytes deep, and errors cut short or for other flows bridged unchanged (R9)",
              built_rules().icmp_rewrite, NEEDS_ICMP) {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  TcpFlow flow(bench, 1, 1);
  flow.open();
  flow.client_data(payload_for_wire(100));
  const uint32_t server_seq = flow.server_next;
  flow.server_data(payload_for_wire(1518));
  bench.wait_sent();
  bench.run_for(20 * US);

  // A server segment as the client saw it, in cookie space, and as the server sent it
  Segment seen = flow.from_server(FLAG_ACK | FLAG_PSH, 1400);
  seen.sequence = server_seq;
  Segment sent = seen;
  seen.sequence = server_seq - flow.delta();
  const Bytes seen_frame = build_segment(seen);
  const Bytes sent_frame = build_segment(sent);

  // Fragmentation needed from the client side, quoting 8 bytes of TCP header: the server gets
  // its own sequence number back, with the ICMP checksum patched.
  size_t mark = bench.transmit_mark(flow.server_port());
  bench.send(flow.client_port(), icmp_error(flow.server_mac, flow.client_mac, 3, 4, seen_frame, 8));
  const TransmitRecord& first = wait_icmp(bench, flow.server_port(), mark, "ICMP error toward the server");
  bench.check(get32(first.data, 14 + 20 + 8 + 20 + 4) == server_seq, "R9",
              "the quoted sequence number did not reach the server in its own space");
  bench.check(sum16(first.data, 14 + 20, 8 + 20 + 8) == 0xFFFF, "R9", "the ICMP checksum is wrong");

  // Quoted 20 bytes deep: the quoted TCP checksum is restored to the server's.
  mark = bench.transmit_mark(flow.server_port());
  bench.send(flow.client_port(), icmp_error(flow.server_mac, flow.client_mac, 3, 4, seen_frame, 20));
  const TransmitRecord& second = wait_icmp(bench, flow.server_port(), mark, "second ICMP error toward the server");
  const size_t quoted_tcp = 14 + 20 + 8 + 20;
  bench.check(second.data[quoted_tcp + 16] == sent_frame[14 + 20 + 16] &&
                  second.data[quoted_tcp + 17] == sent_frame[14 + 20 + 17],
              "R9", "the quoted TCP checksum is not the one the server sent");

  // Time exceeded from the server side, quoting a client segment with its acknowledgment in
  // server space: the client gets it in cookie space.
  Segment client_segment = flow.from_client(FLAG_ACK | FLAG_PSH, 200);
  const uint32_t client_ack = client_segment.acknowledgment;
  client_segment.acknowledgment = client_ack + flow.delta();  // as the server received it
  const Bytes client_frame = build_segment(client_segment);
  mark = bench.transmit_mark(flow.client_port());
  bench.send(flow.server_port(), icmp_error(flow.client_mac, flow.server_mac, 11, 0, client_frame, 20));
  const TransmitRecord& third = wait_icmp(bench, flow.client_port(), mark, "ICMP error toward the client");
  bench.check(get32(third.data, quoted_tcp + 8) == client_ack, "R9",
              "the quoted acknowledgment number did not reach the client in cookie space");

  // Bridged unchanged: a quote cut short before the sequence number, an error from the server side
  // quoting too little to reach the acknowledgment number, and an error for another flow
  bench.send(flow.client_port(), icmp_error(flow.server_mac, flow.client_mac, 3, 4, seen_frame, 6));
  bench.send(flow.server_port(), icmp_error(flow.client_mac, flow.server_mac, 11, 0, client_frame, 12));
  Segment stranger = seen;
  stranger.destination_port = uint16_t(stranger.destination_port + 1);
  bench.send(flow.client_port(), icmp_error(flow.server_mac, flow.client_mac, 3, 4, build_segment(stranger), 8));
  bench.wait_sent();
  bench.run_for(30 * US);
  expect_counter(bench, counter::link(1, counter::ICMP_REWRITTEN), 3);
}

TB_CASE_NEEDS(tcp_fragments_to_server, 4.0,
              "TCP in IPv4 fragments from a client: dropped and counted with the link's policy bit clear, passed "
              "unchanged and counted with it set; fragments from the server bridged",
              built_rules().unchecked_tcp, NEEDS_UNCHECKED) {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  TcpFlow flow(bench, 2, 1);
  flow.client_next = flow.client_isn;
  Segment first = flow.from_client(FLAG_SYN, 600);
  first.mss = 1460;
  first.fragment = 0x2000;  // MF, offset 0
  Segment later = flow.from_client(FLAG_ACK | FLAG_PSH, 300);
  later.fragment = 0x004B;  // offset 600 bytes
  const Bytes first_frame = build_segment(first);
  const Bytes later_frame = build_segment(later);

  // Policy bit clear: nothing reaches the server, nothing is answered.
  size_t server_mark = bench.transmit_mark(flow.server_port());
  size_t client_mark = bench.transmit_mark(flow.client_port());
  bench.send(flow.client_port(), first_frame);
  bench.send(flow.client_port(), later_frame);
  bench.wait_sent();
  bench.run_for(20 * US);
  bench.check(bench.transmit_mark(flow.server_port()) == server_mark, "unchecked TCP",
              "a client fragment reached the server with the policy bit clear");
  bench.check(bench.transmit_mark(flow.client_port()) == client_mark, "unchecked TCP",
              "a client fragment was answered");
  expect_counter(bench, counter::port(flow.client_port(), counter::UNCHECKED_TCP), 2);

  // Policy bit set: both pass unchanged.
  bench.write_register(reg::link(2, reg::LINK_POLICY), 3);
  bench.check(bench.read_register(reg::link(2, reg::LINK_POLICY)) == 3, "unchecked TCP",
              "POLICY does not read back its pass bit");
  server_mark = bench.transmit_mark(flow.server_port());
  bench.send(flow.client_port(), first_frame);
  bench.send(flow.client_port(), later_frame);
  bench.wait_transmit(flow.server_port(), server_mark,
                      [&](const TransmitRecord& r) { return r.data == later_frame; }, 50 * US,
                      "the later fragment passed to the server");
  expect_counter(bench, counter::port(flow.client_port(), counter::UNCHECKED_TCP), 4);

  // Fragments from the server side are bridged whatever the policy.
  bench.write_register(reg::link(2, reg::LINK_POLICY), 1);
  Segment server_fragment = flow.from_server(FLAG_ACK | FLAG_PSH, 400);
  server_fragment.fragment = 0x2000;
  bench.send(flow.server_port(), build_segment(server_fragment));
  bench.wait_sent();
  bench.run_for(20 * US);
  expect_counter(bench, counter::port(flow.server_port(), counter::UNCHECKED_TCP), 0);
}

TB_CASE_NEEDS(unchecked_tcp_forms, 4.0,
              "Client SYNs behind an 802.1ad service tag, behind two 802.1Q tags and in IPv6 (hop-by-hop and "
              "plain TCP, or with the dual-stack walk a fragment header and a routing header with segments left): "
              "dropped and counted with the link's policy bit clear, passed unchanged with it set; UDP behind two "
              "tags bridged",
              built_rules().unchecked_tcp, NEEDS_UNCHECKED) {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  TcpFlow flow(bench, 3, 1);
  flow.client_next = flow.client_isn;
  Segment syn = flow.from_client(FLAG_SYN);
  syn.mss = 1460;
  const Bytes plain = build_segment(syn);

  const Bytes service_tag = with_tags(plain, {0x88A8});
  const Bytes two_tags = with_tags(plain, {0x8100, 0x8100});
  Segment v6 = syn;
  v6.ipv6 = true;
  v6.source_ip = ipv6(0x2001, 0x10);
  v6.destination_ip = ipv6(0x2001, 0x20);
  Bytes ipv6_syn = build_segment(v6);
  Bytes hop_by_hop = ipv6_syn;
  hop_by_hop[14 + 6] = 0;
  if (DUAL_STACK && built_rules().ipv6_walk) {
    // The dual-stack walk reads IPv6 TCP, so its unchecked forms stand in: a fragment header over
    // TCP, and a routing header with segments left behind a hop-by-hop header.
    Segment fragmented = v6;
    fragmented.extensions = {6, 0, 0, 0, 0x12, 0x34, 0x56, 0x78};
    fragmented.extension_type = 44;
    ipv6_syn = build_segment(fragmented);
    Segment routed = v6;
    routed.extensions = {43, 0, 1, 4, 0, 0, 0, 0, 6, 2, 4, 1, 0, 0, 0, 0};
    for (int i = 0; i < 16; ++i) routed.extensions.push_back(uint8_t(0x40 + i));
    routed.extension_type = 0;
    hop_by_hop = build_segment(routed);
  }
  Segment udp = syn;
  udp.protocol = 17;
  const Bytes udp_two_tags = with_tags(build_segment(udp), {0x8100, 0x8100});
  const std::vector<Bytes> unchecked = {service_tag, two_tags, ipv6_syn, hop_by_hop};

  // Policy bit clear: dropped; UDP behind the same tags bridged
  size_t server_mark = bench.transmit_mark(flow.server_port());
  for (const Bytes& frame : unchecked) bench.send(flow.client_port(), frame);
  bench.wait_sent();
  bench.run_for(20 * US);
  bench.check(bench.transmit_mark(flow.server_port()) == server_mark, "unchecked TCP",
              "an unchecked client frame reached the server with the policy bit clear");
  bench.check(bench.transmit_mark(flow.client_port()) == 0, "unchecked TCP", "an unchecked client SYN was answered");
  bench.send(flow.client_port(), udp_two_tags);
  bench.wait_transmit(flow.server_port(), server_mark, [&](const TransmitRecord& r) { return r.data == udp_two_tags; },
                      50 * US, "UDP behind two tags bridged");
  expect_counter(bench, counter::port(flow.client_port(), counter::UNCHECKED_TCP), 4);

  // Policy bit set: each passes unchanged.
  bench.write_register(reg::link(3, reg::LINK_POLICY), 3);
  for (const Bytes& frame : unchecked) {
    server_mark = bench.transmit_mark(flow.server_port());
    bench.send(flow.client_port(), frame);
    bench.wait_transmit(flow.server_port(), server_mark, [&](const TransmitRecord& r) { return r.data == frame; },
                        50 * US, "an unchecked frame passed with the policy bit set");
  }
  expect_counter(bench, counter::port(flow.client_port(), counter::UNCHECKED_TCP), 8);
}

// The version field of IPv6 behind stacked tags is not checked, so a client SYN there with version 4
// or 0 is unchecked TCP like one with version 6. Behind one tag the version still decides, and the
// frame is bridged.
TB_CASE_NEEDS(stacked_ipv6_version_unchecked, 4.0,
              "Client IPv6 SYNs behind an 802.1ad service tag or two 802.1Q tags, with version fields 4, 0 and 6: "
              "dropped and counted with the link's policy bit clear, passed unchanged with it set; the same SYN "
              "with version 4 behind one tag bridged",
              built_rules().unchecked_tcp, NEEDS_UNCHECKED) {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  TcpFlow flow(bench, 1, 4);
  flow.client_next = flow.client_isn;
  Segment syn = flow.from_client(FLAG_SYN);
  syn.mss = 1460;
  syn.ipv6 = true;
  syn.source_ip = ipv6(0x2001, 0x31);
  syn.destination_ip = ipv6(0x2001, 0x41);
  const Bytes version_6 = build_segment(syn);
  auto with_version = [&](uint8_t version) {
    Bytes frame = version_6;
    frame[14] = uint8_t(version << 4 | (frame[14] & 0x0F));
    return frame;
  };
  Bytes hop_by_hop = with_version(4);
  hop_by_hop[14 + 6] = 0;
  const std::vector<Bytes> unchecked = {with_tags(with_version(4), {0x88A8}),
                                        with_tags(with_version(0), {0x8100, 0x8100}),
                                        with_tags(hop_by_hop, {0x88A8, 0x8100}),
                                        with_tags(version_6, {0x8100, 0x88A8})};
  const Bytes one_tag = with_tags(with_version(4), {0x8100});

  // Policy bit clear: dropped; behind one tag bridged
  size_t server_mark = bench.transmit_mark(flow.server_port());
  for (const Bytes& frame : unchecked) bench.send(flow.client_port(), frame);
  bench.wait_sent();
  bench.run_for(20 * US);
  bench.check(bench.transmit_mark(flow.server_port()) == server_mark, "stacked IPv6 version",
              "an IPv6 frame behind stacked tags reached the server with the policy bit clear");
  bench.check(bench.transmit_mark(flow.client_port()) == 0, "stacked IPv6 version", "an unchecked client SYN was answered");
  bench.send(flow.client_port(), one_tag);
  bench.wait_transmit(flow.server_port(), server_mark, [&](const TransmitRecord& r) { return r.data == one_tag; },
                      50 * US, "IPv6 of version 4 behind one tag bridged");
  expect_counter(bench, counter::port(flow.client_port(), counter::UNCHECKED_TCP), 4);

  // Policy bit set: each passes unchanged.
  bench.write_register(reg::link(1, reg::LINK_POLICY), 3);
  for (const Bytes& frame : unchecked) {
    server_mark = bench.transmit_mark(flow.server_port());
    bench.send(flow.client_port(), frame);
    bench.wait_transmit(flow.server_port(), server_mark, [&](const TransmitRecord& r) { return r.data == frame; },
                        50 * US, "an IPv6 frame behind stacked tags passed with the policy bit set");
  }
  expect_counter(bench, counter::port(flow.client_port(), counter::UNCHECKED_TCP), 8);
}

// IPv4 behind stacked tags is unchecked TCP only with version 4 and an IHL of at least 5. A SYN
// there with version 5, or with an IHL of 4, is bridged, beside one with version 4 that is dropped.
TB_CASE_NEEDS(stacked_ipv4_version_bridged, 4.0,
              "Client IPv4 SYNs behind two tags with version 5 or an IHL of 4 bridged to the server, and one with "
              "version 4 dropped and counted, with the link's policy bit clear",
              built_rules().unchecked_tcp, NEEDS_UNCHECKED) {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  TcpFlow flow(bench, 2, 5);
  flow.client_next = flow.client_isn;
  Segment syn = flow.from_client(FLAG_SYN);
  syn.mss = 1460;
  const Bytes two_tags = with_tags(build_segment(syn), {0x8100, 0x88A8});
  Bytes version_5 = two_tags, short_header = two_tags;
  version_5[22] = 0x55;
  short_header[22] = 0x44;

  size_t server_mark = bench.transmit_mark(flow.server_port());
  bench.send(flow.client_port(), two_tags);
  for (const Bytes& frame : {version_5, short_header}) {
    bench.send(flow.client_port(), frame);
    bench.wait_transmit(flow.server_port(), server_mark, [&](const TransmitRecord& r) { return r.data == frame; },
                        50 * US, "an IPv4 frame behind stacked tags that is not checked TCP bridged");
    server_mark = bench.transmit_mark(flow.server_port());
  }
  bench.wait_sent();
  bench.run_for(20 * US);
  expect_counter(bench, counter::port(flow.client_port(), counter::UNCHECKED_TCP), 1);
}


// A client segment that waits for its end, here one that misses the splice table, is still
// undecided after 960 lane words when the frame is longer than 1,920 bytes. It then passes as
// unchecked TCP, while one of exactly 960 words is decided at its end as usual.
TB_CASE_NEEDS(client_tcp_over_960_words_unchecked, 4.0,
              "Client TCP segments that miss the splice table, of 1,921 and 1,922 bytes (961 lane words): dropped "
              "as unchecked TCP with the link's policy bit clear, forwarded unchanged and counted as unchecked and "
              "bridged with it set; one of 1,920 bytes (960 words) consumed as an invalid ACK",
              built_rules().unchecked_tcp, NEEDS_UNCHECKED) {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  const int link = 1;
  TcpFlow flow(bench, link, 7);
  flow.client_next = flow.client_isn + 1;
  const size_t headers = 14 + 20 + 20;
  auto segment = [&](size_t frame_bytes) {
    Bytes frame = build_segment(flow.from_client(FLAG_ACK | FLAG_PSH, frame_bytes - headers));
    flow.client_next += uint32_t(frame_bytes - headers);
    return frame;
  };
  auto send_and_wait = [&](const Bytes& frame) {
    const int id = bench.send(flow.client_port(), frame);
    bench.run_until([&] { return bench.input(id).sent; }, 100 * US, "a long client segment sent");
    bench.run_for(5 * US);
  };

  // Policy bit clear: both long segments dropped, nothing answered
  std::vector<Bytes> long_segments = {segment(1921), segment(1922)};
  size_t server_mark = bench.transmit_mark(flow.server_port());
  for (const Bytes& frame : long_segments) send_and_wait(frame);
  bench.run_for(20 * US);
  bench.check(bench.transmit_mark(flow.server_port()) == server_mark, "oversize",
              "a client segment of 961 lane words reached the server with the policy bit clear");
  bench.check(bench.transmit_mark(flow.client_port()) == 0, "oversize", "a client segment of 961 lane words was answered");
  expect_counter(bench, counter::port(flow.client_port(), counter::UNCHECKED_TCP), 2);

  // Policy bit set: both forwarded unchanged
  bench.write_register(reg::link(link, reg::LINK_POLICY), 3);
  long_segments = {segment(1921), segment(1922)};
  for (const Bytes& frame : long_segments) {
    server_mark = bench.transmit_mark(flow.server_port());
    send_and_wait(frame);
    bench.wait_transmit(flow.server_port(), server_mark, [&](const TransmitRecord& r) { return r.data == frame; },
                        50 * US, "a client segment of 961 lane words passed unchanged");
  }
  expect_counter(bench, counter::port(flow.client_port(), counter::UNCHECKED_TCP), 4);
  expect_counter(bench, counter::port(flow.client_port(), counter::BRIDGED), 2);

  // 960 lane words: decided at its end, a miss without a valid cookie
  server_mark = bench.transmit_mark(flow.server_port());
  send_and_wait(segment(1920));
  bench.run_for(20 * US);
  bench.check(bench.transmit_mark(flow.server_port()) == server_mark, "oversize",
              "a client segment of 960 lane words that missed reached the server");
  expect_counter(bench, counter::port(flow.client_port(), counter::UNCHECKED_TCP), 4);
  expect_counter(bench, counter::port(flow.client_port(), counter::CONSUMED), 1);
  expect_counter(bench, counter::link(link, counter::ACK_INVALID), 1);
}
