// Held IPv6 data at the payload position limit of admission, and latency behind its replay
#include <algorithm>

#include "cases.h"

using namespace tb;

namespace {

constexpr uint8_t HOP_BY_HOP = 0, TCP = 6, DESTINATION = 60;
constexpr size_t LARGEST_ADMITTED_OFFSET = 140;

// Padding options of the given length, with the next header filled in by set_extensions
Bytes extension(size_t length) {
  Bytes header(length, 0);
  header[1] = uint8_t(length / 8 - 1);
  header[2] = 1;
  header[3] = uint8_t(length - 4);
  return header;
}

void set_extensions(TcpFlow& flow, const std::vector<std::pair<uint8_t, size_t>>& chain) {
  flow.extensions.clear();
  for (size_t i = 0; i < chain.size(); ++i) {
    Bytes header = extension(chain[i].second);
    header[0] = i + 1 < chain.size() ? chain[i + 1].first : TCP;
    flow.extensions.insert(flow.extensions.end(), header.begin(), header.end());
  }
  flow.extension_type = chain.front().first;
}

// TCP options of a data segment: an experimental option (kind 254) filling all but the last
// two bytes, then two NOPs
Bytes tcp_options(size_t length) {
  if (length == 0) return {};
  Bytes options(length, 0x5A);
  options[0] = 254;
  options[1] = uint8_t(length - 2);
  options[length - 2] = options[length - 1] = 1;
  return options;
}

// The frame of a segment with these options after its 20-byte TCP header. The segment carries
// no MSS option, and the frame is longer than the Ethernet minimum.
Bytes with_options(const Segment& segment, const Bytes& options) {
  Bytes frame = build_segment(segment);
  if (options.empty()) return frame;
  const size_t ip = segment.vlan ? 18 : 14;
  const size_t tcp = ip + 40 + segment.extensions.size();
  frame.insert(frame.begin() + long(tcp + 20), options.begin(), options.end());
  frame[tcp + 12] = uint8_t((20 + options.size()) / 4 << 4);
  put16(frame, ip + 4, uint16_t(frame.size() - ip - 40));
  put16(frame, tcp + 16, 0);
  const size_t length = frame.size() - tcp;
  uint32_t sum = add_words(0, frame.data() + ip + 8, 32);
  sum += uint32_t(length) + TCP;
  sum = add_words(sum, frame.data() + tcp, length);
  put16(frame, tcp + 16, uint16_t(~fold(sum)));
  return frame;
}

int client_data(Bench& bench, TcpFlow& flow, const Bytes& options, size_t payload,
                const SendOptions& send = SendOptions{}) {
  const int id = bench.send(flow.client_port(), with_options(flow.from_client(FLAG_ACK | FLAG_PSH, payload), options), send);
  flow.client_next += uint32_t(payload);
  return id;
}

size_t payload_offset(const TcpFlow& flow, const Bytes& options) {
  return (flow.vlan ? 18 : 14) + 40 + flow.extensions.size() + 20 + options.size();
}

// A tick of 900 cycles (10 us) keeps the first SYN retransmission and the hold timeout beyond the
// case.
void configure_slow_tick(Bench& bench) {
  Setup setup;
  setup.tick_cycles = 900;
  bench.configure(setup);
}

void set_hold_limits(Bench& bench, int link, uint32_t flow_cells, uint32_t quota) {
  bench.write_register(reg::link(link, reg::LINK_HOLD_LIMITS), flow_cells << 16 | quota);
}

// The cookie ACK carries the first data segment, and the context opens with it.
int open_with_data(Bench& bench, TcpFlow& flow, const Bytes& options, size_t payload) {
  flow.syn();
  flow.server_next = flow.server_isn + 1;
  const size_t mark = bench.transmit_mark(flow.server_port());
  const int id = client_data(bench, flow, options, payload);
  flow.await_answer(id, flow.server_port(), mark, FLAG_SYN, false, "SYN to the server after data");
  return id;
}

int send_synack(TcpFlow& flow) {
  flow.server_next = flow.server_isn;
  Segment s = flow.from_server(FLAG_SYN | FLAG_ACK);
  s.acknowledgment = flow.client_isn + 1;
  s.mss = 1460;
  flow.server_next = flow.server_isn + 1;
  return flow.send_server(s);
}

bool from_flow(const TcpFlow& flow, const Segment& s) {
  return s.protocol == 6 && s.source_ip == flow.client_ip && s.source_port == flow.client_tcp && !s.payload.empty();
}

// Client data of the flow that reached its server port after mark, with the frames
std::vector<std::pair<Segment, const TransmitRecord*>> data_at_server(Bench& bench, const TcpFlow& flow, size_t mark) {
  std::vector<std::pair<Segment, const TransmitRecord*>> found;
  const auto& records = bench.transmitted(flow.server_port());
  for (size_t i = mark; i < records.size(); ++i) {
    Segment s;
    if (parse_segment(records[i].data, s) && from_flow(flow, s)) found.emplace_back(s, &records[i]);
  }
  return found;
}

// Replayed segments in sequence from the client's first byte, acknowledging in server space, each
// a chunk of at most 128 bytes behind the held frame's own headers and options
void check_replay(Bench& bench, const TcpFlow& flow, const Bytes& options, size_t mark, uint32_t held_bytes) {
  const std::string where = "link " + std::to_string(flow.client_port()) + ": ";
  uint32_t next = flow.client_isn + 1, bytes = 0;
  const size_t offset = payload_offset(flow, options);
  for (const auto& [s, record] : data_at_server(bench, flow, mark)) {
    if (bytes >= held_bytes) break;
    bench.check(s.sequence == next, "replay", where + "replayed segment out of sequence");
    bench.check(s.acknowledgment == flow.server_isn + 1, "replay", where + "replayed segment not in server space");
    bench.check(s.payload.size() <= 128, "replay",
                where + "replayed segment of " + std::to_string(s.payload.size()) + " bytes");
    bench.check(s.extensions == flow.extensions && s.header_bytes == offset, "replay",
                where + "replayed segment's headers end at byte " + std::to_string(s.header_bytes) + ", not " +
                    std::to_string(offset));
    bench.check(std::equal(options.begin(), options.end(), record->data.begin() + long(offset - options.size())),
                "replay", where + "replayed segment lost its TCP options");
    next = s.sequence + uint32_t(s.payload.size());
    bytes += uint32_t(s.payload.size());
  }
  bench.check(bytes == held_bytes, "replay",
              where + std::to_string(bytes) + " of " + std::to_string(held_bytes) + " held bytes replayed");
}

void expect_counter(Bench& bench, int index, uint64_t expected) {
  const uint64_t value = bench.read_counter(index);
  bench.check(value == expected, "counter",
              counter::name(index) + " reads " + std::to_string(value) + ", the rule gives " + std::to_string(expected));
}

void check_cells_returned(Bench& bench) {
  bench.wait_quiet(1 * MS);
  const uint32_t free_cells = bench.read_register(reg::HOLD_FREE_CELLS);
  bench.check(free_cells == HOLD_CELLS, "hold cells",
              "HOLD_FREE_CELLS reads " + std::to_string(free_cells) + " at the end, not 16,384");
  for (int l = 0; l < LINKS; ++l) {
    const uint32_t cells = bench.read_register(reg::link(l, reg::LINK_HOLD_CELLS));
    bench.check(cells == 0, "hold cells", "link " + std::to_string(l) + " HOLD_CELLS reads " + std::to_string(cells));
  }
}

}  // namespace

// Every payload offset is 2 modulo 4, since the Ethernet header with or without its tag is 14 or
// 18 bytes, the extension headers come in 8-byte units and the TCP header in 4-byte units. So 138
// is the largest offset that can be held and 142 the smallest that is refused. The refused frames
// have their TCP headers at bytes 110 to 126, where the walk takes them as TCP.
TB_DUAL_CASE(ipv6_hold_payload_after_140_refused, 4.0, IPV6_WALK | IPV6_HANDSHAKE | IPV6_HOLD,
             "Early IPv6 data behind extension headers with its payload at byte 138, untagged and tagged, held "
             "and replayed byte-exact; payload at byte 142, tagged and untagged, and at byte 186 (a 60-byte TCP "
             "header at byte 126) refused and counted (LC_DATA_REFUSED), and sent again after the SYN-ACK "
             "spliced") {
  bench.compare_all_counters();
  bench.order_local_by_flow(0xF0);
  bench.power_up();
  configure_slow_tick(bench);

  struct Placed {
    TcpFlow flow;
    Bytes options;
    std::vector<size_t> early;
  };
  std::vector<Placed> flows;
  auto add = [&](int link, int index, bool vlan, const std::vector<std::pair<uint8_t, size_t>>& chain,
                 size_t option_bytes, std::vector<size_t> early) {
    TcpFlow flow(bench, link, index, vlan, 0x0789);
    flow.use_ipv6();
    set_extensions(flow, chain);
    flows.push_back(Placed{flow, tcp_options(option_bytes), early});
  };
  add(0, 1, false, {{HOP_BY_HOP, 8}, {DESTINATION, 56}}, 0, {300, 200});
  add(1, 2, true, {{DESTINATION, 48}}, 12, {400});
  add(1, 3, true, {{HOP_BY_HOP, 8}, {DESTINATION, 56}}, 0, {300});
  add(2, 4, false, {{DESTINATION, 56}}, 12, {300});
  add(3, 5, false, {{HOP_BY_HOP, 8}, {DESTINATION, 64}}, 40, {300});
  const size_t offsets[] = {138, 138, 142, 142, 186};
  for (size_t i = 0; i < flows.size(); ++i)
    bench.check(payload_offset(flows[i].flow, flows[i].options) == offsets[i], "case",
                "flow " + std::to_string(i) + " puts its payload at byte " +
                    std::to_string(payload_offset(flows[i].flow, flows[i].options)));

  for (auto& placed : flows) {
    open_with_data(bench, placed.flow, placed.options, placed.early[0]);
    for (size_t i = 1; i < placed.early.size(); ++i) client_data(bench, placed.flow, placed.options, placed.early[i]);
  }
  bench.wait_sent();
  bench.run_for(20 * US);

  uint64_t held[LINKS] = {}, refused[LINKS] = {};
  for (auto& placed : flows) {
    const bool admitted = payload_offset(placed.flow, placed.options) <= LARGEST_ADMITTED_OFFSET;
    (admitted ? held : refused)[placed.flow.client_port()] += placed.early.size();
  }
  for (int link = 0; link < LINKS; ++link) {
    expect_counter(bench, counter::link(link, counter::DATA_HELD), held[link]);
    expect_counter(bench, counter::link(link, counter::DATA_REFUSED), refused[link]);
    const uint32_t cells = bench.read_register(reg::link(link, reg::LINK_HOLD_CELLS));
    const uint32_t expected = bench.model_register(reg::link(link, reg::LINK_HOLD_CELLS));
    bench.check(cells == expected && (cells == 0) == (held[link] == 0), "hold cells",
                "link " + std::to_string(link) + " HOLD_CELLS reads " + std::to_string(cells) + ", the model has " +
                    std::to_string(expected));
  }

  std::vector<size_t> marks;
  std::vector<int> synacks;
  for (auto& placed : flows) {
    marks.push_back(bench.transmit_mark(placed.flow.server_port()));
    synacks.push_back(send_synack(placed.flow));
  }
  for (size_t i = 0; i < flows.size(); ++i)
    flows[i].flow.await_answer(synacks[i], flows[i].flow.server_port(), marks[i], FLAG_ACK, false,
                               "ACK to the server");
  bench.wait_quiet(1 * MS);

  for (size_t i = 0; i < flows.size(); ++i) {
    Placed& placed = flows[i];
    const size_t offset = payload_offset(placed.flow, placed.options);
    uint32_t early_bytes = 0;
    for (size_t bytes : placed.early) early_bytes += uint32_t(bytes);
    if (offset > LARGEST_ADMITTED_OFFSET) {
      bench.check(data_at_server(bench, placed.flow, marks[i]).empty(), "hold",
                  "data with its payload at byte " + std::to_string(offset) + " was replayed");
      continue;
    }
    check_replay(bench, placed.flow, placed.options, marks[i], early_bytes);
    for (const auto& found : data_at_server(bench, placed.flow, marks[i]))
      bench.check(found.first.payload.size() < 128 || found.second->data.size() == offset + 128, "replay",
                  "a full replayed chunk is " + std::to_string(found.second->data.size()) + " bytes, not " +
                      std::to_string(offset + 128));
  }

  // The refused data sent again is spliced, and so is later data of the replayed flows.
  for (auto& placed : flows) {
    placed.flow.client_next = placed.flow.client_isn + 1;
    for (size_t bytes : placed.early) {
      if (payload_offset(placed.flow, placed.options) > LARGEST_ADMITTED_OFFSET) {
        const size_t mark = bench.transmit_mark(placed.flow.server_port());
        const uint32_t sequence = placed.flow.client_next;
        client_data(bench, placed.flow, placed.options, bytes);
        bench.wait_transmit(
            placed.flow.server_port(), mark,
            [&](const TransmitRecord& r) {
              Segment s;
              return parse_segment(r.data, s) && from_flow(placed.flow, s) && s.sequence == sequence &&
                     s.acknowledgment == placed.flow.server_isn + 1;
            },
            50 * US, "refused data sent again, spliced");
      } else {
        placed.flow.client_next += uint32_t(bytes);
      }
    }
    client_data(bench, placed.flow, placed.options, 100);
  }
  check_cells_returned(bench);
}

namespace {

// An IPv4 flow streams 64-byte frames to its server while an IPv6 flow of the link replays five
// held 1,514-byte frames on the same server port, each in eleven segments. The spliced frames
// start 1.06 to 2.26 us apart at random, so that some of them are decided just as a segment has
// started, which needs a pause of 889 ns ahead of it.
void latency_behind_replay(Bench& bench, const std::vector<std::pair<uint8_t, size_t>>& chain, size_t option_bytes) {
  bench.power_up();
  configure_slow_tick(bench);
  set_hold_limits(bench, 0, 15, 4096);
  TcpFlow spliced(bench, 0, 1);
  spliced.open();
  TcpFlow held(bench, 0, 2);
  held.use_ipv6();
  set_extensions(held, chain);
  const Bytes options = tcp_options(option_bytes);
  const size_t offset = payload_offset(held, options);
  const size_t payload = 1514 - offset;
  open_with_data(bench, held, options, payload);
  for (int i = 0; i < 4; ++i) client_data(bench, held, options, payload);
  bench.wait_sent();
  bench.run_for(10 * US);
  expect_counter(bench, counter::link(0, counter::DATA_HELD), 5);

  const size_t mark = bench.transmit_mark(held.server_port());
  std::vector<int> shorts;
  const int synack = send_synack(held);
  std::uniform_int_distribution<size_t> gap(60, 210);
  for (int i = 0; i < 100; ++i) {
    SendOptions spaced;
    spaced.gap = gap(bench.random());
    shorts.push_back(spliced.client_data(payload_for_wire(64), spaced));
  }
  held.await_answer(synack, held.server_port(), mark, FLAG_ACK, false, "ACK to the server after held data");
  bench.wait_quiet(1 * MS);
  check_replay(bench, held, options, mark, uint32_t(5 * payload));

  // Frames that left right behind a replayed segment of the largest size
  int behind = 0, behind_largest = 0;
  Time worst = 0, worst_largest = 0;
  const auto& records = bench.transmitted(held.server_port());
  for (size_t i = mark + 1; i < records.size(); ++i) {
    const TransmitRecord& record = records[i];
    if (std::find(shorts.begin(), shorts.end(), record.origin) == shorts.end()) continue;
    Segment before;
    if (!parse_segment(records[i - 1].data, before) || !from_flow(held, before)) continue;
    const Time latency = record.first_bit - bench.input(record.origin).first_bit;
    ++behind;
    worst = std::max(worst, latency);
    if (records[i - 1].data.size() == offset + 128) {
      ++behind_largest;
      worst_largest = std::max(worst_largest, latency);
    }
  }
  char text[200];
  snprintf(text, sizeof text,
           "%d 64-byte frames right behind a replayed IPv6 segment, worst %.3f us pin to pin; %d behind a %zu-byte "
           "segment, worst %.3f us; worst of all %.3f us",
           behind, to_us(worst), behind_largest, offset + 128, to_us(worst_largest), to_us(bench.maximum_latency(true)));
  bench.note(text);
  bench.check(behind_largest > 0, "latency", "no 64-byte frame left right behind a full replayed IPv6 segment");
  expect_counter(bench, counter::port(held.server_port(), counter::EGRESS_DROPS), 0);
  check_cells_returned(bench);
}

}  // namespace

// The segments' payload starts at byte 138, the largest offset that admission takes, so ten of
// each frame's segments are 266 bytes, 290 on the wire (R1, R27).
TB_DUAL_CASE(latency_64_behind_ipv6_replay, 4.0, IPV6_WALK | IPV6_HANDSHAKE | IPV6_HOLD,
             "Pin-to-pin latency of 64-byte spliced frames right behind replayed IPv6 segments with their "
             "payload at byte 138, 266 bytes with a 128-byte chunk (R1, R27)") {
  latency_behind_replay(bench, {{HOP_BY_HOP, 8}, {DESTINATION, 56}}, 0);
}
