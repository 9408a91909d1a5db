// Cycle harness around the lookup engine: twelve requesters, the SRAM model and the checks
#pragma once

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <unordered_map>
#include <unordered_set>
#include <vector>

#include "Vsplice_lookup.h"
#include "sram_model.h"
#include "verilated.h"

namespace lookup_tb {

// The engine is built for one variant; DUAL_STACK selects the dual-stack one.
#ifdef DUAL_STACK
constexpr bool kDualStack = true;
#else
constexpr bool kDualStack = false;
#endif

constexpr int kRequesters = 12;
constexpr int kBucketBits = kDualStack ? 16 : 17;
constexpr uint32_t kBuckets = 1u << kBucketBits;
constexpr uint32_t kWordsPerBucket = kDualStack ? 32 : 16;
constexpr int kEntryWords = kDualStack ? 5 : 2;
constexpr int kWays = 5;
constexpr int kEvents = 11;

enum Op { kLookup = 0, kLookupFin = 1, kLookupRst = 2, kInsert = 3, kDelete = 4 };
enum Status { kMiss = 0, kHit = 1, kRefused = 2, kError = 3 };
enum Event {
  kLookups, kHits, kInserts, kInsertRefused, kRelocations, kStashInserts, kEccCorrected, kErrors,
  kAgedIdle, kAgedClosed, kSweeps
};

// Aging registers as the host interface holds them after reset
struct AgingConfig {
  uint16_t sweep_ticks = 2000;
  uint32_t sweep_buckets = kBuckets;
  uint16_t step_closed = 1;
  uint16_t step_server = 16;
  uint16_t step_open = 2048;
};

inline uint32_t tag_mix(uint8_t tag) {
  return uint32_t(tag) << 10 | uint32_t(~tag & 0x7F) << 3 | uint32_t(tag >> 4);
}
inline uint32_t alternate(uint32_t bucket, uint8_t tag) { return (bucket ^ tag_mix(tag)) & (kBuckets - 1); }
inline uint8_t close_bits(int op, bool from_server) {
  return op == kLookupRst ? (from_server ? 2 : 3) : op == kLookupFin ? (from_server ? 2 : 1) : 0;
}

// Addresses as two 64-bit halves; an IPv4 address sits in the low 32 bits of the low half.
struct Flow {
  uint64_t client_high = 0;
  uint64_t client_low = 0;
  uint64_t server_high = 0;
  uint64_t server_low = 0;
  uint16_t client_port = 0;
  uint16_t server_port = 0;
  uint32_t bucket = 0;
  uint8_t tag = 0;
  bool present = false;
  uint32_t offset = 0;
  uint8_t close = 0;
  bool busy = false;
  bool unknown = false;  // lost track after an error answer or an sram reset

  uint32_t key_low() const { return uint32_t(client_port) << 16 | server_port; }

  // Entry word i as the table holds it, with offset as Δ
  uint64_t entry_word(int i, uint32_t delta) const {
    if (!kDualStack) return i == 0 ? client_low << 32 | uint32_t(server_low) : uint64_t(key_low()) << 32 | delta;
    const uint64_t words[4] = {client_high, client_low, server_high, server_low};
    return i < 4 ? words[i] : uint64_t(key_low()) << 32 | delta;
  }

  // Whether entry words hold this flow's tuple; Δ is not compared
  bool held_in(const uint64_t* words) const {
    for (int i = 0; i + 1 < kEntryWords; ++i)
      if (words[i] != entry_word(i, 0)) return false;
    return uint32_t(words[kEntryWords - 1] >> 32) == key_low();
  }
};

struct Answer {
  int status = kMiss;
  uint32_t offset = 0;
  uint8_t close = 0;
};

struct Slot {
  bool valid = false;
  bool accepted = false;
  int op = kLookup;
  int flow = -1;
  uint32_t offset = 0;
  bool from_server = false;
  uint64_t issued = 0;
};

class Bench {
 public:
  explicit Bench(uint64_t seed);
  ~Bench();

  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vsplice_lookup> top;
  SramModel sram;
  Secded ecc;
  std::mt19937_64 rng;
  uint64_t cycle = 0;
  bool sram_in_reset = false;
  bool aging_tick = false;
  Slot slots[kRequesters];
  // The last write the SRAM took, with the word it replaced
  SramModel::Request last_write;
  uint64_t last_write_replaced = 0;
  uint64_t last_write_cycle = 0;
  uint64_t events[kEvents]{};
  uint64_t answers = 0;

  // Called for every answer, with the slot as it was issued
  std::function<void(int, const Slot&, const Answer&)> on_answer;

  // Checks
  uint64_t passed = 0;
  uint64_t failed = 0;
  uint64_t known_misses = 0;
  void check(bool ok, const char* format, ...) __attribute__((format(printf, 3, 4)));
  // A check that fails for a listed reason: it is reported as a known miss and does not fail the
  // run. Once it passes, its mark is to be removed.
  void check_known_miss(bool ok, const char* reason, const char* format, ...) __attribute__((format(printf, 4, 5)));

  void tick();
  void reset_engine();
  void set_aging(const AgingConfig& aging);
  bool wait_ready(uint64_t limit);
  void issue(int requester, int op, const Flow& flow, int flow_index, uint32_t offset, bool from_server);
  bool idle() const;
  bool drain(uint64_t limit);

  // Backdoor helpers
  uint32_t header_address(uint32_t bucket) const { return bucket * kWordsPerBucket; }
  uint32_t entry_address(uint32_t bucket, int way) const { return bucket * kWordsPerBucket + 1 + kEntryWords * way; }
  void store(uint32_t address, uint64_t data) { sram.store(address, data, ecc.check(data)); }
  uint64_t load(uint32_t address) const {
    uint64_t data = sram.data(address);
    ecc.decode(data, sram.check(address));
    return data;
  }
  void load_entry(uint32_t bucket, int way, uint64_t* words) const {
    for (int i = 0; i < kEntryWords; ++i) words[i] = load(entry_address(bucket, way) + uint32_t(i));
  }

 private:
  void set_request(int requester, int op, const Flow& flow, uint32_t offset, bool from_server);
};

// Flows keyed by their tuple: the entry words with Δ cleared
struct TupleKey {
  uint64_t words[kEntryWords]{};
  bool operator==(const TupleKey& other) const {
    for (int i = 0; i < kEntryWords; ++i)
      if (words[i] != other.words[i]) return false;
    return true;
  }
};
struct TupleKeyHash {
  size_t operator()(const TupleKey& key) const {
    uint64_t hash = 0;
    for (int i = 0; i < kEntryWords; ++i) hash = (hash ^ key.words[i]) * 0x9E3779B97F4A7C15ull;
    return size_t(hash ^ hash >> 29);
  }
};

inline TupleKey tuple_key(const Flow& flow) {
  TupleKey key;
  for (int i = 0; i < kEntryWords; ++i) key.words[i] = flow.entry_word(i, 0);
  return key;
}

// Key of entry words read from the table
inline TupleKey tuple_key(const uint64_t* words) {
  TupleKey key;
  for (int i = 0; i < kEntryWords; ++i) key.words[i] = words[i];
  key.words[kEntryWords - 1] &= ~uint64_t(0xFFFFFFFF);
  return key;
}

class FlowSet {
 public:
  std::vector<Flow> flows;
  std::unordered_map<TupleKey, int, TupleKeyHash> by_tuple;

  // A pair of buckets and a tag may be used by one flow only, unless twins are allowed.
  int add(std::mt19937_64& rng, uint32_t bucket, uint8_t tag, bool allow_twins = false);
  int find(const uint64_t* words) const {
    auto it = by_tuple.find(tuple_key(words));
    return it == by_tuple.end() ? -1 : it->second;
  }
  void clear() {
    flows.clear();
    by_tuple.clear();
    pairs_.clear();
  }

 private:
  std::unordered_set<uint64_t> pairs_;
};

}  // namespace lookup_tb
