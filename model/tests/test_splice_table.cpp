// Splice table placement, relocation in one and two steps, stash, close bits and lookup rule
#include <stdexcept>

#include "splice_table.h"
#include "test_runner.h"
#include "tuple_search.h"

using namespace erhu;
using namespace erhu::detail;

namespace {

constexpr uint32_t kBucketMask = 0x1FFFF;
constexpr uint32_t kBucketTagMask = 0xFFFFFF;

struct Flow {
  Tuple tuple;
  uint32_t bucket = 0;
  uint8_t tag = 0;
};

uint32_t next_variant = 1;

Flow flow_in(uint32_t bucket, int tag = -1) {
  const uint32_t mask = tag < 0 ? kBucketMask : kBucketTagMask;
  const uint32_t value = tag < 0 ? bucket : (bucket | uint32_t(tag) << 17);
  const std::optional<Tuple> tuple = test::tuple_with_hash(mask, value, next_variant++);
  if (!tuple) throw std::runtime_error("no tuple for the bucket");
  const uint32_t hash = tuple_hash(*tuple);
  return Flow{*tuple, first_bucket(hash, false), bucket_tag(hash, false)};
}

SpliceResponse insert(SpliceTable& table, const Flow& flow, uint32_t offset) {
  return table.request(SpliceOp::Insert, false, flow.bucket, flow.tag, flow.tuple, offset);
}

SpliceResponse lookup(SpliceTable& table, const Flow& flow, SpliceOp op = SpliceOp::Lookup, bool from_server = false) {
  return table.request(op, from_server, flow.bucket, flow.tag, flow.tuple, 0);
}

bool in_bucket(const SpliceTable& table, const Flow& flow, uint32_t bucket, int way) {
  const SpliceLocation location = table.locate(flow.bucket, flow.tag, flow.tuple);
  return location.place == SpliceLocation::Place::Bucket && location.bucket == bucket && location.way == way;
}

}  // namespace

TEST_CASE(splice_first_then_second_bucket) {
  SpliceTable table(false);
  const uint32_t bucket = 0x0409d;
  std::vector<Flow> flows;
  for (int i = 0; i < 6; ++i) flows.push_back(flow_in(bucket, 0x10 + i));
  for (int i = 0; i < 6; ++i) CHECK(insert(table, flows[i], 100 + i).status == SpliceStatus::Hit);
  for (int i = 0; i < 5; ++i) CHECK(in_bucket(table, flows[i], bucket, i));
  const uint32_t second = alternate_bucket(bucket, flows[5].tag, false);
  CHECK(in_bucket(table, flows[5], second, 0));
  CHECK_EQ(table.statistics().placed_by_rule[0], 5u);
  CHECK_EQ(table.statistics().placed_by_rule[1], 1u);

  // Entry and header words as the specification lays them out
  const uint64_t header = table.word(16 * bucket);
  CHECK_EQ(header >> 60, 0u);
  CHECK_EQ((header >> 11) & 1, 1u);
  CHECK_EQ((header >> 4) & 0x7F, flows[0].tag);
  const uint64_t address_word = table.word(16 * bucket + 1);
  const uint64_t ports_word = table.word(16 * bucket + 2);
  CHECK_EQ(address_word >> 32, ipv4_value(flows[0].tuple.client_address));
  CHECK_EQ(address_word & 0xFFFFFFFF, ipv4_value(flows[0].tuple.server_address));
  CHECK_EQ(ports_word >> 48, flows[0].tuple.client_port);
  CHECK_EQ((ports_word >> 32) & 0xFFFF, flows[0].tuple.server_port);
  CHECK_EQ(ports_word & 0xFFFFFFFF, 100u);

  for (int i = 0; i < 6; ++i) {
    const SpliceResponse response = lookup(table, flows[i]);
    CHECK(response.status == SpliceStatus::Hit);
    CHECK_EQ(response.offset, uint32_t(100 + i));
  }
}

// Both buckets full, a resident of the first bucket moves to its own alternate.
TEST_CASE(splice_relocation_by_construction) {
  SpliceTable table(false);
  const uint32_t bucket = 0x01234;
  const Flow incoming = flow_in(bucket, 0x2A);
  const uint32_t second = alternate_bucket(bucket, 0x2A, false);
  std::vector<Flow> first_residents;
  for (int i = 0; i < 5; ++i) {
    first_residents.push_back(flow_in(bucket, 0x01 + i));
    CHECK(insert(table, first_residents.back(), i).status == SpliceStatus::Hit);
  }
  for (int i = 0; i < 5; ++i) CHECK(insert(table, flow_in(second, 0x06 + i), 10 + i).status == SpliceStatus::Hit);

  const SpliceAccesses before = table.accesses();
  CHECK(insert(table, incoming, 0xABCD).status == SpliceStatus::Hit);
  const SpliceAccesses after = table.accesses();
  CHECK_EQ(table.statistics().relocations, 1u);
  CHECK_EQ(table.statistics().moved_entries, 1u);
  CHECK_EQ(table.statistics().placed_by_rule[2], 1u);
  CHECK(in_bucket(table, incoming, bucket, 0));
  const uint32_t moved_to = alternate_bucket(bucket, first_residents[0].tag, false);
  CHECK(in_bucket(table, first_residents[0], moved_to, 0));
  CHECK(lookup(table, first_residents[0]).offset == 0);
  CHECK(lookup(table, incoming).offset == 0xABCD);

  // Two headers, one alternate header, the moved entry read, two entries and two headers written
  CHECK_EQ(after.header_reads - before.header_reads, 3u);
  CHECK_EQ(after.entry_reads - before.entry_reads, 2u);
  CHECK_EQ(after.entry_writes - before.entry_writes, 4u);
  CHECK_EQ(after.header_writes - before.header_writes, 2u);
}

// Every resident's alternate is the other full bucket, so the stash takes the flow.
TEST_CASE(splice_stash_and_refusal_by_construction) {
  SpliceTable table(false);
  const uint32_t bucket = 0x00777;
  const uint8_t tag = 0x11;
  const uint32_t second = alternate_bucket(bucket, tag, false);
  for (int i = 0; i < 5; ++i) CHECK(insert(table, flow_in(bucket, tag), i).status == SpliceStatus::Hit);
  for (int i = 0; i < 5; ++i) CHECK(insert(table, flow_in(second, tag), i).status == SpliceStatus::Hit);
  CHECK_EQ(table.statistics().placed_by_rule[0], 10u);

  std::vector<Flow> stashed;
  for (int i = 0; i < 16; ++i) {
    stashed.push_back(flow_in(bucket, tag));
    CHECK(insert(table, stashed.back(), 0x1000 + i).status == SpliceStatus::Hit);
  }
  CHECK_EQ(table.statistics().stash_inserts, 16u);
  CHECK_EQ(table.stash_used(), 16u);
  CHECK_EQ(table.statistics().relocations, 0u);

  const Flow refused = flow_in(bucket, tag);
  CHECK(insert(table, refused, 1).status == SpliceStatus::Refused);
  CHECK_EQ(table.statistics().insert_refused, 1u);
  CHECK_EQ(table.statistics().placed_by_rule[5], 1u);
  CHECK(lookup(table, refused).status == SpliceStatus::Miss);

  // Stash hits, close bits and delete
  const SpliceResponse hit = lookup(table, stashed[3], SpliceOp::LookupFin, true);
  CHECK(hit.status == SpliceStatus::Hit);
  CHECK_EQ(hit.offset, 0x1003u);
  CHECK_EQ(hit.close, kCloseServer);
  CHECK(table.request(SpliceOp::Delete, false, stashed[3].bucket, stashed[3].tag, stashed[3].tuple, 0).status ==
        SpliceStatus::Hit);
  CHECK(insert(table, refused, 2).status == SpliceStatus::Hit);
  CHECK_EQ(table.stash_used(), 16u);
}

TEST_CASE(splice_close_bits_and_overwrite) {
  SpliceTable table(false);
  const Flow flow = flow_in(0x10000);
  insert(table, flow, 5);
  const uint64_t writes = table.accesses().header_writes;
  CHECK_EQ(lookup(table, flow, SpliceOp::LookupFin, false).close, kCloseClient);
  CHECK_EQ(table.accesses().header_writes, writes + 1);
  CHECK_EQ(lookup(table, flow, SpliceOp::LookupFin, false).close, kCloseClient);
  CHECK_EQ(table.accesses().header_writes, writes + 1);  // unchanged, not written
  CHECK_EQ(lookup(table, flow, SpliceOp::LookupFin, true).close, kCloseClient | kCloseServer);
  CHECK_EQ(table.word(16 * 0x10000) & 3, 3u);

  const Flow other = flow_in(0x10001);
  insert(table, other, 6);
  CHECK_EQ(lookup(table, other, SpliceOp::LookupRst).close, kCloseClient | kCloseServer);

  // Insert of a present tuple: new offset, close bits cleared, no second way used
  CHECK(insert(table, flow, 9).status == SpliceStatus::Hit);
  const SpliceResponse response = lookup(table, flow);
  CHECK_EQ(response.offset, 9u);
  CHECK_EQ(response.close, 0);
  CHECK_EQ(table.flows(), 2u);
  CHECK_EQ(table.statistics().overwrites, 1u);

  // A server RST sets the server bit alone.
  const Flow third = flow_in(0x10002);
  insert(table, third, 7);
  CHECK_EQ(lookup(table, third, SpliceOp::LookupRst, true).close, kCloseServer);
  CHECK_EQ(lookup(table, third, SpliceOp::LookupRst, false).close, kCloseClient | kCloseServer);
}

// A flow in its second bucket behind a same-tag resident of its first bucket is found,
// because the second header is read whenever the first bucket did not hold the tuple.
// The earlier rule, which read it only when no tag matched, missed it.
TEST_CASE(splice_second_header_after_false_match) {
  SpliceTable table(false);
  const uint32_t bucket = 0x05555;
  const uint8_t tag = 0x33;
  std::vector<Flow> residents;
  for (int i = 0; i < 5; ++i) {
    residents.push_back(flow_in(bucket, i == 0 ? tag : 0x40 + i));
    insert(table, residents.back(), i);
  }
  const Flow hidden = flow_in(bucket, tag);
  CHECK(insert(table, hidden, 77).status == SpliceStatus::Hit);
  CHECK(in_bucket(table, hidden, alternate_bucket(bucket, tag, false), 0));

  const uint64_t false_matches = table.statistics().false_tag_matches;
  const uint64_t second_headers = table.statistics().second_header_reads;
  const SpliceAccesses before = table.accesses();
  const SpliceResponse response = lookup(table, hidden);
  CHECK(response.status == SpliceStatus::Hit);
  CHECK_EQ(response.offset, 77u);
  CHECK_EQ(table.statistics().false_tag_matches, false_matches + 1);
  CHECK_EQ(table.statistics().second_header_reads, second_headers + 1);

  // Two headers and two entries, the false match and the flow
  CHECK_EQ(table.accesses().header_reads - before.header_reads, 2u);
  CHECK_EQ(table.accesses().entry_reads - before.entry_reads, 4u);

  // A FIN found in the second bucket sets its close bit there
  CHECK_EQ(lookup(table, hidden, SpliceOp::LookupFin, true).close, kCloseServer);
  CHECK_EQ(table.word(16 * alternate_bucket(bucket, tag, false)) & 3, uint64_t(kCloseServer));

  CHECK_EQ(table.statistics().second_header_reads, second_headers + 2);

  // The earlier rule stops at the false match and never reads the second header
  table.second_header_on_false_match = false;
  CHECK(lookup(table, hidden).status == SpliceStatus::Miss);
  CHECK_EQ(table.statistics().second_header_reads, second_headers + 2);
}

// A miss reads both headers, and a hit in the first bucket never reads the second.
TEST_CASE(splice_lookup_header_reads) {
  SpliceTable table(false);
  const Flow present = flow_in(0x0ABCD, 0x12);
  insert(table, present, 3);
  SpliceAccesses before = table.accesses();
  CHECK(lookup(table, present).status == SpliceStatus::Hit);
  CHECK_EQ(table.accesses().header_reads - before.header_reads, 1u);
  CHECK_EQ(table.statistics().second_header_reads, 0u);

  const Flow absent = flow_in(0x0ABCD, 0x12);
  before = table.accesses();
  CHECK(lookup(table, absent).status == SpliceStatus::Miss);
  CHECK_EQ(table.accesses().header_reads - before.header_reads, 2u);
  CHECK_EQ(table.statistics().second_header_reads, 1u);
}

namespace {

// Both buckets full. The second bucket's residents all have the incoming tag, so their
// alternate is the first bucket, and every first-bucket resident's alternate is full.
// The first resident of the first alternate bucket can move on to an empty bucket.
struct TwoStepCase {
  uint32_t bucket = 0x01234;
  uint8_t tag = 0x2A;
  uint32_t second = 0;
  std::vector<Flow> first_residents;
  std::vector<uint32_t> middles;
  std::vector<Flow> middle_residents;
  uint32_t onward = 0;
  Flow incoming;

  explicit TwoStepCase(SpliceTable& table) {
    second = alternate_bucket(bucket, tag, false);
    incoming = flow_in(bucket, tag);
    for (int i = 0; i < 5; ++i) {
      const uint8_t resident_tag = uint8_t(0x01 + i);
      middles.push_back(alternate_bucket(bucket, resident_tag, false));
      for (int j = 0; j < 5; ++j) {
        const Flow flow = flow_in(middles.back(), 0x50 + j);
        if (i == 0) middle_residents.push_back(flow);
        insert(table, flow, 0x100 * i + j);
      }
    }
    onward = alternate_bucket(middles[0], middle_residents[0].tag, false);
    for (int i = 0; i < 5; ++i) {
      first_residents.push_back(flow_in(bucket, 0x01 + i));
      insert(table, first_residents.back(), 0x1000 + i);
    }
    for (int i = 0; i < 5; ++i) insert(table, flow_in(second, tag), 0x2000 + i);
  }

  bool distinct() const {
    std::vector<uint32_t> all = middles;
    all.push_back(bucket);
    all.push_back(second);
    all.push_back(onward);
    for (size_t i = 0; i < all.size(); ++i) {
      for (size_t j = i + 1; j < all.size(); ++j) {
        if (all[i] == all[j]) return false;
      }
    }
    return true;
  }
};

}  // namespace

// Rule 4: the first-bucket resident moves into its full alternate bucket, whose first
// resident moves on to its own alternate. KC_RELOCATIONS counts the insert once.
TEST_CASE(splice_two_step_relocation_by_construction) {
  SpliceTable table(false);
  TwoStepCase setup(table);
  CHECK(setup.distinct());
  CHECK_EQ(table.flows(), 35u);
  CHECK_EQ(table.statistics().placed_by_rule[0], 35u);

  const SpliceAccesses before = table.accesses();
  CHECK(insert(table, setup.incoming, 0xBEEF).status == SpliceStatus::Hit);
  const SpliceAccesses after = table.accesses();
  CHECK_EQ(table.statistics().relocations, 1u);
  CHECK_EQ(table.statistics().moved_entries, 2u);
  CHECK_EQ(table.statistics().placed_by_rule[3], 1u);
  CHECK_EQ(table.statistics().stash_inserts, 0u);
  CHECK(in_bucket(table, setup.incoming, setup.bucket, 0));
  CHECK(in_bucket(table, setup.first_residents[0], setup.middles[0], 0));
  CHECK(in_bucket(table, setup.middle_residents[0], setup.onward, 0));
  CHECK_EQ(lookup(table, setup.incoming).offset, 0xBEEFu);
  CHECK_EQ(lookup(table, setup.first_residents[0]).offset, 0x1000u);
  CHECK_EQ(lookup(table, setup.middle_residents[0]).offset, 0u);

  // Headers: both buckets, five alternates for rule 3, then the first alternate and the
  // empty bucket. Entries: the five false tag matches of the second bucket and the two
  // moved residents read, two residents and the new flow written.
  CHECK_EQ(after.header_reads - before.header_reads, 9u);
  CHECK_EQ(after.entry_reads - before.entry_reads, 14u);
  CHECK_EQ(after.entry_writes - before.entry_writes, 6u);
  CHECK_EQ(after.header_writes - before.header_writes, 3u);
}

// With one relocation step the same insert goes to the stash.
TEST_CASE(splice_one_step_rule_stashes) {
  SpliceTable table(false);
  table.relocation_depth = 1;
  TwoStepCase setup(table);
  CHECK(insert(table, setup.incoming, 0xBEEF).status == SpliceStatus::Hit);
  CHECK_EQ(table.statistics().relocations, 0u);
  CHECK_EQ(table.statistics().stash_inserts, 1u);
  CHECK_EQ(table.statistics().placed_by_rule[4], 1u);
  CHECK_EQ(table.stash_used(), 1u);
  CHECK_EQ(lookup(table, setup.incoming).offset, 0xBEEFu);
}

TEST_CASE(splice_dual_stack_layout) {
  SpliceTable table(true);
  const std::optional<Tuple> tuple = test::tuple_with_hash(0xFFFF, 0x0042, 900, true);
  CHECK(bool(tuple));
  const uint32_t hash = tuple_hash(*tuple);
  CHECK(table.request(SpliceOp::Insert, false, first_bucket(hash, true), bucket_tag(hash, true), *tuple, 0x5A5A5A5A)
            .status == SpliceStatus::Hit);
  const uint32_t base = 32 * 0x42;
  CHECK_EQ(table.word(base + 1) >> 56, 0x20u);                    // client address bits [127:120]
  CHECK_EQ(table.word(base + 3) >> 56, 0x20u);                    // server address bits [127:120]
  CHECK_EQ(table.word(base + 5) >> 32 & 0xFFFF, 443u);            // server port
  CHECK_EQ(table.word(base + 5) & 0xFFFFFFFF, 0x5A5A5A5Au);       // offset
  const SpliceResponse response =
      table.request(SpliceOp::Lookup, false, first_bucket(hash, true), bucket_tag(hash, true), *tuple, 0);
  CHECK(response.status == SpliceStatus::Hit);
  CHECK_EQ(table.accesses().entry_reads, 5u);
}
