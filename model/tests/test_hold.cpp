// Hold buffer: cells, chains, admission, ways out and the replayed segments
#include <algorithm>

#include "checksum.h"
#include "cookie.h"
#include "flow_model.h"
#include "frames.h"
#include "hold_buffer.h"
#include "model_access.h"
#include "test_runner.h"

using namespace erhu;
using namespace erhu::detail;

namespace {

constexpr int kClientPort = 0;
constexpr int kServerPort = 4;
const MacAddress kClientSideMac = mac_address(0x02000000000A);
const MacAddress kServerSideMac = mac_address(0x02000000000B);
const CookieKey kKey = {0x03020100, 0x07060504, 0x0b0a0908, 0x0f0e0d0c};

int port_counter(int port, int index) { return 16 * port + index; }
int link_counter(int link, int index) { return 128 + 32 * link + index; }
int hold_counter(int index) { return 272 + index; }
constexpr int PC_SPLICED = 7;
constexpr int PC_CONSUMED = 8;
constexpr int PC_LOCAL_SENT = 13;
constexpr int LC_CONTEXT_OPENED = 5;
constexpr int LC_SERVER_RST = 8;
constexpr int LC_SYN_RETRIES = 9;
constexpr int LC_GIVE_UPS = 10;
constexpr int LC_INSERT_REFUSED = 11;
constexpr int LC_CLIENT_RST = 12;
constexpr int LC_DATA_REFUSED = 13;
constexpr int LC_DATA_HELD = 19;
constexpr int LC_REPLAY_SEGMENTS = 20;
constexpr int LC_HOLD_REFUSED_RATE = 21;
constexpr int LC_HOLD_REFUSED_QUOTA = 22;
constexpr int LC_HOLD_REFUSED_FLOW = 23;
constexpr int LC_HOLD_REFUSED_CELLS = 24;
constexpr int LC_HOLD_TIMEOUTS = 25;
constexpr int HC_FRAMES_WRITTEN = 0;
constexpr int HC_FRAMES_REPLAYED = 1;
constexpr int HC_CELLS_TAKEN = 2;
constexpr int HC_CELLS_FREED = 3;

constexpr uint16_t REG_HOLD_RATE = 0x0028;
constexpr uint16_t REG_HOLD_BURST = 0x0029;
constexpr uint16_t REG_HOLD_TIMEOUT = 0x002A;
constexpr uint16_t REG_HOLD_FREE_CELLS = 0x002B;
constexpr uint16_t REG_HOLD_TOKENS = 0x002C;
uint16_t link_register(int link, uint16_t offset) { return uint16_t(0x0100 + 0x10 * link + offset); }
constexpr uint16_t LINK_HOLD_LIMITS = 0x4;
constexpr uint16_t LINK_HOLD_CELLS = 0x5;

std::vector<uint8_t> pattern(size_t length, uint8_t seed) {
  std::vector<uint8_t> bytes(length);
  for (size_t i = 0; i < length; ++i) bytes[i] = uint8_t(seed + 7 * i);
  return bytes;
}

// One flow on one link, driven from the pins
struct Flow {
  FlowModel& model;
  int link;
  uint16_t client_port;
  uint32_t client_isn;
  uint32_t cookie = 0;
  bool vlan_valid = false;
  uint16_t vlan_tci = 0;
  std::vector<uint8_t> extra_options;

  Flow(FlowModel& m, int l, uint16_t port, uint32_t isn) : model(m), link(l), client_port(port), client_isn(isn) {}

  TcpFields client_fields(uint8_t flags, uint32_t sequence, uint32_t acknowledgment) const {
    TcpFields fields;
    fields.destination_mac = kServerSideMac;
    fields.source_mac = kClientSideMac;
    fields.vlan_valid = vlan_valid;
    fields.vlan_tci = vlan_tci;
    fields.source_address = ipv4_address(0xC0000201 + uint32_t(link));
    fields.destination_address = ipv4_address(0xC6336402);
    fields.source_port = client_port;
    fields.destination_port = 80;
    fields.sequence_number = sequence;
    fields.acknowledgment_number = acknowledgment;
    fields.flags = flags;
    fields.window = 29200;
    fields.identification = 0x1234;
    fields.extra_options = extra_options;
    return fields;
  }
  TcpFields server_fields(uint8_t flags, uint32_t sequence, uint32_t acknowledgment) const {
    TcpFields fields = client_fields(flags, sequence, acknowledgment);
    std::swap(fields.destination_mac, fields.source_mac);
    std::swap(fields.source_address, fields.destination_address);
    std::swap(fields.source_port, fields.destination_port);
    fields.window = 28960;
    fields.extra_options.clear();
    return fields;
  }

  Frame data(uint32_t offset, const std::vector<uint8_t>& payload, uint8_t flags = kTcpAck | kTcpPsh) const {
    TcpFields fields = client_fields(flags, client_isn + 1 + offset, cookie + 1);
    fields.payload = payload;
    return build_tcp_frame(fields, 60);
  }

  // SYN and SYN-ACK; returns false when no SYN-ACK came back
  bool syn() {
    TcpFields fields = client_fields(kTcpSyn, client_isn, 0);
    fields.mss_valid = true;
    fields.mss = 1460;
    fields.extra_options.clear();
    model.receive(link, build_tcp_frame(fields, 60));
    const std::vector<OutputFrame> out = model.take_output(link);
    if (out.size() != 1) return false;
    cookie = parse_tcp_frame(out[0].frame)->fields.sequence_number;
    return true;
  }

  // Cookie ACK, with data when given; true when the SYN to the server followed
  bool open(const std::vector<uint8_t>& payload = {}) {
    if (!syn()) return false;
    model.receive(link, data(0, payload, payload.empty() ? kTcpAck : kTcpAck | kTcpPsh));
    const std::vector<OutputFrame> out = model.take_output(link + 4);
    return out.size() == 1 && parse_tcp_frame(out[0].frame)->fields.flags == kTcpSyn;
  }

  void synack(uint32_t server_isn) {
    TcpFields fields = server_fields(kTcpSyn | kTcpAck, server_isn, client_isn + 1);
    fields.mss_valid = true;
    fields.mss = 1400;
    model.receive(link + 4, build_tcp_frame(fields, 60));
  }

  // The replayed segment of a held data frame as the specification's table gives it, built
  // with the general frame builder
  Frame expected_replay(const Frame& held, uint32_t chunk, uint32_t offset) const {
    TcpFields fields = parse_tcp_frame(held)->fields;
    const size_t first = 128 * size_t(chunk);
    const size_t length = std::min<size_t>(128, fields.payload.size() - first);
    const bool last = first + length == fields.payload.size();
    fields.payload = std::vector<uint8_t>(fields.payload.begin() + long(first),
                                          fields.payload.begin() + long(first + length));
    fields.sequence_number += uint32_t(first);
    if (fields.flags & kTcpAck) fields.acknowledgment_number += offset;
    if (!last) fields.flags &= uint8_t(~kTcpPsh);
    fields.identification = uint16_t(fields.identification + chunk);
    return build_tcp_frame(fields);
  }
};

FlowModel& configured(FlowModel& model) {
  for (int l = 0; l < 4; ++l) model.write_register(link_register(l, 0x3), 1);
  for (uint16_t i = 0; i < 4; ++i) model.write_register(uint16_t(0x0010 + i), kKey[i]);
  model.write_register(0x0014, 1);
  return model;
}

uint64_t free_cells(FlowModel& model) { return model.read_register(REG_HOLD_FREE_CELLS); }

Tuple tuple_of(const Flow& flow) {
  const TcpFields fields = flow.client_fields(0, 0, 0);
  Tuple tuple;
  tuple.client_address = fields.source_address;
  tuple.server_address = fields.destination_address;
  tuple.client_port = fields.source_port;
  tuple.server_port = fields.destination_port;
  return tuple;
}

bool is_rst(const OutputFrame& frame, uint8_t flags) {
  const std::optional<ParsedTcpFrame> parsed = parse_tcp_frame(frame.frame);
  return parsed && parsed->fields.flags == flags && frame.cls == FrameClass::Local;
}

}  // namespace

TEST_CASE(hold_cells_for_frame_lengths) {
  CHECK_EQ(hold_cells_for(60), 1u);
  CHECK_EQ(hold_cells_for(508), 1u);
  CHECK_EQ(hold_cells_for(509), 2u);
  CHECK_EQ(hold_cells_for(1020), 2u);
  CHECK_EQ(hold_cells_for(1021), 3u);
  CHECK_EQ(hold_cells_for(1514), 3u);
  CHECK_EQ(hold_cells_for(1532), 3u);
}

// Header word, byte lanes and the chunk sums in the spare bits, computed by hand
TEST_CASE(held_frame_words_hand_computed) {
  FlowModel model(false);
  Flow flow(model, 0, 40000, 0x100);
  TcpFields fields = flow.client_fields(kTcpAck, 0x101, 0x2000);
  fields.payload = {1, 1, 1};
  const Frame small = build_tcp_frame(fields);
  HeldFrame held;
  held.bytes = small.bytes;
  held.tcp_offset = 34;
  held.payload_offset = 54;
  std::vector<uint64_t> words = hold_words(held);
  CHECK_EQ(words.size(), 16u);  // 1 + ceil(57 / 4)
  CHECK_EQ(words[0], uint64_t(34) << 23 | uint64_t(1) << 19 | uint64_t(54) << 11 | 57);
  CHECK_EQ(words[1] & 0xFFFFFFFF, 0x02000000u);  // destination MAC bytes 0 to 3
  CHECK_EQ(words[15] & 0xFFFFFFFF, 0x01000000u);  // byte 56, then zeros beyond L
  // sum 0x0201: nibbles 0, 2, 0, 1 in words 1 to 4
  CHECK_EQ(words[1] >> 32, 0u);
  CHECK_EQ(words[2] >> 32, 2u);
  CHECK_EQ(words[3] >> 32, 0u);
  CHECK_EQ(words[4] >> 32, 1u);
  for (size_t w = 5; w < words.size(); ++w) CHECK_EQ(words[w] >> 32, 0u);

  // Payload bytes 0 to 199: chunk sums 0xD00F and 0x0327
  fields.payload.resize(200);
  for (size_t i = 0; i < 200; ++i) fields.payload[i] = uint8_t(i);
  held.bytes = build_tcp_frame(fields).bytes;
  words = hold_words(held);
  CHECK_EQ(words[0] >> 19 & 0xF, 2u);
  CHECK_EQ(words[0] & 0x7FF, 254u);
  const uint64_t nibbles[8] = {0xD, 0x0, 0x0, 0xF, 0x0, 0x3, 0x2, 0x7};
  for (size_t w = 0; w < 8; ++w) CHECK_EQ(words[1 + w] >> 32, nibbles[w]);
  CHECK_EQ(words[9] >> 32, 0u);
}

// Data held before the server's SYN-ACK follows the proxy's ACK with a shifted acknowledgment
// and fresh checksums (R7), and every cell comes back.
TEST_CASE(held_data_replayed_after_ack) {
  FlowModel model(false);
  configured(model);
  Flow flow(model, 0, 40000, 0x10000000);
  CHECK(flow.open());
  const Frame held = flow.data(0, pattern(100, 3));
  model.receive(kClientPort, held);
  CHECK(model.take_output(kServerPort).empty());
  CHECK(model.take_output(kClientPort).empty());
  CHECK_EQ(model.counter(link_counter(0, LC_DATA_HELD)), 1u);
  CHECK_EQ(model.counter(port_counter(kClientPort, PC_CONSUMED)), 3u);
  CHECK_EQ(free_cells(model), 16383u);
  CHECK_EQ(model.read_register(link_register(0, LINK_HOLD_CELLS)), 0x10001u);

  const uint32_t server_isn = 0x80000000;
  flow.synack(server_isn);
  const std::vector<OutputFrame> out = model.take_output(kServerPort);
  CHECK_EQ(out.size(), 2u);
  if (out.size() == 2) {
    CHECK_EQ(parse_tcp_frame(out[0].frame)->fields.flags, kTcpAck);
    const Frame expected = flow.expected_replay(held, 0, server_isn - flow.cookie);
    CHECK(out[1].frame.bytes == expected.bytes);
    CHECK(out[1].cls == FrameClass::Local);
    const std::optional<ParsedTcpFrame> parsed = parse_tcp_frame(out[1].frame);
    CHECK(parsed && parsed->tcp_checksum_ok && parsed->ip_checksum_ok);
    CHECK_EQ(parsed->fields.acknowledgment_number, server_isn + 1);
    CHECK_EQ(parsed->fields.sequence_number, flow.client_isn + 1);
  }
  CHECK_EQ(model.counter(link_counter(0, LC_REPLAY_SEGMENTS)), 1u);
  CHECK_EQ(model.counter(port_counter(kServerPort, PC_LOCAL_SENT)), 3u);
  CHECK_EQ(model.counter(hold_counter(HC_FRAMES_WRITTEN)), 1u);
  CHECK_EQ(model.counter(hold_counter(HC_FRAMES_REPLAYED)), 1u);
  CHECK_EQ(model.counter(hold_counter(HC_CELLS_TAKEN)), 1u);
  CHECK_EQ(model.counter(hold_counter(HC_CELLS_FREED)), 1u);
  CHECK_EQ(free_cells(model), 16384u);
  CHECK_EQ(model.read_register(link_register(0, LINK_HOLD_CELLS)), 0u);
  CHECK_EQ(FlowModelAccess::open_contexts(model, 0), 0u);

  // Drained: later data is spliced and forwarded
  model.receive(kClientPort, flow.data(100, pattern(50, 9)));
  const std::vector<OutputFrame> after = model.take_output(kServerPort);
  CHECK_EQ(after.size(), 1u);
  CHECK(!after.empty() && after[0].cls == FrameClass::Forwarded);
  CHECK_EQ(model.counter(port_counter(kClientPort, PC_SPLICED)), 1u);
}

// The segment that opens the context keeps its payload, which becomes the first held frame.
TEST_CASE(opening_segment_payload_is_held) {
  FlowModel model(false);
  configured(model);
  Flow flow(model, 1, 40001, 0x2000);
  const std::vector<uint8_t> payload = pattern(100, 1);
  CHECK(flow.open(payload));
  CHECK_EQ(model.counter(link_counter(1, LC_CONTEXT_OPENED)), 1u);
  CHECK_EQ(model.counter(link_counter(1, LC_DATA_HELD)), 1u);
  const Frame held = flow.data(0, payload);
  flow.synack(0x5000);
  const std::vector<OutputFrame> out = model.take_output(5);
  CHECK_EQ(out.size(), 2u);
  CHECK(out.size() == 2 && out[1].frame.bytes == flow.expected_replay(held, 0, 0x5000 - flow.cookie).bytes);

  // With FIN the payload is refused after the open
  Flow fin(model, 1, 40002, 0x3000);
  CHECK(fin.syn());
  model.receive(1, fin.data(0, payload, kTcpAck | kTcpFin));
  CHECK_EQ(model.take_output(5).size(), 1u);
  CHECK_EQ(model.counter(link_counter(1, LC_CONTEXT_OPENED)), 2u);
  CHECK_EQ(model.counter(link_counter(1, LC_DATA_REFUSED)), 1u);
  CHECK_EQ(model.counter(link_counter(1, LC_DATA_HELD)), 1u);
}

// A 1,460-byte payload in twelve segments: seq steps by 128, identification by one, PSH only in
// the last, and the options and window copied
TEST_CASE(replay_in_chunks_of_128_bytes) {
  FlowModel model(false);
  configured(model);
  Flow flow(model, 2, 40003, 0xFFFFFF00);
  flow.vlan_valid = true;
  flow.vlan_tci = 0x0123;
  flow.extra_options = {1, 1, 8, 10, 0, 0, 0, 1, 0, 0, 0, 2};
  CHECK(flow.open());
  const Frame held = flow.data(0, pattern(1460, 5));
  model.receive(2, held);
  CHECK_EQ(free_cells(model), 16381u);
  flow.synack(0x12345678);
  const std::vector<OutputFrame> out = model.take_output(6);
  CHECK_EQ(out.size(), 13u);
  for (uint32_t k = 0; k < 12 && k + 1 < out.size(); ++k) {
    const Frame expected = flow.expected_replay(held, k, 0x12345678 - flow.cookie);
    CHECK(out[k + 1].frame.bytes == expected.bytes);
    const std::optional<ParsedTcpFrame> parsed = parse_tcp_frame(out[k + 1].frame);
    CHECK(parsed && parsed->tcp_checksum_ok && parsed->ip_checksum_ok);
    CHECK_EQ(parsed->fields.payload.size(), k < 11 ? 128u : 52u);
    CHECK_EQ(parsed->fields.flags & kTcpPsh, k < 11 ? 0 : kTcpPsh);
  }
  CHECK_EQ(out.size() > 1 ? out[1].frame.bytes.size() : 0u, 18u + 20u + 32u + 128u);
  CHECK_EQ(model.counter(link_counter(2, LC_REPLAY_SEGMENTS)), 12u);
  CHECK_EQ(free_cells(model), 16384u);
}

// IPv4 options stay in every segment, the header checksum is computed afresh, and a segment
// without ACK keeps its acknowledgment field.
TEST_CASE(replay_with_ip_options_and_without_ack) {
  FlowModel model(false);
  configured(model);
  Flow flow(model, 0, 40004, 0x4000);
  CHECK(flow.open());

  // Eight bytes of IPv4 options (two NOPs, a 4-byte router alert, two EOLs)
  const std::vector<uint8_t> options = {1, 1, 148, 4, 0, 0, 0, 0};
  auto with_options = [&](Frame frame) {
    frame.bytes.insert(frame.bytes.begin() + 34, options.begin(), options.end());
    frame.bytes[14] = 0x47;
    store16(&frame.bytes[16], uint16_t(load16(&frame.bytes[16]) + options.size()));
    store16(&frame.bytes[24], 0);
    store16(&frame.bytes[24], uint16_t(~fold(add_words(0, &frame.bytes[14], 28))));
    return frame;
  };
  TcpFields fields = flow.client_fields(kTcpPsh, flow.client_isn + 1, 0xDEADBEEF);
  fields.payload = pattern(200, 2);
  const Frame held = with_options(build_tcp_frame(fields));
  model.receive(kClientPort, held);
  CHECK_EQ(model.counter(link_counter(0, LC_DATA_HELD)), 1u);
  flow.synack(0x9000);
  const std::vector<OutputFrame> out = model.take_output(kServerPort);
  CHECK_EQ(out.size(), 3u);
  for (uint32_t k = 0; k < 2 && k + 1 < out.size(); ++k) {
    const Frame expected = with_options(flow.expected_replay(build_tcp_frame(fields), k, 0));
    CHECK(out[k + 1].frame.bytes == expected.bytes);
    const std::optional<ParsedTcpFrame> parsed = parse_tcp_frame(out[k + 1].frame);
    CHECK(parsed && parsed->ip_checksum_ok && parsed->tcp_checksum_ok);
    CHECK_EQ(parsed ? parsed->fields.acknowledgment_number : 0u, 0xDEADBEEFu);
  }
}

// Admission checks in their order, each refusal counted by its cause
TEST_CASE(admission_flow_limit_and_length) {
  FlowModel model(false);
  configured(model);
  Flow flow(model, 0, 40005, 0x6000);
  CHECK(flow.open());
  for (uint32_t i = 0; i < 3; ++i) model.receive(kClientPort, flow.data(100 * i, pattern(100, uint8_t(i))));
  CHECK_EQ(model.counter(link_counter(0, LC_DATA_HELD)), 3u);
  model.receive(kClientPort, flow.data(300, pattern(100, 4)));
  CHECK_EQ(model.counter(link_counter(0, LC_HOLD_REFUSED_FLOW)), 1u);
  CHECK_EQ(free_cells(model), 16381u);

  // A 1,532-byte tagged frame is held in three cells, a 1,533-byte one refused by length
  Flow tagged(model, 1, 40006, 0x7000);
  tagged.vlan_valid = true;
  CHECK(tagged.open());
  model.receive(1, tagged.data(0, pattern(1475, 1)));
  CHECK_EQ(model.counter(link_counter(1, LC_DATA_REFUSED)), 1u);
  model.receive(1, tagged.data(0, pattern(1474, 1)));
  CHECK_EQ(model.counter(link_counter(1, LC_DATA_HELD)), 1u);
  CHECK_EQ(model.read_register(link_register(1, LINK_HOLD_CELLS)), 0x10003u);

  // A flow limit of 15 takes five of them; the length check comes before the flow limit
  model.write_register(link_register(1, LINK_HOLD_LIMITS), 15u << 16 | 4096);
  for (int i = 0; i < 5; ++i) model.receive(1, tagged.data(0, pattern(1474, 1)));
  CHECK_EQ(model.counter(link_counter(1, LC_DATA_HELD)), 5u);
  CHECK_EQ(model.counter(link_counter(1, LC_HOLD_REFUSED_FLOW)), 1u);
  model.receive(1, tagged.data(0, pattern(1475, 1)));
  CHECK_EQ(model.counter(link_counter(1, LC_DATA_REFUSED)), 2u);
  CHECK_EQ(model.counter(link_counter(0, LC_HOLD_REFUSED_RATE)), 0u);
}

// The link quota counts the link's cells in use, so one link cannot take another's.
TEST_CASE(admission_link_quota) {
  FlowModel model(false);
  configured(model);
  model.write_register(link_register(0, LINK_HOLD_LIMITS), 15u << 16 | 4);
  CHECK_EQ(model.read_register(link_register(0, LINK_HOLD_LIMITS)), 15u << 16 | 4);
  Flow first(model, 0, 40010, 0x100);
  Flow second(model, 0, 40011, 0x200);
  CHECK(first.open());
  CHECK(second.open());
  model.receive(kClientPort, first.data(0, pattern(900, 1)));  // two cells
  model.receive(kClientPort, second.data(0, pattern(900, 2)));  // two more
  model.receive(kClientPort, second.data(900, pattern(10, 3)));  // over the quota
  CHECK_EQ(model.counter(link_counter(0, LC_DATA_HELD)), 2u);
  CHECK_EQ(model.counter(link_counter(0, LC_HOLD_REFUSED_QUOTA)), 1u);
  CHECK_EQ(model.read_register(link_register(0, LINK_HOLD_CELLS)), 0x10004u);

  // The flow limit is checked ahead of the quota
  model.write_register(link_register(0, LINK_HOLD_LIMITS), 2u << 16 | 4);
  model.receive(kClientPort, second.data(900, pattern(10, 3)));
  CHECK_EQ(model.counter(link_counter(0, LC_HOLD_REFUSED_FLOW)), 1u);
  CHECK_EQ(model.counter(link_counter(0, LC_HOLD_REFUSED_QUOTA)), 1u);
  model.write_register(link_register(0, LINK_HOLD_LIMITS), 15u << 16 | 4);

  Flow other(model, 3, 40012, 0x300);
  CHECK(other.open(pattern(10, 4)));
  CHECK_EQ(model.counter(link_counter(3, LC_DATA_HELD)), 1u);

  // A lowered quota leaves cells held; the next admission sees it
  model.write_register(link_register(3, LINK_HOLD_LIMITS), 15u << 16 | 0);
  model.receive(3, other.data(10, pattern(10, 5)));
  CHECK_EQ(model.counter(link_counter(3, LC_HOLD_REFUSED_QUOTA)), 1u);
  CHECK_EQ(model.read_register(link_register(3, LINK_HOLD_CELLS)), 0x10001u);

  // Freed cells return to the quota
  first.synack(0x1000);
  model.receive(kClientPort, second.data(900, pattern(10, 3)));
  CHECK_EQ(model.counter(link_counter(0, LC_DATA_HELD)), 3u);
  CHECK_EQ(model.read_register(link_register(0, LINK_HOLD_CELLS)), 0x10003u);
}

// Every cell taken: the free list refuses what the quotas let through, and every cell comes back.
TEST_CASE(admission_free_cells_exhausted) {
  FlowModel model(false);
  configured(model);
  for (int l = 0; l < 4; ++l) model.write_register(link_register(l, LINK_HOLD_LIMITS), 15u << 16 | 16383);
  std::vector<Flow> flows;
  uint16_t port = 1024;
  uint32_t taken = 0;
  while (taken + 15 <= kHoldCells) {
    Flow flow(model, int(flows.size() % 4), port, 0x1000u * port);
    ++port;
    if (!flow.open()) continue;  // its context is held by an earlier flow
    for (uint32_t i = 0; i < 5; ++i) model.receive(flow.link, flow.data(1460 * i, pattern(1460, uint8_t(i))));
    taken += 15;
    flows.push_back(flow);
  }
  CHECK_EQ(free_cells(model), kHoldCells - taken);  // 4 cells left
  Flow last(model, 1, port++, 0x42);
  while (!last.open()) last.client_port = port++;
  model.receive(1, last.data(0, pattern(1460, 1)));
  model.receive(1, last.data(1460, pattern(100, 1)));
  CHECK_EQ(free_cells(model), 0u);
  model.receive(1, last.data(1560, pattern(100, 1)));
  CHECK_EQ(model.counter(link_counter(1, LC_HOLD_REFUSED_CELLS)), 1u);
  CHECK_EQ(model.counter(link_counter(1, LC_HOLD_REFUSED_QUOTA)), 0u);

  // The quota is checked ahead of the free cells
  model.write_register(link_register(2, LINK_HOLD_LIMITS), 15u << 16 | 0);
  Flow quota(model, 2, port++, 0x43);
  while (!quota.open()) quota.client_port = port++;
  model.receive(2, quota.data(0, pattern(100, 1)));
  CHECK_EQ(model.counter(link_counter(2, LC_HOLD_REFUSED_QUOTA)), 1u);
  CHECK_EQ(model.counter(link_counter(2, LC_HOLD_REFUSED_CELLS)), 0u);

  // Cells freed into an empty free list are taken again, from the first one freed
  const std::vector<uint16_t> last_cells =
      FlowModelAccess::held_cells(model, 1, context_index(tuple_hash(tuple_of(last)), false));
  CHECK_EQ(last_cells.size(), 4u);
  last.synack(0x77);
  CHECK_EQ(free_cells(model), 4u);
  Flow again(model, 3, port++, 0x44);
  while (!again.open()) again.client_port = port++;
  model.receive(3, again.data(0, pattern(1460, 1)));
  const std::vector<uint16_t> again_cells =
      FlowModelAccess::held_cells(model, 3, context_index(tuple_hash(tuple_of(again)), false));
  CHECK(last_cells.size() == 4 && again_cells == std::vector<uint16_t>(last_cells.begin(), last_cells.begin() + 3));
  again.synack(0x88);
  model.receive(1, last.data(1560, pattern(100, 1)));  // the context is gone: spliced
  for (auto& flow : flows) flow.synack(0x99);
  CHECK_EQ(free_cells(model), kHoldCells);
  CHECK_EQ(model.counter(hold_counter(HC_CELLS_TAKEN)), model.counter(hold_counter(HC_CELLS_FREED)));
  CHECK_EQ(model.counter(hold_counter(HC_CELLS_TAKEN)), uint64_t(kHoldCells) + 3);
  for (int l = 0; l < 4; ++l) CHECK_EQ(model.read_register(link_register(l, LINK_HOLD_CELLS)), 0u);
}

// Link RAM operations: take from the free head, append to a circular chain, pop one frame,
// free a whole chain with one link write onto the free tail
TEST_CASE(link_ram_operations_by_construction) {
  FlowModel model(false);
  configured(model);
  const HoldStore& store = FlowModelAccess::hold_store(model);
  CHECK_EQ(store.free_head(), 0u);
  CHECK_EQ(store.free_tail(), 16383u);

  Flow a(model, 0, 40020, 0x100);
  Flow b(model, 0, 40021, 0x200);
  CHECK(a.open());
  CHECK(b.open());
  const uint32_t a_index = context_index(tuple_hash(tuple_of(a)), false);
  model.receive(kClientPort, a.data(0, pattern(600, 1)));    // cells 0, 1
  model.receive(kClientPort, b.data(0, pattern(10, 1)));     // cell 2
  model.receive(kClientPort, a.data(600, pattern(10, 1)));   // cell 3
  CHECK(FlowModelAccess::held_cells(model, 0, a_index) == std::vector<uint16_t>({0, 1, 3}));
  CHECK_EQ(store.link_entry(0), 1u);
  CHECK_EQ(store.link_entry(1), 3u);
  CHECK_EQ(store.link_entry(3), 0u);  // tail names head
  CHECK_EQ(store.free_head(), 4u);

  // Replay pops 0, 1 and then 3 onto the free tail
  a.synack(0x1000);
  CHECK_EQ(store.link_entry(16383), 0u);
  CHECK_EQ(store.free_tail(), 3u);
  CHECK_EQ(store.link_entry(1), 3u);

  // A whole chain: b's cell 2 joins behind 3
  TcpFields rst = b.client_fields(kTcpRst, b.client_isn + 1, 0);
  model.receive(kClientPort, build_tcp_frame(rst, 60));
  CHECK_EQ(store.link_entry(3), 2u);
  CHECK_EQ(store.free_tail(), 2u);
  CHECK_EQ(store.free_count(), 16384u);
}

// Each way out returns the flow's cells, with the frames the handshake rules give
TEST_CASE(ways_out_return_every_cell) {
  FlowModel model(false);
  configured(model);

  // Server RST: RST to the client
  Flow server_rst(model, 0, 40030, 0x100);
  CHECK(server_rst.open(pattern(100, 1)));
  model.receive(kServerPort, build_tcp_frame(server_rst.server_fields(kTcpRst | kTcpAck, 5, 0x101), 60));
  std::vector<OutputFrame> out = model.take_output(kClientPort);
  CHECK(out.size() == 1 && is_rst(out[0], kTcpRst | kTcpAck));
  CHECK(model.take_output(kServerPort).empty());
  CHECK_EQ(model.counter(link_counter(0, LC_SERVER_RST)), 1u);
  CHECK_EQ(free_cells(model), 16384u);

  // Client RST: RST to the server
  Flow client_rst(model, 0, 40031, 0x200);
  CHECK(client_rst.open(pattern(100, 1)));
  model.receive(kClientPort, build_tcp_frame(client_rst.client_fields(kTcpRst, 0x201, 0), 60));
  out = model.take_output(kServerPort);
  CHECK(out.size() == 1 && is_rst(out[0], kTcpRst));
  CHECK_EQ(model.counter(link_counter(0, LC_CLIENT_RST)), 1u);
  CHECK_EQ(free_cells(model), 16384u);

  // Insert refused: RSTs to both ends and no replay
  Flow refused(model, 1, 40032, 0x300);
  CHECK(refused.open(pattern(100, 1)));
  const Tuple tuple = tuple_of(refused);
  SpliceTable& table = FlowModelAccess::splice_table(model);
  const uint32_t hash = tuple_hash(tuple);
  const uint32_t bucket = first_bucket(hash, false);
  const uint8_t tag = bucket_tag(hash, false);
  const uint32_t second = alternate_bucket(bucket, tag, false);
  for (uint32_t i = 0; i < 30; ++i) {
    Tuple resident = tuple;
    resident.client_port = uint16_t(50000 + i);
    table.request(SpliceOp::Insert, false, i % 2 ? second : bucket, tag, resident, i);
  }
  refused.synack(0x400);
  if (model.counter(link_counter(1, LC_INSERT_REFUSED)) == 1) {
    out = model.take_output(5);
    CHECK(out.size() == 1 && is_rst(out[0], kTcpRst));
    out = model.take_output(1);
    CHECK(out.size() == 1 && is_rst(out[0], kTcpRst | kTcpAck));
    CHECK_EQ(model.counter(link_counter(1, LC_REPLAY_SEGMENTS)), 0u);
  } else {
    CHECK_EQ(model.counter(link_counter(1, LC_INSERT_REFUSED)), 1u);
  }
  CHECK_EQ(free_cells(model), 16384u);

  // Give-up after the third retransmission, with the hold timeout off
  model.write_register(REG_HOLD_TIMEOUT, 0);
  Flow silent(model, 2, 40033, 0x500);
  CHECK(silent.open(pattern(100, 1)));
  model.advance_ticks(7125);
  CHECK_EQ(model.counter(link_counter(2, LC_SYN_RETRIES)), 3u);
  CHECK_EQ(free_cells(model), 16383u);
  model.advance_ticks(8000);
  CHECK_EQ(model.counter(link_counter(2, LC_GIVE_UPS)), 1u);
  CHECK_EQ(model.counter(link_counter(2, LC_HOLD_TIMEOUTS)), 0u);
  CHECK_EQ(free_cells(model), 16384u);
  CHECK_EQ(model.counter(hold_counter(HC_CELLS_FREED)), 4u);
}

// The chain is freed at the SYN retransmission that HOLD_TIMEOUT names; the context stays, and
// data sent again is held and replayed.
TEST_CASE(hold_timeout_at_named_retransmission) {
  for (uint32_t timeout = 1; timeout <= 3; ++timeout) {
    FlowModel model(false);
    configured(model);
    model.write_register(REG_HOLD_TIMEOUT, timeout);
    Flow flow(model, 0, 40040, 0x100);
    CHECK(flow.open(pattern(300, 1)));
    const uint64_t retransmission[3] = {1125, 3125, 7125};
    model.advance_ticks(retransmission[timeout - 1] - 1);
    CHECK_EQ(free_cells(model), 16383u);
    CHECK_EQ(model.counter(link_counter(0, LC_SYN_RETRIES)), uint64_t(timeout - 1));
    model.advance_ticks(1);
    CHECK_EQ(model.counter(link_counter(0, LC_SYN_RETRIES)), uint64_t(timeout));
    CHECK_EQ(model.counter(link_counter(0, LC_HOLD_TIMEOUTS)), 1u);
    CHECK_EQ(free_cells(model), 16384u);
    CHECK_EQ(FlowModelAccess::open_contexts(model, 0), 1u);

    model.take_output(kServerPort);
    const Frame again = flow.data(0, pattern(300, 1));
    model.receive(kClientPort, again);
    CHECK_EQ(model.counter(link_counter(0, LC_DATA_HELD)), 2u);
    flow.synack(0xABC);
    const std::vector<OutputFrame> out = model.take_output(kServerPort);
    CHECK_EQ(out.size(), 4u);
    CHECK(out.size() == 4 && out[3].frame.bytes == flow.expected_replay(again, 2, 0xABC - flow.cookie).bytes);
    CHECK_EQ(model.counter(link_counter(0, LC_HOLD_TIMEOUTS)), 1u);
    CHECK_EQ(free_cells(model), 16384u);
  }
}

// A waiting context drops a pure ACK silently, refuses a FIN and holds data without ACK
TEST_CASE(waiting_context_segments) {
  FlowModel model(false);
  configured(model);
  Flow flow(model, 0, 40050, 0x100);
  CHECK(flow.open(pattern(20, 1)));
  model.receive(kClientPort, flow.data(20, {}, kTcpAck));
  model.receive(kClientPort, flow.data(20, pattern(20, 2), kTcpAck | kTcpFin));
  model.receive(kClientPort, flow.data(20, {}, kTcpAck | kTcpFin));
  CHECK(model.take_output(kServerPort).empty());
  CHECK_EQ(model.counter(link_counter(0, LC_DATA_REFUSED)), 2u);
  CHECK_EQ(model.counter(link_counter(0, LC_DATA_HELD)), 1u);
  CHECK_EQ(model.counter(port_counter(kClientPort, PC_CONSUMED)), 5u);
  CHECK_EQ(free_cells(model), 16383u);
}

// Registers after reset, their fields, and the design without a hold manager
TEST_CASE(hold_registers) {
  FlowModel model(false);
  CHECK_EQ(model.read_register(REG_HOLD_RATE), 426u);
  CHECK_EQ(model.read_register(REG_HOLD_BURST), 65536u);
  CHECK_EQ(model.read_register(REG_HOLD_TIMEOUT), 1u);
  CHECK_EQ(model.read_register(REG_HOLD_FREE_CELLS), 16384u);
  CHECK_EQ(model.read_register(REG_HOLD_TOKENS), 65536u);
  CHECK_EQ(model.read_register(link_register(2, LINK_HOLD_LIMITS)), 3u << 16 | 4096);
  CHECK_EQ(model.read_register(link_register(2, LINK_HOLD_CELLS)), 0u);
  model.write_register(REG_HOLD_RATE, 0xFFFFFFFF);
  model.write_register(REG_HOLD_BURST, 0xFFFFFFFF);
  model.write_register(REG_HOLD_TIMEOUT, 0xFFFFFFFF);
  model.write_register(link_register(2, LINK_HOLD_LIMITS), 0xFFFFFFFF);
  CHECK_EQ(model.read_register(REG_HOLD_RATE), 0xFFFFu);
  CHECK_EQ(model.read_register(REG_HOLD_BURST), 0x1FFFFu);
  CHECK_EQ(model.read_register(REG_HOLD_TIMEOUT), 3u);
  CHECK_EQ(model.read_register(link_register(2, LINK_HOLD_LIMITS)), 0xF3FFFu);

  ModelRules rules;
  rules.hold_buffer = false;
  FlowModel without(false, rules);
  configured(without);
  for (uint16_t address = REG_HOLD_RATE; address <= REG_HOLD_TOKENS; ++address)
    CHECK_EQ(without.read_register(address), 0u);
  Flow flow(without, 0, 40060, 0x100);
  CHECK(flow.open(pattern(100, 1)));
  CHECK_EQ(without.counter(link_counter(0, LC_DATA_REFUSED)), 1u);
  CHECK_EQ(without.counter(link_counter(0, LC_DATA_HELD)), 0u);
  flow.synack(0x200);
  CHECK_EQ(without.take_output(kServerPort).size(), 1u);
}
