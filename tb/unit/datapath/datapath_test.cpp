// Unit testbench of the port parser, splice rewrite and egress arbiter
#include <verilated.h>

#include <cstdarg>
#include <cstdlib>
#include <cstdio>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Varbiter.h"
#include "Vclient.h"
#include "Vdual.h"
#include "Vdualserver.h"
#include "Vserver.h"
#include "frames.h"

struct Word {
  bool sof, eof, odd, good;
  uint16_t data;
};

static std::vector<Word> to_words(const Frame& f) {
  std::vector<Word> words;
  size_t n = f.bytes.size();
  for (size_t i = 0; i < n; i += 2) {
    Word w{};
    w.sof = i == 0;
    w.eof = i + 2 >= n;
    w.odd = i + 1 == n;
    w.good = w.eof && f.good;
    w.data = uint16_t(f.bytes[i] << 8 | (i + 1 < n ? f.bytes[i + 1] : 0));
    words.push_back(w);
  }
  return words;
}

static std::string hex(const Bytes& b) {
  std::string s;
  char t[4];
  for (uint8_t v : b) { snprintf(t, sizeof t, "%02x", v); s += t; }
  return s;
}

// Byte time of the wire in core cycles: 8 ns against 1/90 MHz
static constexpr double CYCLES_PER_BYTE = 8.0 * 90.0 / 1000.0;

template <class Model>
struct ParserBench {
  Model* m;
  bool server, dual;
  std::string name;
  std::mt19937_64 rng{1};
  uint64_t cycle = 0;

  // Settings
  bool proxy = true, pass_unchecked = false;
  double rx_probability = 1.0, forward_probability = 1.0, segment_probability = 1.0, request_probability = 1.0;
  int latency_min = 2, latency_max = 12;
  int verdict_delay_min = 2, verdict_delay_max = 40;
  uint64_t segment_hold = 0;  // cycles the link controller stub stays busy after taking a summary

  // Receive side
  struct Timed { uint64_t available; Word word; };
  std::deque<Timed> rx;
  bool rx_holding = false;
  size_t rx_backlog_max = 0;
  double wire_time = 0;  // byte time at which the wire is free

  // Lookup engine stub
  Table table, reference_table;
  std::map<Key, bool> verdicts;
  int64_t response_at = -1;
  int response_status = 0;
  uint32_t response_offset = 0;
  uint8_t response_close = 0;
  struct Request {
    int op;
    Key key;
    bool optional = false;
    int frame = -1;
    uint64_t at = 0;
    uint32_t bucket = 0, tag = 0;
  };
  static bool is_close(int op) { return op == OP_LOOKUP_FIN || op == OP_LOOKUP_RST; }
  int frames_sent = 0;
  int debug_from = getenv("DATAPATH_DEBUG") ? atoi(getenv("DATAPATH_DEBUG")) : 0;
  std::vector<Request> requests;

  // Link controller stub
  std::vector<Segment> segments;
  std::deque<std::pair<uint64_t, bool>> verdict_queue;
  uint64_t segment_busy_until = 0;
  uint64_t late_summaries = 0, late_summaries_total = 0, late_summaries_directed = 0;

  // Forwarded frames
  std::vector<Frame> forwarded;
  Frame current;
  bool in_frame = false;
  uint64_t events[EVENT_COUNT] = {};
  uint64_t last_output_cycle = 0;
  std::deque<uint64_t> frame_starts;
  uint64_t cut_through_max = 0;

  // Expectations
  std::vector<Frame> expected_frames;
  std::vector<Segment> expected_segments;
  std::vector<Request> expected_requests;
  // Close updates may be dropped (and counted) only where a test allows it
  bool closes_may_drop = false;
  std::vector<Request> expected_closes;
  // Per frame: first and last word in, first word out
  std::vector<uint64_t> in_start, in_end, out_start;
  uint64_t expected_events[EVENT_COUNT] = {};
  std::vector<std::string> errors;
  size_t closes_sent = 0, closes_dropped = 0;

  ParserBench(Model* model, bool server_port, bool dual_stack, std::string label)
      : m(model), server(server_port), dual(dual_stack), name(std::move(label)) {}

  double uniform() { return std::uniform_real_distribution<double>(0, 1)(rng); }
  int between(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); }

  void error(const char* format, ...) {
    char text[1024];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    if (errors.size() < 12) errors.push_back(text);
  }

  void clear() {
    frames_sent = 0;
    rx.clear();
    rx_holding = false;
    rx_backlog_max = 0;
    response_at = -1;
    requests.clear();
    segments.clear();
    verdict_queue.clear();
    segment_busy_until = 0;
    late_summaries = 0;
    forwarded.clear();
    frame_starts.clear();
    cut_through_max = 0;
    in_frame = false;
    current = Frame{};
    for (auto& e : events) e = 0;
    expected_frames.clear();
    expected_segments.clear();
    expected_requests.clear();
    expected_closes.clear();
    in_start.clear();
    in_end.clear();
    out_start.clear();
    for (auto& e : expected_events) e = 0;
    errors.clear();
    table = Table{};
    reference_table = Table{};
    verdicts.clear();
    wire_time = double(cycle) / CYCLES_PER_BYTE;
  }

  // Reset, with the outputs checked idle while it lasts
  void reset(int cycles = 4) {
    for (int i = 0; i < cycles; i++) {
      m->reset = 1;
      m->rx_valid = 0;
      m->response_valid = 0;
      m->verdict_valid = 0;
      m->clk = 0;
      m->eval();
      if (i > 0 && (m->rx_ready || m->forward_valid || m->request_valid || m->segment_valid))
        error("%s: handshake active during reset", name.c_str());
      m->clk = 1;
      m->eval();
      cycle++;
    }
    m->reset = 0;
    m->clk = 0;
    m->eval();
    clear();
  }

  void add_flow(const Key& key, uint32_t offset, uint8_t close = 0) {
    table.flows[key] = Entry{offset, close};
    reference_table.flows[key] = Entry{offset, close};
  }
  void add_error(const Key& key) {
    table.errors.insert(key);
    reference_table.errors.insert(key);
  }

  // Queue a frame with its expected outcome; at_line_rate spaces it on the wire
  void send(const Frame& f, bool at_line_rate = false) {
    Outcome o = classify(f, server, proxy, dual, reference_table, verdicts, pass_unchecked);
    if (o.forwarded) expected_frames.push_back(o.out);
    if (o.summary) expected_segments.push_back(o.segment);
    if (o.op >= 0) expected_requests.push_back(Request{o.op, o.key, o.optional_op, frames_sent});
    if (o.close_op >= 0) expected_closes.push_back(Request{o.close_op, o.key, closes_may_drop, frames_sent});
    if (getenv("DATAPATH_DEBUG") && frames_sent >= debug_from && frames_sent < debug_from + 20)
      printf("  frame %d len %zu good %d: %s\n", frames_sent, f.bytes.size(), f.good, hex(f.bytes).substr(0, 140).c_str());
    frames_sent++;
    for (int i = 0; i < EVENT_COUNT; i++) expected_events[i] += o.events[i];
    auto words = to_words(f);
    double start = std::max(wire_time, double(cycle) / CYCLES_PER_BYTE);
    for (size_t i = 0; i < words.size(); i++) {
      uint64_t available = at_line_rate ? uint64_t((start + 2.0 * (i + 1)) * CYCLES_PER_BYTE + 0.999) : 0;
      rx.push_back(Timed{available, words[i]});
    }
    if (at_line_rate) wire_time = start + f.bytes.size() + 4 + 20;
  }

  void tick() {
    m->proxy_enable = proxy;
    m->pass_unchecked = pass_unchecked;
    if (!rx.empty() && rx.front().available <= cycle && !rx_holding && uniform() < rx_probability) rx_holding = true;
    m->rx_valid = rx_holding;
    if (!rx.empty()) {
      const Word& w = rx.front().word;
      m->rx_sof = w.sof;
      m->rx_eof = w.eof;
      m->rx_odd = w.odd;
      m->rx_good = w.good;
      m->rx_data = w.data;
    }
    m->forward_ready = uniform() < forward_probability;
    m->request_ready = uniform() < request_probability;
    m->response_valid = int64_t(cycle) == response_at;
    m->response_status = response_status;
    m->response_offset = response_offset;
    m->response_close = response_close;
    m->segment_ready = cycle >= segment_busy_until && uniform() < segment_probability;
    m->verdict_valid = 0;
    m->verdict_forward = 0;
    if (!verdict_queue.empty() && verdict_queue.front().first <= cycle) {
      m->verdict_valid = 1;
      m->verdict_forward = verdict_queue.front().second;
      verdict_queue.pop_front();
    }
    m->clk = 0;
    m->eval();

    bool rx_take = m->rx_valid && m->rx_ready;
    bool forward_take = m->forward_valid && m->forward_ready;
    bool request_take = m->request_valid && m->request_ready;
    bool segment_take = m->segment_valid && m->segment_ready;
    for (int i = 0; i < EVENT_COUNT; i++) events[i] += (m->events >> i) & 1;
    late_summaries += m->summary_late;
    late_summaries_total += m->summary_late;

    if (request_take) take_request();
    if (segment_take) take_segment();
    if (forward_take) take_forward();

    m->clk = 1;
    m->eval();

    if (rx_take) {
      if (rx.front().word.sof) {
        frame_starts.push_back(cycle);
        in_start.push_back(cycle);
      }
      if (rx.front().word.eof) in_end.push_back(cycle);
      rx.pop_front();
      rx_holding = false;
    }
    size_t backlog = 0;
    for (const Timed& t : rx) {
      if (t.available > cycle) break;
      backlog++;
    }
    rx_backlog_max = std::max(rx_backlog_max, backlog);
    cycle++;
  }

  void take_request() {
    Key key{m->request_client_address, m->request_server_address, uint16_t(m->request_client_port),
            uint16_t(m->request_server_port)};
    for (int i = 0; i < 3; i++) {
      key.client_upper[i] = m->request_client_upper[2 - i];
      key.server_upper[i] = m->request_server_upper[2 - i];
    }
    int op = m->request_op;
    if (response_at >= int64_t(cycle)) error("%s: second lookup while one is outstanding", name.c_str());
    if (m->request_from_server != server) error("%s: from_server %d", name.c_str(), m->request_from_server);
    if (!dual && !m->request_address_high_zero) error("%s: request address upper bits not zero", name.c_str());
    if (m->request_offset != 0) error("%s: request offset %08x", name.c_str(), m->request_offset);
    // The bucket and tag are checked against the expected request's tuple, whose kind gives the
    // length of the hashed tuple.
    requests.push_back(Request{op, key, false, -1, cycle, m->request_bucket, m->request_tag});
    uint32_t offset;
    uint8_t close;
    response_status = table.apply(op, key, server, offset, close);
    response_offset = offset;
    response_close = close;
    response_at = int64_t(cycle) + between(latency_min, latency_max);
  }

  void take_segment() {
    last_output_cycle = cycle;
    segment_busy_until = cycle + 1 + segment_hold;
    Segment s;
    s.kind = m->segment_kind;
    s.destination_mac = m->segment_destination_mac;
    s.source_mac = m->segment_source_mac;
    s.vlan_valid = m->segment_vlan_valid;
    s.vlan_tci = m->segment_vlan_tci;
    s.tuple = Key{m->segment_client_address, m->segment_server_address, uint16_t(m->segment_client_port),
                  uint16_t(m->segment_server_port)};
    s.sequence = m->segment_sequence;
    s.acknowledgment = m->segment_acknowledgment;
    s.flags = m->segment_flags;
    s.window = m->segment_window;
    s.mss_valid = m->segment_mss_valid;
    s.mss = m->segment_mss;
    s.payload_length = m->segment_payload_length;
    s.tcp_offset = m->segment_tcp_offset;
    s.tuple.ipv6 = m->segment_ipv6;
    for (int i = 0; i < 3; i++) {
      s.tuple.client_upper[i] = m->segment_client_upper[2 - i];
      s.tuple.server_upper[i] = m->segment_server_upper[2 - i];
    }
    s.bucket = m->segment_bucket;
    s.tag = m->segment_tag;
    s.hash = m->segment_hash;
    s.offset = m->segment_offset;
    if (!dual && (m->segment_ipv6 || !m->segment_address_high_zero))
      error("%s: segment IPv6 fields set", name.c_str());
    segments.push_back(s);
    // A miss that may be held waits for its verdict too, which is drop here: nothing is held.
    bool may_hold = s.kind == SEGMENT_CLIENT_MISS && s.payload_length != 0 &&
                    (s.flags & (TCP_SYN | TCP_FIN | TCP_RST)) == 0;
    if (s.kind == SEGMENT_CLIENT_REOPEN || may_hold) {
      auto it = verdicts.find(s.tuple);
      bool verdict = s.kind == SEGMENT_CLIENT_REOPEN && it != verdicts.end() && it->second;
      uint64_t at = cycle + uint64_t(between(verdict_delay_min, verdict_delay_max));
      if (!verdict_queue.empty()) at = std::max(at, verdict_queue.back().first + 1);
      verdict_queue.push_back({at, verdict});
    }
  }

  void take_forward() {
    last_output_cycle = cycle;
    if (m->forward_sof && !frame_starts.empty()) {
      cut_through_max = std::max(cut_through_max, cycle - frame_starts.front());
      frame_starts.pop_front();
    }
    if (m->forward_sof) out_start.push_back(cycle);
    if (m->forward_sof) {
      if (in_frame) error("%s: sof inside a forwarded frame", name.c_str());
      in_frame = true;
      current = Frame{};
    } else if (!in_frame) {
      error("%s: forwarded word outside a frame", name.c_str());
    }
    if (m->forward_odd && (!m->forward_eof || (m->forward_data & 0xFF)))
      error("%s: odd word not last or its low byte not zero", name.c_str());
    current.bytes.push_back(uint8_t(m->forward_data >> 8));
    if (!(m->forward_eof && m->forward_odd)) current.bytes.push_back(uint8_t(m->forward_data & 0xFF));
    if (m->forward_eof) {
      current.good = m->forward_good;
      forwarded.push_back(current);
      in_frame = false;
    }
  }

  bool busy() const {
    return !rx.empty() || response_at >= int64_t(cycle) || !verdict_queue.empty() || m->forward_valid ||
           m->segment_valid || m->request_valid || in_frame;
  }

  static constexpr uint64_t FULL_RUN_CYCLES = 2000000;

  void run(uint64_t limit = FULL_RUN_CYCLES) {
    uint64_t start = cycle, quiet = 0;
    while (quiet < 200) {
      tick();
      quiet = busy() ? 0 : quiet + 1;
      if (cycle - start > limit) {
        error("%s: timed out with %zu words queued", name.c_str(), rx.size());

        // Only a stuck unit outlasts the full limit, and it would do so again in every later
        // step for hours, so the bench stops there and fails.
        if (limit >= FULL_RUN_CYCLES) {
          printf("FAIL %s: timed out after %llu cycles, run stopped\n", name.c_str(),
                 (unsigned long long)limit);
          fflush(stdout);
          std::exit(1);
        }
        break;
      }
    }
  }

  // Compare everything collected with the expectations
  bool check(const char* test, bool quiet_counts = false) {
    if (forwarded.size() != expected_frames.size())
      error("%s: %zu frames forwarded, %zu expected", name.c_str(), forwarded.size(), expected_frames.size());
    for (size_t i = 0; i < std::min(forwarded.size(), expected_frames.size()); i++) {
      const Frame& got = forwarded[i];
      const Frame& want = expected_frames[i];
      if (got.bytes != want.bytes || got.good != want.good) {
        size_t at = 0;
        while (at < got.bytes.size() && at < want.bytes.size() && got.bytes[at] == want.bytes[at]) at++;
        size_t from = at > 16 ? at - 16 : 0;
        auto window = [&](const Bytes& v) {
          return hex(Bytes(v.begin() + std::min(from, v.size()), v.begin() + std::min(from + 40, v.size())));
        };
        error("%s: frame %zu differs at byte %zu, lengths %zu/%zu, good %d/%d\n    got  [%zu] %s\n    want [%zu] %s",
              name.c_str(), i, at, got.bytes.size(), want.bytes.size(), got.good, want.good, from,
              window(got.bytes).c_str(), from, window(want.bytes).c_str());
        break;
      }
    }
    if (segments.size() != expected_segments.size())
      error("%s: %zu summaries, %zu expected", name.c_str(), segments.size(), expected_segments.size());
    for (size_t i = 0; i < std::min(segments.size(), expected_segments.size()); i++) {
      std::string d = segments[i].diff(expected_segments[i]);
      if (!d.empty()) {
        error("%s: summary %zu differs (got/want):%s", name.c_str(), i, d.c_str());
        break;
      }
    }
    // The lookups, and separately the close updates, must equal the expected ones with some of
    // those marked optional left out. A close update may follow later frames' lookups.
    std::vector<Request> lookups, closes;
    for (const Request& q : requests) (is_close(q.op) ? closes : lookups).push_back(q);
    auto match = [&](const std::vector<Request>& expected, const std::vector<Request>& actual, const char* what) {
      size_t expected_count = expected.size(), actual_count = actual.size();
      std::vector<std::vector<char>> reach(expected_count + 1, std::vector<char>(actual_count + 1, 0));
      reach[0][0] = 1;
      size_t furthest = 0;
      for (size_t i = 0; i <= expected_count; i++)
        for (size_t j = 0; j <= actual_count; j++) {
          if (!reach[i][j]) continue;
          furthest = std::max(furthest, j);
          if (i == expected_count) continue;
          const Request& want = expected[i];
          uint32_t hash = want.key.hash();
          if (j < actual_count && actual[j].op == want.op && actual[j].key == want.key &&
              actual[j].bucket == bucket_of(hash, dual) && actual[j].tag == tag_of(hash, dual))
            reach[i + 1][j + 1] = 1;
          if (want.optional) reach[i + 1][j] = 1;
        }
      if (!reach[expected_count][actual_count]) {
        error("%s: %s differ from %zu on (%zu issued, %zu expected)", name.c_str(), what, furthest, actual_count,
              expected_count);
        if (getenv("DATAPATH_DEBUG")) {
          for (size_t j = furthest > 4 ? furthest - 4 : 0; j < std::min(actual_count, furthest + 4); j++)
            printf("  actual %zu op %d %s bucket %05x tag %02x at %llu\n", j, actual[j].op,
                   actual[j].key.text().c_str(), actual[j].bucket, actual[j].tag, (unsigned long long)actual[j].at);
          for (size_t i = furthest > 4 ? furthest - 4 : 0; i < std::min(expected_count, furthest + 8); i++)
            printf("  expected %zu op %d %s bucket %05x tag %02x frame %d%s\n", i, expected[i].op,
                   expected[i].key.text().c_str(), bucket_of(expected[i].key.hash(), dual),
                   tag_of(expected[i].key.hash(), dual), expected[i].frame, expected[i].optional ? " optional" : "");
        }
      }
    };
    match(expected_requests, lookups, "lookups");
    match(expected_closes, closes, "close updates");
    closes_sent = closes.size();
    closes_dropped = expected_closes.size() > closes.size() ? expected_closes.size() - closes.size() : 0;
    expected_events[EVENT_SEGMENT_DROPS] += closes_dropped;
    if (!quiet_counts) {
      static const char* labels[] = {"bridged", "spliced", "consumed", "bad forwarded", "segment drops",
                                     "lookup errors", "runt drops", "unchecked TCP", "ICMP rewritten"};
      for (int i = 0; i < EVENT_COUNT; i++)
        if (events[i] != expected_events[i])
          error("%s: %s counted %llu, expected %llu", name.c_str(), labels[i], (unsigned long long)events[i],
                (unsigned long long)expected_events[i]);
    }
    bool pass = errors.empty();
    printf("%-4s %s\n", pass ? "PASS" : "FAIL", test);
    for (auto& e : errors) printf("       %s\n", e.c_str());
    errors.clear();
    return pass;
  }
};

// Flows used by the tests
static Key flow(int i) {
  return Key{0x0A000001u + uint32_t(i) * 0x101, 0xC0A80001u + uint32_t(i), uint16_t(40000 + i), uint16_t(i % 3 ? 80 : 443)};
}

static TcpFrame segment_of(const Key& key, bool from_server, uint8_t flags, size_t payload = 0) {
  TcpFrame t;
  if (from_server) {
    t.source_address = key.server_address;
    t.destination_address = key.client_address;
    t.source_port = key.server_port;
    t.destination_port = key.client_port;
    t.destination_mac = 0x02CC00000001ull;
    t.source_mac = 0x02DD00000001ull;
  } else {
    t.source_address = key.client_address;
    t.destination_address = key.server_address;
    t.source_port = key.client_port;
    t.destination_port = key.server_port;
  }
  t.sequence = 0x10000000u + key.client_port * 977u;
  t.acknowledgment = 0x7FFFFFF0u + key.server_address;
  t.flags = flags;
  for (size_t i = 0; i < payload; i++) t.payload.push_back(uint8_t(i * 13 + 5));
  return t;
}

static Frame frame_of(const TcpFrame& t, bool good = true) { return Frame{t.build(), good}; }

struct Results {
  int passed = 0, failed = 0;
  void add(bool pass) { pass ? passed++ : failed++; }
};

// A second check on every forwarded TCP frame: the checksum verifies after the rewrite
template <class B>
static bool checksums_valid(B& bench, const char* test) {
  int bad = 0;
  for (const Frame& f : bench.forwarded) {
    Parsed p = parse(f, bench.server, true, bench.dual);
    if (p.tcp && f.good && get16(f.bytes, p.tcp_offset + 16) != 0xFFFF) {
      size_t end = p.datagram_end;
      uint16_t sum = end > f.bytes.size() ? 0xFFFF
                     : p.ipv6 ? tcp_sum6(f.bytes, p.l3, p.tcp_offset, end) : tcp_sum(f.bytes, p.l3, p.tcp_offset, end);
      if (sum != 0xFFFF) bad++;
    }
  }
  printf("%-4s %s (%zu frames)\n", bad ? "FAIL" : "PASS", test, bench.forwarded.size());
  return bad == 0;
}

// Dual-stack flows: IPv6 tuples whose lower address words and ports are those of the IPv4 flows
static Key flow6(int i) {
  Key k = flow(i);
  k.ipv6 = true;
  k.client_upper = {0x20010DB8u, 0x00000100u + uint32_t(i), 0x00000001u};
  k.server_upper = {0x20010DB8u, 0xFFFF0000u + uint32_t(i), 0x00000002u};
  return k;
}

// IPv6 extension header in front of TCP; a routing header carries its segments left
struct Extension {
  uint8_t type;
  size_t length;
  uint8_t segments_left = 0;
};

struct Tcp6Frame {
  uint64_t destination_mac = 0x02AA00000002ull, source_mac = 0x02AA00000001ull;
  bool vlan = false, second_vlan = false;
  uint16_t tpid = 0x8100, tci = 0x0321;
  std::array<uint32_t, 3> source_upper{}, destination_upper{};
  uint32_t source_address = 0, destination_address = 0;
  uint16_t source_port = 0, destination_port = 0;
  uint32_t sequence = 0, acknowledgment = 0;
  uint8_t flags = TCP_ACK;
  uint16_t window = 8192;
  uint8_t version = 6;
  std::vector<Extension> extensions;
  uint8_t last_next = 6;  // next header of the last extension header, or of the IPv6 header
  Bytes tcp_options, payload;
  int payload_length_adjust = 0;
  bool bad_checksum = false;
  uint8_t pad_byte = 0;

  Bytes build() const {
    Bytes b;
    push48(b, destination_mac);
    push48(b, source_mac);
    if (vlan) { push16(b, tpid); push16(b, tci); }
    if (second_vlan) { push16(b, 0x8100); push16(b, 0x0456); }
    push16(b, 0x86DD);
    size_t l3 = b.size();
    push32(b, uint32_t(version) << 28 | 0x00012345u);
    push16(b, 0);
    b.push_back(extensions.empty() ? last_next : extensions[0].type);
    b.push_back(64);
    for (uint32_t w : source_upper) push32(b, w);
    push32(b, source_address);
    for (uint32_t w : destination_upper) push32(b, w);
    push32(b, destination_address);
    for (size_t k = 0; k < extensions.size(); k++) {
      const Extension& e = extensions[k];
      size_t at = b.size();
      b.push_back(k + 1 < extensions.size() ? extensions[k + 1].type : last_next);
      b.push_back(uint8_t(e.length / 8 - 1));
      for (size_t i = 2; i < e.length; i++) b.push_back(uint8_t(0x40 + i * 3));
      if (e.type == 43) { b[at + 2] = 4; b[at + 3] = e.segments_left; }
      if (e.type == 44) { b[at + 2] = 0; b[at + 3] = 1; }
    }
    size_t tcp = b.size();
    push16(b, source_port);
    push16(b, destination_port);
    push32(b, sequence);
    push32(b, acknowledgment);
    b.push_back(uint8_t((20 + tcp_options.size()) / 4 << 4));
    b.push_back(flags);
    push16(b, window);
    push16(b, 0);
    push16(b, 0);
    b.insert(b.end(), tcp_options.begin(), tcp_options.end());
    b.insert(b.end(), payload.begin(), payload.end());
    put16(b, l3 + 4, uint16_t(int(b.size() - l3 - 40) + payload_length_adjust));
    uint16_t checksum = uint16_t(~tcp_sum6(b, l3, tcp, b.size()));
    if (bad_checksum) checksum ^= 0x0100;
    put16(b, tcp + 16, checksum);
    while (b.size() < 60) b.push_back(pad_byte);
    return b;
  }
};

static Tcp6Frame segment6_of(const Key& key, bool from_server, uint8_t flags, size_t payload = 0) {
  Tcp6Frame t;
  if (from_server) {
    t.source_upper = key.server_upper;
    t.source_address = key.server_address;
    t.destination_upper = key.client_upper;
    t.destination_address = key.client_address;
    t.source_port = key.server_port;
    t.destination_port = key.client_port;
    t.destination_mac = 0x02CC00000001ull;
    t.source_mac = 0x02DD00000001ull;
  } else {
    t.source_upper = key.client_upper;
    t.source_address = key.client_address;
    t.destination_upper = key.server_upper;
    t.destination_address = key.server_address;
    t.source_port = key.client_port;
    t.destination_port = key.server_port;
  }
  t.sequence = 0x20000000u + key.client_port * 991u;
  t.acknowledgment = 0x6FFFFF00u + key.server_address;
  t.flags = flags;
  for (size_t i = 0; i < payload; i++) t.payload.push_back(uint8_t(i * 11 + 7));
  return t;
}

static Frame frame_of(const Tcp6Frame& t, bool good = true) { return Frame{t.build(), good}; }

// Dual-stack parser: IPv6 segments walked, hashed, classified and spliced
template <class B>
static void ipv6_cases(B& b, Results& r, const char* port) {
  bool server = b.server;
  char label[200];
  auto title = [&](const char* what) {
    snprintf(label, sizeof label, "%s: %s", port, what);
    return label;
  };
  auto with = [](Tcp6Frame t, std::vector<Extension> extensions) {
    t.extensions = std::move(extensions);
    return t;
  };

  // Splice hits through the extension headers that the walk follows
  b.reset();
  b.latency_min = 2;
  b.latency_max = 40;
  b.add_flow(flow6(1), 0x89ABCDEFu);
  b.add_flow(flow6(2), 0x00000001u);
  b.add_flow(flow(3), 0x12345678u);
  {
    Tcp6Frame t = segment6_of(flow6(1), server, TCP_ACK);
    b.send(frame_of(t));
    t = segment6_of(flow6(1), server, TCP_ACK | TCP_PSH, 333);
    b.send(frame_of(t));
    b.send(frame_of(segment_of(flow(3), server, TCP_ACK | TCP_PSH, 40)));
    t.vlan = true;
    b.send(frame_of(t));
    b.send(frame_of(with(t, {{0, 8}})));
    b.send(frame_of(with(t, {{0, 8}, {60, 112}})));
    b.send(frame_of(with(t, {{0, 16}, {43, 24, 0}, {60, 8}})));
    Tcp6Frame u = segment6_of(flow6(2), server, TCP_ACK, 7);
    u.tcp_options = {0x01, 0x01, 0x08, 0x0A, 1, 2, 3, 4, 5, 6, 7, 8};
    b.send(frame_of(with(u, {{60, 40}})));
    b.send(frame_of(with(u, {{60, 40}}), false));
    b.send(frame_of(segment_of(flow(3), server, TCP_ACK, 0)));
  }
  b.run();
  r.add(b.check(title("IPv6 hits spliced through hop-by-hop, routing and destination options headers")));
  r.add(checksums_valid(b, title("IPv6 TCP checksum valid after the rewrite")));

  // Misses and the flag classes, summaries with the IPv6 tuple; a FIN hit's close update
  b.reset();
  b.add_flow(flow6(5), 0x01020304u);
  b.add_flow(flow6(6), 0x0000FFFFu, 3);
  b.verdicts[flow6(6)] = true;
  {
    Tcp6Frame syn = segment6_of(flow6(4), server, TCP_SYN);
    syn.tcp_options = {0x02, 0x04, 0x05, 0x8C};
    b.send(frame_of(syn));
    b.send(frame_of(with(syn, {{0, 8}, {60, 64}})));
    Tcp6Frame synack = segment6_of(flow6(4), server, TCP_SYN | TCP_ACK);
    synack.tcp_options = {0x01, 0x01, 0x02, 0x04, 0x05, 0xB4, 0x00, 0x00};
    b.send(frame_of(synack));
    b.send(frame_of(segment6_of(flow6(4), server, TCP_ACK, 0)));
    b.send(frame_of(segment6_of(flow6(4), server, TCP_ACK | TCP_PSH, 100)));
    b.send(frame_of(segment6_of(flow6(4), server, TCP_RST)));
    b.send(frame_of(segment6_of(flow6(5), server, TCP_SYN | TCP_ACK)));
    b.send(frame_of(segment6_of(flow6(5), server, TCP_FIN | TCP_ACK, 20)));
    b.send(frame_of(segment6_of(flow6(5), server, TCP_RST | TCP_ACK)));
    b.send(frame_of(segment6_of(flow6(6), server, TCP_ACK)));
    b.send(frame_of(segment6_of(flow6(4), server, TCP_ACK, 0), false));
    // TCP header at byte 130 of a tagged frame, beyond the summary's seven-bit offset
    Tcp6Frame far = segment6_of(flow6(7), server, TCP_ACK | TCP_PSH, 30);
    far.vlan = true;
    b.send(frame_of(with(far, {{0, 40}, {60, 32}})));
    b.send(frame_of(segment6_of(flow6(7), server, TCP_SYN | TCP_ACK)));
  }
  b.run();
  r.add(b.check(title("IPv6 SYN, SYN-ACK, ACK, RST and FIN by the classification tables, summaries with the "
                      "IPv6 tuple")));

  // Where the walk stops: unchecked TCP on a client port, bridged on a server port
  auto walk_forms = [&]() {
    Tcp6Frame t = segment6_of(flow6(8), server, TCP_SYN);
    b.send(frame_of(with(t, {{0, 8}, {60, 112}})));                   // TCP at byte 120
    b.send(frame_of(with(t, {{0, 8}, {60, 120}})));                   // TCP at byte 128
    Tcp6Frame chain = with(t, {{0, 8}, {60, 120}, {60, 8}});          // extension header at byte 128
    b.send(frame_of(chain));
    b.send(frame_of(with(t, {{44, 8}})));                             // fragment, then TCP
    Tcp6Frame udp_fragment = with(t, {{44, 8}});
    udp_fragment.last_next = 17;
    b.send(frame_of(udp_fragment));
    b.send(frame_of(with(t, {{0, 8}, {44, 8}, {60, 8}})));            // fragment, then options
    b.send(frame_of(with(t, {{43, 24, 1}})));                         // routing, segments left
    b.send(frame_of(with(t, {{43, 24, 0}})));                         // routing, none left
    Tcp6Frame mobility = t;
    mobility.last_next = 135;
    b.send(frame_of(mobility));
    b.send(frame_of(with(mobility, {{0, 8}})));
    Tcp6Frame udp = with(t, {{0, 8}});
    udp.last_next = 17;
    b.send(frame_of(udp));
    Tcp6Frame icmp = with(t, {{0, 8}});
    icmp.last_next = 58;
    b.send(frame_of(icmp));
    Tcp6Frame short_payload = with(t, {{0, 8}});
    short_payload.payload_length_adjust = -(int(20 + 8) - 4);         // the options header's first four bytes only
    b.send(frame_of(short_payload));
    short_payload.payload_length_adjust = -(int(20 + 8) - 2);         // not even those
    b.send(frame_of(short_payload));
    Tcp6Frame long_payload = segment6_of(flow6(8), server, TCP_ACK, 10);
    long_payload.payload_length_adjust = 40;                          // runs past the frame
    b.send(frame_of(long_payload));
    Tcp6Frame cut_header = segment6_of(flow6(8), server, TCP_ACK, 10);
    cut_header.payload_length_adjust = -20;                           // ends inside the TCP header
    b.send(frame_of(cut_header));
    Tcp6Frame version = t;
    version.version = 4;
    b.send(frame_of(version));
    Bytes cut = frame_of(with(t, {{0, 16}, {60, 8}})).bytes;           // ends in the second header's first word
    cut.resize(14 + 40 + 16 + 1);
    b.send(Frame{cut, true});
    cut.resize(14 + 40 + 16 + 3);                                      // odd end in its second word
    b.send(Frame{cut, true});
    cut.resize(14 + 40 + 16 + 4);                                      // its first four bytes, then the end
    b.send(Frame{cut, true});
    Bytes header_only = frame_of(mobility).bytes;
    header_only.resize(14 + 39);
    b.send(Frame{header_only, true});
    Tcp6Frame stacked = t;
    stacked.vlan = stacked.second_vlan = true;
    b.send(frame_of(stacked));
    Tcp6Frame service = with(t, {{0, 8}});
    service.vlan = true;
    service.tpid = 0x88A8;
    service.last_next = 17;
    b.send(frame_of(service));
  };
  b.reset();
  walk_forms();
  b.run();
  for (int i = 0; i < 3000; i++) b.tick();
  r.add(b.check(title(server ? "IPv6 walk: chains it does not follow bridged, TCP within 128 bytes answered"
                             : "IPv6 walk: fragment, routing with segments left, headers at byte 128 and mobility "
                               "unchecked; other chains bridged")));
  b.reset();
  b.pass_unchecked = true;
  walk_forms();
  b.run();
  for (int i = 0; i < 3000; i++) b.tick();
  b.pass_unchecked = false;
  r.add(b.check(title("IPv6 walk with the policy bit set")));
}

// Random IPv6 and IPv4 segments with random extension chains against the classification tables
template <class B>
static void random_mix6(B& b, Results& r, const char* port, uint64_t seed, int count) {
  std::mt19937_64 rng(seed);
  b.reset();
  b.closes_may_drop = true;
  b.rng.seed(seed + 1);
  b.rx_probability = 0.8;
  b.forward_probability = 0.7;
  b.request_probability = 0.6;
  b.segment_probability = 0.9;
  b.latency_min = 1;
  b.latency_max = 45;
  for (int i = 0; i < 24; i++) {
    int roll = int(rng() % 8);
    Key k = i % 3 ? flow6(300 + i) : flow(300 + i);
    if (roll < 4) b.add_flow(k, roll == 0 ? 0 : uint32_t(rng()), uint8_t(rng() % 4));
    else if (roll == 4) b.add_error(k);
    b.verdicts[k] = rng() % 2;
  }
  static const uint8_t types[] = {0, 60, 60, 43, 44, 0};
  for (int i = 0; i < count; i++) {
    int index = 300 + int(rng() % 30);
    bool good = rng() % 12 != 0;
    static const uint8_t flag_set[] = {TCP_ACK, TCP_ACK, TCP_ACK | TCP_PSH, TCP_SYN, TCP_SYN | TCP_ACK,
                                       TCP_FIN | TCP_ACK, TCP_RST, TCP_RST | TCP_ACK, 0};
    uint8_t flags = flag_set[rng() % sizeof flag_set];
    size_t payload = rng() % 3 == 0 ? 0 : (rng() % 6 == 0 ? rng() % 1400 : rng() % 90);
    if (flags & TCP_SYN) payload = 0;
    if (index % 3 == 0) {
      TcpFrame t = segment_of(flow(index), b.server, flags, payload);
      t.sequence = uint32_t(rng());
      t.acknowledgment = uint32_t(rng());
      t.vlan = rng() % 5 == 0;
      b.send(Frame{t.build(), good});
      continue;
    }
    Tcp6Frame t = segment6_of(flow6(index), b.server, flags, payload);
    t.sequence = uint32_t(rng());
    t.acknowledgment = uint32_t(rng());
    t.window = uint16_t(rng());
    t.vlan = rng() % 5 == 0;
    t.tci = uint16_t(rng());
    t.pad_byte = uint8_t(rng());
    int chain = rng() % 3 == 0 ? int(rng() % 4) : 0;
    for (int k = 0; k < chain; k++) {
      uint8_t type = types[rng() % sizeof types];
      t.extensions.push_back(Extension{type, type == 44 ? size_t(8) : size_t(8 * (1 + rng() % 6)),
                                       uint8_t(type == 43 && rng() % 3 == 0 ? 1 : 0)});
    }
    if (rng() % 20 == 0) t.last_next = uint8_t(rng() % 4 == 0 ? 135 : 17);
    if (rng() % 4 == 0) {
      static const Bytes choices[] = {{0x02, 0x04, 0x05, 0xB4}, {0x01, 0x01, 0x04, 0x02},
                                      {0x08, 0x0A, 1, 2, 3, 4, 5, 6, 7, 8, 0x00, 0x00},
                                      {0x01, 0x03, 0x03, 0x07, 0x02, 0x04, 0x02, 0x18}};
      t.tcp_options = choices[rng() % 4];
    }
    if (rng() % 15 == 0) t.bad_checksum = true;
    if (rng() % 30 == 0) t.payload_length_adjust = int(rng() % 41) - 20;
    Bytes bytes = t.build();
    if (rng() % 40 == 0) bytes.resize(14 + rng() % (bytes.size() - 14));
    b.send(Frame{bytes, good});
  }
  b.run();
  for (int i = 0; i < 3000; i++) b.tick();
  b.run();
  char label[200];
  snprintf(label, sizeof label, "%s: %d random IPv6 and IPv4 frames against the classification tables (%zu forwarded, "
           "%zu summaries)", port, count, b.forwarded.size(), b.segments.size());
  r.add(b.check(label));
  b.closes_may_drop = false;
  b.rx_probability = b.forward_probability = b.request_probability = b.segment_probability = 1.0;
}

// Back-to-back minimum IPv6 segments that hit, at line rate with the slowest lookups
template <class B>
static void line_rate6(B& b, Results& r, const char* port, int count = 1000) {
  b.reset();
  b.latency_min = b.latency_max = 40;
  for (int i = 0; i < 16; i++) b.add_flow(flow6(120 + i), 0x01000000u * uint32_t(i + 1));
  for (int i = 0; i < count; i++) b.send(frame_of(segment6_of(flow6(120 + i % 16), b.server, TCP_ACK, 0)), true);
  uint64_t start = b.cycle;
  b.run();
  char label[200];
  snprintf(label, sizeof label, "%s: %d back-to-back 74-byte IPv6 segments at line rate, lookup latency 40", port,
           count);
  bool pass = b.check(label);
  bool bounded = b.rx_backlog_max <= 48;
  printf("%-4s %s: receive backlog at most %zu words (bound 48), %llu cycles for %d frames, first word in to first "
         "word out at most %llu cycles\n", bounded ? "PASS" : "FAIL", port, b.rx_backlog_max,
         (unsigned long long)(b.cycle - start), count, (unsigned long long)b.cut_through_max);
  r.add(pass);
  r.add(bounded);
}

// Directed parser tests on one port
template <class B>
static void directed(B& b, Results& r, const char* port, std::mt19937_64& rng) {
  bool server = b.server;
  char label[160];
  auto title = [&](const char* what) {
    snprintf(label, sizeof label, "%s: %s", port, what);
    return label;
  };
  b.latency_min = 2;
  b.latency_max = 40;

  // Bridged frame types
  b.reset();
  b.add_flow(flow(1), 0x01000000u);
  b.send(Frame{arp_frame(), true});
  b.send(Frame{ipv6_tcp_frame(), true});
  b.send(Frame{udp_frame(0x0A000001, 0xC0A80001, 100), true});
  {
    TcpFrame t = segment_of(flow(1), server, TCP_ACK, 40);
    t.fragment = 0x2000;  // MF
    b.send(frame_of(t));
    t.fragment = 0x0010;  // offset
    b.send(frame_of(t));
    TcpFrame v = segment_of(flow(1), server, TCP_ACK, 10);
    v.vlan = v.second_vlan = true;
    b.send(frame_of(v));
  }
  b.run();
  r.add(b.check(title(server ? "ARP, IPv6, UDP, fragments and a second VLAN tag are bridged"
                              : "ARP and UDP bridged; TCP fragments, IPv6 TCP and two tags unchecked")));

  // Splice hits, plain, VLAN and IPv4 options
  b.reset();
  b.add_flow(flow(2), 0x89ABCDEFu);
  b.add_flow(flow(3), 0x00000001u);
  b.send(frame_of(segment_of(flow(2), server, TCP_ACK)));
  b.send(frame_of(segment_of(flow(2), server, TCP_ACK | TCP_PSH, 333)));
  {
    TcpFrame t = segment_of(flow(3), server, TCP_ACK | TCP_PSH, 17);
    t.vlan = true;
    t.tci = 0x2005;
    b.send(frame_of(t));
    t.ip_options = {0x94, 0x04, 0x00, 0x00, 0x01, 0x01, 0x01, 0x00};
    b.send(frame_of(t));
    t.tcp_options = {0x01, 0x01, 0x08, 0x0A, 1, 2, 3, 4, 5, 6, 7, 8};
    t.pad_byte = 0xA5;
    b.send(frame_of(t));
  }
  b.run();
  r.add(b.check(title("spliced hits, with VLAN, IPv4 options and TCP options")));
  r.add(checksums_valid(b, title("TCP checksum valid after the rewrite")));

  // Bad FCS, cut through with the rewrite
  b.reset();
  b.add_flow(flow(4), 0x00ABCDEFu);
  b.send(frame_of(segment_of(flow(4), server, TCP_ACK | TCP_PSH, 200), false));
  b.send(frame_of(segment_of(flow(4), server, TCP_ACK | TCP_PSH, 201), true));
  b.run();
  r.add(b.check(title("bad FCS frame forwarded spliced with good clear")));

  // Zero offset and the checksum edge cases
  b.reset();
  b.add_flow(flow(5), 0);
  b.add_flow(flow(6), 0x00010000u);
  b.send(frame_of(segment_of(flow(5), server, TCP_ACK, 8)));
  {
    // Payload chosen so that the rewritten segment's checksum is exactly 0x0000
    TcpFrame t = segment_of(flow(6), server, TCP_ACK, 2);
    Frame f = frame_of(t);
    Parsed p = parse(f, server, true);
    Bytes rewritten = splice(f.bytes, p, server, 0x00010000u);
    uint16_t c = get16(rewritten, p.tcp_offset + 16);
    // Adding c to the payload word drives the rewritten sum to 0xFFFF
    uint16_t word = get16(f.bytes, p.tcp_offset + 20);
    uint32_t adjusted = uint32_t(word) + c;
    t.payload[0] = uint8_t(fold16(adjusted) >> 8);
    t.payload[1] = uint8_t(fold16(adjusted) & 0xFF);
    Frame g = frame_of(t);
    Bytes check = splice(g.bytes, parse(g, server, true), server, 0x00010000u);
    if (get16(check, p.tcp_offset + 16) != 0x0000) printf("note: edge frame checksum %04x\n", get16(check, p.tcp_offset + 16));
    b.send(g);
    // Incoming checksum 0xFFFF standing for 0x0000
    TcpFrame u = segment_of(flow(6), server, TCP_ACK, 2);
    Frame h = frame_of(u);
    Parsed q = parse(h, server, true);
    uint16_t cz = get16(h.bytes, q.tcp_offset + 16);
    uint16_t w2 = get16(h.bytes, q.tcp_offset + 20);
    uint32_t adjusted2 = uint32_t(w2) + cz;
    u.payload[0] = uint8_t(fold16(adjusted2) >> 8);
    u.payload[1] = uint8_t(fold16(adjusted2) & 0xFF);
    u.force_checksum = true;
    u.forced_checksum = 0xFFFF;
    b.send(frame_of(u));
  }
  b.run();
  r.add(b.check(title("zero offset unchanged; rewrite to checksum 0x0000; incoming 0xFFFF")));
  r.add(checksums_valid(b, title("checksum edge cases verify")));

  // Lookup error and runts
  b.reset();
  b.add_error(flow(7));
  b.send(frame_of(segment_of(flow(7), server, TCP_ACK, 5)));
  b.send(Frame{Bytes{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13}, true});
  b.send(Frame{Bytes{1, 2, 3}, true});
  b.send(Frame{Bytes{0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 1, 2, 3, 4, 5, 6, 0x88, 0xB5}, true});
  b.run();
  r.add(b.check(title("lookup error forwarded unchanged; runts dropped; 14-byte frame bridged")));

  // Truncated and malformed headers
  b.reset();
  b.add_flow(flow(8), 0x55555555u);
  {
    Bytes full = segment_of(flow(8), server, TCP_ACK, 0).build();
    for (size_t cut : {20u, 33u, 37u, 38u, 41u, 47u, 53u}) {
      Bytes part(full.begin(), full.begin() + cut);
      b.send(Frame{part, true});
    }
    TcpFrame t = segment_of(flow(8), server, TCP_ACK, 30);
    t.data_offset_override = 4;
    b.send(frame_of(t));
    TcpFrame u = segment_of(flow(8), server, TCP_ACK, 0);
    u.total_length_adjust = -4;
    b.send(frame_of(u));
    TcpFrame w = segment_of(flow(8), server, TCP_ACK, 0);
    w.tcp_options = {0x02, 0x04, 0x05, 0xB4, 0x01, 0x01, 0x01, 0x00};
    Bytes opt = w.build();
    opt.resize(14 + 20 + 27);
    b.send(Frame{opt, true});
  }
  b.run();
  r.add(b.check(title("truncated and malformed TCP headers bridged")));

  // Proxy disabled
  b.reset();
  b.proxy = false;
  b.add_flow(flow(9), 0x12345678u);
  b.send(frame_of(segment_of(flow(9), server, TCP_SYN, 0)));
  b.send(frame_of(segment_of(flow(9), server, TCP_ACK, 20)));
  b.send(frame_of(segment_of(flow(10), server, TCP_ACK, 20)));
  b.send(Frame{Bytes{1, 2, 3, 4, 5}, true});
  b.run();
  b.proxy = true;
  r.add(b.check(title("proxy disabled bridges everything")));

  // 1,518-byte frames
  b.reset();
  b.add_flow(flow(11), 0xFFFFFFFFu);
  for (int i = 0; i < 4; i++) b.send(frame_of(segment_of(flow(11), server, TCP_ACK | TCP_PSH, 1460)), true);
  for (int i = 0; i < 2; i++) b.send(frame_of(segment_of(flow(12), server, TCP_ACK | TCP_PSH, 1460)), true);
  {
    TcpFrame t = segment_of(flow(11), server, TCP_ACK, 1456);
    t.vlan = true;
    b.send(frame_of(t), true);
  }
  b.run();
  r.add(b.check(title("1,518-byte frames at line rate")));

  // Random latency, backpressure on every side
  b.reset();
  b.rx_probability = 0.7;
  b.forward_probability = 0.6;
  b.request_probability = 0.5;
  b.segment_probability = 1.0;
  b.latency_min = 1;
  b.latency_max = 60;
  for (int i = 0; i < 8; i++) b.add_flow(flow(20 + i), uint32_t(rng()));
  for (int i = 0; i < 200; i++) {
    Key k = flow(20 + int(rng() % 10));
    uint8_t flags = (rng() % 4) ? TCP_ACK : TCP_ACK | TCP_PSH;
    b.send(frame_of(segment_of(k, server, flags, rng() % 3 ? rng() % 64 : rng() % 1460), rng() % 9 != 0));
  }
  b.run();
  b.rx_probability = b.forward_probability = b.request_probability = 1.0;
  r.add(b.check(title("200 segments with random latency and backpressure")));
}

// Client port only: consumed segments, summaries and reopen verdicts
template <class B>
static void client_cases(B& b, Results& r) {
  b.latency_min = 2;
  b.latency_max = 40;

  b.reset();
  {
    TcpFrame syn = segment_of(flow(30), false, TCP_SYN, 0);
    syn.tcp_options = {0x02, 0x04, 0x05, 0xB4, 0x01, 0x03, 0x03, 0x07, 0x04, 0x02, 0x00, 0x00};
    syn.vlan = true;
    syn.tci = 0x0064;
    b.send(frame_of(syn));
    TcpFrame late = segment_of(flow(31), false, TCP_SYN, 0);
    late.tcp_options = {0x01, 0x01, 0x08, 0x0A, 1, 2, 3, 4, 5, 6, 7, 8, 0x01, 0x02, 0x04, 0x02, 0x18};
    late.tcp_options.resize(20, 0);
    b.send(frame_of(late));
    TcpFrame twice = segment_of(flow(32), false, TCP_SYN, 0);
    twice.tcp_options = {0x02, 0x04, 0x02, 0x18, 0x02, 0x04, 0x05, 0xB4};
    b.send(frame_of(twice));
    TcpFrame none = segment_of(flow(33), false, TCP_SYN, 0);
    b.send(frame_of(none));
    b.send(frame_of(syn, false));
    TcpFrame bad = segment_of(flow(34), false, TCP_SYN, 0);
    bad.bad_checksum = true;
    b.send(frame_of(bad));
  }
  b.run();
  r.add(b.check("client: SYN consumed with MSS option; bad FCS or checksum gives no summary"));

  b.reset();
  b.send(frame_of(segment_of(flow(35), false, TCP_ACK, 0)));
  b.send(frame_of(segment_of(flow(36), false, TCP_ACK | TCP_PSH, 77)));
  {
    TcpFrame odd = segment_of(flow(37), false, TCP_ACK | TCP_PSH, 9);
    odd.pad_byte = 0x5A;
    b.send(frame_of(odd));
    TcpFrame big = segment_of(flow(38), false, TCP_ACK | TCP_PSH, 1001);
    b.send(frame_of(big));
    TcpFrame fin = segment_of(flow(39), false, TCP_ACK | TCP_FIN, 0);
    b.send(frame_of(fin));
    TcpFrame rst = segment_of(flow(40), false, TCP_RST, 0);
    b.send(frame_of(rst));
    TcpFrame bad = segment_of(flow(41), false, TCP_ACK, 3);
    bad.bad_checksum = true;
    b.send(frame_of(bad));
    TcpFrame shortened = segment_of(flow(42), false, TCP_ACK, 30);
    shortened.total_length_adjust = 6;
    b.send(frame_of(shortened));
  }
  b.run();
  r.add(b.check("client: misses consumed with summaries, padding and odd lengths excluded"));

  // FIN and RST on hits, then reopen verdicts
  b.reset();
  b.add_flow(flow(43), 0x31415926u);
  b.add_flow(flow(44), 0x27182818u, 3);
  b.add_flow(flow(45), 0x16180339u, 3);
  b.add_flow(flow(46), 0x14142135u, 3);
  b.verdicts[flow(44)] = true;
  b.verdicts[flow(45)] = false;
  b.send(frame_of(segment_of(flow(43), false, TCP_ACK | TCP_FIN, 10)));
  b.send(frame_of(segment_of(flow(43), false, TCP_ACK, 0)));
  b.send(frame_of(segment_of(flow(43), false, TCP_ACK | TCP_FIN, 0), false));
  b.send(frame_of(segment_of(flow(43), false, TCP_RST | TCP_ACK, 0)));
  b.send(frame_of(segment_of(flow(43), false, TCP_ACK, 0)));
  b.send(frame_of(segment_of(flow(44), false, TCP_ACK, 0)));
  b.send(frame_of(segment_of(flow(45), false, TCP_ACK, 0)));
  b.send(frame_of(segment_of(flow(46), false, TCP_ACK, 4)));
  b.send(frame_of(segment_of(flow(46), false, TCP_ACK, 0), false));
  b.send(frame_of(segment_of(flow(46), false, TCP_ACK | TCP_PSH, 0)));
  b.run();
  r.add(b.check("client: FIN and RST close bits, reopen verdicts forward and drop"));

  // Link controller not ready: summaries beyond the one held are dropped and counted
  b.reset();
  b.segment_probability = 0.0;
  for (int i = 0; i < 5; i++) b.send(frame_of(segment_of(flow(50 + i), false, TCP_SYN, 0)));
  b.run(20000);
  b.segment_probability = 1.0;
  for (int i = 0; i < 50; i++) b.tick();
  {
    bool pass = b.segments.size() == 1 && b.events[EVENT_SEGMENT_DROPS] == 4 && b.events[EVENT_CONSUMED] == 5 &&
                b.rx.empty();
    printf("%-4s client: link controller stalled, one summary kept, four dropped and counted "
           "(%zu kept, %llu dropped)\n",
           pass ? "PASS" : "FAIL", b.segments.size(), (unsigned long long)b.events[EVENT_SEGMENT_DROPS]);
    r.add(pass);
    b.errors.clear();
  }
}

// Server port only: insert, SYN-ACK and RST handling
template <class B>
static void server_cases(B& b, Results& r) {
  b.latency_min = 2;
  b.latency_max = 40;
  b.reset();
  b.add_flow(flow(60), 0x00C0FFEEu);
  {
    TcpFrame syn = segment_of(flow(61), true, TCP_SYN, 0);
    syn.tcp_options = {0x02, 0x04, 0x05, 0xB4};
    b.send(frame_of(syn));
    b.send(frame_of(segment_of(flow(61), true, TCP_ACK, 10)));
    b.send(frame_of(segment_of(flow(62), true, TCP_SYN, 0), false));
    b.send(frame_of(segment_of(flow(62), true, TCP_ACK, 10)));
    b.send(frame_of(segment_of(flow(63), true, TCP_SYN | TCP_ACK, 0)));
    b.send(frame_of(segment_of(flow(60), true, TCP_SYN | TCP_ACK, 0)));
    b.send(frame_of(segment_of(flow(64), true, TCP_RST, 0)));
    b.send(frame_of(segment_of(flow(64), true, TCP_RST, 0), false));
    b.send(frame_of(segment_of(flow(60), true, TCP_RST | TCP_ACK, 0)));
    b.send(frame_of(segment_of(flow(65), true, TCP_FIN | TCP_ACK, 0)));
    b.send(frame_of(segment_of(flow(60), true, TCP_FIN | TCP_ACK, 12)));
  }
  b.run();
  r.add(b.check("server: SYN inserts zero offset, SYN-ACK and RST misses consumed, hits spliced"));
}

// Back-to-back minimum frames at line rate with the slowest lookups
template <class B>
static void line_rate(B& b, Results& r, const char* port, uint8_t flags, bool hits, const char* what,
                      int count = 2000) {
  b.reset();
  b.latency_min = b.latency_max = 40;
  b.closes_may_drop = (flags & (TCP_FIN | TCP_RST)) != 0;
  for (int i = 0; i < 16; i++)
    if (hits) b.add_flow(flow(100 + i), 0x01000000u * uint32_t(i + 1));
  for (int i = 0; i < count; i++) b.send(frame_of(segment_of(flow(100 + i % 16), b.server, flags, 0)), true);
  uint64_t start = b.cycle;
  b.run();
  char label[200];
  snprintf(label, sizeof label, "%s: %d back-to-back 64-byte %s at line rate, lookup latency 40", port, count, what);
  bool pass = b.check(label);
  if (b.closes_may_drop)
    printf("     %s: %zu close updates sent, %zu dropped and counted\n", port, b.closes_sent, b.closes_dropped);
  b.closes_may_drop = false;
  bool bounded = b.rx_backlog_max <= 48;
  printf("%-4s %s: receive backlog at most %zu words (bound 48), %llu cycles for %d frames", bounded ? "PASS" : "FAIL",
         port, b.rx_backlog_max, (unsigned long long)(b.cycle - start), count);
  if (b.forwarded.size() == size_t(count))
    printf(", first word in to first word out at most %llu cycles", (unsigned long long)b.cut_through_max);
  printf("\n");
  r.add(pass);
  r.add(bounded);
}

// A backlog of minimum frames drained with the slowest lookups: cycles a frame against the 60.5
// that a minimum frame takes on the wire
template <class B>
static void drain_rate(B& b, Results& r, const char* port, uint8_t flags, bool hits, const char* what) {
  const int count = 400;
  b.reset();
  b.latency_min = b.latency_max = 40;
  b.closes_may_drop = (flags & (TCP_FIN | TCP_RST)) != 0;
  for (int i = 0; i < 16; i++)
    if (hits) b.add_flow(flow(100 + i), 0x01000000u * uint32_t(i + 1));
  for (int i = 0; i < count; i++) b.send(frame_of(segment_of(flow(100 + i % 16), b.server, flags, 0)));
  uint64_t start = b.cycle;
  b.run();
  double per_frame = double(b.last_output_cycle + 1 - start) / count;
  char label[200];
  snprintf(label, sizeof label, "%s: backlog of %d 64-byte %s, lookup latency 40", port, count, what);
  bool pass = b.check(label);
  if (b.closes_may_drop)
    printf("     %s: %zu close updates sent, %zu dropped and counted\n", port, b.closes_sent, b.closes_dropped);
  b.closes_may_drop = false;
  bool fast = per_frame < 60.5;
  printf("%-4s %s: %.1f cycles a frame from a backlog (line rate needs under 60.5)\n", fast ? "PASS" : "FAIL", port,
         per_frame);
  r.add(pass);
  r.add(fast);
}

// Random traffic against the reference classification
template <class B>
static void random_mix(B& b, Results& r, const char* port, uint64_t seed, int count) {
  std::mt19937_64 rng(seed);
  b.reset();
  b.closes_may_drop = true;
  b.rng.seed(seed + 1);
  b.rx_probability = 0.8;
  b.forward_probability = 0.7;
  b.request_probability = 0.6;
  b.segment_probability = 0.9;
  b.latency_min = 1;
  b.latency_max = 45;
  for (int i = 0; i < 24; i++) {
    int roll = int(rng() % 8);
    if (roll < 4) b.add_flow(flow(200 + i), roll == 0 ? 0 : uint32_t(rng()), uint8_t(rng() % 4));
    else if (roll == 4) b.add_error(flow(200 + i));
    b.verdicts[flow(200 + i)] = rng() % 2;
  }
  for (int i = 0; i < count; i++) {
    int kind = int(rng() % 100);
    bool good = rng() % 12 != 0;
    Key k = flow(200 + int(rng() % 30));
    if (kind < 4) { b.send(Frame{arp_frame(), good}); continue; }
    if (kind < 6) { b.send(Frame{ipv6_tcp_frame(), good}); continue; }
    if (kind < 9) { b.send(Frame{udp_frame(k.client_address, k.server_address, rng() % 300), good}); continue; }
    if (kind < 10) {
      Bytes runt(1 + rng() % 13);
      for (auto& v : runt) v = uint8_t(rng());
      b.send(Frame{runt, good});
      continue;
    }
    static const uint8_t flag_set[] = {TCP_ACK, TCP_ACK, TCP_ACK, TCP_ACK | TCP_PSH, TCP_ACK | TCP_PSH, TCP_SYN,
                                       TCP_SYN | TCP_ACK, TCP_FIN | TCP_ACK, TCP_RST, TCP_RST | TCP_ACK, 0,
                                       TCP_SYN | TCP_FIN};
    uint8_t flags = flag_set[rng() % sizeof flag_set];
    size_t payload = rng() % 4 == 0 ? 0 : (rng() % 5 == 0 ? rng() % 1461 : rng() % 90);
    if ((flags & TCP_SYN) || ((flags & TCP_ACK) && rng() % 3 == 0)) payload = 0;
    if (rng() % 4 == 0) flags |= TCP_SYN;
    TcpFrame t = segment_of(k, b.server, flags, payload);
    t.sequence = uint32_t(rng());
    t.acknowledgment = uint32_t(rng());
    t.window = uint16_t(rng());
    t.vlan = rng() % 5 == 0;
    t.tci = uint16_t(rng());
    t.pad_byte = uint8_t(rng());
    if (rng() % 6 == 0) t.ip_options.assign(4 * (1 + rng() % 3), 1);
    if (rng() % 3 == 0) {
      static const Bytes choices[] = {{0x02, 0x04, 0x05, 0xB4}, {0x01, 0x01, 0x04, 0x02},
                                      {0x01, 0x03, 0x03, 0x07, 0x02, 0x04, 0x02, 0x18},
                                      {0x08, 0x0A, 1, 2, 3, 4, 5, 6, 7, 8, 0x00, 0x00},
                                      {0x02, 0x03, 0x05, 0x01}, {0x00, 0x02, 0x04, 0x05},
                                      {0x01, 0x02, 0x04, 0x05, 0xB4, 0x00, 0x00, 0x00},
                                      {0x03, 0x03, 0x07, 0x02, 0x04, 0x05, 0xDC, 0x00},
                                      {0x04, 0x02, 0x02, 0x04, 0x01, 0x02, 0x00, 0x00},
                                      {0x01, 0x01, 0x01, 0x02}, {0x02, 0x05, 0x05, 0xB4, 0x00, 0x00, 0x00, 0x00},
                                      {0x13, 0x30, 0x02, 0x04, 0x05, 0xB4, 0x00, 0x00},
                                      {0x05, 0x0A, 1, 2, 3, 4, 5, 6, 7, 8, 0x02, 0x04, 0x01, 0x02, 0x00, 0x00},
                                      {0x01, 0x05, 0x02, 0x02, 0x04, 0x05, 0x78, 0x00}};
      size_t choice = rng() % 15;
      if (choice < 14) t.tcp_options = choices[choice];
      else {
        t.tcp_options.resize(4 * (1 + rng() % 10));
        for (auto& v : t.tcp_options) v = uint8_t(rng() % 6 == 0 ? 2 : rng() % 5 == 0 ? 4 : rng());
      }
    }
    if (rng() % 15 == 0) t.bad_checksum = true;
    if (rng() % 40 == 0) t.fragment = 0x2000;
    if (rng() % 50 == 0) t.total_length_adjust = int(rng() % 9) - 4;
    Bytes bytes = t.build();
    if (rng() % 40 == 0) bytes.resize(14 + rng() % (bytes.size() - 14));
    b.send(Frame{bytes, good});
  }
  b.run();
  char label[200];
  size_t with_mss = 0;
  for (const Segment& s : b.segments) with_mss += s.mss_valid;
  snprintf(label, sizeof label, "%s: %d random frames against the classification tables (%zu forwarded, %zu summaries, "
           "%zu with MSS)", port, count, b.forwarded.size(), b.segments.size(), with_mss);
  r.add(b.check(label));
  printf("     %s: %zu close updates sent, %zu dropped and counted\n", port, b.closes_sent, b.closes_dropped);
  b.closes_may_drop = false;
  b.rx_probability = b.forward_probability = b.request_probability = b.segment_probability = 1.0;
}

// A 1,518-byte FIN segment that hits is forwarded cut through and its close update follows its
// end; bad FIN segments send no close update. Then the latency of a 64-byte frame behind it.
template <class B>
static void fin_cut_through(B& b, Results& r, const char* port) {
  char label[240];
  bool server = b.server;
  b.reset();
  b.latency_min = b.latency_max = 40;
  b.add_flow(flow(90), 0x0CAFE000u);
  b.add_flow(flow(91), 0x00F00D00u);
  b.send(frame_of(segment_of(flow(90), server, TCP_ACK | TCP_FIN | TCP_PSH, 1460)), true);
  b.send(frame_of(segment_of(flow(91), server, TCP_ACK, 0)), true);
  b.send(frame_of(segment_of(flow(90), server, TCP_ACK | TCP_FIN, 1460), false), true);
  {
    TcpFrame bad = segment_of(flow(90), server, TCP_RST | TCP_ACK, 1460);
    bad.bad_checksum = true;
    b.send(frame_of(bad), true);
  }
  b.send(frame_of(segment_of(flow(91), server, TCP_ACK, 0)), true);
  b.run();
  snprintf(label, sizeof label, "%s: 1,518-byte FIN hit spliced; bad-FCS FIN and bad-checksum RST send no close update",
           port);
  bool pass = b.check(label);
  r.add(pass);

  // Cut through, and the close update after the end
  bool timing = b.out_start.size() == 5 && b.in_end.size() == 5;
  uint64_t close_at = 0;
  int close_count = 0;
  for (const auto& q : b.requests)
    if (B::is_close(q.op)) { close_at = q.at; close_count++; }
  timing = timing && close_count == 1 && b.out_start[0] < b.in_end[0] && close_at > b.in_end[0] &&
           b.out_start[2] < b.in_end[2] && b.out_start[3] < b.in_end[3];
  uint64_t lone = 0, behind = 0;
  if (b.out_start.size() == 5) {
    behind = b.out_start[1] - b.in_start[1];
    lone = b.out_start[4] - b.in_start[4];
  }
  printf("%-4s %s: FIN segment out %lld cycles before its end, close update %lld cycles after it, bad ones cut "
         "through\n", timing ? "PASS" : "FAIL", port,
         b.out_start.size() == 5 ? (long long)(b.in_end[0] - b.out_start[0]) : -1LL,
         (long long)close_at - (long long)(b.in_end.empty() ? 0 : b.in_end[0]));
  r.add(timing);

  // A 64-byte frame right behind the FIN segment may wait at most for the close update's lookup.
  bool fast = b.out_start.size() == 5 && behind <= lone + 40;
  printf("%-4s %s: 64-byte frame behind a 1,518-byte FIN segment, parser in to out %llu cycles (%.2f us), "
         "behind one without a close update %llu cycles (bound that + 40)\n", fast ? "PASS" : "FAIL", port,
         (unsigned long long)behind, behind / 90.0, (unsigned long long)lone);
  r.add(fast);
}

// Reset in mid-traffic, then a frame in the first cycle after it ends
template <class B>
static void reset_cases(B& b, Results& r, const char* port) {
  b.reset();
  b.latency_min = b.latency_max = 20;
  b.add_flow(flow(70), 0x0BADF00Du);
  for (int i = 0; i < 6; i++) b.send(frame_of(segment_of(flow(70), b.server, TCP_ACK, 300)));
  for (int i = 0; i < 500; i++) b.tick();
  b.reset(3);
  b.add_flow(flow(70), 0x0BADF00Du);
  b.send(frame_of(segment_of(flow(70), b.server, TCP_ACK, 20)));
  b.send(frame_of(segment_of(flow(71), b.server, TCP_ACK | TCP_PSH, 20)));
  b.run();
  char label[200];
  snprintf(label, sizeof label, "%s: reset in mid-frame, then a frame offered in the first cycle after reset", port);
  r.add(b.check(label));
}

// Summaries whose words are copied after their send. A link controller that stays busy for 120
// cycles after each summary leaves a SYN's summary in the summary register while the data segment
// behind it, which waits for its verdict, is decided, so that segment's copy cannot start ahead
// and it is sent in the cycle the register frees, its words following. Its frame and the ones
// behind it differ in MAC addresses, VLAN tag and window, so a copy that read another frame's
// words would show in the summaries.
template <class B>
static void late_summary_cases(B& b, Results& r, const char* port) {
  char label[200];
  snprintf(label, sizeof label, "%s: summaries copied after their send, behind a busy link controller", port);
  b.reset();
  b.segment_hold = 120;
  for (int i = 0; i < 12; i++) {
    for (int data = 0; data < 2; data++) {
      const int n = 2 * i + data;
      TcpFrame t = data ? segment_of(flow(140 + i), false, TCP_ACK | TCP_PSH, 6 + 40 * (i % 3))
                        : segment_of(flow(120 + i), false, TCP_SYN, 0);
      t.source_mac = 0x02BB00000000ull + 0x010101u * uint64_t(n);
      t.destination_mac = 0x02CC00000000ull + 0x000100u * uint64_t(n);
      t.vlan = n % 3 != 0;
      t.tci = uint16_t(0x0100 + 17 * n);
      t.window = uint16_t(1000 + 257 * n);
      b.send(frame_of(t), true);
    }
  }
  b.run();
  b.segment_hold = 0;
  const uint64_t late = b.late_summaries;
  b.late_summaries_directed += late;
  r.add(b.check(label));
  const bool taken = late >= 6;
  printf("%-4s %s: %llu of the 12 data summaries sent before any word was copied (at least 6 wanted)\n",
         taken ? "PASS" : "FAIL", port, (unsigned long long)late);
  r.add(taken);
}

// IPv6 behind stacked tags is unchecked TCP whatever its version field, when its next header may
// carry TCP; behind one tag or none the version still decides, and a server port bridges them all.
// Both policy settings.
const char* const STACKED_IPV6_VERSION_MISS = nullptr;

template <class B>
static void stacked_ipv6_version_cases(B& b, Results& r, const char* port) {
  char label[200], listed[200];
  auto title = [&](const char* what) {
    snprintf(label, sizeof label, "%s: %s", port, what);
    return label;
  };
  // Until the parser carries the rule the client checks are a listed miss: a failure is reported
  // as the miss, and a pass fails the run until the listing is removed.
  auto add = [&](bool pass, const char* what) {
    if (b.server || !STACKED_IPV6_VERSION_MISS) {
      r.add(pass);
    } else if (pass) {
      printf("FAIL %s passes but is listed as a miss\n", what);
      r.add(false);
    } else {
      printf("MISS %s, listed: %s\n", what, STACKED_IPV6_VERSION_MISS);
    }
  };
  auto frame = [](uint8_t version, uint8_t next_header, std::initializer_list<uint16_t> tpids) {
    Bytes plain = ipv6_frame(next_header, 40);
    plain[14] = uint8_t(version << 4 | (plain[14] & 0x0F));
    Bytes tagged(plain.begin(), plain.begin() + 12);
    for (uint16_t tpid : tpids) {
      push16(tagged, tpid);
      push16(tagged, 0x0042);
    }
    tagged.insert(tagged.end(), plain.begin() + 12, plain.end());
    return Frame{tagged, true};
  };
  auto send_all = [&]() {
    for (uint8_t version : {4, 0, 7, 15})
      for (uint8_t next_header : {6, 0, 60})
        b.send(frame(version, next_header, {0x88A8, 0x8100}));
    b.send(frame(5, 6, {0x8100, 0x8100}));
    b.send(frame(5, 44, {0x88A8}));
    b.send(frame(6, 6, {0x8100, 0x88A8}));
    b.send(frame(4, 17, {0x88A8, 0x8100}));  // UDP
    b.send(frame(4, 6, {0x8100}));           // one tag
    b.send(frame(4, 6, {}));
    b.send(frame_of(segment_of(flow(97), false, TCP_ACK, 20)));
  };

  for (bool pass : {false, true}) {
    b.reset();
    b.pass_unchecked = pass;
    b.add_flow(flow(97), 0x00BEEF00u);
    send_all();
    b.run();
    for (int i = 0; i < 3000; i++) b.tick();
    b.run();
    b.pass_unchecked = false;
    snprintf(listed, sizeof listed, "%s: stacked IPv6 versions, policy bit %s", port, pass ? "set" : "clear");
    add(b.check(title(pass ? "IPv6 of any version behind stacked tags passed with the policy bit set, counted"
                           : "IPv6 of any version behind stacked tags dropped and counted, one tag or none bridged")),
        listed);
  }

  // IPv4 behind stacked tags keeps its version and IHL check: version 5 or an IHL of 4 with
  // protocol 6 is bridged, beside a checked SYN that is dropped.
  b.reset();
  for (uint8_t first_byte : {0x55, 0x44, 0x45}) {
    TcpFrame t = segment_of(flow(98), false, TCP_SYN, 0);
    t.vlan = t.second_vlan = true;
    t.second_tpid = 0x88A8;
    Bytes bytes = t.build();
    bytes[22] = first_byte;
    b.send(Frame{bytes, true});
  }
  b.run();
  for (int i = 0; i < 3000; i++) b.tick();
  b.run();
  r.add(b.check(title("IPv4 behind stacked tags with version 5 or IHL 4 bridged, version 4 dropped")));
}

// Unchecked TCP: every form of the specification with the policy bit clear and set, the forms that
// stay bridged, and the same frames on a server port, which bridges them all
template <class B>
static void unchecked_cases(B& b, Results& r, const char* port) {
  char label[200];
  auto title = [&](const char* what) {
    snprintf(label, sizeof label, "%s: %s", port, what);
    return label;
  };
  // A dropped frame leaves no output, so the run would end while the egress still reads an
  // oversize frame out of the buffer.
  auto drain = [&]() {
    b.run();
    for (int i = 0; i < 3000; i++) b.tick();
    b.run();
  };
  auto send_all = [&]() {
    TcpFrame first = segment_of(flow(90), false, TCP_SYN, 200);
    first.fragment = 0x2000;  // MF, offset 0
    b.send(frame_of(first));
    TcpFrame later = segment_of(flow(90), false, TCP_ACK, 300);
    later.fragment = 0x0019;  // offset 200 bytes, no TCP header in the payload
    b.send(frame_of(later));
    later.fragment = 0x4019;  // DF with an offset
    b.send(frame_of(later, false));
    TcpFrame udp_fragment = segment_of(flow(90), false, TCP_ACK, 50);
    udp_fragment.protocol = 17;
    udp_fragment.fragment = 0x2000;
    b.send(frame_of(udp_fragment));
    TcpFrame service = segment_of(flow(91), false, TCP_SYN, 0);
    service.vlan = true;
    service.tpid = 0x88A8;
    b.send(frame_of(service));
    TcpFrame double_tag = segment_of(flow(91), false, TCP_SYN, 0);
    double_tag.vlan = double_tag.second_vlan = true;
    b.send(frame_of(double_tag));
    double_tag.second_tpid = 0x88A8;
    double_tag.protocol = 17;
    b.send(frame_of(double_tag));
    double_tag.protocol = 6;
    double_tag.third_vlan = true;
    b.send(frame_of(double_tag));
    for (uint8_t next_header : {6, 60, 0, 44, 58, 17, 50})
      b.send(Frame{ipv6_frame(next_header, 40), true});
    b.send(Frame{ipv6_frame(6, 40, 0x8100), true});
    TcpFrame big = segment_of(flow(92), false, TCP_SYN, 2400);
    b.send(frame_of(big));
    TcpFrame big_miss = segment_of(flow(93), false, TCP_ACK | TCP_PSH, 2400);
    b.send(frame_of(big_miss));
    b.send(frame_of(segment_of(flow(94), false, TCP_SYN, 0)));
    b.send(frame_of(segment_of(flow(95), false, TCP_ACK, 20)));
  };

  b.reset();
  b.add_flow(flow(95), 0x00C0FFEEu);
  send_all();
  drain();
  r.add(b.check(title(b.server ? "fragments, stacked tags, IPv6 and oversize frames bridged"
                               : "unchecked TCP dropped and counted, other protocols bridged")));

  b.reset();
  b.pass_unchecked = true;
  b.add_flow(flow(95), 0x00C0FFEEu);
  send_all();
  drain();
  b.pass_unchecked = false;
  r.add(b.check(title("policy bit set passes unchecked TCP, counted")));

  b.reset();
  b.proxy = false;
  send_all();
  drain();
  b.proxy = true;
  r.add(b.check(title("proxy disabled bridges unchecked TCP uncounted")));

  // Back-to-back 1,518-byte fragments at line rate with spliced segments between them
  b.reset();
  b.add_flow(flow(96), 0x01020304u);
  for (int i = 0; i < 40; i++) {
    TcpFrame f = segment_of(flow(96), false, TCP_ACK, 1460);
    f.fragment = i % 2 ? 0x2000 : 0x00B9;
    b.send(frame_of(f), true);
    b.send(frame_of(segment_of(flow(96), false, TCP_ACK, 6)), true);
  }
  b.run();
  size_t backlog = b.rx_backlog_max;
  r.add(b.check(title("40 fragments at line rate between spliced segments")));
  bool kept_up = backlog <= 48;
  printf("%-4s %s: receive backlog at most %zu words behind dropped fragments (bound 48)\n", kept_up ? "PASS" : "FAIL",
         port, backlog);
  r.add(kept_up);
}

// ICMP errors quoting spliced segments, in both directions
template <class B>
static void icmp_cases(B& b, Results& r, const char* port) {
  char label[200];
  auto title = [&](const char* what) {
    snprintf(label, sizeof label, "%s: %s", port, what);
    return label;
  };
  bool server = b.server;
  b.latency_min = 2;
  b.latency_max = 40;
  // The quoted datagram was sent toward this port's side: server to client on a client port,
  // client to server on a server port.
  auto offending = [&](const Key& key, uint8_t flags, size_t payload, Bytes ip_options = {}) {
    TcpFrame t = segment_of(key, !server, flags, payload);
    t.ip_options = ip_options;
    Bytes frame = t.build();
    size_t l3 = 14;
    size_t total = get16(frame, l3 + 2);
    return Bytes(frame.begin() + l3, frame.begin() + l3 + total);
  };
  auto error_of = [&](const Key& key, size_t quote, uint8_t flags = TCP_ACK | TCP_PSH, size_t payload = 100) {
    IcmpFrame e;
    e.destination_address = server ? key.client_address : key.server_address;
    Bytes datagram = offending(key, flags, payload);
    e.quoted.assign(datagram.begin(), datagram.begin() + std::min(quote, datagram.size()));
    return e;
  };
  uint32_t delta = 0x12345678u;

  b.reset();
  for (int i = 0; i < 6; i++) b.add_flow(flow(110 + i), delta + uint32_t(i));
  b.add_flow(flow(116), 0);
  b.add_error(flow(117));
  std::vector<Frame> checked;
  auto send = [&](const IcmpFrame& e, bool good = true) {
    Frame f{e.build(), good};
    b.send(f);
  };
  send(error_of(flow(110), 28));                  // 8 bytes of TCP: ICMP checksum patched
  send(error_of(flow(110), 20 + 14));             // through the flags
  send(error_of(flow(111), 20 + 18));             // TCP checksum quoted and patched
  send(error_of(flow(111), 20 + 20 + 100));       // the whole segment
  {
    IcmpFrame e = error_of(flow(112), 20 + 20 + 100);
    e.type = 11;
    e.code = 0;
    e.vlan = true;
    e.ip_options = {0x94, 0x04, 0x00, 0x00};
    send(e);
    IcmpFrame q;
    q.destination_address = e.destination_address;
    Bytes datagram = offending(flow(113), TCP_ACK, 40, {0x01, 0x01, 0x01, 0x00, 0x94, 0x04, 0x00, 0x00});
    q.quoted.assign(datagram.begin(), datagram.begin() + 28 + 20);
    send(q);                                       // quoted IPv4 options
  }
  send(error_of(flow(114), 20 + 20 + 100), false);  // bad FCS, rewritten and cut through
  send(error_of(flow(116), 48));                  // zero offset: unchanged
  send(error_of(flow(117), 48));                  // lookup error
  send(error_of(flow(118), 48));                  // miss
  {
    IcmpFrame e = error_of(flow(110), 48);
    e.type = 0;                                    // echo reply: bridged
    send(e);
    e = error_of(flow(110), 48);
    e.type = 12;                                   // parameter problem: bridged
    send(e);
    e = error_of(flow(110), 48);
    e.fragment = 0x2000;                           // ICMP in a fragment: bridged
    send(e);
    e = error_of(flow(110), 26);                   // 6 bytes of TCP: too short
    send(e);
    e = error_of(flow(110), 48);
    e.quoted[6] = 0x00;
    e.quoted[7] = 0x10;                            // quoted later fragment
    send(e);
    e = error_of(flow(110), 48);
    e.quoted[9] = 17;                              // quoted UDP
    send(e);
    e = error_of(flow(110), 48);
    e.total_length_adjust = -22;                   // the total length ends inside the sequence number
    send(e);
    e = error_of(flow(110), 48);
    e.total_length_adjust = -16;                   // acknowledgment quoted, flags beyond the length
    send(e);
    e = error_of(flow(110), 48);
    e.total_length_adjust = -12;                   // quoted TCP checksum beyond the total length
    send(e);
    Bytes cut = error_of(flow(111), 20 + 20 + 100).build();
    cut.resize(14 + 20 + 8 + 20 + 16);             // frame ends before the quoted TCP checksum
    b.send(Frame{cut, true});
    e = error_of(flow(115), 48, TCP_RST);          // ACK clear: bridged on a server port
    send(e);
    e = error_of(flow(115), 20 + 12);              // acknowledgment quoted, flags not
    send(e);
  }
  b.send(frame_of(segment_of(flow(110), server, TCP_ACK, 8)));
  b.run();
  r.add(b.check(title("ICMP errors quoting spliced segments rewritten, others bridged")));
  int valid = 0, total = 0;
  for (const Frame& f : b.forwarded) {
    if (f.bytes.size() < 24 || get16(f.bytes, 12) == 0x86DD) continue;
    size_t l3 = get16(f.bytes, 12) == 0x8100 ? 18 : 14;
    if (f.bytes[l3 + 9] != 1 || (get16(f.bytes, l3 + 6) & 0x3FFF) || l3 + get16(f.bytes, l3 + 2) > f.bytes.size()) continue;
    total++;
    valid += icmp_checksum_ok(f.bytes);
  }
  bool checksums = valid == total && total > 10;
  printf("%-4s %s: ICMP checksum of every forwarded error verifies (%d of %d)\n", checksums ? "PASS" : "FAIL", port,
         valid, total);
  r.add(checksums);

  // The whole quoted segment after the rewrite: the quoted TCP checksum verifies and the field is
  // the one the original sender used
  b.reset();
  b.add_flow(flow(119), 0xFEDCBA98u);
  {
    IcmpFrame e = error_of(flow(119), 20 + 20 + 100);
    b.send(Frame{e.build(), true});
  }
  b.run();
  bool restored = false;
  if (b.forwarded.size() == 1) {
    const Bytes& out = b.forwarded[0].bytes;
    size_t inner = 14 + 20 + 8, tcp = inner + 20;
    TcpFrame original = segment_of(flow(119), !server, TCP_ACK | TCP_PSH, 100);
    uint32_t field = get32(out, tcp + (server ? 8 : 4));
    uint32_t sent = server ? original.acknowledgment - 0xFEDCBA98u : original.sequence + 0xFEDCBA98u;
    restored = field == sent && tcp_sum(out, inner, tcp, tcp + 120) == 0xFFFF && icmp_checksum_ok(out);
  }
  r.add(b.check(title("whole quoted segment")));
  printf("%-4s %s: quoted field restored to the sender's value and the quoted TCP checksum verifies\n",
         restored ? "PASS" : "FAIL", port);
  r.add(restored);
}

// Egress arbiter
struct ArbiterBench {
  Varbiter* m;
  std::mt19937_64 rng{7};
  uint64_t cycle = 0;
  struct Source {
    std::deque<std::vector<Word>> frames;
    size_t index = 0;
    bool holding = false;
  } forward, local;
  double forward_probability = 1.0, tx_probability = 1.0;
  bool backlog = false;
  std::vector<std::pair<bool, std::vector<Word>>> sent;  // (local, words)
  std::vector<Word> current;
  int current_source = -1;
  uint64_t events[2] = {};
  // Per frame: backlog seen between first offer and first take, and ordering facts
  struct Start { bool local; uint64_t offered, taken; bool saw_high, saw_low; };
  std::vector<Start> forward_starts, local_starts;
  bool forward_offering = false, local_offering = false;
  uint64_t forward_offer_at = 0, local_offer_at = 0;
  bool forward_high = false, forward_low = false;
  std::vector<std::string> errors;
  int forward_taken_frames = 0, local_taken_frames = 0, forward_dropped = 0;

  static uint32_t pack(const Word& w) {
    return uint32_t(w.sof) << 19 | uint32_t(w.eof) << 18 | uint32_t(w.odd) << 17 | uint32_t(w.good) << 16 | w.data;
  }
  double uniform() { return std::uniform_real_distribution<double>(0, 1)(rng); }

  void reset() {
    m->reset = 1;
    for (int i = 0; i < 4; i++) {
      m->clk = 0;
      m->eval();
      m->clk = 1;
      m->eval();
    }
    m->reset = 0;
  }

  void tick() {
    Source* sources[2] = {&forward, &local};
    for (int s = 0; s < 2; s++) {
      Source& src = *sources[s];
      if (!src.frames.empty() && !src.holding) {
        // A local frame is offered whole; forwarded words may gap
        if (s == 1 || src.index == 0 || uniform() < forward_probability) src.holding = true;
      }
    }
    m->forward_valid = forward.holding;
    m->forward_word = forward.holding ? pack(forward.frames.front()[forward.index]) : 0;
    m->local_valid = local.holding;
    m->local_word = local.holding ? pack(local.frames.front()[local.index]) : 0;
    m->tx_ready = uniform() < tx_probability;
    m->tx_backlog_high = backlog;
    m->clk = 0;
    m->eval();

    if (forward.holding && forward.index == 0) {
      if (!forward_offering) { forward_offering = true; forward_offer_at = cycle; forward_high = forward_low = false; }
      (backlog ? forward_high : forward_low) = true;
    }
    if (local.holding && local.index == 0 && !local_offering) { local_offering = true; local_offer_at = cycle; }

    bool forward_take = m->forward_valid && m->forward_ready;
    bool local_take = m->local_valid && m->local_ready;
    bool tx_take = m->tx_valid && m->tx_ready;
    if (forward_take && local_take) errors.push_back("both sources taken in one cycle");
    for (int i = 0; i < 2; i++) events[i] += (m->events >> i) & 1;
    if (tx_take) {
      Word w{bool(m->tx_word >> 19 & 1), bool(m->tx_word >> 18 & 1), bool(m->tx_word >> 17 & 1),
             bool(m->tx_word >> 16 & 1), uint16_t(m->tx_word & 0xFFFF)};
      int source = forward_take ? 0 : local_take ? 1 : -1;
      if (source < 0) errors.push_back("TX word without a source transfer");
      if (current.empty()) current_source = source;
      else if (source != current_source) errors.push_back("frames interleaved on TX");
      current.push_back(w);
      if (w.eof) { sent.push_back({current_source == 1, current}); current.clear(); }
    }
    if (forward_take && forward.index == 0) {
      forward_starts.push_back(Start{false, forward_offer_at, cycle, forward_high, forward_low});
      forward_offering = false;
      bool dropped = !tx_take;
      if (dropped) forward_dropped++;
    }
    if (local_take && local.index == 0) {
      local_starts.push_back(Start{true, local_offer_at, cycle, false, false});
      local_offering = false;
    }
    if (forward_take && !tx_take && forward.index > 0) {
      // Words of a dropped frame
    }
    m->clk = 1;
    m->eval();
    for (Source* s : sources) {
      bool take = (s == &forward) ? forward_take : local_take;
      if (take) {
        bool last = s->frames.front()[s->index].eof;
        s->index++;
        s->holding = false;
        if (last) { s->frames.pop_front(); s->index = 0; }
        if (!last && s == &local) s->holding = true;
      }
    }
    cycle++;
  }
};

// ICMPv6 errors quoting spliced IPv6 segments, in both directions
template <class B>
static void icmpv6_cases(B& b, Results& r, const char* port) {
  char label[200];
  auto title = [&](const char* what) {
    snprintf(label, sizeof label, "%s: %s", port, what);
    return label;
  };
  bool server = b.server;
  b.latency_min = 2;
  b.latency_max = 40;
  // The quoted packet was sent toward this port's side.
  auto offending = [&](const Key& key, uint8_t flags, size_t payload) {
    Bytes frame = frame_of(segment6_of(key, !server, flags, payload)).bytes;
    return Bytes(frame.begin() + 14, frame.begin() + 14 + 40 + get16(frame, 18));
  };
  auto error_of = [&](const Key& key, size_t quote, uint8_t flags = TCP_ACK | TCP_PSH, size_t payload = 100) {
    Icmp6Frame e;
    e.destination_upper = server ? key.client_upper : key.server_upper;
    e.destination_address = server ? key.client_address : key.server_address;
    Bytes packet = offending(key, flags, payload);
    e.quoted.assign(packet.begin(), packet.begin() + long(std::min(quote, packet.size())));
    return e;
  };
  auto send = [&](const Icmp6Frame& e, bool good = true) { b.send(Frame{e.build(), good}); };
  uint32_t delta = 0x12345678u;

  b.reset();
  for (int i = 0; i < 6; i++) b.add_flow(flow6(140 + i), delta + uint32_t(i));
  b.add_flow(flow6(146), 0);
  b.add_error(flow6(147));
  b.add_flow(flow(148), 0x0BADF00Du);
  send(error_of(flow6(140), 48));                  // 8 bytes of TCP: ICMPv6 checksum patched
  send(error_of(flow6(140), 40 + 14));             // through the flags
  send(error_of(flow6(141), 40 + 18));             // TCP checksum quoted and patched
  send(error_of(flow6(141), 40 + 20 + 100));       // the whole packet
  {
    Icmp6Frame e = error_of(flow6(142), 40 + 20 + 100);
    e.type = 3;
    e.vlan = true;
    send(e);
    e.type = 1;
    e.code = 4;
    e.vlan = false;
    send(e);
  }
  send(error_of(flow6(143), 40 + 20 + 100), false);  // bad FCS, rewritten and cut through
  send(error_of(flow6(146), 60));                  // zero offset: unchanged
  send(error_of(flow6(147), 60));                  // lookup error
  send(error_of(flow6(149), 60));                  // miss
  {
    // The IPv4 flow's addresses as IPv4-compatible IPv6 addresses: the same tuple
    Key compatible = flow(148);
    compatible.ipv6 = true;
    send(error_of(compatible, 60));
    Icmp6Frame e = error_of(flow6(140), 60);
    e.type = 4;                                    // parameter problem: bridged
    send(e);
    e.type = 128;                                  // echo request: bridged
    send(e);
    e = error_of(flow6(140), 60);
    e.hop_by_hop = true;                           // an extension header in front of ICMPv6: bridged
    send(e);
    e = error_of(flow6(140), 60);
    e.quoted[6] = 0;                               // quoted hop-by-hop header: bridged
    send(e);
    e.quoted[6] = 17;                              // quoted UDP: bridged
    send(e);
    e = error_of(flow6(140), 60);
    e.quoted[0] = 0x45;                            // quoted version 4: bridged
    send(e);
    e = error_of(flow6(140), 40 + 6);              // 6 bytes of TCP: too short
    send(e);
    e = error_of(flow6(140), 38);                  // quoted header cut short
    send(e);
    e = error_of(flow6(140), 60);
    e.payload_length_adjust = -14;                 // the payload length ends inside the sequence number
    send(e);
    e = error_of(flow6(140), 60);
    e.payload_length_adjust = -8;                  // acknowledgment quoted, flags beyond the length
    send(e);
    e = error_of(flow6(140), 60);
    e.payload_length_adjust = -4;                  // quoted TCP checksum beyond the payload length
    send(e);
    Bytes cut = error_of(flow6(141), 40 + 20 + 100).build();
    cut.resize(14 + 40 + 8 + 40 + 16);             // frame ends before the quoted TCP checksum
    b.send(Frame{cut, true});
    cut.resize(14 + 40 + 8 + 40 + 5);              // odd end inside the sequence number
    b.send(Frame{cut, true});
    e = error_of(flow6(145), 60, TCP_RST);         // ACK clear: bridged on a server port
    send(e);
    e = error_of(flow6(145), 40 + 12);             // acknowledgment quoted, flags not
    send(e);
  }
  b.send(frame_of(segment6_of(flow6(140), server, TCP_ACK, 8)));
  b.run();
  r.add(b.check(title("ICMPv6 errors quoting spliced IPv6 segments rewritten, others bridged")));
  int valid = 0, total = 0;
  for (const Frame& f : b.forwarded) {
    size_t l3 = get16(f.bytes, 12) == 0x8100 ? 18 : 14;
    if (get16(f.bytes, l3 - 2) != 0x86DD || f.bytes[l3 + 6] != 58 || l3 + 40 + get16(f.bytes, l3 + 4) > f.bytes.size())
      continue;
    total++;
    valid += icmp6_checksum_ok(f.bytes);
  }
  bool checksums = valid == total && total > 10;
  printf("%-4s %s: ICMPv6 checksum of every forwarded error verifies (%d of %d)\n", checksums ? "PASS" : "FAIL", port,
         valid, total);
  r.add(checksums);

  // The whole quoted packet after the rewrite: the quoted TCP checksum verifies and the field is
  // the one the original sender used
  b.reset();
  b.add_flow(flow6(150), 0xFEDCBA98u);
  send(error_of(flow6(150), 40 + 20 + 100));
  b.run();
  bool restored = false;
  if (b.forwarded.size() == 1) {
    const Bytes& out = b.forwarded[0].bytes;
    size_t inner = 14 + 40 + 8, tcp = inner + 40;
    Tcp6Frame original = segment6_of(flow6(150), !server, TCP_ACK | TCP_PSH, 100);
    uint32_t field = get32(out, tcp + (server ? 8 : 4));
    uint32_t sent = server ? original.acknowledgment - 0xFEDCBA98u : original.sequence + 0xFEDCBA98u;
    restored = field == sent && tcp_sum6(out, inner, tcp, tcp + 120) == 0xFFFF && icmp6_checksum_ok(out);
  }
  r.add(b.check(title("whole quoted IPv6 packet")));
  printf("%-4s %s: quoted field restored to the sender's value and the quoted TCP checksum verifies\n",
         restored ? "PASS" : "FAIL", port);
  r.add(restored);
}

static std::vector<Word> lane_frame(int length, int id, int tag = 0) {
  Frame f;
  for (int i = 0; i < length; i++) f.bytes.push_back(uint8_t(i == 0 ? id : i == 1 ? tag : (id * 31 + i)));
  return to_words(f);
}

static void arbiter_cases(Results& r) {
  auto model = std::make_unique<Varbiter>();
  ArbiterBench a;
  a.m = model.get();
  a.reset();

  // Continuous forwarded traffic; local frames still get their turn within eight
  for (int i = 0; i < 400; i++) a.forward.frames.push_back(lane_frame(60 + (i % 7) * 50, i & 0x7F));
  int local_count = 0;
  for (int c = 0; c < 200000 && (!a.forward.frames.empty() || !a.local.frames.empty()); c++) {
    if (c % 700 == 0 && local_count < 30) { a.local.frames.push_back(lane_frame(60, 0x80 | local_count)); local_count++; }
    a.tx_probability = (c / 1000) % 2 ? 0.8 : 1.0;
    a.tick();
  }
  for (int i = 0; i < 20; i++) a.tick();
  int worst = 0;
  bool order_ok = true;
  for (const auto& l : a.local_starts) {
    int ahead = 0;
    for (const auto& f : a.forward_starts)
      if (f.taken >= l.offered && f.taken < l.taken) ahead++;
    worst = std::max(worst, ahead);
  }
  int forward_sent = 0, local_sent = 0;
  int next_forward = 0, next_local = 0;
  for (auto& [is_local, words] : a.sent) {
    int id = words[0].data >> 8;
    if (is_local) { local_sent++; if (id != (0x80 | next_local++)) order_ok = false; }
    else { forward_sent++; if (id != (next_forward++ & 0x7F)) order_ok = false; }
  }
  bool pass = a.errors.empty() && worst <= 8 && forward_sent == 400 && local_sent == 30 && order_ok &&
              a.events[1] == 30 && a.events[0] == 0;
  printf("%-4s arbiter: local frames wait behind at most 8 forwarded frames (worst %d), 400 + 30 frames whole and "
         "in order, 30 local sent counted\n", pass ? "PASS" : "FAIL", worst);
  for (auto& e : a.errors) printf("       %s\n", e.c_str());
  r.add(pass);

  // Backlog high drops forwarded frames whole at a boundary; local frames pass
  a.errors.clear();
  a.sent.clear();
  a.forward_starts.clear();
  a.local_starts.clear();
  a.events[0] = a.events[1] = 0;
  a.forward_dropped = 0;
  a.forward_probability = 0.7;
  for (int i = 0; i < 300; i++) a.forward.frames.push_back(lane_frame(60 + (i % 5) * 100, i & 0x7F, i % 5));
  for (int i = 0; i < 10; i++) a.local.frames.push_back(lane_frame(90, 0x80 | i));
  for (int c = 0; c < 400000 && !(a.forward.frames.empty() && a.local.frames.empty()); c++) {
    a.backlog = (c / 1500) % 3 == 1;
    a.tick();
  }
  for (int i = 0; i < 20; i++) a.tick();
  int wrong = 0, dropped = 0, sent_forward = 0;
  size_t sent_index = 0;
  std::vector<int> sent_ids;
  for (auto& [is_local, words] : a.sent)
    if (!is_local) sent_ids.push_back(words[0].data >> 8);
  // A forwarded frame is dropped only if the backlog was high while it was offered at a boundary, and sent
  // only if it was low at some point of that window.
  for (size_t i = 0; i < a.forward_starts.size(); i++) {
    bool was_sent = sent_index < sent_ids.size() && sent_ids[sent_index] == int(i & 0x7F);
    if (was_sent) { sent_index++; sent_forward++; if (!a.forward_starts[i].saw_low) wrong++; }
    else { dropped++; if (!a.forward_starts[i].saw_high) wrong++; }
  }
  bool whole = true;
  for (auto& [is_local, words] : a.sent) {
    size_t expected = is_local ? 45 : 30 + (words[0].data & 0xFF) * 50;
    if (words.size() != expected || !words.front().sof || !words.back().eof) whole = false;
  }
  bool pass2 = a.errors.empty() && wrong == 0 && dropped > 20 && sent_forward > 100 && dropped == int(a.events[0]) &&
               a.events[1] == 10 && whole && sent_forward + dropped == 300;
  printf("%-4s arbiter: backlog high drops forwarded frames whole at a boundary (%d dropped, %d sent, %llu counted), "
         "local frames still sent\n", pass2 ? "PASS" : "FAIL", dropped, sent_forward, (unsigned long long)a.events[0]);
  for (auto& e : a.errors) printf("       %s\n", e.c_str());
  r.add(pass2);
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Results r;

  // Reference CRC check value of the specification
  const char* check = "123456789";
  bool crc_ok = crc32c(reinterpret_cast<const uint8_t*>(check), 9) == 0xE3069283u;
  printf("%-4s CRC-32C check value 0xE3069283\n", crc_ok ? "PASS" : "FAIL");
  r.add(crc_ok);

  std::mt19937_64 rng(2026);
  auto client_model = std::make_unique<Vclient>();
  auto server_model = std::make_unique<Vserver>();
  auto dual_model = std::make_unique<Vdual>();
  auto dual_server_model = std::make_unique<Vdualserver>();
  ParserBench<Vclient> client(client_model.get(), false, false, "client");
  ParserBench<Vserver> server(server_model.get(), true, false, "server");
  ParserBench<Vdual> dual(dual_model.get(), false, true, "dual-stack client");
  ParserBench<Vdualserver> dual_server(dual_server_model.get(), true, true, "dual-stack server");

  if (const char* only = getenv("DATAPATH_SEED")) {
    uint64_t seed = strtoull(only, nullptr, 10);
    if (seed % 2) random_mix(server, r, "server seed", seed, 3000);
    else random_mix(client, r, "client seed", seed, 3000);
    printf("%d passed, %d failed\n", r.passed, r.failed);
    return r.failed ? 1 : 0;
  }

  directed(client, r, "client", rng);
  directed(server, r, "server", rng);
  client_cases(client, r);
  server_cases(server, r);
  line_rate(client, r, "client", TCP_ACK, true, "spliced ACKs");
  line_rate(server, r, "server", TCP_ACK, true, "spliced segments");
  line_rate(client, r, "client", TCP_ACK | TCP_FIN, true, "FIN segments (close update after the end)");
  line_rate(server, r, "server", TCP_ACK | TCP_RST, true, "RST segments (close update after the end)");
  fin_cut_through(client, r, "client");
  fin_cut_through(server, r, "server");
  line_rate(client, r, "client", TCP_SYN, false, "SYNs consumed");
  line_rate(server, r, "server", TCP_ACK, false, "missed segments bridged");
  drain_rate(client, r, "client", TCP_ACK, true, "spliced ACKs");
  drain_rate(server, r, "server", TCP_ACK, true, "spliced segments");
  drain_rate(client, r, "client", TCP_ACK | TCP_FIN, true, "FIN segments");
  drain_rate(client, r, "client", TCP_ACK, false, "missed ACKs consumed");
  drain_rate(server, r, "server", TCP_SYN, false, "server SYNs inserted");
  reset_cases(client, r, "client");
  reset_cases(server, r, "server");
  unchecked_cases(client, r, "client");
  unchecked_cases(server, r, "server");
  stacked_ipv6_version_cases(client, r, "client");
  late_summary_cases(client, r, "client");
  stacked_ipv6_version_cases(server, r, "server");
  icmp_cases(client, r, "client");
  icmp_cases(server, r, "server");
  random_mix(client, r, "client", 11, 3000);
  random_mix(server, r, "server", 12, 3000);

  dual.reset();
  dual.add_flow(flow(80), 0x00001000u);
  dual.send(frame_of(segment_of(flow(80), false, TCP_ACK, 10)));
  dual.send(frame_of(segment_of(flow(81), false, TCP_ACK, 10)));
  dual.send(Frame{ipv6_tcp_frame(), true});
  dual.run();
  r.add(dual.check("dual-stack client: IPv4 hashing with the dual-stack bucket and tag, IPv6 TCP walked"));

  // Dual-stack variant on both ports: the IPv6 walk, then the IPv4 cases again
  ipv6_cases(dual, r, "dual-stack client");
  ipv6_cases(dual_server, r, "dual-stack server");
  line_rate6(dual, r, "dual-stack client");
  line_rate6(dual_server, r, "dual-stack server");
  random_mix6(dual, r, "dual-stack client", 21, 3000);
  random_mix6(dual_server, r, "dual-stack server", 22, 3000);
  directed(dual, r, "dual-stack client", rng);
  directed(dual_server, r, "dual-stack server", rng);
  unchecked_cases(dual, r, "dual-stack client");
  unchecked_cases(dual_server, r, "dual-stack server");
  stacked_ipv6_version_cases(dual, r, "dual-stack client");
  late_summary_cases(dual, r, "dual-stack client");
  stacked_ipv6_version_cases(dual_server, r, "dual-stack server");
  icmp_cases(dual, r, "dual-stack client");
  icmp_cases(dual_server, r, "dual-stack server");
  icmpv6_cases(dual, r, "dual-stack client");
  icmpv6_cases(dual_server, r, "dual-stack server");

  arbiter_cases(r);

  // Optional soak: DATAPATH_SOAK=n adds n random runs per port with further seeds
  if (const char* soak = getenv("DATAPATH_SOAK")) {
    for (int i = 0; i < atoi(soak); i++) {
      random_mix(client, r, "client soak", 1000 + 2 * uint64_t(i), 3000);
      random_mix(server, r, "server soak", 1001 + 2 * uint64_t(i), 3000);
    }
  }

  printf("note client: %llu summaries sent before their copy in all phases, %llu outside the directed phase\n",
         (unsigned long long)client.late_summaries_total,
         (unsigned long long)(client.late_summaries_total - client.late_summaries_directed));
  printf("note dual-stack client: %llu summaries sent before their copy in all phases, %llu outside the directed phase\n",
         (unsigned long long)dual.late_summaries_total,
         (unsigned long long)(dual.late_summaries_total - dual.late_summaries_directed));
  printf("%d passed, %d failed\n", r.passed, r.failed);
  return r.failed ? 1 : 0;
}
