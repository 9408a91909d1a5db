// Unit testbench of the hold-buffer manager against the flow model's hold buffer
#include <verilated.h>

#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

#include "Vhold_manager.h"
#include "checksum.h"
#include "frames.h"
#include "hold_buffer.h"
#include "hold_sram.h"
#include "ipv6_segment_check.h"

using namespace erhu;
using namespace erhu::detail;
using hold_sram::get_bits;
using hold_sram::set_bits;

namespace {

constexpr int LINKS = 4;
constexpr uint64_t WAIT_LIMIT = 400000;
constexpr int SRAM_LATENCY = 8;

// Packed fields of the manager's ports, least significant bit first
constexpr int OP_BITS = 135;
constexpr int OP_OFFSET = 0, OP_TCP = 32, OP_PAYLOAD = 39, OP_LENGTH = 47, OP_CELL_LIST = 58, OP_CELLS = 100,
              OP_COUNT = 102, OP_TAIL = 107, OP_CONTEXT = 121, OP_KIND = 132;
constexpr int CHAIN_APPEND = 0, CHAIN_RETURN = 1, CHAIN_FREE = 2, CHAIN_REPLAY = 3, CHAIN_POP = 4;
constexpr int LANE_BITS = 20;
constexpr int ADMITTED = 0, REFUSED_RATE = 1, REFUSED_QUOTA = 2, REFUSED_CELLS = 3;
// Cases that the built manager fails, with their causes, as the README's known issues list them
const std::map<std::string, std::string> LISTED_MISSES = {};

constexpr int HC_FRAMES_WRITTEN = 0, HC_FRAMES_REPLAYED = 1, HC_CELLS_TAKEN = 2, HC_CELLS_FREED = 3;

int failures = 0;
int checks = 0;

void fail(const char* format, ...) {
  ++failures;
  if (failures > 20) return;
  va_list arguments;
  va_start(arguments, format);
  std::printf("FAIL ");
  std::vprintf(format, arguments);
  std::printf("\n");
  va_end(arguments);
}

#define EXPECT(condition, ...)       \
  do {                               \
    ++checks;                        \
    if (!(condition)) fail(__VA_ARGS__); \
  } while (0)

struct Lane {
  bool sof, eof, odd;
  uint16_t data;
};

// One held frame of a flow, as the link controller knows it
struct Held {
  HeldFrame frame;
  std::vector<uint8_t> wire;  // as streamed from the parser, padding included
};

struct Flow {
  int link = 0;
  uint32_t context = 0;
  HoldChain chain;  // the reference chain; its tail and count are the side RAM's
};

class Bench {
 public:
  explicit Bench(uint64_t seed) : random_(seed), sram_(SRAM_LATENCY) {}

  // Reset, then wait for the free list to be rebuilt. The bucket is full after a reset, at the
  // reset value of HOLD_BURST, and the case's burst applies once the free list is rebuilt.
  void reset(uint32_t rate, uint32_t burst, uint32_t quota) {
    top_.reset = 1;
    top_.hold_rate = rate;
    top_.hold_burst = 65536;
    set_quota(quota);
    idle_inputs();
    for (int i = 0; i < 4; ++i) cycle();
    top_.reset = 0;
    store_.rebuild();
    tokens_ = 65536;
    rate_ = rate;
    sram_.clear();
    uint64_t start = cycles_;
    while (top_.free_cells != kHoldCells && cycles_ - start < WAIT_LIMIT) cycle();
    uint64_t rebuild = cycles_ - start;
    EXPECT(top_.free_cells == kHoldCells, "free list not rebuilt after reset: %u cells", top_.free_cells);
    EXPECT(rebuild >= kHoldCells && rebuild <= kHoldCells + 64, "free list rebuilt in %llu cycles, not 16,384",
           (unsigned long long)rebuild);
    top_.hold_burst = burst;
    std::memset(events_, 0, sizeof events_);
    statistics_base_ = store_.statistics();
    appended_ = 0;
  }

  void set_quota(uint32_t quota) {
    uint64_t value = 0;
    for (int l = 0; l < LINKS; ++l) value |= uint64_t(quota & 0x3FFF) << (14 * l);
    top_.cell_quota = value;
    quota_ = quota;
  }

  // Admission: the result and the cells must be the model's
  int admit(Flow& flow, const Held& held) {
    const int l = flow.link;
    const uint32_t cells = hold_cells_for(held.frame.length());
    top_.admit = (top_.admit & ~(uint64_t(0x1FFF) << (13 * l))) |
                 (uint64_t(cells << 11 | held.frame.length()) << (13 * l));
    top_.admit_valid |= 1u << l;
    sampled_admit_ready_ = 0;
    wait([&] { return sampled_admit_ready_ >> l & 1; }, "admission taken");
    top_.admit_valid &= ~(1u << l);
    wait([&] { return grant_seen_ >> l & 1; }, "grant");
    grant_seen_ &= ~(1u << l);

    // The bucket is followed exactly only when it gains nothing.
    const bool rate_ok = rate_ != 0 || tokens_ >= held.frame.length();
    const uint64_t before = store_.free_count();
    const Admission expected =
        store_.admit(l, flow.chain, held.frame, 1000, quota_, rate_ok);
    const int result = int(grant_[l] >> 42 & 3);
    const int wanted = expected == Admission::Held           ? ADMITTED
                       : expected == Admission::RefusedRate  ? REFUSED_RATE
                       : expected == Admission::RefusedQuota ? REFUSED_QUOTA
                                                             : REFUSED_CELLS;
    // The manager and the model part ways at a different result, so the case stops there.
    EXPECT(result == wanted, "link %d: admission result %d, the model gives %d (free %llu, bucket %u of %u bytes)", l,
           result, wanted, (unsigned long long)before, tokens_, top_.tokens);
    if (result != wanted) throw std::runtime_error("admission result differs from the model");
    if (expected != Admission::Held) return result;
    if (rate_ == 0) tokens_ -= held.frame.length();
    const std::vector<uint16_t>& taken = flow.chain.frames.back().cells;
    for (uint32_t k = 0; k < cells; ++k) {
      uint32_t cell = uint32_t(grant_[l] >> (14 * k) & 0x3FFF);
      EXPECT(cell == taken[k], "link %d: granted cell %u is %u, the free list gives %u", l, k, cell, taken[k]);
    }
    return result;
  }

  // Admit and append, keeping the chain's tail as the side RAM does
  bool hold(Flow& flow, const Held& held) {
    previous_tail_ = flow.chain.tail;
    const uint32_t count_before = flow.chain.count;
    if (admit(flow, held) != ADMITTED) return false;
    op(flow, CHAIN_APPEND, count_before ? previous_tail_ : 0, count_before,
       uint32_t(flow.chain.frames.back().cells.size()), flow.chain.frames.back().cells,
       flow.chain.frames.back().length(), flow.chain.frames.back().payload_offset,
       flow.chain.frames.back().tcp_offset, 0);
    stream(flow.link, held.wire);
    ++appended_;
    return true;
  }

  // Admitted, but the append finds its context gone: the cells go back. The taken cells are kept
  // in a chain of their own until then.
  int admit_only(Flow& flow, const Held& held, std::vector<Flow>& taken) {
    Flow scratch{flow.link, flow.context, {}};
    int result = admit(scratch, held);
    if (result == ADMITTED) taken.push_back(scratch);
    return result;
  }

  void give_back(Flow& scratch) {
    const std::vector<uint16_t> cells = scratch.chain.frames.back().cells;
    op(scratch, CHAIN_RETURN, 0, 0, uint32_t(cells.size()), cells, 0, 0, 0, 0);
    store_.free(scratch.link, scratch.chain);
  }

  void free(Flow& flow) {
    op(flow, CHAIN_FREE, flow.chain.tail, flow.chain.count, 0, {}, 0, 0, 0, 0);
    store_.free(flow.link, flow.chain);
  }

  // The held frames as they are in the hold SRAM: header word, bytes and chunk sums
  void check_image(const Flow& flow) {
    settle();
    for (const HeldFrame& frame : flow.chain.frames) {
      std::vector<uint64_t> words = hold_words(frame);
      words.resize(1 + (frame.length() + 3) / 4);
      int wrong = 0;
      for (size_t w = 0; w < words.size(); ++w) {
        uint32_t address = uint32_t(frame.cells[w / kCellWords]) * kCellWords + uint32_t(w % kCellWords);
        auto found = sram_.memory().find(address);
        uint64_t stored = found == sram_.memory().end() ? ~uint64_t(0) : found->second;
        if (stored != words[w] && ++wrong <= 3)
          fail("link %d: word %zu of a %zu-byte frame at %06x is %09llx, the specification gives %09llx", flow.link, w,
               frame.length(), address, (unsigned long long)stored, (unsigned long long)words[w]);
        ++checks;
      }
    }
  }

  // Replay of every held frame: REPLAY, the segments taken whole, then POP with the frame's cells
  void replay(Flow& flow, uint32_t offset) {
    const int l = flow.link;
    while (!flow.chain.frames.empty()) {
      const HeldFrame& frame = flow.chain.frames.front();
      std::vector<std::vector<uint8_t>> expected = replay_segments(frame, offset);
      segments_[l].clear();
      done_[l] = false;
      op(flow, CHAIN_REPLAY, flow.chain.tail, flow.chain.count, 0, {}, 0, 0, 0, offset);
      top_.replay_ready |= 1u << l;
      wait([&] { return segments_[l].size() >= expected.size() && done_[l]; }, "replayed frame and its end");
      top_.replay_ready &= ~(1u << l);
      EXPECT(segments_[l].size() == expected.size(), "link %d: %zu segments replayed, %zu expected", l,
             segments_[l].size(), expected.size());
      for (size_t k = 0; k < expected.size() && k < segments_[l].size(); ++k) {
        const std::vector<uint8_t>& got = segments_[l][k];
        size_t differ = 0;
        while (differ < got.size() && differ < expected[k].size() && got[differ] == expected[k][differ]) ++differ;
        EXPECT(got == expected[k], "link %d: replayed segment %zu of a %zu-byte frame differs at byte %zu of %zu/%zu",
               l, k, frame.length(), differ, got.size(), expected[k].size());
      }
      const size_t ip_type = load16(&frame.bytes[12]) == kEtherTypeVlan ? 16 : 12;
      if (load16(&frame.bytes[ip_type]) == kEtherTypeIpv6) {
        for (size_t k = 0; k < segments_[l].size(); ++k) {
          const std::string problem = ipv6_segment_check::check(frame.bytes, frame.tcp_offset, frame.payload_offset, k,
                                                                offset, segments_[l][k]);
          EXPECT(problem.empty(), "link %d: IPv6 frame of %zu bytes: %s", l, frame.length(), problem.c_str());
        }
      }
      EXPECT(done_cells_[l] == frame.cells.size(), "link %d: frame done with %u cells, it has %zu", l, done_cells_[l],
             frame.cells.size());
      const uint32_t cells = uint32_t(frame.cells.size());
      const std::vector<uint16_t> list = frame.cells;
      op(flow, CHAIN_POP, flow.chain.tail, flow.chain.count, cells, list, 0, 0, 0, 0);
      store_.pop(l, flow.chain);
    }
  }

  // Counts and cells the model keeps, and the counter events unless a case checks them itself
  void check_counts(const char* where, bool events = true) {
    settle();
    EXPECT(top_.free_cells == store_.free_count(), "%s: free_cells %u, the model has %u", where, top_.free_cells,
           store_.free_count());
    for (int l = 0; l < LINKS; ++l) {
      uint32_t cells = uint32_t(top_.link_cells >> (15 * l) & 0x7FFF);
      EXPECT(cells == store_.in_use(l), "%s: link %d cells %u, the model has %u", where, l, cells, store_.in_use(l));
    }
    if (rate_ == 0) EXPECT(top_.tokens == tokens_, "%s: tokens %u, expected %u", where, top_.tokens, tokens_);
    if (!events) return;
    HoldStatistics s = store_.statistics();
    s.frames_replayed -= statistics_base_.frames_replayed;
    s.cells_taken -= statistics_base_.cells_taken;
    s.cells_freed -= statistics_base_.cells_freed;
    EXPECT(events_[HC_FRAMES_WRITTEN] == appended_, "%s: HC_FRAMES_WRITTEN %llu, expected %llu", where,
           (unsigned long long)events_[HC_FRAMES_WRITTEN], (unsigned long long)appended_);
    EXPECT(events_[HC_FRAMES_REPLAYED] == s.frames_replayed, "%s: HC_FRAMES_REPLAYED %llu, expected %llu", where,
           (unsigned long long)events_[HC_FRAMES_REPLAYED], (unsigned long long)s.frames_replayed);
    EXPECT(events_[HC_CELLS_TAKEN] == s.cells_taken, "%s: HC_CELLS_TAKEN %llu, expected %llu", where,
           (unsigned long long)events_[HC_CELLS_TAKEN], (unsigned long long)s.cells_taken);
    EXPECT(events_[HC_CELLS_FREED] == s.cells_freed, "%s: HC_CELLS_FREED %llu, expected %llu", where,
           (unsigned long long)events_[HC_CELLS_FREED], (unsigned long long)s.cells_freed);
  }

  // Every case ends with every cell back on the free list.
  void check_all_free(const char* where, bool events = true) {
    check_counts(where, events);
    EXPECT(top_.free_cells == kHoldCells, "%s: free_cells %u at the end, not 16,384", where, top_.free_cells);
  }

  uint64_t cycles() const { return cycles_; }
  void trace_sram(bool on) { sram_.trace = on; }  // print every SRAM request and answer
  std::mt19937_64& random() { return random_; }

 private:
  template <class Condition>
  void wait(Condition condition, const char* what) {
    uint64_t start = cycles_;
    while (!condition()) {
      if (cycles_ - start > WAIT_LIMIT) {
        fail("timeout after %llu cycles waiting for %s (segments %zu %zu %zu %zu, done %d%d%d%d, busy %x)",
             (unsigned long long)WAIT_LIMIT, what, segments_[0].size(), segments_[1].size(), segments_[2].size(),
             segments_[3].size(), done_[0], done_[1], done_[2], done_[3], top_.replay_busy);
        throw std::runtime_error(what);
      }
      cycle();
    }
  }

  void settle() {
    for (int i = 0; i < 3000; ++i) cycle();
  }

  void op(const Flow& flow, int kind, uint32_t tail, uint32_t count, uint32_t cells, const std::vector<uint16_t>& list,
          size_t length, uint32_t payload_offset, uint32_t tcp_offset, uint32_t offset) {
    const int l = flow.link;
    uint32_t* words = &top_.chain_op[0];
    const int base = l * OP_BITS;
    set_bits(words, base + OP_KIND, 3, uint64_t(kind));
    set_bits(words, base + OP_CONTEXT, 11, flow.context);
    set_bits(words, base + OP_TAIL, 14, tail);
    set_bits(words, base + OP_COUNT, 5, count);
    set_bits(words, base + OP_CELLS, 2, cells);
    for (uint32_t k = 0; k < 3; ++k) set_bits(words, base + OP_CELL_LIST + 14 * int(k), 14, k < list.size() ? list[k] : 0);
    set_bits(words, base + OP_LENGTH, 11, length);
    set_bits(words, base + OP_PAYLOAD, 8, payload_offset);
    set_bits(words, base + OP_TCP, 7, tcp_offset);
    set_bits(words, base + OP_OFFSET, 32, offset);
    top_.chain_valid |= 1u << l;
    sampled_chain_ready_ = 0;
    wait([&] { return sampled_chain_ready_ >> l & 1; }, "chain operation taken");
    top_.chain_valid &= ~(1u << l);
  }

  void stream(int l, const std::vector<uint8_t>& bytes) {
    std::deque<Lane>& queue = streams_[l];
    for (size_t i = 0; i < bytes.size(); i += 2) {
      Lane lane;
      lane.sof = i == 0;
      lane.eof = i + 2 >= bytes.size();
      lane.odd = lane.eof && bytes.size() % 2;
      lane.data = uint16_t(bytes[i] << 8 | (i + 1 < bytes.size() ? bytes[i + 1] : 0));
      queue.push_back(lane);
    }
  }

  void idle_inputs() {
    top_.admit_valid = 0;
    top_.chain_valid = 0;
    top_.hold_valid = 0;
    top_.replay_ready = 0;
    top_.replay_taken = 0;
    top_.request_ready = 1;
    top_.response_valid = 0;
    top_.sram_in_reset = 0;
  }

  // One core cycle: inputs for the cycle, outputs settled, transfers noted, then the edge
  void cycle() {
    // The egress reports a segment's last word a cycle after it took it.
    top_.replay_taken = taken_next_;
    taken_next_ = 0;

    // Frame words from the parsers, at random with gaps
    for (int l = 0; l < LINKS; ++l) {
      bool offer = !streams_[l].empty() && (random_() % 8 != 0);
      top_.hold_valid = offer ? (top_.hold_valid | 1u << l) : (top_.hold_valid & ~(1u << l));
      if (offer) {
        const Lane& lane = streams_[l].front();
        uint64_t value = uint64_t(lane.sof) << 19 | uint64_t(lane.eof) << 18 | uint64_t(lane.odd) << 17 |
                         uint64_t(1) << 16 | lane.data;
        set_bits(&top_.hold_word[0], LANE_BITS * l, LANE_BITS, value);
      }
    }

    // SRAM answers in order after its latency
    top_.response_valid = sram_.answer(cycles_, &top_.response[0]);
    top_.request_ready = random_() % 16 != 0;

    top_.clk = 0;
    top_.eval();

    // Transfers of this cycle
    sampled_admit_ready_ = top_.admit_ready & top_.admit_valid;
    sampled_chain_ready_ = top_.chain_ready & top_.chain_valid;
    for (int l = 0; l < LINKS; ++l) {
      if ((top_.hold_valid >> l & 1) && (top_.hold_ready >> l & 1)) streams_[l].pop_front();
      if (top_.grant_valid >> l & 1) {
        grant_[l] = top_.grant;
        grant_seen_ |= 1u << l;
      }
      if (top_.frame_done >> l & 1) {
        done_[l] = true;
        done_cells_[l] = top_.frame_done_cells;
      }
    }
    for (int l = 0; l < LINKS; ++l) {
      if (!((top_.replay_valid >> l & 1) && (top_.replay_ready >> l & 1))) continue;
      uint32_t word = uint32_t(get_bits(&top_.replay_word[0], LANE_BITS * l, LANE_BITS));
      if (word >> 19 & 1) building_[l].clear();
      building_[l].push_back(uint8_t(word >> 8));
      if (!(word >> 17 & 1) || !(word >> 18 & 1)) building_[l].push_back(uint8_t(word));
      if (word >> 18 & 1) {
        segments_[l].push_back(building_[l]);
        taken_next_ |= 1u << l;
      }
    }
    if (top_.request_valid && top_.request_ready) sram_.take(cycles_, &top_.request[0]);
    for (int k = 0; k < 16; ++k) events_[k] += top_.events >> k & 1;

    top_.clk = 1;
    top_.eval();
    ++cycles_;
  }

  Vhold_manager top_;
  std::mt19937_64 random_;
  HoldStore store_;
  uint64_t cycles_ = 0;
  uint32_t tokens_ = 0;
  uint32_t rate_ = 0;
  uint32_t quota_ = 4096;
  uint32_t previous_tail_ = 0;
  hold_sram::HoldSram sram_;
  std::array<std::deque<Lane>, LINKS> streams_;
  std::array<std::vector<uint8_t>, LINKS> building_;
  std::array<std::vector<std::vector<uint8_t>>, LINKS> segments_;
  std::array<uint64_t, LINKS> grant_{};
  std::array<bool, LINKS> done_{};
  std::array<uint32_t, LINKS> done_cells_{};
  uint32_t grant_seen_ = 0;
  uint32_t sampled_admit_ready_ = 0;
  uint32_t sampled_chain_ready_ = 0;
  uint32_t taken_next_ = 0;
  uint64_t events_[16] = {};
  HoldStatistics statistics_base_{};
  uint64_t appended_ = 0;
};

// A client data segment of a flow, with the VLAN tag, TCP options and IPv4 options given
Held segment(int link, uint32_t index, size_t payload, bool vlan = false, size_t tcp_options = 0,
             size_t ip_options = 0) {
  TcpFields fields;
  fields.destination_mac = mac_address(0x020000002000 + uint64_t(link));
  fields.source_mac = mac_address(0x020000001000 + index);
  fields.vlan_valid = vlan;
  fields.vlan_tci = 0x0123;
  fields.source_address = ipv4_address(0xC6330000 + index);
  fields.destination_address = ipv4_address(0xCB00710A + uint32_t(link));
  fields.source_port = uint16_t(40000 + index);
  fields.destination_port = 80;
  fields.sequence_number = 0x10000000u * uint32_t(link) + 977 * index;
  fields.acknowledgment_number = 0xABCDEF01u + index;
  fields.flags = kTcpAck | kTcpPsh;
  fields.window = 29200;
  fields.identification = uint16_t(0xFFF0 + index);
  for (size_t i = 0; i < tcp_options; i += 4) fields.extra_options.insert(fields.extra_options.end(), {1, 1, 1, 1});
  for (size_t i = 0; i < payload; ++i) fields.payload.push_back(uint8_t(index * 31 + i * 7));
  Frame frame = build_tcp_frame(fields);
  if (ip_options) {
    const size_t ip = vlan ? 18 : 14;
    frame.bytes.insert(frame.bytes.begin() + long(ip + 20), ip_options, 1);
    frame.bytes[ip] = uint8_t(0x45 + ip_options / 4);
    store16(&frame.bytes[ip + 2], uint16_t(load16(&frame.bytes[ip + 2]) + ip_options));
    store16(&frame.bytes[ip + 10], 0);
    store16(&frame.bytes[ip + 10], uint16_t(~fold(add_words(0, &frame.bytes[ip], 20 + ip_options))));
  }
  Held held;
  const size_t ip = vlan ? 18 : 14;
  held.frame.tcp_offset = uint32_t(ip + size_t(frame.bytes[ip] & 0xF) * 4);
  held.frame.payload_offset = held.frame.tcp_offset + uint32_t(frame.bytes[held.frame.tcp_offset + 12] >> 4) * 4;
  held.frame.bytes = frame.bytes;
  held.wire = frame.bytes;
  if (held.wire.size() < 60) held.wire.resize(60, 0);
  return held;
}

// An IPv6 client data segment. Extension headers of extension_bytes (a multiple of 8) lie between
// the IPv6 header and TCP: a hop-by-hop header of 8 bytes, then destination options for the rest,
// each padded with one PadN option.
Held segment6(int link, uint32_t index, size_t payload, bool vlan, size_t extension_bytes, size_t tcp_options = 0) {
  TcpFields fields;
  fields.destination_mac = mac_address(0x020000002000 + uint64_t(link));
  fields.source_mac = mac_address(0x020000001000 + index);
  fields.vlan_valid = vlan;
  fields.vlan_tci = 0x0456;
  fields.ipv6 = true;
  fields.source_address = ipv6_address({0x2001, 0x0db8, 0, 0, 0, 0, 0x00c6, uint16_t(index)});
  fields.destination_address = ipv6_address({0x2001, 0x0db8, 1, 0, 0, 0, 0, uint16_t(0x20 + link)});
  fields.source_port = uint16_t(41000 + index);
  fields.destination_port = 443;
  fields.sequence_number = 0x20000000u * uint32_t(link) + 7919 * index;
  fields.acknowledgment_number = 0x13579BDFu + index;
  fields.flags = kTcpAck | kTcpPsh;
  fields.window = 28960;
  for (size_t i = 0; i < tcp_options; i += 4) fields.extra_options.insert(fields.extra_options.end(), {1, 1, 1, 1});
  for (size_t i = 0; i < payload; ++i) fields.payload.push_back(uint8_t(index * 17 + i * 5));
  Frame frame = build_tcp_frame(fields);

  const size_t ip = vlan ? 18 : 14;
  if (extension_bytes) {
    std::vector<uint8_t> headers(extension_bytes, 0);
    headers[0] = extension_bytes > 8 ? 60 : 6;
    headers[2] = 1;
    headers[3] = 4;
    if (extension_bytes > 8) {
      headers[8] = 6;
      headers[9] = uint8_t((extension_bytes - 8) / 8 - 1);
      headers[10] = 1;
      headers[11] = uint8_t(extension_bytes - 8 - 4);
    }
    frame.bytes.insert(frame.bytes.begin() + long(ip + 40), headers.begin(), headers.end());
    frame.bytes[ip + 6] = 0;
    store16(&frame.bytes[ip + 4], uint16_t(load16(&frame.bytes[ip + 4]) + extension_bytes));
  }
  Held held;
  held.frame.tcp_offset = uint32_t(ip + 40 + extension_bytes);
  held.frame.payload_offset = held.frame.tcp_offset + uint32_t(frame.bytes[held.frame.tcp_offset + 12] >> 4) * 4;
  held.frame.bytes = frame.bytes;
  held.wire = frame.bytes;
  if (held.wire.size() < 60) held.wire.resize(60, 0);
  return held;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  bool trace = false;
  for (int i = 1; i < argc; ++i) {
    if (std::string(argv[i]) == "--seed" && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 0);
    if (std::string(argv[i]) == "--trace") trace = true;
  }
  Bench bench(seed);
  bench.trace_sram(trace);

  // Cases that the built manager fails, each with its cause. They still run and print their
  // failures, but do not fail the run; one that passes does, so that the list is kept exact.
  const std::map<std::string, std::string>& listed_misses = LISTED_MISSES;

  int cases = 0, passed = 0, missed = 0;
  auto run = [&](const char* name, auto body) {
    int before = failures;
    ++cases;
    try {
      body();
    } catch (const std::exception& error) {
      fail("%s stopped: %s", name, error.what());
    }
    auto listed = listed_misses.find(name);
    bool clean = failures == before;
    if (listed != listed_misses.end()) {
      if (clean) {
        fail("%s passes but is listed as a miss", name);
      } else {
        failures = before;
        ++missed;
        std::printf("MISS %s, listed: %s\n", name, listed->second.c_str());
        return;
      }
    }
    if (clean) ++passed;
    std::printf("%s %s (%llu cycles)\n", clean ? "PASS" : "FAIL", name, (unsigned long long)bench.cycles());
  };

  // Frames of each shape held on each link, their words in the SRAM, replayed byte for byte
  run("hold_and_replay", [&] {
    bench.reset(0, 65536, 4096);
    std::vector<Flow> flows(LINKS);
    for (int l = 0; l < LINKS; ++l) flows[l] = Flow{l, uint32_t(100 + l), {}};
    const std::vector<std::vector<Held>> frames = {
        {segment(0, 1, 1), segment(0, 2, 100), segment(0, 3, 1460)},
        {segment(1, 4, 1, true), segment(1, 5, 1456, true, 12)},
        {segment(2, 6, 300, false, 40, 8), segment(2, 7, 129), segment(2, 8, 128)},
        {segment(3, 9, 1474, true, 0, 0), segment(3, 10, 6)}};
    for (int l = 0; l < LINKS; ++l)
      for (const Held& held : frames[l]) EXPECT(bench.hold(flows[l], held), "link %d: frame not admitted", l);
    bench.check_counts("after the appends");
    for (auto& flow : flows) bench.check_image(flow);
    for (int l = 0; l < LINKS; ++l) bench.replay(flows[l], 0x01000000u * uint32_t(l) + 0x12345);
    bench.check_all_free("hold_and_replay");
  });

  // Chains of the four links interleave in the free list; frees and returns join its tail.
  run("interleaved_chains", [&] {
    bench.reset(0, 65536, 4096);
    std::vector<Flow> flows;
    for (int i = 0; i < 8; ++i) flows.push_back(Flow{i % LINKS, uint32_t(7 + 250 * i), {}});
    for (int round = 0; round < 4; ++round)
      for (size_t f = 0; f < flows.size(); ++f)
        bench.hold(flows[f], segment(flows[f].link, uint32_t(20 + 8 * round + f), 60 + 450 * ((round + f) % 3)));
    bench.check_counts("after the appends");
    std::vector<Flow> taken;
    bench.admit_only(flows[2], segment(2, 90, 700), taken);
    bench.check_counts("after an admission without its append");
    bench.give_back(taken.back());
    bench.free(flows[1]);
    bench.free(flows[6]);
    bench.check_counts("after the frees");
    for (size_t f : {0u, 3u, 4u}) bench.check_image(flows[f]);
    bench.replay(flows[0], 7);
    bench.hold(flows[1], segment(1, 91, 1000));  // takes cells freed above
    for (size_t f = 1; f < flows.size(); ++f) bench.replay(flows[f], uint32_t(f));
    bench.check_all_free("interleaved_chains");
  });

  // Every cell taken by admissions on the four links; refusals by free cells and by quota, each
  // leaving the counts unchanged; then every cell returned.
  run("exhaustion", [&] {
    bench.reset(0xFFFF, 131071, 16383);
    std::vector<Flow> taken;
    const Held big = segment(0, 1, 1460);
    for (uint32_t i = 0; i < kHoldCells / 3; ++i) {
      Flow flow{int(i % LINKS), i % 2048, {}};
      EXPECT(bench.admit_only(flow, big, taken) == ADMITTED, "admission %u refused", i);
    }
    bench.check_counts("all but one cell taken", false);
    Flow flow{2, 5, {}};
    EXPECT(bench.admit_only(flow, big, taken) == REFUSED_CELLS, "three cells granted where one was free");
    EXPECT(bench.admit_only(flow, segment(2, 2, 10), taken) == ADMITTED, "the last cell refused");
    EXPECT(bench.admit_only(flow, segment(2, 3, 10), taken) == REFUSED_CELLS, "a cell granted from an empty free list");
    bench.set_quota(3);
    EXPECT(bench.admit_only(flow, segment(2, 4, 10), taken) == REFUSED_QUOTA, "quota not checked ahead of the cells");
    bench.set_quota(16383);
    bench.check_counts("every cell taken", false);

    // Returned into an empty free list, the first run of cells becomes its head. The runs go back
    // last first, so the new head is not the cell that the exhausted list's stale head names.
    for (auto scratch = taken.rbegin(); scratch != taken.rend(); ++scratch) bench.give_back(*scratch);
    std::vector<Flow> again;
    EXPECT(bench.admit_only(flow, big, again) == ADMITTED, "admission after the returns refused");
    for (auto& scratch : again) bench.give_back(scratch);
    bench.check_all_free("exhaustion", false);
  });

  // Counter events of cells taken and returned, with the returns back to back
  run("back_to_back_returns", [&] {
    bench.reset(0xFFFF, 131071, 4096);
    std::vector<Flow> taken;
    for (uint32_t i = 0; i < 200; ++i) {
      Flow flow{int(i % LINKS), i, {}};
      bench.admit_only(flow, segment(flow.link, i, 60 + 7 * i), taken);
    }
    bench.check_counts("after the admissions");
    for (auto& scratch : taken) bench.give_back(scratch);
    bench.check_all_free("back_to_back_returns");
  });

  // A bucket that gains nothing: full at 65,536 bytes after the reset, each admission takes the
  // frame's bytes, and a lowered burst leaves them until they are spent. 43 frames of 1,514
  // bytes leave 434, so the 44th is refused by rate and a 100-byte frame still fits.
  run("token_bucket", [&] {
    bench.reset(0, 3000, 4096);
    std::vector<Flow> taken;
    Flow flow{1, 9, {}};
    for (uint32_t i = 0; i < 43; ++i)
      EXPECT(bench.admit_only(flow, segment(1, i, 1460), taken) == ADMITTED, "frame %u refused", i);
    EXPECT(bench.admit_only(flow, segment(1, 50, 1460), taken) == REFUSED_RATE, "frame 44 not refused by rate");
    EXPECT(bench.admit_only(flow, segment(1, 51, 46), taken) == ADMITTED, "100-byte frame refused");
    bench.check_counts("after the bucket's refusal");
    for (auto& scratch : taken) bench.give_back(scratch);
    bench.check_all_free("token_bucket");
  });

  // The field checks of IPv6 replayed segments agree with the flow model's replay, and each fails
  // on a segment with one field wrong. No RTL takes part.
  run("ipv6_segment_checks", [&] {
    const std::vector<Held> frames = {segment6(0, 1, 1440, false, 0), segment6(1, 3, 300, true, 24, 12),
                                      segment6(2, 6, 1300, false, 72, 40), segment6(3, 7, 1390, true, 64)};
    for (const Held& held : frames) {
      const HeldFrame& frame = held.frame;
      const std::vector<std::vector<uint8_t>> segments = replay_segments(frame, 0x01020304);
      EXPECT(segments.size() == frame.chunks(), "%zu segments for %u chunks", segments.size(), frame.chunks());
      for (size_t k = 0; k < segments.size(); ++k) {
        const std::string problem =
            ipv6_segment_check::check(frame.bytes, frame.tcp_offset, frame.payload_offset, k, 0x01020304, segments[k]);
        EXPECT(problem.empty(), "the model's segment %zu of a %zu-byte IPv6 frame: %s", k, frame.length(),
               problem.c_str());
      }
      const size_t ip = load16(&frame.bytes[12]) == kEtherTypeVlan ? 18 : 14;
      const size_t last = segments.size() - 1;
      const std::vector<std::pair<const char*, size_t>> faults = {
          {"payload length", ip + 5}, {"header before TCP", frame.tcp_offset - 1},
          {"acknowledgment", frame.tcp_offset + 11}, {"checksum", frame.tcp_offset + 17},
          {"payload", frame.payload_offset}};
      for (const auto& fault : faults) {
        std::vector<uint8_t> wrong = segments[last];
        wrong[fault.second] ^= 0x01;
        EXPECT(!ipv6_segment_check::check(frame.bytes, frame.tcp_offset, frame.payload_offset, last, 0x01020304, wrong)
                    .empty(),
               "a segment with its %s changed passes the IPv6 field checks", fault.first);
      }
    }
  });

  // IPv6 frames of the dual-stack variant, untagged and tagged, behind extension headers, one with
  // its TCP header at byte 126, the deepest that whole extension headers allow untagged, and one of
  // 1,532 bytes: held with their chunk sums, and replayed with their extension headers and the IPv6
  // payload length of each chunk.
#ifndef IPV4_VARIANT
  run("ipv6_hold_and_replay", [&] {
    bench.reset(0, 65536, 4096);
    std::vector<Flow> flows(LINKS);
    for (int l = 0; l < LINKS; ++l) flows[l] = Flow{l, uint32_t(300 + l), {}};
    const std::vector<std::vector<Held>> frames = {
        {segment6(0, 1, 1, false, 0), segment6(0, 2, 1440, false, 0)},
        {segment6(1, 3, 300, true, 24, 12), segment6(1, 4, 129, true, 8)},
        {segment6(2, 5, 128, false, 72, 40), segment6(2, 6, 1300, false, 72, 40)},
        {segment6(3, 7, 1390, true, 64)}};
    for (int l = 0; l < LINKS; ++l)
      for (const Held& held : frames[l]) EXPECT(bench.hold(flows[l], held), "link %d: IPv6 frame not admitted", l);
    bench.check_counts("after the IPv6 appends");
    for (auto& flow : flows) bench.check_image(flow);
    for (int l = 0; l < LINKS; ++l) bench.replay(flows[l], 0x00100000u * uint32_t(l + 1) + 0x6789);
    bench.check_all_free("ipv6_hold_and_replay");
  });
#endif

  std::printf("%d checks, %d of %d cases passed, %d listed misses\n", checks, passed, cases, missed);
  std::printf("%d passed, %d failed\n", passed, cases - passed - missed);
  return failures == 0 ? 0 : 1;
}
