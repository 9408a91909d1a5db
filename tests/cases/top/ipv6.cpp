// IPv6 in the dual-stack variant: handshakes, splicing, floods, resets, ICMPv6 errors and the header walk
#include <algorithm>

#include "cases.h"

using namespace tb;

namespace {

constexpr uint8_t HOP_BY_HOP = 0, TCP = 6, UDP = 17, ROUTING = 43, FRAGMENT = 44, ESP = 50, ICMPV6 = 58,
                  NO_NEXT = 59, DESTINATION = 60, MOBILITY = 135, HIP = 139, SHIM6 = 140;
constexpr uint16_t MSS_TABLE[4] = {536, 1220, 1440, 1460};
constexpr uint16_t SYNACK_WINDOW = 16384, SYN_WINDOW = 65535;

uint16_t get16(const Bytes& bytes, size_t at) { return uint16_t(bytes[at] << 8 | bytes[at + 1]); }

uint32_t get32(const Bytes& bytes, size_t at) { return uint32_t(get16(bytes, at)) << 16 | get16(bytes, at + 2); }

size_t ip_start(const Bytes& frame) { return get16(frame, 12) == ETHERTYPE_VLAN ? 18 : 14; }

void expect_counter(Bench& bench, int index, uint64_t expected) {
  const uint64_t value = bench.read_counter(index);
  bench.check(value == expected, "counter",
              counter::name(index) + " reads " + std::to_string(value) + ", the rule gives " +
                  std::to_string(expected));
}

// A frame that left the port after the mark exactly as it was sent, padding aside
bool left_unchanged(Bench& bench, int port, size_t mark, const Bytes& frame, bool good = true) {
  Bytes padded = frame;
  if (padded.size() < MINIMUM_FRAME) padded.resize(MINIMUM_FRAME, 0);
  const auto& records = bench.transmitted(port);
  return std::any_of(records.begin() + long(mark), records.end(),
                     [&](const TransmitRecord& r) { return r.data == padded && r.good == good; });
}

// TCP payload of an IPv6 segment of the flow that is this long on the wire untagged, FCS
// included, or tagged as long unless it is a minimum frame (78 and 79 bytes), which a tag lengthens
size_t ipv6_payload(const TcpFlow& flow, size_t wire) {
  return payload_for_wire(wire, flow.vlan && wire > 79, true);
}

TcpFlow ipv6_flow(Bench& bench, int link, int index, bool vlan = false, uint16_t tci = 0) {
  TcpFlow flow(bench, link, index, vlan, tci);
  flow.use_ipv6();
  return flow;
}

// Extension headers, each with its next header and its length in 8-byte units after the first 8
Bytes extension(uint8_t next, size_t length) {
  Bytes header(length, 0);
  header[0] = next;
  header[1] = uint8_t(length / 8 - 1);
  if (length >= 8) {
    header[2] = 1;  // PadN, or the routing type
    header[3] = uint8_t(length - 4);
  }
  return header;
}

Bytes routing(uint8_t next, uint8_t segments_left) {
  Bytes header = {next, 2, 4, segments_left, 0, 0, 0, 0};  // segment routing header, one 16-byte segment
  for (int i = 0; i < 16; ++i) header.push_back(uint8_t(0x20 + i));
  return header;
}

Bytes fragment(uint8_t next, uint16_t offset_and_flags) {
  return {next, 0, uint8_t(offset_and_flags >> 8), uint8_t(offset_and_flags), 0x0B, 0xAD, 0xF0, 0x0D};
}

// The flow's segments carry this chain of extension headers, given by type and header
void set_extensions(TcpFlow& flow, const std::vector<std::pair<uint8_t, Bytes>>& chain) {
  flow.extensions.clear();
  for (size_t i = 0; i < chain.size(); ++i) {
    Bytes header = chain[i].second;
    header[0] = i + 1 < chain.size() ? chain[i + 1].first : TCP;
    flow.extensions.insert(flow.extensions.end(), header.begin(), header.end());
  }
  flow.extension_type = chain.empty() ? 0 : chain.front().first;
}

// Frames built by the proxy, by the specification's table
enum class Built { SynAck, Syn, Ack, RstToServer, RstToClient };

const char* built_name(Built kind) {
  switch (kind) {
    case Built::SynAck: return "SYN-ACK";
    case Built::Syn: return "SYN to the server";
    case Built::Ack: return "ACK to the server";
    case Built::RstToServer: return "RST to the server";
    case Built::RstToClient: return "RST to the client";
  }
  return "";
}

uint32_t mss_index(int mss) {
  uint32_t index = 0;
  for (uint32_t i = 1; i < 4; ++i)
    if (mss >= 0 && MSS_TABLE[i] <= mss) index = i;
  return index;
}

// Every field of a built IPv6 frame that the specification fixes, apart from the TCP checksum,
// which the bench checks on every frame
void check_built(Bench& bench, const TransmitRecord& record, const TcpFlow& flow, Built kind) {
  const Bytes& f = record.data;
  const std::string what = std::string(built_name(kind)) + " of IPv6 flow " + std::to_string(flow.client_tcp);
  const bool to_client = kind == Built::SynAck || kind == Built::RstToClient;
  const bool with_mss = kind == Built::SynAck || kind == Built::Syn;
  const size_t ip = flow.vlan ? 18 : 14, tcp = ip + 40;
  if (f.size() < tcp + 20 || get16(f, ip - 2) != ETHERTYPE_IPV6) {
    bench.fail("built IPv6", what + " is not an IPv6 frame: " + describe(f));
    return;
  }
  const Mac& destination = to_client ? flow.client_mac : flow.server_mac;
  const Mac& source = to_client ? flow.server_mac : flow.client_mac;
  bench.check(std::equal(destination.begin(), destination.end(), f.begin()) &&
                  std::equal(source.begin(), source.end(), f.begin() + 6),
              "built IPv6", what + ": MAC addresses " + hex(f, 0, 12));
  bench.check(!flow.vlan || (get16(f, 12) == ETHERTYPE_VLAN && get16(f, 14) == flow.tci), "built IPv6",
              what + ": VLAN tag " + hex(f, 12, 4));
  bench.check(get32(f, ip) == 0x60000000, "built IPv6", what + ": version, traffic class and flow label " + hex(f, ip, 4));
  bench.check(get16(f, ip + 4) == (with_mss ? 24 : 20), "built IPv6",
              what + ": payload length " + std::to_string(get16(f, ip + 4)));
  bench.check(f[ip + 6] == TCP, "built IPv6", what + ": next header " + std::to_string(f[ip + 6]));
  bench.check(f[ip + 7] == 64, "built IPv6", what + ": hop limit " + std::to_string(f[ip + 7]));
  const IpAddress& from = to_client ? flow.server_ip : flow.client_ip;
  const IpAddress& to = to_client ? flow.client_ip : flow.server_ip;
  bench.check(std::equal(from.begin(), from.end(), f.begin() + long(ip + 8)) &&
                  std::equal(to.begin(), to.end(), f.begin() + long(ip + 24)),
              "built IPv6", what + ": addresses " + hex(f, ip + 8, 32));
  bench.check(get16(f, tcp) == (to_client ? flow.server_tcp : flow.client_tcp) &&
                  get16(f, tcp + 2) == (to_client ? flow.client_tcp : flow.server_tcp),
              "built IPv6", what + ": ports " + hex(f, tcp, 4));

  uint32_t sequence = 0, acknowledgment = 0;
  uint8_t flags = 0;
  uint16_t window = 0;
  switch (kind) {
    case Built::SynAck:
      sequence = flow.cookie, acknowledgment = flow.client_isn + 1, flags = FLAG_SYN | FLAG_ACK;
      window = SYNACK_WINDOW;
      break;
    case Built::Syn: sequence = flow.client_isn, flags = FLAG_SYN, window = SYN_WINDOW; break;
    case Built::Ack:
      sequence = flow.client_isn + 1, acknowledgment = flow.server_isn + 1, flags = FLAG_ACK, window = SYN_WINDOW;
      break;
    case Built::RstToServer: sequence = flow.client_isn + 1, flags = FLAG_RST; break;
    case Built::RstToClient:
      sequence = flow.cookie + 1, acknowledgment = flow.client_isn + 1, flags = FLAG_RST | FLAG_ACK;
      break;
  }
  bench.check(get32(f, tcp + 4) == sequence, "built IPv6", what + ": seq " + hex(f, tcp + 4, 4));
  bench.check(get32(f, tcp + 8) == acknowledgment, "built IPv6", what + ": ack " + hex(f, tcp + 8, 4));
  bench.check(f[tcp + 12] == (with_mss ? 0x60 : 0x50) && f[tcp + 13] == flags, "built IPv6",
              what + ": data offset and flags " + hex(f, tcp + 12, 2));
  bench.check(get16(f, tcp + 14) == window && get16(f, tcp + 18) == 0, "built IPv6",
              what + ": window and urgent pointer " + hex(f, tcp + 14, 6));
  if (with_mss) {
    const uint32_t index = flow.cookie >> 27 & 3;
    bench.check(kind != Built::SynAck || index == mss_index(flow.mss), "built IPv6",
                what + ": cookie MSS index " + std::to_string(index) + " for an MSS of " + std::to_string(flow.mss));
    bench.check(get16(f, tcp + 20) == 0x0204 && get16(f, tcp + 22) == MSS_TABLE[index], "built IPv6",
                what + ": MSS option " + hex(f, tcp + 20, 4));
  }
}

const TransmitRecord* find_frame(Bench& bench, int port, size_t mark,
                                 const std::function<bool(const TransmitRecord&)>& match) {
  const auto& records = bench.transmitted(port);
  for (size_t i = mark; i < records.size(); ++i)
    if (match(records[i])) return &records[i];
  return nullptr;
}

// Sequence number of a server segment of the flow as it left the client port
uint32_t sequence_at_client(Bench& bench, const TcpFlow& flow, int input, const std::string& what) {
  const TransmitRecord& record = bench.wait_transmit(
      flow.client_port(), 0, [&](const TransmitRecord& r) { return r.origin == input; }, 50 * US, what);
  Segment s;
  parse_segment(record.data, s);
  return s.sequence;
}

}  // namespace

// Handshakes

TB_DUAL_CASE(ipv6_handshake_all_links, 4.0, IPV6_WALK | IPV6_HANDSHAKE,
             "IPv6 handshakes on all four links, one tagged, with four MSS options: the SYN-ACK, SYN and ACK built "
             "as the specification gives them, then data both ways and both FINs") {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  const int mss[LINKS] = {1460, 1300, 536, 9000};
  std::vector<TcpFlow> flows;
  for (int link = 0; link < LINKS; ++link) {
    flows.push_back(ipv6_flow(bench, link, 1 + link, link == 2, 0x0123));
    flows.back().mss = mss[link];
  }
  for (auto& flow : flows) check_built(bench, flow.syn(), flow, Built::SynAck);
  for (auto& flow : flows) check_built(bench, flow.ack(), flow, Built::Syn);
  for (auto& flow : flows) check_built(bench, flow.server_synack(), flow, Built::Ack);
  for (auto& flow : flows) {
    flow.client_data(ipv6_payload(flow, 78));
    flow.server_data(ipv6_payload(flow, 1518));
    flow.client_data(ipv6_payload(flow, 1518));
    flow.server_data(ipv6_payload(flow, 79));
  }
  bench.wait_sent();
  for (auto& flow : flows) {
    flow.client_flags(FLAG_FIN | FLAG_ACK);
    flow.server_flags(FLAG_FIN | FLAG_ACK);
  }
  bench.wait_quiet();
  for (int link = 0; link < LINKS; ++link) {
    expect_counter(bench, counter::link(link, counter::SYNACK_SENT), 1);
    expect_counter(bench, counter::link(link, counter::CONTEXT_OPENED), 1);
    expect_counter(bench, counter::link(link, counter::SERVER_SYNACK), 1);
  }
}

TB_DUAL_CASE(ipv6_splice_data_78_1518, 4.0, IPV6_WALK | IPV6_HANDSHAKE,
             "Spliced IPv6 data both ways in minimum frames (78 bytes, no payload, and 79 bytes) and 1,518-byte "
             "frames, tagged and untagged, each segment shifted by the flow's offset") {
  bench.power_up();
  bench.configure();
  TcpFlow plain = ipv6_flow(bench, 0, 1);
  TcpFlow tagged = ipv6_flow(bench, 1, 2, true, 0x0FFE);
  plain.open();
  tagged.open();
  for (auto* flow : {&plain, &tagged}) {
    for (size_t bytes : {78, 1518, 79, 1518, 1518, 78, 79}) {
      const size_t payload = ipv6_payload(*flow, bytes);
      const uint32_t sequence = flow->server_next;
      flow->client_data(payload);
      const int id = flow->server_data(payload);
      bench.check(sequence_at_client(bench, *flow, id, "spliced IPv6 server data") == sequence - flow->delta(),
                  "splice", "IPv6 server data not shifted by the flow's offset");
    }
  }
  bench.wait_sent();
  plain.client_flags(FLAG_FIN | FLAG_ACK);
  plain.server_flags(FLAG_FIN | FLAG_ACK);
  bench.wait_quiet();
  char text[96];
  snprintf(text, sizeof text, "worst pin-to-pin latency: frames up to 60 bytes %.3f us, longer %.3f us",
           to_us(bench.maximum_latency(true)), to_us(bench.maximum_latency(false)));
  bench.note(text);
}

TB_DUAL_CASE(ipv6_syn_flood, 4.0, IPV6_WALK | IPV6_HANDSHAKE,
             "256 IPv6 SYNs at line rate on one link, each counted and answered or its SYN-ACK dropped and counted, "
             "while IPv6 handshakes open on another link, and a handshake on the flooded link after it") {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  auto& random = bench.random();
  const int mss_choices[] = {-1, 500, 536, 1300, 1440, 1460, 9000};
  for (int i = 0; i < 256; ++i) {
    Segment s;
    s.ipv6 = true;
    s.destination = mac(0x20);
    s.source = mac(uint8_t(0x80 + i % 64));
    s.source_ip = ipv6(0x2001, uint16_t(0x1800 + i));
    s.source_ip[2] = 0x0D, s.source_ip[3] = 0xB8, s.source_ip[9] = uint8_t(random());
    s.destination_ip = ipv6(0x2001, 0x10);
    s.source_port = uint16_t(1024 + random() % 60000);
    s.destination_port = 443;
    s.sequence = uint32_t(random());
    s.flags = FLAG_SYN;
    s.window = 64240;
    s.mss = mss_choices[i % 7];
    bench.send(0, build_segment(s));
  }
  TcpFlow other = ipv6_flow(bench, 2, 1);
  other.open();
  other.client_data(ipv6_payload(other, 88));
  bench.wait_sent();
  TcpFlow after = ipv6_flow(bench, 0, 300);
  after.open();
  after.client_data(payload_for_wire(100, false, true));
  after.server_data(payload_for_wire(100, false, true));
  bench.wait_quiet();
  expect_counter(bench, counter::link(0, counter::SYN_RECEIVED), 257);
  const uint64_t answered = bench.read_counter(counter::link(0, counter::SYNACK_SENT));
  const uint64_t dropped = bench.read_counter(counter::link(0, counter::SYNACK_DROPS));
  bench.check(answered + dropped == 257, "flood",
              std::to_string(answered) + " SYN-ACKs sent and " + std::to_string(dropped) + " dropped for 257 SYNs");
  bench.note(std::to_string(answered) + " of 257 IPv6 SYNs answered, " + std::to_string(dropped) + " SYN-ACKs dropped");
}

// Resets

TB_DUAL_CASE(ipv6_client_rst, 4.0, IPV6_WALK | IPV6_HANDSHAKE,
             "Client RST of an IPv6 flow during the server handshake (RST to the server, the late SYN-ACK dropped, "
             "the cookie opening a new handshake) and on a spliced flow (spliced, then the tuple reopened by a new "
             "cookie ACK)") {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();

  // During the server handshake: an RST to the server, and the context freed
  TcpFlow pending = ipv6_flow(bench, 0, 1, true, 0x0042);
  pending.syn();
  pending.ack();
  size_t mark = bench.transmit_mark(pending.server_port());
  int id = pending.send_client(pending.from_client(FLAG_RST));
  check_built(bench, pending.await_answer(id, pending.server_port(), mark, FLAG_RST, false, "RST to the server"),
              pending, Built::RstToServer);
  bench.run_for(10 * US);
  mark = bench.transmit_mark(pending.server_port());
  pending.server_next = pending.server_isn;
  Segment late = pending.from_server(FLAG_SYN | FLAG_ACK);
  late.mss = 1460;
  pending.send_server(late);
  bench.wait_sent();
  bench.run_for(20 * US);
  bench.check(!find_frame(bench, pending.server_port(), mark,
                          [&](const TransmitRecord& r) { return pending.is_to_server(r, FLAG_ACK); }),
              "client RST", "the SYN-ACK of a handshake that the client reset was answered");
  expect_counter(bench, counter::link(0, counter::CLIENT_RST), 1);

  // The cookie is still valid, so the client's ACK opens the handshake again.
  pending.ack();
  pending.server_synack();
  pending.client_data(ipv6_payload(pending, 200));

  // On a spliced flow the RST is spliced and closes the entry from both sides.
  TcpFlow open = ipv6_flow(bench, 1, 2);
  open.open();
  open.client_data(payload_for_wire(100, false, true));
  open.server_data(payload_for_wire(100, false, true));
  bench.wait_sent();
  bench.run_for(10 * US);
  mark = bench.transmit_mark(open.server_port());
  open.client_flags(FLAG_RST | FLAG_ACK);
  const TransmitRecord& rst = bench.wait_transmit(
      open.server_port(), mark, [&](const TransmitRecord& r) { return open.is_to_server(r, FLAG_RST | FLAG_ACK); },
      50 * US, "client RST spliced to the server");
  Segment seen;
  parse_segment(rst.data, seen);
  bench.check(seen.acknowledgment == open.server_next, "client RST",
              "the client RST reached the server with its acknowledgment not in server space");
  bench.run_for(10 * US);

  // A new connection of the same tuple: its cookie ACK hits the closed entry and reopens it.
  TcpFlow again = ipv6_flow(bench, 1, 2);
  again.open();
  again.client_data(payload_for_wire(300, false, true));
  again.server_data(payload_for_wire(300, false, true));
  bench.wait_quiet();
  expect_counter(bench, counter::link(1, counter::REOPENED), 1);
}

TB_DUAL_CASE(ipv6_server_rst, 4.0, IPV6_WALK | IPV6_HANDSHAKE,
             "Server RST of an IPv6 flow in answer to the proxy's SYN (RST built toward the client, the cookie "
             "opening a new handshake) and on a spliced flow (spliced, later segments still spliced)") {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();

  TcpFlow refused = ipv6_flow(bench, 2, 1, true, 0x0ABC);
  refused.syn();
  refused.ack();
  Segment rst = refused.from_server(FLAG_RST | FLAG_ACK);
  rst.sequence = 0;
  rst.acknowledgment = refused.client_isn + 1;
  size_t mark = bench.transmit_mark(refused.client_port());
  refused.send_server(rst);
  check_built(bench,
              bench.wait_transmit(refused.client_port(), mark,
                                  [&](const TransmitRecord& r) { return refused.is_to_client(r, FLAG_RST | FLAG_ACK); },
                                  50 * US, "RST toward the client"),
              refused, Built::RstToClient);
  refused.ack();
  refused.server_synack();
  refused.client_data(ipv6_payload(refused, 79));

  TcpFlow open = ipv6_flow(bench, 3, 2);
  open.open();
  open.client_data(ipv6_payload(open, 79));
  bench.wait_sent();
  bench.run_for(10 * US);
  mark = bench.transmit_mark(open.client_port());
  const uint32_t sequence = open.server_next;
  open.server_flags(FLAG_RST | FLAG_ACK);
  const TransmitRecord& spliced = bench.wait_transmit(
      open.client_port(), mark, [&](const TransmitRecord& r) { return open.is_to_client(r, FLAG_RST | FLAG_ACK); },
      50 * US, "server RST spliced to the client");
  Segment seen;
  parse_segment(spliced.data, seen);
  bench.check(seen.sequence == sequence - open.delta(), "server RST",
              "the server RST reached the client with its sequence number not in cookie space");
  bench.wait_sent();
  bench.run_for(10 * US);
  open.client_data(ipv6_payload(open, 79));
  open.server_data(ipv6_payload(open, 79));
  bench.wait_quiet();
  expect_counter(bench, counter::link(2, counter::SERVER_RST), 1);
}

// ICMPv6 errors (R9)

namespace {

// An ICMPv6 error from a router toward the quoted packet's source, quoting the IPv6 header of an
// untagged segment frame whole and `quote` bytes of what follows it. The payload length covers
// the quote, and `trailing` bytes of the quoted packet follow it in the frame.
Bytes icmpv6_error(const Mac& destination, const Mac& source, uint8_t type, uint8_t code, const Bytes& quoted,
                   size_t quote, bool vlan = false, uint16_t tci = 0, size_t trailing = 0) {
  const size_t ip = ip_start(quoted);
  Bytes message = {type, code, 0, 0, 0, 0, uint8_t(type == 2 ? 0x05 : 0), uint8_t(type == 2 ? 0x00 : 0)};
  message.insert(message.end(), quoted.begin() + long(ip), quoted.begin() + long(ip + quote));
  const IpAddress router = ipv6(0x2001, 0xFFFE);
  IpAddress to{};
  std::copy(quoted.begin() + long(ip + 8), quoted.begin() + long(ip + 24), to.begin());
  uint32_t sum = add_words(add_words(0, router.data(), 16), to.data(), 16) + uint32_t(message.size()) + ICMPV6;
  put16(message, 2, uint16_t(~fold(add_words(sum, message.data(), message.size()))));

  Bytes frame(destination.begin(), destination.end());
  frame.insert(frame.end(), source.begin(), source.end());
  if (vlan) frame.insert(frame.end(), {0x81, 0x00, uint8_t(tci >> 8), uint8_t(tci)});
  frame.insert(frame.end(), {0x86, 0xDD, 0x60, 0, 0, 0, 0, 0, ICMPV6, 255});
  put16(frame, frame.size() - 4, uint16_t(message.size()));
  frame.insert(frame.end(), router.begin(), router.end());
  frame.insert(frame.end(), to.begin(), to.end());
  frame.insert(frame.end(), message.begin(), message.end());
  frame.insert(frame.end(), quoted.begin() + long(ip + quote), quoted.begin() + long(ip + quote + trailing));
  if (frame.size() < MINIMUM_FRAME) frame.resize(MINIMUM_FRAME, 0);
  return frame;
}

bool icmpv6_checksum_good(const Bytes& frame) {
  const size_t ip = ip_start(frame);
  const size_t length = get16(frame, ip + 4);
  uint32_t sum = add_words(0, &frame[ip + 8], 32) + uint32_t(length) + ICMPV6;
  return fold(add_words(sum, &frame[ip + 40], length)) == 0xFFFF;
}

const TransmitRecord& wait_icmpv6(Bench& bench, int port, size_t mark, const std::string& what) {
  return bench.wait_transmit(
      port, mark,
      [](const TransmitRecord& r) {
        const size_t ip = r.data.size() > 18 ? ip_start(r.data) : 14;
        return r.data.size() > ip + 48 && get16(r.data, ip - 2) == ETHERTYPE_IPV6 && r.data[ip + 6] == ICMPV6;
      },
      50 * US, what);
}

}  // namespace

TB_DUAL_CASE(icmpv6_errors_spliced, 4.0, IPV6_WALK | IPV6_HANDSHAKE | ICMPV6_REWRITE,
             "ICMPv6 destination unreachable, packet too big and time exceeded quoting a spliced IPv6 flow's "
             "segments from both sides, quoted 8, 14, 20 bytes and whole: the quoted sequence or acknowledgment "
             "number moved into the receiver's space and exactly one checksum patched; quotes cut short, "
             "extension headers, other types and other flows bridged unchanged (R9)") {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  TcpFlow flow = ipv6_flow(bench, 1, 1);
  TcpFlow tagged = ipv6_flow(bench, 2, 2, true, 0x0321);
  for (auto* f : {&flow, &tagged}) {
    f->open();
    f->client_data(ipv6_payload(*f, 100));
    f->server_data(ipv6_payload(*f, 1518));
  }
  bench.wait_sent();
  bench.run_for(20 * US);

  // A server segment as the client saw it, in cookie space, and as the server sent it
  Segment sent = flow.from_server(FLAG_ACK | FLAG_PSH, 1200);
  Segment seen = sent;
  seen.sequence = sent.sequence - flow.delta();
  const Bytes seen_frame = build_segment(seen), sent_frame = build_segment(sent);
  // A client segment as the server received it, in server space, and as the client sent it
  Segment client_sent = flow.from_client(FLAG_ACK | FLAG_PSH, 300);
  Segment received = client_sent;
  received.acknowledgment = client_sent.acknowledgment + flow.delta();
  const Bytes received_frame = build_segment(received), client_frame = build_segment(client_sent);
  const size_t icmp = 14 + 40, quoted_tcp = icmp + 8 + 40;

  // From a client-side router: the quoted sequence number goes back to server space.
  struct ToServer {
    uint8_t type;
    size_t tcp_bytes;
  };
  for (ToServer error : {ToServer{2, 8}, ToServer{1, 20 + 1200}, ToServer{3, 20}}) {
    const std::string what = "ICMPv6 type " + std::to_string(error.type) + " quoting " +
                             std::to_string(error.tcp_bytes) + " bytes toward the server";
    size_t mark = bench.transmit_mark(flow.server_port());
    const size_t quote = std::min<size_t>(40 + error.tcp_bytes, 1280 - 48);
    const Bytes error_frame = icmpv6_error(flow.server_mac, flow.client_mac, error.type, 0, seen_frame, quote);
    bench.send(flow.client_port(), error_frame);
    const TransmitRecord& out = wait_icmpv6(bench, flow.server_port(), mark, what);
    bench.check(get32(out.data, quoted_tcp + 4) == sent.sequence, "R9", what + ": quoted sequence number " +
                hex(out.data, quoted_tcp + 4, 4) + ", the server sent " + hex(sent_frame, 14 + 40 + 4, 4));
    bench.check(icmpv6_checksum_good(out.data), "R9", what + ": ICMPv6 checksum wrong");
    if (error.tcp_bytes >= 18)
      bench.check(get16(out.data, quoted_tcp + 16) == get16(sent_frame, 14 + 40 + 16), "R9",
                  what + ": quoted TCP checksum is not the one the server sent");
    else
      bench.check(get16(out.data, icmp + 2) != get16(error_frame, icmp + 2), "R9",
                  what + ": ICMPv6 checksum not patched");
  }

  // From a server-side router: the quoted acknowledgment number goes back to cookie space.
  for (ToServer error : {ToServer{3, 14}, ToServer{2, 20 + 300}, ToServer{1, 20}}) {
    const std::string what = "ICMPv6 type " + std::to_string(error.type) + " quoting " +
                             std::to_string(error.tcp_bytes) + " bytes toward the client";
    size_t mark = bench.transmit_mark(flow.client_port());
    bench.send(flow.server_port(),
               icmpv6_error(flow.client_mac, flow.server_mac, error.type, 0, received_frame, 40 + error.tcp_bytes));
    const TransmitRecord& out = wait_icmpv6(bench, flow.client_port(), mark, what);
    bench.check(get32(out.data, quoted_tcp + 8) == client_sent.acknowledgment, "R9",
                what + ": quoted acknowledgment number " + hex(out.data, quoted_tcp + 8, 4) + ", the client sent " +
                    hex(client_frame, 14 + 40 + 8, 4));
    bench.check(icmpv6_checksum_good(out.data), "R9", what + ": ICMPv6 checksum wrong");
    if (error.tcp_bytes >= 18)
      bench.check(get16(out.data, quoted_tcp + 16) == get16(client_frame, 14 + 40 + 16), "R9",
                  what + ": quoted TCP checksum is not the one the client sent");
  }

  // A tagged flow's packet too big, quoting the whole segment
  {
    Segment tagged_sent = tagged.from_server(FLAG_ACK | FLAG_PSH, 1000);
    Segment tagged_seen = tagged_sent;
    tagged_seen.sequence -= tagged.delta();
    tagged_seen.vlan = false;
    size_t mark = bench.transmit_mark(tagged.server_port());
    bench.send(tagged.client_port(), icmpv6_error(tagged.server_mac, tagged.client_mac, 2, 0,
                                                  build_segment(tagged_seen), 40 + 20 + 1000, true, tagged.tci));
    const TransmitRecord& out = wait_icmpv6(bench, tagged.server_port(), mark, "tagged packet too big");
    bench.check(get32(out.data, 4 + quoted_tcp + 4) == tagged_sent.sequence, "R9",
                "tagged packet too big: quoted sequence number not in server space");
    bench.check(icmpv6_checksum_good(out.data), "R9", "tagged packet too big: ICMPv6 checksum wrong");
  }
  bench.wait_sent();
  bench.run_for(20 * US);
  const uint64_t lookups = bench.read_counter(counter::lookup(counter::LOOKUPS));

  // Bridged unchanged without a lookup
  Segment without_ack = client_sent;
  without_ack.flags = FLAG_PSH;
  without_ack.acknowledgment = 0;
  Segment with_options = seen;
  with_options.extensions = extension(TCP, 8);
  with_options.extension_type = HOP_BY_HOP;
  Bytes behind_option = icmpv6_error(flow.server_mac, flow.client_mac, 2, 0, seen_frame, 40 + 20);
  {
    // A destination options header in front of the ICMPv6 header
    Bytes option = extension(ICMPV6, 8);
    behind_option.insert(behind_option.begin() + long(icmp), option.begin(), option.end());
    behind_option[14 + 6] = DESTINATION;
    put16(behind_option, 14 + 4, uint16_t(get16(behind_option, 14 + 4) + 8));
  }
  const std::vector<std::pair<int, Bytes>> bridged = {
      {flow.client_port(), icmpv6_error(flow.server_mac, flow.client_mac, 2, 0, seen_frame, 39)},
      {flow.client_port(), icmpv6_error(flow.server_mac, flow.client_mac, 2, 0, seen_frame, 40 + 6)},
      {flow.client_port(), icmpv6_error(flow.server_mac, flow.client_mac, 2, 0, seen_frame, 40 + 6, false, 0, 14)},
      {flow.client_port(), icmpv6_error(flow.server_mac, flow.client_mac, 4, 0, seen_frame, 40 + 20)},
      {flow.client_port(), icmpv6_error(flow.server_mac, flow.client_mac, 2, 0, build_segment(with_options), 48 + 20)},
      {flow.client_port(), behind_option},
      {flow.server_port(), icmpv6_error(flow.client_mac, flow.server_mac, 3, 0, received_frame, 40 + 12)},
      {flow.server_port(), icmpv6_error(flow.client_mac, flow.server_mac, 3, 0, received_frame, 40 + 12, false, 0, 8)},
      {flow.server_port(), icmpv6_error(flow.client_mac, flow.server_mac, 1, 0, build_segment(without_ack), 40 + 20)},
      {flow.server_port(), icmpv6_error(flow.client_mac, flow.server_mac, 129, 0, received_frame, 40 + 20)},
  };
  std::array<size_t, PORTS> marks{};
  for (int p = 0; p < PORTS; ++p) marks[size_t(p)] = bench.transmit_mark(p);
  for (auto& [port, frame] : bridged) bench.send(port, frame);
  bench.wait_sent();
  bench.run_for(30 * US);
  for (size_t i = 0; i < bridged.size(); ++i) {
    const int to = bridged[i].first ^ 4;
    bench.check(left_unchanged(bench, to, marks[size_t(to)], bridged[i].second), "R9",
                "ICMPv6 frame " + std::to_string(i) + " that the rule does not cover was not bridged unchanged");
  }
  expect_counter(bench, counter::lookup(counter::LOOKUPS), lookups);

  // An error for another flow is looked up, misses and is bridged unchanged.
  Segment stranger = seen;
  stranger.destination_port = uint16_t(stranger.destination_port + 1);
  const Bytes stranger_error = icmpv6_error(flow.server_mac, flow.client_mac, 2, 0, build_segment(stranger), 40 + 8);
  size_t mark = bench.transmit_mark(flow.server_port());
  bench.send(flow.client_port(), stranger_error);
  bench.wait_sent();
  bench.run_for(20 * US);
  bench.check(left_unchanged(bench, flow.server_port(), mark, stranger_error), "R9",
              "an ICMPv6 error for another flow was not bridged unchanged");
  expect_counter(bench, counter::lookup(counter::LOOKUPS), lookups + 1);
  expect_counter(bench, counter::link(1, counter::ICMP_REWRITTEN), 6);
  expect_counter(bench, counter::link(2, counter::ICMP_REWRITTEN), 1);
}

// The IPv6 header walk

TB_DUAL_CASE(ipv6_extension_headers, 4.0, IPV6_WALK | IPV6_HANDSHAKE,
             "IPv6 flows whose every segment carries extension headers that the walk follows (hop-by-hop, a "
             "routing header with no segments left, destination options, a TCP header at byte 120): answered "
             "with built frames that carry none, spliced both ways; a server segment whose TCP header starts at "
             "byte 128 bridged unshifted") {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  std::vector<TcpFlow> flows;
  for (int link = 0; link < LINKS; ++link) flows.push_back(ipv6_flow(bench, link, 1 + link, link == 2, 0x0456));
  set_extensions(flows[0], {{HOP_BY_HOP, extension(0, 8)}});
  set_extensions(flows[1], {{HOP_BY_HOP, extension(0, 8)}, {ROUTING, routing(0, 0)}, {DESTINATION, extension(0, 8)}});
  set_extensions(flows[2], {{DESTINATION, extension(0, 16)}});
  set_extensions(flows[3], {{HOP_BY_HOP, extension(0, 8)}, {DESTINATION, extension(0, 112)}});

  for (auto& flow : flows) check_built(bench, flow.syn(), flow, Built::SynAck);
  for (auto& flow : flows) check_built(bench, flow.ack(), flow, Built::Syn);
  for (auto& flow : flows) check_built(bench, flow.server_synack(), flow, Built::Ack);
  for (auto& flow : flows) {
    const size_t headers = flow.extensions.size();
    for (size_t bytes : {size_t(79), size_t(1518)}) {
      const size_t bare = ipv6_payload(flow, bytes);
      const size_t payload = bare > headers ? bare - headers : 1;
      size_t server_mark = bench.transmit_mark(flow.server_port());
      const uint32_t acknowledgment = flow.server_next;
      flow.client_data(payload);
      const TransmitRecord& up = bench.wait_transmit(
          flow.server_port(), server_mark,
          [&](const TransmitRecord& r) { return flow.is_to_server(r, FLAG_ACK | FLAG_PSH); }, 50 * US,
          "client data behind extension headers");
      Segment s;
      parse_segment(up.data, s);
      bench.check(s.acknowledgment == acknowledgment && s.extensions == flow.extensions, "walk",
                  "client data behind extension headers not spliced in place: " + describe(up.data));
      const uint32_t sequence = flow.server_next;
      const int id = flow.server_data(payload);
      bench.check(sequence_at_client(bench, flow, id, "server data behind extension headers") ==
                      sequence - flow.delta(),
                  "walk", "server data behind extension headers not shifted by the flow's offset");
    }
  }

  // From the server side a TCP header at byte 128 is past the walk: bridged, so not shifted.
  TcpFlow& far = flows[3];
  const Bytes saved = far.extensions;
  const uint8_t saved_type = far.extension_type;
  set_extensions(far, {{DESTINATION, extension(0, 120)}, {DESTINATION, extension(0, 8)}});
  size_t mark = bench.transmit_mark(far.client_port());
  const int id = far.server_data(200);
  bench.wait_sent();
  bench.run_for(20 * US);
  bench.check(left_unchanged(bench, far.client_port(), mark, bench.input(id).frame), "walk",
              "a server segment with its TCP header at byte 128 was not bridged unchanged");
  far.extensions = saved;
  far.extension_type = saved_type;

  for (auto& flow : flows) {
    flow.client_flags(FLAG_FIN | FLAG_ACK);
    flow.server_flags(FLAG_FIN | FLAG_ACK);
  }
  bench.wait_quiet();
  for (int link = 0; link < LINKS; ++link) expect_counter(bench, counter::port(link, counter::UNCHECKED_TCP), 0);
}

TB_DUAL_CASE(ipv6_unchecked_forms, 4.0, IPV6_WALK,
             "Client IPv6 that the walk cannot follow to TCP (fragment headers over TCP at any offset, routing "
             "headers with segments left, a TCP header or extension header at byte 128, mobility, HIP, shim6 and "
             "the experimental headers): dropped and counted with the policy bit clear, passed unchanged with it "
             "set; chains ending in UDP, ESP or no next header, and a malformed chain, bridged; SYNs that the walk "
             "accepts consumed, never passed; the same forms from the server side bridged") {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  const int link = 3, client = link, server = link + 4;
  TcpFlow flow = ipv6_flow(bench, link, 1);
  flow.client_next = flow.client_isn;
  auto syn_behind = [&](const std::vector<std::pair<uint8_t, Bytes>>& chain, bool vlan = false) {
    TcpFlow copy = flow;
    copy.vlan = vlan;
    copy.tci = 0x0077;
    set_extensions(copy, chain);
    Segment s = copy.from_client(FLAG_SYN);
    s.mss = 1440;
    return build_segment(s);
  };
  auto udp_behind = [&](const std::vector<std::pair<uint8_t, Bytes>>& chain) {
    TcpFlow copy = flow;
    set_extensions(copy, chain);
    Segment s = copy.from_client(0, 40);
    s.protocol = UDP;
    if (!s.extensions.empty()) {
      // the last header's next header is UDP
      size_t at = 0, last = 0;
      while (at < s.extensions.size()) last = at, at += (size_t(s.extensions[at + 1]) + 1) * 8;
      s.extensions[last] = UDP;
    }
    return build_segment(s);
  };
  auto with_next = [](Bytes frame, size_t header, uint8_t next) {
    frame[header] = next;
    return frame;
  };

  const Bytes plain_syn = syn_behind({});
  const std::vector<Bytes> unchecked = {
      syn_behind({{FRAGMENT, fragment(0, 0x0000)}}),
      syn_behind({{FRAGMENT, fragment(0, 0x00C8)}}),
      syn_behind({{HOP_BY_HOP, extension(0, 8)}, {FRAGMENT, fragment(0, 0x0001)}}),
      syn_behind({{FRAGMENT, fragment(0, 0x0001)}, {DESTINATION, extension(0, 8)}}),
      syn_behind({{FRAGMENT, fragment(0, 0x0001)}}, true),
      syn_behind({{ROUTING, routing(0, 2)}}),
      syn_behind({{HOP_BY_HOP, extension(0, 8)}, {ROUTING, routing(0, 1)}}),
      syn_behind({{HOP_BY_HOP, extension(0, 8)}, {DESTINATION, extension(0, 112)}, {DESTINATION, extension(0, 8)}}),
      syn_behind({{DESTINATION, extension(0, 128)}}),
      syn_behind({{DESTINATION, extension(0, 128)}, {DESTINATION, extension(0, 8)}}),
      with_next(plain_syn, 14 + 6, MOBILITY),
      with_next(syn_behind({{HOP_BY_HOP, extension(0, 8)}}), 14 + 40, HIP),
      with_next(plain_syn, 14 + 6, SHIM6),
      with_next(syn_behind({{DESTINATION, extension(0, 8)}}), 14 + 40, 253),
      with_next(plain_syn, 14 + 6, 254),
  };

  // Not TCP, nor able to carry it: bridged. The malformed chain's second header starts at the end
  // of the payload length, with the rest of the frame behind it.
  Bytes malformed = syn_behind({{HOP_BY_HOP, extension(0, 8)}, {DESTINATION, extension(0, 8)}});
  put16(malformed, 14 + 4, 8 + 2);
  const std::vector<Bytes> bridged = {
      udp_behind({{FRAGMENT, fragment(0, 0x0001)}}),
      udp_behind({{HOP_BY_HOP, extension(0, 8)}}),
      udp_behind({{ROUTING, routing(0, 0)}, {DESTINATION, extension(0, 8)}}),
      with_next(syn_behind({{HOP_BY_HOP, extension(0, 8)}}), 14 + 40, ESP),
      with_next(syn_behind({{DESTINATION, extension(0, 8)}}), 14 + 40, NO_NEXT),
      malformed,
  };

  // TCP that the walk reaches: consumed as a SYN, never bridged
  const std::vector<Bytes> accepted = {
      syn_behind({{HOP_BY_HOP, extension(0, 8)}, {DESTINATION, extension(0, 112)}}),
      syn_behind({{ROUTING, routing(0, 0)}}),
  };

  // The same unchecked forms from the server side are bridged.
  std::vector<Bytes> from_server;
  for (size_t i : {size_t(0), size_t(5), size_t(8), size_t(10)}) {
    Bytes frame = unchecked[i];
    std::swap_ranges(frame.begin(), frame.begin() + 6, frame.begin() + 6);
    std::swap_ranges(frame.begin() + 22, frame.begin() + 38, frame.begin() + 38);
    from_server.push_back(frame);
  }

  const bool answered = built_rules().ipv6_handshake;
  for (int pass = 0; pass < 2; ++pass) {
    const bool policy = pass == 1;
    if (policy) bench.write_register(reg::link(link, reg::LINK_POLICY), 3);
    const size_t client_mark = bench.transmit_mark(client), server_mark = bench.transmit_mark(server);
    for (const Bytes& frame : unchecked) bench.send(client, frame);
    for (const Bytes& frame : bridged) bench.send(client, frame);
    for (const Bytes& frame : accepted) bench.send(client, frame);
    for (const Bytes& frame : from_server) bench.send(server, frame);
    bench.wait_sent();
    bench.run_for(30 * US);
    const std::string phase = policy ? " with the policy bit set" : " with the policy bit clear";
    for (size_t i = 0; i < unchecked.size(); ++i)
      bench.check(left_unchanged(bench, server, server_mark, unchecked[i]) == policy, "unchecked TCP",
                  "unchecked client IPv6 frame " + std::to_string(i) + (policy ? " did not pass" : " passed") + phase);
    for (size_t i = 0; i < bridged.size(); ++i)
      bench.check(left_unchanged(bench, server, server_mark, bridged[i]), "walk",
                  "client IPv6 frame " + std::to_string(i) + " that carries no TCP was not bridged" + phase);
    for (size_t i = 0; i < accepted.size(); ++i)
      bench.check(!left_unchanged(bench, server, server_mark, accepted[i]), "walk",
                  "client IPv6 SYN " + std::to_string(i) + " that the walk reaches was bridged" + phase);
    for (size_t i = 0; i < from_server.size(); ++i)
      bench.check(left_unchanged(bench, client, client_mark, from_server[i]), "walk",
                  "server IPv6 frame " + std::to_string(i) + " was not bridged" + phase);
    size_t answers = 0;
    for (size_t i = client_mark; i < bench.transmit_mark(client); ++i)
      answers += flow.is_to_client(bench.transmitted(client)[i], FLAG_SYN | FLAG_ACK);
    bench.check(answers == (answered ? accepted.size() : 0), "walk",
                std::to_string(answers) + " SYN-ACKs for " + std::to_string(accepted.size()) + " accepted SYNs" + phase);
    expect_counter(bench, counter::port(client, counter::UNCHECKED_TCP), (pass + 1) * unchecked.size());
    expect_counter(bench, counter::port(server, counter::UNCHECKED_TCP), 0);
  }
  expect_counter(bench, counter::lookup(counter::LOOKUPS), 0);
}

// Both families on every link

TB_DUAL_CASE(ipv4_ipv6_mixed_all_links, 5.0, IPV6_WALK | IPV6_HANDSHAKE,
             "An IPv4 and an IPv6 flow on every link, tagged on one, opened and spliced side by side, and an IPv6 "
             "flow whose addresses are the IPv4-compatible forms of an open IPv4 flow's, spliced with its own "
             "offset") {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  std::vector<TcpFlow> flows;
  for (int link = 0; link < LINKS; ++link) {
    flows.emplace_back(bench, link, 1 + link, link == 1, 0x0099);
    flows.push_back(ipv6_flow(bench, link, 11 + link, link == 1, 0x0099));
  }
  TcpFlow compatible = ipv6_flow(bench, 3, 4);
  compatible.client_ip = IpAddress{};
  compatible.server_ip = IpAddress{};
  std::copy(flows[6].client_ip.begin(), flows[6].client_ip.begin() + 4, compatible.client_ip.begin() + 12);
  std::copy(flows[6].server_ip.begin(), flows[6].server_ip.begin() + 4, compatible.server_ip.begin() + 12);
  bench.check(compatible.client_tcp == flows[6].client_tcp, "harness", "the IPv4-compatible flow has other ports");

  for (auto& flow : flows) flow.syn();
  for (auto& flow : flows) flow.ack();
  for (auto& flow : flows) flow.server_synack();
  compatible.open();
  flows.push_back(compatible);
  for (int round = 0; round < 2; ++round) {
    for (auto& flow : flows) {
      flow.client_data(payload_for_wire(round ? 1518 : 100, flow.vlan, flow.ipv6));
      flow.server_data(payload_for_wire(round ? 100 : 1518, flow.vlan, flow.ipv6));
    }
  }
  bench.wait_sent();
  bench.run_for(20 * US);
  for (auto& flow : flows) {
    const uint32_t sequence = flow.server_next;
    const int id = flow.server_data(payload_for_wire(200, flow.vlan, flow.ipv6));
    bench.check(sequence_at_client(bench, flow, id, "server data of a mixed link") == sequence - flow.delta(),
                "splice",
                std::string(flow.ipv6 ? "IPv6" : "IPv4") + " flow " + std::to_string(flow.client_tcp) +
                    " on link " + std::to_string(flow.client_port()) + " not shifted by its own offset");
  }
  bench.check(flows.back().delta() != flows[6].delta(), "harness", "the two flows of one tuple have one offset");

  // One FIN a port at a time, since a port keeps one close update waiting and drops and counts a
  // second that comes meanwhile, which the model does not show.
  for (auto& flow : flows) {
    flow.client_flags(FLAG_FIN | FLAG_ACK);
    flow.server_flags(FLAG_FIN | FLAG_ACK);
    bench.wait_sent();
    bench.run_for(10 * US);
  }
}
