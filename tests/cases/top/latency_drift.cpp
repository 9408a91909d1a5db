// Pin-to-pin latency of 64-byte frames behind a TX FIFO backlog built by clock drift
#include <algorithm>
#include <map>
#include <set>

#include "cases.h"

using namespace tb;

namespace {

constexpr Time MINIMUM_FRAME_WIRE = 672 * NS;

struct LatencyTally {
  int frames = 0;
  int over_limit = 0;
  Time worst = 0;
  Time sum = 0;

  void add(Time latency) {
    ++frames;
    over_limit += latency > 4 * US;
    worst = std::max(worst, latency);
    sum += latency;
  }
  double mean_us() const { return frames ? to_us(sum) / frames : 0.0; }
};

Time latency_of(Bench& bench, const TransmitRecord& record) {
  return record.first_bit - bench.input(record.origin).first_bit;
}

}  // namespace

// The server port's RXC runs 600 ppm fast against a reference 400 ppm slow, 1,000 ppm in all.
// Back-to-back 1,518-byte frames to the client raise port 0's TX FIFO backlog to its threshold
// quickly, and minimum frames follow with no pause until drift alone has brought their backlog to
// the threshold too. Only then do three SYN-ACKs join the stream.
TB_CASE(latency_64_with_drift_backlog, 8.0,
        "64-byte spliced frames behind a drift backlog at its limit, with and without a SYN-ACK ahead (R21)") {
  bench.set_reference_ppm(-400);
  bench.set_rx_ppm(4, +600);
  bench.power_up();
  bench.configure();
  bench.allow_egress_drops(true);

  TcpFlow download(bench, 0, 1);
  download.open();
  bench.wait_sent();
  bench.run_for(10 * US);
  const int port = download.client_port();

  // Latency with an empty TX FIFO
  size_t idle_mark = bench.transmit_mark(port);
  for (int i = 0; i < 4; ++i) {
    download.server_data(payload_for_wire(64));
    bench.wait_sent();
    bench.run_for(5 * US);
  }
  bench.run_for(10 * US);
  Time idle_latency = 0;
  for (size_t i = idle_mark; i < bench.transmitted(port).size(); ++i)
    idle_latency = std::max(idle_latency, latency_of(bench, bench.transmitted(port)[i]));
  bench.check(idle_latency > 0, "latency", "no 64-byte frame measured with an empty TX FIFO");

  // Back-to-back 1,518-byte frames, then minimum frames right behind
  const int long_frames = 170;
  const int short_frames = 2700;
  const int first_trigger = 2300;
  size_t mark = bench.transmit_mark(port);
  std::vector<int> long_ids, short_ids;
  for (int i = 0; i < long_frames; ++i) long_ids.push_back(download.server_data(payload_for_wire(1518)));
  for (int i = 0; i < short_frames; ++i) short_ids.push_back(download.server_data(payload_for_wire(64)));

  char text[320];
  auto read_levels = [&](const char* when, uint64_t& shortened, uint64_t& dropped) {
    shortened = bench.read_counter(counter::port(port, counter::TX_GAP_SHORTENED));
    dropped = bench.read_counter(counter::port(port, counter::EGRESS_DROPS));
    snprintf(text, sizeof text, "%s: PC_TX_GAP_SHORTENED %llu, PC_EGRESS_DROPS %llu on port %d", when,
             (unsigned long long)shortened, (unsigned long long)dropped, port);
    bench.note(text);
  };

  uint64_t long_shortened, long_dropped;
  bench.run_until([&] { return bench.input(long_ids.back()).sent; }, 4 * MS, "the 1,518-byte frames sent");
  read_levels("after the 1,518-byte frames", long_shortened, long_dropped);
  bench.check(long_shortened + long_dropped > 0, "drift",
              "the 1,518-byte frames never brought the TX FIFO backlog of port 0 to its threshold");

  uint64_t short_shortened, short_dropped;
  int trigger = short_ids[size_t(first_trigger)];
  bench.run_until([&] { return bench.input(trigger).sent; }, 3 * MS, "the minimum frames sent");
  read_levels("before the first SYN-ACK", short_shortened, short_dropped);
  bench.check(short_shortened + short_dropped > long_shortened + long_dropped, "drift",
              "the minimum frames never brought the TX FIFO backlog of port 0 to its threshold");

  // SYN-ACKs into the minimum-frame stream
  std::vector<TcpFlow> newcomers;
  for (int i = 0; i < 3; ++i) newcomers.emplace_back(bench, 0, 2 + i);
  for (int i = 0; i < 3; ++i) {
    trigger = short_ids[size_t(first_trigger + 100 * i)];
    bench.run_until([&] { return bench.input(trigger).sent; }, 1 * MS, "the minimum frames sent");
    const TransmitRecord& synack = newcomers[size_t(i)].syn();
    if (synack.origin >= 0) {
      snprintf(text, sizeof text, "SYN-ACK out of port %d %.3f us after its SYN's last byte", port,
               to_us(synack.first_bit - bench.input(synack.origin).last_byte));
      bench.note(text);
    }
  }
  bench.wait_sent();
  bench.run_for(30 * US);

  // Latency at the pins, and the backlog it shows
  std::set<int> long_set(long_ids.begin(), long_ids.end());
  std::map<int, int> short_index;
  for (int i = 0; i < short_frames; ++i) short_index[short_ids[size_t(i)]] = i;
  LatencyTally long_tally, short_tally, drift_tally, behind_tally;
  auto& records = bench.transmitted(port);
  for (size_t i = mark; i < records.size(); ++i) {
    const TransmitRecord& record = records[i];
    if (record.local || record.origin < 0) continue;
    Time latency = latency_of(bench, record);
    if (long_set.count(record.origin)) {
      long_tally.add(latency);
      if (long_tally.frames % 20 == 0) {
        snprintf(text, sizeof text, "1,518-byte frame %d out of port %d: %.3f us pin to pin", long_tally.frames, port,
                 to_us(latency));
        bench.note(text);
      }
      continue;
    }
    auto found = short_index.find(record.origin);
    if (found == short_index.end()) continue;
    short_tally.add(latency);
    if (found->second <= first_trigger) drift_tally.add(latency);
    if (found->second % 200 == 0) {
      snprintf(text, sizeof text, "64-byte frame %d out of port %d: %.3f us pin to pin", found->second, port,
               to_us(latency));
      bench.note(text);
    }
    if (i > mark && records[i - 1].local) {
      behind_tally.add(latency);
      snprintf(text, sizeof text, "64-byte frame %d right behind a SYN-ACK out of port %d: %.3f us pin to pin",
               found->second, port, to_us(latency));
      bench.note(text);
    }
  }

  // The wait over the empty-FIFO latency, in minimum frames of wire time ahead
  Time excess = drift_tally.worst - std::min(drift_tally.worst, idle_latency);
  snprintf(text, sizeof text,
           "64-byte frames: %.3f us at worst with an empty TX FIFO; %d of %d out behind the backlog, worst %.3f us, "
           "mean %.3f us, %d over 4 us",
           to_us(idle_latency), short_tally.frames, short_frames, to_us(short_tally.worst), short_tally.mean_us(),
           short_tally.over_limit);
  bench.note(text);
  snprintf(text, sizeof text,
           "64-byte frames up to the first SYN, drift alone: %d, worst %.3f us, %.3f us over the empty FIFO, "
           "%.1f minimum frames of wire time; right behind a SYN-ACK: %d, worst %.3f us",
           drift_tally.frames, to_us(drift_tally.worst), to_us(excess), double(excess) / double(MINIMUM_FRAME_WIRE),
           behind_tally.frames, to_us(behind_tally.worst));
  bench.note(text);
  snprintf(text, sizeof text, "1,518-byte frames: %d of %d out, worst %.3f us", long_tally.frames, long_frames,
           to_us(long_tally.worst));
  bench.note(text);
  snprintf(text, sizeof text, "worst pin-to-pin latency: 64-byte %.3f us, longer %.3f us",
           to_us(bench.maximum_latency(true)), to_us(bench.maximum_latency(false)));
  bench.note(text);

  bench.check(short_tally.frames >= short_frames / 2, "latency",
              "fewer than half of the 64-byte frames behind the backlog left port 0");
  bench.check(behind_tally.frames > 0, "latency", "no 64-byte frame left port 0 right behind a SYN-ACK");
}
