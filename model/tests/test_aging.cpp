// Aging sweep of the splice table: pacing, classes, deletion and the stash
#include <stdexcept>

#include "splice_table.h"
#include "test_runner.h"
#include "tuple_search.h"

using namespace erhu;
using namespace erhu::detail;

namespace {

struct Flow {
  Tuple tuple;
  uint32_t bucket = 0;
  uint8_t tag = 0;
};

uint32_t next_variant = 4000;

Flow flow_in(uint32_t bucket, int tag = -1) {
  const uint32_t mask = tag < 0 ? 0x1FFFF : 0xFFFFFF;
  const uint32_t value = tag < 0 ? bucket : (bucket | uint32_t(tag) << 17);
  const std::optional<Tuple> tuple = test::tuple_with_hash(mask, value, next_variant++);
  if (!tuple) throw std::runtime_error("no tuple for the bucket");
  const uint32_t hash = tuple_hash(*tuple);
  return Flow{*tuple, first_bucket(hash, false), bucket_tag(hash, false)};
}

SpliceResponse request(SpliceTable& table, const Flow& flow, SpliceOp op, bool from_server = false,
                       uint32_t offset = 0) {
  return table.request(op, from_server, flow.bucket, flow.tag, flow.tuple, offset);
}

int age(const SpliceTable& table, const Flow& flow) { return table.age_of(flow.bucket, flow.tag, flow.tuple); }

}  // namespace

// At the defaults a tick earns 131,072 buckets of credit at 2,000 a visit, 65 or 66 visits, and
// 2,000 ticks make exactly one sweep.
TEST_CASE(aging_pacing_at_defaults) {
  SpliceTable table(false);
  AgingSweep sweep(table.buckets());
  sweep.tick(table);
  CHECK_EQ(sweep.next_bucket(), 65u);
  sweep.tick(table);
  CHECK_EQ(sweep.next_bucket(), 131u);
  for (int i = 2; i < 2000; ++i) sweep.tick(table);
  CHECK_EQ(sweep.next_bucket(), 0u);
  CHECK_EQ(sweep.sweeps(), 1u);
  CHECK_EQ(table.statistics().aging_visits, 131072u);
  CHECK_EQ(table.accesses().aging_reads, 131072u);
  CHECK_EQ(table.accesses().aging_writes, 0u);

  // Credit left at a visit's price or above is cut to one below it when the price is written
  // lower, so the next ticks make 1, 1, 0 and 1 visits (credit 2 + 2, 1 + 2, 0 + 2, 2 + 2).
  for (int i = 0; i < 10; ++i) sweep.tick(table);
  sweep.write_sweep_buckets(2);
  sweep.write_sweep_ticks(3);
  for (const uint64_t expected : {1u, 1u, 0u, 1u}) {
    const uint64_t visits = table.statistics().aging_visits;
    sweep.tick(table);
    CHECK_EQ(table.statistics().aging_visits - visits, expected);
  }

  // Dual-stack: 65,536 buckets in the same 2,000 ticks
  SpliceTable dual(true);
  AgingSweep dual_sweep(dual.buckets());
  for (int i = 0; i < 2000; ++i) dual_sweep.tick(dual);
  CHECK_EQ(dual_sweep.sweeps(), 1u);
  CHECK_EQ(dual.statistics().aging_visits, 65536u);
}

// Register fields: a zero interval or sweep time stores 1, and a bucket count of zero or above
// the table's stores the table's count.
TEST_CASE(aging_register_fields) {
  SpliceTable table(false);
  AgingSweep sweep(table.buckets());
  CHECK_EQ(sweep.sweep_ticks, 2000u);
  CHECK_EQ(sweep.sweep_buckets, 131072u);
  CHECK_EQ(sweep.step_interval[0], 1u);
  CHECK_EQ(sweep.step_interval[1], 16u);
  CHECK_EQ(sweep.step_interval[2], 2048u);
  sweep.write_sweep_ticks(0);
  CHECK_EQ(sweep.sweep_ticks, 1u);
  sweep.write_sweep_ticks(0x12345);
  CHECK_EQ(sweep.sweep_ticks, 0x2345u);
  sweep.write_sweep_buckets(0);
  CHECK_EQ(sweep.sweep_buckets, 131072u);
  sweep.write_sweep_buckets(7);
  CHECK_EQ(sweep.sweep_buckets, 7u);
  sweep.write_sweep_buckets(0x20000);
  CHECK_EQ(sweep.sweep_buckets, 131072u);
  sweep.write_sweep_buckets(0x30000);
  CHECK_EQ(sweep.sweep_buckets, 131072u);
  sweep.write_sweep_buckets(0x40005);
  CHECK_EQ(sweep.sweep_buckets, 5u);
  sweep.write_step_interval(2, 0);
  CHECK_EQ(sweep.step_interval[2], 1u);

  SpliceTable dual(true);
  AgingSweep dual_sweep(dual.buckets());
  CHECK_EQ(dual_sweep.sweep_buckets, 65536u);
  dual_sweep.write_sweep_buckets(70000);
  CHECK_EQ(dual_sweep.sweep_buckets, 65536u);
}

// Each class steps when its sweeps since the last step, with this sweep, reach its interval:
// the first sweep steps the close linger only, the 16th the server close too, the 2,048th all.
TEST_CASE(aging_class_counts) {
  SpliceTable table(false);
  AgingSweep sweep(table.buckets());
  sweep.write_sweep_buckets(1);
  sweep.write_sweep_ticks(1);
  std::vector<uint8_t> stepping;
  for (int i = 0; i < 2048; ++i) {
    sweep.tick(table);
    stepping.push_back(sweep.stepping());
  }
  CHECK_EQ(sweep.sweeps(), 2048u);
  CHECK_EQ(stepping[0], kStepClosed);
  CHECK_EQ(stepping[14], kStepClosed);
  CHECK_EQ(stepping[15], kStepClosed | kStepServer);
  CHECK_EQ(stepping[16], kStepClosed);
  CHECK_EQ(stepping[31], kStepClosed | kStepServer);
  CHECK_EQ(stepping[2046], kStepClosed);
  CHECK_EQ(stepping[2047], kStepClosed | kStepServer | kStepOpen);

  // An interval written lower applies at the next sweep.
  for (int i = 0; i < 5; ++i) sweep.tick(table);
  CHECK_EQ(sweep.stepping(), kStepClosed);
  sweep.write_step_interval(2, 3);
  sweep.tick(table);
  CHECK_EQ(sweep.stepping(), kStepClosed | kStepOpen);
  sweep.tick(table);
  CHECK_EQ(sweep.stepping(), kStepClosed);
}

// A way goes at its fourth stepping visit after its last hit, and a hit starts the count again.
TEST_CASE(aging_close_linger_and_hits) {
  SpliceTable table(false);
  AgingSweep sweep(table.buckets());
  sweep.write_sweep_buckets(4);
  sweep.write_sweep_ticks(4);
  const Flow closed = flow_in(2);
  const Flow open = flow_in(2);
  const Flow server_only = flow_in(3);
  for (const Flow* flow : {&closed, &open, &server_only})
    CHECK(request(table, *flow, SpliceOp::Insert, false, 5).status == SpliceStatus::Hit);
  request(table, closed, SpliceOp::LookupFin, false);
  request(table, closed, SpliceOp::LookupFin, true);
  request(table, server_only, SpliceOp::LookupRst, true);

  // One visit a tick: bucket 2 at ticks 3, 7, 11 and 15 of the sweeps.
  for (int i = 0; i < 3; ++i) sweep.tick(table);
  CHECK_EQ(age(table, closed), 1);
  CHECK_EQ(age(table, open), 0);
  CHECK_EQ(age(table, server_only), 0);
  for (int i = 0; i < 4; ++i) sweep.tick(table);
  CHECK_EQ(age(table, closed), 2);

  // A late ACK hits and clears the age.
  CHECK(request(table, closed, SpliceOp::Lookup).status == SpliceStatus::Hit);
  CHECK_EQ(age(table, closed), 0);
  for (int i = 0; i < 12; ++i) sweep.tick(table);
  CHECK_EQ(age(table, closed), 3);
  CHECK_EQ(table.flows(), 3u);
  for (int i = 0; i < 4; ++i) sweep.tick(table);
  CHECK_EQ(age(table, closed), -1);
  CHECK(request(table, closed, SpliceOp::Lookup).status == SpliceStatus::Miss);
  CHECK_EQ(table.statistics().aged_closed, 1u);
  CHECK_EQ(table.statistics().aged_idle, 0u);
  CHECK_EQ(table.flows(), 2u);
  CHECK_EQ(age(table, open), 0);
  CHECK(request(table, open, SpliceOp::Lookup).status == SpliceStatus::Hit);

  // The server bit alone steps every 16th sweep, first in the sweep that ends at tick 64.
  CHECK_EQ(age(table, server_only), 0);
  for (int i = 23; i < 63; ++i) sweep.tick(table);
  CHECK_EQ(age(table, server_only), 0);
  sweep.tick(table);
  CHECK_EQ(sweep.sweeps(), 16u);
  CHECK_EQ(age(table, server_only), 1);
}

// With every interval at one sweep, the server close and idle classes go at the fourth visit too,
// and count in their own counters. A client bit alone ages as an open entry.
TEST_CASE(aging_server_and_idle_classes) {
  SpliceTable table(false);
  AgingSweep sweep(table.buckets());
  sweep.write_sweep_buckets(2);
  sweep.write_sweep_ticks(2);
  sweep.write_step_interval(1, 1);
  sweep.write_step_interval(2, 1);
  const Flow server_only = flow_in(0);
  const Flow client_only = flow_in(1);
  const Flow open = flow_in(1);
  for (const Flow* flow : {&server_only, &client_only, &open})
    CHECK(request(table, *flow, SpliceOp::Insert, false, 9).status == SpliceStatus::Hit);
  request(table, server_only, SpliceOp::LookupFin, true);
  request(table, client_only, SpliceOp::LookupFin, false);
  for (int i = 0; i < 6; ++i) sweep.tick(table);
  CHECK_EQ(age(table, server_only), 3);
  CHECK_EQ(age(table, client_only), 3);
  CHECK(request(table, open, SpliceOp::Lookup).status == SpliceStatus::Hit);
  for (int i = 0; i < 2; ++i) sweep.tick(table);
  CHECK_EQ(age(table, server_only), -1);
  CHECK_EQ(age(table, client_only), -1);
  CHECK_EQ(age(table, open), 1);
  CHECK_EQ(table.statistics().aged_closed, 1u);
  CHECK_EQ(table.statistics().aged_idle, 1u);
  CHECK_EQ(table.flows(), 1u);
}

// Stash entries are stepped at the visit of their first bucket and cleared by their hits.
TEST_CASE(aging_stash_entries) {
  SpliceTable table(false);
  const uint32_t bucket = 5;
  const uint8_t tag = 0x11;
  const uint32_t second = alternate_bucket(bucket, tag, false);
  for (int i = 0; i < 5; ++i) request(table, flow_in(bucket, tag), SpliceOp::Insert, false, i);
  for (int i = 0; i < 5; ++i) request(table, flow_in(second, tag), SpliceOp::Insert, false, i);
  const Flow stashed = flow_in(bucket, tag);
  const Flow kept = flow_in(bucket, tag);
  request(table, stashed, SpliceOp::Insert, false, 0x77);
  request(table, kept, SpliceOp::Insert, false, 0x78);
  CHECK_EQ(table.stash_used(), 2u);
  request(table, stashed, SpliceOp::LookupRst, false);

  AgingSweep sweep(table.buckets());
  sweep.write_sweep_buckets(8);
  sweep.write_sweep_ticks(8);
  for (int i = 0; i < 6; ++i) sweep.tick(table);
  CHECK_EQ(age(table, stashed), 1);
  CHECK_EQ(age(table, kept), 0);
  CHECK(request(table, stashed, SpliceOp::Lookup).status == SpliceStatus::Hit);
  CHECK_EQ(age(table, stashed), 0);
  for (int i = 0; i < 32; ++i) sweep.tick(table);
  CHECK_EQ(age(table, stashed), -1);
  CHECK_EQ(table.stash_used(), 1u);
  CHECK_EQ(table.statistics().aged_closed, 1u);
  CHECK(request(table, kept, SpliceOp::Lookup).status == SpliceStatus::Hit);
}
