// IPv6 as both variants carry it before the dual-stack header walk: bridged, or unchecked TCP
#include <algorithm>

#include "cases.h"

using namespace tb;

namespace {

const char* const IPV6_WALK_BUILT =
    "covers the dual-stack RTL before its IPv6 header walk; with the walk built, client IPv6 TCP is parsed and "
    "needs cases of its own";

constexpr uint8_t HOP_BY_HOP = 0, ROUTING = 43, FRAGMENT = 44, ESP = 50, ICMPV6 = 58, NO_NEXT = 59,
                  DESTINATION = 60, MOBILITY = 135, HIP = 139, SHIM6 = 140;

uint16_t get16(const Bytes& bytes, size_t at) { return uint16_t(bytes[at] << 8 | bytes[at + 1]); }

// The IPv4-mapped IPv6 address ::ffff:a.b.c.d of an IPv4 address
IpAddress mapped(const IpAddress& v4) {
  IpAddress address{};
  address[10] = address[11] = 0xFF;
  std::copy(v4.begin(), v4.begin() + 4, address.begin() + 12);
  return address;
}

size_t ip_start(const Bytes& frame) { return get16(frame, 12) == ETHERTYPE_VLAN ? 18 : 14; }

// An 8-byte extension header of this type in front of the IPv6 payload, carrying the old next
// header. Option headers hold one PadN option, and a fragment header is a first fragment with M set.
Bytes with_extension(const Bytes& frame, uint8_t type) {
  const size_t ip = ip_start(frame);
  const size_t payload = get16(frame, ip + 4);
  Bytes out(frame.begin(), frame.begin() + long(ip + 40));
  Bytes extension = {frame[ip + 6], 0, 1, 4, 0, 0, 0, 0};
  if (type == FRAGMENT) extension = {frame[ip + 6], 0, 0x00, 0x01, 0x12, 0x34, 0x56, 0x78};
  out.insert(out.end(), extension.begin(), extension.end());
  out.insert(out.end(), frame.begin() + long(ip + 40), frame.begin() + long(ip + 40 + payload));
  out[ip + 6] = type;
  put16(out, ip + 4, uint16_t(payload + 8));
  if (out.size() < MINIMUM_FRAME) out.resize(MINIMUM_FRAME, 0);
  return out;
}

// An IPv6 frame with this next header and payload, and for ICMPv6 its checksum
Bytes ipv6_frame(const Mac& destination, const Mac& source, const IpAddress& from, const IpAddress& to,
                 uint8_t next_header, Bytes payload, uint8_t hop_limit = 64) {
  if (next_header == ICMPV6) {
    uint32_t sum = add_words(0, from.data(), 16);
    sum = add_words(sum, to.data(), 16);
    sum += uint32_t(payload.size()) + ICMPV6;
    put16(payload, 2, uint16_t(~fold(add_words(sum, payload.data(), payload.size()))));
  }
  Bytes frame(destination.begin(), destination.end());
  frame.insert(frame.end(), source.begin(), source.end());
  frame.push_back(0x86);
  frame.push_back(0xDD);
  Bytes header = {0x60, 0, 0, 0, 0, 0, next_header, hop_limit};
  put16(header, 4, uint16_t(payload.size()));
  header.insert(header.end(), from.begin(), from.end());
  header.insert(header.end(), to.begin(), to.end());
  frame.insert(frame.end(), header.begin(), header.end());
  frame.insert(frame.end(), payload.begin(), payload.end());
  if (frame.size() < MINIMUM_FRAME) frame.resize(MINIMUM_FRAME, 0);
  return frame;
}

// An ICMPv6 error quoting the IPv6 packet of a frame, from a router toward the quoted source
Bytes icmpv6_error(const Mac& destination, const Mac& source, uint8_t type, const Bytes& quoted, size_t quote) {
  const size_t ip = ip_start(quoted);
  Bytes body = {type, 0, 0, 0, 0, 0, uint8_t(type == 2 ? 0x05 : 0), uint8_t(type == 2 ? 0x00 : 0)};
  body.insert(body.end(), quoted.begin() + long(ip), quoted.begin() + long(std::min(quoted.size(), ip + quote)));
  IpAddress router = ipv6(0x2001, 0xFFFE);
  IpAddress to{};
  std::copy(quoted.begin() + long(ip + 8), quoted.begin() + long(ip + 24), to.begin());
  return ipv6_frame(destination, source, router, to, ICMPV6, body);
}

void expect_counter(Bench& bench, int index, uint64_t expected) {
  const uint64_t value = bench.read_counter(index);
  bench.check(value == expected, "counter",
              counter::name(index) + " reads " + std::to_string(value) + ", the rule gives " +
                  std::to_string(expected));
}

bool left_unchanged(Bench& bench, int port, size_t mark, const Bytes& frame, bool good = true) {
  Bytes padded = frame;
  if (padded.size() < MINIMUM_FRAME) padded.resize(MINIMUM_FRAME, 0);
  const auto& records = bench.transmitted(port);
  return std::any_of(records.begin() + long(mark), records.end(),
                     [&](const TransmitRecord& r) { return r.data == padded && r.good == good; });
}

}  // namespace

// Until the dual-stack parser walks IPv6, both variants take an IPv6 frame as the specification's
// unchecked TCP rule gives for the IPv4 variant: on a client port of a link with the proxy enabled,
// next header 6 or an extension header that can stand in front of TCP is unchecked TCP, dropped
// and counted with POLICY bit 1 clear and passed unchanged with it set. Every other IPv6 frame,
// and every IPv6 frame from a server port, is bridged unchanged without a lookup. The IPv6 frames
// reuse the ports of a spliced IPv4 flow with its addresses IPv4-mapped, so a frame that reached
// the splice table in place of being bridged would meet that flow.
TB_CASE_NEEDS(ipv6_bridged_as_built, 5.0,
              "IPv6 without the dual-stack header walk: non-TCP IPv6 and ICMPv6 from either side and IPv6 TCP "
              "from the server side bridged unchanged without a lookup, client IPv6 TCP and extension headers "
              "dropped and counted with the policy bit clear and passed unchanged with it set, and an IPv6 "
              "connection through a passing link left unspliced",
              !(DUAL_STACK && built_rules().ipv6_walk), IPV6_WALK_BUILT) {
  bench.compare_all_counters();
  bench.power_up();
  Setup setup;
  setup.links[3].proxy = false;
  bench.configure(setup);
  const int link = 1, client = link, server = link + 4;

  // A spliced IPv4 flow whose tuple the IPv6 frames repeat
  TcpFlow flow(bench, link, 1);
  flow.open();
  flow.client_data(payload_for_wire(100));
  flow.server_data(payload_for_wire(100));
  bench.wait_sent();
  bench.run_for(20 * US);
  const uint64_t lookups = bench.read_counter(counter::lookup(counter::LOOKUPS));

  const IpAddress client_ip = mapped(flow.client_ip), server_ip = mapped(flow.server_ip);
  auto v6_segment = [&](bool from_client, uint8_t flags, size_t payload, bool vlan = false) {
    Segment s = from_client ? flow.from_client(flags, payload) : flow.from_server(flags, payload);
    s.ipv6 = true;
    s.source_ip = from_client ? client_ip : server_ip;
    s.destination_ip = from_client ? server_ip : client_ip;
    s.vlan = vlan;
    s.tci = vlan ? 0x0123 : 0;
    if (flags & FLAG_SYN) s.mss = 1440;
    return build_segment(s);
  };
  const Bytes syn = v6_segment(true, FLAG_SYN, 0);
  const Bytes client_data = v6_segment(true, FLAG_ACK | FLAG_PSH, 300);
  const Bytes server_data = v6_segment(false, FLAG_ACK | FLAG_PSH, 300);
  Segment udp;
  udp.ipv6 = true;
  udp.protocol = 17;
  udp.destination = flow.server_mac;
  udp.source = flow.client_mac;
  udp.source_ip = client_ip;
  udp.destination_ip = server_ip;
  udp.source_port = flow.client_tcp;
  udp.destination_port = flow.server_tcp;
  udp.payload.assign(120, 0x3C);
  const Bytes client_udp = build_segment(udp);
  std::swap(udp.destination, udp.source);
  std::swap(udp.source_ip, udp.destination_ip);
  std::swap(udp.source_port, udp.destination_port);
  const Bytes server_udp = build_segment(udp);

  // Client IPv6 that is not TCP, nor may carry it: bridged
  Bytes echo = {128, 0, 0, 0, 0x12, 0x34, 0, 1};
  echo.resize(64, 0xA5);
  Bytes version_four = syn;
  version_four[14] = 0x40;
  const std::vector<Bytes> client_bridged = {
      client_udp,
      ipv6_frame(flow.server_mac, flow.client_mac, client_ip, server_ip, ICMPV6, echo),
      icmpv6_error(flow.server_mac, flow.client_mac, 2, server_data, 40 + 20),
      ipv6_frame(flow.server_mac, flow.client_mac, client_ip, server_ip, NO_NEXT, Bytes(40, 0)),
      ipv6_frame(flow.server_mac, flow.client_mac, client_ip, server_ip, ESP, Bytes(80, 0x77)),
      version_four,
  };

  // Client IPv6 that is or may be TCP: unchecked. The listener query carries a hop-by-hop header.
  Bytes query_options = {ICMPV6, 0, 5, 2, 0, 0, 1, 0};
  Bytes query = {130, 0, 0, 0, 0x27, 0x10, 0, 0};
  query.resize(24, 0);
  query_options.insert(query_options.end(), query.begin(), query.end());
  IpAddress all_nodes = ipv6(0xFF02, 1), link_local = ipv6(0xFE80, 0x11);
  Bytes listener_query = ipv6_frame(Mac{0x33, 0x33, 0, 0, 0, 1}, flow.client_mac, link_local, all_nodes, HOP_BY_HOP,
                                    query_options, 1);
  {
    // ICMPv6 checksum behind the hop-by-hop header, over the pseudo-header of the final destination
    const size_t icmp = 14 + 40 + 8;
    uint32_t sum = add_words(0, link_local.data(), 16);
    sum = add_words(sum, all_nodes.data(), 16);
    sum += 24 + ICMPV6;
    put16(listener_query, icmp + 2, uint16_t(~fold(add_words(sum, &listener_query[icmp], 24))));
  }
  std::vector<Bytes> unchecked = {syn, client_data, v6_segment(true, FLAG_SYN, 0, true), listener_query,
                                  v6_segment(true, FLAG_RST | FLAG_ACK, 0)};
  for (uint8_t type : {HOP_BY_HOP, ROUTING, FRAGMENT, DESTINATION, MOBILITY, HIP, SHIM6, uint8_t(253), uint8_t(254)})
    unchecked.push_back(with_extension(syn, type));
  const Bytes bad_syn = v6_segment(true, FLAG_SYN, 20);
  SendOptions bad;
  bad.good_fcs = false;

  // Server IPv6, TCP included: bridged
  const std::vector<Bytes> server_bridged = {
      v6_segment(false, FLAG_SYN | FLAG_ACK, 0),
      server_data,
      v6_segment(false, FLAG_RST | FLAG_ACK, 0),
      v6_segment(false, FLAG_FIN | FLAG_ACK, 0, true),
      with_extension(server_data, FRAGMENT),
      with_extension(server_data, HOP_BY_HOP),
      server_udp,
      icmpv6_error(flow.client_mac, flow.server_mac, 3, client_data, 40 + 20),
  };

  // Policy bit clear
  size_t client_mark = bench.transmit_mark(client), server_mark = bench.transmit_mark(server);
  for (const Bytes& frame : client_bridged) bench.send(client, frame);
  for (const Bytes& frame : unchecked) bench.send(client, frame);
  bench.send(client, bad_syn, bad);
  for (const Bytes& frame : server_bridged) bench.send(server, frame);
  bench.wait_sent();
  bench.run_for(30 * US);
  for (size_t i = 0; i < client_bridged.size(); ++i)
    bench.check(left_unchanged(bench, server, server_mark, client_bridged[i]), "IPv6",
                "client IPv6 frame " + std::to_string(i) + " that carries no TCP was not bridged unchanged");
  for (size_t i = 0; i < server_bridged.size(); ++i)
    bench.check(left_unchanged(bench, client, client_mark, server_bridged[i]), "IPv6",
                "server IPv6 frame " + std::to_string(i) + " was not bridged unchanged");
  for (size_t i = 0; i < unchecked.size(); ++i)
    bench.check(!left_unchanged(bench, server, server_mark, unchecked[i]), "unchecked TCP",
                "unchecked client IPv6 frame " + std::to_string(i) + " reached the server with the policy bit clear");
  bench.check(bench.transmit_mark(server) - server_mark == client_bridged.size(), "unchecked TCP",
              std::to_string(bench.transmit_mark(server) - server_mark) + " frames left the server port, " +
                  std::to_string(client_bridged.size()) + " were bridged to it");
  bench.check(bench.transmit_mark(client) - client_mark == server_bridged.size(), "unchecked TCP",
              "the client port sent a frame besides the bridged ones, so an IPv6 segment was answered");
  expect_counter(bench, counter::port(client, counter::UNCHECKED_TCP), unchecked.size() + 1);
  expect_counter(bench, counter::port(server, counter::UNCHECKED_TCP), 0);
  expect_counter(bench, counter::lookup(counter::LOOKUPS), lookups);

  // Policy bit set: each unchecked frame passes unchanged, the bad one with its FCS complemented.
  bench.write_register(reg::link(link, reg::LINK_POLICY), 3);
  server_mark = bench.transmit_mark(server);
  for (const Bytes& frame : unchecked) bench.send(client, frame);
  bench.send(client, bad_syn, bad);
  bench.wait_sent();
  bench.run_for(30 * US);
  for (size_t i = 0; i < unchecked.size(); ++i)
    bench.check(left_unchanged(bench, server, server_mark, unchecked[i]), "unchecked TCP",
                "unchecked client IPv6 frame " + std::to_string(i) + " did not pass unchanged with the policy bit set");
  bench.check(left_unchanged(bench, server, server_mark, bad_syn, false), "unchecked TCP",
              "the bad-FCS IPv6 SYN did not pass with its FCS complemented");
  expect_counter(bench, counter::port(client, counter::UNCHECKED_TCP), 2 * (unchecked.size() + 1));

  // An IPv6 connection through the passing link crosses unchanged both ways, never answered by the
  // proxy and never spliced.
  client_mark = bench.transmit_mark(client);
  server_mark = bench.transmit_mark(server);
  const std::vector<std::pair<bool, Bytes>> connection = {
      {true, syn},
      {false, v6_segment(false, FLAG_SYN | FLAG_ACK, 0)},
      {true, v6_segment(true, FLAG_ACK, 0)},
      {true, client_data},
      {false, server_data},
      {true, v6_segment(true, FLAG_FIN | FLAG_ACK, 0)},
      {false, v6_segment(false, FLAG_FIN | FLAG_ACK, 0)},
  };
  for (auto& [from_client, frame] : connection) {
    const int in = from_client ? client : server;
    const size_t mark = bench.transmit_mark(in ^ 4);
    bench.send(in, frame);
    bench.wait_transmit(in ^ 4, mark, [&](const TransmitRecord& r) { return r.data == frame; }, 50 * US,
                        "an IPv6 segment of the passed connection");
  }
  bench.run_for(20 * US);
  bench.check(bench.transmit_mark(client) - client_mark == 3 && bench.transmit_mark(server) - server_mark == 4,
              "unchecked TCP", "the proxy added frames to the passed IPv6 connection");
  expect_counter(bench, counter::link(link, counter::SYN_RECEIVED), 1);
  expect_counter(bench, counter::lookup(counter::LOOKUPS), lookups);

  // A link without the proxy bridges client IPv6 TCP and counts nothing as unchecked.
  TcpFlow unproxied(bench, 3, 2);
  Segment plain = unproxied.from_client(FLAG_SYN);
  plain.ipv6 = true;
  plain.source_ip = ipv6(0x2001, 0x31);
  plain.destination_ip = ipv6(0x2001, 0x71);
  plain.mss = 1440;
  const Bytes unproxied_syn = build_segment(plain);
  const size_t mark = bench.transmit_mark(7);
  bench.send(3, unproxied_syn);
  bench.wait_transmit(7, mark, [&](const TransmitRecord& r) { return r.data == unproxied_syn; }, 50 * US,
                      "a client IPv6 SYN bridged by a link without the proxy");
  expect_counter(bench, counter::port(3, counter::UNCHECKED_TCP), 0);

  // The IPv4 flow is still spliced.
  flow.client_data(payload_for_wire(64));
  flow.server_data(payload_for_wire(64));
  bench.wait_sent();
}
