// Dual-stack rules: IPv6 header walk, ICMPv6 rewrite, IPv6 frames and replay, the 288-bit tuple
// and the dual-stack splice table. Expected bytes are written here from the specification's formats.
#include <algorithm>
#include <array>

#include "cookie.h"
#include "flow_model.h"
#include "frames.h"
#include "model_access.h"
#include "test_runner.h"

using namespace erhu;
using namespace erhu::detail;

namespace {

using Bytes = std::vector<uint8_t>;

constexpr int kClientPort = 0;
constexpr int kServerPort = 4;
const MacAddress kClientSideMac = mac_address(0x02000000000A);
const MacAddress kServerSideMac = mac_address(0x02000000000B);
const MacAddress kRouterMac = mac_address(0x02000000000C);
const CookieKey kKey = {0x03020100, 0x07060504, 0x0b0a0908, 0x0f0e0d0c};
const IpAddress kClientAddress = ipv6_address({0x2001, 0x0db8, 0, 0, 0, 0, 0, 0x0010});
const IpAddress kServerAddress = ipv6_address({0x2001, 0x0db8, 0, 1, 0, 0, 0, 0x0020});
const IpAddress kRouterAddress = ipv6_address({0x2001, 0x0db8, 0, 2, 0, 0, 0, 0x0001});
constexpr uint16_t kClientPortNumber = 49152;
constexpr uint16_t kServerPortNumber = 80;

int port_counter(int port, int index) { return 16 * port + index; }
int link_counter(int link, int index) { return 128 + 32 * link + index; }
int lookup_counter(int index) { return 256 + index; }
constexpr int PC_BRIDGED = 6;
constexpr int PC_SPLICED = 7;
constexpr int PC_CONSUMED = 8;
constexpr int PC_UNCHECKED_TCP = 15;
constexpr int LC_SYN_RECEIVED = 0;
constexpr int LC_SYNACK_SENT = 1;
constexpr int LC_ACK_VALID = 3;
constexpr int LC_CONTEXT_OPENED = 5;
constexpr int LC_SERVER_RST = 8;
constexpr int LC_GIVE_UPS = 10;
constexpr int LC_CLIENT_RST = 12;
constexpr int LC_DATA_REFUSED = 13;
constexpr int LC_SEGMENT_DROPS = 14;
constexpr int LC_ICMP_REWRITTEN = 18;
constexpr int LC_DATA_HELD = 19;
constexpr int LC_REPLAY_SEGMENTS = 20;
constexpr int KC_LOOKUPS = 0;

// Byte order and one's-complement arithmetic, written out here

void put16(Bytes& bytes, uint32_t value) {
  bytes.push_back(uint8_t(value >> 8));
  bytes.push_back(uint8_t(value));
}

void put32(Bytes& bytes, uint32_t value) {
  put16(bytes, value >> 16);
  put16(bytes, value & 0xFFFF);
}

uint32_t get16(const Bytes& bytes, size_t at) { return uint32_t(bytes[at]) << 8 | bytes[at + 1]; }

void set16(Bytes& bytes, size_t at, uint32_t value) {
  bytes[at] = uint8_t(value >> 8);
  bytes[at + 1] = uint8_t(value);
}

void set32(Bytes& bytes, size_t at, uint32_t value) {
  set16(bytes, at, value >> 16);
  set16(bytes, at + 2, value & 0xFFFF);
}

uint64_t word_sum(const uint8_t* data, size_t length) {
  uint64_t sum = 0;
  for (size_t i = 0; i < length; i += 2) sum += uint32_t(data[i]) << 8 | (i + 1 < length ? data[i + 1] : 0);
  return sum;
}

// One's complement of the folded sum of an RFC 8200 pseudo-header and the bytes it covers
uint16_t ipv6_checksum(const IpAddress& source, const IpAddress& destination, uint8_t next_header,
                       const uint8_t* data, size_t length) {
  uint64_t sum = word_sum(source.data(), 16) + word_sum(destination.data(), 16);
  sum += (length >> 16) + (length & 0xFFFF) + next_header + word_sum(data, length);
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

// Bitwise CRC-32C, reflected, initial value and final XOR 0xFFFFFFFF
uint32_t bitwise_crc32c(const Bytes& bytes) {
  uint32_t crc = 0xFFFFFFFF;
  for (uint8_t byte : bytes) {
    crc ^= byte;
    for (int bit = 0; bit < 8; ++bit) crc = (crc & 1) ? (crc >> 1) ^ 0x82F63B78 : crc >> 1;
  }
  return ~crc;
}

// IPv6 TCP segments as the wire carries them

struct Segment6 {
  MacAddress destination_mac = kServerSideMac;
  MacAddress source_mac = kClientSideMac;
  bool tagged = false;
  uint16_t tci = 0;
  uint8_t traffic_class = 0;
  uint32_t flow_label = 0;
  uint8_t hop_limit = 64;
  IpAddress source = kClientAddress;
  IpAddress destination = kServerAddress;
  uint8_t next_header = 6;  // of the IPv6 header; extension headers carry their own
  Bytes extensions;
  uint16_t source_port = kClientPortNumber;
  uint16_t destination_port = kServerPortNumber;
  uint32_t sequence = 0;
  uint32_t acknowledgment = 0;
  uint8_t flags = 0;
  uint16_t window = 29200;
  Bytes options;
  Bytes payload;
};

Segment6 from_server(Segment6 segment) {
  std::swap(segment.destination_mac, segment.source_mac);
  std::swap(segment.source, segment.destination);
  std::swap(segment.source_port, segment.destination_port);
  segment.window = 28960;
  return segment;
}

Bytes mss_option(uint16_t mss) { return {2, 4, uint8_t(mss >> 8), uint8_t(mss)}; }

Bytes ethernet_header(const MacAddress& destination, const MacAddress& source, bool tagged, uint16_t tci,
                      uint16_t ether_type) {
  Bytes bytes(destination.begin(), destination.end());
  bytes.insert(bytes.end(), source.begin(), source.end());
  if (tagged) {
    put16(bytes, 0x8100);
    put16(bytes, tci);
  }
  put16(bytes, ether_type);
  return bytes;
}

Bytes tcp_part(const Segment6& s) {
  Bytes tcp;
  put16(tcp, s.source_port);
  put16(tcp, s.destination_port);
  put32(tcp, s.sequence);
  put32(tcp, s.acknowledgment);
  tcp.push_back(uint8_t((20 + s.options.size()) / 4 << 4));
  tcp.push_back(s.flags);
  put16(tcp, s.window);
  put16(tcp, 0);
  put16(tcp, 0);
  tcp.insert(tcp.end(), s.options.begin(), s.options.end());
  tcp.insert(tcp.end(), s.payload.begin(), s.payload.end());
  set16(tcp, 16, ipv6_checksum(s.source, s.destination, 6, tcp.data(), tcp.size()));
  return tcp;
}

Bytes ipv6_header(uint8_t traffic_class, uint32_t flow_label, size_t payload_length, uint8_t next_header,
                  uint8_t hop_limit, const IpAddress& source, const IpAddress& destination) {
  Bytes bytes;
  put32(bytes, 6u << 28 | uint32_t(traffic_class) << 20 | (flow_label & 0xFFFFF));
  put16(bytes, uint32_t(payload_length));
  bytes.push_back(next_header);
  bytes.push_back(hop_limit);
  bytes.insert(bytes.end(), source.begin(), source.end());
  bytes.insert(bytes.end(), destination.begin(), destination.end());
  return bytes;
}

Frame write(const Segment6& s) {
  const Bytes tcp = tcp_part(s);
  Frame frame;
  frame.bytes = ethernet_header(s.destination_mac, s.source_mac, s.tagged, s.tci, 0x86DD);
  const Bytes ip = ipv6_header(s.traffic_class, s.flow_label, s.extensions.size() + tcp.size(), s.next_header,
                               s.hop_limit, s.source, s.destination);
  frame.bytes.insert(frame.bytes.end(), ip.begin(), ip.end());
  frame.bytes.insert(frame.bytes.end(), s.extensions.begin(), s.extensions.end());
  frame.bytes.insert(frame.bytes.end(), tcp.begin(), tcp.end());
  return frame;
}

// Hop-by-hop or destination options header of the given length, filled with one PadN option
Bytes options_header(uint8_t next, size_t length) {
  Bytes bytes(length, 0);
  bytes[0] = next;
  bytes[1] = uint8_t(length / 8 - 1);
  bytes[2] = 1;
  bytes[3] = uint8_t(length - 4);
  return bytes;
}

// Segment routing header (type 4) with one segment, the server address
Bytes routing_header(uint8_t next, uint8_t segments_left) {
  Bytes bytes = {next, 2, 4, segments_left, 0, 0, 0, 0};
  bytes.insert(bytes.end(), kServerAddress.begin(), kServerAddress.end());
  return bytes;
}

Bytes fragment_header(uint8_t next, uint16_t offset, bool more) {
  Bytes bytes = {next, 0};
  put16(bytes, uint32_t(offset) << 3 | (more ? 1 : 0));
  put32(bytes, 0x12345678);
  return bytes;
}

// Model set up with the key 00 01 .. 0f committed once (key id 1) and the proxy on link 0
struct Dual {
  FlowModel model;

  explicit Dual(const ModelRules& rules = ModelRules{}) : model(true, rules) {
    model.write_register(0x0103, 1);
    for (uint16_t i = 0; i < 4; ++i) model.write_register(uint16_t(0x0010 + i), kKey[i]);
    model.write_register(0x0014, 1);
  }

  std::vector<OutputFrame> send(int port, const Frame& frame) {
    model.receive(port, frame);
    return model.take_output(port ^ 4);
  }
};

bool same_frame(const std::vector<OutputFrame>& out, size_t index, const Frame& expected, FrameClass cls) {
  return index < out.size() && out[index].frame.bytes == expected.bytes && out[index].cls == cls;
}

bool bridged_unchanged(Dual& dual, int port, const Frame& frame) {
  dual.model.receive(port, frame);
  const std::vector<OutputFrame> out = dual.model.take_output(port ^ 4);
  return out.size() == 1 && same_frame(out, 0, frame, FrameClass::Forwarded) && dual.model.take_output(port).empty();
}

Segment6 client_syn(uint32_t isn) {
  Segment6 syn;
  syn.sequence = isn;
  syn.flags = kTcpSyn;
  syn.options = mss_option(1460);
  return syn;
}

// Cookie ISN of the first handshake below: SipHash-2-4 under key 00 01 .. 0f of the 48-byte message
// 20010db8000000000000000000000010 20010db8000000010000000000000020 c000 0050 cafef00d 00000000
// 07000000, taken from the OpenSSL SIPHASH MAC (6919ade309090043), with slot 0, key id 1 and MSS
// index 3 above its low 27 bits.
constexpr uint32_t kFirstIsn = 0xCAFEF00D;
constexpr uint32_t kFirstCookie = 0x39090043;

}  // namespace

// H is CRC-32C over the 36 tuple bytes. The value 0xbdbe189d was computed bit by bit outside the
// model and is computed again here; the dual-stack indices are H[15:0], H[22:16] and H[31:23].
TEST_CASE(ipv6_tuple_hash_and_indices) {
  Tuple tuple;
  tuple.ipv6 = true;
  tuple.client_address = kClientAddress;
  tuple.server_address = kServerAddress;
  tuple.client_port = kClientPortNumber;
  tuple.server_port = kServerPortNumber;
  Bytes bytes(kClientAddress.begin(), kClientAddress.end());
  bytes.insert(bytes.end(), kServerAddress.begin(), kServerAddress.end());
  put16(bytes, kClientPortNumber);
  put16(bytes, kServerPortNumber);
  CHECK_EQ(bytes.size(), 36u);
  CHECK_EQ(bitwise_crc32c({'1', '2', '3', '4', '5', '6', '7', '8', '9'}), 0xE3069283u);
  CHECK_EQ(bitwise_crc32c(bytes), 0xBDBE189Du);
  const uint32_t hash = tuple_hash(tuple);
  CHECK_EQ(hash, 0xBDBE189Du);
  CHECK_EQ(first_bucket(hash, true), 0x189Du);
  CHECK_EQ(bucket_tag(hash, true), 0x3E);
  CHECK_EQ(context_index(hash, true), 379u);

  // Mix {tag, ~tag, tag[6:4]} = {0111110, 1000001, 011}, 17 bits truncated to 16
  const uint32_t mix = (0x3Eu << 10 | 0x41u << 3 | 0x3u) & 0xFFFF;
  CHECK_EQ(alternate_bucket(0x189D, 0x3E, true), 0x189Du ^ mix);

  // The IPv4 form of a tuple hashes 12 bytes, so the flag selects the length.
  Tuple ipv4 = tuple;
  ipv4.ipv6 = false;
  const Bytes short_form(bytes.begin() + 12, bytes.begin() + 16);
  Bytes ipv4_bytes(short_form);
  ipv4_bytes.insert(ipv4_bytes.end(), bytes.begin() + 28, bytes.end());
  CHECK_EQ(tuple_hash(ipv4), bitwise_crc32c(ipv4_bytes));
}

// The 48-byte cookie message: addresses, ports, client ISN, slot counter and {00000, key id, MSS
// index} with three zero bytes. The hash 41fdaaeab96ca23b is the OpenSSL SIPHASH MAC under key
// 00 01 .. 0f of the message below.
TEST_CASE(ipv6_cookie_message_and_hash) {
  Tuple tuple;
  tuple.ipv6 = true;
  tuple.client_address = kClientAddress;
  tuple.server_address = kServerAddress;
  tuple.client_port = kClientPortNumber;
  tuple.server_port = kServerPortNumber;
  Bytes expected(kClientAddress.begin(), kClientAddress.end());
  expected.insert(expected.end(), kServerAddress.begin(), kServerAddress.end());
  put16(expected, kClientPortNumber);
  put16(expected, kServerPortNumber);
  put32(expected, 0x12345678);
  put32(expected, 5);
  put32(expected, 0x06000000);
  CHECK_EQ(expected.size(), 48u);
  CHECK(cookie_message(tuple, 0x12345678, 5, true, 2) == expected);

  // {slot 01, key id 1, MSS index 10, hash[26:0] 0x16ca23b}
  CHECK_EQ(cookie_isn(kKey, tuple, 0x12345678, 5, true, 2), 0x716CA23Bu);
}

// Handshake of an untagged IPv6 flow: the SYN-ACK, SYN and ACK as the specification's table of
// built frames gives them, then a server segment spliced by seq - offset.
TEST_CASE(ipv6_handshake_frames_untagged) {
  Dual dual;
  std::vector<OutputFrame> out = dual.send(kClientPort, write(client_syn(kFirstIsn)));
  CHECK(out.empty());

  // The SYN's own port gets the SYN-ACK: 14 + 40 + 24 bytes, unpadded
  out = dual.model.take_output(kClientPort);
  Segment6 synack = from_server(client_syn(kFirstIsn));
  synack.sequence = kFirstCookie;
  synack.acknowledgment = kFirstIsn + 1;
  synack.flags = kTcpSyn | kTcpAck;
  synack.window = 16384;
  const Frame expected_synack = write(synack);
  CHECK_EQ(expected_synack.bytes.size(), 78u);
  CHECK(same_frame(out, 0, expected_synack, FrameClass::Local));
  CHECK_EQ(dual.model.counter(link_counter(0, LC_SYNACK_SENT)), 1u);

  // Cookie ACK opens the context: SYN to the server with the client's ISN and MSS
  Segment6 ack;
  ack.sequence = kFirstIsn + 1;
  ack.acknowledgment = kFirstCookie + 1;
  ack.flags = kTcpAck;
  out = dual.send(kClientPort, write(ack));
  Segment6 syn;
  syn.sequence = kFirstIsn;
  syn.flags = kTcpSyn;
  syn.window = 65535;
  syn.options = mss_option(1460);
  CHECK_EQ(out.size(), 1u);
  CHECK(same_frame(out, 0, write(syn), FrameClass::Local));
  CHECK_EQ(dual.model.counter(link_counter(0, LC_CONTEXT_OPENED)), 1u);

  // Server SYN-ACK: consumed, answered with the ACK
  const uint32_t server_isn = 0x80000000;
  Segment6 server_synack = from_server(Segment6{});
  server_synack.sequence = server_isn;
  server_synack.acknowledgment = kFirstIsn + 1;
  server_synack.flags = kTcpSyn | kTcpAck;
  server_synack.options = mss_option(1400);
  dual.model.receive(kServerPort, write(server_synack));
  CHECK(dual.model.take_output(kClientPort).empty());
  out = dual.model.take_output(kServerPort);
  Segment6 final_ack;
  final_ack.sequence = kFirstIsn + 1;
  final_ack.acknowledgment = server_isn + 1;
  final_ack.flags = kTcpAck;
  final_ack.window = 65535;
  CHECK_EQ(out.size(), 1u);
  CHECK(same_frame(out, 0, write(final_ack), FrameClass::Local));

  // Spliced both ways
  Segment6 data = from_server(Segment6{});
  data.sequence = server_isn + 1;
  data.acknowledgment = kFirstIsn + 1;
  data.flags = kTcpAck | kTcpPsh;
  data.payload = Bytes(33, 0x5A);
  out = dual.send(kServerPort, write(data));
  data.sequence = kFirstCookie + 1;
  CHECK(same_frame(out, 0, write(data), FrameClass::Forwarded));
  Segment6 request;
  request.sequence = kFirstIsn + 1;
  request.acknowledgment = kFirstCookie + 34;
  request.flags = kTcpAck;
  request.payload = Bytes(5, 1);
  out = dual.send(kClientPort, write(request));
  request.acknowledgment = server_isn + 34;
  CHECK(same_frame(out, 0, write(request), FrameClass::Forwarded));
  CHECK_EQ(dual.model.counter(port_counter(kClientPort, PC_SPLICED)), 1u);
  CHECK_EQ(dual.model.counter(port_counter(kServerPort, PC_SPLICED)), 1u);
}

// A tagged handshake: the SYN-ACK keeps the SYN's tag; the server-bound frames and both RSTs are
// built from the neighbour entry learnt from the cookie ACK, whose tag and MAC pair differ from
// the SYN's.
TEST_CASE(ipv6_handshake_frames_tagged_and_rsts) {
  Dual dual;
  Segment6 syn = client_syn(kFirstIsn);
  syn.tagged = true;
  syn.tci = 0x2064;
  syn.traffic_class = 0xB8;
  syn.flow_label = 0x12345;
  syn.hop_limit = 57;
  dual.model.receive(kClientPort, write(syn));
  std::vector<OutputFrame> out = dual.model.take_output(kClientPort);
  Segment6 synack = from_server(client_syn(kFirstIsn));
  synack.tagged = true;
  synack.tci = 0x2064;
  synack.sequence = kFirstCookie;
  synack.acknowledgment = kFirstIsn + 1;
  synack.flags = kTcpSyn | kTcpAck;
  synack.window = 16384;
  const Frame expected_synack = write(synack);
  CHECK_EQ(expected_synack.bytes.size(), 82u);
  CHECK(same_frame(out, 0, expected_synack, FrameClass::Local));

  // The ACK arrives with another tag and MAC pair, which the neighbour entry learns.
  const MacAddress gateway = mac_address(0x0200000000EE);
  const MacAddress client_mac = mac_address(0x0200000000DD);
  Segment6 ack;
  ack.destination_mac = gateway;
  ack.source_mac = client_mac;
  ack.tagged = true;
  ack.tci = 0x0777;
  ack.sequence = kFirstIsn + 1;
  ack.acknowledgment = kFirstCookie + 1;
  ack.flags = kTcpAck;
  out = dual.send(kClientPort, write(ack));
  Segment6 server_syn;
  server_syn.destination_mac = gateway;
  server_syn.source_mac = client_mac;
  server_syn.tagged = true;
  server_syn.tci = 0x0777;
  server_syn.sequence = kFirstIsn;
  server_syn.flags = kTcpSyn;
  server_syn.window = 65535;
  server_syn.options = mss_option(1460);
  const Frame expected_syn = write(server_syn);
  CHECK_EQ(expected_syn.bytes.size(), 82u);
  CHECK(same_frame(out, 0, expected_syn, FrameClass::Local));

  // Server RST on the waiting context: RST ACK to the client with MAC addresses swapped
  Segment6 server_rst = from_server(Segment6{});
  server_rst.sequence = 0;
  server_rst.acknowledgment = kFirstIsn + 1;
  server_rst.flags = kTcpRst | kTcpAck;
  dual.model.receive(kServerPort, write(server_rst));
  out = dual.model.take_output(kClientPort);
  Segment6 rst_to_client = from_server(Segment6{});
  rst_to_client.destination_mac = client_mac;
  rst_to_client.source_mac = gateway;
  rst_to_client.tagged = true;
  rst_to_client.tci = 0x0777;
  rst_to_client.sequence = kFirstCookie + 1;
  rst_to_client.acknowledgment = kFirstIsn + 1;
  rst_to_client.flags = kTcpRst | kTcpAck;
  rst_to_client.window = 0;
  CHECK_EQ(out.size(), 1u);
  CHECK(same_frame(out, 0, write(rst_to_client), FrameClass::Local));
  CHECK_EQ(dual.model.counter(link_counter(0, LC_SERVER_RST)), 1u);

  // A second handshake of the flow, ended by the client's RST: RST to the server
  dual.model.receive(kClientPort, write(syn));
  dual.model.take_output(kClientPort);
  dual.model.receive(kClientPort, write(ack));
  CHECK_EQ(dual.model.take_output(kServerPort).size(), 1u);
  Segment6 client_rst;
  client_rst.sequence = kFirstIsn + 1;
  client_rst.flags = kTcpRst;
  client_rst.window = 0;
  out = dual.send(kClientPort, write(client_rst));
  Segment6 rst_to_server = client_rst;
  rst_to_server.destination_mac = gateway;
  rst_to_server.source_mac = client_mac;
  rst_to_server.tagged = true;
  rst_to_server.tci = 0x0777;
  CHECK_EQ(out.size(), 1u);
  CHECK(same_frame(out, 0, write(rst_to_server), FrameClass::Local));
  CHECK_EQ(dual.model.counter(link_counter(0, LC_CLIENT_RST)), 1u);

  // A third handshake toward a silent server: three retransmitted SYNs, then the give-up RST
  dual.model.receive(kClientPort, write(syn));
  dual.model.take_output(kClientPort);
  dual.model.receive(kClientPort, write(ack));
  dual.model.take_output(kServerPort);
  dual.model.advance_ticks(16000);
  out = dual.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 3u);
  for (size_t i = 0; i < out.size(); ++i) CHECK(same_frame(out, i, expected_syn, FrameClass::Local));
  out = dual.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(same_frame(out, 0, write(rst_to_client), FrameClass::Local));
  CHECK_EQ(dual.model.counter(link_counter(0, LC_GIVE_UPS)), 1u);
}

// The walk follows hop-by-hop, routing (segments left zero) and destination options headers that
// start within the first 128 bytes of the IPv6 payload, and a TCP header that starts there too.
TEST_CASE(ipv6_walk_followed_to_tcp) {
  const std::vector<std::pair<uint8_t, Bytes>> chains = {
      {0, options_header(6, 8)},
      {43, routing_header(6, 0)},
      {60, options_header(6, 16)},
      {0, [] {
         Bytes chain = options_header(60, 8);
         const Bytes destination = options_header(43, 24);
         const Bytes routing = routing_header(60, 0);
         const Bytes last = options_header(6, 64);
         chain.insert(chain.end(), destination.begin(), destination.end());
         chain.insert(chain.end(), routing.begin(), routing.end());
         chain.insert(chain.end(), last.begin(), last.end());
         return chain;
       }()},
  };
  uint64_t answered = 0;
  for (const auto& [first, chain] : chains) {
    Dual dual;
    Segment6 syn = client_syn(kFirstIsn);
    syn.next_header = first;
    syn.extensions = chain;
    const std::vector<OutputFrame> none = dual.send(kClientPort, write(syn));
    CHECK(none.empty());
    const std::vector<OutputFrame> out = dual.model.take_output(kClientPort);

    // The SYN-ACK carries no extension header and the same cookie.
    Segment6 synack = from_server(client_syn(kFirstIsn));
    synack.sequence = kFirstCookie;
    synack.acknowledgment = kFirstIsn + 1;
    synack.flags = kTcpSyn | kTcpAck;
    synack.window = 16384;
    CHECK(same_frame(out, 0, write(synack), FrameClass::Local));
    answered += dual.model.counter(link_counter(0, LC_SYN_RECEIVED));
  }
  CHECK_EQ(answered, chains.size());

  // 120 bytes of extension headers: TCP starts at byte 120 and is checked
  Dual dual;
  Segment6 syn = client_syn(kFirstIsn);
  syn.next_header = 0;
  syn.extensions = options_header(60, 8);
  const Bytes long_options = options_header(6, 112);
  syn.extensions.insert(syn.extensions.end(), long_options.begin(), long_options.end());
  dual.model.receive(kClientPort, write(syn));
  CHECK_EQ(dual.model.take_output(kClientPort).size(), 1u);
  CHECK_EQ(dual.model.counter(link_counter(0, LC_SYN_RECEIVED)), 1u);

  // A server segment behind a destination options header is spliced in place.
  Dual spliced;
  spliced.model.receive(kClientPort, write(client_syn(kFirstIsn)));
  spliced.model.take_output(kClientPort);
  Segment6 ack;
  ack.sequence = kFirstIsn + 1;
  ack.acknowledgment = kFirstCookie + 1;
  ack.flags = kTcpAck;
  spliced.model.receive(kClientPort, write(ack));
  Segment6 server_synack = from_server(Segment6{});
  server_synack.sequence = 0x1000;
  server_synack.acknowledgment = kFirstIsn + 1;
  server_synack.flags = kTcpSyn | kTcpAck;
  spliced.model.receive(kServerPort, write(server_synack));
  spliced.model.take_output(kServerPort);
  Segment6 data = from_server(Segment6{});
  data.next_header = 60;
  data.extensions = options_header(6, 24);
  data.sequence = 0x1001;
  data.acknowledgment = kFirstIsn + 1;
  data.flags = kTcpAck;
  data.payload = Bytes(20, 0x33);
  const std::vector<OutputFrame> out = spliced.send(kServerPort, write(data));
  data.sequence = kFirstCookie + 1;
  CHECK(same_frame(out, 0, write(data), FrameClass::Forwarded));
}

// Frames the walk cannot follow to TCP: unchecked TCP from a client, dropped by default and
// passed with POLICY bit 1; the same frames from a server are bridged. Chains that cannot carry
// TCP, or are cut short, are bridged from both sides.
TEST_CASE(ipv6_walk_unchecked_and_bridged) {
  auto syn_with = [](uint8_t first, Bytes chain) {
    Segment6 syn = client_syn(0x100);
    syn.next_header = first;
    syn.extensions = std::move(chain);
    return write(syn);
  };
  auto joined = [](std::initializer_list<Bytes> parts) {
    Bytes chain;
    for (const Bytes& part : parts) chain.insert(chain.end(), part.begin(), part.end());
    return chain;
  };

  std::vector<Frame> unchecked = {
      syn_with(0, joined({options_header(6, 128)})),                              // TCP at 128
      syn_with(0, joined({options_header(60, 128), options_header(6, 8)})),       // header at 128
      syn_with(44, fragment_header(6, 0, true)),                                  // first fragment
      syn_with(44, fragment_header(6, 185, false)),                               // later fragment
      syn_with(0, joined({options_header(44, 8), fragment_header(60, 0, true)})),  // options behind it
      syn_with(43, routing_header(6, 1)),                                         // segments left
      syn_with(135, Bytes(8, 0)),                                                 // mobility
      syn_with(60, joined({options_header(140, 8), Bytes(8, 0)})),                // shim6
  };
  std::vector<Frame> bridged = {
      syn_with(17, {}),                                          // UDP
      syn_with(0, joined({options_header(59, 8)})),              // no next header
      syn_with(60, joined({options_header(50, 8)})),             // ESP
      syn_with(44, fragment_header(17, 0, true)),                // UDP fragment
  };

  // A destination options header whose first four bytes lie beyond the payload length
  Frame cut = syn_with(0, joined({options_header(60, 8), options_header(6, 8)}));
  set16(cut.bytes, 14 + 4, 10);
  bridged.push_back(cut);

  // A TCP header that ends beyond the payload length
  Frame short_tcp = syn_with(0, joined({options_header(6, 8)}));
  set16(short_tcp.bytes, 14 + 4, 8 + 19);
  bridged.push_back(short_tcp);

  Dual dual;
  for (const Frame& frame : unchecked) {
    dual.model.receive(kClientPort, frame);
    CHECK(dual.model.take_output(kServerPort).empty());
    CHECK(dual.model.take_output(kClientPort).empty());
  }
  CHECK_EQ(dual.model.counter(port_counter(kClientPort, PC_UNCHECKED_TCP)), unchecked.size());
  CHECK_EQ(dual.model.counter(port_counter(kClientPort, PC_BRIDGED)), 0u);
  CHECK_EQ(dual.model.counter(link_counter(0, LC_SYN_RECEIVED)), 0u);
  for (const Frame& frame : bridged) CHECK(bridged_unchanged(dual, kClientPort, frame));
  CHECK_EQ(dual.model.counter(port_counter(kClientPort, PC_BRIDGED)), bridged.size());
  CHECK_EQ(dual.model.counter(port_counter(kClientPort, PC_UNCHECKED_TCP)), unchecked.size());
  for (const Frame& frame : unchecked) CHECK(bridged_unchanged(dual, kServerPort, frame));
  for (const Frame& frame : bridged) CHECK(bridged_unchanged(dual, kServerPort, frame));
  CHECK_EQ(dual.model.counter(port_counter(kServerPort, PC_UNCHECKED_TCP)), 0u);
  CHECK_EQ(dual.model.counter(port_counter(kServerPort, PC_CONSUMED)), 0u);

  // Policy bit 1 passes unchecked TCP unchanged.
  dual.model.write_register(0x0103, 3);
  for (const Frame& frame : unchecked) CHECK(bridged_unchanged(dual, kClientPort, frame));
  CHECK_EQ(dual.model.counter(port_counter(kClientPort, PC_UNCHECKED_TCP)), 2 * unchecked.size());
}

// ICMPv6 errors (R9). The expected frame is the error as received with the quoted field moved into
// the other end's space and one checksum word changed: the quoted TCP checksum, set to the value
// its sender computed, when 18 bytes of TCP header are quoted, else the ICMPv6 checksum,
// recomputed here over its pseudo-header and message.
namespace {

// Spliced IPv6 flow: cookie kFirstCookie, server ISN 0x80000000, so offset 0x80000000 - cookie
struct SplicedFlow {
  Dual dual;
  uint32_t server_isn = 0x80000000;
  uint32_t offset = 0x80000000 - kFirstCookie;

  explicit SplicedFlow(const ModelRules& rules = ModelRules{}) : dual(rules) {
    dual.model.receive(kClientPort, write(client_syn(kFirstIsn)));
    dual.model.take_output(kClientPort);
    Segment6 ack;
    ack.sequence = kFirstIsn + 1;
    ack.acknowledgment = kFirstCookie + 1;
    ack.flags = kTcpAck;
    dual.model.receive(kClientPort, write(ack));
    Segment6 synack = from_server(Segment6{});
    synack.sequence = server_isn;
    synack.acknowledgment = kFirstIsn + 1;
    synack.flags = kTcpSyn | kTcpAck;
    dual.model.receive(kServerPort, write(synack));
    dual.model.take_output(kServerPort);
  }
};

// The offending packet's first quote_length bytes after an ICMPv6 header of the given type,
// from a router to the quoted packet's source
Frame icmpv6_error(uint8_t type, const Frame& offending, size_t quote_length, bool tagged = false) {
  const size_t ip = offending.bytes[12] == 0x81 ? 18 : 14;
  IpAddress quoted_source;
  std::copy(&offending.bytes[ip + 8], &offending.bytes[ip + 24], quoted_source.begin());
  Bytes message = {type, 0, 0, 0};
  put32(message, type == 2 ? 1280 : 0);
  message.insert(message.end(), offending.bytes.begin() + long(ip), offending.bytes.begin() + long(ip + quote_length));
  set16(message, 2, ipv6_checksum(kRouterAddress, quoted_source, 58, message.data(), message.size()));
  Frame frame;
  frame.bytes = ethernet_header(mac_address(0x02000000000F), kRouterMac, tagged, 0x0042, 0x86DD);
  const Bytes header = ipv6_header(0, 0, message.size(), 58, 64, kRouterAddress, quoted_source);
  frame.bytes.insert(frame.bytes.end(), header.begin(), header.end());
  frame.bytes.insert(frame.bytes.end(), message.begin(), message.end());
  return frame;
}

// Recomputes the ICMPv6 checksum of an error built above over its payload length
void recompute_icmpv6_checksum(Frame& frame) {
  const size_t ip = frame.bytes[12] == 0x81 ? 18 : 14;
  IpAddress source;
  IpAddress destination;
  std::copy(&frame.bytes[ip + 8], &frame.bytes[ip + 24], source.begin());
  std::copy(&frame.bytes[ip + 24], &frame.bytes[ip + 40], destination.begin());
  const size_t length = get16(frame.bytes, ip + 4);
  Bytes message(frame.bytes.begin() + long(ip + 40), frame.bytes.begin() + long(ip + 40 + length));
  set16(message, 2, 0);
  set16(frame.bytes, ip + 42, ipv6_checksum(source, destination, 58, message.data(), message.size()));
}

Segment6 server_segment(uint32_t sequence) {
  Segment6 segment = from_server(Segment6{});
  segment.sequence = sequence;
  segment.acknowledgment = kFirstIsn + 1;
  segment.flags = kTcpAck | kTcpPsh;
  segment.payload = Bytes(1400, 0x66);
  return segment;
}

Segment6 client_segment(uint32_t acknowledgment) {
  Segment6 segment;
  segment.sequence = kFirstIsn + 1;
  segment.acknowledgment = acknowledgment;
  segment.flags = kTcpAck;
  segment.payload = Bytes(1300, 0x77);
  return segment;
}

}  // namespace

// A client-side router returns packet too big for a server segment as the client saw it; the error
// goes to the server with the server's own sequence number.
TEST_CASE(icmpv6_rewrite_client_port) {
  SplicedFlow flow;
  const Frame seen = write(server_segment(flow.server_isn + 1 - flow.offset));
  const Frame sent = write(server_segment(flow.server_isn + 1));
  const size_t quoted_tcp = 14 + 40 + 8 + 40;

  // Quoted whole, as an ICMPv6 error quotes up to 1,280 bytes: the quoted TCP checksum is restored
  const uint64_t lookups = flow.dual.model.counter(lookup_counter(KC_LOOKUPS));
  const Frame whole = icmpv6_error(2, seen, 1280 - 48);
  Frame expected = whole;
  set32(expected.bytes, quoted_tcp + 4, flow.server_isn + 1);
  set16(expected.bytes, quoted_tcp + 16, get16(sent.bytes, 14 + 40 + 16));
  std::vector<OutputFrame> out = flow.dual.send(kClientPort, whole);
  CHECK_EQ(out.size(), 1u);
  CHECK(same_frame(out, 0, expected, FrameClass::Forwarded));
  Frame checked = expected;
  recompute_icmpv6_checksum(checked);
  CHECK(checked.bytes == expected.bytes);
  CHECK_EQ(flow.dual.model.counter(lookup_counter(KC_LOOKUPS)), lookups + 1);

  // Quote cut short after 8 bytes of TCP header: the ICMPv6 checksum takes the update
  for (uint8_t type : {1, 3}) {
    const Frame cut = icmpv6_error(type, seen, 48);
    expected = cut;
    set32(expected.bytes, quoted_tcp + 4, flow.server_isn + 1);
    recompute_icmpv6_checksum(expected);
    CHECK(get16(expected.bytes, 14 + 42) != get16(cut.bytes, 14 + 42));
    out = flow.dual.send(kClientPort, cut);
    CHECK(same_frame(out, 0, expected, FrameClass::Forwarded));
  }

  // 17 bytes of TCP header: the quoted checksum's lane word is not whole, so the ICMPv6 checksum changes
  const Frame odd = icmpv6_error(2, seen, 57);
  expected = odd;
  set32(expected.bytes, quoted_tcp + 4, flow.server_isn + 1);
  recompute_icmpv6_checksum(expected);
  out = flow.dual.send(kClientPort, odd);
  CHECK(same_frame(out, 0, expected, FrameClass::Forwarded));

  // Behind one 802.1Q tag
  const Frame tagged = icmpv6_error(2, seen, 48, true);
  expected = tagged;
  set32(expected.bytes, quoted_tcp + 4 + 4, flow.server_isn + 1);
  recompute_icmpv6_checksum(expected);
  out = flow.dual.send(kClientPort, tagged);
  CHECK(same_frame(out, 0, expected, FrameClass::Forwarded));

  CHECK_EQ(flow.dual.model.counter(port_counter(kClientPort, PC_SPLICED)), 5u);
  CHECK_EQ(flow.dual.model.counter(link_counter(0, LC_ICMP_REWRITTEN)), 5u);
}

// A server-side router quotes a client segment with its acknowledgment in server space; the
// error reaches the client with the acknowledgment in cookie space.
TEST_CASE(icmpv6_rewrite_server_port) {
  SplicedFlow flow;
  const Frame sent = write(client_segment(kFirstCookie + 1));
  const Frame seen = write(client_segment(flow.server_isn + 1));
  const size_t quoted_tcp = 14 + 40 + 8 + 40;

  const Frame whole = icmpv6_error(3, seen, 40 + 20 + 100);
  Frame expected = whole;
  set32(expected.bytes, quoted_tcp + 8, kFirstCookie + 1);
  set16(expected.bytes, quoted_tcp + 16, get16(sent.bytes, 14 + 40 + 16));
  std::vector<OutputFrame> out = flow.dual.send(kServerPort, whole);
  CHECK(same_frame(out, 0, expected, FrameClass::Forwarded));

  // 14 bytes of TCP header, through the flags: cut short, so the ICMPv6 checksum changes
  const Frame cut = icmpv6_error(1, seen, 40 + 14);
  expected = cut;
  set32(expected.bytes, quoted_tcp + 8, kFirstCookie + 1);
  recompute_icmpv6_checksum(expected);
  out = flow.dual.send(kServerPort, cut);
  CHECK(same_frame(out, 0, expected, FrameClass::Forwarded));
  CHECK_EQ(flow.dual.model.counter(port_counter(kServerPort, PC_SPLICED)), 2u);
  CHECK_EQ(flow.dual.model.counter(link_counter(0, LC_ICMP_REWRITTEN)), 2u);
}

// Bridged unchanged without a lookup: another type, an extension header in front of the ICMPv6
// header or of the quoted TCP header, a quote cut short before the field, a server-port quote of
// a segment without ACK; after a lookup that misses: a flow that is not spliced. Without the rule,
// as the dual-stack RTL is built, a quoting error is bridged.
TEST_CASE(icmpv6_errors_bridged) {
  SplicedFlow flow;
  const Frame seen_by_client = write(server_segment(flow.server_isn + 1 - flow.offset));
  const Frame seen_by_server = write(client_segment(flow.server_isn + 1));
  const uint64_t lookups = flow.dual.model.counter(lookup_counter(KC_LOOKUPS));

  std::vector<Frame> client_side = {icmpv6_error(4, seen_by_client, 200), icmpv6_error(128, seen_by_client, 200),
                                    icmpv6_error(2, seen_by_client, 47)};

  // Hop-by-hop header in front of the ICMPv6 header
  Frame behind_options = icmpv6_error(2, seen_by_client, 200);
  const Bytes options = options_header(58, 8);
  behind_options.bytes.insert(behind_options.bytes.begin() + 54, options.begin(), options.end());
  behind_options.bytes[14 + 6] = 0;
  set16(behind_options.bytes, 14 + 4, get16(behind_options.bytes, 14 + 4) + 8);
  client_side.push_back(behind_options);

  // Quoted packet with a destination options header in front of its TCP header
  Segment6 quoted = server_segment(flow.server_isn + 1 - flow.offset);
  quoted.next_header = 60;
  quoted.extensions = options_header(6, 8);
  client_side.push_back(icmpv6_error(2, write(quoted), 200));

  // Outer payload length ending inside the quoted sequence number's second lane word
  Frame short_payload = icmpv6_error(2, seen_by_client, 200);
  set16(short_payload.bytes, 14 + 4, 8 + 40 + 7);
  client_side.push_back(short_payload);

  for (const Frame& frame : client_side) CHECK(bridged_unchanged(flow.dual, kClientPort, frame));
  const Frame without_ack = [&] {
    Segment6 segment = client_segment(0);
    segment.flags = kTcpPsh;
    return icmpv6_error(3, write(segment), 200);
  }();
  CHECK(bridged_unchanged(flow.dual, kServerPort, without_ack));
  CHECK(bridged_unchanged(flow.dual, kServerPort, icmpv6_error(3, seen_by_server, 40 + 13)));
  CHECK_EQ(flow.dual.model.counter(lookup_counter(KC_LOOKUPS)), lookups);

  // Lookup that misses
  Segment6 stranger = server_segment(5);
  stranger.destination_port = 1234;
  CHECK(bridged_unchanged(flow.dual, kClientPort, icmpv6_error(2, write(stranger), 48)));
  CHECK_EQ(flow.dual.model.counter(lookup_counter(KC_LOOKUPS)), lookups + 1);
  CHECK_EQ(flow.dual.model.counter(link_counter(0, LC_ICMP_REWRITTEN)), 0u);

  // Rule off
  ModelRules rules;
  rules.icmpv6_rewrite = false;
  SplicedFlow off(rules);
  CHECK(bridged_unchanged(off.dual, kClientPort, icmpv6_error(2, seen_by_client, 200)));
  CHECK_EQ(off.dual.model.counter(link_counter(0, LC_ICMP_REWRITTEN)), 0u);
}

// IPv6 data held before the server's SYN-ACK is replayed in chunks of 128 payload bytes after the
// ACK: payload length over the extension headers, TCP header and chunk, seq + 128k, ack + offset,
// PSH in the last segment only, and the TCP checksum over the IPv6 pseudo-header. A segment whose
// TCP header starts beyond byte 127 of the frame is refused.
TEST_CASE(ipv6_held_data_replayed) {
  Dual dual;
  dual.model.receive(kClientPort, write(client_syn(kFirstIsn)));
  dual.model.take_output(kClientPort);
  Segment6 ack;
  ack.sequence = kFirstIsn + 1;
  ack.acknowledgment = kFirstCookie + 1;
  ack.flags = kTcpAck;
  dual.model.receive(kClientPort, write(ack));
  CHECK_EQ(dual.model.take_output(kServerPort).size(), 1u);

  Segment6 data;
  data.tagged = true;
  data.tci = 0x0123;
  data.next_header = 60;
  data.extensions = options_header(6, 8);
  data.sequence = kFirstIsn + 1;
  data.acknowledgment = kFirstCookie + 1;
  data.flags = kTcpAck | kTcpPsh;
  data.payload.resize(300);
  for (size_t i = 0; i < data.payload.size(); ++i) data.payload[i] = uint8_t(0x11 * i + 3);
  dual.model.receive(kClientPort, write(data));
  CHECK(dual.model.take_output(kServerPort).empty());
  CHECK_EQ(dual.model.counter(link_counter(0, LC_DATA_HELD)), 1u);

  // 72 bytes of options put the TCP header at byte 18 + 40 + 72 = 130.
  Segment6 deep = data;
  deep.sequence = kFirstIsn + 301;
  deep.extensions = options_header(6, 72);
  dual.model.receive(kClientPort, write(deep));
  CHECK_EQ(dual.model.counter(link_counter(0, LC_DATA_REFUSED)), 1u);
  CHECK_EQ(dual.model.counter(link_counter(0, LC_DATA_HELD)), 1u);

  const uint32_t server_isn = 0x0ABCDEF0;
  Segment6 synack = from_server(Segment6{});
  synack.sequence = server_isn;
  synack.acknowledgment = kFirstIsn + 1;
  synack.flags = kTcpSyn | kTcpAck;
  dual.model.receive(kServerPort, write(synack));
  const std::vector<OutputFrame> out = dual.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 4u);
  Segment6 final_ack;
  final_ack.sequence = kFirstIsn + 1;
  final_ack.acknowledgment = server_isn + 1;
  final_ack.flags = kTcpAck;
  final_ack.window = 65535;
  CHECK(same_frame(out, 0, write(final_ack), FrameClass::Local));
  for (size_t k = 0; k < 3; ++k) {
    Segment6 chunk = data;
    chunk.sequence = kFirstIsn + 1 + uint32_t(128 * k);
    chunk.acknowledgment = server_isn + 1;
    if (k < 2) chunk.flags = kTcpAck;
    const size_t end = std::min<size_t>(128 * k + 128, data.payload.size());
    chunk.payload.assign(data.payload.begin() + long(128 * k), data.payload.begin() + long(end));
    CHECK(same_frame(out, k + 1, write(chunk), FrameClass::Local));
  }
  CHECK_EQ(dual.model.counter(link_counter(0, LC_REPLAY_SEGMENTS)), 3u);

  // Without the hold rule the data is refused.
  ModelRules rules;
  rules.ipv6_hold = false;
  Dual off(rules);
  off.model.receive(kClientPort, write(client_syn(kFirstIsn)));
  off.model.receive(kClientPort, write(ack));
  off.model.receive(kClientPort, write(data));
  CHECK_EQ(off.model.counter(link_counter(0, LC_DATA_HELD)), 0u);
  CHECK_EQ(off.model.counter(link_counter(0, LC_DATA_REFUSED)), 1u);
}

// The rules as the dual-stack RTL is built: IPv6 parsed as in the IPv4 variant, so client IPv6
// that may carry TCP is unchecked TCP and every other IPv6 frame is bridged, and no ICMPv6 rewrite.
TEST_CASE(ipv6_rules_as_built) {
  ModelRules rules;
  rules.ipv6_walk = false;
  rules.icmpv6_rewrite = false;
  rules.ipv6_handshake = false;
  rules.ipv6_hold = false;
  Dual dual(rules);
  const Frame syn = write(client_syn(kFirstIsn));
  dual.model.receive(kClientPort, syn);
  CHECK(dual.model.take_output(kClientPort).empty());
  CHECK(dual.model.take_output(kServerPort).empty());
  CHECK_EQ(dual.model.counter(port_counter(kClientPort, PC_UNCHECKED_TCP)), 1u);
  Segment6 udp = client_syn(1);
  udp.next_header = 17;
  CHECK(bridged_unchanged(dual, kClientPort, write(udp)));
  Segment6 server_syn = from_server(client_syn(7));
  CHECK(bridged_unchanged(dual, kServerPort, write(server_syn)));
  CHECK_EQ(dual.model.counter(256 + 2), 0u);  // KC_INSERTS
  CHECK_EQ(dual.model.counter(link_counter(0, LC_SEGMENT_DROPS)), 0u);
  CHECK(bridged_unchanged(dual, kClientPort, icmpv6_error(2, write(server_segment(5)), 48)));
  dual.model.write_register(0x0103, 3);
  CHECK(bridged_unchanged(dual, kClientPort, syn));
}

// 262,144 IPv6 flows in the dual-stack table (80 % of its 327,680 ways), each placed by the
// specification's hash and found again; every entry read back from its bucket's words in the
// layout of the specification: header way w at bits [12w + 11 : 12w], entry words 1 + 5w to
// 5 + 5w holding the client address halves, the server address halves and {ports, offset}.
TEST_CASE(dual_stack_table_at_256k) {
  SpliceTable table(true);
  uint64_t state = 0x9E3779B97F4A7C15ull;
  auto next = [&state] {
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  };
  constexpr uint32_t kFlows = 262144;
  struct Placed {
    Tuple tuple;
    uint32_t hash;
  };
  std::vector<Placed> flows(kFlows);
  uint32_t refused = 0;
  for (uint32_t i = 0; i < kFlows; ++i) {
    Tuple& tuple = flows[i].tuple;
    tuple.ipv6 = true;
    const uint64_t words[4] = {0x20010DB800000000ull | (next() & 0xFFFFFFFF), next(), 0x2001067C00000000ull, next()};
    for (int b = 0; b < 8; ++b) {
      tuple.client_address[b] = uint8_t(words[0] >> (56 - 8 * b));
      tuple.client_address[8 + b] = uint8_t(words[1] >> (56 - 8 * b));
      tuple.server_address[b] = uint8_t(words[2] >> (56 - 8 * b));
      tuple.server_address[8 + b] = uint8_t(words[3] >> (56 - 8 * b));
    }
    tuple.client_port = uint16_t(i);
    tuple.server_port = uint16_t(443 + (i >> 16));
    Bytes bytes(tuple.client_address.begin(), tuple.client_address.end());
    bytes.insert(bytes.end(), tuple.server_address.begin(), tuple.server_address.end());
    put16(bytes, tuple.client_port);
    put16(bytes, tuple.server_port);
    flows[i].hash = bitwise_crc32c(bytes);
    const uint32_t hash = flows[i].hash;
    const SpliceResponse response =
        table.request(SpliceOp::Insert, false, hash & 0xFFFF, uint8_t(hash >> 16 & 0x7F), tuple, i * 2654435761u);
    refused += response.status != SpliceStatus::Hit;
  }
  CHECK(uint64_t(refused) * 10000 < kFlows);

  uint32_t in_buckets = 0;
  uint32_t wrong = 0;
  for (uint32_t i = 0; i < kFlows; ++i) {
    const Tuple& tuple = flows[i].tuple;
    const uint32_t hash = flows[i].hash;
    const uint32_t bucket = hash & 0xFFFF;
    const uint32_t tag = hash >> 16 & 0x7F;
    const uint32_t mix = (tag << 10 | (~tag & 0x7F) << 3 | tag >> 4) & 0xFFFF;
    const SpliceResponse response = table.request(SpliceOp::Lookup, false, bucket, uint8_t(tag), tuple, 0);
    if (response.status != SpliceStatus::Hit || response.offset != i * 2654435761u) ++wrong;

    // Words of the bucket that holds the flow
    for (const uint32_t candidate : {bucket, bucket ^ mix}) {
      const uint64_t header = table.word(32 * candidate);
      for (uint32_t way = 0; way < 5; ++way) {
        const uint32_t field = uint32_t(header >> (12 * way)) & 0xFFF;
        if (!(field >> 11) || (field >> 4 & 0x7F) != tag) continue;
        const uint32_t base = 32 * candidate + 1 + 5 * way;
        uint64_t halves[4] = {0, 0, 0, 0};
        for (int b = 0; b < 8; ++b) {
          halves[0] = halves[0] << 8 | tuple.client_address[b];
          halves[1] = halves[1] << 8 | tuple.client_address[8 + b];
          halves[2] = halves[2] << 8 | tuple.server_address[b];
          halves[3] = halves[3] << 8 | tuple.server_address[8 + b];
        }
        const uint64_t last = uint64_t(tuple.client_port) << 48 | uint64_t(tuple.server_port) << 32 |
                              uint32_t(i * 2654435761u);
        if (table.word(base) == halves[0] && table.word(base + 1) == halves[1] && table.word(base + 2) == halves[2] &&
            table.word(base + 3) == halves[3] && table.word(base + 4) == last) {
          ++in_buckets;
        }
      }
    }
  }
  CHECK_EQ(wrong, refused);
  CHECK_EQ(in_buckets + table.stash_used(), kFlows - refused);

  // Header bits [63:60] and words 26 to 31 of every bucket are zero.
  uint32_t dirty = 0;
  for (uint32_t bucket = 0; bucket < 65536; ++bucket) {
    dirty += (table.word(32 * bucket) >> 60) != 0;
    for (uint32_t word = 26; word < 32; ++word) dirty += table.word(32 * bucket + word) != 0;
  }
  CHECK_EQ(dirty, 0u);
}
