// Frame building, checksums and the reference classification for the datapath unit tests
#pragma once
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <map>
#include <set>
#include <string>
#include <vector>

using Bytes = std::vector<uint8_t>;

struct Frame {
  Bytes bytes;
  bool good = true;
};

enum : uint8_t { TCP_FIN = 0x01, TCP_SYN = 0x02, TCP_RST = 0x04, TCP_PSH = 0x08, TCP_ACK = 0x10 };
enum { OP_LOOKUP = 0, OP_LOOKUP_FIN = 1, OP_LOOKUP_RST = 2, OP_INSERT = 3, OP_DELETE = 4 };
enum { STATUS_MISS = 0, STATUS_HIT = 1, STATUS_REFUSED = 2, STATUS_ERROR = 3 };
enum {
  SEGMENT_CLIENT_SYN = 0, SEGMENT_CLIENT_MISS = 1, SEGMENT_SERVER_SYNACK = 2, SEGMENT_SERVER_RST = 3,
  SEGMENT_CLIENT_REOPEN = 4, SEGMENT_SERVER_SYNACK_HIT = 5
};
enum { EVENT_BRIDGED, EVENT_SPLICED, EVENT_CONSUMED, EVENT_BAD_FORWARDED, EVENT_SEGMENT_DROPS, EVENT_LOOKUP_ERRORS,
       EVENT_RUNT_DROPS, EVENT_UNCHECKED, EVENT_ICMP_REWRITTEN, EVENT_COUNT };

// Frames longer than this are still undecided at the 960th lane word when they wait for their end
constexpr size_t OVERSIZE_BYTES = 1922;

inline uint32_t crc32c(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ (0x82F63B78u & (0u - (crc & 1u)));
  }
  return ~crc;
}

inline uint16_t get16(const Bytes& b, size_t at) { return uint16_t(b[at] << 8 | b[at + 1]); }
inline uint32_t get32(const Bytes& b, size_t at) { return uint32_t(get16(b, at)) << 16 | get16(b, at + 2); }
inline void put16(Bytes& b, size_t at, uint16_t v) { b[at] = v >> 8; b[at + 1] = v & 0xFF; }
inline void put32(Bytes& b, size_t at, uint32_t v) { put16(b, at, v >> 16); put16(b, at + 2, v & 0xFFFF); }
inline void push16(Bytes& b, uint16_t v) { b.push_back(v >> 8); b.push_back(v & 0xFF); }
inline void push32(Bytes& b, uint32_t v) { push16(b, v >> 16); push16(b, v & 0xFFFF); }
inline void push48(Bytes& b, uint64_t v) { for (int i = 5; i >= 0; i--) b.push_back((v >> (8 * i)) & 0xFF); }

inline uint32_t sum16(const uint8_t* p, size_t n, uint32_t sum = 0) {
  for (size_t i = 0; i + 1 < n; i += 2) sum += uint32_t(p[i] << 8 | p[i + 1]);
  if (n & 1) sum += uint32_t(p[n - 1] << 8);
  return sum;
}
inline uint16_t fold16(uint32_t sum) {
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(sum);
}

// Ones-complement sum of the pseudo-header and the TCP segment [tcp, end)
inline uint16_t tcp_sum(const Bytes& b, size_t l3, size_t tcp, size_t end) {
  uint32_t sum = sum16(&b[l3 + 12], 8);
  sum += 6 + uint32_t(end - tcp);
  sum = sum16(&b[tcp], end - tcp, sum);
  return fold16(sum);
}

struct TcpFrame {
  uint64_t destination_mac = 0x02AA00000002ull, source_mac = 0x02AA00000001ull;
  bool vlan = false, second_vlan = false, third_vlan = false;
  uint16_t tpid = 0x8100, second_tpid = 0x8100;
  uint16_t tci = 0x0123;
  uint32_t source_address = 0, destination_address = 0;
  uint16_t source_port = 0, destination_port = 0;
  uint32_t sequence = 0, acknowledgment = 0;
  uint8_t flags = TCP_ACK;
  uint16_t window = 8192;
  Bytes ip_options, tcp_options, payload;
  uint16_t fragment = 0x4000;
  uint8_t protocol = 6;
  uint8_t pad_byte = 0;
  int total_length_adjust = 0;
  int data_offset_override = -1;
  bool bad_checksum = false;
  uint16_t forced_checksum = 0;
  bool force_checksum = false;

  Bytes build() const {
    Bytes b;
    push48(b, destination_mac);
    push48(b, source_mac);
    if (vlan) { push16(b, tpid); push16(b, tci); }
    if (second_vlan) { push16(b, second_tpid); push16(b, 0x0456); }
    if (third_vlan) { push16(b, 0x8100); push16(b, 0x0789); }
    push16(b, 0x0800);
    size_t l3 = b.size();
    size_t ihl = 5 + ip_options.size() / 4;
    size_t tcp_header = 20 + tcp_options.size();
    size_t total = ihl * 4 + tcp_header + payload.size();
    b.push_back(uint8_t(0x40 | ihl));
    b.push_back(0);
    push16(b, uint16_t(int(total) + total_length_adjust));
    push16(b, 0x1234);
    push16(b, fragment);
    b.push_back(64);
    b.push_back(protocol);
    push16(b, 0);
    push32(b, source_address);
    push32(b, destination_address);
    b.insert(b.end(), ip_options.begin(), ip_options.end());
    put16(b, l3 + 10, uint16_t(~fold16(sum16(&b[l3], ihl * 4))));
    size_t tcp = b.size();
    push16(b, source_port);
    push16(b, destination_port);
    push32(b, sequence);
    push32(b, acknowledgment);
    int data_offset = data_offset_override >= 0 ? data_offset_override : int(tcp_header / 4);
    b.push_back(uint8_t(data_offset << 4));
    b.push_back(flags);
    push16(b, window);
    push16(b, 0);
    push16(b, 0);
    b.insert(b.end(), tcp_options.begin(), tcp_options.end());
    b.insert(b.end(), payload.begin(), payload.end());
    size_t end = b.size();
    uint16_t checksum = uint16_t(~tcp_sum(b, l3, tcp, end));
    if (bad_checksum) checksum ^= 0x0100;
    if (force_checksum) checksum = forced_checksum;
    put16(b, tcp + 16, checksum);
    while (b.size() < 60) b.push_back(pad_byte);
    return b;
  }
};

inline Bytes arp_frame() {
  Bytes b;
  push48(b, 0xFFFFFFFFFFFFull);
  push48(b, 0x02AA00000009ull);
  push16(b, 0x0806);
  for (int i = 0; i < 28; i++) b.push_back(uint8_t(i * 7 + 1));
  while (b.size() < 60) b.push_back(0);
  return b;
}

inline Bytes ipv6_tcp_frame() {
  Bytes b;
  push48(b, 0x02AA00000002ull);
  push48(b, 0x02AA00000001ull);
  push16(b, 0x86DD);
  push32(b, 0x60000000);
  push16(b, 20);
  b.push_back(6);
  b.push_back(64);
  for (int i = 0; i < 32; i++) b.push_back(uint8_t(0x20 + i));
  push16(b, 40000); push16(b, 80); push32(b, 1000); push32(b, 2000);
  b.push_back(0x50); b.push_back(TCP_ACK); push16(b, 1024); push16(b, 0xBEEF); push16(b, 0);
  return b;
}

// IPv6 frame with the given next header and payload bytes, optionally behind one tag
inline Bytes ipv6_frame(uint8_t next_header, size_t payload, uint16_t tpid = 0) {
  Bytes b;
  push48(b, 0x02AA00000002ull);
  push48(b, 0x02AA00000001ull);
  if (tpid) { push16(b, tpid); push16(b, 0x0042); }
  push16(b, 0x86DD);
  push32(b, 0x60000000);
  push16(b, uint16_t(payload));
  b.push_back(next_header);
  b.push_back(64);
  for (int i = 0; i < 32; i++) b.push_back(uint8_t(0x40 + i));
  for (size_t i = 0; i < payload; i++) b.push_back(uint8_t(i * 7 + 3));
  while (b.size() < 60) b.push_back(0);
  return b;
}

inline Bytes udp_frame(uint32_t source, uint32_t destination, size_t payload) {
  TcpFrame t;
  t.source_address = source;
  t.destination_address = destination;
  t.protocol = 17;
  Bytes b = t.build();
  // Replace the TCP-shaped transport with a UDP header and payload of the same total length
  size_t l3 = 14;
  b.resize(l3 + 20);
  push16(b, 5353); push16(b, 53); push16(b, uint16_t(8 + payload)); push16(b, 0);
  for (size_t i = 0; i < payload; i++) b.push_back(uint8_t(i));
  put16(b, l3 + 2, uint16_t(20 + 8 + payload));
  put16(b, l3 + 10, 0);
  put16(b, l3 + 10, uint16_t(~fold16(sum16(&b[l3], 20))));
  while (b.size() < 60) b.push_back(0);
  return b;
}

// Canonical tuple. An IPv6 tuple has the upper 96 bits of each address, most significant word
// first, and is hashed over 36 bytes; an IPv4 tuple has them zero and is hashed over 12. The two
// are equal when their addresses and ports are (IPv4-compatible addresses).
struct Key {
  uint32_t client_address = 0, server_address = 0;
  uint16_t client_port = 0, server_port = 0;
  std::array<uint32_t, 3> client_upper{}, server_upper{};
  bool ipv6 = false;
  bool operator<(const Key& o) const {
    if (client_upper != o.client_upper) return client_upper < o.client_upper;
    if (server_upper != o.server_upper) return server_upper < o.server_upper;
    if (client_address != o.client_address) return client_address < o.client_address;
    if (server_address != o.server_address) return server_address < o.server_address;
    if (client_port != o.client_port) return client_port < o.client_port;
    return server_port < o.server_port;
  }
  bool operator==(const Key& o) const { return !(*this < o) && !(o < *this); }
  uint32_t hash() const {
    Bytes b;
    if (ipv6) for (uint32_t w : client_upper) push32(b, w);
    push32(b, client_address);
    if (ipv6) for (uint32_t w : server_upper) push32(b, w);
    push32(b, server_address); push16(b, client_port); push16(b, server_port);
    return crc32c(b.data(), b.size());
  }
  std::string text() const {
    char s[160];
    if (ipv6)
      snprintf(s, sizeof s, "[%08x%08x%08x%08x]:%u-[%08x%08x%08x%08x]:%u", client_upper[0], client_upper[1],
               client_upper[2], client_address, client_port, server_upper[0], server_upper[1], server_upper[2],
               server_address, server_port);
    else
      snprintf(s, sizeof s, "%08x:%u-%08x:%u", client_address, client_port, server_address, server_port);
    return s;
  }
};

inline uint32_t bucket_of(uint32_t hash, bool dual) { return dual ? (hash & 0xFFFF) : (hash & 0x1FFFF); }
inline uint32_t tag_of(uint32_t hash, bool dual) { return dual ? ((hash >> 16) & 0x7F) : ((hash >> 17) & 0x7F); }

struct Entry {
  uint32_t offset = 0;
  uint8_t close = 0;
};

struct Table {
  std::map<Key, Entry> flows;
  std::set<Key> errors;

  // Operation of the lookup engine, as the stub and the reference both apply it
  int apply(int op, const Key& key, bool from_server, uint32_t& offset, uint8_t& close) {
    offset = 0;
    close = 0;
    if (errors.count(key)) return STATUS_ERROR;
    auto it = flows.find(key);
    if (op == OP_INSERT) {
      flows[key] = Entry{0, 0};
      return STATUS_HIT;
    }
    if (it == flows.end()) return STATUS_MISS;
    if (op == OP_LOOKUP_FIN) it->second.close |= from_server ? 2 : 1;
    if (op == OP_LOOKUP_RST) it->second.close = 3;
    offset = it->second.offset;
    close = it->second.close;
    return STATUS_HIT;
  }
};

struct Segment {
  int kind = 0;
  uint64_t destination_mac = 0, source_mac = 0;
  bool vlan_valid = false;
  uint16_t vlan_tci = 0;
  Key tuple;
  uint32_t sequence = 0, acknowledgment = 0;
  uint8_t flags = 0;
  uint16_t window = 0;
  bool mss_valid = false;
  uint16_t mss = 0;
  uint16_t payload_length = 0;
  uint32_t tcp_offset = 0;  // bytes before the TCP header, 128 and more shown by the overflow bit
  uint32_t bucket = 0, tag = 0, hash = 0;
  uint32_t offset = 0;  // Δ of the hit, server SYN-ACK hits only

  std::string diff(const Segment& o) const {
    std::string s;
    auto check = [&](const char* name, uint64_t a, uint64_t b) {
      if (a != b) {
        char t[128];
        snprintf(t, sizeof t, " %s %llx/%llx", name, (unsigned long long)a, (unsigned long long)b);
        s += t;
      }
    };
    check("kind", kind, o.kind);
    check("dmac", destination_mac, o.destination_mac);
    check("smac", source_mac, o.source_mac);
    check("vlan", vlan_valid, o.vlan_valid);
    check("tci", vlan_tci, o.vlan_tci);
    check("ipv6", tuple.ipv6, o.tuple.ipv6);
    for (int i = 0; i < 3; i++) {
      check("caddr_upper", tuple.client_upper[i], o.tuple.client_upper[i]);
      check("saddr_upper", tuple.server_upper[i], o.tuple.server_upper[i]);
    }
    check("caddr", tuple.client_address, o.tuple.client_address);
    check("saddr", tuple.server_address, o.tuple.server_address);
    check("cport", tuple.client_port, o.tuple.client_port);
    check("sport", tuple.server_port, o.tuple.server_port);
    check("seq", sequence, o.sequence);
    check("ack", acknowledgment, o.acknowledgment);
    check("flags", flags, o.flags);
    check("window", window, o.window);
    check("mss_valid", mss_valid, o.mss_valid);
    if (mss_valid) check("mss", mss, o.mss);
    check("payload", payload_length, o.payload_length);
    check("tcp_offset", tcp_offset, o.tcp_offset);
    check("bucket", bucket, o.bucket);
    check("tag", tag, o.tag);
    check("hash", hash, o.hash);
    if (kind == SEGMENT_SERVER_SYNACK_HIT) check("offset", offset, o.offset);
    return s;
  }
};

// Header fields as the specification's parsing section defines them
struct Parsed {
  bool runt = false, tcp = false, partial = false, unchecked = false, ipv6 = false;
  size_t l3 = 0, tcp_offset = 0, datagram_end = 0;
  unsigned ihl = 0, data_offset = 0;
  uint16_t total_length = 0;
  uint64_t destination_mac = 0, source_mac = 0;
  bool vlan = false;
  uint16_t tci = 0;
  Key key;
  uint32_t sequence = 0, acknowledgment = 0;
  uint8_t flags = 0;
  uint16_t window = 0;
  bool mss_valid = false;
  uint16_t mss = 0;
  uint16_t payload_length = 0;
  bool checksum_ok = false;
};

// IPv4 header and TCP header; false when the frame is not a whole TCP header
inline bool parse_ipv4(const Bytes& b, bool server, bool stacked, Parsed& p) {
  if (!server && b.size() >= p.l3 + 10 && (b[p.l3] >> 4) == 4 && (b[p.l3] & 15) >= 5 && b[p.l3 + 9] == 6 &&
      (stacked || (get16(b, p.l3 + 6) & 0x3FFF) != 0)) {
    p.unchecked = true;
    return false;
  }
  if (stacked || b.size() < p.l3 + 20) return false;
  size_t l3 = p.l3;
  if ((b[l3] >> 4) != 4 || (b[l3] & 15) < 5) return false;
  p.ihl = b[l3] & 15;
  p.total_length = get16(b, l3 + 2);
  if ((get16(b, l3 + 6) & 0x3FFF) != 0 || b[l3 + 9] != 6) return false;
  p.tcp_offset = l3 + 4 * p.ihl;
  size_t t = p.tcp_offset;
  if (b.size() < t + 14) return false;
  p.data_offset = b[t + 12] >> 4;
  if (p.data_offset < 5 || p.total_length < 4 * (p.ihl + p.data_offset)) return false;
  uint32_t source = get32(b, l3 + 12), destination = get32(b, l3 + 16);
  uint16_t source_port = get16(b, t), destination_port = get16(b, t + 2);
  p.key = server ? Key{destination, source, destination_port, source_port}
                 : Key{source, destination, source_port, destination_port};
  p.flags = b[t + 13];
  if (b.size() < t + 4 * p.data_offset) {
    // The flags are known before the header turns out short, so a plain lookup may already be out.
    p.partial = (p.flags & (TCP_SYN | TCP_ACK)) != TCP_SYN;
    return false;
  }
  p.tcp = true;
  p.sequence = get32(b, t + 4);
  p.acknowledgment = get32(b, t + 8);
  p.flags = b[t + 13];
  p.window = get16(b, t + 14);
  p.payload_length = uint16_t(p.total_length - 4 * (p.ihl + p.data_offset));
  size_t end = l3 + p.total_length;
  p.datagram_end = end;
  p.checksum_ok = p.checksum_ok && end <= b.size() && tcp_sum(b, l3, t, end) == 0xFFFF;
  return true;
}

// Ones-complement sum of the IPv6 pseudo-header and the TCP segment [tcp, end)
inline uint16_t tcp_sum6(const Bytes& b, size_t l3, size_t tcp, size_t end) {
  uint32_t sum = sum16(&b[l3 + 8], 32);
  sum += 6 + uint32_t(end - tcp);
  sum = sum16(&b[tcp], end - tcp, sum);
  return fold16(sum);
}

// Address words of an IPv6 header: the upper three and the lowest
inline void ipv6_address(const Bytes& b, size_t at, std::array<uint32_t, 3>& upper, uint32_t& lower) {
  for (int i = 0; i < 3; i++) upper[i] = get32(b, at + 4 * size_t(i));
  lower = get32(b, at + 12);
}

// Dual-stack IPv6 header walk of the specification (Unchecked TCP toward the servers): hop-by-hop,
// routing and destination options headers are followed while the next header starts within the
// first 128 bytes of the IPv6 payload, each with its first four bytes inside the frame and the
// payload length; a fragment header, a routing header with segments left, a header past the limit
// and a next header that is not followed end it.
enum class Walk { Tcp, Unchecked, Bridged };

inline Walk ipv6_walk(const Bytes& b, size_t l3, size_t& tcp) {
  static const std::set<int> may_carry_tcp{0, 6, 43, 44, 60, 135, 139, 140, 253, 254};
  static const std::set<int> followed{0, 43, 44, 60};
  size_t end = std::min(b.size(), l3 + 40 + get16(b, l3 + 4));
  uint8_t next = b[l3 + 6];
  size_t offset = 0;
  for (;;) {
    size_t start = l3 + 40 + offset;
    if (next != 6 && !followed.count(next)) return may_carry_tcp.count(next) ? Walk::Unchecked : Walk::Bridged;
    if (offset >= 128) return Walk::Unchecked;
    if (next == 6) {
      tcp = start;
      return Walk::Tcp;
    }
    if (start + 4 > end) return Walk::Bridged;
    if (next == 44) return may_carry_tcp.count(b[start]) ? Walk::Unchecked : Walk::Bridged;
    if (next == 43 && b[start + 3] != 0) return Walk::Unchecked;
    next = b[start];
    offset += (size_t(b[start + 1]) + 1) * 8;
  }
}

inline Parsed parse(const Frame& f, bool server, bool proxy, bool dual = false) {
  Parsed p;
  const Bytes& b = f.bytes;
  if (b.size() < 14) { p.runt = true; return p; }
  if (!proxy) return p;
  for (int i = 0; i < 6; i++) p.destination_mac = p.destination_mac << 8 | b[i];
  for (int i = 6; i < 12; i++) p.source_mac = p.source_mac << 8 | b[i];
  uint16_t type = get16(b, 12);
  p.l3 = 14;
  // Unchecked TCP (client ports only): stacked tags, IPv4 fragments with protocol 6, and IPv6 with
  // a next header that is TCP or an extension header that can precede it
  bool stacked = false;
  auto is_tag = [](uint16_t t) { return t == 0x8100 || t == 0x88A8; };
  if (type == 0x8100 || (!server && type == 0x88A8)) {
    if (b.size() < 18) return p;
    stacked = type == 0x88A8;
    p.vlan = true;
    p.tci = get16(b, 14);
    type = get16(b, 16);
    p.l3 = 18;
    if (!server && is_tag(type)) {
      if (b.size() < 22) return p;
      stacked = true;
      type = get16(b, 20);
      p.l3 = 22;
      if (is_tag(type)) { p.unchecked = true; return p; }
    }
  }
  if (dual && !stacked && type == 0x86DD) {
    size_t l3 = p.l3;
    if (b.size() < l3 + 40 || (b[l3] >> 4) != 6) return p;
    size_t t = 0;
    Walk walk = ipv6_walk(b, l3, t);
    if (walk == Walk::Unchecked) p.unchecked = !server;
    if (walk != Walk::Tcp) return p;
    p.ipv6 = true;
    p.tcp_offset = t;
    p.datagram_end = l3 + 40 + get16(b, l3 + 4);
    if (b.size() < t + 14) return p;
    p.data_offset = b[t + 12] >> 4;
    if (p.data_offset < 5 || p.datagram_end < t + 4 * p.data_offset) return p;
    Key& k = p.key;
    k.ipv6 = true;
    uint32_t source = 0, destination = 0;
    std::array<uint32_t, 3> source_upper{}, destination_upper{};
    ipv6_address(b, l3 + 8, source_upper, source);
    ipv6_address(b, l3 + 24, destination_upper, destination);
    uint16_t source_port = get16(b, t), destination_port = get16(b, t + 2);
    k.client_address = server ? destination : source;
    k.server_address = server ? source : destination;
    k.client_upper = server ? destination_upper : source_upper;
    k.server_upper = server ? source_upper : destination_upper;
    k.client_port = server ? destination_port : source_port;
    k.server_port = server ? source_port : destination_port;
    p.flags = b[t + 13];
    if (b.size() < t + 4 * p.data_offset) {
      p.partial = (p.flags & (TCP_SYN | TCP_ACK)) != TCP_SYN;
      return p;
    }
    p.tcp = true;
    p.sequence = get32(b, t + 4);
    p.acknowledgment = get32(b, t + 8);
    p.window = get16(b, t + 14);
    p.payload_length = uint16_t(p.datagram_end - t - 4 * p.data_offset);
    p.checksum_ok = f.good && p.datagram_end <= b.size() && tcp_sum6(b, l3, t, p.datagram_end) == 0xFFFF;
  } else if (!server && type == 0x86DD) {
    size_t l3 = p.l3;
    static const std::set<int> may_carry_tcp{0, 6, 43, 44, 60, 135, 139, 140, 253, 254};
    // Behind stacked tags the version field is not checked.
    p.unchecked = b.size() >= l3 + 7 && (stacked || (b[l3] >> 4) == 6) && may_carry_tcp.count(b[l3 + 6]);
    return p;
  }
  if (!p.ipv6) {
    if (type != 0x0800) return p;
    p.checksum_ok = f.good;
    if (!parse_ipv4(b, server, stacked, p)) {
      p.checksum_ok = false;
      return p;
    }
  }
  // MSS option, the first of kind 2 and length 4
  size_t t = p.tcp_offset;
  size_t i = t + 20, options_end = t + 4 * p.data_offset;
  while (i < options_end) {
    uint8_t kind = b[i];
    if (kind == 0) break;
    if (kind == 1) { i++; continue; }
    if (i + 1 >= options_end) break;
    uint8_t length = b[i + 1];
    if (length < 2) break;
    if (kind == 2 && length == 4) {
      if (i + 3 < options_end && !p.mss_valid) {
        p.mss_valid = true;
        p.mss = get16(b, i + 2);
      }
    }
    i += length;
  }
  if (!(p.flags & TCP_SYN)) p.mss_valid = false;
  return p;
}


// RFC 1624 equation 3 over both halves of a 32-bit field
inline uint16_t checksum_update(uint16_t checksum, uint32_t before, uint32_t after) {
  uint32_t sum = uint16_t(~checksum);
  sum += uint16_t(~(before >> 16)) + (after >> 16);
  sum += uint16_t(~(before & 0xFFFF)) + (after & 0xFFFF);
  return uint16_t(~fold16(sum));
}

inline Bytes splice(const Bytes& in, const Parsed& p, bool server, uint32_t offset) {
  Bytes b = in;
  if (offset == 0 || (!server && !(p.flags & TCP_ACK))) return b;
  size_t at = p.tcp_offset + (server ? 4 : 8);
  uint32_t before = get32(b, at);
  uint32_t after = server ? before - offset : before + offset;
  put32(b, at, after);
  put16(b, p.tcp_offset + 16, checksum_update(get16(b, p.tcp_offset + 16), before, after));
  return b;
}

// ICMP error rule of the specification: an error whose quote allows the rewrite, its canonical
// quoted tuple, and the byte offsets of the field and of the one checksum word that change
struct IcmpQuote {
  bool candidate = false;
  Key key;
  size_t field_at = 0, checksum_at = 0;
};

inline IcmpQuote icmp_quote(const Bytes& b, bool server) {
  IcmpQuote q;
  size_t l3 = 14;
  if (b.size() < 14) return q;
  uint16_t type = get16(b, 12);
  if (type == 0x8100) {
    if (b.size() < 18) return q;
    type = get16(b, 16);
    l3 = 18;
  }
  if (type != 0x0800 || b.size() < l3 + 20) return q;
  if ((b[l3] >> 4) != 4 || (b[l3] & 15) < 5) return q;
  if ((get16(b, l3 + 6) & 0x3FFF) != 0 || b[l3 + 9] != 1) return q;
  // A quoted word counts when it lies wholly inside the total length and the frame.
  size_t end = std::min(b.size(), l3 + get16(b, l3 + 2));
  auto quoted = [&](size_t at, size_t bytes) { return at + bytes <= end; };
  size_t icmp = l3 + 4 * (b[l3] & 15);
  if (!quoted(icmp, 8) || (b[icmp] != 3 && b[icmp] != 11)) return q;
  size_t inner = icmp + 8;
  if (!quoted(inner, 20)) return q;
  if ((b[inner] >> 4) != 4 || (b[inner] & 15) < 5) return q;
  if ((get16(b, inner + 6) & 0x1FFF) != 0 || b[inner + 9] != 6) return q;
  size_t tcp = inner + 4 * (b[inner] & 15);
  if (!quoted(tcp, 4)) return q;
  uint32_t source = get32(b, inner + 12), destination = get32(b, inner + 16);
  uint16_t source_port = get16(b, tcp), destination_port = get16(b, tcp + 2);
  // A client port quotes a server-to-client segment, a server port a client-to-server one.
  q.key = server ? Key{source, destination, source_port, destination_port}
                 : Key{destination, source, destination_port, source_port};
  if (server) {
    if (!quoted(tcp, 14) || !(b[tcp + 13] & TCP_ACK)) return q;
    q.field_at = tcp + 8;
  } else {
    if (!quoted(tcp, 8)) return q;
    q.field_at = tcp + 4;
  }
  q.checksum_at = quoted(tcp, 18) ? tcp + 16 : icmp + 2;
  q.candidate = true;
  return q;
}

// ICMPv6 error rule of the specification: types 1 to 3 right behind an IPv6 header with at most one
// 802.1Q tag, quoting a whole IPv6 header whose next header is 6 and as much of its TCP header as
// the rewrite needs, a quoted word counting when it lies inside the frame and the payload length
inline IcmpQuote icmpv6_quote(const Bytes& b, bool server) {
  IcmpQuote q;
  size_t l3 = 14;
  if (b.size() < 14) return q;
  uint16_t type = get16(b, 12);
  if (type == 0x8100) {
    if (b.size() < 18) return q;
    type = get16(b, 16);
    l3 = 18;
  }
  if (type != 0x86DD || b.size() < l3 + 40 || (b[l3] >> 4) != 6 || b[l3 + 6] != 58) return q;
  size_t end = std::min(b.size(), l3 + 40 + get16(b, l3 + 4));
  auto quoted = [&](size_t at, size_t bytes) { return at + bytes <= end; };
  size_t icmp = l3 + 40;
  size_t inner = icmp + 8;
  if (!quoted(inner, 40) || b[icmp] < 1 || b[icmp] > 3) return q;
  if ((b[inner] >> 4) != 6 || b[inner + 6] != 6) return q;
  size_t tcp = inner + 40;
  Key source_key, destination_key;
  std::array<uint32_t, 3> source_upper{}, destination_upper{};
  uint32_t source = 0, destination = 0;
  ipv6_address(b, inner + 8, source_upper, source);
  ipv6_address(b, inner + 24, destination_upper, destination);
  if (server) {
    if (!quoted(tcp, 14) || !(b[tcp + 13] & TCP_ACK)) return q;
    q.field_at = tcp + 8;
  } else {
    if (!quoted(tcp, 8)) return q;
    q.field_at = tcp + 4;
  }
  uint16_t source_port = get16(b, tcp), destination_port = get16(b, tcp + 2);
  q.key.ipv6 = true;
  q.key.client_address = server ? source : destination;
  q.key.server_address = server ? destination : source;
  q.key.client_upper = server ? source_upper : destination_upper;
  q.key.server_upper = server ? destination_upper : source_upper;
  q.key.client_port = server ? source_port : destination_port;
  q.key.server_port = server ? destination_port : source_port;
  q.checksum_at = quoted(tcp, 18) ? tcp + 16 : icmp + 2;
  q.candidate = true;
  return q;
}

// ICMPv6 error quoting the first bytes of an IPv6 packet, its checksum over the pseudo-header and
// the whole message; optionally behind a hop-by-hop header
struct Icmp6Frame {
  uint64_t destination_mac = 0x02EE00000002ull, source_mac = 0x02EE00000001ull;
  bool vlan = false;
  uint16_t tci = 0x0321;
  std::array<uint32_t, 3> source_upper{0x20010DB8u, 0xEEEE0000u, 0}, destination_upper{};
  uint32_t source_address = 0x000000FEu, destination_address = 0;
  uint8_t type = 2, code = 0;
  uint32_t rest = 1280;
  bool hop_by_hop = false;
  Bytes quoted;
  int payload_length_adjust = 0;

  Bytes build() const {
    Bytes b;
    push48(b, destination_mac);
    push48(b, source_mac);
    if (vlan) { push16(b, 0x8100); push16(b, tci); }
    push16(b, 0x86DD);
    size_t l3 = b.size();
    push32(b, 0x60000000u);
    push16(b, 0);
    b.push_back(hop_by_hop ? 0 : 58);
    b.push_back(255);
    for (uint32_t w : source_upper) push32(b, w);
    push32(b, source_address);
    for (uint32_t w : destination_upper) push32(b, w);
    push32(b, destination_address);
    if (hop_by_hop) {
      b.push_back(58);
      b.push_back(0);
      push16(b, 0x0102);
      push32(b, 0);
    }
    size_t icmp = b.size();
    b.push_back(type);
    b.push_back(code);
    push16(b, 0);
    push32(b, rest);
    b.insert(b.end(), quoted.begin(), quoted.end());
    put16(b, l3 + 4, uint16_t(int(b.size() - l3 - 40) + payload_length_adjust));
    size_t message = std::min(b.size(), l3 + 40 + get16(b, l3 + 4)) - icmp;
    uint32_t sum = sum16(&b[l3 + 8], 32) + 58 + uint32_t(message);
    put16(b, icmp + 2, uint16_t(~fold16(sum16(&b[icmp], message, sum))));
    while (b.size() < 60) b.push_back(0);
    return b;
  }
};

// ICMPv6 checksum of a frame built by Icmp6Frame without a hop-by-hop header
inline bool icmp6_checksum_ok(const Bytes& b) {
  size_t l3 = get16(b, 12) == 0x8100 ? 18 : 14;
  size_t icmp = l3 + 40;
  size_t end = l3 + 40 + get16(b, l3 + 4);
  if (end > b.size()) return false;
  uint32_t sum = sum16(&b[l3 + 8], 32) + 58 + uint32_t(end - icmp);
  return fold16(sum16(&b[icmp], end - icmp, sum)) == 0xFFFF;
}

inline Bytes icmp_rewrite(const Bytes& in, const IcmpQuote& q, bool server, uint32_t offset) {
  Bytes b = in;
  if (offset == 0) return b;
  uint32_t before = get32(b, q.field_at);
  uint32_t after = server ? before - offset : before + offset;
  put32(b, q.field_at, after);
  put16(b, q.checksum_at, checksum_update(get16(b, q.checksum_at), before, after));
  return b;
}

// ICMP error quoting the first quote_bytes bytes of an IP datagram, with the ICMP checksum over
// the whole message; options and tag are those of the outer header
struct IcmpFrame {
  uint64_t destination_mac = 0x02EE00000002ull, source_mac = 0x02EE00000001ull;
  bool vlan = false;
  uint16_t tci = 0x0321;
  uint32_t source_address = 0xAC100001u, destination_address = 0;
  uint8_t type = 3, code = 4;
  uint16_t fragment = 0x0000;
  uint32_t rest = 0x000005DCu;  // next-hop MTU 1,500
  Bytes ip_options;
  Bytes quoted;
  int total_length_adjust = 0;

  Bytes build() const {
    Bytes b;
    push48(b, destination_mac);
    push48(b, source_mac);
    if (vlan) { push16(b, 0x8100); push16(b, tci); }
    push16(b, 0x0800);
    size_t l3 = b.size();
    size_t ihl = 5 + ip_options.size() / 4;
    size_t total = ihl * 4 + 8 + quoted.size();
    b.push_back(uint8_t(0x40 | ihl));
    b.push_back(0xC0);
    push16(b, uint16_t(int(total) + total_length_adjust));
    push16(b, 0x7777);
    push16(b, fragment);
    b.push_back(255);
    b.push_back(1);
    push16(b, 0);
    push32(b, source_address);
    push32(b, destination_address);
    b.insert(b.end(), ip_options.begin(), ip_options.end());
    put16(b, l3 + 10, uint16_t(~fold16(sum16(&b[l3], ihl * 4))));
    size_t icmp = b.size();
    b.push_back(type);
    b.push_back(code);
    push16(b, 0);
    push32(b, rest);
    b.insert(b.end(), quoted.begin(), quoted.end());
    size_t end = std::min(b.size(), l3 + size_t(int(total) + total_length_adjust));
    put16(b, icmp + 2, uint16_t(~fold16(sum16(&b[icmp], end - icmp))));
    while (b.size() < 60) b.push_back(0);
    return b;
  }
};

// Ones-complement check of the ICMP message of a frame built by IcmpFrame (whole message present)
inline bool icmp_checksum_ok(const Bytes& b) {
  size_t l3 = get16(b, 12) == 0x8100 ? 18 : 14;
  size_t icmp = l3 + 4 * (b[l3] & 15);
  size_t end = l3 + get16(b, l3 + 2);
  return end <= b.size() && fold16(sum16(&b[icmp], end - icmp)) == 0xFFFF;
}

struct Outcome {
  bool forwarded = false;
  Frame out;
  bool summary = false;
  Segment segment;
  int op = -1;
  bool optional_op = false;
  int close_op = -1;  // close update after a good end, for a FIN or RST hit
  Key key;
  uint64_t events[EVENT_COUNT] = {};
};

// Classification tables of the specification, applied to one frame
inline Outcome classify(const Frame& f, bool server, bool proxy, bool dual, Table& table,
                        const std::map<Key, bool>& verdicts, bool pass_unchecked = false) {
  Outcome o;
  Parsed p = parse(f, server, proxy, dual);
  auto forward = [&](const Bytes& b, int event) {
    o.forwarded = true;
    o.out = Frame{b, f.good};
    o.events[event]++;
    if (!f.good) o.events[EVENT_BAD_FORWARDED]++;
  };
  auto summary = [&](int kind) {
    if (!p.checksum_ok) return;
    o.summary = true;
    Segment& s = o.segment;
    s.kind = kind;
    s.destination_mac = p.destination_mac;
    s.source_mac = p.source_mac;
    s.vlan_valid = p.vlan;
    s.vlan_tci = p.tci;
    s.tuple = p.key;
    s.sequence = p.sequence;
    s.acknowledgment = p.acknowledgment;
    s.flags = p.flags;
    s.window = p.window;
    s.mss_valid = p.mss_valid;
    s.mss = p.mss;
    s.payload_length = p.payload_length;
    s.tcp_offset = uint32_t(p.tcp_offset);
    s.hash = p.key.hash();
    s.bucket = bucket_of(s.hash, dual);
    s.tag = tag_of(s.hash, dual);
  };
  if (p.runt) { o.events[EVENT_RUNT_DROPS]++; return o; }
  auto unchecked = [&]() {
    o.events[EVENT_UNCHECKED]++;
    if (pass_unchecked) forward(f.bytes, EVENT_BRIDGED);
  };
  if (p.unchecked) {
    unchecked();
    return o;
  }
  if (proxy) {
    IcmpQuote q = icmp_quote(f.bytes, server);
    if (dual && !q.candidate) q = icmpv6_quote(f.bytes, server);
    if (q.candidate) {
      o.op = OP_LOOKUP;
      o.key = q.key;
      uint32_t offset;
      uint8_t close;
      int status = table.apply(OP_LOOKUP, q.key, server, offset, close);
      if (status == STATUS_HIT) {
        forward(icmp_rewrite(f.bytes, q, server, offset), EVENT_SPLICED);
        o.events[EVENT_ICMP_REWRITTEN]++;
      } else {
        if (status == STATUS_ERROR) o.events[EVENT_LOOKUP_ERRORS]++;
        forward(f.bytes, EVENT_BRIDGED);
      }
      return o;
    }
  }
  bool oversize = f.bytes.size() > OVERSIZE_BYTES;
  if (!p.tcp) {
    if (p.partial) {
      o.op = OP_LOOKUP;
      o.optional_op = true;
      o.key = p.key;
    }
    forward(f.bytes, EVENT_BRIDGED);
    return o;
  }
  o.key = p.key;
  bool syn_only = (p.flags & (TCP_SYN | TCP_ACK)) == TCP_SYN;
  if (syn_only && !server) {
    if (oversize) {
      unchecked();
      return o;
    }
    summary(SEGMENT_CLIENT_SYN);
    o.events[EVENT_CONSUMED]++;
    return o;
  }
  uint32_t offset;
  uint8_t close;
  int status;
  if (syn_only) {
    if (p.checksum_ok && !oversize) {
      o.op = OP_INSERT;
      status = table.apply(OP_INSERT, p.key, server, offset, close);
      if (status == STATUS_ERROR) o.events[EVENT_LOOKUP_ERRORS]++;
    }
    forward(f.bytes, EVENT_BRIDGED);
    return o;
  }
  o.op = OP_LOOKUP;
  status = table.apply(o.op, p.key, server, offset, close);
  if (status == STATUS_HIT && p.checksum_ok && (p.flags & (TCP_RST | TCP_FIN))) {
    o.close_op = (p.flags & TCP_RST) ? OP_LOOKUP_RST : OP_LOOKUP_FIN;
    uint32_t close_offset;
    uint8_t close_bits;
    table.apply(o.close_op, p.key, server, close_offset, close_bits);
  }
  if (status == STATUS_ERROR) {
    o.events[EVENT_LOOKUP_ERRORS]++;
    forward(f.bytes, EVENT_BRIDGED);
    return o;
  }
  if (status == STATUS_HIT) {
    bool pure_ack = (p.flags & (TCP_SYN | TCP_FIN | TCP_RST | TCP_ACK)) == TCP_ACK && p.payload_length == 0;
    if (!server && pure_ack && close == 3 && oversize) {
      unchecked();
      return o;
    }
    if (!server && pure_ack && close == 3 && p.checksum_ok) {
      summary(SEGMENT_CLIENT_REOPEN);
      auto it = verdicts.find(p.key);
      bool verdict = it != verdicts.end() && it->second;
      if (verdict) forward(splice(f.bytes, p, server, offset), EVENT_SPLICED);
      else o.events[EVENT_CONSUMED]++;
      return o;
    }
    // A server SYN-ACK that hits goes to the link controller with the hit's Δ, never to the client.
    if (server && (p.flags & (TCP_SYN | TCP_ACK | TCP_RST | TCP_FIN)) == (TCP_SYN | TCP_ACK)) {
      summary(SEGMENT_SERVER_SYNACK_HIT);
      o.segment.offset = offset;
      o.events[EVENT_CONSUMED]++;
      return o;
    }
    forward(splice(f.bytes, p, server, offset), EVENT_SPLICED);
    return o;
  }
  if (!server) {
    if (oversize) {
      unchecked();
      return o;
    }
    summary(SEGMENT_CLIENT_MISS);
    o.events[EVENT_CONSUMED]++;
    return o;
  }
  if ((p.flags & (TCP_SYN | TCP_ACK)) == (TCP_SYN | TCP_ACK)) {
    summary(SEGMENT_SERVER_SYNACK);
    o.events[EVENT_CONSUMED]++;
    return o;
  }
  if (p.flags & TCP_RST) {
    summary(SEGMENT_SERVER_RST);
    o.events[EVENT_CONSUMED]++;
    return o;
  }
  forward(f.bytes, EVENT_BRIDGED);
  return o;
}
