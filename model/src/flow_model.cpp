// Flow model: parser, classification, splicing, link controllers, registers and counters
#include "flow_model.h"

#include <algorithm>
#include <array>

#include "checksum.h"
#include "cookie.h"
#include "frames.h"
#include "hold_buffer.h"
#include "model_access.h"
#include "splice_table.h"

namespace erhu {

using detail::Admission;
using detail::CookieFields;
using detail::HeldFrame;
using detail::HoldChain;
using detail::KeyStore;
using detail::load16;
using detail::load32;
using detail::SpliceOp;
using detail::SpliceStatus;
using detail::SpliceTable;
using detail::store16;
using detail::store32;
using detail::Tuple;

namespace {

constexpr int kPorts = 8;
constexpr int kLinks = 4;
constexpr int kPortCounters = 16;
constexpr int kLinkCounters = 32;
constexpr int kLookupCounters = 16;
constexpr int kHoldCounters = 16;
constexpr int kCounters = kPorts * kPortCounters + kLinks * kLinkCounters + kLookupCounters + kHoldCounters;
constexpr uint64_t kCounterMask = (uint64_t(1) << 48) - 1;

// Port counters
constexpr int PC_RX_FRAMES = 0;
constexpr int PC_RX_FCS_ERRORS = 1;
constexpr int PC_TX_FRAMES = 3;
constexpr int PC_BRIDGED = 6;
constexpr int PC_SPLICED = 7;
constexpr int PC_CONSUMED = 8;
constexpr int PC_BAD_FORWARDED = 9;
constexpr int PC_LOCAL_SENT = 13;
constexpr int PC_RUNT_DROPS = 14;
constexpr int PC_UNCHECKED_TCP = 15;

// Link counters
constexpr int LC_SYN_RECEIVED = 0;
constexpr int LC_SYNACK_SENT = 1;
constexpr int LC_ACK_VALID = 3;
constexpr int LC_ACK_INVALID = 4;
constexpr int LC_CONTEXT_OPENED = 5;
constexpr int LC_CONTEXT_BUSY = 6;
constexpr int LC_SERVER_SYNACK = 7;
constexpr int LC_SERVER_RST = 8;
constexpr int LC_SYN_RETRIES = 9;
constexpr int LC_GIVE_UPS = 10;
constexpr int LC_INSERT_REFUSED = 11;
constexpr int LC_CLIENT_RST = 12;
constexpr int LC_DATA_REFUSED = 13;
constexpr int LC_SEGMENT_DROPS = 14;
constexpr int LC_REOPENED = 15;
constexpr int LC_DATA_HELD = 19;
constexpr int LC_REPLAY_SEGMENTS = 20;
constexpr int LC_HOLD_REFUSED_RATE = 21;
constexpr int LC_HOLD_REFUSED_QUOTA = 22;
constexpr int LC_HOLD_REFUSED_FLOW = 23;
constexpr int LC_HOLD_REFUSED_CELLS = 24;
constexpr int LC_HOLD_TIMEOUTS = 25;

// Hold manager counters
constexpr int HC_FRAMES_WRITTEN = 0;
constexpr int HC_FRAMES_REPLAYED = 1;
constexpr int HC_CELLS_TAKEN = 2;
constexpr int HC_CELLS_FREED = 3;
constexpr int LC_CONTEXT_TAKEN = 16;
constexpr int LC_SYNACK_REPEATED = 17;
constexpr int LC_ICMP_REWRITTEN = 18;

// Lookup engine counters
constexpr int KC_LOOKUPS = 0;
constexpr int KC_HITS = 1;
constexpr int KC_INSERTS = 2;
constexpr int KC_INSERT_REFUSED = 3;
constexpr int KC_RELOCATIONS = 4;
constexpr int KC_STASH_INSERTS = 5;
constexpr int KC_AGED_IDLE = 8;
constexpr int KC_AGED_CLOSED = 9;

// Registers
constexpr uint16_t REG_ID = 0x0000;
constexpr uint16_t REG_VERSION = 0x0001;
constexpr uint16_t REG_CONTROL = 0x0002;
constexpr uint16_t REG_STATUS = 0x0003;
constexpr uint16_t REG_TICK_CYCLES = 0x0004;
constexpr uint16_t REG_SCRATCH = 0x0005;
constexpr uint16_t REG_IRQ_STATUS = 0x0006;
constexpr uint16_t REG_IRQ_ENABLE = 0x0007;
constexpr uint16_t REG_KEY_0 = 0x0010;
constexpr uint16_t REG_KEY_COMMIT = 0x0014;
constexpr uint16_t REG_KEY_STATUS = 0x0015;
constexpr uint16_t REG_TIME_TICKS = 0x0016;
constexpr uint16_t REG_SLOT_COUNTER = 0x0017;
constexpr uint16_t REG_SLOT_STATUS = 0x0018;
constexpr uint16_t REG_SWEEP_TICKS = 0x0020;
constexpr uint16_t REG_SWEEP_BUCKETS = 0x0021;
constexpr uint16_t REG_AGE_STEP_CLOSED = 0x0022;
constexpr uint16_t REG_AGE_STEP_SERVER = 0x0023;
constexpr uint16_t REG_AGE_STEP_OPEN = 0x0024;
constexpr uint16_t REG_HOLD_RATE = 0x0028;
constexpr uint16_t REG_HOLD_BURST = 0x0029;
constexpr uint16_t REG_HOLD_TIMEOUT = 0x002A;
constexpr uint16_t REG_HOLD_FREE_CELLS = 0x002B;
constexpr uint16_t REG_HOLD_TOKENS = 0x002C;
constexpr uint16_t REG_LINK_BASE = 0x0100;
constexpr uint16_t REG_COUNTER_BASE = 0x1000;

constexpr uint32_t kIdValue = 0x45524855;
constexpr uint32_t kStatusValue = 0x0000FF07;  // PLLs locked, RX clocks present, SRAMs running
constexpr uint32_t kIrqCommitRefused = 2;
constexpr uint32_t kIrqSlotRefused = 4;
constexpr uint32_t kIrqMask = 7;

// Timer values. Handshake deadlines are kept in units of 125 ticks: the first is
// nine units after the unit of the opening ACK, and each later one follows the
// previous deadline by 2,000, 4,000 and then 8,000 ticks.
constexpr uint32_t kTimerUnitTicks = 125;
constexpr uint64_t kFirstDeadlineUnits = 1000 / kTimerUnitTicks + 1;
constexpr uint64_t kRetryIntervalUnits[3] = {2000 / kTimerUnitTicks, 4000 / kTimerUnitTicks, 8000 / kTimerUnitTicks};
constexpr uint32_t kSlotTicks = 64000;
constexpr uint64_t kKeyHoldOffTicks = 150000;
constexpr uint64_t kSlotInUseTicks = 2 * kSlotTicks;

// A frame without a whole Ethernet header is a runt. Built frames leave unpadded,
// since the TX MAC pads every frame to 60 bytes.
constexpr size_t kMinimumFrame = 14;
constexpr size_t kBuiltFrameLength = 0;
constexpr size_t kUndecidedBytes = 1920;  // 960 lane words
constexpr int kNeighbours = 512;

struct LinkConfig {
  std::array<uint16_t, 4> mss_table{536, 1220, 1440, 1460};
  uint16_t synack_window = 16384;
  uint16_t syn_window = 65535;
  bool proxy_enable = false;
  bool pass_unchecked = false;
  uint16_t cell_quota = 4096;
  uint8_t flow_cell_limit = 3;
};

struct Neighbour {
  MacAddress destination{};
  MacAddress source{};
  bool vlan_valid = false;
  uint16_t vlan_tci = 0;
};

// Pending context in SYN-SENT, with its held chain. The model answers every insert at once and
// replays the chain with it, so no context is seen in ESTABLISHING or REPLAY. A freed context
// keeps its flow, client ISN and cookie fields until another flow opens it, for a repeated SYN-ACK.
struct Context {
  bool valid = false;
  Tuple tuple;
  uint32_t client_isn = 0;
  CookieFields fields;
  uint32_t cookie = 0;    // the validated ACK's cookie ISN, kept by the dual-stack contexts
  uint16_t neighbour = 0;
  int retries = 0;
  uint64_t deadline = 0;  // timer units since reset
  HoldChain chain;
  uint64_t opened = 0;    // ticks since reset at the opening; the low eight bits are kept
  bool epoch = false;     // slot timeline on which the ACK was checked (IPv4)
};

// Parsed TCP segment with the positions the rewrite needs
struct Segment {
  MacAddress destination_mac{};
  MacAddress source_mac{};
  bool vlan_valid = false;
  uint16_t vlan_tci = 0;
  bool ipv6 = false;
  IpAddress source_address{};
  IpAddress destination_address{};
  uint16_t source_port = 0;
  uint16_t destination_port = 0;
  uint32_t sequence_number = 0;
  uint32_t acknowledgment_number = 0;
  uint8_t flags = 0;
  bool mss_valid = false;
  uint16_t mss = 0;
  uint32_t payload_length = 0;
  size_t tcp_start = 0;
  size_t payload_start = 0;
  const std::vector<uint8_t>* bytes = nullptr;
  bool checksum_ok = false;
  Tuple tuple;
  uint32_t hash = 0;
};

// IPv6 next headers that are TCP or can stand in front of it
bool tcp_next_header(uint8_t next) {
  switch (next) {
    case 6: case 0: case 43: case 44: case 60: case 135: case 139: case 140: case 253: case 254:
      return true;
    default:
      return false;
  }
}

enum class Ipv6Chain { Tcp, Unchecked, Other };

struct Ipv6Walk {
  Ipv6Chain chain = Ipv6Chain::Other;
  size_t tcp_start = 0;
};

// Dual-stack header walk from the IPv6 header at ip. Hop-by-hop, routing and destination options
// headers are followed while each header starts within the first 128 bytes of the IPv6 payload.
// A header the walk reaches must have its first four bytes inside the frame and the payload
// length. A fragment header ends the walk, and so does a routing header with segments left,
// whose final destination is not the IPv6 destination that the tuple and the pseudo-header take.
Ipv6Walk walk_ipv6(const std::vector<uint8_t>& bytes, size_t ip) {
  const size_t end = std::min(bytes.size(), ip + 40 + load16(&bytes[ip + 4]));
  constexpr size_t kWalkLimit = 128;
  Ipv6Walk walk;
  uint8_t next = bytes[ip + 6];
  size_t offset = 0;
  for (;;) {
    const size_t start = ip + 40 + offset;
    const bool extension = next == 0 || next == 43 || next == 44 || next == 60;
    if (next != 6 && !extension) {
      walk.chain = tcp_next_header(next) ? Ipv6Chain::Unchecked : Ipv6Chain::Other;
      return walk;
    }
    if (offset >= kWalkLimit) {
      walk.chain = Ipv6Chain::Unchecked;
      return walk;
    }
    if (next == 6) {
      walk.chain = Ipv6Chain::Tcp;
      walk.tcp_start = start;
      return walk;
    }
    if (start + 4 > end) return walk;
    if (next == 44 || (next == 43 && bytes[start + 3] != 0)) {
      walk.chain = next == 43 || tcp_next_header(bytes[start]) ? Ipv6Chain::Unchecked : Ipv6Chain::Other;
      return walk;
    }
    next = bytes[start];
    offset += (size_t(bytes[start + 1]) + 1) * 8;
  }
}

bool parse_segment(const std::vector<uint8_t>& bytes, bool ipv6_walk, bool from_server, Segment& segment) {
  const size_t size = bytes.size();
  if (size < 14) return false;
  std::copy(bytes.begin(), bytes.begin() + 6, segment.destination_mac.begin());
  std::copy(bytes.begin() + 6, bytes.begin() + 12, segment.source_mac.begin());
  size_t offset = 12;
  uint16_t ether_type = load16(&bytes[offset]);
  if (ether_type == kEtherTypeVlan) {
    if (size < 18) return false;
    segment.vlan_valid = true;
    segment.vlan_tci = load16(&bytes[14]);
    offset = 16;
    ether_type = load16(&bytes[offset]);
    if (ether_type == kEtherTypeVlan) return false;
  }
  offset += 2;

  // IP header
  size_t datagram_end;
  if (ether_type == kEtherTypeIpv4) {
    if (offset + 20 > size || bytes[offset] >> 4 != 4) return false;
    const size_t header_length = size_t(bytes[offset] & 0x0F) * 4;
    if (header_length < 20 || offset + header_length > size) return false;
    if (bytes[offset + 9] != 6) return false;
    if ((load16(&bytes[offset + 6]) & 0x3FFF) != 0) return false;
    const size_t total_length = load16(&bytes[offset + 2]);
    if (total_length < header_length) return false;
    std::copy(&bytes[offset + 12], &bytes[offset + 16], &segment.source_address[12]);
    std::copy(&bytes[offset + 16], &bytes[offset + 20], &segment.destination_address[12]);
    segment.tcp_start = offset + header_length;
    datagram_end = offset + total_length;
  } else if (ether_type == kEtherTypeIpv6 && ipv6_walk) {
    if (offset + 40 > size || bytes[offset] >> 4 != 6) return false;
    const Ipv6Walk walk = walk_ipv6(bytes, offset);
    if (walk.chain != Ipv6Chain::Tcp) return false;
    segment.ipv6 = true;
    std::copy(&bytes[offset + 8], &bytes[offset + 24], segment.source_address.begin());
    std::copy(&bytes[offset + 24], &bytes[offset + 40], segment.destination_address.begin());
    segment.tcp_start = walk.tcp_start;
    datagram_end = offset + 40 + load16(&bytes[offset + 4]);
  } else {
    return false;
  }

  // TCP header, whole within the frame and the datagram. A datagram that runs
  // past the frame fails its checksum.
  const size_t tcp = segment.tcp_start;
  if (tcp + 20 > size) return false;
  const size_t tcp_header_length = size_t(bytes[tcp + 12] >> 4) * 4;
  if (tcp_header_length < 20 || tcp + tcp_header_length > size || tcp + tcp_header_length > datagram_end) {
    return false;
  }
  const size_t tcp_length = datagram_end - tcp;
  const uint64_t pseudo_sum =
      segment.ipv6 ? detail::add_words(0, &bytes[offset + 8], 32) + 6 + (tcp_length >> 16) + (tcp_length & 0xFFFF)
                   : detail::add_words(0, &bytes[offset + 12], 8) + 6 + tcp_length;
  segment.source_port = load16(&bytes[tcp]);
  segment.destination_port = load16(&bytes[tcp + 2]);
  segment.sequence_number = load32(&bytes[tcp + 4]);
  segment.acknowledgment_number = load32(&bytes[tcp + 8]);
  segment.flags = bytes[tcp + 13];
  segment.payload_length = uint32_t(datagram_end - tcp - tcp_header_length);
  segment.payload_start = tcp + tcp_header_length;
  segment.bytes = &bytes;
  segment.checksum_ok = datagram_end <= size &&
                        detail::fold(detail::add_words(pseudo_sum, &bytes[tcp], datagram_end - tcp)) == 0xFFFF;

  // MSS option, SYN segments only
  if (segment.flags & kTcpSyn) {
    size_t option = tcp + 20;
    const size_t options_end = tcp + tcp_header_length;
    while (option < options_end) {
      const uint8_t kind = bytes[option];
      if (kind == 0) break;
      if (kind == 1) {
        ++option;
        continue;
      }
      if (option + 1 >= options_end) break;
      const uint8_t length = bytes[option + 1];
      if (length < 2 || option + length > options_end) break;
      if (kind == 2 && length == 4) {
        segment.mss_valid = true;
        segment.mss = load16(&bytes[option + 2]);
        break;
      }
      option += length;
    }
  }

  // Canonical tuple, client first
  Tuple& tuple = segment.tuple;
  tuple.ipv6 = segment.ipv6;
  tuple.client_address = from_server ? segment.destination_address : segment.source_address;
  tuple.server_address = from_server ? segment.source_address : segment.destination_address;
  tuple.client_port = from_server ? segment.destination_port : segment.source_port;
  tuple.server_port = from_server ? segment.source_port : segment.destination_port;
  segment.hash = detail::tuple_hash(tuple);
  return true;
}

// ICMP error that quotes a TCP segment, with the positions its rewrite needs
struct IcmpError {
  Tuple tuple;
  uint32_t hash = 0;
  size_t field = 0;     // quoted sequence number (client port) or acknowledgment number (server port)
  size_t checksum = 0;  // quoted TCP checksum when it is quoted, else the ICMP checksum
};

// Type 3 or 11 in an unfragmented IPv4 datagram behind at most one 802.1Q tag, quoting an IPv4
// header of protocol 6 at offset zero and as much of its TCP header as the rewrite needs. A byte
// counts only when its whole lane word lies inside the frame and the outer total length.
bool parse_icmp_error(const std::vector<uint8_t>& bytes, bool from_server, IcmpError& error) {
  const size_t size = bytes.size();
  if (size < 14) return false;
  size_t ip = 14;
  uint16_t ether_type = load16(&bytes[12]);
  if (ether_type == kEtherTypeVlan) {
    if (size < 18) return false;
    ether_type = load16(&bytes[16]);
    ip = 18;
  }
  if (ether_type != kEtherTypeIpv4 || ip + 20 > size || bytes[ip] >> 4 != 4) return false;
  const size_t header_length = size_t(bytes[ip] & 0x0F) * 4;
  if (header_length < 20 || (load16(&bytes[ip + 6]) & 0x3FFF) != 0 || bytes[ip + 9] != 1) return false;
  const size_t limit = std::min(size, ip + load16(&bytes[ip + 2]));
  auto counts = [&](size_t k) { return (k | 1) < limit; };

  const size_t icmp = ip + header_length;
  const size_t quoted = icmp + 8;
  if (!counts(quoted + 19)) return false;
  if (bytes[icmp] != 3 && bytes[icmp] != 11) return false;
  if (bytes[quoted] >> 4 != 4 || bytes[quoted + 9] != 6 || (load16(&bytes[quoted + 6]) & 0x1FFF) != 0) return false;
  const size_t quoted_length = size_t(bytes[quoted] & 0x0F) * 4;
  if (quoted_length < 20) return false;
  const size_t tcp = quoted + quoted_length;
  if (!counts(from_server ? tcp + 13 : tcp + 7)) return false;
  if (from_server && !(bytes[tcp + 13] & kTcpAck)) return false;

  // Canonical tuple from the quoted direction
  Tuple& tuple = error.tuple;
  IpAddress source{};
  IpAddress destination{};
  std::copy(&bytes[quoted + 12], &bytes[quoted + 16], &source[12]);
  std::copy(&bytes[quoted + 16], &bytes[quoted + 20], &destination[12]);
  tuple.client_address = from_server ? source : destination;
  tuple.server_address = from_server ? destination : source;
  tuple.client_port = load16(&bytes[from_server ? tcp : tcp + 2]);
  tuple.server_port = load16(&bytes[from_server ? tcp + 2 : tcp]);
  error.hash = detail::tuple_hash(tuple);
  error.field = from_server ? tcp + 8 : tcp + 4;
  error.checksum = counts(tcp + 17) ? tcp + 16 : icmp + 2;
  return true;
}

// ICMPv6 type 1, 2 or 3 right behind an IPv6 header with at most one 802.1Q tag in front, quoting
// an IPv6 header whole whose next header is 6, and as much of its TCP header as the rewrite needs.
// A byte counts only when its whole lane word lies inside the frame and the outer payload length.
bool parse_icmpv6_error(const std::vector<uint8_t>& bytes, bool from_server, IcmpError& error) {
  const size_t size = bytes.size();
  if (size < 14) return false;
  size_t ip = 14;
  uint16_t ether_type = load16(&bytes[12]);
  if (ether_type == kEtherTypeVlan) {
    if (size < 18) return false;
    ether_type = load16(&bytes[16]);
    ip = 18;
  }
  if (ether_type != kEtherTypeIpv6 || ip + 40 > size || bytes[ip] >> 4 != 6 || bytes[ip + 6] != 58) return false;
  const size_t limit = std::min(size, ip + 40 + load16(&bytes[ip + 4]));
  auto counts = [&](size_t k) { return (k | 1) < limit; };

  const size_t icmp = ip + 40;
  const size_t quoted = icmp + 8;
  if (!counts(quoted + 39)) return false;
  if (bytes[icmp] < 1 || bytes[icmp] > 3) return false;
  if (bytes[quoted] >> 4 != 6 || bytes[quoted + 6] != 6) return false;
  const size_t tcp = quoted + 40;
  if (!counts(from_server ? tcp + 13 : tcp + 7)) return false;
  if (from_server && !(bytes[tcp + 13] & kTcpAck)) return false;

  // Canonical tuple from the quoted direction
  Tuple& tuple = error.tuple;
  tuple.ipv6 = true;
  IpAddress source{};
  IpAddress destination{};
  std::copy(&bytes[quoted + 8], &bytes[quoted + 24], source.begin());
  std::copy(&bytes[quoted + 24], &bytes[quoted + 40], destination.begin());
  tuple.client_address = from_server ? source : destination;
  tuple.server_address = from_server ? destination : source;
  tuple.client_port = load16(&bytes[from_server ? tcp : tcp + 2]);
  tuple.server_port = load16(&bytes[from_server ? tcp + 2 : tcp]);
  error.hash = detail::tuple_hash(tuple);
  error.field = from_server ? tcp + 8 : tcp + 4;
  error.checksum = counts(tcp + 17) ? tcp + 16 : icmp + 2;
  return true;
}

// Client TCP that the parser does not check: IPv4 fragments of protocol 6, stacked tags over TCP
// or a third tag, and IPv6 that may carry TCP, all of it without the walk, or with the walk the
// chains that it cannot follow to TCP.
bool unchecked_tcp(const std::vector<uint8_t>& bytes, bool ipv6_walk) {
  const size_t size = bytes.size();
  auto is_tag = [](uint16_t type) { return type == kEtherTypeVlan || type == 0x88A8; };
  uint16_t ether_type = load16(&bytes[12]);
  size_t offset = 14;
  bool stacked = false;
  if (is_tag(ether_type)) {
    if (size < 18) return false;
    stacked = ether_type == 0x88A8;
    ether_type = load16(&bytes[16]);
    offset = 18;
    if (is_tag(ether_type)) {
      if (size < 22) return false;
      stacked = true;
      ether_type = load16(&bytes[20]);
      offset = 22;
    }
  }
  if (stacked) {
    if (is_tag(ether_type)) return true;
    if (ether_type == kEtherTypeIpv4) {
      return offset + 10 <= size && bytes[offset] >> 4 == 4 && (bytes[offset] & 0x0F) >= 5 &&
             bytes[offset + 9] == 6;
    }
    if (ether_type == kEtherTypeIpv6) return offset + 7 <= size && tcp_next_header(bytes[offset + 6]);
    return false;
  }
  if (ether_type == kEtherTypeIpv4) {
    if (offset + 20 > size || bytes[offset] >> 4 != 4 || (bytes[offset] & 0x0F) < 5) return false;
    return bytes[offset + 9] == 6 && (load16(&bytes[offset + 6]) & 0x3FFF) != 0;
  }
  if (ether_type == kEtherTypeIpv6 && ipv6_walk) {
    return offset + 40 <= size && bytes[offset] >> 4 == 6 && walk_ipv6(bytes, offset).chain == Ipv6Chain::Unchecked;
  }
  if (ether_type == kEtherTypeIpv6) {
    return offset + 7 <= size && bytes[offset] >> 4 == 6 && tcp_next_header(bytes[offset + 6]);
  }
  return false;
}

uint16_t neighbour_index(const Segment& segment) {
  uint8_t bytes[14];
  std::copy(segment.destination_mac.begin(), segment.destination_mac.end(), bytes);
  std::copy(segment.source_mac.begin(), segment.source_mac.end(), bytes + 6);
  store16(bytes + 12, segment.vlan_valid ? segment.vlan_tci : 0);
  return uint16_t(crc32c(bytes, 14) & 0x1FF);
}

}  // namespace

struct FlowModel::State {
  State(bool dual, const ModelRules& model_rules)
      : dual_stack(dual), rules(model_rules), table(dual), aging(table.buckets()) {
    for (auto& link_contexts : contexts) link_contexts.resize(dual ? 512 : 2048);
    table.server_rst_sets_server_bit = rules.server_rst_sets_server_bit;
  }

  bool dual_stack;
  ModelRules rules;
  bool ipv6_parsed() const { return dual_stack && rules.ipv6_walk; }

  // Host registers
  uint32_t tick_cycles = 90000;
  uint32_t scratch = 0;
  uint32_t irq_status = 0;
  uint32_t irq_enable = 0;
  std::array<uint32_t, 4> staged_key{};
  KeyStore keys;
  bool commit_refused = false;
  bool committed_once = false;
  uint64_t ticks_since_commit = 0;
  std::array<LinkConfig, kLinks> links{};
  std::array<uint64_t, kCounters> counters{};
  uint64_t counter_snapshot = 0;

  // Timebase. The handshake timers count 125-tick units since reset, which a TIME_TICKS write leaves alone.
  uint64_t elapsed = 0;
  uint64_t units() const { return elapsed / kTimerUnitTicks; }
  uint32_t time = 0;
  uint32_t slot_counter = 0;
  uint32_t slot_ticks = 0;

  // Slot timelines of the IPv4 contexts: the retired counter, the live epoch and the ticks since
  // each epoch's timeline was last used, which stop at kSlotInUseTicks (not in use).
  uint32_t slot_retired = 0;
  bool slot_epoch = false;
  std::array<uint64_t, 2> slot_idle{kSlotInUseTicks, kSlotInUseTicks};
  bool slot_refused = false;
  uint32_t slot_refusals = 0;
  bool slot_timelines() const { return !dual_stack && rules.slot_timelines; }
  bool timeline_in_use(bool epoch) const { return slot_timelines() && slot_idle[epoch] < kSlotInUseTicks; }
  void write_slot_counter(uint32_t value);

  SpliceTable table;
  detail::AgingSweep aging;
  std::array<std::vector<Context>, kLinks> contexts;
  std::array<std::array<Neighbour, kNeighbours>, kLinks> neighbours{};
  size_t open_contexts = 0;
  std::array<std::vector<OutputFrame>, kPorts> outputs;

  // Hold buffer. The token bucket depends on timing and is not modelled, so the rate check
  // always passes. Without the hold rule every candidate is refused as the design without a
  // hold manager does.
  bool hold_enabled = true;
  detail::HoldStore hold;
  uint32_t hold_rate = 426;
  uint32_t hold_burst = 65536;
  uint32_t hold_timeout = 1;

  // Counters
  void count(int index) { counters[index] = (counters[index] + 1) & kCounterMask; }
  void port_count(int port, int index) { count(port * kPortCounters + index); }
  void link_count(int link, int index) { count(kPorts * kPortCounters + link * kLinkCounters + index); }
  uint64_t lookup_counter(int index) const;

  // Output
  void emit_forward(int port, Frame frame) {
    port_count(port, PC_TX_FRAMES);
    outputs[port].push_back(OutputFrame{std::move(frame), FrameClass::Forwarded});
  }
  void emit_local(int port, Frame frame) {
    port_count(port, PC_TX_FRAMES);
    port_count(port, PC_LOCAL_SENT);
    outputs[port].push_back(OutputFrame{std::move(frame), FrameClass::Local});
  }

  // Data path
  void receive(int port, const Frame& frame);
  Frame splice(const Frame& frame, const Segment& segment, bool from_server, uint32_t offset) const;
  detail::SpliceResponse splice_request(SpliceOp op, bool from_server, const Segment& segment, uint32_t offset);

  // Link controller
  bool link_takes(int link, const Segment& segment);
  void client_syn(int link, const Segment& segment);
  void client_miss(int link, const Segment& segment, bool reopen = false);
  bool client_reopen(int link, const Segment& segment);
  void server_synack(int link, const Segment& segment);
  void server_synack_hit(int link, const Segment& segment, uint32_t hit_offset);
  void commit_synack(int link, Context& context, const Segment& segment);
  bool can_take(const Context& context) const;
  void server_rst(int link, const Segment& segment);
  void open_context(int link, const Segment& segment);
  void hold_candidate(int link, Context& context, const Segment& segment);
  void client_waiting(int link, Context& context, const Segment& segment);
  void replay(int link, Context& context, uint32_t offset);
  void expire(int link, uint32_t index);
  void sweep();

  // Built frames
  Frame build_syn(int link, const Context& context) const;
  Frame build_ack(int link, const Context& context, uint32_t server_isn) const;
  Frame build_rst_to_server(int link, const Context& context) const;
  Frame build_rst_to_client(int link, const Context& context) const;
  TcpFields server_bound(int link, const Context& context) const;

  // A dual-stack context keeps the cookie ISN of its validated ACK, and an IPv4 one recomputes it
  // with the counter of the slot timeline on which its ACK was checked. Without the timelines it
  // takes the slot counter as it is now, which gives another value once the host has moved the
  // counter back, or four slots or more past the cookie's own.
  uint32_t context_cookie(const Context& context) const {
    if (dual_stack && rules.stored_cookie) return context.cookie;
    const uint32_t counter = slot_timelines() && context.epoch != slot_epoch ? slot_retired : slot_counter;
    return detail::recompute_cookie(keys, context.tuple, context.client_isn, context.fields, counter);
  }
  void free_context(int link, Context& context) {
    hold.free(link, context.chain);
    context.valid = false;
    --open_contexts;
  }
  Context& context_of(int link, const Segment& segment) {
    return contexts[link][detail::context_index(segment.hash, dual_stack)];
  }

  // Timebase and keys
  void tick();
  void commit_key();
  bool commit_allowed() const { return !committed_once || ticks_since_commit >= kKeyHoldOffTicks; }
};

uint64_t FlowModel::State::lookup_counter(int index) const {
  const detail::SpliceStatistics& statistics = table.statistics();
  switch (index) {
    case KC_LOOKUPS:
      return statistics.lookups & kCounterMask;
    case KC_HITS:
      return statistics.hits & kCounterMask;
    case KC_INSERTS:
      return statistics.inserts & kCounterMask;
    case KC_INSERT_REFUSED:
      return statistics.insert_refused & kCounterMask;
    case KC_RELOCATIONS:
      return statistics.relocations & kCounterMask;
    case KC_STASH_INSERTS:
      return statistics.stash_inserts & kCounterMask;
    case KC_AGED_IDLE:
      return statistics.aged_idle & kCounterMask;
    case KC_AGED_CLOSED:
      return statistics.aged_closed & kCounterMask;
    default:
      return 0;
  }
}

// Data path

detail::SpliceResponse FlowModel::State::splice_request(SpliceOp op, bool from_server, const Segment& segment,
                                                        uint32_t offset) {
  return table.request(op, from_server, detail::first_bucket(segment.hash, dual_stack),
                       detail::bucket_tag(segment.hash, dual_stack), segment.tuple, offset);
}

// Server-to-client segments get seq - offset, client-to-server segments with ACK
// set get ack + offset, each with the RFC 1624 update. A zero offset leaves the
// segment as received, so a checksum field of 0xFFFF is not turned into 0x0000.
Frame FlowModel::State::splice(const Frame& frame, const Segment& segment, bool from_server, uint32_t offset) const {
  Frame spliced = frame;
  if (offset == 0 || (!from_server && !(segment.flags & kTcpAck))) return spliced;
  uint8_t* tcp = &spliced.bytes[segment.tcp_start];
  const size_t field = from_server ? 4 : 8;
  const uint32_t old_value = load32(tcp + field);
  const uint32_t new_value = from_server ? old_value - offset : old_value + offset;
  store32(tcp + field, new_value);
  store16(tcp + 16, detail::update_checksum(load16(tcp + 16), old_value, new_value));
  return spliced;
}

void FlowModel::State::receive(int port, const Frame& frame) {
  port_count(port, PC_RX_FRAMES);
  if (!frame.good) port_count(port, PC_RX_FCS_ERRORS);
  if (frame.bytes.size() < kMinimumFrame) {
    port_count(port, PC_RUNT_DROPS);
    return;
  }
  const int link = port % kLinks;
  const bool from_server = port >= kLinks;
  const int twin = port ^ 4;

  auto forward_unchanged = [&]() {
    port_count(port, PC_BRIDGED);
    if (!frame.good) port_count(port, PC_BAD_FORWARDED);
    emit_forward(twin, frame);
  };

  if (!links[link].proxy_enable) {
    forward_unchanged();
    return;
  }

  // Unchecked TCP from a client, dropped or passed by the link's policy
  if (!from_server && rules.unchecked_tcp && unchecked_tcp(frame.bytes, ipv6_parsed())) {
    port_count(port, PC_UNCHECKED_TCP);
    if (links[link].pass_unchecked) forward_unchanged();
    return;
  }

  // ICMP error quoting a spliced segment, rewritten into the space of the end it goes to
  IcmpError error;
  if ((rules.icmp_rewrite && parse_icmp_error(frame.bytes, from_server, error)) ||
      (dual_stack && rules.icmpv6_rewrite && parse_icmpv6_error(frame.bytes, from_server, error))) {
    const detail::SpliceResponse response =
        table.request(SpliceOp::Lookup, from_server, detail::first_bucket(error.hash, dual_stack),
                      detail::bucket_tag(error.hash, dual_stack), error.tuple, 0);
    if (response.status != SpliceStatus::Hit) {
      forward_unchanged();
      return;
    }
    Frame rewritten = frame;
    if (response.offset != 0) {
      uint8_t* bytes = rewritten.bytes.data();
      const uint32_t old_value = load32(bytes + error.field);
      const uint32_t new_value = from_server ? old_value - response.offset : old_value + response.offset;
      store32(bytes + error.field, new_value);
      store16(bytes + error.checksum, detail::update_checksum(load16(bytes + error.checksum), old_value, new_value));
    }
    port_count(port, PC_SPLICED);
    if (!frame.good) port_count(port, PC_BAD_FORWARDED);
    link_count(link, LC_ICMP_REWRITTEN);
    emit_forward(twin, std::move(rewritten));
    return;
  }

  Segment segment;
  if (!parse_segment(frame.bytes, ipv6_parsed(), from_server, segment)) {
    forward_unchanged();
    return;
  }

  // A bad end or TCP checksum never changes state.
  const bool state_ok = frame.good && segment.checksum_ok;
  const uint8_t flags = segment.flags;
  const bool syn_only = (flags & kTcpSyn) && !(flags & kTcpAck);
  auto forward_spliced = [&](uint32_t offset) {
    port_count(port, PC_SPLICED);
    if (!frame.good) port_count(port, PC_BAD_FORWARDED);
    emit_forward(twin, splice(frame, segment, from_server, offset));
  };
  auto consume = [&]() { port_count(port, PC_CONSUMED); };
  const SpliceOp op = !state_ok            ? SpliceOp::Lookup
                      : (flags & kTcpRst)  ? SpliceOp::LookupRst
                      : (flags & kTcpFin)  ? SpliceOp::LookupFin
                                           : SpliceOp::Lookup;

  // A segment that waits for its end and is still undecided after 960 lane words is forwarded
  // unchanged without its state change, or on a client port is unchecked TCP.
  const bool undecided = frame.bytes.size() > kUndecidedBytes;
  auto forward_undecided = [&]() {
    if (from_server || !rules.unchecked_tcp) {
      forward_unchanged();
      return;
    }
    port_count(port, PC_UNCHECKED_TCP);
    if (links[link].pass_unchecked) forward_unchanged();
  };

  if (!from_server) {
    // Client port
    if (syn_only && undecided) {
      forward_undecided();
      return;
    }
    if (syn_only) {
      consume();
      if (state_ok && link_takes(link, segment)) client_syn(link, segment);
      return;
    }
    const detail::SpliceResponse response = splice_request(op, false, segment, 0);
    if (response.status == SpliceStatus::Hit) {
      const bool pure_ack = (flags & (kTcpAck | kTcpSyn | kTcpFin | kTcpRst)) == kTcpAck && segment.payload_length == 0;
      const bool reopen_candidate = pure_ack && response.close == (detail::kCloseClient | detail::kCloseServer);
      Context& context = context_of(link, segment);
      const bool waiting = state_ok && !reopen_candidate && context.valid && context.tuple == segment.tuple &&
                           context.chain.count > 0;
      if (undecided && (reopen_candidate || waiting)) {
        forward_undecided();
        return;
      }
      if (state_ok && reopen_candidate && link_takes(link, segment)) {
        if (!client_reopen(link, segment)) {
          port_count(port, PC_CONSUMED);
          return;
        }
      }

      // While the link holds data, a hit of a waiting context that holds cells follows the
      // waiting context's rules.
      if (waiting) {
        consume();
        client_waiting(link, context, segment);
        return;
      }
      forward_spliced(response.offset);
      return;
    }
    if (undecided) {
      forward_undecided();
      return;
    }
    consume();
    if (state_ok && link_takes(link, segment)) client_miss(link, segment);
    return;
  }

  // Server port
  if (syn_only) {
    if (state_ok && !undecided) splice_request(SpliceOp::Insert, true, segment, 0);
    forward_unchanged();
    return;
  }
  const bool synack = (flags & (kTcpSyn | kTcpAck | kTcpFin | kTcpRst)) == (kTcpSyn | kTcpAck);
  const detail::SpliceResponse response = splice_request(op, true, segment, 0);
  const bool consumed = response.status == SpliceStatus::Hit
                            ? synack && rules.repeated_synack
                            : ((flags & kTcpSyn) && (flags & kTcpAck)) || (flags & kTcpRst);
  if (undecided && consumed) {
    forward_undecided();
    return;
  }
  if (response.status == SpliceStatus::Hit && synack && rules.repeated_synack) {
    consume();
    if (state_ok && link_takes(link, segment)) server_synack_hit(link, segment, response.offset);
  } else if (response.status == SpliceStatus::Hit) {
    forward_spliced(response.offset);
  } else if ((flags & kTcpSyn) && (flags & kTcpAck)) {
    consume();
    if (state_ok && link_takes(link, segment)) server_synack(link, segment);
  } else if (flags & kTcpRst) {
    consume();
    if (state_ok && link_takes(link, segment)) server_rst(link, segment);
  } else {
    forward_unchanged();
  }
}

// Link controller

// An IPv6 reopen candidate that is dropped here gets no cookie check, so the parser
// splices and forwards it as it does one with an invalid cookie.
bool FlowModel::State::link_takes(int link, const Segment& segment) {
  if (!segment.ipv6 || rules.ipv6_handshake) return true;
  link_count(link, LC_SEGMENT_DROPS);
  return false;
}

void FlowModel::State::client_syn(int link, const Segment& segment) {
  link_count(link, LC_SYN_RECEIVED);
  const LinkConfig& config = links[link];
  uint8_t mss_index = 0;
  if (segment.mss_valid) {
    for (int i = 3; i >= 0; --i) {
      if (config.mss_table[i] <= segment.mss) {
        mss_index = uint8_t(i);
        break;
      }
    }
  }
  const uint32_t cookie = detail::issue_cookie(keys, segment.tuple, segment.sequence_number, slot_counter, mss_index);

  TcpFields fields;
  fields.destination_mac = segment.source_mac;
  fields.source_mac = segment.destination_mac;
  fields.vlan_valid = segment.vlan_valid;
  fields.vlan_tci = segment.vlan_tci;
  fields.ipv6 = segment.ipv6;
  fields.source_address = segment.tuple.server_address;
  fields.destination_address = segment.tuple.client_address;
  fields.source_port = segment.tuple.server_port;
  fields.destination_port = segment.tuple.client_port;
  fields.sequence_number = cookie;
  fields.acknowledgment_number = segment.sequence_number + 1;
  fields.flags = kTcpSyn | kTcpAck;
  fields.window = config.synack_window;
  fields.mss_valid = true;
  fields.mss = config.mss_table[mss_index];
  emit_local(link, build_tcp_frame(fields, kBuiltFrameLength));
  link_count(link, LC_SYNACK_SENT);
}

// A reopen has counted its valid cookie already.
void FlowModel::State::client_miss(int link, const Segment& segment, bool reopen) {
  Context& context = context_of(link, segment);
  const uint8_t flags = segment.flags;

  // Context holds the tuple
  if (context.valid && context.tuple == segment.tuple) {
    client_waiting(link, context, segment);
    return;
  }

  // Cookie ACK
  const bool ack_only = (flags & kTcpAck) && !(flags & (kTcpSyn | kTcpRst));
  if (reopen || (ack_only && detail::cookie_valid(keys, segment.tuple, segment.sequence_number - 1,
                                                  segment.acknowledgment_number - 1, slot_counter))) {
    if (!reopen) link_count(link, LC_ACK_VALID);
    open_context(link, segment);
    return;
  }
  link_count(link, LC_ACK_INVALID);
}

// A handshake in SYN-SENT can be taken by another flow's valid ACK once it has retransmitted, or
// its timer units have advanced by 2 since its open, or its eight-bit tick stamp is 2 or more
// behind. The unit term covers the ages at which the eight bits wrap.
bool FlowModel::State::can_take(const Context& context) const {
  if (!context.valid) return false;
  if (context.retries > 0) return true;
  const uint64_t open_unit = context.deadline - kFirstDeadlineUnits;
  return ((units() - open_unit) & 0xFFF) >= 2 || ((elapsed - context.opened) & 0xFF) >= 2;
}

void FlowModel::State::open_context(int link, const Segment& segment) {
  Context& context = context_of(link, segment);
  if (context.valid && !(rules.context_takeover && can_take(context))) {
    link_count(link, LC_CONTEXT_BUSY);
    return;
  }

  // Takeover: the old handshake ends as a give-up does, without an RST to its server.
  if (context.valid) {
    emit_local(link, build_rst_to_client(link, context));
    link_count(link, LC_CONTEXT_TAKEN);
    free_context(link, context);
  }
  context.valid = true;
  context.tuple = segment.tuple;
  context.client_isn = segment.sequence_number - 1;
  context.fields = detail::cookie_fields(segment.acknowledgment_number - 1);
  context.cookie = segment.acknowledgment_number - 1;
  context.neighbour = neighbour_index(segment);
  context.retries = 0;
  context.deadline = units() + kFirstDeadlineUnits;
  context.opened = elapsed;
  context.epoch = slot_timelines() && slot_epoch;
  if (slot_timelines()) slot_idle[context.epoch] = 0;
  ++open_contexts;

  Neighbour& neighbour = neighbours[link][context.neighbour];
  neighbour.destination = segment.destination_mac;
  neighbour.source = segment.source_mac;
  neighbour.vlan_valid = segment.vlan_valid;
  neighbour.vlan_tci = segment.vlan_tci;

  emit_local(link + kLinks, build_syn(link, context));
  link_count(link, LC_CONTEXT_OPENED);

  // The opening segment's payload is then a candidate against the new context.
  if (segment.payload_length > 0) {
    if (segment.flags & kTcpFin)
      link_count(link, LC_DATA_REFUSED);
    else
      hold_candidate(link, context, segment);
  }
}

// Client segment of a context that waits for the server
void FlowModel::State::client_waiting(int link, Context& context, const Segment& segment) {
  const uint8_t flags = segment.flags;
  if (flags & kTcpRst) {
    emit_local(link + kLinks, build_rst_to_server(link, context));
    free_context(link, context);
    link_count(link, LC_CLIENT_RST);
  } else if (flags & kTcpFin) {
    link_count(link, LC_DATA_REFUSED);
  } else if (segment.payload_length > 0 && !(flags & kTcpSyn)) {
    hold_candidate(link, context, segment);
  }
}

void FlowModel::State::hold_candidate(int link, Context& context, const Segment& segment) {
  if (!hold_enabled || (segment.ipv6 && !rules.ipv6_hold)) {
    link_count(link, LC_DATA_REFUSED);
    return;
  }
  HeldFrame frame;
  frame.bytes.assign(segment.bytes->begin(), segment.bytes->begin() + long(segment.payload_start + segment.payload_length));
  frame.tcp_offset = uint32_t(segment.tcp_start);
  frame.payload_offset = uint32_t(segment.payload_start);
  // Admission's first check, with the length in the store. The link controller decides the
  // payload offset and the hold manager never sees it, so the store does not check it.
  if (rules.hold_payload_limit && frame.payload_offset > detail::kHoldPayloadOffsetLimit) {
    link_count(link, LC_DATA_REFUSED);
    return;
  }
  const LinkConfig& config = links[link];
  switch (hold.admit(link, context.chain, std::move(frame), config.flow_cell_limit, config.cell_quota, true)) {
    case Admission::Held: link_count(link, LC_DATA_HELD); break;
    case Admission::RefusedLength: link_count(link, LC_DATA_REFUSED); break;
    case Admission::RefusedFlow: link_count(link, LC_HOLD_REFUSED_FLOW); break;
    case Admission::RefusedRate: link_count(link, LC_HOLD_REFUSED_RATE); break;
    case Admission::RefusedQuota: link_count(link, LC_HOLD_REFUSED_QUOTA); break;
    case Admission::RefusedCells: link_count(link, LC_HOLD_REFUSED_CELLS); break;
  }
}

// Held frames follow the flow's ACK in chain order, one segment a payload chunk, and each
// frame's cells return to the free list once it has been replayed.
void FlowModel::State::replay(int link, Context& context, uint32_t offset) {
  while (!context.chain.frames.empty()) {
    for (auto& bytes : detail::replay_segments(context.chain.frames.front(), offset)) {
      Frame frame;
      frame.bytes = std::move(bytes);
      emit_local(link + kLinks, std::move(frame));
      link_count(link, LC_REPLAY_SEGMENTS);
    }
    hold.pop(link, context.chain);
  }
}

bool FlowModel::State::client_reopen(int link, const Segment& segment) {
  if (!detail::cookie_valid(keys, segment.tuple, segment.sequence_number - 1, segment.acknowledgment_number - 1,
                            slot_counter)) {
    return true;
  }
  link_count(link, LC_ACK_VALID);
  link_count(link, LC_REOPENED);
  splice_request(SpliceOp::Delete, false, segment, 0);
  client_miss(link, segment, true);
  return false;
}

void FlowModel::State::server_synack(int link, const Segment& segment) {
  Context& context = context_of(link, segment);
  if (!context.valid || context.tuple != segment.tuple ||
      segment.acknowledgment_number != context.client_isn + 1) {
    link_count(link, LC_SEGMENT_DROPS);
    return;
  }
  link_count(link, LC_SERVER_SYNACK);
  commit_synack(link, context, segment);
}

// The insert is answered before the next frame is taken, so no segment of the flow can find it
// outstanding. The ACK goes out only once the insert has succeeded.
void FlowModel::State::commit_synack(int link, Context& context, const Segment& segment) {
  const uint32_t cookie = context_cookie(context);
  const uint32_t offset = segment.sequence_number - cookie;
  const detail::SpliceResponse response = splice_request(SpliceOp::Insert, false, segment, offset);
  if (response.status == SpliceStatus::Refused) {
    link_count(link, LC_INSERT_REFUSED);
    emit_local(link + kLinks, build_rst_to_server(link, context));
    emit_local(link, build_rst_to_client(link, context));
  } else {
    emit_local(link + kLinks, build_ack(link, context, segment.sequence_number));
    replay(link, context, offset);
  }
  if (context.valid) free_context(link, context);
}

// A server SYN-ACK that hits: a pending handshake of the tuple takes it as a first SYN-ACK, and
// the free context that the flow's insert left answers it as a repeat, overwriting the entry's
// offset only when it changed.
void FlowModel::State::server_synack_hit(int link, const Segment& segment, uint32_t hit_offset) {
  Context& context = context_of(link, segment);
  if (context.tuple != segment.tuple || segment.acknowledgment_number != context.client_isn + 1) {
    link_count(link, LC_SEGMENT_DROPS);
    return;
  }
  if (context.valid) {
    link_count(link, LC_SERVER_SYNACK);
    commit_synack(link, context, segment);
    return;
  }
  link_count(link, LC_SYNACK_REPEATED);
  const uint32_t cookie = context_cookie(context);
  if (segment.sequence_number - cookie == hit_offset) {
    emit_local(link + kLinks, build_ack(link, context, segment.sequence_number));
    return;
  }
  commit_synack(link, context, segment);
}

void FlowModel::State::server_rst(int link, const Segment& segment) {
  Context& context = context_of(link, segment);
  if (!context.valid || context.tuple != segment.tuple) {
    link_count(link, LC_SEGMENT_DROPS);
    return;
  }
  link_count(link, LC_SERVER_RST);
  emit_local(link, build_rst_to_client(link, context));
  free_context(link, context);
}

// Server handshake timers

void FlowModel::State::expire(int link, uint32_t index) {
  Context& context = contexts[link][index];
  if (context.retries < 3) {
    emit_local(link + kLinks, build_syn(link, context));
    link_count(link, LC_SYN_RETRIES);
    context.deadline += kRetryIntervalUnits[context.retries];
    ++context.retries;
    if (uint32_t(context.retries) == hold_timeout && context.chain.count > 0) {
      hold.free(link, context.chain);
      link_count(link, LC_HOLD_TIMEOUTS);
    }
    return;
  }
  emit_local(link, build_rst_to_client(link, context));
  link_count(link, LC_GIVE_UPS);
  free_context(link, context);
}

// Contexts due in the same unit fire in index order.
void FlowModel::State::sweep() {
  for (int link = 0; link < kLinks; ++link) {
    std::vector<Context>& link_contexts = contexts[link];
    for (uint32_t index = 0; index < link_contexts.size(); ++index) {
      const Context& context = link_contexts[index];
      if (context.valid && units() >= context.deadline) expire(link, index);
    }
  }
}

// Built frames

TcpFields FlowModel::State::server_bound(int link, const Context& context) const {
  const Neighbour& neighbour = neighbours[link][context.neighbour];
  TcpFields fields;
  fields.destination_mac = neighbour.destination;
  fields.source_mac = neighbour.source;
  fields.vlan_valid = neighbour.vlan_valid;
  fields.vlan_tci = neighbour.vlan_tci;
  fields.ipv6 = context.tuple.ipv6;
  fields.source_address = context.tuple.client_address;
  fields.destination_address = context.tuple.server_address;
  fields.source_port = context.tuple.client_port;
  fields.destination_port = context.tuple.server_port;
  return fields;
}

Frame FlowModel::State::build_syn(int link, const Context& context) const {
  TcpFields fields = server_bound(link, context);
  fields.sequence_number = context.client_isn;
  fields.acknowledgment_number = 0;
  fields.flags = kTcpSyn;
  fields.window = links[link].syn_window;
  fields.mss_valid = true;
  fields.mss = links[link].mss_table[context.fields.mss_index];
  return build_tcp_frame(fields, kBuiltFrameLength);
}

Frame FlowModel::State::build_ack(int link, const Context& context, uint32_t server_isn) const {
  TcpFields fields = server_bound(link, context);
  fields.sequence_number = context.client_isn + 1;
  fields.acknowledgment_number = server_isn + 1;
  fields.flags = kTcpAck;
  fields.window = links[link].syn_window;
  return build_tcp_frame(fields, kBuiltFrameLength);
}

Frame FlowModel::State::build_rst_to_server(int link, const Context& context) const {
  TcpFields fields = server_bound(link, context);
  fields.sequence_number = context.client_isn + 1;
  fields.acknowledgment_number = 0;
  fields.flags = kTcpRst;
  fields.window = 0;
  return build_tcp_frame(fields, kBuiltFrameLength);
}

Frame FlowModel::State::build_rst_to_client(int link, const Context& context) const {
  const Neighbour& neighbour = neighbours[link][context.neighbour];
  const uint32_t cookie = context_cookie(context);
  TcpFields fields;
  fields.destination_mac = neighbour.source;
  fields.source_mac = neighbour.destination;
  fields.vlan_valid = neighbour.vlan_valid;
  fields.vlan_tci = neighbour.vlan_tci;
  fields.ipv6 = context.tuple.ipv6;
  fields.source_address = context.tuple.server_address;
  fields.destination_address = context.tuple.client_address;
  fields.source_port = context.tuple.server_port;
  fields.destination_port = context.tuple.client_port;
  fields.sequence_number = cookie + 1;
  fields.acknowledgment_number = context.client_isn + 1;
  fields.flags = kTcpRst | kTcpAck;
  fields.window = 0;
  return build_tcp_frame(fields, kBuiltFrameLength);
}

// Timebase and keys

void FlowModel::State::tick() {
  ++elapsed;
  if (rules.aging_sweep) aging.tick(table);
  ++time;
  if (ticks_since_commit < kKeyHoldOffTicks) ++ticks_since_commit;
  for (uint64_t& idle : slot_idle)
    if (idle < kSlotInUseTicks) ++idle;
  if (++slot_ticks == kSlotTicks) {
    slot_ticks = 0;
    ++slot_counter;
    ++slot_retired;
  }
  if (open_contexts > 0 && elapsed % kTimerUnitTicks == 0) sweep();
}

// A write only loads the live counter while no context needs its timeline, retires the live
// timeline while the retired one is free, and is refused while both are in use.
void FlowModel::State::write_slot_counter(uint32_t value) {
  const bool live_in_use = timeline_in_use(slot_epoch);
  if (live_in_use && timeline_in_use(!slot_epoch)) {
    slot_refused = true;
    if (slot_refusals < 0xFFFF) ++slot_refusals;
    irq_status |= kIrqSlotRefused;
    return;
  }
  if (live_in_use) {
    slot_retired = slot_counter;
    slot_idle[slot_epoch] = 0;
    slot_epoch = !slot_epoch;
  }
  slot_counter = value;
  slot_ticks = 0;
  slot_refused = false;
}

void FlowModel::State::commit_key() {
  if (!commit_allowed()) {
    commit_refused = true;
    irq_status |= kIrqCommitRefused;
    return;
  }
  keys.previous = keys.current;
  keys.current = staged_key;
  keys.current_id = !keys.current_id;
  committed_once = true;
  ticks_since_commit = 0;
  commit_refused = false;
}

// Public interface

FlowModel::FlowModel(bool ipv6_enable, const ModelRules& rules)
    : state_(std::make_unique<State>(ipv6_enable, rules)) {
  state_->hold_enabled = rules.hold_buffer;
}

FlowModel::~FlowModel() = default;

void FlowModel::write_register(uint16_t address, uint32_t value) {
  State& s = *state_;
  if (address >= REG_LINK_BASE && address < REG_LINK_BASE + 0x10 * kLinks) {
    LinkConfig& config = s.links[(address - REG_LINK_BASE) / 0x10];
    switch (address & 0xF) {
      case 0x0:
        config.mss_table[0] = uint16_t(value);
        config.mss_table[1] = uint16_t(value >> 16);
        break;
      case 0x1:
        config.mss_table[2] = uint16_t(value);
        config.mss_table[3] = uint16_t(value >> 16);
        break;
      case 0x2:
        config.synack_window = uint16_t(value);
        config.syn_window = uint16_t(value >> 16);
        break;
      case 0x3:
        config.proxy_enable = value & 1;
        config.pass_unchecked = s.rules.unchecked_tcp && (value & 2);
        break;
      case 0x4:
        config.cell_quota = uint16_t(value & 0x3FFF);
        config.flow_cell_limit = uint8_t((value >> 16) & 0xF);
        break;
      default:
        break;
    }
    return;
  }
  switch (address) {
    case REG_TICK_CYCLES:
      s.tick_cycles = value < 16 ? 16 : value;
      break;
    case REG_SCRATCH:
      s.scratch = value;
      break;
    case REG_IRQ_STATUS:
      s.irq_status &= ~value;
      break;
    case REG_IRQ_ENABLE:
      s.irq_enable = value & kIrqMask;
      break;
    case REG_KEY_0:
    case REG_KEY_0 + 1:
    case REG_KEY_0 + 2:
    case REG_KEY_0 + 3:
      s.staged_key[address - REG_KEY_0] = value;
      break;
    case REG_KEY_COMMIT:
      s.commit_key();
      break;
    case REG_TIME_TICKS:
      s.time = value;
      break;
    case REG_SLOT_COUNTER:
      s.write_slot_counter(value);
      break;
    case REG_HOLD_RATE:
      s.hold_rate = value & 0xFFFF;
      break;
    case REG_HOLD_BURST:
      s.hold_burst = value & 0x1FFFF;
      break;
    case REG_HOLD_TIMEOUT:
      s.hold_timeout = value & 3;
      break;
    case REG_SWEEP_TICKS:
      if (!s.rules.aging_sweep) break;
      s.aging.write_sweep_ticks(value);
      break;
    case REG_SWEEP_BUCKETS:
      if (!s.rules.aging_sweep) break;
      s.aging.write_sweep_buckets(value);
      break;
    case REG_AGE_STEP_CLOSED:
    case REG_AGE_STEP_SERVER:
    case REG_AGE_STEP_OPEN:
      if (!s.rules.aging_sweep) break;
      s.aging.write_step_interval(address - REG_AGE_STEP_CLOSED, value);
      break;
    default:
      break;
  }
}

uint32_t FlowModel::read_register(uint16_t address) {
  State& s = *state_;
  if (address >= REG_COUNTER_BASE && address < REG_COUNTER_BASE + 2 * kCounters) {
    const int index = (address - REG_COUNTER_BASE) / 2;
    if ((address & 1) == 0) {
      s.counter_snapshot = counter(index);
      return uint32_t(s.counter_snapshot);
    }
    return uint32_t(s.counter_snapshot >> 32) & 0xFFFF;
  }
  if (address >= REG_LINK_BASE && address < REG_LINK_BASE + 0x10 * kLinks) {
    const LinkConfig& config = s.links[(address - REG_LINK_BASE) / 0x10];
    switch (address & 0xF) {
      case 0x0:
        return uint32_t(config.mss_table[1]) << 16 | config.mss_table[0];
      case 0x1:
        return uint32_t(config.mss_table[3]) << 16 | config.mss_table[2];
      case 0x2:
        return uint32_t(config.syn_window) << 16 | config.synack_window;
      case 0x3:
        return uint32_t(config.proxy_enable) | uint32_t(config.pass_unchecked) << 1;
      case 0x4:
        return uint32_t(config.flow_cell_limit) << 16 | config.cell_quota;
      case 0x5: {
        if (!s.hold_enabled) return 0;
        const uint32_t in_use = s.hold.in_use((address - REG_LINK_BASE) / 0x10);
        return uint32_t(in_use > 0) << 16 | in_use;
      }
      default:
        return 0;
    }
  }
  switch (address) {
    case REG_ID:
      return kIdValue;
    case REG_VERSION:
      return (s.dual_stack ? 1u << 16 : 0u) | 1u;
    case REG_STATUS:
      return kStatusValue;
    case REG_TICK_CYCLES:
      return s.tick_cycles;
    case REG_SCRATCH:
      return s.scratch;
    case REG_IRQ_STATUS:
      return s.irq_status;
    case REG_IRQ_ENABLE:
      return s.irq_enable;
    case REG_KEY_0:
    case REG_KEY_0 + 1:
    case REG_KEY_0 + 2:
    case REG_KEY_0 + 3:
      return s.staged_key[address - REG_KEY_0];
    case REG_KEY_STATUS:
      return uint32_t(s.keys.current_id) | uint32_t(s.commit_refused) << 1 | uint32_t(s.commit_allowed()) << 2;
    case REG_TIME_TICKS:
      return s.time;
    case REG_SLOT_COUNTER:
      return s.slot_counter;
    case REG_SLOT_STATUS: {
      const bool live = s.timeline_in_use(s.slot_epoch);
      const bool retired = s.timeline_in_use(!s.slot_epoch);
      return s.slot_refusals << 16 | uint32_t(s.slot_epoch) << 4 | uint32_t(retired) << 3 | uint32_t(live) << 2 |
             uint32_t(!(live && retired)) << 1 | uint32_t(s.slot_refused);
    }
    case REG_HOLD_RATE:
      return s.hold_enabled ? s.hold_rate : 0;
    case REG_HOLD_BURST:
      return s.hold_enabled ? s.hold_burst : 0;
    case REG_HOLD_TIMEOUT:
      return s.hold_enabled ? s.hold_timeout : 0;
    case REG_HOLD_FREE_CELLS:
      return s.hold_enabled ? s.hold.free_count() : 0;
    case REG_HOLD_TOKENS:
      // The bucket is not modelled; it reads full, as it does once admissions pause.
      return s.hold_enabled ? s.hold_burst : 0;
    case REG_SWEEP_TICKS:
      return s.rules.aging_sweep ? s.aging.sweep_ticks : 0;
    case REG_SWEEP_BUCKETS:
      return s.rules.aging_sweep ? s.aging.sweep_buckets : 0;
    case REG_AGE_STEP_CLOSED:
    case REG_AGE_STEP_SERVER:
    case REG_AGE_STEP_OPEN:
      return s.rules.aging_sweep ? s.aging.step_interval[address - REG_AGE_STEP_CLOSED] : 0;
    case REG_CONTROL:
    default:
      return 0;
  }
}

void FlowModel::advance_ticks(uint64_t ticks) {
  State& s = *state_;
  while (ticks > 0) {
    // Without open contexts no timer can fire, so ticks up to the next slot boundary are taken at once.
    if (s.open_contexts == 0) {
      const uint64_t step = std::min<uint64_t>(ticks, kSlotTicks - 1 - s.slot_ticks);
      if (step > 0) {
        s.elapsed += step;
        s.time += uint32_t(step);
        s.slot_ticks += uint32_t(step);
        s.ticks_since_commit = std::min<uint64_t>(s.ticks_since_commit + step, kKeyHoldOffTicks);
        for (uint64_t& idle : s.slot_idle) idle = std::min<uint64_t>(idle + step, kSlotInUseTicks);
        if (s.rules.aging_sweep)
          for (uint64_t i = 0; i < step; ++i) s.aging.tick(s.table);
        ticks -= step;
        continue;
      }
    }
    s.tick();
    --ticks;
  }
}

uint64_t FlowModel::time_ticks() const { return state_->time; }

void FlowModel::restart_aging_sweep() { state_->aging.restart(); }

void FlowModel::receive(int port, const Frame& frame) {
  if (port < 0 || port >= kPorts) return;
  state_->receive(port, frame);
}

std::vector<OutputFrame> FlowModel::take_output(int port) {
  std::vector<OutputFrame> frames;
  if (port < 0 || port >= kPorts) return frames;
  frames.swap(state_->outputs[port]);
  return frames;
}

uint64_t FlowModel::counter(int index) const {
  if (index < 0 || index >= kCounters) return 0;
  const int lookup_base = kPorts * kPortCounters + kLinks * kLinkCounters;
  if (index >= lookup_base && index < lookup_base + kLookupCounters)
    return state_->lookup_counter(index - lookup_base);
  const int hold_base = lookup_base + kLookupCounters;
  if (index >= hold_base) {
    const detail::HoldStatistics& statistics = state_->hold.statistics();
    switch (index - hold_base) {
      case HC_FRAMES_WRITTEN: return statistics.frames_written & kCounterMask;
      case HC_FRAMES_REPLAYED: return statistics.frames_replayed & kCounterMask;
      case HC_CELLS_TAKEN: return statistics.cells_taken & kCounterMask;
      case HC_CELLS_FREED: return statistics.cells_freed & kCounterMask;
      default: return 0;
    }
  }
  return state_->counters[index];
}

detail::SpliceTable& FlowModelAccess::splice_table(FlowModel& model) { return model.state_->table; }

void FlowModelAccess::set_ipv6_handshake(FlowModel& model, bool enable) { model.state_->rules.ipv6_handshake = enable; }

const detail::HoldStore& FlowModelAccess::hold_store(const FlowModel& model) { return model.state_->hold; }

std::vector<uint16_t> FlowModelAccess::held_cells(const FlowModel& model, int link, uint32_t context) {
  return model.state_->hold.chain_cells(model.state_->contexts[link][context].chain);
}

size_t FlowModelAccess::open_contexts(const FlowModel& model, int link) {
  size_t open = 0;
  for (const Context& context : model.state_->contexts[link]) open += context.valid;
  return open;
}

}  // namespace erhu
