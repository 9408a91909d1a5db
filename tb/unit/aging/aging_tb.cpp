// Aging sweep of the lookup engine over a whole table of either variant, against the flow model's sweep
#include <cstdio>
#include <cstring>
#include <string>

#include "bench.h"
#include "splice_table.h"

using namespace lookup_tb;
using erhu::detail::AgingSweep;
using erhu::detail::SpliceOp;
using erhu::detail::SpliceTable;
using erhu::detail::Tuple;

namespace {

constexpr uint32_t kSweepTicks = 16;
constexpr int kRunSweeps = 4;

Tuple model_tuple(const Flow& flow) {
  Tuple tuple;
  for (int i = 0; i < 8; ++i) {
    tuple.client_address[i] = uint8_t(flow.client_high >> (56 - 8 * i));
    tuple.client_address[8 + i] = uint8_t(flow.client_low >> (56 - 8 * i));
    tuple.server_address[i] = uint8_t(flow.server_high >> (56 - 8 * i));
    tuple.server_address[8 + i] = uint8_t(flow.server_low >> (56 - 8 * i));
  }
  tuple.client_port = flow.client_port;
  tuple.server_port = flow.server_port;
  return tuple;
}

// Fills the model's table to 80 % of its ways, closes a share of the flows from either side,
// ages them unevenly with sweeps of the model alone and hits in between, and copies the table
// into the SRAM. Flows that the model put in the stash are deleted, since the engine's stash is
// its own.
void fill(Bench& bench, FlowSet& set, SpliceTable& model) {
  const size_t target = size_t(0.8 * kBuckets * kWays);
  while (model.flows() < target) {
    const int index = set.add(bench.rng, uint32_t(bench.rng()) & (kBuckets - 1), uint8_t(bench.rng() & 0x7F));
    if (index < 0) continue;
    Flow& flow = set.flows[index];
    flow.present = model.request(SpliceOp::Insert, false, flow.bucket, flow.tag, model_tuple(flow),
                                 uint32_t(bench.rng())).status == erhu::detail::SpliceStatus::Hit;
  }
  for (Flow& flow : set.flows) {
    if (!flow.present) continue;
    if (model.locate(flow.bucket, flow.tag, model_tuple(flow)).place == erhu::detail::SpliceLocation::Place::Stash) {
      model.request(SpliceOp::Delete, false, flow.bucket, flow.tag, model_tuple(flow), 0);
      flow.present = false;
      continue;
    }
    const int kind = int(bench.rng() % 10);
    if (kind < 2) model.request(SpliceOp::LookupFin, false, flow.bucket, flow.tag, model_tuple(flow), 0);
    else if (kind < 4) model.request(SpliceOp::LookupFin, true, flow.bucket, flow.tag, model_tuple(flow), 0);
    else if (kind < 5) model.request(SpliceOp::LookupRst, true, flow.bucket, flow.tag, model_tuple(flow), 0);
    else if (kind < 7) model.request(SpliceOp::LookupRst, false, flow.bucket, flow.tag, model_tuple(flow), 0);
  }
  AgingSweep ager(model.buckets());
  ager.write_sweep_ticks(1);
  ager.write_step_interval(1, 1);
  ager.write_step_interval(2, 1);
  for (int round = 0; round < 3; ++round) {
    ager.tick(model);
    for (const Flow& flow : set.flows)
      if (flow.present && bench.rng() % 3 == 0)
        model.request(SpliceOp::Lookup, false, flow.bucket, flow.tag, model_tuple(flow), 0);
  }
  model.clear_counts();
  for (uint32_t address = 0; address < SramModel::kWords; ++address) bench.store(address, model.word(address));
}

// Runs the engine until the SRAM has been idle for 400 cycles, so the visits of a tick are done.
void quiet(Bench& bench) {
  uint64_t idle = 0;
  while (idle < 400) {
    bench.tick();
    idle = bench.sram.idle() ? idle + 1 : 0;
  }
}

}  // namespace

int main(int argc, char** argv) {
  uint64_t seed = 1;
  bool plant = false;
  for (int i = 1; i < argc; ++i) {
    if (!std::strcmp(argv[i], "--seed") && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 0);
    else if (!std::strcmp(argv[i], "--plant")) plant = true;
  }
  Bench bench(seed);
  bench.reset_engine();
  bench.check(bench.wait_ready(400000), "engine not ready after reset");

  FlowSet set;
  SpliceTable model(kDualStack);
  fill(bench, set, model);
  size_t classes[4] = {};
  for (uint32_t bucket = 0; bucket < kBuckets; ++bucket) {
    const uint64_t header = model.word(bench.header_address(bucket));
    for (int way = 0; way < kWays; ++way)
      if (header >> (12 * way + 11) & 1) ++classes[header >> (12 * way) & 3];
  }
  std::printf("table: %zu flows, open %zu, client closed %zu, server closed %zu, both %zu\n", model.flows(),
              classes[0], classes[1], classes[2], classes[3]);

  // The engine's sweep and the model's, from bucket 0 with zero credit, 8,192 visits a tick
  // (4,096 in the dual-stack variant)
  AgingConfig aging;
  aging.sweep_ticks = kSweepTicks;
  aging.step_closed = 1;
  aging.step_server = 2;
  aging.step_open = 3;
  bench.set_aging(aging);
  AgingSweep sweep(model.buckets());
  sweep.write_sweep_ticks(kSweepTicks);
  sweep.write_step_interval(0, 1);
  sweep.write_step_interval(1, 2);
  sweep.write_step_interval(2, plant ? 2 : 3);
  uint64_t before[kEvents];
  std::memcpy(before, bench.events, sizeof(before));

  for (int done = 1; done <= kRunSweeps; ++done) {
    for (uint32_t t = 0; t < kSweepTicks; ++t) {
      bench.aging_tick = true;
      bench.tick();
      bench.aging_tick = false;
      quiet(bench);
      sweep.tick(model);
    }
    uint64_t differing = 0;
    for (uint32_t bucket = 0; bucket < kBuckets; ++bucket) {
      const uint32_t address = bench.header_address(bucket);
      const uint64_t engine = bench.load(address);
      const uint64_t expected = model.word(address);
      if (engine == expected) continue;
      if (++differing <= 3)
        std::printf("  bucket %05x: engine %015llx, model %015llx\n", bucket, (unsigned long long)engine,
                    (unsigned long long)expected);
    }
    const uint64_t aged_closed = bench.events[kAgedClosed] - before[kAgedClosed];
    const uint64_t aged_idle = bench.events[kAgedIdle] - before[kAgedIdle];
    const uint64_t sweeps = bench.events[kSweeps] - before[kSweeps];
    bench.check(differing == 0, "sweep %d: %llu bucket headers differ from the model's", done,
                (unsigned long long)differing);
    bench.check(aged_closed == model.statistics().aged_closed && aged_idle == model.statistics().aged_idle,
                "sweep %d: engine aged %llu closed and %llu idle ways, the model %llu and %llu", done,
                (unsigned long long)aged_closed, (unsigned long long)aged_idle,
                (unsigned long long)model.statistics().aged_closed, (unsigned long long)model.statistics().aged_idle);
    bench.check(sweeps == sweep.sweeps(), "sweep %d: engine counts %llu sweeps, the model %llu", done,
                (unsigned long long)sweeps, (unsigned long long)sweep.sweeps());
    std::printf("sweep %d at cycle %llu: %llu headers differ, %llu closed and %llu idle ways aged out so far\n",
                done, (unsigned long long)bench.cycle, (unsigned long long)differing, (unsigned long long)aged_closed,
                (unsigned long long)aged_idle);
  }
  bench.check(model.statistics().aged_closed > 0 && model.statistics().aged_idle > 0,
              "the run aged out no way of a class");

  const int assertion_errors = bench.context->errorCount();
  if (assertion_errors) {
    std::printf("%d assertion errors in the RTL\n", assertion_errors);
    bench.failed += uint64_t(assertion_errors);
  }
  std::printf("%s variant: %llu passed, %llu failed\n", kDualStack ? "dual-stack" : "IPv4",
              (unsigned long long)bench.passed, (unsigned long long)bench.failed);
  return bench.failed ? 1 : 0;
}
