// Unit testbench of the splice-table lookup engine
//
// Phases: table clear after a core reset, single requests against the flow model bit for bit,
// twelve requesters against a scoreboard, ECC errors, sram resets in mid-traffic, the race of a
// lookup between its two buckets while an insert moves the flow, a near-full table with
// relocations and the stash, the aging sweep, and the lookup rate with eight busy requesters.
#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <set>
#include <string>
#include <unordered_set>
#include <vector>

#include "bench.h"
#include "splice_table.h"

using namespace lookup_tb;
using erhu::detail::AgingSweep;
using erhu::detail::SpliceOp;
using erhu::detail::SpliceResponse;
using erhu::detail::SpliceTable;
using erhu::detail::Tuple;

namespace {

constexpr double kCoreHz = 90e6;
constexpr double kTargetLookupsPerSecond = 11.9e6;

Tuple model_tuple(const Flow& flow) {
  Tuple tuple;
  for (int i = 0; i < 8; ++i) {
    tuple.client_address[i] = uint8_t(flow.client_high >> (56 - 8 * i));
    tuple.client_address[8 + i] = uint8_t(flow.client_low >> (56 - 8 * i));
    tuple.server_address[i] = uint8_t(flow.server_high >> (56 - 8 * i));
    tuple.server_address[8 + i] = uint8_t(flow.server_low >> (56 - 8 * i));
  }
  tuple.ipv6 = kDualStack && (flow.client_high || flow.server_high || flow.client_low >> 32 || flow.server_low >> 32);
  tuple.client_port = flow.client_port;
  tuple.server_port = flow.server_port;
  return tuple;
}

SpliceOp model_op(int op) {
  switch (op) {
    case kLookupFin: return SpliceOp::LookupFin;
    case kLookupRst: return SpliceOp::LookupRst;
    case kInsert: return SpliceOp::Insert;
    case kDelete: return SpliceOp::Delete;
    default: return SpliceOp::Lookup;
  }
}

const char* op_name(int op) {
  static const char* names[] = {"lookup", "lookup-fin", "lookup-rst", "insert", "delete"};
  return names[op];
}

// Lets registered events of earlier answers arrive before counters are sampled
void settle(Bench& bench) {
  for (int i = 0; i < 4; ++i) bench.tick();
}

// One request on its own: issue it and wait for its answer
Answer request_now(Bench& bench, int requester, int op, FlowSet& set, int index, uint32_t offset,
                   bool from_server, uint64_t limit = 20000) {
  Answer result;
  bool answered = false;
  auto saved = bench.on_answer;
  bench.on_answer = [&](int, const Slot&, const Answer& answer) {
    result = answer;
    answered = true;
  };
  bench.issue(requester, op, set.flows[index], index, offset, from_server);
  const uint64_t end = bench.cycle + limit;
  while (!answered && bench.cycle < end) bench.tick();
  bench.on_answer = saved;
  bench.check(answered, "%s on requester %d was never answered", op_name(op), requester);
  return result;
}

// Flow state kept against the answers of concurrent requests. Requests of one flow never overlap.
struct Scoreboard {
  Bench& bench;
  FlowSet& set;
  bool errors_allowed = false;
  std::set<int> retired;
  uint64_t lookups = 0, hits = 0, inserts = 0, refused = 0, errors = 0, misses_present = 0;

  uint64_t reset_cycle = ~uint64_t(0);
  uint64_t longest = 0;

  Scoreboard(Bench& b, FlowSet& s) : bench(b), set(s) {}

  // At the first cycle of an sram reset every accepted request is retired, except the one whose
  // answer leaves in that cycle, which keeps the status decided before the reset.
  void retire_all() {
    reset_cycle = bench.cycle;
    for (int r = 0; r < kRequesters; ++r)
      if (bench.slots[r].valid && bench.slots[r].accepted) retired.insert(r);
  }

  void answer(int requester, const Slot& slot, const Answer& answer) {
    Flow& flow = set.flows[slot.flow];
    longest = std::max(longest, bench.cycle - slot.issued);
    if (bench.cycle == reset_cycle) retired.erase(requester);
    flow.busy = false;
    // KC_LOOKUPS and KC_HITS count plain lookups; a close update follows one in the parser.
    const bool lookup_kind = slot.op == kLookup;
    if (lookup_kind) ++lookups;
    if (answer.status == kError) {
      ++errors;
      bench.check(errors_allowed || retired.count(requester), "%s of flow %d answered an error",
                  op_name(slot.op), slot.flow);
      retired.erase(requester);
      flow.unknown = true;
      return;
    }
    bench.check(!retired.count(requester), "requester %d retired by an sram reset answered %d", requester,
                answer.status);
    retired.erase(requester);
    if (lookup_kind && answer.status == kHit) ++hits;
    if (slot.op == kInsert && answer.status == kHit) ++inserts;
    if (slot.op == kInsert && answer.status == kRefused) ++refused;

    if (flow.unknown) {
      flow.unknown = false;
      if (slot.op == kLookup || slot.op == kLookupFin || slot.op == kLookupRst) {
        flow.present = answer.status == kHit;
        flow.offset = answer.offset;
        flow.close = answer.close;
      } else if (slot.op == kInsert) {
        flow.present = answer.status == kHit;
        flow.offset = slot.offset;
        flow.close = 0;
      } else {
        flow.present = false;
      }
      return;
    }

    switch (slot.op) {
      case kLookup:
      case kLookupFin:
      case kLookupRst:
        if (flow.present) {
          const uint8_t close = uint8_t(flow.close | close_bits(slot.op, slot.from_server));
          if (answer.status != kHit) ++misses_present;
          bench.check(answer.status == kHit && answer.offset == flow.offset && answer.close == close,
                      "%s of present flow %d: status %d offset %08x close %d, expected hit %08x %d",
                      op_name(slot.op), slot.flow, answer.status, answer.offset, answer.close, flow.offset, close);
          flow.close = close;
        } else {
          bench.check(answer.status == kMiss && answer.offset == 0 && answer.close == 0,
                      "%s of absent flow %d: status %d", op_name(slot.op), slot.flow, answer.status);
        }
        break;
      case kInsert:
        if (answer.status == kHit) {
          bench.check(answer.offset == slot.offset && answer.close == 0, "insert of flow %d answered %08x %d",
                      slot.flow, answer.offset, answer.close);
          flow.present = true;
          flow.offset = slot.offset;
          flow.close = 0;
        } else {
          bench.check(answer.status == kRefused && !flow.present && answer.offset == 0,
                      "insert of flow %d (present %d) answered status %d", slot.flow, flow.present, answer.status);
        }
        break;
      default:
        bench.check(answer.status == (flow.present ? kHit : kMiss) && answer.offset == 0 && answer.close == 0,
                    "delete of flow %d (present %d) answered status %d", slot.flow, flow.present, answer.status);
        flow.present = false;
        break;
    }
  }
};

// Random requests from the requesters in mask, one per flow at a time
struct Traffic {
  double rate = 0.5;
  int present_lookup = 50, present_fin = 8, present_rst = 4, present_insert = 8, present_delete = 30;
  int absent_insert = 70, absent_lookup = 20, absent_delete = 10;
  uint16_t mask = 0xFFF;
  size_t first_flow = 0;   // flows drawn from [first_flow, set size)
};

void issue_random(Bench& bench, FlowSet& set, const Traffic& traffic, int requester) {
  std::uniform_int_distribution<size_t> pick(traffic.first_flow, set.flows.size() - 1);
  for (int attempt = 0; attempt < 8; ++attempt) {
    const int index = int(pick(bench.rng));
    Flow& flow = set.flows[index];
    if (flow.busy) continue;
    int op;
    const int roll = int(bench.rng() % 100);
    if (flow.present || flow.unknown) {
      op = roll < traffic.present_lookup ? kLookup
           : roll < traffic.present_lookup + traffic.present_fin ? kLookupFin
           : roll < traffic.present_lookup + traffic.present_fin + traffic.present_rst ? kLookupRst
           : roll < 100 - traffic.present_delete ? kInsert
                                                 : kDelete;
    } else {
      op = roll < traffic.absent_insert ? kInsert : roll < traffic.absent_insert + traffic.absent_lookup ? kLookup : kDelete;
    }
    flow.busy = true;
    bench.issue(requester, op, flow, index, uint32_t(bench.rng()), bench.rng() & 1);
    return;
  }
}

void run_traffic(Bench& bench, FlowSet& set, const Traffic& traffic, uint64_t cycles,
                 const std::function<void()>& each_cycle = nullptr) {
  std::uniform_real_distribution<double> chance(0.0, 1.0);
  const uint64_t end = bench.cycle + cycles;
  while (bench.cycle < end) {
    for (int r = 0; r < kRequesters; ++r)
      if (((traffic.mask >> r) & 1) && !bench.slots[r].valid && chance(bench.rng) < traffic.rate)
        issue_random(bench, set, traffic, r);
    if (each_cycle) each_cycle();
    bench.tick();
  }
}

// Where a flow sits in the table, by the backdoor
struct Location {
  bool found = false;
  uint32_t bucket = 0;
  int way = 0;
};

Location locate(Bench& bench, const Flow& flow) {
  for (uint32_t bucket : {flow.bucket, alternate(flow.bucket, flow.tag)}) {
    const uint64_t header = bench.load(bench.header_address(bucket));
    for (int way = 0; way < kWays; ++way) {
      const uint32_t field = uint32_t(header >> (12 * way)) & 0xFFF;
      if (!(field >> 11) || ((field >> 4) & 0x7F) != flow.tag) continue;
      uint64_t words[kEntryWords];
      bench.load_entry(bucket, way, words);
      if (flow.held_in(words)) return Location{true, bucket, way};
    }
  }
  return Location{};
}

// Table against the scoreboard: every valid way holds a known flow in one of its buckets, with its
// offset and close bits, once. Flows not in the table are looked up through the engine, which
// finds them in the stash. Flows that may have sat in a bucket invalidated after an sram reset
// are dropped.
void audit(Bench& bench, FlowSet& set, const std::unordered_set<uint32_t>& invalidated, const char* phase) {
  std::vector<int> seen(set.flows.size(), 0);
  uint64_t ways = 0;
  int bad_headers = 0;
  for (uint32_t bucket = 0; bucket < kBuckets; ++bucket) {
    uint64_t header = bench.sram.data(bench.header_address(bucket));
    if (bench.ecc.decode(header, bench.sram.check(bench.header_address(bucket))) != Secded::Result::Clean) {
      ++bad_headers;
      continue;
    }
    if (header >> 60) bench.check(false, "%s: header of bucket %05x has bits 63:60 set", phase, bucket);
    for (int way = 0; way < kWays; ++way) {
      const uint32_t field = uint32_t(header >> (12 * way)) & 0xFFF;
      if (!(field >> 11)) continue;
      ++ways;
      uint64_t words[kEntryWords];
      bench.load_entry(bucket, way, words);
      const uint64_t word1 = words[kEntryWords - 1];
      const int index = set.find(words);
      if (index < 0) {
        bench.check(false, "%s: bucket %05x way %d holds an unknown tuple", phase, bucket, way);
        continue;
      }
      Flow& flow = set.flows[index];
      ++seen[index];
      bool placed = ((field >> 4) & 0x7F) == flow.tag &&
                    (bucket == flow.bucket || bucket == alternate(flow.bucket, flow.tag));
      if (!placed) bench.check(false, "%s: flow %d in bucket %05x way %d with tag %02x", phase, index, bucket, way,
                               (field >> 4) & 0x7F);
      if (flow.unknown) {
        flow.unknown = false;
        flow.present = true;
        flow.offset = uint32_t(word1);
        flow.close = uint8_t(field & 3);
      } else if (!flow.present || flow.offset != uint32_t(word1) || flow.close != (field & 3)) {
        bench.check(false, "%s: flow %d in bucket %05x way %d: present %d offset %08x close %d, table %08x %d", phase,
                    index, bucket, way, flow.present, flow.offset, flow.close, uint32_t(word1), field & 3);
      }
    }
  }
  bench.check(bad_headers == 0, "%s: %d headers with check-bit errors", phase, bad_headers);

  // Flows the table does not hold
  int stashed = 0;
  for (size_t i = 0; i < set.flows.size(); ++i) {
    Flow& flow = set.flows[i];
    if (seen[i] > 1) bench.check(false, "%s: flow %zu held %d times", phase, i, seen[i]);
    if (seen[i] || (!flow.present && !flow.unknown)) continue;
    const Answer answer = request_now(bench, 0, kLookup, set, int(i), 0, false);
    const bool lost = invalidated.count(flow.bucket) || invalidated.count(alternate(flow.bucket, flow.tag));
    if (answer.status == kHit) {
      ++stashed;
      bench.check(flow.unknown || (answer.offset == flow.offset && answer.close == flow.close),
                  "%s: stashed flow %zu answered %08x %d, expected %08x %d", phase, i, answer.offset, answer.close,
                  flow.offset, flow.close);
      flow.present = true;
      flow.offset = answer.offset;
      flow.close = answer.close;
    } else {
      bench.check(flow.unknown || lost, "%s: present flow %zu is neither in the table nor in the stash", phase, i);
      flow.present = false;
    }
    flow.unknown = false;
  }
  bench.check(stashed <= 16, "%s: %d flows answered from a 16-entry stash", phase, stashed);
  bench.check(true, "");
  std::printf("  %s audit: %llu ways in use, %d flows in the stash\n", phase, (unsigned long long)ways, stashed);
}

// ------------------------------------------------------------------------------------------------
// Table clear after a core reset, with an sram reset in the middle of it

void phase_clear(Bench& bench) {
  std::printf("clear after core reset\n");
  for (uint32_t address = 0; address < SramModel::kWords; ++address)
    bench.sram.store(address, bench.rng(), uint8_t(bench.rng()));
  bench.reset_engine();
  for (uint32_t i = 0; i < kBuckets / 131072 * 60000 + (kBuckets < 131072 ? 30000 : 0); ++i) bench.tick();
  bench.check(bench.top->request_ready == 0, "requests accepted during the clear");
  bench.sram_in_reset = true;
  for (int i = 0; i < 200; ++i) bench.tick();
  bench.sram_in_reset = false;
  const uint64_t start = bench.cycle;
  const bool ready = bench.wait_ready(400000);
  bench.check(ready, "engine not ready after the clear");
  int dirty = 0;
  for (uint32_t bucket = 0; bucket < kBuckets; ++bucket) {
    const uint32_t address = bench.header_address(bucket);
    if (bench.sram.data(address) != 0 || bench.sram.check(address) != 0) ++dirty;
  }
  bench.check(dirty == 0, "%d headers not cleared", dirty);
  std::printf("  clear took %llu cycles after the sram reset\n", (unsigned long long)(bench.cycle - start));
}

// ------------------------------------------------------------------------------------------------
// One request at a time against the flow model: responses and the table image bit for bit

void compare_image(Bench& bench, const SpliceTable& model, const char* phase) {
  int differences = 0;
  for (uint32_t bucket = 0; bucket < kBuckets; ++bucket) {
    const uint32_t header_address = bench.header_address(bucket);
    uint64_t header = bench.sram.data(header_address);
    const bool clean = bench.ecc.decode(header, bench.sram.check(header_address)) == Secded::Result::Clean;
    if (!clean || header != model.word(header_address)) {
      if (++differences <= 5)
        bench.check(false, "%s: header %05x is %016llx, model %016llx", phase, bucket, (unsigned long long)header,
                    (unsigned long long)model.word(header_address));
      continue;
    }
    for (int way = 0; way < kWays; ++way) {
      if (!((header >> (12 * way + 11)) & 1)) continue;
      for (int word = 0; word < kEntryWords; ++word) {
        const uint32_t address = bench.entry_address(bucket, way) + word;
        if (bench.sram.data(address) != model.word(address) ||
            bench.sram.check(address) != bench.ecc.check(bench.sram.data(address))) {
          if (++differences <= 5)
            bench.check(false, "%s: entry word %06x differs from the model", phase, address);
        }
      }
    }
  }
  bench.check(differences == 0, "%s: %d words differ from the model", phase, differences);
}

void phase_model(Bench& bench) {
  std::printf("single requests against the flow model\n");
  SpliceTable model(kDualStack);
  FlowSet set;
  settle(bench);
  uint64_t events_before[kEvents];
  std::memcpy(events_before, bench.events, sizeof(events_before));

  // A closed group of eight buckets with three tags, so buckets fill, residents find no free
  // alternate, the stash fills and inserts are refused. Tags repeat, which gives false tag
  // matches and flows hidden behind a twin in their first bucket.
  const uint32_t base = uint32_t(bench.rng()) & (kBuckets - 1);
  uint8_t tags[3];
  for (int i = 0; i < 3; ++i) tags[i] = uint8_t((bench.rng() % 127) + 1);
  while (tags[1] == tags[0]) tags[1] = uint8_t((tags[1] + 1) & 0x7F);
  while (tags[2] == tags[0] || tags[2] == tags[1]) tags[2] = uint8_t((tags[2] + 1) & 0x7F);
  std::vector<uint32_t> group;
  for (int bits = 0; bits < 8; ++bits) {
    uint32_t bucket = base;
    for (int i = 0; i < 3; ++i)
      if ((bits >> i) & 1) bucket ^= tag_mix(tags[i]);
    group.push_back(bucket & (kBuckets - 1));
  }
  for (int i = 0; i < 90; ++i) set.add(bench.rng, group[bench.rng() % 8], tags[bench.rng() % 3], true);
  const size_t dense = set.flows.size();
  for (int i = 0; i < 300; ++i) set.add(bench.rng, uint32_t(bench.rng()) & (kBuckets - 1), uint8_t(bench.rng() & 0x7F));

  int mismatches = 0;
  for (int n = 0; n < 8000; ++n) {
    const int index = n % 3 == 2 ? int(dense + bench.rng() % (set.flows.size() - dense)) : int(bench.rng() % dense);
    const int roll = int(bench.rng() % 100);
    const int op = roll < 40 ? kInsert : roll < 62 ? kLookup : roll < 70 ? kLookupFin : roll < 75 ? kLookupRst : kDelete;
    const uint32_t offset = uint32_t(bench.rng());
    const bool from_server = bench.rng() & 1;
    const Flow& flow = set.flows[index];
    const SpliceResponse expected =
        model.request(model_op(op), from_server, flow.bucket, flow.tag, model_tuple(flow), offset);
    const Answer answer = request_now(bench, n % kRequesters, op, set, index, offset, from_server);
    const bool same = answer.status == int(expected.status) && answer.offset == expected.offset &&
                      answer.close == expected.close;
    if (!same) ++mismatches;
    bench.check(same, "request %d: %s of flow %d answered %d %08x %d, model %d %08x %d", n, op_name(op), index,
                answer.status, answer.offset, answer.close, int(expected.status), expected.offset, expected.close);
    if (n % 1000 == 999) compare_image(bench, model, "model phase");
  }
  compare_image(bench, model, "model phase");
  for (int i = 0; i < 4; ++i) bench.tick();

  // Counters against the model's statistics
  const auto& statistics = model.statistics();
  auto delta = [&](int event) { return bench.events[event] - events_before[event]; };
  // The engine counts plain lookups only; in the parser a close update follows one.
  const uint64_t plain_lookups = statistics.lookups - statistics.close_updates;
  const uint64_t plain_hits = statistics.hits - statistics.close_update_hits;
  bench.check(delta(kLookups) == plain_lookups, "KC_LOOKUPS %llu, model %llu",
              (unsigned long long)delta(kLookups), (unsigned long long)plain_lookups);
  bench.check(delta(kHits) == plain_hits, "KC_HITS %llu, model %llu", (unsigned long long)delta(kHits),
              (unsigned long long)plain_hits);
  bench.check(delta(kInserts) == statistics.inserts, "KC_INSERTS %llu, model %llu",
              (unsigned long long)delta(kInserts), (unsigned long long)statistics.inserts);
  bench.check(delta(kInsertRefused) == statistics.insert_refused, "KC_INSERT_REFUSED %llu, model %llu",
              (unsigned long long)delta(kInsertRefused), (unsigned long long)statistics.insert_refused);
  bench.check(delta(kRelocations) == statistics.relocations, "KC_RELOCATIONS %llu, model %llu",
              (unsigned long long)delta(kRelocations), (unsigned long long)statistics.relocations);
  bench.check(delta(kStashInserts) == statistics.stash_inserts, "KC_STASH_INSERTS %llu, model %llu",
              (unsigned long long)delta(kStashInserts), (unsigned long long)statistics.stash_inserts);
  bench.check(statistics.placed_by_rule[2] > 0 && statistics.placed_by_rule[3] > 0 && statistics.stash_inserts > 0 &&
                  statistics.insert_refused > 0 && statistics.false_tag_matches > 0,
              "model phase did not reach both relocation rules, the stash, refusals and false tag matches");
  std::printf("  %d mismatches; relocations %llu (one step %llu, two steps %llu), stash inserts %llu, refused %llu, "
              "false tag matches %llu\n",
              mismatches, (unsigned long long)statistics.relocations, (unsigned long long)statistics.placed_by_rule[2],
              (unsigned long long)statistics.placed_by_rule[3], (unsigned long long)statistics.stash_inserts,
              (unsigned long long)statistics.insert_refused, (unsigned long long)statistics.false_tag_matches);
}

// ------------------------------------------------------------------------------------------------
// Twelve requesters against the scoreboard

void check_events(Bench& bench, const Scoreboard& board, const uint64_t* before, const char* phase) {
  auto delta = [&](int event) { return bench.events[event] - before[event]; };
  bench.check(delta(kLookups) == board.lookups, "%s: KC_LOOKUPS %llu, answers %llu", phase,
              (unsigned long long)delta(kLookups), (unsigned long long)board.lookups);
  bench.check(delta(kHits) == board.hits, "%s: KC_HITS %llu, answers %llu", phase, (unsigned long long)delta(kHits),
              (unsigned long long)board.hits);
  bench.check(delta(kInserts) == board.inserts, "%s: KC_INSERTS %llu, answers %llu", phase,
              (unsigned long long)delta(kInserts), (unsigned long long)board.inserts);
  bench.check(delta(kInsertRefused) == board.refused, "%s: KC_INSERT_REFUSED %llu, answers %llu", phase,
              (unsigned long long)delta(kInsertRefused), (unsigned long long)board.refused);
  bench.check(delta(kErrors) == board.errors, "%s: KC_ERRORS %llu, answers %llu", phase,
              (unsigned long long)delta(kErrors), (unsigned long long)board.errors);
}

void phase_concurrent(Bench& bench, FlowSet& set) {
  std::printf("twelve requesters against the scoreboard\n");
  // Flows spread over the table, and a crowd sharing 64 buckets and 8 tags so requests collide
  // and tags match falsely
  for (int i = 0; i < 20000; ++i) set.add(bench.rng, uint32_t(bench.rng()) & (kBuckets - 1), uint8_t(bench.rng() & 0x7F));
  const uint32_t base = uint32_t(bench.rng()) & (kBuckets - 1);
  const size_t crowd = set.flows.size();
  for (int i = 0; i < 400; ++i)
    set.add(bench.rng, (base + uint32_t(bench.rng() % 64)) & (kBuckets - 1), uint8_t(bench.rng() % 8), true);

  Scoreboard board(bench, set);
  settle(bench);
  uint64_t before[kEvents];
  std::memcpy(before, bench.events, sizeof(before));
  bench.on_answer = [&](int r, const Slot& slot, const Answer& answer) { board.answer(r, slot, answer); };
  Traffic traffic;
  traffic.rate = 0.3;
  run_traffic(bench, set, traffic, 300000);
  // Then every request on the crowd, so writers and lookups meet on one bucket all the time
  traffic.first_flow = crowd;
  traffic.rate = 0.5;
  run_traffic(bench, set, traffic, 200000);
  bench.check(bench.drain(100000), "concurrent phase did not drain");
  check_events(bench, board, before, "concurrent phase");
  bench.check(board.misses_present == 0, "%llu lookups missed a present flow", (unsigned long long)board.misses_present);
  std::printf("  %llu answers, %llu lookups, %llu hits, %llu inserts, %llu refused\n",
              (unsigned long long)bench.answers, (unsigned long long)board.lookups, (unsigned long long)board.hits,
              (unsigned long long)board.inserts, (unsigned long long)board.refused);
  bench.on_answer = nullptr;
  audit(bench, set, {}, "concurrent phase");
}

// ------------------------------------------------------------------------------------------------
// Check-bit errors on the path of a lookup

void phase_ecc(Bench& bench, FlowSet& set) {
  std::printf("check-bit errors\n");
  settle(bench);
  const uint64_t corrected_before = bench.events[kEccCorrected];
  const uint64_t errors_before = bench.events[kErrors];
  int injected = 0, doubles = 0, fin_rewrites = 0;
  for (size_t i = 0; i < set.flows.size() && (injected < 300 || doubles < 60 || fin_rewrites < 30); ++i) {
    Flow& flow = set.flows[(i * 7919) % set.flows.size()];
    const int index = int((i * 7919) % set.flows.size());
    if (!flow.present) continue;
    const Location location = locate(bench, flow);
    if (!location.found) continue;
    std::vector<uint32_t> path{bench.header_address(flow.bucket)};
    if (location.bucket != flow.bucket) path.push_back(bench.header_address(location.bucket));
    for (int word = 0; word < kEntryWords; ++word)
      path.push_back(bench.entry_address(location.bucket, location.way) + uint32_t(word));

    if (injected < 300) {
      // One flipped bit anywhere on the path is corrected.
      const uint32_t address = path[bench.rng() % path.size()];
      const int bit = int(bench.rng() % 72);
      bench.sram.flip(address, bit);
      const Answer answer = request_now(bench, int(i % kRequesters), kLookup, set, index, 0, false);
      bench.check(answer.status == kHit && answer.offset == flow.offset && answer.close == flow.close,
                  "lookup with bit %d of word %06x flipped answered %d", bit, address, answer.status);
      bench.sram.flip(address, bit);
      ++injected;
    } else if (doubles < 60) {
      // Two flipped bits in one word are an error.
      const uint32_t address = path[bench.rng() % path.size()];
      const int first = int(bench.rng() % 72);
      const int second = (first + 1 + int(bench.rng() % 71)) % 72;
      bench.sram.flip(address, first);
      bench.sram.flip(address, second);
      const Answer answer = request_now(bench, int(i % kRequesters), kLookup, set, index, 0, false);
      bench.check(answer.status == kError && answer.offset == 0, "lookup with bits %d and %d of word %06x flipped "
                  "answered %d", first, second, address, answer.status);
      bench.sram.flip(address, first);
      bench.sram.flip(address, second);
      ++doubles;
    } else if (flow.close != 3) {
      // A close-bit write stores the corrected header.
      const uint32_t address = bench.header_address(location.bucket);
      const int bit = int(bench.rng() % 72);
      bench.sram.flip(address, bit);
      const bool from_server = flow.close & 1;
      const Answer answer = request_now(bench, int(i % kRequesters), kLookupFin, set, index, 0, from_server);
      flow.close = uint8_t(flow.close | (from_server ? 2 : 1));
      bench.check(answer.status == kHit && answer.close == flow.close, "FIN with header bit %d flipped answered %d",
                  bit, answer.status);
      uint64_t header = bench.sram.data(address);
      bench.check(bench.ecc.decode(header, bench.sram.check(address)) == Secded::Result::Clean &&
                      ((header >> (12 * location.way)) & 3) == flow.close,
                  "header %06x not rewritten clean by the FIN", address);
      ++fin_rewrites;
      ++injected;
    }
  }
  settle(bench);
  const uint64_t corrected = bench.events[kEccCorrected] - corrected_before;
  bench.check(corrected == uint64_t(injected), "KC_ECC_CORRECTED %llu after %d single-bit errors",
              (unsigned long long)corrected, injected);
  bench.check(bench.events[kErrors] - errors_before == uint64_t(doubles), "KC_ERRORS %llu after %d double errors",
              (unsigned long long)(bench.events[kErrors] - errors_before), doubles);
  std::printf("  %d single-bit errors (%d rewritten by a FIN), %d double errors\n", injected, fin_rewrites, doubles);
}

// ------------------------------------------------------------------------------------------------
// sram resets in mid-traffic, with a request in the first cycle after each

void phase_sram_reset(Bench& bench, FlowSet& set) {
  std::printf("sram resets in mid-traffic\n");
  Scoreboard board(bench, set);
  settle(bench);
  uint64_t before[kEvents];
  std::memcpy(before, bench.events, sizeof(before));
  bench.on_answer = [&](int r, const Slot& slot, const Answer& answer) { board.answer(r, slot, answer); };
  std::unordered_set<uint32_t> invalidated;
  bool cleaning = false;
  bench.sram.on_write = [&](const SramModel::Request& request) {
    if (!cleaning || request.address % kWordsPerBucket != 0 || request.data[0] != 0 || request.check[0] != 0) return;
    // Flows of a cleared bucket are lost, and the scoreboard learns their state again.
    const uint32_t bucket = request.address / kWordsPerBucket;
    invalidated.insert(bucket);
    for (Flow& flow : set.flows)
      if (flow.bucket == bucket || alternate(flow.bucket, flow.tag) == bucket) flow.unknown = true;
  };
  Traffic traffic;
  traffic.rate = 0.4;
  for (int round = 0; round < 6; ++round) {
    // Traffic, then the reset at a moment when a write waits in the controller
    run_traffic(bench, set, traffic, 10000 + bench.rng() % 5000);
    for (int wait = 0; wait < 20000 && !bench.sram.write_queued(); ++wait) run_traffic(bench, set, traffic, 1);
    const bool write_queued = bench.sram.write_queued();
    bench.sram_in_reset = true;
    board.retire_all();
    const uint64_t hold = 20 + bench.rng() % 400;
    Traffic held = traffic;
    held.mask = 0x7FF;   // requester 11 stays free for the first cycle after the reset
    run_traffic(bench, set, held, hold);
    bench.check(board.retired.empty(), "round %d: %zu requests not retired during the sram reset", round,
                board.retired.size());

    // A request in the first cycle after the reset ends
    bench.sram_in_reset = false;
    const int first = 11;
    bench.check(!bench.slots[first].valid, "round %d: requester %d busy at the end of the reset", round, first);
    if (!bench.slots[first].valid) issue_random(bench, set, traffic, first);
    const uint64_t fall = bench.cycle;
    const size_t invalidated_before = invalidated.size();
    cleaning = true;
    while (bench.top->request_ready == 0 && bench.cycle < fall + 2000) run_traffic(bench, set, held, 1);
    cleaning = false;
    bench.check(bench.top->request_ready != 0, "round %d: engine not ready after the sram reset", round);
    bench.check(bench.slots[first].valid, "round %d: first request after the reset answered before the engine "
                "was ready", round);
    bench.check(invalidated.size() - invalidated_before <= 8, "round %d: %zu buckets invalidated", round,
                invalidated.size() - invalidated_before);
    std::printf("  round %d: held %llu cycles%s, ready %llu cycles after, %zu buckets invalidated\n", round,
                (unsigned long long)hold, write_queued ? " with a write queued" : "",
                (unsigned long long)(bench.cycle - fall), invalidated.size() - invalidated_before);
  }
  run_traffic(bench, set, traffic, 20000);
  bench.check(bench.drain(100000), "sram reset phase did not drain");
  check_events(bench, board, before, "sram reset phase");
  bench.on_answer = nullptr;
  bench.sram.on_write = nullptr;
  audit(bench, set, invalidated, "sram reset phase");
}

// ------------------------------------------------------------------------------------------------
// A lookup between its two bucket reads while an insert relocates the flow

bool bucket_empty(Bench& bench, uint32_t bucket) { return bench.load(bench.header_address(bucket)) == 0; }

uint8_t other_tag(Bench& bench, std::initializer_list<uint8_t> avoid) {
  for (;;) {
    const uint8_t tag = uint8_t(bench.rng() & 0x7F);
    if (std::find(avoid.begin(), avoid.end(), tag) == avoid.end()) return tag;
  }
}

void phase_race(Bench& bench, bool from_second) {
  std::printf("lookup racing a relocation of its flow from its %s bucket\n", from_second ? "second" : "first");
  FlowSet set;
  uint32_t first, second, other;
  uint8_t flow_tag, insert_tag;
  for (;;) {
    first = uint32_t(bench.rng()) & (kBuckets - 1);
    flow_tag = uint8_t(bench.rng() & 0x7F);
    insert_tag = other_tag(bench, {flow_tag});
    second = alternate(first, flow_tag);
    // The insert's buckets: the bucket the flow leaves, and a full partner
    other = alternate(from_second ? second : first, insert_tag);
    if (bucket_empty(bench, first) && bucket_empty(bench, second) && bucket_empty(bench, other) &&
        other != first && other != second)
      break;
  }
  auto insert = [&](int index) {
    const Answer answer = request_now(bench, 9, kInsert, set, index, set.flows[index].offset, false);
    bench.check(answer.status == kHit, "race setup: insert answered %d", answer.status);
    set.flows[index].present = true;
  };
  const int flow = set.add(bench.rng, first, flow_tag);
  set.flows[flow].offset = 0xF10F0000u | uint32_t(bench.rng() & 0xFFFF);
  std::vector<int> fillers;
  auto filler = [&](uint32_t bucket) {
    int index = -1;
    while (index < 0) index = set.add(bench.rng, bucket, other_tag(bench, {flow_tag, insert_tag}));
    set.flows[index].offset = uint32_t(bench.rng());
    fillers.push_back(index);
    return index;
  };
  const uint32_t leave = from_second ? second : first;
  int freed = -1;
  if (from_second) {
    for (int i = 0; i < 5; ++i) insert(filler(first));
    insert(flow);                                        // first bucket full: way 0 of the second
    for (int i = 0; i < 4; ++i) insert(filler(second));
    freed = fillers[4];
  } else {
    insert(flow);                                        // way 0 of the first bucket
    for (int i = 0; i < 4; ++i) insert(filler(first));
  }
  for (int i = 0; i < 5; ++i) insert(filler(other));
  if (freed >= 0) {
    const Answer answer = request_now(bench, 9, kDelete, set, freed, 0, false);
    bench.check(answer.status == kHit, "race setup: delete answered %d", answer.status);
    set.flows[freed].present = false;
  }
  const Location start = locate(bench, set.flows[flow]);
  bench.check(start.found && start.bucket == leave && start.way == 0, "race setup: flow not in way 0 of %05x", leave);
  const int mover = set.add(bench.rng, leave, insert_tag);
  set.flows[mover].offset = 0xABCD0000u;

  // Snapshot of the three buckets
  std::vector<std::pair<uint32_t, uint64_t>> snapshot;
  for (uint32_t bucket : {first, second, other})
    for (uint32_t word = 0; word < kWordsPerBucket; ++word)
      snapshot.push_back({bucket * kWordsPerBucket + word, bench.load(bucket * kWordsPerBucket + word)});

  int overlapped = 0;
  for (int delay = -40; delay <= 200; ++delay) {
    for (const auto& [address, data] : snapshot) bench.store(address, data);
    Answer lookup_answer, insert_answer;
    int answered = 0;
    uint64_t insert_done = 0, lookup_done = 0, lookup_start = 0, insert_start = 0;
    bench.on_answer = [&](int r, const Slot&, const Answer& answer) {
      ++answered;
      if (r == 0) {
        lookup_answer = answer;
        lookup_done = bench.cycle;
      } else {
        insert_answer = answer;
        insert_done = bench.cycle;
      }
    };
    const uint64_t origin = bench.cycle + 50;
    while (answered < 2 && bench.cycle < origin + 3000) {
      if (bench.cycle == origin) {
        bench.issue(8, kInsert, set.flows[mover], mover, set.flows[mover].offset, false);
        insert_start = bench.cycle;
      }
      if (bench.cycle == uint64_t(int64_t(origin) + delay)) {
        bench.issue(0, kLookup, set.flows[flow], flow, 0, false);
        lookup_start = bench.cycle;
      }
      bench.tick();
    }
    bench.on_answer = nullptr;
    bench.check(answered == 2, "race delay %d: %d answers", delay, answered);
    bench.check(lookup_answer.status == kHit && lookup_answer.offset == set.flows[flow].offset,
                "race delay %d: lookup of the moving flow answered %d", delay, lookup_answer.status);
    bench.check(insert_answer.status == kHit, "race delay %d: insert answered %d", delay, insert_answer.status);
    const Location moved = locate(bench, set.flows[flow]);
    bench.check(moved.found && moved.bucket == (from_second ? first : second), "race delay %d: flow not moved",
                delay);
    if (lookup_start < insert_done && insert_start < lookup_done) ++overlapped;
  }
  for (const auto& [address, data] : snapshot) bench.store(address, data);
  for (uint32_t bucket : {first, second, other}) bench.store(bench.header_address(bucket), 0);
  std::printf("  241 timings, %d with the lookup and the insert in flight together\n", overlapped);
}


// A FIN of a flow in the bucket that a relocation moves a resident into. The relocation reserves
// that bucket before reading its header, so the FIN's close bit and the moved resident both end
// up in the header whatever the timing.
void phase_race_target(Bench& bench) {
  std::printf("FIN racing a relocation into its flow's bucket\n");
  FlowSet set;
  uint32_t first, second, target;
  uint8_t resident_tag, insert_tag;
  for (;;) {
    first = uint32_t(bench.rng()) & (kBuckets - 1);
    resident_tag = uint8_t(bench.rng() & 0x7F);
    insert_tag = other_tag(bench, {resident_tag});
    second = alternate(first, insert_tag);
    target = alternate(first, resident_tag);
    if (bucket_empty(bench, first) && bucket_empty(bench, second) && bucket_empty(bench, target) &&
        target != second)
      break;
  }
  auto request = [&](int op, int index, bool from_server = false) {
    const Answer answer = request_now(bench, 9, op, set, index, set.flows[index].offset, from_server);
    bench.check(answer.status == kHit, "target race setup: %s answered %d", op_name(op), answer.status);
    if (op == kInsert) set.flows[index].present = true;
  };
  // The first bucket holds the resident that moves in way 0, then four more; the second is full.
  const int resident = set.add(bench.rng, first, resident_tag);
  request(kInsert, resident);
  auto filler = [&](uint32_t bucket) {
    int index = -1;
    while (index < 0) index = set.add(bench.rng, bucket, other_tag(bench, {resident_tag, insert_tag}));
    set.flows[index].offset = uint32_t(bench.rng());
    request(kInsert, index);
  };
  for (int i = 0; i < 4; ++i) filler(first);
  for (int i = 0; i < 5; ++i) filler(second);
  int held = -1;
  while (held < 0) held = set.add(bench.rng, target, other_tag(bench, {resident_tag, insert_tag}));
  set.flows[held].offset = 0x5EED0000u;
  request(kInsert, held);
  const int mover = set.add(bench.rng, first, insert_tag);
  set.flows[mover].offset = 0xABCD0000u;

  std::vector<std::pair<uint32_t, uint64_t>> snapshot;
  for (uint32_t bucket : {first, second, target})
    for (uint32_t word = 0; word < kWordsPerBucket; ++word)
      snapshot.push_back({bucket * kWordsPerBucket + word, bench.load(bucket * kWordsPerBucket + word)});

  int overlapped = 0;
  for (int delay = -40; delay <= 200; ++delay) {
    for (const auto& [address, data] : snapshot) bench.store(address, data);
    Answer fin_answer, insert_answer;
    int answered = 0;
    uint64_t insert_done = 0, fin_done = 0, fin_start = 0, insert_start = 0;
    bench.on_answer = [&](int r, const Slot&, const Answer& answer) {
      ++answered;
      if (r == 0) {
        fin_answer = answer;
        fin_done = bench.cycle;
      } else {
        insert_answer = answer;
        insert_done = bench.cycle;
      }
    };
    const uint64_t origin = bench.cycle + 50;
    while (answered < 2 && bench.cycle < origin + 3000) {
      if (bench.cycle == origin) {
        bench.issue(8, kInsert, set.flows[mover], mover, set.flows[mover].offset, false);
        insert_start = bench.cycle;
      }
      if (bench.cycle == uint64_t(int64_t(origin) + delay)) {
        bench.issue(0, kLookupFin, set.flows[held], held, 0, false);
        fin_start = bench.cycle;
      }
      bench.tick();
    }
    bench.on_answer = nullptr;
    bench.check(answered == 2, "target race delay %d: %d answers", delay, answered);
    bench.check(fin_answer.status == kHit && fin_answer.close == 1, "target race delay %d: FIN answered %d %d",
                delay, fin_answer.status, fin_answer.close);
    bench.check(insert_answer.status == kHit, "target race delay %d: insert answered %d", delay,
                insert_answer.status);
    const Location moved = locate(bench, set.flows[resident]);
    const Location kept = locate(bench, set.flows[held]);
    const uint64_t header = bench.load(bench.header_address(target));
    bench.check(moved.found && moved.bucket == target, "target race delay %d: resident not moved", delay);
    bench.check(kept.found && ((header >> (12 * kept.way)) & 3) == 1,
                "target race delay %d: the FIN's close bit is lost from header %016llx", delay,
                (unsigned long long)header);
    if (fin_start < insert_done && insert_start < fin_done) ++overlapped;
  }
  for (const auto& [address, data] : snapshot) bench.store(address, data);
  for (uint32_t bucket : {first, second, target}) bench.store(bench.header_address(bucket), 0);
  std::printf("  241 timings, %d with the FIN and the insert in flight together\n", overlapped);
}

// ------------------------------------------------------------------------------------------------
// Near-full table: churn with relocations and the stash, then the lookup rate

void preload(Bench& bench, FlowSet& set, double fill, SpliceTable& model) {
  const size_t target = size_t(fill * kBuckets * kWays);
  while (model.flows() < target) {
    const int index = set.add(bench.rng, uint32_t(bench.rng()) & (kBuckets - 1), uint8_t(bench.rng() & 0x7F));
    if (index < 0) continue;
    Flow& flow = set.flows[index];
    flow.offset = uint32_t(bench.rng());
    const SpliceResponse response =
        model.request(SpliceOp::Insert, false, flow.bucket, flow.tag, model_tuple(flow), flow.offset);
    flow.present = response.status == erhu::detail::SpliceStatus::Hit;
  }
  // The stash lives in the engine, so flows the model stashed are taken out again.
  for (Flow& flow : set.flows) {
    if (!flow.present) continue;
    const auto location = model.locate(flow.bucket, flow.tag, model_tuple(flow));
    if (location.place == erhu::detail::SpliceLocation::Place::Stash) {
      model.request(SpliceOp::Delete, false, flow.bucket, flow.tag, model_tuple(flow), 0);
      flow.present = false;
    }
  }
  for (uint32_t address = 0; address < SramModel::kWords; ++address) bench.store(address, model.word(address));
}

void phase_near_full(Bench& bench) {
  std::printf("near-full table churn\n");
  bench.reset_engine();
  bench.check(bench.wait_ready(400000), "engine not ready after reset");
  FlowSet set;
  SpliceTable model(kDualStack);
  preload(bench, set, 0.96, model);
  for (int i = 0; i < 60000; ++i) set.add(bench.rng, uint32_t(bench.rng()) & (kBuckets - 1), uint8_t(bench.rng() & 0x7F));
  Scoreboard board(bench, set);
  settle(bench);
  uint64_t before[kEvents];
  std::memcpy(before, bench.events, sizeof(before));
  bench.on_answer = [&](int r, const Slot& slot, const Answer& answer) { board.answer(r, slot, answer); };
  Traffic traffic;
  traffic.rate = 0.3;
  traffic.present_lookup = 40;
  traffic.present_delete = 25;
  traffic.absent_insert = 85;
  traffic.absent_lookup = 10;
  traffic.absent_delete = 5;
  run_traffic(bench, set, traffic, 300000);
  bench.check(bench.drain(100000), "near-full phase did not drain");
  check_events(bench, board, before, "near-full phase");
  const uint64_t relocations = bench.events[kRelocations] - before[kRelocations];
  const uint64_t stashed = bench.events[kStashInserts] - before[kStashInserts];
  bench.check(relocations > 0 && stashed > 0, "near-full phase: %llu relocations, %llu stash inserts",
              (unsigned long long)relocations, (unsigned long long)stashed);
  bench.check(board.misses_present == 0, "%llu lookups missed a present flow", (unsigned long long)board.misses_present);
  std::printf("  %llu inserts, %llu relocations, %llu stash inserts, %llu refused, longest request %llu cycles\n",
              (unsigned long long)board.inserts, (unsigned long long)relocations, (unsigned long long)stashed,
              (unsigned long long)board.refused, (unsigned long long)board.longest);
  bench.on_answer = nullptr;
  audit(bench, set, {}, "near-full phase");
}

void phase_rate(Bench& bench, int max_latency, bool judge) {
  std::printf("lookup rate, eight busy requesters, SRAM latency 15 to %d cycles\n", max_latency);
  bench.reset_engine();
  bench.check(bench.wait_ready(400000), "engine not ready after reset");
  FlowSet set;
  SpliceTable model(kDualStack);
  preload(bench, set, 0.80, model);
  std::vector<int> present;
  size_t second = 0;
  for (size_t i = 0; i < set.flows.size(); ++i) {
    if (!set.flows[i].present) continue;
    present.push_back(int(i));
    const auto location = model.locate(set.flows[i].bucket, set.flows[i].tag, model_tuple(set.flows[i]));
    if (location.bucket != set.flows[i].bucket) ++second;
  }
  bench.sram.max_latency = max_latency;
  uint64_t wrong = 0;
  bench.on_answer = [&](int, const Slot& slot, const Answer& answer) {
    const Flow& flow = set.flows[slot.flow];
    if (answer.status != kHit || answer.offset != flow.offset) ++wrong;
  };
  const uint64_t warm = 5000, measure = 200000;
  uint64_t answers_start = 0, reads_start = 0;
  const uint64_t end = bench.cycle + warm + measure;
  while (bench.cycle < end) {
    if (bench.cycle == end - measure) {
      answers_start = bench.answers;
      reads_start = bench.sram.read_words + bench.sram.write_words;
    }
    for (int r = 0; r < 8; ++r) {
      if (bench.slots[r].valid) continue;
      const int index = present[bench.rng() % present.size()];
      bench.issue(r, kLookup, set.flows[index], index, 0, false);
    }
    bench.tick();
  }
  bench.on_answer = nullptr;
  bench.drain(20000);
  bench.sram.max_latency = 30;
  const double lookups = double(bench.answers - answers_start);
  const double rate = lookups / double(measure) * kCoreHz;
  const double words = double(bench.sram.read_words + bench.sram.write_words - reads_start) / double(measure);
  std::printf("  %.0f lookups in %llu cycles: %.2f M lookups/s, %.1f cycles each, SRAM %.1f %% busy; "
              "%.1f %% of flows in their second bucket\n",
              lookups, (unsigned long long)measure, rate / 1e6, 8.0 * double(measure) / lookups,
              100.0 * words * 81.0 / 80.0, 100.0 * double(second) / double(present.size()));
  bench.check(wrong == 0, "%llu lookups of present flows answered wrongly", (unsigned long long)wrong);
  if (judge && kDualStack)
    bench.check_known_miss(rate >= kTargetLookupsPerSecond, "README known issues, dual-stack lookup rate",
                           "lookup rate %.2f M/s against the target of %.1f M/s", rate / 1e6,
                           kTargetLookupsPerSecond / 1e6);
  else if (judge)
    bench.check(rate >= kTargetLookupsPerSecond, "lookup rate %.2f M/s below the target of %.1f M/s", rate / 1e6,
                kTargetLookupsPerSecond / 1e6);
}

// ------------------------------------------------------------------------------------------------
// Aging sweep: visits racing every kind of request, then the close linger, the server close time
// and the idle timeout of each close state, and the pacing by ticks

// Ticks of one cycle every period cycles, driven from the cycle hook
struct TickSource {
  Bench& bench;
  uint64_t period;
  void operator()() { bench.aging_tick = bench.cycle % period == 0; }
};

// Age field of a flow's way, or -1 when the flow is not in its first bucket
int age_of(Bench& bench, const Flow& flow) {
  const Location location = locate(bench, flow);
  if (!location.found) return -1;
  const uint64_t header = bench.load(bench.header_address(location.bucket));
  return int(header >> (12 * location.way + 2)) & 3;
}

void phase_aging_race(Bench& bench) {
  std::printf("aging visits racing requests\n");
  bench.reset_engine();
  bench.check(bench.wait_ready(400000), "engine not ready after reset");
  FlowSet set;
  constexpr uint32_t kSwept = 256;
  for (int i = 0; i < 600; ++i) set.add(bench.rng, uint32_t(bench.rng() % kSwept), uint8_t(bench.rng() & 0x7F), true);
  AgingConfig aging;
  aging.sweep_ticks = 1;
  aging.sweep_buckets = kSwept;
  aging.step_closed = 1;
  aging.step_server = 1;
  aging.step_open = 1;
  bench.set_aging(aging);

  // Three sweeps step every way at most three times, so nothing is deleted and the scoreboard holds.
  Scoreboard board(bench, set);
  settle(bench);
  uint64_t before[kEvents];
  std::memcpy(before, bench.events, sizeof(before));
  bench.on_answer = [&](int r, const Slot& slot, const Answer& answer) { board.answer(r, slot, answer); };
  Traffic traffic;
  traffic.rate = 0.4;
  TickSource ticks{bench, 200};
  uint64_t traffic_cycles = 0;
  while (bench.events[kSweeps] - before[kSweeps] < 3 && traffic_cycles < 2000000) {
    run_traffic(bench, set, traffic, 100, ticks);
    traffic_cycles += 100;
  }
  bench.aging_tick = false;
  bench.check(bench.drain(100000), "aging race phase did not drain");
  settle(bench);
  check_events(bench, board, before, "aging race phase");
  bench.check(board.misses_present == 0, "%llu lookups missed a present flow", (unsigned long long)board.misses_present);
  const uint64_t sweeps = bench.events[kSweeps] - before[kSweeps];
  const uint64_t deleted = bench.events[kAgedClosed] + bench.events[kAgedIdle] - before[kAgedClosed] - before[kAgedIdle];
  bench.check(sweeps >= 3 && sweeps <= 4, "aging race phase: %llu sweeps", (unsigned long long)sweeps);
  bench.check(deleted == 0, "aging race phase: %llu ways deleted within three sweeps", (unsigned long long)deleted);
  int aged = 0;
  for (const Flow& flow : set.flows)
    if (flow.present && age_of(bench, flow) > 0) ++aged;
  bench.check(aged > 0, "aging race phase: no present flow has a non-zero age");
  std::printf("  %llu cycles, %llu answers, %llu sweeps, %d flows with a non-zero age\n",
              (unsigned long long)traffic_cycles, (unsigned long long)bench.answers, (unsigned long long)sweeps, aged);
  bench.on_answer = nullptr;
  audit(bench, set, {}, "aging race phase");
  bench.set_aging(AgingConfig{});
}

void phase_aging(Bench& bench) {
  std::printf("aging sweep: close linger, server close and idle timeout\n");
  bench.reset_engine();
  bench.check(bench.wait_ready(400000), "engine not ready after reset");

  // One flow in each of 60 first buckets below 512, in five groups of twelve
  enum Group { kClosed, kServerReset, kClientFin, kOpen, kKept, kGroups };
  const char* group_names[] = {"both FINs", "server RST", "client FIN", "open", "kept alive"};
  FlowSet set;
  for (int i = 0; i < 12 * kGroups; ++i) set.add(bench.rng, uint32_t(8 * i), uint8_t(bench.rng() & 0x7F));
  auto group_of = [](size_t index) { return int(index) / 12; };
  for (size_t i = 0; i < set.flows.size(); ++i) {
    const Answer answer = request_now(bench, 8, kInsert, set, int(i), uint32_t(i), false);
    bench.check(answer.status == kHit, "insert of flow %zu answered %d", i, answer.status);
  }
  for (size_t i = 0; i < set.flows.size(); ++i) {
    const int group = group_of(i);
    if (group == kClosed) {
      request_now(bench, 0, kLookupFin, set, int(i), 0, false);
      const Answer answer = request_now(bench, 4, kLookupFin, set, int(i), 0, true);
      bench.check(answer.close == 3, "second FIN of flow %zu answered close %d", i, answer.close);
    } else if (group == kServerReset) {
      const Answer answer = request_now(bench, 4, kLookupRst, set, int(i), 0, true);
      bench.check(answer.close == 2, "server RST of flow %zu answered close %d, not the server bit alone", i,
                  answer.close);
    } else if (group == kClientFin) {
      const Answer answer = request_now(bench, 0, kLookupFin, set, int(i), 0, false);
      bench.check(answer.close == 1, "client FIN of flow %zu answered close %d", i, answer.close);
    }
  }
  settle(bench);

  AgingConfig aging;
  aging.sweep_ticks = 1;
  aging.sweep_buckets = 512;
  aging.step_closed = 1;
  aging.step_server = 2;
  aging.step_open = 4;
  bench.set_aging(aging);
  uint64_t before[kEvents];
  std::memcpy(before, bench.events, sizeof(before));
  TickSource ticks{bench, 200};
  int kept_requester = 0;
  auto sweeps = [&] { return bench.events[kSweeps] - before[kSweeps]; };
  auto present = [&](int group) {
    int count = 0;
    for (size_t i = 0; i < set.flows.size(); ++i)
      if (group_of(i) == group && locate(bench, set.flows[i]).found) ++count;
    return count;
  };

  // Run until the given number of sweeps have started, looking up the kept-alive flows now and then
  uint64_t visit_cycles = 0;
  auto run_until = [&](uint64_t target) {
    const uint64_t start = bench.cycle;
    while (sweeps() < target && bench.cycle - start < 4000000) {
      ticks();
      if (bench.cycle % 5000 == 0) {
        for (size_t i = 0; i < set.flows.size(); ++i) {
          if (group_of(i) != kKept) continue;
          request_now(bench, kept_requester, kLookup, set, int(i), 0, false);
          kept_requester = (kept_requester + 1) % 4;
        }
      }
      bench.tick();
    }
    visit_cycles += bench.cycle - start;
    bench.check(sweeps() >= target, "aging phase: %llu sweeps, not %llu", (unsigned long long)sweeps(),
                (unsigned long long)target);
  };

  // A way goes at its fourth stepping visit after its last hit. A sweep is counted when its last
  // visit starts. The close linger steps in every sweep, the server close in sweeps 2, 4, 6 and 8,
  // and the idle timeout in sweeps 4, 8, 12 and 16.
  struct Point {
    uint64_t sweeps;
    int expected[kGroups];
  };
  const Point points[] = {
      {3, {12, 12, 12, 12, 12}},
      {5, {0, 12, 12, 12, 12}},
      {7, {0, 12, 12, 12, 12}},
      {9, {0, 0, 12, 12, 12}},
      {15, {0, 0, 12, 12, 12}},
      {17, {0, 0, 0, 0, 12}},
  };
  for (const Point& point : points) {
    run_until(point.sweeps);
    // Visits stop on the credit left while the table is read by the backdoor.
    AgingConfig held = aging;
    held.sweep_ticks = 65535;
    bench.set_aging(held);
    bench.aging_tick = false;
    for (int i = 0; i < 200; ++i) bench.tick();
    for (int group = 0; group < kGroups; ++group) {
      const int count = present(group);
      bench.check(count == point.expected[group], "aging phase after %llu sweeps: %d %s flows present, expected %d",
                  (unsigned long long)sweeps(), count, group_names[group], point.expected[group]);
    }
    bench.set_aging(aging);
  }
  settle(bench);
  const uint64_t aged_closed = bench.events[kAgedClosed] - before[kAgedClosed];
  const uint64_t aged_idle = bench.events[kAgedIdle] - before[kAgedIdle];
  bench.check(aged_closed == 24 && aged_idle == 24, "aging phase: KC_AGED_CLOSED %llu, KC_AGED_IDLE %llu, expected 24 each",
              (unsigned long long)aged_closed, (unsigned long long)aged_idle);
  const uint64_t visits = sweeps() * 512;
  std::printf("  %llu sweeps of 512 buckets in %llu cycles, %.1f cycles a visit; aged closed %llu, idle %llu\n",
              (unsigned long long)sweeps(), (unsigned long long)visit_cycles, double(visit_cycles) / double(visits),
              (unsigned long long)aged_closed, (unsigned long long)aged_idle);

  // An aged-out tuple is inserted again.
  const int again = 12 * kOpen;
  bench.check(request_now(bench, 8, kLookup, set, again, 0, false).status == kMiss, "aged-out flow still hits");
  bench.check(request_now(bench, 8, kInsert, set, again, 77, false).status == kHit, "aged-out flow not inserted again");
  bench.check(request_now(bench, 8, kLookup, set, again, 0, false).offset == 77, "flow inserted again has the wrong offset");

  // Pacing: 256 buckets in 4 ticks of 4,000 cycles, 64 visits a tick, is ten sweeps in 40 ticks.
  aging.sweep_ticks = 4;
  aging.sweep_buckets = 256;
  aging.step_closed = aging.step_server = aging.step_open = 60000;
  bench.set_aging(aging);
  TickSource slow{bench, 4000};
  for (int i = 0; i < 8000; ++i) {
    slow();
    bench.tick();
  }
  const uint64_t paced_start = sweeps();
  for (int i = 0; i < 160000; ++i) {
    slow();
    bench.tick();
  }
  const uint64_t paced = sweeps() - paced_start;
  bench.check(paced >= 9 && paced <= 11, "pacing: %llu sweeps in 40 ticks, expected 10", (unsigned long long)paced);
  std::printf("  paced: %llu sweeps of 256 buckets in 40 ticks of SWEEP_TICKS 4\n", (unsigned long long)paced);
  bench.aging_tick = false;
  bench.set_aging(AgingConfig{});
}

// Stash entries age with the visit of their first bucket. Every header of the table is filled by
// the backdoor with five open ways, so inserts end in the stash, and only closed ways step.
void phase_aging_stash(Bench& bench) {
  std::printf("aging of stash entries\n");
  bench.reset_engine();
  bench.check(bench.wait_ready(400000), "engine not ready after reset");
  for (uint32_t bucket = 0; bucket < kBuckets; ++bucket) {
    uint64_t header = 0;
    for (int way = 0; way < kWays; ++way) header |= uint64_t(0x800 | ((bucket * 7 + way) & 0x7F) << 4) << (12 * way);
    bench.store(bench.header_address(bucket), header);
  }
  FlowSet set;
  const uint32_t buckets[3] = {5, 20, 40};
  for (int i = 0; i < 3; ++i) {
    set.add(bench.rng, buckets[i], uint8_t(0x7F - i));
    bench.check(request_now(bench, 8, kInsert, set, i, 100 + i, false, 200000).status == kHit,
                "stash insert %d not placed", i);
  }
  settle(bench);
  bench.check(bench.events[kStashInserts] >= 3, "aging stash phase: %llu stash inserts, expected 3",
              (unsigned long long)bench.events[kStashInserts]);
  for (int i = 0; i < 2; ++i) {
    request_now(bench, 0, kLookupFin, set, i, 0, false);
    bench.check(request_now(bench, 4, kLookupFin, set, i, 0, true).close == 3, "stashed flow %d not closed", i);
  }
  settle(bench);

  AgingConfig aging;
  aging.sweep_ticks = 1;
  aging.sweep_buckets = 64;
  aging.step_closed = 1;
  aging.step_server = 60000;
  aging.step_open = 60000;
  bench.set_aging(aging);
  uint64_t before[kEvents];
  std::memcpy(before, bench.events, sizeof(before));
  TickSource ticks{bench, 200};
  auto run_sweeps = [&](uint64_t target) {
    const uint64_t start = bench.cycle;
    while (bench.events[kSweeps] - before[kSweeps] < target && bench.cycle - start < 1000000) {
      ticks();
      bench.tick();
    }
  };
  run_sweeps(3);
  settle(bench);
  bench.check(bench.events[kAgedClosed] == before[kAgedClosed], "stash entries deleted within three sweeps");
  run_sweeps(5);
  bench.aging_tick = false;
  bench.set_aging(AgingConfig{});
  settle(bench);
  const uint64_t aged = bench.events[kAgedClosed] - before[kAgedClosed];
  bench.check(aged == 2 && bench.events[kAgedIdle] == before[kAgedIdle],
              "aging stash phase: KC_AGED_CLOSED %llu, KC_AGED_IDLE %llu, expected 2 and 0", (unsigned long long)aged,
              (unsigned long long)(bench.events[kAgedIdle] - before[kAgedIdle]));
  for (int i = 0; i < 3; ++i) {
    const Answer answer = request_now(bench, 8, kLookup, set, i, 0, false);
    bench.check(answer.status == (i < 2 ? kMiss : kHit), "stashed flow %d answered %d after five sweeps", i,
                answer.status);
  }
  std::printf("  %llu closed stash entries aged out, the open one kept\n", (unsigned long long)aged);
}

// A full stash aged out entry by entry. Sixteen flows in distinct first buckets of a 32-bucket
// sweep go to the stash in random bucket order, behind ten twins that fill both their buckets, and
// a seventeenth is refused. With the twins gone again, one visit a tick steps the stash alone, so
// the engine's deletions are compared with the flow model's after every visit.
void phase_aging_stash_full(Bench& bench) {
  std::printf("aging of a full stash, one visit a tick\n");
  bench.reset_engine();
  bench.check(bench.wait_ready(400000), "engine not ready after reset");
  constexpr uint32_t kSwept = 32;
  constexpr int kStashed = 16;
  FlowSet set;
  SpliceTable model(kDualStack);

  // Stash flows first, then the twins of each
  std::vector<uint32_t> buckets(kSwept);
  for (uint32_t i = 0; i < kSwept; ++i) buckets[i] = i;
  std::shuffle(buckets.begin(), buckets.end(), bench.rng);
  std::vector<int> stashed;
  while (int(stashed.size()) <= kStashed) {
    const int index = set.add(bench.rng, buckets[stashed.size()], uint8_t(bench.rng() & 0x7F));
    if (index >= 0) stashed.push_back(index);
  }
  std::vector<uint32_t> filled;
  for (int index : stashed) {
    const Flow flow = set.flows[index];
    filled.push_back(flow.bucket);
    filled.push_back(alternate(flow.bucket, flow.tag));
    for (int i = 0; i < 2 * kWays; ++i) {
      const int twin = set.add(bench.rng, flow.bucket, flow.tag, true);
      const Flow& added = set.flows[twin];
      const bool placed = model.request(SpliceOp::Insert, false, added.bucket, added.tag, model_tuple(added),
                                        uint32_t(bench.rng())).status == erhu::detail::SpliceStatus::Hit;
      bench.check(placed && model.stash_used() == 0, "stash aging setup: twin %d of flow %d not placed in a bucket",
                  i, index);
    }
  }
  for (uint32_t bucket : filled)
    for (uint32_t word = 0; word < kWordsPerBucket; ++word)
      bench.store(bench.header_address(bucket) + word, model.word(bench.header_address(bucket) + word));

  // Every twin's alternate is the other bucket of the pair, so nothing can move and the stash fills.
  settle(bench);
  uint64_t before[kEvents];
  std::memcpy(before, bench.events, sizeof(before));
  auto same_request = [&](int op, int index, uint32_t offset, bool from_server, const char* what) {
    const Flow& flow = set.flows[index];
    const SpliceResponse expected =
        model.request(model_op(op), from_server, flow.bucket, flow.tag, model_tuple(flow), offset);
    const Answer answer = request_now(bench, int(bench.rng() % kRequesters), op, set, index, offset, from_server);
    bench.check(answer.status == int(expected.status) && answer.offset == expected.offset &&
                    answer.close == expected.close,
                "stash aging %s: %s of flow %d answered %d %08x %d, model %d %08x %d", what, op_name(op), index,
                answer.status, answer.offset, answer.close, int(expected.status), expected.offset, expected.close);
    return answer;
  };
  for (int i = 0; i <= kStashed; ++i) {
    const Answer answer = same_request(kInsert, stashed[i], 0x57A50000u + uint32_t(i), false, "insert");
    const Flow& flow = set.flows[stashed[i]];
    const auto location = model.locate(flow.bucket, flow.tag, model_tuple(flow));
    if (i < kStashed)
      bench.check(answer.status == kHit && location.place == erhu::detail::SpliceLocation::Place::Stash &&
                      location.way == i,
                  "stash aging insert %d: not in stash entry %d", i, i);
    else
      bench.check(answer.status == kRefused, "insert into a full stash answered %d", answer.status);
  }
  settle(bench);
  bench.check(bench.events[kStashInserts] - before[kStashInserts] == kStashed &&
                  bench.events[kInsertRefused] - before[kInsertRefused] == 1,
              "stash aging: KC_STASH_INSERTS %llu and KC_INSERT_REFUSED %llu, expected 16 and 1",
              (unsigned long long)(bench.events[kStashInserts] - before[kStashInserts]),
              (unsigned long long)(bench.events[kInsertRefused] - before[kInsertRefused]));

  // The twins go from the model and, by their headers, from the table.
  for (size_t index = 0; index < set.flows.size(); ++index) {
    if (std::find(stashed.begin(), stashed.end(), int(index)) != stashed.end()) continue;
    const Flow& flow = set.flows[index];
    model.request(SpliceOp::Delete, false, flow.bucket, flow.tag, model_tuple(flow), 0);
  }
  for (uint32_t bucket : filled) bench.store(bench.header_address(bucket), 0);
  compare_image(bench, model, "stash aging");

  // Close linger (both FINs or a client RST), server close (a server RST or FIN) and idle timeout
  // (open or a client FIN), shuffled over the entries
  std::vector<int> kinds = {0, 0, 0, 1, 1, 1, 2, 2, 3, 3, 4, 4, 4, 5, 5, 5};
  std::shuffle(kinds.begin(), kinds.end(), bench.rng);
  const char* class_names[] = {"close linger", "server close", "idle timeout"};
  auto class_of = [&](int entry) { return kinds[entry] < 2 ? 0 : kinds[entry] < 4 ? 1 : 2; };
  for (int i = 0; i < kStashed; ++i) {
    switch (kinds[i]) {
      case 0:
        same_request(kLookupFin, stashed[i], 0, false, "close");
        same_request(kLookupFin, stashed[i], 0, true, "close");
        break;
      case 1: same_request(kLookupRst, stashed[i], 0, false, "close"); break;
      case 2: same_request(kLookupRst, stashed[i], 0, true, "close"); break;
      case 3: same_request(kLookupFin, stashed[i], 0, true, "close"); break;
      case 4: same_request(kLookupFin, stashed[i], 0, false, "close"); break;
      default: break;
    }
  }

  // One visit a tick: each tick earns as much credit as a visit costs.
  AgingConfig aging;
  aging.sweep_ticks = kSwept;
  aging.sweep_buckets = kSwept;
  aging.step_closed = 1;
  aging.step_server = 3;
  aging.step_open = 2;
  bench.set_aging(aging);
  AgingSweep sweep(model.buckets());
  sweep.write_sweep_ticks(aging.sweep_ticks);
  sweep.write_sweep_buckets(aging.sweep_buckets);
  sweep.write_step_interval(0, aging.step_closed);
  sweep.write_step_interval(1, aging.step_server);
  sweep.write_step_interval(2, aging.step_open);
  settle(bench);
  std::memcpy(before, bench.events, sizeof(before));
  const uint64_t model_closed = model.statistics().aged_closed, model_idle = model.statistics().aged_idle;

  // A hit after two sweeps restarts one close linger entry and one idle entry.
  std::vector<int> restarted;
  for (int wanted : {0, 2})
    for (int i = 0; i < kStashed; ++i)
      if (class_of(i) == wanted) {
        restarted.push_back(i);
        break;
      }
  std::vector<int> deleted_at(kStashed, -1);
  int visits = 0, wrong_visits = 0;
  while (model.stash_used() > 0 && visits < 24 * int(kSwept)) {
    if (visits == 2 * int(kSwept))
      for (int i : restarted) same_request(kLookup, stashed[i], 0, false, "restart");
    const uint32_t visited = sweep.next_bucket();
    const uint64_t closed_before = bench.events[kAgedClosed], idle_before = bench.events[kAgedIdle];
    const uint64_t model_closed_before = model.statistics().aged_closed;
    const uint64_t model_idle_before = model.statistics().aged_idle;
    bench.aging_tick = true;
    bench.tick();
    bench.aging_tick = false;
    sweep.tick(model);
    for (int i = 0; i < 150; ++i) bench.tick();
    const uint64_t closed = bench.events[kAgedClosed] - closed_before, idle = bench.events[kAgedIdle] - idle_before;
    const uint64_t expected_closed = model.statistics().aged_closed - model_closed_before;
    const uint64_t expected_idle = model.statistics().aged_idle - model_idle_before;
    if (closed != expected_closed || idle != expected_idle) {
      ++wrong_visits;
      bench.check(false, "stash aging: visit %d, of bucket %u, aged %llu closed and %llu idle entries, the model "
                  "%llu and %llu", visits, visited, (unsigned long long)closed, (unsigned long long)idle, (unsigned long long)expected_closed,
                  (unsigned long long)expected_idle);
    }
    for (int i = 0; i < kStashed; ++i) {
      const Flow& flow = set.flows[stashed[i]];
      if (deleted_at[i] < 0 && model.age_of(flow.bucket, flow.tag, model_tuple(flow)) < 0) deleted_at[i] = visits;
    }
    ++visits;
  }
  bench.check(wrong_visits == 0, "stash aging: %d of %d visits aged other entries than the model", wrong_visits,
              visits);
  bench.check(model.stash_used() == 0, "stash aging: %zu entries left in the model after %d visits",
              model.stash_used(), visits);
  bench.set_aging(AgingConfig{});
  settle(bench);
  bench.check(bench.events[kSweeps] - before[kSweeps] == sweep.sweeps(), "stash aging: KC_SWEEPS %llu, model %llu",
              (unsigned long long)(bench.events[kSweeps] - before[kSweeps]), (unsigned long long)sweep.sweeps());
  bench.check(bench.events[kAgedClosed] - before[kAgedClosed] == model.statistics().aged_closed - model_closed &&
                  bench.events[kAgedIdle] - before[kAgedIdle] == model.statistics().aged_idle - model_idle,
              "stash aging: KC_AGED_CLOSED %llu and KC_AGED_IDLE %llu, model %llu and %llu",
              (unsigned long long)(bench.events[kAgedClosed] - before[kAgedClosed]),
              (unsigned long long)(bench.events[kAgedIdle] - before[kAgedIdle]),
              (unsigned long long)(model.statistics().aged_closed - model_closed),
              (unsigned long long)(model.statistics().aged_idle - model_idle));

  // Each entry is gone at the visit of its first bucket in the sweep its class gives.
  for (int i = 0; i < kStashed; ++i) {
    const Flow& flow = set.flows[stashed[i]];
    const bool hit_again = std::find(restarted.begin(), restarted.end(), i) != restarted.end();
    const int interval = class_of(i) == 0 ? 1 : class_of(i) == 1 ? 3 : 2;
    const int sweeps = 4 * interval + (hit_again ? 2 : 0);
    const int expected = (sweeps - 1) * int(kSwept) + int(flow.bucket);
    bench.check(deleted_at[i] == expected, "stash aging: %s entry %d of bucket %u deleted at visit %d, expected %d",
                class_names[class_of(i)], i, flow.bucket, deleted_at[i], expected);
    same_request(kLookup, stashed[i], 0, false, "after aging");
  }
  std::printf("  16 stash entries and one refused, %d visits in %llu sweeps, each entry aged out at its visit\n",
              visits, (unsigned long long)sweep.sweeps());
}

// sram resets while the sweep writes: a visit whose write is cut leaves its bucket to the clear
// after the reset, like any other write, and the sweep goes on. Two sweeps at most, and the
// leftover visits of a third, so nothing ages out and the scoreboard holds.
void phase_aging_reset(Bench& bench) {
  std::printf("sram resets during aging visits\n");
  bench.reset_engine();
  bench.check(bench.wait_ready(400000), "engine not ready after reset");
  FlowSet set;
  constexpr uint32_t kSwept = 512;
  for (int i = 0; i < 1500; ++i) set.add(bench.rng, uint32_t(bench.rng() % kSwept), uint8_t(bench.rng() & 0x7F), true);
  AgingConfig aging;
  aging.sweep_ticks = 1;
  aging.sweep_buckets = kSwept;
  aging.step_closed = aging.step_server = aging.step_open = 1;
  bench.set_aging(aging);

  Scoreboard board(bench, set);
  settle(bench);
  uint64_t before[kEvents];
  std::memcpy(before, bench.events, sizeof(before));
  bench.on_answer = [&](int r, const Slot& slot, const Answer& answer) { board.answer(r, slot, answer); };
  std::unordered_set<uint32_t> invalidated;
  bool cleaning = false;
  // Flows of a bucket cleared after a reset are lost, and the scoreboard learns their state again.
  bench.sram.on_write = [&](const SramModel::Request& request) {
    if (!cleaning || request.address % kWordsPerBucket != 0 || request.data[0] != 0 || request.check[0] != 0) return;
    const uint32_t bucket = request.address / kWordsPerBucket;
    invalidated.insert(bucket);
    for (Flow& flow : set.flows)
      if (flow.bucket == bucket || alternate(flow.bucket, flow.tag) == bucket) flow.unknown = true;
  };
  // A header write of the last cycle that changed only age bits, upward, is taken to be a visit's.
  auto visit_write_just_taken = [&] {
    const SramModel::Request& request = bench.last_write;
    if (bench.last_write_cycle + 1 != bench.cycle || request.pair || request.address % kWordsPerBucket != 0)
      return false;
    const uint64_t ages = 0x000C00C00C00C00Cull;
    const uint64_t before_write = bench.last_write_replaced;
    return (before_write & ~ages) == (request.data[0] & ~ages) && (request.data[0] & ages) > (before_write & ages);
  };
  Traffic traffic;
  traffic.rate = 0.3;
  TickSource ticks{bench, 200};
  int cut_visits = 0;
  for (int round = 0; round < 8; ++round) {
    run_traffic(bench, set, traffic, 1000 + bench.rng() % 2000, ticks);
    for (int wait = 0; wait < 20000 && !visit_write_just_taken(); ++wait) run_traffic(bench, set, traffic, 1, ticks);
    if (visit_write_just_taken()) ++cut_visits;
    // Half the resets come with the write in the log, the others while the next visit runs.
    if (round % 2) run_traffic(bench, set, traffic, 1 + bench.rng() % 40, ticks);
    bench.sram_in_reset = true;
    board.retire_all();
    run_traffic(bench, set, traffic, 20 + bench.rng() % 200, ticks);
    bench.sram_in_reset = false;
    const uint64_t fall = bench.cycle;
    cleaning = true;
    while (bench.top->request_ready == 0 && bench.cycle < fall + 2000) run_traffic(bench, set, traffic, 1, ticks);
    cleaning = false;
    bench.check(bench.top->request_ready != 0, "aging reset round %d: engine not ready after the sram reset", round);
  }
  // The sweep goes on after the resets and finishes its pass.
  for (int wait = 0; wait < 100 && bench.events[kSweeps] == before[kSweeps]; ++wait)
    run_traffic(bench, set, traffic, 1000, ticks);
  const uint64_t sweeps = bench.events[kSweeps] - before[kSweeps];
  const uint64_t deleted = bench.events[kAgedClosed] + bench.events[kAgedIdle] - before[kAgedClosed] - before[kAgedIdle];
  bench.aging_tick = false;
  bench.set_aging(AgingConfig{});
  bench.check(bench.drain(100000), "aging reset phase did not drain");
  check_events(bench, board, before, "aging reset phase");
  bench.check(sweeps >= 1 && sweeps <= 2 && deleted == 0, "aging reset phase: %llu sweeps, %llu ways deleted",
              (unsigned long long)sweeps, (unsigned long long)deleted);
  bench.check(cut_visits >= 4, "aging reset phase: only %d of 8 resets followed a visit's write", cut_visits);
  std::printf("  %d of 8 resets came 1 to 41 cycles after a visit's write, %zu buckets invalidated, %llu sweeps\n", cut_visits,
              invalidated.size(), (unsigned long long)sweeps);
  bench.on_answer = nullptr;
  bench.sram.on_write = nullptr;
  audit(bench, set, invalidated, "aging reset phase");
}

// Check-bit errors met by aging visits: an uncorrectable header is left as it is and counted as an
// error, and a corrected one is written back corrected, with its ages stepped.
void phase_aging_ecc(Bench& bench) {
  std::printf("aging visits over check-bit errors\n");
  bench.reset_engine();
  bench.check(bench.wait_ready(400000), "engine not ready after reset");
  FlowSet set;
  const uint32_t buckets[2] = {10, 30};
  for (int i = 0; i < 2; ++i) {
    set.add(bench.rng, buckets[i], uint8_t(0x11 + i));
    bench.check(request_now(bench, 8, kInsert, set, i, 500 + i, false).status == kHit, "insert %d not placed", i);
  }
  const uint32_t broken = bench.header_address(buckets[0]);
  const uint32_t flipped = bench.header_address(buckets[1]);
  bench.sram.store(broken, bench.sram.data(broken) ^ 0x0000000000000201ull, bench.sram.check(broken));
  bench.sram.store(flipped, bench.sram.data(flipped) ^ 0x0000000000000100ull, bench.sram.check(flipped));
  const uint64_t broken_word = bench.sram.data(broken);
  settle(bench);

  AgingConfig aging;
  aging.sweep_ticks = 1;
  aging.sweep_buckets = 64;
  aging.step_closed = aging.step_server = aging.step_open = 1;
  bench.set_aging(aging);
  uint64_t before[kEvents];
  std::memcpy(before, bench.events, sizeof(before));
  TickSource ticks{bench, 200};
  for (uint64_t start = bench.cycle; bench.events[kSweeps] == before[kSweeps] && bench.cycle - start < 200000;) {
    ticks();
    bench.tick();
  }
  AgingConfig held = aging;
  held.sweep_ticks = 65535;
  bench.set_aging(held);
  bench.aging_tick = false;
  for (int i = 0; i < 200; ++i) bench.tick();
  settle(bench);
  bench.check(bench.events[kErrors] - before[kErrors] == 1, "aging ecc phase: KC_ERRORS rose by %llu, expected 1",
              (unsigned long long)(bench.events[kErrors] - before[kErrors]));
  bench.check(bench.events[kEccCorrected] - before[kEccCorrected] == 1,
              "aging ecc phase: KC_ECC_CORRECTED rose by %llu, expected 1",
              (unsigned long long)(bench.events[kEccCorrected] - before[kEccCorrected]));
  bench.check(bench.sram.data(broken) == broken_word, "aging ecc phase: the uncorrectable header was written");
  uint64_t corrected = bench.sram.data(flipped);
  const bool clean = bench.ecc.decode(corrected, bench.sram.check(flipped)) == Secded::Result::Clean;
  bench.check(clean, "aging ecc phase: the corrected header was not written back clean");
  bench.check(age_of(bench, set.flows[1]) == 1, "aging ecc phase: the corrected header's way has age %d, expected 1",
              age_of(bench, set.flows[1]));
  bench.set_aging(AgingConfig{});
  std::printf("  uncorrectable header left and counted, corrected header written back with age 1\n");
}

// One sweep of the whole IPv4 table at the default SWEEP_TICKS, on a table filled to 80 %, with
// every class stepping once a sweep. Ticks come every 4,000 cycles instead of 90,000, which still
// leaves room for the 66 visits of a tick. Run with --only fullsweep; it is not part of the
// default run because it takes 8 M cycles.
void phase_full_sweep(Bench& bench) {
  std::printf("full sweep of the table at the default pace\n");
  bench.reset_engine();
  bench.check(bench.wait_ready(400000), "engine not ready after reset");
  FlowSet set;
  SpliceTable model(kDualStack);
  preload(bench, set, 0.8, model);
  AgingConfig aging;
  aging.step_closed = aging.step_server = aging.step_open = 1;
  bench.set_aging(aging);
  uint64_t before[kEvents];
  std::memcpy(before, bench.events, sizeof(before));
  constexpr uint64_t kTickCycles = 4000;
  const uint64_t start = bench.cycle;
  uint64_t ticks = 0;
  while (bench.events[kSweeps] == before[kSweeps] && ticks < 2200) {
    bench.aging_tick = (bench.cycle - start) % kTickCycles == 0;
    if (bench.aging_tick) ++ticks;
    bench.tick();
  }
  AgingConfig held = aging;
  held.sweep_ticks = 65535;
  bench.set_aging(held);
  bench.aging_tick = false;
  for (int i = 0; i < 400; ++i) bench.tick();
  settle(bench);
  // Visit 131,072 has its credit at tick 2,000 exactly, and the visits of a tick fit in it.
  bench.check(ticks == 2000, "full sweep took %llu ticks, expected 2,000", (unsigned long long)ticks);
  uint64_t ways = 0, stepped = 0, wrong = 0;
  for (uint32_t bucket = 0; bucket < kBuckets; ++bucket) {
    const uint64_t header = bench.load(bench.header_address(bucket));
    for (int way = 0; way < kWays; ++way) {
      const uint32_t field = uint32_t(header >> (12 * way)) & 0xFFF;
      if (!(field >> 11)) continue;
      ++ways;
      const int age = int(field >> 2) & 3;
      if (age == 1) ++stepped;
      else if (!(age == 2 && bucket < 16)) ++wrong;
    }
  }
  bench.check(wrong == 0 && ways == model.flows(), "full sweep: %llu ways of %zu flows, %llu stepped, %llu with a wrong age",
              (unsigned long long)ways, model.flows(), (unsigned long long)stepped, (unsigned long long)wrong);
  bench.check(bench.events[kAgedIdle] == before[kAgedIdle] && bench.events[kAgedClosed] == before[kAgedClosed],
              "full sweep deleted ways");
  std::printf("  %llu buckets in %llu ticks of %llu cycles, %llu ways stepped to age 1\n",
              (unsigned long long)kBuckets, (unsigned long long)ticks, (unsigned long long)kTickCycles,
              (unsigned long long)stepped);
  bench.set_aging(AgingConfig{});
}

}  // namespace

int main(int argc, char** argv) {
  uint64_t seed = 1;
  std::string only;
  for (int i = 1; i < argc; ++i) {
    if (!std::strcmp(argv[i], "--seed") && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 0);
    else if (!std::strcmp(argv[i], "--only") && i + 1 < argc) only = argv[++i];
  }
  Bench bench(seed);
  auto want = [&](const char* name) { return only.empty() || only == name; };

  phase_clear(bench);
  if (want("model")) phase_model(bench);
  FlowSet set;
  if (want("concurrent") || want("ecc") || want("reset") || want("race")) {
    bench.reset_engine();
    bench.check(bench.wait_ready(400000), "engine not ready after reset");
    phase_concurrent(bench, set);
  }
  if (want("ecc")) phase_ecc(bench, set);
  if (want("race")) {
    phase_race(bench, true);
    phase_race(bench, false);
    phase_race_target(bench);
  }
  if (want("reset")) phase_sram_reset(bench, set);
  if (want("nearfull")) phase_near_full(bench);
  if (want("aging")) {
    phase_aging_race(bench);
    phase_aging(bench);
    phase_aging_stash(bench);
    phase_aging_reset(bench);
    phase_aging_ecc(bench);
    phase_aging_stash_full(bench);
  }
  if (only == "fullsweep") phase_full_sweep(bench);
  if (want("rate")) {
    phase_rate(bench, 30, true);
    phase_rate(bench, 25, false);
  }

  const int assertion_errors = bench.context->errorCount();
  if (assertion_errors) {
    std::printf("%d assertion errors in the RTL\n", assertion_errors);
    bench.failed += uint64_t(assertion_errors);
  }
  std::printf("%s variant: %llu passed, %llu failed, %llu known misses\n", kDualStack ? "dual-stack" : "IPv4",
              (unsigned long long)bench.passed, (unsigned long long)bench.failed,
              (unsigned long long)bench.known_misses);
  return bench.failed ? 1 : 0;
}
