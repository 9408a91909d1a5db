// Splice table: partial-key cuckoo buckets in the splice SRAM pair and the on-chip stash
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "frames.h"

namespace erhu::detail {

// Canonical tuple, client first. Equality compares addresses and ports only,
// as the table's entries do.
struct Tuple {
  IpAddress client_address{};
  IpAddress server_address{};
  uint16_t client_port = 0;
  uint16_t server_port = 0;
  bool ipv6 = false;

  bool operator==(const Tuple& other) const {
    return client_address == other.client_address && server_address == other.server_address &&
           client_port == other.client_port && server_port == other.server_port;
  }
  bool operator!=(const Tuple& other) const { return !(*this == other); }
};

// Hash H and the indices taken from it
uint32_t tuple_hash(const Tuple& tuple);
uint32_t first_bucket(uint32_t hash, bool dual_stack);
uint8_t bucket_tag(uint32_t hash, bool dual_stack);
uint32_t alternate_bucket(uint32_t bucket, uint8_t tag, bool dual_stack);
uint32_t context_index(uint32_t hash, bool dual_stack);

enum class SpliceOp { Lookup, LookupFin, LookupRst, Insert, Delete };
enum class SpliceStatus { Miss, Hit, Refused, Error };

constexpr uint8_t kCloseClient = 1;
constexpr uint8_t kCloseServer = 2;

struct SpliceResponse {
  SpliceStatus status = SpliceStatus::Miss;
  uint32_t offset = 0;
  uint8_t close = 0;
};

// SRAM words, each a 64-bit data word of the pair
struct SpliceAccesses {
  uint64_t header_reads = 0;
  uint64_t header_writes = 0;
  uint64_t entry_reads = 0;
  uint64_t entry_writes = 0;
  uint64_t aging_reads = 0;   // header words of aging visits
  uint64_t aging_writes = 0;
  uint64_t total() const {
    return header_reads + header_writes + entry_reads + entry_writes + aging_reads + aging_writes;
  }
  // Turnaround cycles, which carry no word: the controller leaves one idle cycle between a write
  // and a read. write_requests counts writes as the controller takes them (a pair is one), and
  // bounds the turnarounds however requests interleave; turnarounds counts reads that follow a
  // write in the model's own order.
  uint64_t write_requests = 0;
  uint64_t turnarounds = 0;
};

struct SpliceStatistics {
  uint64_t lookups = 0;              // OP_LOOKUP, OP_LOOKUP_FIN and OP_LOOKUP_RST
  uint64_t hits = 0;
  uint64_t close_updates = 0;        // OP_LOOKUP_FIN and OP_LOOKUP_RST, counted in lookups too
  uint64_t close_update_hits = 0;
  uint64_t inserts = 0;              // placed or overwritten
  uint64_t insert_refused = 0;
  uint64_t overwrites = 0;
  uint64_t relocations = 0;          // inserts that moved residents, one or two (KC_RELOCATIONS)
  uint64_t moved_entries = 0;        // residents moved by those inserts
  uint64_t stash_inserts = 0;
  uint64_t deletes = 0;
  uint64_t delete_misses = 0;
  uint64_t false_tag_matches = 0;    // entries read whose tuple differed
  uint64_t second_header_reads = 0;  // second bucket headers read by lookups
  std::array<uint64_t, 6> placed_by_rule{};  // insert rules 1 to 6, refusal last
  uint64_t aged_closed = 0;          // close linger and server close (KC_AGED_CLOSED)
  uint64_t aged_idle = 0;            // idle timeout (KC_AGED_IDLE)
  uint64_t aging_visits = 0;
};

// Aging classes by close bits, as a mask of the classes a visit steps
constexpr uint8_t kStepClosed = 1;  // both close bits: close linger
constexpr uint8_t kStepServer = 2;  // server bit alone: server close
constexpr uint8_t kStepOpen = 4;    // client bit alone or none: idle timeout

struct SpliceLocation {
  enum class Place { None, Bucket, Stash } place = Place::None;
  uint32_t bucket = 0;
  int way = 0;  // way of the bucket or stash entry
};

class SpliceTable {
 public:
  static constexpr int kWays = 5;
  static constexpr int kStashEntries = 16;
  static constexpr uint32_t kWords = 1u << 21;

  explicit SpliceTable(bool dual_stack);

  SpliceResponse request(SpliceOp op, bool from_server, uint32_t bucket, uint8_t tag, const Tuple& tuple,
                         uint32_t offset);

  // A lookup reads the second header whenever the first bucket did not hold the
  // tuple. Clearing this restores the earlier rule for studies, which read it
  // only when no way of the first bucket matched by tag.
  bool second_header_on_false_match = true;

  // Relocation steps an insert tries before the stash. Studies set 1 for the
  // earlier rule without the second step.
  int relocation_depth = 2;

  // A server RST sets only the server close bit; cleared, it sets both, as the RTL did before.
  bool server_rst_sets_server_bit = true;

  bool dual_stack() const { return dual_stack_; }
  uint32_t buckets() const { return dual_stack_ ? (1u << 16) : (1u << 17); }
  uint32_t words_per_bucket() const { return dual_stack_ ? 32 : 16; }
  uint32_t entry_words() const { return dual_stack_ ? 5 : 2; }
  uint32_t header_address(uint32_t bucket) const { return bucket * words_per_bucket(); }
  uint32_t entry_address(uint32_t bucket, int way) const {
    return bucket * words_per_bucket() + 1 + uint32_t(way) * entry_words();
  }
  uint64_t word(uint32_t address) const { return words_[address]; }
  size_t flows() const { return flows_; }
  size_t stash_used() const;
  const SpliceAccesses& accesses() const { return accesses_; }
  const SpliceStatistics& statistics() const { return statistics_; }
  void clear_counts();

  // Where the tuple is, searching both buckets and the stash without counting accesses.
  SpliceLocation locate(uint32_t bucket, uint8_t tag, const Tuple& tuple) const;

  // One aging visit: steps the ways of the bucket, and the stash entries whose first bucket
  // it is, in the classes of the mask, and deletes those it finds at age 3.
  void age_visit(uint32_t bucket, uint8_t step_classes);

  // Age of a flow's way or stash entry, or -1 when it is not present
  int age_of(uint32_t bucket, uint8_t tag, const Tuple& tuple) const;

 private:
  struct StashEntry {
    bool valid = false;
    Tuple tuple;
    uint32_t offset = 0;
    uint8_t close = 0;
    uint32_t first_bucket = 0;
    uint8_t age = 0;
  };

  static uint8_t class_of(uint8_t close);
  bool age_step(uint8_t& age, uint8_t close, uint8_t step_classes);

  struct Way {
    bool valid;
    uint8_t tag;
    uint8_t age;
    uint8_t close;
  };

  void note_read();
  void note_writes(uint64_t requests);
  uint64_t read_header(uint32_t bucket);
  void write_header(uint32_t bucket, uint64_t header);
  static Way way_of(uint64_t header, int way);
  static uint64_t with_way(uint64_t header, int way, const Way& value);
  static int free_way(uint64_t header);
  void read_entry(uint32_t bucket, int way, Tuple& tuple, uint32_t& offset);
  void write_entry(uint32_t bucket, int way, const Tuple& tuple, uint32_t offset);
  void write_offset(uint32_t bucket, int way, uint32_t offset);
  void decode_entry(uint32_t bucket, int way, Tuple& tuple, uint32_t& offset) const;
  int search_bucket(uint32_t bucket, uint64_t header, uint8_t tag, const Tuple& tuple, bool& tag_matched);
  int stash_find(const Tuple& tuple) const;

  SpliceResponse lookup(SpliceOp op, bool from_server, uint32_t bucket, uint8_t tag, const Tuple& tuple);
  SpliceResponse insert(uint32_t bucket, uint8_t tag, const Tuple& tuple, uint32_t offset);
  SpliceResponse erase(uint32_t bucket, uint8_t tag, const Tuple& tuple);
  bool relocate_two_steps(uint32_t bucket, uint32_t second, uint64_t& first_header, uint64_t& second_header,
                          uint32_t& vacated_bucket, int& vacated_way);

  bool dual_stack_;
  std::vector<uint64_t> words_;
  std::array<StashEntry, kStashEntries> stash_{};
  size_t flows_ = 0;
  SpliceAccesses accesses_;
  bool last_access_write_ = false;
  SpliceStatistics statistics_;
};

// Aging sweep: visits paced by tick pulses, and the classes each sweep steps. The
// register fields are kept as written, after the rules of the aging registers.
class AgingSweep {
 public:
  explicit AgingSweep(uint32_t table_buckets) : sweep_buckets(table_buckets), table_buckets_(table_buckets) {}

  uint32_t sweep_ticks = 2000;
  uint32_t sweep_buckets;
  std::array<uint32_t, 3> step_interval{1, 16, 2048};  // closed, server, open

  void write_sweep_ticks(uint32_t value);
  void write_sweep_buckets(uint32_t value);
  void write_step_interval(int age_class, uint32_t value);

  // Bucket 0, zero credit and zero counts, as after the clearing that follows a core reset
  void restart();

  // One tick pulse: credit, then every visit it allows, each at once
  void tick(SpliceTable& table);

  uint32_t next_bucket() const { return next_; }
  uint64_t sweeps() const { return sweeps_; }
  uint8_t stepping() const { return stepping_; }

 private:
  void visit(SpliceTable& table);

  uint32_t table_buckets_;
  uint64_t credit_ = 0;
  uint32_t next_ = 0;
  std::array<uint32_t, 3> since_{};
  uint8_t stepping_ = 0;
  uint64_t sweeps_ = 0;
};

}  // namespace erhu::detail
