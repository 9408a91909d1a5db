// Valid-ACK flood toward a silent server with a legitimate handshake beside it (R19)
#include <algorithm>
#include <deque>
#include <stdexcept>

#include "cases.h"

using namespace tb;

namespace {

const char* const NEEDS_TAKEOVER =
    "needs the context takeover rule (R19) of the link controller, which is not built: a valid ACK whose index is "
    "held is refused as context busy for the 15 s of the give-up";

constexpr int CONTEXTS = int(LINK_CONTEXTS);
constexpr Time TICK = 1 * MS;           // TICK_CYCLES at its default of 90,000
constexpr Time FRAME = 672 * NS;        // a 64-byte frame with preamble and gap at 1 Gb/s
constexpr Time KEEP_OUT = 8 * US;       // no flood decision this close to a tick edge
constexpr Time OLD = 3500 * US;         // taken: three ticks have passed in the design too
constexpr uint16_t SILENT_PORT = 443;

uint32_t tuple_hash(const IpAddress& client, const IpAddress& server, uint16_t client_port, uint16_t server_port) {
  uint8_t bytes[12];
  for (int i = 0; i < 4; ++i) bytes[i] = client[i], bytes[4 + i] = server[i];
  bytes[8] = uint8_t(client_port >> 8);
  bytes[9] = uint8_t(client_port);
  bytes[10] = uint8_t(server_port >> 8);
  bytes[11] = uint8_t(server_port);
  return erhu::crc32c(bytes, 12);
}

// Cookie of the specification: slot, key id, MSS index and bits [26:0] of SipHash-2-4 under the
// key as written to KEY_0 to KEY_3, over the tuple, the client ISN, the slot counter and the fields.
uint32_t cookie_for(const Setup& setup, const IpAddress& client, const IpAddress& server, uint16_t client_port,
                    uint16_t server_port, uint32_t client_isn, uint32_t slot, int key_id, int mss_index) {
  uint8_t key[16];
  for (int i = 0; i < 4; ++i)
    for (int b = 0; b < 4; ++b) key[4 * i + b] = uint8_t(setup.key[i] >> (8 * b));
  uint8_t message[24] = {};
  for (int i = 0; i < 4; ++i) message[i] = client[i], message[4 + i] = server[i];
  message[8] = uint8_t(client_port >> 8);
  message[9] = uint8_t(client_port);
  message[10] = uint8_t(server_port >> 8);
  message[11] = uint8_t(server_port);
  for (int i = 0; i < 4; ++i) {
    message[12 + i] = uint8_t(client_isn >> (24 - 8 * i));
    message[16 + i] = uint8_t(slot >> (24 - 8 * i));
  }
  message[20] = uint8_t(key_id << 2 | mss_index);
  const uint64_t hash = erhu::siphash24(key, message, sizeof message);
  return (slot & 3) << 30 | uint32_t(key_id) << 29 | uint32_t(mss_index) << 27 | uint32_t(hash & 0x7FFFFFF);
}

struct FloodFlow {
  IpAddress client{};
  uint16_t client_port = 0;
  uint32_t isn = 0;
  int mss_index = 0;
};

// The flood: valid cookie ACKs of new tuples, back to back on the legitimate flow's client port,
// with the legitimate flow's MAC addresses so that every neighbour entry they write is the same.
// Each ACK is planned for the time its last byte enters the pins. An ACK that would open or take
// a context, or be refused as busy, is planned away from tick edges, so that the design's pipeline
// and the model see it in the same tick. Near an edge, and wherever no other ACK fits, the flood
// sends an ACK of a handshake that it holds again, which the design drops without a state change.
class Flood {
 public:
  Flood(Bench& bench, const Setup& setup, const TcpFlow& legitimate)
      : bench_(bench), setup_(setup), legitimate_(legitimate) {
    server_ = ipv4(203, 0, 113, 200);
    pool_.resize(CONTEXTS);
    for (uint32_t n = 0; n < 400000; ++n) {
      FloodFlow flow;
      flow.client = ipv4(100, uint8_t(64 + (n >> 16)), uint8_t(n >> 8), uint8_t(n));
      flow.client_port = uint16_t(20000 + n % 30011);
      flow.isn = uint32_t(n * 2654435761u);
      flow.mss_index = int(n % 4);
      pool_[context_index(tuple_hash(flow.client, server_, flow.client_port, SILENT_PORT))].push_back(flow);
    }
    legitimate_index_ = int(context_index(tuple_hash(legitimate.client_ip, legitimate.server_ip,
                                                     legitimate.client_tcp, legitimate.server_tcp)));
    held_.resize(CONTEXTS);
    opened_.assign(CONTEXTS, -1);
  }

  int legitimate_index() const { return legitimate_index_; }
  uint64_t takeovers() const { return takeovers_; }
  uint64_t busy() const { return busy_; }
  uint64_t repeats() const { return repeats_; }
  uint64_t sent() const { return ids_.size(); }

  // Tick edges, from the design's tick counter seen at 250 ns steps
  void watch_ticks() {
    const uint32_t ticks = bench_.rtl_ticks();
    if (ticks != last_ticks_) {
      last_ticks_ = ticks;
      last_edge_ = bench_.now();
    }
  }
  bool near_edge(Time t) const {
    if (last_edge_ == 0) return true;
    const Time phase = (t - last_edge_) % TICK;
    return phase < KEEP_OUT || phase > TICK - KEEP_OUT;
  }
  uint64_t tick_of(Time t) const { return (t - last_edge_) / TICK; }

  // Frames still to enter the pins
  size_t backlog() const {
    size_t waiting = 0;
    for (size_t i = ids_.size(); i > 0 && !bench_.input(ids_[i - 1]).sent; --i) ++waiting;
    return waiting;
  }

  // Fill: one ACK for every index in turn, each opening its context
  void fill_all() {
    for (int index = 0; index < CONTEXTS; ++index) fill_order_.push_back(index);
  }

  // The legitimate ACK has taken its index, so the flood leaves it alone from now on.
  void legitimate_took_index() { opened_[legitimate_index_] = -1; }

  // Queues flood ACKs until 48 wait, planning each one's arrival from the frames ahead of it.
  void top_up(const std::vector<Time>& at_legitimate_index) {
    watch_ticks();
    size_t waiting = backlog();
    while (waiting < 48) {
      planned_ = std::max(planned_ + FRAME, bench_.now() + Time(waiting + 1) * FRAME);
      if (send_one(planned_, at_legitimate_index)) ++waiting;
    }
  }

  // Runs the design with the flood kept full, watching tick edges at 250 ns steps.
  void run_until(Time until, const std::vector<Time>& at_legitimate_index) {
    while (bench_.now() < until) {
      if (bench_.now() >= next_report_) {
        next_report_ = bench_.now() + 250 * US;
        bench_.note("flood so far: " + std::to_string(ids_.size()) + " ACKs, " + std::to_string(takeovers_) +
                    " takeovers, " + std::to_string(busy_) + " busy, " + std::to_string(repeats_) + " repeats, front age " +
                    (age_order_.empty() ? std::string("none")
                                        : std::to_string(to_us(planned_ - Time(opened_[age_order_.front()])))) +
                    " us, fill left " + std::to_string(fill_order_.size()));
      }
      top_up(at_legitimate_index);
      const Time step = std::min(until, bench_.now() + 4 * US);
      bench_.run_until([&] { watch_ticks(); return bench_.now() >= step; }, 5 * US, "flood step");
    }
  }

 private:
  // False when nothing was sent in this frame's time.
  bool send_one(Time when, const std::vector<Time>& at_legitimate_index) {
    const bool edge = near_edge(when);

    // Opening fill, in index order
    if (!fill_order_.empty() && !edge) {
      const int index = fill_order_.front();
      fill_order_.pop_front();
      open(index, when);
      return true;
    }

    // ACKs of new tuples at the legitimate index while its handshake is protected
    if (!edge && next_at_legitimate_ < at_legitimate_index.size() && when >= at_legitimate_index[next_at_legitimate_]) {
      ++next_at_legitimate_;
      ++busy_;
      send_new(legitimate_index_);
      return true;
    }

    // Every fourth frame takes the oldest flood handshake. The legitimate index is never in the
    // age order, so its flood handshake waits for the legitimate ACK.
    if (!edge && fill_order_.empty() && ++turn_ % 4 == 0) {
      if (!age_order_.empty() && when - Time(opened_[age_order_.front()]) >= OLD) {
        const int index = age_order_.front();
        age_order_.pop_front();
        ++takeovers_;
        open(index, when);
        return true;
      }
    }

    // Refused as busy: a new tuple at an index opened in this tick, every other frame, the
    // indices taken in turn
    if (!edge && !tick_opens_.empty() && tick_of(tick_opened_) == tick_of(when) && ++busy_turn_ % 2 == 0) {
      const int index = tick_opens_[busy_turn_ / 2 % tick_opens_.size()];
      if (opened_[index] >= 0) {
        ++busy_;
        send_new(index);
        return true;
      }
    }

    // Otherwise an ACK of a handshake the flood holds, or nothing before the first is held
    if (age_order_.empty()) return false;
    ++repeats_;
    send(held_[age_order_.back()]);
    return true;
  }

  void open(int index, Time when) {
    held_[index] = take(index);
    opened_[index] = int64_t(when);
    if (index != legitimate_index_) age_order_.push_back(index);
    if (tick_opens_.empty() || tick_of(tick_opened_) != tick_of(when)) tick_opens_.clear();
    if (index != legitimate_index_) tick_opens_.push_back(index);
    tick_opened_ = when;
    send(held_[index]);
  }

  void send_new(int index) { send(take(index)); }

  FloodFlow take(int index) {
    if (used_[index] >= pool_[index].size()) throw std::runtime_error("flood: tuple pool of an index exhausted");
    return pool_[index][used_[index]++];
  }

  void send(const FloodFlow& flow) {
    Segment s;
    s.destination = legitimate_.server_mac;
    s.source = legitimate_.client_mac;
    s.source_ip = flow.client;
    s.destination_ip = server_;
    s.source_port = flow.client_port;
    s.destination_port = SILENT_PORT;
    s.sequence = flow.isn + 1;
    s.acknowledgment =
        cookie_for(setup_, flow.client, server_, flow.client_port, SILENT_PORT, flow.isn, 0, 1, flow.mss_index) + 1;
    s.flags = FLAG_ACK;
    s.window = 29200;
    ids_.push_back(bench_.send(legitimate_.client_port(), build_segment(s)));
  }

  Bench& bench_;
  const Setup& setup_;
  const TcpFlow& legitimate_;
  IpAddress server_{};
  std::vector<std::vector<FloodFlow>> pool_;
  std::array<size_t, CONTEXTS> used_{};
  std::vector<FloodFlow> held_;
  std::vector<int64_t> opened_;
  std::deque<int> fill_order_;
  std::deque<int> age_order_;
  std::vector<int> tick_opens_;  // indices opened in the tick of the latest opening
  Time tick_opened_ = 0;
  uint64_t busy_turn_ = 0;
  int legitimate_index_ = 0;
  size_t next_at_legitimate_ = 0;
  uint64_t turn_ = 0;
  uint64_t takeovers_ = 0, busy_ = 0, repeats_ = 0;
  std::vector<int> ids_;
  Time planned_ = 0;
  Time next_report_ = 0;
  uint32_t last_ticks_ = 0;
  Time last_edge_ = 0;
};

}  // namespace

TB_CASE_NEEDS(valid_ack_flood_takeover, 16.0,
              "A legitimate handshake whose server answers within 1 ms completes while valid cookie ACKs toward a "
              "silent server arrive back to back on the same client port (R19)",
              built_rules().context_takeover, NEEDS_TAKEOVER) {
  bench.compare_all_counters();
  bench.power_up();
  Setup setup;
  setup.tick_cycles = 90000;
  bench.configure(setup);

  // The legitimate client's SYN first, whose SYN-ACK checks the harness's cookie.
  TcpFlow legitimate(bench, 0, 1);
  legitimate.syn();
  const uint32_t computed = cookie_for(setup, legitimate.client_ip, legitimate.server_ip, legitimate.client_tcp,
                                       legitimate.server_tcp, legitimate.client_isn, 0, 1, 3);
  bench.check(computed == legitimate.cookie, "harness", "the harness's cookie differs from the SYN-ACK's");
  if (computed != legitimate.cookie) throw CaseAbort("cookie");

  // Tick edges from here on
  Flood flood(bench, setup, legitimate);
  const uint32_t first_tick = bench.rtl_ticks();
  bench.run_until([&] { flood.watch_ticks(); return bench.rtl_ticks() != first_tick; }, 2 * MS, "a tick edge");

  // Fill every context, then keep the flood going until 5.2 ms after the start, when every flood
  // handshake of the fill is more than 3.5 ticks old.
  const Time start = bench.now();
  flood.fill_all();
  std::vector<Time> protected_tries;
  flood.run_until(start + 5200 * US, protected_tries);

  // The legitimate ACK at the head of the queue, away from a tick edge. It takes its index from
  // the flood, and two flood ACKs of new tuples at the index 200 and 600 us later are refused.
  while (flood.near_edge(bench.now() + 1 * US)) flood.run_until(bench.now() + 2 * US, protected_tries);
  // The takeovers so far must have left the pins, each with its RST on the client port, less a
  // few still in the builder.
  const uint64_t model_taken = bench.model().counter(counter::link(0, counter::CONTEXT_TAKEN));
  const size_t rsts = bench.transmitted(0).size() - 1;
  bench.note("before the legitimate ACK: " + std::to_string(rsts) + " takeover RSTs at the pins, " +
             std::to_string(model_taken) + " takeovers in the model");
  if (rsts + 8 < model_taken) {
    const uint64_t taken = bench.read_counter(counter::link(0, counter::CONTEXT_TAKEN));
    const uint64_t drops = bench.read_counter(counter::port(0, counter::SEGMENT_DROPS));
    bench.fail("R19", "built frames stopped under the flood: " + std::to_string(rsts) + " takeover RSTs left port 0, " +
                          "the last at " + std::to_string(to_us(bench.transmitted(0).back().first_bit)) +
                          " us, while the design counts " + std::to_string(taken) + " takeovers (the model " +
                          std::to_string(model_taken) + ") and " + std::to_string(drops) +
                          " segments dropped at the client parser");
    throw CaseAbort("built frames stopped");
  }
  protected_tries = {bench.now() + 200 * US, bench.now() + 600 * US};
  const TransmitRecord& syn = legitimate.ack(true);
  flood.legitimate_took_index();
  const Time syn_left = syn.first_bit;
  bench.note("legitimate ACK answered with a SYN to the server at " + std::to_string(to_us(syn_left)) + " us");

  // The server answers 900 us after its SYN left, with the flood still running.
  flood.run_until(syn_left + 900 * US, protected_tries);
  legitimate.server_synack(true);
  flood.run_until(bench.now() + 20 * US, protected_tries);
  SendOptions front;
  front.front = true;
  legitimate.client_data(payload_for_wire(64), front);
  legitimate.server_data(payload_for_wire(64));
  flood.run_until(bench.now() + 30 * US, protected_tries);
  bench.wait_sent();

  bench.note("flood: " + std::to_string(flood.sent()) + " ACKs, " + std::to_string(flood.takeovers()) +
             " planned takeovers, " + std::to_string(flood.busy()) + " planned busy, " +
             std::to_string(flood.repeats()) + " repeated ACKs of held handshakes");
  const uint64_t taken = bench.read_counter(counter::link(0, counter::CONTEXT_TAKEN));
  bench.check(taken == flood.takeovers() + 1, "R19",
              "LC_CONTEXT_TAKEN reads " + std::to_string(taken) + ", the flood planned " +
                  std::to_string(flood.takeovers()) + " takeovers and the legitimate ACK one");
  const uint64_t busy = bench.read_counter(counter::link(0, counter::CONTEXT_BUSY));
  bench.check(busy == flood.busy(), "R19",
              "LC_CONTEXT_BUSY reads " + std::to_string(busy) + ", the flood planned " + std::to_string(flood.busy()));
  bench.check(bench.read_counter(counter::port(0, counter::SEGMENT_DROPS)) == 0, "R19",
              "the client parser dropped segments that the link controller could not take");
}

TB_CASE_NEEDS(context_takeover_pairs, 6.0,
              "Three pairs of flows at shared context indices: the second flow's valid ACK is refused while the "
              "first handshake is protected and takes it two ticks later, with an RST to the first client, and "
              "completes (R19)",
              built_rules().context_takeover, NEEDS_TAKEOVER) {
  bench.compare_all_counters();
  bench.power_up();
  Setup setup;
  setup.tick_cycles = 900;
  bench.configure(setup);
  const Time tick = 900 * 100 * US / 9000;  // 10 us
  for (int pair = 0; pair < 3; ++pair) {
    TcpFlow first(bench, 0, 10 + pair);
    TcpFlow second(bench, 0, 20 + pair);
    const uint32_t index =
        context_index(tuple_hash(first.client_ip, first.server_ip, first.client_tcp, first.server_tcp));
    while (context_index(tuple_hash(second.client_ip, second.server_ip, second.client_tcp, second.server_tcp)) != index)
      ++second.client_tcp;
    first.syn();
    first.ack();
    second.syn();

    // Inside the protection: refused as busy, nothing sent
    size_t server_mark = bench.transmit_mark(0 + 4);
    Segment ack = second.from_client(FLAG_ACK);
    ack.acknowledgment = second.cookie + 1;
    second.send_client(ack);
    bench.wait_sent();
    bench.run_for(5 * US);
    bench.check(bench.transmit_mark(4) == server_mark, "R19", "a valid ACK took a handshake inside its protection");

    // Three ticks later the same ACK takes the context.
    bench.run_for(3 * tick);
    size_t client_mark = bench.transmit_mark(0);
    second.ack();
    bench.wait_transmit(0, client_mark, [&](const TransmitRecord& r) { return first.is_to_client(r, FLAG_RST | FLAG_ACK); },
                        50 * US, "RST to the first client of pair " + std::to_string(pair));
    second.server_synack();
    second.client_data(payload_for_wire(64));
    second.server_data(payload_for_wire(64));
    bench.wait_sent();
    bench.run_for(10 * US);
  }
  const uint64_t taken = bench.read_counter(counter::link(0, counter::CONTEXT_TAKEN));
  bench.check(taken == 3, "R19", "LC_CONTEXT_TAKEN reads " + std::to_string(taken) + ", three takeovers were made");
}
