// Egress arbiter study: built frames on a client port carrying a line-rate download of 1,518-byte frames
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <deque>
#include <random>
#include <stdexcept>
#include <vector>

#include "study.h"

namespace study {

namespace {

// Times in picoseconds, so that a frame arriving exactly at a frame boundary counts as waiting
constexpr int64_t kBytePicoseconds = 8000;
constexpr int64_t kForwardPicoseconds = (1518 + 20) * kBytePicoseconds;
constexpr int64_t kShortGapPicoseconds = (1518 + 19) * kBytePicoseconds;
constexpr int64_t kLocalPicoseconds = (64 + 20) * kBytePicoseconds;
constexpr double kPicosecond = 1e-12;
constexpr int kForwardedBeforeLocal = 8;

struct EgressResult {
  double local_sent_rate = 0;
  double local_dropped = 0;
  double wait_mean = 0;
  double wait_p99 = 0;
  double wait_max = 0;
  double forwarded_dropped = 0;
};

// At each frame boundary a waiting built frame goes when eight forwarded frames
// have started since it began waiting (or at once with local_first), and a
// forwarded frame that has waited longer than the slack is dropped whole. A
// forwarded frame that started late is followed by an 11-byte gap.
EgressResult simulate(double local_rate, bool local_first, size_t local_buffer, double slack_seconds, double seconds,
                      double ingress_ppm, uint64_t seed) {
  const int64_t arrival_spacing = std::llround(double(kForwardPicoseconds) / (1.0 + ingress_ppm * 1e-6));
  const int64_t slack = std::llround(slack_seconds / kPicosecond);
  const int64_t end = std::llround(seconds / kPicosecond);
  std::mt19937_64 random(seed);
  std::exponential_distribution<double> gap(local_rate * kPicosecond);
  std::deque<int64_t> forwarded;
  std::deque<int64_t> local;
  std::vector<int64_t> waits;
  uint64_t forwarded_arrivals = 0;
  uint64_t forwarded_drops = 0;
  uint64_t local_arrivals = 0;
  uint64_t local_drops = 0;
  int64_t next_forward = 0;
  int64_t next_local = std::llround(gap(random));
  int started_while_waiting = 0;
  int64_t time = 0;
  while (time < end) {
    while (next_forward <= time) {
      forwarded.push_back(next_forward);
      ++forwarded_arrivals;
      next_forward += arrival_spacing;
    }
    while (next_local <= time) {
      ++local_arrivals;
      if (local.size() >= local_buffer) {
        ++local_drops;
      } else {
        local.push_back(next_local);
      }
      next_local += std::llround(gap(random));
    }
    while (!forwarded.empty() && time - forwarded.front() > slack) {
      forwarded.pop_front();
      ++forwarded_drops;
    }

    if (!local.empty() && (forwarded.empty() || local_first || started_while_waiting >= kForwardedBeforeLocal)) {
      waits.push_back(time - local.front());
      local.pop_front();
      started_while_waiting = 0;
      time += kLocalPicoseconds;
    } else if (!forwarded.empty()) {
      const bool late = time > forwarded.front();
      forwarded.pop_front();
      if (!local.empty()) ++started_while_waiting;
      time += late ? kShortGapPicoseconds : kForwardPicoseconds;
    } else {
      time = std::min(next_forward, next_local);
    }
  }

  EgressResult result;
  result.local_sent_rate = double(waits.size()) / seconds;
  result.local_dropped = local_arrivals ? double(local_drops) / double(local_arrivals) : 0;
  result.forwarded_dropped = forwarded_arrivals ? double(forwarded_drops) / double(forwarded_arrivals) : 0;
  if (!waits.empty()) {
    double sum = 0;
    for (int64_t wait : waits) sum += double(wait);
    result.wait_mean = sum / double(waits.size()) * kPicosecond;
    std::sort(waits.begin(), waits.end());
    result.wait_p99 = double(waits[std::min(waits.size() - 1, size_t(double(waits.size()) * 0.99))]) * kPicosecond;
    result.wait_max = double(waits.back()) * kPicosecond;
  }
  return result;
}

}  // namespace

int egress(const Options& options) {
  std::string offending;
  if (options.unknown({"seconds", "seed", "local-buffer", "slack-us", "ppm"}, offending)) {
    throw std::runtime_error("unknown option --" + offending);
  }
  const double seconds = options.number("seconds", 10);
  const uint64_t seed = uint64_t(options.number("seed", 1));
  const size_t local_buffer = size_t(options.number("local-buffer", 4));
  const double slack = options.number("slack-us", 1.8) * 1e-6;
  const double ppm = options.number("ppm", 0);

  std::printf("egress seconds=%.0f local-buffer=%zu slack=%.1f us ingress=%+.0f ppm seed=%llu forwarded frame %.3f us, "
              "SYN-ACK %.3f us\n",
              seconds, local_buffer, slack * 1e6, ppm, static_cast<unsigned long long>(seed),
              double(kForwardPicoseconds) * 1e-6, double(kLocalPicoseconds) * 1e-6);
  std::printf("rule capacity: one SYN-ACK per %.2f us, %.0f a second\n",
              double(kForwardedBeforeLocal * kForwardPicoseconds + kLocalPicoseconds) * 1e-6,
              1.0 / (double(kForwardedBeforeLocal * kForwardPicoseconds + kLocalPicoseconds) * kPicosecond));
  std::printf("| Rule | SYN-ACKs offered (/s) | Sent (/s) | Dropped | Wait mean (us) | Wait p99 (us) | Wait max (us) | "
              "Forwarded frames dropped |\n|---|---|---|---|---|---|---|---|\n");
  for (const bool local_first : {false, true}) {
    for (double rate : {100.0, 1000.0, 5000.0, 9000.0, 10000.0, 20000.0, 50000.0}) {
      const EgressResult r = simulate(rate, local_first, local_buffer, slack, seconds, ppm, seed);
      std::printf("| %s | %.0f | %.0f | %.2f %% | %.1f | %.1f | %.1f | %.3f %% |\n",
                  local_first ? "built frame first" : "one after eight", rate, r.local_sent_rate,
                  100 * r.local_dropped, r.wait_mean * 1e6, r.wait_p99 * 1e6, r.wait_max * 1e6,
                  100 * r.forwarded_dropped);
    }
  }
  return 0;
}

}  // namespace study
