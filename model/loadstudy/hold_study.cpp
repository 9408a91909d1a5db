// Hold-cell study: 16K cells of 512 bytes under per-link quotas, a per-flow limit and the 1.2 Gb/s admission rate
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <deque>
#include <stdexcept>

#include "study.h"

namespace study {

namespace {

constexpr int kLinks = 4;
constexpr int kCells = 16384;
constexpr int kCellBytes = 512;
constexpr double kAdmissionBitsPerSecond = 1.2e9;
constexpr double kPendingLifeSeconds = 15.0;

enum class Verdict { Admitted, FlowLimit, LinkQuota, NoCells, Rate };

const char* verdict_name(Verdict verdict) {
  switch (verdict) {
    case Verdict::Admitted:
      return "admitted";
    case Verdict::FlowLimit:
      return "flow limit";
    case Verdict::LinkQuota:
      return "link quota";
    case Verdict::NoCells:
      return "no free cell";
    case Verdict::Rate:
      return "admission rate";
  }
  return "?";
}

// A held frame is stored without its FCS behind a 4-byte length word, so it takes
// as many bytes as on the wire. The admission rate counts the wire frame too.
int cells_for(int frame_bytes) { return (frame_bytes + kCellBytes - 1) / kCellBytes; }

class HoldManager {
 public:
  HoldManager(int quota, int flow_limit, double bucket_bytes)
      : quota_(quota), flow_limit_(flow_limit), bucket_bytes_(bucket_bytes), tokens_(bucket_bytes) {}

  Verdict admit(double time, int link, int& flow_cells, int frame_bytes) {
    tokens_ = std::min(bucket_bytes_, tokens_ + (time - last_time_) * kAdmissionBitsPerSecond / 8.0);
    last_time_ = time;
    const int cells = cells_for(frame_bytes);
    if (flow_cells + cells > flow_limit_) return Verdict::FlowLimit;
    if (link_cells_[link] + cells > quota_) return Verdict::LinkQuota;
    if (free_cells_ < cells) return Verdict::NoCells;
    if (tokens_ < frame_bytes) return Verdict::Rate;
    tokens_ -= frame_bytes;
    flow_cells += cells;
    link_cells_[link] += cells;
    free_cells_ -= cells;
    return Verdict::Admitted;
  }

  void release(int link, int cells) {
    link_cells_[link] -= cells;
    free_cells_ += cells;
  }

  int free_cells() const { return free_cells_; }
  int link_cells(int link) const { return link_cells_[link]; }

 private:
  int quota_;
  int flow_limit_;
  double bucket_bytes_;
  double tokens_;
  double last_time_ = 0;
  int free_cells_ = kCells;
  std::array<int, kLinks> link_cells_{};
};

struct FillResult {
  double seconds;
  Verdict cause;
  double held_bytes;
  int frames;
};

// Frames at 1.2 Gb/s, or at one link's line rate when a single link carries
// them, each flow sending until its limit, nothing released: the time until
// the first refusal.
FillResult fill(int quota, int flow_limit, int frame_bytes, int links, double bucket_bytes) {
  HoldManager manager(quota, flow_limit, bucket_bytes);
  const double line_rate = 1e9 * frame_bytes / (frame_bytes + 20.0);
  const double rate = links == 1 ? std::min(line_rate, kAdmissionBitsPerSecond) : kAdmissionBitsPerSecond;
  const double spacing = frame_bytes * 8.0 / rate;
  const int frames_per_flow = std::max(1, flow_limit / cells_for(frame_bytes));
  int flow_cells = 0;
  int sent_in_flow = 0;
  int link = 0;
  double held = 0;
  for (int frame = 0;; ++frame) {
    const double time = (frame + 1) * spacing;
    const Verdict verdict = manager.admit(time, link, flow_cells, frame_bytes);
    if (verdict != Verdict::Admitted) return FillResult{time, verdict, held, frame};
    held += frame_bytes;
    if (++sent_in_flow == frames_per_flow) {
      sent_in_flow = 0;
      flow_cells = 0;
      link = (link + 1) % links;
    }
  }
}

// Steady state: each flow's cells are freed reply seconds after its first frame.
double steady_refusal(int quota, int flow_limit, int frame_bytes, double reply, double seconds, double bucket_bytes) {
  HoldManager manager(quota, flow_limit, bucket_bytes);
  const double spacing = frame_bytes * 8.0 / kAdmissionBitsPerSecond;
  const int frames_per_flow = std::max(1, flow_limit / cells_for(frame_bytes));
  struct Release {
    double time;
    int link;
    int cells;
  };
  std::deque<Release> releases;
  int flow_cells = 0;
  int sent_in_flow = 0;
  double flow_start = 0;
  int link = 0;
  uint64_t offered = 0;
  uint64_t refused = 0;
  for (uint64_t frame = 0;; ++frame) {
    const double time = double(frame + 1) * spacing;
    if (time > seconds) break;
    while (!releases.empty() && releases.front().time <= time) {
      manager.release(releases.front().link, releases.front().cells);
      releases.pop_front();
    }
    if (sent_in_flow == 0) flow_start = time;
    ++offered;
    if (manager.admit(time, link, flow_cells, frame_bytes) != Verdict::Admitted) ++refused;
    if (++sent_in_flow == frames_per_flow) {
      if (flow_cells > 0) releases.push_back(Release{flow_start + reply, link, flow_cells});
      sent_in_flow = 0;
      flow_cells = 0;
      link = (link + 1) % kLinks;
    }
  }
  return double(refused) / double(offered);
}

}  // namespace

int hold(const Options& options) {
  std::string offending;
  if (options.unknown({"quota", "flow-limit", "bucket"}, offending)) {
    throw std::runtime_error("unknown option --" + offending);
  }
  const int quota = int(options.number("quota", 4096));
  const int flow_limit = int(options.number("flow-limit", 3));
  const double bucket = options.number("bucket", 16384);

  std::printf("hold quota=%d flow-limit=%d bucket=%.0f bytes cells=%d of %d bytes\n", quota, flow_limit, bucket, kCells,
              kCellBytes);

  // Time for which 1.2 Gb/s can be held
  std::printf("\n| Frame (bytes) | Cells a frame | Links | Rate (Gb/s) | Held until first refusal (ms) | Held data (KB) | Cause |\n");
  std::printf("|---|---|---|---|---|---|---|\n");
  for (int frame_bytes : {64, 576, 1518}) {
    for (int links : {4, 1}) {
      const FillResult result = fill(quota, flow_limit, frame_bytes, links, bucket);
      std::printf("| %d | %d | %d | %.3f | %.2f | %.0f | %s |\n", frame_bytes, cells_for(frame_bytes), links,
                  result.held_bytes * 8 / result.seconds / 1e9, result.seconds * 1e3, result.held_bytes / 1024.0,
                  verdict_name(result.cause));
    }
  }

  // Refusals at 1.2 Gb/s spread over four links against the server reply time
  std::printf("\n| Server reply (ms) | Refused, 1518-byte frames | Refused, 64-byte frames |\n|---|---|---|\n");
  for (double reply_ms : {1.0, 10.0, 40.0, 55.0, 60.0, 100.0}) {
    std::printf("| %.0f | %.4f | %.4f |\n", reply_ms,
                steady_refusal(quota, flow_limit, 1518, reply_ms * 1e-3, 1.0, bucket),
                steady_refusal(quota, flow_limit, 64, reply_ms * 1e-3, 1.0, bucket));
  }

  // Silent servers with small segments on one link
  HoldManager manager(quota, flow_limit, bucket);
  const int frame_bytes = 64;
  int flows = 0;
  int other_link_refusals = 0;
  double time = 0;
  Verdict cause = Verdict::Admitted;
  while (cause == Verdict::Admitted) {
    ++flows;
    int flow_cells = 0;
    for (int segment = 0; segment < 16 && cause == Verdict::Admitted; ++segment) {
      time += 20e-6;
      const Verdict verdict = manager.admit(time, 0, flow_cells, frame_bytes);
      if (verdict == Verdict::FlowLimit) break;
      cause = verdict;
    }
    int other_cells = 0;
    time += 20e-6;
    if (manager.admit(time, 1, other_cells, 1518) != Verdict::Admitted) ++other_link_refusals;
    manager.release(1, other_cells);
  }
  const double held_bytes = double(manager.link_cells(0)) * frame_bytes;
  std::printf("\n| Silent flows, 64-byte segments, one link | Value |\n|---|---|\n");
  std::printf("| flows until the link quota refuses | %d (refusal by %s) |\n", flows, verdict_name(cause));
  std::printf("| cells held on the link | %d of %d |\n", manager.link_cells(0), quota);
  std::printf("| frame data holding them | %.0f bytes |\n", held_bytes);
  std::printf("| new silent flows a second that keep the quota full (%.0f s life) | %.1f |\n", kPendingLifeSeconds,
              flows / kPendingLifeSeconds);
  std::printf("| frame data rate that keeps it full | %.1f kb/s (%.4f %% of 1.2 Gb/s) |\n",
              held_bytes * 8 / kPendingLifeSeconds / 1e3, 100.0 * held_bytes * 8 / kPendingLifeSeconds / 1.2e9);
  std::printf("| refusals of a 1518-byte frame on another link meanwhile | %d |\n", other_link_refusals);
  std::printf("| flows that would exhaust all %d cells without the quota | %d |\n", kCells,
              (kCells + flow_limit - 1) / flow_limit);
  return 0;
}

}  // namespace study
