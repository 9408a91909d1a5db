// Early client data: held, replayed, refused, timed out and latency behind a replay
#include <algorithm>
#include <cmath>

#include "cases.h"

using namespace tb;

namespace {

const char* const HOLD_NOT_BUILT = "needs the hold-buffer manager and replay, which are not built";

bool register_hold_case(const char* name, const char* summary, double time_limit_ms, void (*run)(Bench&)) {
  case_registry().push_back(CaseInfo{name, summary, time_limit_ms, run, HOLD_BUFFER_BUILT ? "" : HOLD_NOT_BUILT});
  return true;
}

#define HOLD_CASE(name, time_limit_ms, summary)                                                          \
  static void case_##name(tb::Bench& bench);                                                             \
  static const bool registered_##name = register_hold_case(#name, summary, time_limit_ms, case_##name); \
  static void case_##name(tb::Bench& bench)

constexpr uint32_t HOLD_BURST_BYTES = 65536;
constexpr double HOLD_RATE_BYTES_PER_US = 426.0 / 256.0 * 90.0;  // HOLD_RATE after reset, at 90 MHz
constexpr size_t UNTAGGED_HEADERS = 54;

// A tick of 900 cycles (10 us) puts the first SYN retransmission, and with it the hold timeout,
// 11 ms after the open, beyond the cases that do not time out on purpose.
void configure_slow_tick(Bench& bench, uint32_t tick_cycles = 900) {
  Setup setup;
  setup.tick_cycles = tick_cycles;
  bench.configure(setup);
}

void set_hold_limits(Bench& bench, int link, uint32_t flow_cells, uint32_t quota) {
  bench.write_register(reg::link(link, reg::LINK_HOLD_LIMITS), flow_cells << 16 | quota);
}

// Client data before the server's SYN-ACK acknowledges the cookie.
void expect_cookie_space(TcpFlow& flow) { flow.server_next = flow.server_isn + 1; }

// The cookie ACK carries data: the context opens, and the payload is the first held frame.
void open_with_data(Bench& bench, TcpFlow& flow, size_t payload) {
  flow.syn();
  expect_cookie_space(flow);
  size_t mark = bench.transmit_mark(flow.server_port());
  int id = flow.client_data(payload);
  flow.await_answer(id, flow.server_port(), mark, FLAG_SYN, false, "SYN to the server after data");
}

// The server's SYN-ACK acknowledges the client's ISN, whatever data the client has sent since.
int send_synack(TcpFlow& flow, const SendOptions& options = SendOptions{}) {
  flow.server_next = flow.server_isn;
  Segment s = flow.from_server(FLAG_SYN | FLAG_ACK);
  s.acknowledgment = flow.client_isn + 1;
  s.mss = 1460;
  flow.server_next = flow.server_isn + 1;
  return flow.send_server(s, options);
}

// About 2 us between frames, so that built answers keep pace with a burst
SendOptions paced() {
  SendOptions options;
  options.gap = 12 + 150;
  return options;
}

void await_ack(Bench& bench, TcpFlow& flow, int synack, size_t mark) {
  flow.await_answer(synack, flow.server_port(), mark, FLAG_ACK, false, "ACK to the server after held data");
}

// Client data of the flow that reached its server port after mark, in order
std::vector<Segment> data_at_server(Bench& bench, const TcpFlow& flow, size_t mark) {
  std::vector<Segment> found;
  auto& records = bench.transmitted(flow.server_port());
  for (size_t i = mark; i < records.size(); ++i) {
    Segment s;
    if (parse_segment(records[i].data, s) && s.protocol == 6 && s.source_ip == flow.client_ip &&
        s.source_port == flow.client_tcp && !s.payload.empty())
      found.push_back(s);
  }
  return found;
}

// Replayed segments carry the acknowledgment in server space and valid checksums (R7), at most
// 128 bytes of payload each, in sequence from the client's first byte.
void check_replay(Bench& bench, const TcpFlow& flow, size_t mark, uint32_t held_bytes) {
  auto& records = bench.transmitted(flow.server_port());
  uint32_t next = flow.client_isn + 1;
  uint32_t bytes = 0;
  for (size_t i = mark; i < records.size() && bytes < held_bytes; ++i) {
    Segment s;
    if (!parse_segment(records[i].data, s) || s.protocol != 6 || s.source_ip != flow.client_ip ||
        s.source_port != flow.client_tcp || s.payload.empty())
      continue;
    std::string problem;
    bool checksums = verify_checksums(records[i].data, problem);
    bench.check(checksums, "replay", "replayed segment's " + problem + " wrong");
    bench.check(s.acknowledgment == flow.server_isn + 1, "replay",
                "replayed segment acknowledges " + std::to_string(s.acknowledgment - flow.server_isn) +
                    " after the server ISN, not 1 (R7)");
    bench.check(s.sequence == next, "replay", "replayed segment out of sequence");
    bench.check(s.payload.size() <= 128, "replay", "replayed segment of " + std::to_string(s.payload.size()) + " bytes");
    next = s.sequence + uint32_t(s.payload.size());
    bytes += uint32_t(s.payload.size());
  }
  bench.check(bytes == held_bytes, "replay",
              "link " + std::to_string(flow.client_port()) + ": " + std::to_string(bytes) + " of " +
                  std::to_string(held_bytes) + " held bytes replayed");
}

// Every way out returns its cells: with nothing held, the free count is 16,384 and no link
// holds data, as the flow model also has it.
void check_cells_returned(Bench& bench) {
  bench.wait_quiet(1 * MS);
  uint32_t free_cells = bench.read_register(reg::HOLD_FREE_CELLS);
  bench.check(free_cells == HOLD_CELLS, "hold cells",
              "HOLD_FREE_CELLS reads " + std::to_string(free_cells) + " at the end, not 16,384");
  bench.check(bench.model_register(reg::HOLD_FREE_CELLS) == HOLD_CELLS, "hold cells",
              "the flow model keeps cells at the end");
  for (int l = 0; l < LINKS; ++l) {
    uint32_t cells = bench.read_register(reg::link(l, reg::LINK_HOLD_CELLS));
    bench.check(cells == 0, "hold cells", "link " + std::to_string(l) + " HOLD_CELLS reads " + std::to_string(cells));
  }
  bench.note("HOLD_FREE_CELLS reads " + std::to_string(free_cells) + " at the end");
}

}  // namespace

// Each link holds a different mix: 12-chunk frames, a tagged frame, and small frames up to the
// flow limit with one refused beyond it. All four SYN-ACKs arrive together.
HOLD_CASE(hold_replay_all_links, 4.0, "Early data held on all four links at once and replayed byte-exact (R7)") {
  bench.compare_all_counters();
  bench.power_up();
  configure_slow_tick(bench);
  set_hold_limits(bench, 0, 15, 4096);
  set_hold_limits(bench, 1, 15, 4096);

  std::vector<TcpFlow> flows;
  for (int link = 0; link < LINKS; ++link) flows.emplace_back(bench, link, 1 + link, link == 1, 0x0123);
  const std::vector<std::vector<size_t>> early = {{100, 1460, 1460}, {1, 1456}, {200, 300, 400, 500}, {1460, 10}};
  const uint32_t held_bytes[LINKS] = {100 + 1460 + 1460, 1 + 1456, 200 + 300 + 400, 1460};
  for (int link = 0; link < LINKS; ++link) open_with_data(bench, flows[link], early[link][0]);
  for (int link = 0; link < LINKS; ++link)
    for (size_t i = 1; i < early[link].size(); ++i) flows[link].client_data(early[link][i]);
  bench.wait_sent();
  bench.run_for(20 * US);
  for (int link = 0; link < LINKS; ++link) {
    uint32_t cells = bench.read_register(reg::link(link, reg::LINK_HOLD_CELLS));
    uint32_t expected = bench.model_register(reg::link(link, reg::LINK_HOLD_CELLS));
    bench.check(cells == expected, "hold cells",
                "link " + std::to_string(link) + " HOLD_CELLS reads " + std::to_string(cells) + ", the model has " +
                    std::to_string(expected));
  }

  std::array<size_t, LINKS> marks{};
  std::array<int, LINKS> synacks{};
  for (int link = 0; link < LINKS; ++link) {
    marks[link] = bench.transmit_mark(flows[link].server_port());
    synacks[link] = send_synack(flows[link]);
  }
  for (int link = 0; link < LINKS; ++link) await_ack(bench, flows[link], synacks[link], marks[link]);
  bench.wait_quiet(1 * MS);
  for (int link = 0; link < LINKS; ++link) check_replay(bench, flows[link], marks[link], held_bytes[link]);

  // Drained: data both ways is spliced again
  for (auto& flow : flows) {
    flow.client_next = flow.client_isn + 1 + held_bytes[&flow - flows.data()];
    flow.client_data(payload_for_wire(64, flow.vlan));
    flow.server_data(payload_for_wire(1518, flow.vlan));
  }
  check_cells_returned(bench);
}

// The IPv6 form of the case above: held IPv6 frames, tagged, and behind extension headers, are
// replayed with their extension headers and the IPv6 payload length of each chunk. A frame whose TCP
// header starts past byte 127 is refused, and its flow's data sent again after the SYN-ACK is spliced.
TB_DUAL_CASE(ipv6_hold_replay, 4.0, IPV6_WALK | IPV6_HANDSHAKE | IPV6_HOLD,
             "Early IPv6 data held on all four links, tagged on one and behind a 64-byte destination options "
             "header on another, replayed byte-exact with its extension headers (R7); data whose TCP header "
             "starts at byte 134 refused, and sent again after the SYN-ACK spliced") {
  bench.compare_all_counters();
  bench.power_up();
  configure_slow_tick(bench);
  set_hold_limits(bench, 0, 15, 4096);
  set_hold_limits(bench, 1, 15, 4096);

  std::vector<TcpFlow> flows;
  for (int link = 0; link < LINKS; ++link) {
    flows.emplace_back(bench, link, 1 + link, link == 1, 0x0123);
    flows.back().use_ipv6();
  }
  auto options_header = [](size_t length) {
    Bytes header(length, 0);
    header[0] = 6;
    header[1] = uint8_t(length / 8 - 1);
    header[2] = 1;
    header[3] = uint8_t(length - 4);
    return header;
  };
  flows[2].extensions = options_header(64);
  flows[2].extension_type = 60;
  flows[3].extensions = options_header(80);
  flows[3].extension_type = 60;
  const std::vector<std::vector<size_t>> early = {{100, 1440, 1440}, {1, 1436}, {200, 300}, {300}};
  const uint32_t held_bytes[LINKS] = {100 + 1440 + 1440, 1 + 1436, 200 + 300, 0};
  for (int link = 0; link < LINKS; ++link) open_with_data(bench, flows[link], early[link][0]);
  for (int link = 0; link < LINKS; ++link)
    for (size_t i = 1; i < early[link].size(); ++i) flows[link].client_data(early[link][i]);
  bench.wait_sent();
  bench.run_for(20 * US);
  for (int link = 0; link < LINKS; ++link) {
    uint32_t cells = bench.read_register(reg::link(link, reg::LINK_HOLD_CELLS));
    uint32_t expected = bench.model_register(reg::link(link, reg::LINK_HOLD_CELLS));
    bench.check(cells == expected, "hold cells",
                "link " + std::to_string(link) + " HOLD_CELLS reads " + std::to_string(cells) + ", the model has " +
                    std::to_string(expected));
  }
  bench.check(bench.read_counter(counter::link(3, counter::DATA_REFUSED)) == 1, "hold",
              "the IPv6 frame with its TCP header at byte 134 was not refused");

  std::array<size_t, LINKS> marks{};
  std::array<int, LINKS> synacks{};
  for (int link = 0; link < LINKS; ++link) {
    marks[link] = bench.transmit_mark(flows[link].server_port());
    synacks[link] = send_synack(flows[link]);
  }
  for (int link = 0; link < LINKS; ++link) await_ack(bench, flows[link], synacks[link], marks[link]);
  bench.wait_quiet(1 * MS);
  for (int link = 0; link < 3; ++link) check_replay(bench, flows[link], marks[link], held_bytes[link]);
  for (int link = 0; link < LINKS; ++link) {
    for (const Segment& s : data_at_server(bench, flows[link], marks[link])) {
      bench.check(s.extensions == flows[link].extensions, "replay",
                  "link " + std::to_string(link) + ": a replayed IPv6 segment lost its extension headers");
      bench.check(s.ip_total == 40 + flows[link].extensions.size() + 20 + s.payload.size(), "replay",
                  "link " + std::to_string(link) + ": a replayed IPv6 segment's payload length is " +
                      std::to_string(s.ip_total - 40));
    }
  }
  bench.check(data_at_server(bench, flows[3], marks[3]).empty(), "hold", "refused IPv6 data was replayed");

  // Drained: data both ways is spliced again, and the refused data sent again is spliced.
  for (int link = 0; link < LINKS; ++link) {
    TcpFlow& flow = flows[size_t(link)];
    flow.client_next = flow.client_isn + 1 + held_bytes[link];
    flow.client_data(link == 3 ? 300 : payload_for_wire(100, flow.vlan, true));
    flow.server_data(payload_for_wire(1518, flow.vlan, true) - flow.extensions.size());
  }
  check_cells_returned(bench);
}

namespace {

// Early data of 1,514-byte frames, five a flow, on all four client ports at once against the
// bucket of 65,536 bytes that gains 1.198 Gb/s. The flow model holds every frame, since it does
// not model the bucket, so the replays of refused frames may be absent; every segment that leaves
// must still match, and frames are replayed whole or not at all.
void offer_above_rate(Bench& bench, int flows_per_link, size_t gap) {
  bench.power_up();
  configure_slow_tick(bench);
  const int frames_per_flow = 5;
  const size_t payload = 1460;
  const uint32_t length = uint32_t(UNTAGGED_HEADERS + payload);
  const size_t chunks = (payload + 127) / 128;
  for (int l = 0; l < LINKS; ++l) set_hold_limits(bench, l, 15, 4096);

  std::vector<TcpFlow> flows;
  for (int l = 0; l < LINKS; ++l)
    for (int f = 0; f < flows_per_link; ++f) flows.emplace_back(bench, l, 10 + f);
  for (auto& flow : flows) flow.syn();
  for (auto& flow : flows) flow.ack();
  bench.wait_sent();
  bench.run_for(500 * US);  // the bucket refills in 437 us

  std::vector<int> inputs;
  SendOptions options;
  options.gap = gap;
  for (int round = 0; round < frames_per_flow; ++round) {
    for (auto& flow : flows) {
      expect_cookie_space(flow);
      inputs.push_back(flow.client_data(payload, options));
    }
  }
  bench.wait_sent(10 * MS);
  bench.run_for(20 * US);
  Time first = bench.input(inputs.front()).last_byte;
  Time last = first;
  for (int id : inputs) {
    first = std::min(first, bench.input(id).last_byte);
    last = std::max(last, bench.input(id).last_byte);
  }

  uint64_t held = 0, refused = 0, other = 0;
  for (int l = 0; l < LINKS; ++l) {
    held += bench.read_counter(counter::link(l, counter::DATA_HELD));
    refused += bench.read_counter(counter::link(l, counter::HOLD_REFUSED_RATE));
    for (int n : {counter::DATA_REFUSED, counter::HOLD_REFUSED_QUOTA, counter::HOLD_REFUSED_FLOW,
                  counter::HOLD_REFUSED_CELLS})
      other += bench.read_counter(counter::link(l, n));
  }
  const uint64_t offered = inputs.size();
  double window_us = to_us(last - first);
  double offered_gbps = double(offered - 1) * length * 8 / (window_us * 1000.0);
  double allowed = HOLD_BURST_BYTES + HOLD_RATE_BYTES_PER_US * window_us;
  double admitted = double(held) * length;
  char text[256];
  snprintf(text, sizeof text,
           "%llu frames offered in %.1f us (%.2f Gb/s of held bytes), %llu held (%.0f bytes), %llu refused by rate; "
           "the bucket allows %.0f bytes",
           (unsigned long long)offered, window_us, offered_gbps, (unsigned long long)held, admitted,
           (unsigned long long)refused, allowed);
  bench.note(text);
  bench.check(held + refused == offered && other == 0, "admission",
              "held and rate refusals do not add up to the offered frames, or another cause counted");
  bench.check(refused > 0, "admission", "nothing was refused by rate");

  // The admission decisions trail the frames' ends by the same pipeline, and the bucket holds
  // less than one frame when the offer ends, so three frames either way cover the quantization.
  bench.check(std::fabs(admitted - allowed) <= 3.0 * length, "admission",
              "admitted bytes differ from the bucket's allowance by more than three frames");

  // Replay: whole frames of twelve segments, one count each. A link takes one SYN-ACK for each
  // insert, and its server parser holds two more, so the servers answer in rounds of one flow a
  // link, each round's ACKs awaited. A link replays one flow at a time, so the ACKs are awaited
  // without a tight bound.
  bench.allow_absent_replays(0xF0);
  bench.order_local_by_flow(0xF0);
  std::vector<size_t> marks(flows.size());
  std::vector<int> synacks(flows.size());
  for (int f = 0; f < flows_per_link; ++f) {
    for (int l = 0; l < LINKS; ++l) {
      const size_t i = size_t(l * flows_per_link + f);
      marks[i] = bench.transmit_mark(flows[i].server_port());
      synacks[i] = send_synack(flows[i]);
    }
    for (int l = 0; l < LINKS; ++l) {
      const size_t i = size_t(l * flows_per_link + f);
      flows[i].answer_timeout = 5 * MS;
      await_ack(bench, flows[i], synacks[i], marks[i]);
    }
  }
  bench.wait_quiet(5 * MS);
  uint64_t drops = 0;
  for (int p = LINKS; p < PORTS; ++p) drops += bench.read_counter(counter::port(p, counter::SEGMENT_DROPS));
  bench.note("server ports' PC_SEGMENT_DROPS: " + std::to_string(drops));
  // Replay rate at the pins, from the first replayed segment's first bit to the last one's end
  Time replay_start = bench.now(), replay_end = 0;
  uint64_t replay_bytes = 0;
  for (int p = LINKS; p < PORTS; ++p) {
    for (const TransmitRecord& record : bench.transmitted(p)) {
      if (!record.local) continue;
      Segment s;
      if (!parse_segment(record.data, s) || s.protocol != 6 || s.payload.empty()) continue;
      replay_start = std::min(replay_start, record.first_bit);
      replay_end = std::max(replay_end, record.end);
      replay_bytes += s.payload.size();
    }
  }
  if (replay_end > replay_start) {
    snprintf(text, sizeof text, "replay: %llu payload bytes in %.1f us, %.2f Gb/s on the four server ports",
             (unsigned long long)replay_bytes, to_us(replay_end - replay_start),
             double(replay_bytes) * 8 / (to_us(replay_end - replay_start) * 1000.0));
    bench.note(text);
  }
  uint64_t segments = 0;
  for (size_t i = 0; i < flows.size(); ++i) {
    std::vector<Segment> replayed = data_at_server(bench, flows[i], marks[i]);
    segments += replayed.size();
    bench.check(replayed.size() % chunks == 0, "replay",
                "flow " + std::to_string(i) + ": " + std::to_string(replayed.size()) + " segments, not whole frames");
  }
  uint64_t counted = 0, taken = bench.read_counter(counter::hold(counter::CELLS_TAKEN));
  for (int l = 0; l < LINKS; ++l) counted += bench.read_counter(counter::link(l, counter::REPLAY_SEGMENTS));
  bench.check(segments == held * chunks && counted == segments, "replay",
              std::to_string(segments) + " replayed segments seen, " + std::to_string(counted) + " counted, for " +
                  std::to_string(held) + " held frames");
  bench.check(taken == 3 * held, "hold cells", "HC_CELLS_TAKEN reads " + std::to_string(taken));
  // The model holds every offered frame, so the replays of the frames refused by rate are absent.
  bench.note(std::to_string(segments) + " replayed segments at the pins, " + std::to_string(offered * chunks - segments) +
             " of the model's absent");

  // The counters that follow the bucket are checked above, the rest against the model.
  const uint64_t per_link = uint64_t(frames_per_flow) * flows_per_link;
  for (int l = 0; l < LINKS; ++l) {
    for (int n : {counter::DATA_HELD, counter::HOLD_REFUSED_RATE}) bench.allow_counter(counter::link(l, n), 0, per_link);
    bench.allow_counter(counter::link(l, counter::REPLAY_SEGMENTS), 0, per_link * chunks);
    uint64_t local = bench.model().counter(counter::port(l + LINKS, counter::LOCAL_SENT));
    bench.allow_counter(counter::port(l + LINKS, counter::LOCAL_SENT), local - per_link * chunks, local);
  }
  for (int n : {counter::FRAMES_WRITTEN, counter::FRAMES_REPLAYED}) bench.allow_counter(counter::hold(n), 0, offered);
  for (int n : {counter::CELLS_TAKEN, counter::CELLS_FREED}) bench.allow_counter(counter::hold(n), 0, 3 * offered);
  check_cells_returned(bench);
}

}  // namespace

// 0.4 Gb/s of held bytes a link, 30.3 us a frame: the burst lasts about 1.3 ms, and then a quarter
// of the frames is refused.
HOLD_CASE(hold_rate_admission, 10.0, "Early data offered at 1.6 Gb/s: admitted at 1.2 Gb/s, the rest refused and counted") {
  offer_above_rate(bench, 14, 2259);
}

// Line rate on all four client ports, 4 Gb/s of held bytes
HOLD_CASE(hold_rate_overload, 8.0, "Early data offered at 4 Gb/s: admitted at 1.2 Gb/s, the rest refused and counted") {
  offer_above_rate(bench, 8, 12);
}

namespace {

// Flows of a link whose pending contexts all differ, so that no valid ACK finds its index held
// by another flow. A flow model of their own opens them in turn and tells which ones collide.
std::vector<TcpFlow> distinct_flows(Bench& bench, int link, int count, int first_index) {
  erhu::FlowModel oracle(DUAL_STACK);
  oracle.write_register(reg::link(link, reg::LINK_POLICY), 1);
  std::vector<TcpFlow> flows;
  for (int index = first_index; int(flows.size()) < count; ++index) {
    TcpFlow flow(bench, link, index);
    flow.client_next = flow.client_isn;
    Segment syn = flow.from_client(FLAG_SYN);
    syn.mss = 1460;
    oracle.receive(link, erhu::Frame{build_segment(syn), true});
    std::vector<erhu::OutputFrame> out = oracle.take_output(link);
    Segment synack;
    if (out.size() != 1 || !parse_segment(out[0].frame.bytes, synack)) continue;
    flow.client_next = flow.client_isn + 1;
    Segment ack = flow.from_client(FLAG_ACK);
    ack.acknowledgment = synack.sequence + 1;
    oracle.receive(link, erhu::Frame{build_segment(ack), true});
    if (oracle.take_output(link + LINKS).size() == 1) flows.push_back(flow);
  }
  return flows;
}

}  // namespace

// The first SYN retransmission frees the chain (HOLD_TIMEOUT 1) and keeps the context, so the
// client's own retransmission is held and replayed. With HOLD_TIMEOUT 0 the chain stays until
// the give-up's RST. A 16-cycle tick brings the give-up to 2.7 ms.
HOLD_CASE(hold_timeout_silent_server, 8.0, "Held data toward a silent server: hold timeout, data sent again, give-up") {
  bench.compare_all_counters();
  bench.power_up();
  Setup setup;
  setup.tick_cycles = 16;
  bench.configure(setup);

  TcpFlow flow(bench, 2, 1);
  open_with_data(bench, flow, 300);
  flow.client_data(200);
  bench.wait_sent();
  bench.run_for(10 * US);
  uint32_t cells = bench.read_register(reg::link(2, reg::LINK_HOLD_CELLS));
  bench.check(cells == (1u << 16 | 2), "hold cells", "HOLD_CELLS of link 2 reads " + std::to_string(cells) + " with two frames held");

  size_t mark = bench.transmit_mark(flow.server_port());
  bench.wait_transmit(flow.server_port(), mark, [&](const TransmitRecord& r) { return flow.is_to_server(r, FLAG_SYN); },
                      600 * US, "first SYN retransmission");
  bench.run_for(5 * US);
  uint32_t free_cells = bench.read_register(reg::HOLD_FREE_CELLS);
  bench.check(free_cells == HOLD_CELLS, "hold timeout",
              "HOLD_FREE_CELLS reads " + std::to_string(free_cells) + " after the first SYN retransmission");
  bench.check(bench.read_counter(counter::link(2, counter::HOLD_TIMEOUTS)) == 1, "hold timeout",
              "LC_HOLD_TIMEOUTS is not 1");

  // The client sends its data again, and the context takes it.
  flow.client_next = flow.client_isn + 1;
  flow.client_data(300);
  flow.client_data(200);
  bench.wait_sent();
  mark = bench.transmit_mark(flow.server_port());
  await_ack(bench, flow, send_synack(flow), mark);
  bench.wait_quiet(1 * MS);
  check_replay(bench, flow, mark, 500);

  // Kept to the give-up
  bench.write_register(reg::HOLD_TIMEOUT, 0);
  TcpFlow silent(bench, 3, 2);
  open_with_data(bench, silent, 100);
  size_t client_mark = bench.transmit_mark(silent.client_port());
  bench.run_for(1500 * US);
  cells = bench.read_register(reg::link(3, reg::LINK_HOLD_CELLS));
  bench.check(cells == (1u << 16 | 1), "hold timeout",
              "HOLD_CELLS of link 3 reads " + std::to_string(cells) + " between the retransmissions with HOLD_TIMEOUT 0");
  bench.wait_transmit(silent.client_port(), client_mark,
                      [&](const TransmitRecord& r) { return silent.is_to_client(r, FLAG_RST | FLAG_ACK); }, 2 * MS,
                      "RST to the client at the give-up");
  check_cells_returned(bench);
}

// 16,384 cells of 60-byte frames, 4,096 on each link, so the order in which the links are admitted
// does not matter. The frames come 1.6 us apart on each link, 1.2 Gb/s of held bytes in all, and
// the bucket is opened so that only the quotas (raised) and the free list can refuse. One more
// frame is refused for want of cells, cells freed by RSTs are taken again, and every cell comes
// back through RSTs and replays. A 30 us tick keeps every timer quiet.
HOLD_CASE(hold_cells_exhausted, 16.0, "Every hold cell taken: refusal by free cells, then every cell returned") {
  bench.power_up();
  configure_slow_tick(bench, 2700);
  bench.order_local_by_flow(0xF0);
  bench.write_register(reg::HOLD_RATE, 0xFFFF);
  for (int l = 0; l < LINKS; ++l) set_hold_limits(bench, l, 15, 16383);

  const size_t payload = payload_for_wire(64);
  const int wanted = int(HOLD_CELLS / LINKS / 15) + 1;  // 273 full flows and one more a link
  std::array<std::vector<TcpFlow>, LINKS> flows;
  for (int l = 0; l < LINKS; ++l) flows[l] = distinct_flows(bench, l, wanted, 1000);

  // SYNs in a burst, cookies from the SYN-ACKs, then the cookie ACKs
  std::array<size_t, LINKS> marks{};
  for (int l = 0; l < LINKS; ++l) {
    marks[l] = bench.transmit_mark(l);
    for (auto& flow : flows[l]) {
      flow.client_next = flow.client_isn;
      Segment s = flow.from_client(FLAG_SYN);
      s.mss = 1460;
      flow.send_client(s);
      flow.client_next = flow.client_isn + 1;
    }
  }
  bench.wait_sent();
  bench.run_for(50 * US);
  for (int l = 0; l < LINKS; ++l) {
    for (size_t i = marks[l]; i < bench.transmitted(l).size(); ++i) {
      Segment s;
      if (!parse_segment(bench.transmitted(l)[i].data, s) || s.flags != (FLAG_SYN | FLAG_ACK)) continue;
      for (auto& flow : flows[l])
        if (flow.client_tcp == s.destination_port && flow.client_ip == s.destination_ip) flow.cookie = s.sequence;
    }
    for (auto& flow : flows[l]) {
      Segment s = flow.from_client(FLAG_ACK);
      s.acknowledgment = flow.cookie + 1;
      flow.send_client(s, paced());
    }
  }
  bench.wait_sent();
  bench.run_for(50 * US);

  // 4,096 one-cell frames a link
  SendOptions rate;
  rate.gap = 12 + 116;
  for (int l = 0; l < LINKS; ++l) {
    for (int f = 0; f < wanted; ++f) {
      TcpFlow& flow = flows[l][f];
      expect_cookie_space(flow);
      for (int i = 0; i < (f + 1 < wanted ? 15 : 1); ++i) flow.client_data(payload, rate);
    }
  }
  bench.wait_sent(10 * MS);
  bench.run_for(20 * US);
  uint32_t free_cells = bench.read_register(reg::HOLD_FREE_CELLS);
  bench.check(free_cells == 0, "exhaustion", "HOLD_FREE_CELLS reads " + std::to_string(free_cells) + " with every cell offered");
  for (int l = 0; l < LINKS; ++l) {
    uint32_t cells = bench.read_register(reg::link(l, reg::LINK_HOLD_CELLS));
    bench.check(cells == (1u << 16 | HOLD_CELLS / LINKS), "exhaustion",
                "link " + std::to_string(l) + " HOLD_CELLS reads " + std::to_string(cells));
  }

  // One more frame finds no cell.
  TcpFlow& extra = flows[0][wanted - 1];
  extra.client_data(payload);
  bench.wait_sent();
  bench.run_for(10 * US);
  bench.check(bench.read_counter(counter::link(0, counter::HOLD_REFUSED_CELLS)) == 1, "exhaustion",
              "LC_HOLD_REFUSED_CELLS of link 0 is not 1");

  // Link 1's clients reset their flows, which frees 4,096 cells; link 0 takes one of them.
  for (auto& flow : flows[1]) flow.send_client(flow.from_client(FLAG_RST), paced());
  bench.wait_sent();
  bench.run_for(20 * US);
  free_cells = bench.read_register(reg::HOLD_FREE_CELLS);
  bench.check(free_cells == HOLD_CELLS / LINKS, "exhaustion",
              "HOLD_FREE_CELLS reads " + std::to_string(free_cells) + " after link 1's RSTs");
  extra.client_data(payload);

  // Ten flows of link 0 are answered and replayed, the others reset.
  for (int f = 0; f < 10; ++f) send_synack(flows[0][f], paced());
  for (int l = 0; l < LINKS; ++l) {
    if (l == 1) continue;
    for (int f = l == 0 ? 10 : 0; f < wanted; ++f) flows[l][f].send_client(flows[l][f].from_client(FLAG_RST), paced());
  }
  bench.wait_sent(5 * MS);
  check_cells_returned(bench);
}

// A spliced flow streams 64-byte frames to its server while another flow of the link replays 48
// chunks of 128 bytes on the same server port, so frames are decided right behind replay chunks
// (R1). Each must leave within 4 us of its first bit in, and none may be dropped.
HOLD_CASE(latency_64_behind_replay, 4.0, "Pin-to-pin latency of 64-byte frames right behind replay chunks (R1)") {
  bench.power_up();
  configure_slow_tick(bench);
  set_hold_limits(bench, 0, 15, 4096);
  TcpFlow spliced(bench, 0, 1);
  spliced.open();
  TcpFlow held(bench, 0, 2);
  open_with_data(bench, held, 1460);
  for (int i = 0; i < 3; ++i) held.client_data(1460);
  bench.wait_sent();
  bench.run_for(10 * US);

  size_t mark = bench.transmit_mark(held.server_port());
  std::vector<int> shorts;
  int synack = send_synack(held);
  for (int i = 0; i < 60; ++i) shorts.push_back(spliced.client_data(payload_for_wire(64), paced()));
  await_ack(bench, held, synack, mark);
  bench.wait_quiet(1 * MS);
  check_replay(bench, held, mark, 4 * 1460);

  // Frames that left right behind a replayed segment
  int behind = 0;
  Time worst = 0;
  auto& records = bench.transmitted(held.server_port());
  for (size_t i = mark + 1; i < records.size(); ++i) {
    const TransmitRecord& record = records[i];
    if (std::find(shorts.begin(), shorts.end(), record.origin) == shorts.end()) continue;
    Segment before;
    if (!parse_segment(records[i - 1].data, before) || before.source_port != held.client_tcp || before.payload.empty())
      continue;
    ++behind;
    worst = std::max(worst, record.first_bit - bench.input(record.origin).first_bit);
  }
  char text[160];
  snprintf(text, sizeof text, "%d 64-byte frames right behind a replay chunk, worst %.3f us pin to pin; worst of all %.3f us",
           behind, to_us(worst), to_us(bench.maximum_latency(true)));
  bench.note(text);
  bench.check(behind > 0, "latency", "no 64-byte frame left right behind a replay chunk");
  check_cells_returned(bench);
}

// A client RST that arrives while its flow's four held frames are replayed is spliced and
// forwarded at once and ends the replay after the frame being replayed; the rest of the chain
// is freed. The flow model has replayed the whole chain before the RST comes, so the replays it
// has beyond the design's may be absent, and the design counts the RST on its context.
HOLD_CASE(hold_client_rst_during_replay, 8.0, "Client RST during a replay: forwarded at once, the replay ends, every cell returns") {
  bench.power_up();
  configure_slow_tick(bench);
  set_hold_limits(bench, 0, 15, 4096);
  TcpFlow flow(bench, 0, 1);
  open_with_data(bench, flow, 1460);
  for (int i = 0; i < 3; ++i) flow.client_data(1460);
  bench.wait_sent();
  bench.run_for(10 * US);

  bench.allow_absent_replays(1u << flow.server_port());
  size_t mark = bench.transmit_mark(flow.server_port());
  await_ack(bench, flow, send_synack(flow), mark);
  bench.wait_transmit(flow.server_port(), mark,
                      [&](const TransmitRecord& r) {
                        Segment s;
                        return parse_segment(r.data, s) && s.source_port == flow.client_tcp && !s.payload.empty();
                      },
                      200 * US, "first replayed segment");
  int rst = flow.send_client(flow.from_client(FLAG_RST | FLAG_ACK));
  bench.wait_quiet(1 * MS);

  std::vector<Segment> replayed = data_at_server(bench, flow, mark);
  bench.check(!replayed.empty() && replayed.size() < 48 && replayed.size() % 12 == 0, "replay",
              std::to_string(replayed.size()) + " segments replayed; whole frames and fewer than the four held");
  bool forwarded = false;
  for (auto& record : bench.transmitted(flow.server_port())) forwarded = forwarded || record.origin == rst;
  bench.check(forwarded, "replay", "the client's RST did not reach the server");
  uint64_t replayed_segments = bench.read_counter(counter::link(0, counter::REPLAY_SEGMENTS));
  bench.check(replayed_segments == replayed.size(), "replay",
              "LC_REPLAY_SEGMENTS reads " + std::to_string(replayed_segments));
  bench.note(std::to_string(replayed.size()) + " of 48 segments replayed before the RST ended the replay");

  const int client_rst = counter::link(0, counter::CLIENT_RST);
  bench.allow_counter(client_rst, bench.model().counter(client_rst) + 1, bench.model().counter(client_rst) + 1);
  bench.allow_counter(counter::link(0, counter::REPLAY_SEGMENTS), 0, 48);
  uint64_t local = bench.model().counter(counter::port(flow.server_port(), counter::LOCAL_SENT));
  bench.allow_counter(counter::port(flow.server_port(), counter::LOCAL_SENT), local - 48, local);
  bench.allow_counter(counter::hold(counter::FRAMES_REPLAYED), 0, 4);
  check_cells_returned(bench);
}
