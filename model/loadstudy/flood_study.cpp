// SYN-flood and valid-ACK-flood study of one link: cookie engine, pending table and local transmit lanes
#include <cstdio>
#include <deque>
#include <queue>
#include <random>
#include <stdexcept>
#include <vector>

#include "study.h"

namespace study {

namespace {

constexpr double kHashSeconds = 30.0 / 90e6;
constexpr double kByteSeconds = 8e-9;
constexpr int kWireOverhead = 20;  // preamble, SFD and gap
constexpr double kRetrySeconds[4] = {1.0, 2.0, 4.0, 8.0};
constexpr double kTickSeconds = 1e-3;
constexpr int64_t kTakeoverTicks = 2;  // specification, Context takeover (R19)
constexpr double kLegitimateReply = 1e-3;

double wire_seconds(int frame_bytes) { return (std::max(frame_bytes, 64) + kWireOverhead) * kByteSeconds; }

enum class Flood { Syn, ValidAck, Mixed };

struct Scenario {
  const char* name;
  Flood flood;
  bool tagged;
  double reply;  // server SYN-ACK delay after the SYN leaves, negative for a silent server
  double seconds;
  double warmup;
  int legitimate_every;  // every Nth valid ACK is a legitimate handshake whose server replies in 1 ms, 0 for none
};

enum EventType { ClientArrival, EngineDone, ServerSynAck, Timer, ClientTxDone, ServerTxDone };

struct Event {
  double time;
  EventType type;
  int index;
  uint32_t generation;
  bool operator>(const Event& other) const { return time > other.time; }
};

enum class JobKind { Syn, Ack, SynAck };

struct Job {
  JobKind kind;
  int index;
  uint32_t generation;
  bool legitimate = false;
};

enum class LocalKind { SynAck, Syn, Ack, Rst };

struct LocalFrame {
  LocalKind kind;
  int index;
  uint32_t generation;
  double seconds;
};

struct TransmitLane {
  std::deque<LocalFrame> queue;
  bool busy = false;
  size_t depth = 4;
  uint64_t sent = 0;
};

struct Context {
  bool busy = false;
  uint32_t generation = 0;
  int retries = 0;
  int64_t opened_tick = 0;
  bool legitimate = false;
};

struct Result {
  double offered = 0;
  double engine_busy = 0;
  uint64_t synacks_sent = 0;
  uint64_t segment_drops = 0;
  uint64_t engine_stalls = 0;
  uint64_t acks = 0;
  uint64_t busy = 0;
  uint64_t opened = 0;
  uint64_t inserted = 0;
  uint64_t gave_up = 0;
  uint64_t server_sent = 0;
  uint64_t taken = 0;
  uint64_t legitimate = 0;
  uint64_t legitimate_lost = 0;
  uint64_t legitimate_busy = 0;
  uint64_t legitimate_opened = 0;
  uint64_t legitimate_taken = 0;
  uint64_t legitimate_completed = 0;
  double occupancy = 0;
  double window = 0;
};

class LinkSimulation {
 public:
  LinkSimulation(const Scenario& scenario, int contexts, size_t queue_depth, size_t local_depth, uint64_t seed)
      : scenario_(scenario), contexts_(size_t(contexts)), queue_depth_(queue_depth), random_(seed) {
    client_tx_.depth = local_depth;
    server_tx_.depth = local_depth;
  }

  Result run() {
    const double arrival_spacing = wire_seconds(64);
    schedule(Event{arrival_spacing, ClientArrival, 0, 0});
    while (!events_.empty()) {
      const Event event = events_.top();
      events_.pop();
      if (event.time > scenario_.seconds) break;
      now_ = event.time;
      if (!measuring_ && now_ >= scenario_.warmup) start_measuring();
      switch (event.type) {
        case ClientArrival:
          client_arrival();
          schedule(Event{now_ + arrival_spacing, ClientArrival, 0, 0});
          break;
        case EngineDone:
          engine_done();
          break;
        case ServerSynAck:
          if (contexts_[event.index].busy && contexts_[event.index].generation == event.generation) {
            enqueue(server_queue_, Job{JobKind::SynAck, event.index, event.generation, false});
          }
          break;
        case Timer:
          timer(event.index, event.generation);
          break;
        case ClientTxDone:
          transmit_done(client_tx_, ClientTxDone);
          break;
        case ServerTxDone:
          transmit_done(server_tx_, ServerTxDone);
          break;
      }
    }
    result_.window = scenario_.seconds - scenario_.warmup;
    result_.engine_busy = engine_seconds_ / result_.window;
    result_.occupancy = occupancy_samples_ ? occupancy_sum_ / double(occupancy_samples_) / double(contexts_.size()) : 0;
    result_.synacks_sent = client_tx_.sent;
    result_.server_sent = server_tx_.sent;
    return result_;
  }

 private:
  void schedule(const Event& event) { events_.push(event); }

  void start_measuring() {
    measuring_ = true;
    const Result cleared{};
    result_ = cleared;
    client_tx_.sent = 0;
    server_tx_.sent = 0;
    engine_seconds_ = 0;
  }

  void client_arrival() {
    if (measuring_) {
      result_.offered += 1;
      occupancy_sum_ += double(occupied_);
      ++occupancy_samples_;
    }
    bool syn = scenario_.flood == Flood::Syn;
    if (scenario_.flood == Flood::Mixed) syn = (arrivals_++ & 1) == 0;
    bool legitimate = false;
    if (!syn && scenario_.legitimate_every > 0) legitimate = ++valid_acks_ % uint64_t(scenario_.legitimate_every) == 0;
    if (legitimate && measuring_) ++result_.legitimate;
    enqueue(client_queue_, Job{syn ? JobKind::Syn : JobKind::Ack, 0, 0, legitimate});
  }

  void enqueue(std::deque<Job>& queue, const Job& job) {
    if (queue.size() >= queue_depth_) {
      if (measuring_) ++result_.segment_drops;
      if (measuring_ && job.legitimate) ++result_.legitimate_lost;
      return;
    }
    queue.push_back(job);
    if (!engine_busy_) start_engine();
  }

  // Round robin between the client and server segment inputs
  void start_engine() {
    std::deque<Job>* source = nullptr;
    if (!client_queue_.empty() && !server_queue_.empty()) {
      source = serve_server_next_ ? &server_queue_ : &client_queue_;
    } else if (!client_queue_.empty()) {
      source = &client_queue_;
    } else if (!server_queue_.empty()) {
      source = &server_queue_;
    }
    if (!source) return;
    serve_server_next_ = source == &client_queue_;
    current_ = source->front();
    source->pop_front();
    engine_busy_ = true;
    if (measuring_) engine_seconds_ += kHashSeconds;
    ack_decided_ = false;
    take_hashed_ = false;
    take_reset_sent_ = false;
    schedule(Event{now_ + kHashSeconds, EngineDone, 0, 0});
  }

  int64_t tick_now() const { return int64_t(now_ / kTickSeconds); }

  bool takeable(const Context& context) const {
    return context.retries > 0 || tick_now() - context.opened_tick >= kTakeoverTicks;
  }

  // The engine stalls while the lane its frame goes to is full, since a built
  // frame is handed over whole on a valid/ready channel and never dropped.
  void engine_done() {
    const Job job = current_;
    switch (job.kind) {
      case JobKind::Syn:
        if (!emit(client_tx_, ClientTxDone, LocalFrame{LocalKind::SynAck, 0, 0, wire_seconds(scenario_.tagged ? 66 : 64)})) {
          return;
        }
        break;
      case JobKind::Ack: {
        if (!ack_decided_) {
          if (measuring_) ++result_.acks;
          pending_index_ = int(random_() % contexts_.size());
          ack_decided_ = true;
        }
        Context& context = contexts_[pending_index_];
        if (context.busy && !take_reset_sent_ && !takeable(context)) {
          if (measuring_) ++result_.busy;
          if (measuring_ && job.legitimate) ++result_.legitimate_busy;
          break;
        }
        // A takeover recomputes the old flow's cookie, a second hash, and sends its client an RST.
        if (context.busy && !take_reset_sent_) {
          if (!take_hashed_) {
            take_hashed_ = true;
            if (measuring_) engine_seconds_ += kHashSeconds;
            schedule(Event{now_ + kHashSeconds, EngineDone, 0, 0});
            return;
          }
          if (!emit(client_tx_, ClientTxDone, LocalFrame{LocalKind::Rst, pending_index_, context.generation, wire_seconds(64)})) {
            return;
          }
          take_reset_sent_ = true;
          if (measuring_) ++result_.taken;
          if (measuring_ && context.legitimate) ++result_.legitimate_taken;
          free(context);
          ++context.generation;
        }
        if (!emit(server_tx_, ServerTxDone,
                  LocalFrame{LocalKind::Syn, pending_index_, context.generation + 1, wire_seconds(scenario_.tagged ? 66 : 64)})) {
          return;
        }
        context.busy = true;
        ++context.generation;
        context.retries = 0;
        context.opened_tick = tick_now();
        context.legitimate = job.legitimate;
        ++occupied_;
        if (measuring_) ++result_.opened;
        if (measuring_ && job.legitimate) ++result_.legitimate_opened;
        schedule(Event{now_ + kRetrySeconds[0], Timer, pending_index_, context.generation});
        break;
      }
      case JobKind::SynAck: {
        Context& context = contexts_[job.index];
        if (!context.busy || context.generation != job.generation) break;
        if (!emit(server_tx_, ServerTxDone, LocalFrame{LocalKind::Ack, job.index, job.generation, wire_seconds(64)})) {
          return;
        }
        free(context);
        if (measuring_) ++result_.inserted;
        if (measuring_ && context.legitimate) ++result_.legitimate_completed;
        break;
      }
    }
    ack_decided_ = false;
    take_hashed_ = false;
    take_reset_sent_ = false;
    blocked_ = false;
    engine_busy_ = false;
    start_engine();
  }

  void timer(int index, uint32_t generation) {
    Context& context = contexts_[index];
    if (!context.busy || context.generation != generation) return;
    if (context.retries < 3) {
      ++context.retries;
      send(server_tx_, ServerTxDone, LocalFrame{LocalKind::Syn, index, generation, wire_seconds(64)});
      schedule(Event{now_ + kRetrySeconds[context.retries], Timer, index, generation});
      return;
    }
    if (measuring_) ++result_.gave_up;
    send(client_tx_, ClientTxDone, LocalFrame{LocalKind::Rst, index, generation, wire_seconds(64)});
    free(context);
  }

  void free(Context& context) {
    context.busy = false;
    --occupied_;
  }

  bool emit(TransmitLane& lane, EventType done, const LocalFrame& frame) {
    if (lane.queue.size() >= lane.depth) {
      if (!blocked_ && measuring_) ++result_.engine_stalls;
      blocked_ = true;
      return false;
    }
    send(lane, done, frame);
    return true;
  }

  // Timer frames are few, so they are queued even past the lane's depth.
  void send(TransmitLane& lane, EventType done, const LocalFrame& frame) {
    lane.queue.push_back(frame);
    if (!lane.busy) {
      lane.busy = true;
      schedule(Event{now_ + lane.queue.front().seconds, done, 0, 0});
    }
  }

  void transmit_done(TransmitLane& lane, EventType done) {
    const LocalFrame frame = lane.queue.front();
    lane.queue.pop_front();
    ++lane.sent;
    if (frame.kind == LocalKind::Syn) {
      const Context& context = contexts_[frame.index];
      const bool legitimate = context.legitimate && context.generation == frame.generation;
      const double reply = legitimate ? kLegitimateReply : scenario_.reply;
      if (reply >= 0) schedule(Event{now_ + reply, ServerSynAck, frame.index, frame.generation});
    }
    lane.busy = !lane.queue.empty();
    if (lane.busy) schedule(Event{now_ + lane.queue.front().seconds, done, 0, 0});
    if (blocked_) engine_done();
  }

  Scenario scenario_;
  std::vector<Context> contexts_;
  size_t queue_depth_;
  std::mt19937_64 random_;
  std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events_;
  std::deque<Job> client_queue_;
  std::deque<Job> server_queue_;
  bool serve_server_next_ = false;
  bool engine_busy_ = false;
  bool blocked_ = false;
  bool ack_decided_ = false;
  bool take_hashed_ = false;
  bool take_reset_sent_ = false;
  uint64_t valid_acks_ = 0;
  int pending_index_ = 0;
  Job current_{JobKind::Syn, 0, 0};
  TransmitLane client_tx_;
  TransmitLane server_tx_;
  double now_ = 0;
  bool measuring_ = false;
  double engine_seconds_ = 0;
  size_t occupied_ = 0;
  double occupancy_sum_ = 0;
  uint64_t occupancy_samples_ = 0;
  uint64_t arrivals_ = 0;
  Result result_;
};

}  // namespace

int flood(const Options& options) {
  std::string offending;
  if (options.unknown({"seconds", "seed", "contexts", "queue", "local-buffer"}, offending)) {
    throw std::runtime_error("unknown option --" + offending);
  }
  const double seconds = options.number("seconds", 20);
  const uint64_t seed = uint64_t(options.number("seed", 1));
  const int contexts = int(options.number("contexts", 2048));
  const size_t queue_depth = size_t(options.number("queue", 32));
  const size_t local_depth = size_t(options.number("local-buffer", 4));
  const double warmup = seconds - 4.0;
  const Scenario scenarios[] = {
      {"SYN flood, untagged", Flood::Syn, false, -1, 1.0, 0.5, 0},
      {"SYN flood, VLAN-tagged", Flood::Syn, true, -1, 1.0, 0.5, 0},
      {"valid-ACK flood, silent server, 1 in 1,000 legitimate", Flood::ValidAck, false, -1, seconds, warmup, 1000},
      {"valid-ACK flood, server replies in 100 us", Flood::ValidAck, false, 100e-6, seconds, warmup, 0},
      {"valid-ACK flood, server replies in 1 ms", Flood::ValidAck, false, 1e-3, seconds, warmup, 0},
      {"half SYN, half valid ACK, server replies in 1 ms", Flood::Mixed, false, 1e-3, seconds, warmup, 0},
  };

  std::printf("flood contexts=%d seconds=%.0f (measured over the last 4 s, SYN floods over 0.5 s) engine=%.1f ns/hash "
              "segment queue=%zu local buffer=%zu seed=%llu\n",
              contexts, seconds, kHashSeconds * 1e9, queue_depth, local_depth, static_cast<unsigned long long>(seed));
  std::printf("| Scenario | Offered (Mpps) | Engine busy | Client frames lost, parser stalled | "
              "Client-port built frames (M/s) | Valid ACKs refused as context busy | Contexts in use | "
              "Contexts opened (M/s) | Contexts taken (M/s) | Inserts (M/s) | Server-port built frames (M/s) | "
              "Engine stalls on a full lane (/s) | Legitimate ACKs | lost in the parser | refused as busy | "
              "opened | taken | completed |\n");
  std::printf("|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|\n");
  for (const Scenario& scenario : scenarios) {
    LinkSimulation simulation(scenario, contexts, queue_depth, local_depth, seed);
    const Result r = simulation.run();
    const double w = r.window;
    const double legitimate = double(r.legitimate);
    auto share = [&](uint64_t count) { return legitimate > 0 ? 100.0 * double(count) / legitimate : 0.0; };
    std::printf("| %s | %.3f | %.1f %% | %.2f %% | %.3f | %.2f %% | %.1f %% | %.4f | %.4f | %.4f | %.3f | %.0f | %llu | "
                "%.1f %% | %.1f %% | %.1f %% | %.1f %% | %.1f %% |\n",
                scenario.name, r.offered / w / 1e6, 100 * r.engine_busy,
                r.offered ? 100.0 * double(r.segment_drops) / r.offered : 0.0, double(r.synacks_sent) / w / 1e6,
                r.acks ? 100.0 * double(r.busy) / double(r.acks) : 0.0, 100 * r.occupancy, double(r.opened) / w / 1e6,
                double(r.taken) / w / 1e6, double(r.inserted) / w / 1e6, double(r.server_sent) / w / 1e6,
                double(r.engine_stalls) / w, static_cast<unsigned long long>(r.legitimate), share(r.legitimate_lost),
                share(r.legitimate_busy), share(r.legitimate_opened), share(r.legitimate_taken),
                share(r.legitimate_completed));
  }
  return 0;
}

}  // namespace study
