// Unit testbench of the register slice at full and half rate
#include <verilated.h>

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vfull.h"
#include "Vhalf.h"

static constexpr int WIDTH = 40;
static constexpr uint64_t DATA_MASK = (uint64_t(1) << WIDTH) - 1;
static constexpr int PRINTED_ERRORS = 8;

struct Drive {
  bool reset = false;
  bool in_valid = false;
  uint64_t in_data = 0;
  bool out_ready = false;
};

struct Outputs {
  bool in_ready = false;
  bool out_valid = false;
  uint64_t out_data = 0;
  bool operator==(const Outputs& other) const {
    return in_ready == other.in_ready && out_valid == other.out_valid && out_data == other.out_data;
  }
};

struct Transfers {
  bool in = false;
  bool out = false;
};

// Scoreboard and cycle checks around one slice model. The words held by the slice are the
// accepted words not yet delivered, so its flags follow from the scoreboard's depth.
template <class Model>
struct SliceBench {
  std::unique_ptr<Model> model = std::make_unique<Model>();
  std::string name;
  size_t capacity;
  uint64_t cycle = 0;
  std::deque<uint64_t> expected;
  int reset_edges = 0;
  int errors = 0;

  // Coverage of the random runs
  uint64_t accepted = 0, delivered = 0, flushed = 0, full_cycles = 0, busy_resets = 0;

  SliceBench(const char* variant, size_t words) : name(variant), capacity(words) {
    model->clk = 0;
    model->reset = 1;
    model->in_valid = 0;
    model->in_data = 0;
    model->out_ready = 0;
    model->eval();
  }

  ~SliceBench() { model->final(); }

  void error(const char* format, ...) {
    if (errors++ >= PRINTED_ERRORS) return;
    char text[256];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    printf("  %s, cycle %llu: %s\n", name.c_str(), (unsigned long long)cycle, text);
  }

  Outputs apply(bool in_valid, uint64_t in_data, bool out_ready) {
    model->in_valid = in_valid;
    model->in_data = in_data & DATA_MASK;
    model->out_ready = out_ready;
    model->eval();
    return Outputs{bool(model->in_ready), bool(model->out_valid), uint64_t(model->out_data)};
  }

  Transfers step(const Drive& drive) {
    model->reset = drive.reset;

    // Registered flags: every input pattern of this cycle must leave the outputs as they are
    Outputs first = apply(false, ~drive.in_data, false);
    for (int pattern = 1; pattern < 8; pattern++) {
      Outputs probe = apply(pattern & 1, pattern & 4 ? drive.in_data : ~drive.in_data, pattern & 2);
      if (!(probe == first)) {
        error("outputs follow inputs in the same cycle (in_valid %d, out_ready %d): in_ready %d->%d, "
              "out_valid %d->%d", pattern & 1, (pattern >> 1) & 1, first.in_ready, probe.in_ready,
              first.out_valid, probe.out_valid);
        break;
      }
    }
    Outputs now = apply(drive.in_valid, drive.in_data, drive.out_ready);

    // Flags against the scoreboard
    if (drive.reset) {
      if (now.in_ready) error("in_ready high in reset");
      if (reset_edges > 0 && now.out_valid) error("out_valid high after a clock edge in reset");
    } else {
      bool room = expected.size() < capacity;
      if (now.in_ready != room)
        error("in_ready %d with %zu of %zu words held", now.in_ready, expected.size(), capacity);
      if (now.out_valid != !expected.empty())
        error("out_valid %d with %zu words held", now.out_valid, expected.size());
      if (expected.size() == capacity) full_cycles++;
    }
    if (now.out_valid && !expected.empty() && now.out_data != expected.front())
      error("out_data %010llx, oldest word held %010llx", (unsigned long long)now.out_data,
            (unsigned long long)expected.front());

    // Transfers
    Transfers done{drive.in_valid && now.in_ready, now.out_valid && drive.out_ready};
    if (done.out) {
      if (expected.empty()) {
        error("word %010llx delivered with none held (duplicate)", (unsigned long long)now.out_data);
      } else {
        if (now.out_data != expected.front())
          error("delivered %010llx, expected %010llx (lost or out of order)",
                (unsigned long long)now.out_data, (unsigned long long)expected.front());
        expected.pop_front();
        delivered++;
      }
    }
    if (done.in && !drive.reset) {
      expected.push_back(drive.in_data & DATA_MASK);
      accepted++;
    }

    // Clock edge; a synchronous reset empties the slice
    model->clk = 1;
    model->eval();
    model->clk = 0;
    model->eval();
    cycle++;
    if (drive.reset) {
      if (!expected.empty()) busy_resets++;
      flushed += expected.size();
      expected.clear();
      reset_edges++;
    } else {
      reset_edges = 0;
    }
    return done;
  }

  void reset(int cycles = 2) {
    Drive drive;
    drive.reset = true;
    for (int i = 0; i < cycles; i++) step(drive);
  }

  // Run with the source idle and the sink ready until every held word is out
  void drain() {
    Drive drive;
    drive.out_ready = true;
    for (size_t i = 0; i < capacity + 2; i++) step(drive);
    if (!expected.empty()) error("%zu accepted words never delivered", expected.size());
  }
};

struct Results {
  int passed = 0, failed = 0;
};

template <class Model>
static void run(Results& results, SliceBench<Model>& bench, const std::string& title,
                const std::function<bool()>& body) {
  bench.errors = 0;
  bool ok = body();
  ok = ok && bench.errors == 0;
  printf("%s %s: %s\n", ok ? "PASS" : "FAIL", bench.name.c_str(), title.c_str());
  (ok ? results.passed : results.failed)++;
}

static uint64_t word_of(uint64_t sequence, std::mt19937_64& rng) {
  return (rng() << 20 | (sequence & 0xfffff)) & DATA_MASK;
}

// Continuous stream with in_valid and out_ready held high
template <class Model>
static bool stream(SliceBench<Model>& bench, std::mt19937_64& rng, bool full_rate) {
  const int cycles = 1000;
  bench.reset();
  std::vector<Transfers> trace;
  Drive drive;
  drive.in_valid = true;
  drive.out_ready = true;
  uint64_t sequence = 0;
  for (int i = 0; i < cycles; i++) {
    drive.in_data = word_of(sequence, rng);
    Transfers done = bench.step(drive);
    if (done.in) sequence++;
    trace.push_back(done);
  }
  bench.drain();

  int taken = 0, delivered = 0, misplaced = 0;
  for (int i = 0; i < cycles; i++) {
    taken += trace[i].in;
    delivered += trace[i].out;
    bool in_due = full_rate || i % 2 == 0;
    bool out_due = i > 0 && (full_rate || i % 2 == 1);
    if (trace[i].in != in_due || trace[i].out != out_due) misplaced++;
  }
  printf("  %s: %d words taken and %d delivered in %d cycles, %d cycles off the pattern\n",
         bench.name.c_str(), taken, delivered, cycles, misplaced);
  int words = full_rate ? cycles : cycles / 2;
  return taken == words && delivered == words - (full_rate ? 1 : 0) && misplaced == 0;
}

// A stall of the sink in mid-stream, then the rate after it
template <class Model>
static bool stall(SliceBench<Model>& bench, std::mt19937_64& rng, bool full_rate) {
  bench.reset();
  Drive drive;
  drive.in_valid = true;
  uint64_t sequence = 0;
  int taken_in_stall = 0, delivered_after = 0;
  for (int i = 0; i < 120; i++) {
    drive.out_ready = i < 50 || i >= 60;
    drive.in_data = word_of(sequence, rng);
    Transfers done = bench.step(drive);
    sequence += done.in;
    if (i >= 50 && i < 60) taken_in_stall += done.in;
    if (i >= 60 && i < 100) delivered_after += done.out;
  }
  bench.drain();
  printf("  %s: taken during a 10-cycle stall %d, delivered in the 40 cycles after it %d\n",
         bench.name.c_str(), taken_in_stall, delivered_after);
  return taken_in_stall == 1 && delivered_after == (full_rate ? 40 : 20);
}

// One word into an empty slice leaves in the next cycle
template <class Model>
static bool latency(SliceBench<Model>& bench, std::mt19937_64& rng) {
  bench.reset();
  Drive drive;
  drive.out_ready = true;
  drive.in_valid = true;
  drive.in_data = word_of(1, rng);
  Transfers first = bench.step(drive);
  drive.in_valid = false;
  Transfers second = bench.step(drive);
  Transfers third = bench.step(drive);
  return first.in && !first.out && second.out && !third.out;
}

// Reset on a full slice with the source pushing, then a word in the first cycle after it
template <class Model>
static bool reset_in_stream(SliceBench<Model>& bench, std::mt19937_64& rng) {
  bench.reset();
  Drive drive;
  drive.in_valid = true;
  for (int i = 0; i < 4; i++) {
    drive.in_data = word_of(uint64_t(i), rng);
    bench.step(drive);
  }
  bool full = bench.expected.size() == bench.capacity;

  int taken_in_reset = 0, delivered_in_reset = 0;
  drive.reset = true;
  for (int i = 0; i < 6; i++) {
    drive.out_ready = i > 0;
    drive.in_data = word_of(uint64_t(100 + i), rng);
    Transfers done = bench.step(drive);
    taken_in_reset += done.in;
    delivered_in_reset += done.out;
  }

  drive.reset = false;
  drive.out_ready = true;
  drive.in_data = word_of(200, rng);
  Transfers first = bench.step(drive);
  drive.in_valid = false;
  Transfers second = bench.step(drive);
  bench.drain();
  printf("  %s: slice full at reset %d, %d words taken and %d delivered in reset\n", bench.name.c_str(),
         full, taken_in_reset, delivered_in_reset);
  return full && taken_in_reset == 0 && delivered_in_reset == 0 && first.in && second.out;
}

struct Profile {
  const char* name;
  double source, sink;   // chance of valid and of ready in a cycle
  double switching;      // above zero: on and off bursts, switching with this chance a cycle
  bool hold_until_taken; // the source keeps valid and data until the word is taken
};

// Random valid and ready with resets in mid-stream
template <class Model>
static bool random_run(SliceBench<Model>& bench, const Profile& profile, uint64_t seed, int cycles) {
  std::mt19937_64 rng(seed);
  std::uniform_real_distribution<double> chance(0.0, 1.0);
  bench.reset();
  uint64_t accepted = bench.accepted, delivered = bench.delivered, flushed = bench.flushed, resets = 0;
  bool source_on = true, sink_on = true;
  int reset_left = 0;
  uint64_t sequence = 0;
  Drive drive;
  for (int i = 0; i < cycles; i++) {
    if (reset_left == 0 && chance(rng) < 1.0 / 1500) {
      reset_left = 1 + int(rng() % 4);
      resets++;
    }
    drive.reset = reset_left > 0;
    if (reset_left > 0) reset_left--;

    if (profile.switching > 0) {
      if (chance(rng) < profile.switching) source_on = !source_on;
      if (chance(rng) < profile.switching) sink_on = !sink_on;
    }
    bool offered = drive.in_valid && profile.hold_until_taken;
    if (!offered) {
      drive.in_valid = profile.switching > 0 ? source_on : chance(rng) < profile.source;
      drive.in_data = word_of(sequence++, rng);
    }
    drive.out_ready = profile.switching > 0 ? sink_on : chance(rng) < profile.sink;

    Transfers done = bench.step(drive);
    if (done.in) drive.in_valid = false;
  }
  bench.drain();
  printf("  %s, %s: %llu words taken, %llu delivered, %llu flushed by %llu resets in %d cycles\n",
         bench.name.c_str(), profile.name, (unsigned long long)(bench.accepted - accepted),
         (unsigned long long)(bench.delivered - delivered), (unsigned long long)(bench.flushed - flushed),
         (unsigned long long)resets, cycles);
  return bench.delivered > delivered && resets > 0;
}

template <class Model>
static void variant(Results& results, SliceBench<Model>& bench, bool full_rate, uint64_t seed) {
  std::mt19937_64 rng(seed);
  std::string rate = full_rate ? "one word a cycle" : "one word every second cycle";

  run(results, bench, "continuous stream with ready held high moves " + rate,
      [&] { return stream(bench, rng, full_rate); });
  run(results, bench, "a stalled sink, then " + rate + " again",
      [&] { return stall(bench, rng, full_rate); });
  run(results, bench, "one cycle of latency through an empty slice", [&] { return latency(bench, rng); });
  run(results, bench, "reset on a full slice takes nothing, a word in the first cycle after it passes",
      [&] { return reset_in_stream(bench, rng); });

  const Profile profiles[] = {
      {"busy source and sink", 0.95, 0.95, 0, false},
      {"balanced, valid held until taken", 0.5, 0.5, 0, true},
      {"slow sink", 0.9, 0.2, 0, false},
      {"slow source", 0.2, 0.9, 0, true},
      {"long bursts", 0, 0, 0.03, false},
      {"short bursts, valid held until taken", 0, 0, 0.3, true},
  };
  bench.full_cycles = bench.busy_resets = 0;
  uint64_t profile_seed = seed * 100;
  for (const Profile& profile : profiles)
    run(results, bench, std::string("random valid and ready, ") + profile.name,
        [&] { return random_run(bench, profile, profile_seed++, 40000); });

  // The random runs must have reached a full slice and reset a busy one
  bool covered = bench.full_cycles > 1000 && bench.busy_resets > 10;
  printf("%s %s: random runs kept the slice full for %llu cycles and reset it busy %llu times\n",
         covered ? "PASS" : "FAIL", bench.name.c_str(),
         (unsigned long long)bench.full_cycles, (unsigned long long)bench.busy_resets);
  (covered ? results.passed : results.failed)++;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Results results;

  SliceBench<Vfull> full("full rate", 2);
  SliceBench<Vhalf> half("half rate", 1);
  variant(results, full, true, 1);
  variant(results, half, false, 2);

  printf("%d passed, %d failed\n", results.passed, results.failed);
  return results.failed == 0 && results.passed > 0 ? 0 : 1;
}
