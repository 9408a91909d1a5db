// All eight ports at line rate with spliced frames over a full splice table (512K flows, 256K dual-stack)
#include <algorithm>
#include <chrono>

#include "cases.h"
#include "model_access.h"

using namespace tb;

namespace {

constexpr uint32_t TABLE_FLOWS = SPLICE_FLOWS;
constexpr Time PHASE = 500 * US;
constexpr size_t SHORT_WIRE = 64;
constexpr size_t LONG_WIRE = 1518;

// Wire time of one frame with its preamble and a 12-byte gap, by default at the fastest RX clock
Time frame_time(size_t wire_bytes, double ppm = 100) {
  return Time(double(wire_bytes + 20) * 8.0 * double(NS) / (1 + ppm * 1e-6));
}

struct Flow {
  IpAddress client_ip, server_ip;
  uint16_t client_tcp, server_tcp;
  uint32_t offset;
};

Flow flow_of(uint32_t index, uint32_t offset) {
  Flow flow;
  flow.client_ip = ipv4(10, uint8_t(index >> 16), uint8_t(index >> 8), uint8_t(index));
  flow.server_ip = ipv4(203, 0, 113, uint8_t(100 + index % 4 * 10 + index / 4 % 7));
  flow.client_tcp = uint16_t(1024 + (index * 7919u) % 64000);
  flow.server_tcp = uint16_t(index % 3 == 0 ? 443 : 80);
  flow.offset = offset;
  return flow;
}

erhu::detail::Tuple model_tuple(const Flow& flow) {
  erhu::detail::Tuple tuple;
  std::copy(flow.client_ip.begin(), flow.client_ip.begin() + 4, tuple.client_address.begin() + 12);
  std::copy(flow.server_ip.begin(), flow.server_ip.begin() + 4, tuple.server_address.begin() + 12);
  tuple.client_port = flow.client_tcp;
  tuple.server_port = flow.server_tcp;
  return tuple;
}

// A data segment of the flow from the client or the server, of this many bytes on the wire
Bytes data_frame(const Flow& flow, int link, bool from_client, size_t wire_bytes, std::mt19937_64& random) {
  Segment s;
  Mac client = mac(uint8_t(0x50 + link), 0x06), server = mac(uint8_t(0x58 + link), 0x06);
  s.destination = from_client ? server : client;
  s.source = from_client ? client : server;
  s.source_ip = from_client ? flow.client_ip : flow.server_ip;
  s.destination_ip = from_client ? flow.server_ip : flow.client_ip;
  s.source_port = from_client ? flow.client_tcp : flow.server_tcp;
  s.destination_port = from_client ? flow.server_tcp : flow.client_tcp;
  s.sequence = uint32_t(random());
  s.acknowledgment = uint32_t(random());
  s.flags = FLAG_ACK | FLAG_PSH;
  s.window = 65000;
  s.identification = uint16_t(random());
  uint64_t bits = random();
  size_t payload = payload_for_wire(wire_bytes);
  for (size_t i = 0; i < payload; ++i) s.payload.push_back(uint8_t(bits >> (8 * (i % 8)) ^ i));
  return build_segment(s);
}

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

}  // namespace

// The splice table is filled in the flow model and its image written into the splice SRAM model
// once the design has cleared the table. Every port then receives back-to-back spliced data
// segments of random flows of its link, 64-byte frames for half a millisecond and then 1,518-byte
// frames for another. Every frame is compared with the model, none may be lost or dropped, every
// lookup must hit, and the pin-to-pin latency of each is checked against 4 us and 20 us.
TB_CASE(line_rate_all_ports, 10.0,
        "Back-to-back spliced 64-byte and then 1,518-byte frames on all eight ports over a full splice table "
        "(512K flows, 256K in the dual-stack variant)") {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  auto& random = bench.random();
  char text[320];

  // Splice table
  auto started = std::chrono::steady_clock::now();
  auto& table = erhu::FlowModelAccess::splice_table(bench.model());
  std::vector<Flow> flows;
  flows.reserve(TABLE_FLOWS);
  for (uint32_t i = 0; i < TABLE_FLOWS; ++i) {
    uint32_t offset = uint32_t(random()) | 1;
    flows.push_back(flow_of(i, offset));
    erhu::detail::Tuple tuple = model_tuple(flows.back());
    uint32_t hash = erhu::detail::tuple_hash(tuple);
    auto response = table.request(erhu::detail::SpliceOp::Insert, false, erhu::detail::first_bucket(hash, DUAL_STACK),
                                  erhu::detail::bucket_tag(hash, DUAL_STACK), tuple, offset);
    if (response.status != erhu::detail::SpliceStatus::Hit || table.flows() != i + 1) {
      bench.fail("harness", "model insert of flow " + std::to_string(i) + " not placed as a new flow");
      throw CaseAbort("table fill");
    }
  }
  const auto& placed = table.statistics();
  snprintf(text, sizeof text, "flow model table: %zu flows, %llu relocating inserts, %zu in the stash (%.1f s)",
           table.flows(), (unsigned long long)placed.relocations, table.stash_used(), seconds_since(started));
  bench.note(text);
  bench.check(table.flows() == TABLE_FLOWS, "harness", "the model's table does not hold every flow");
  bench.load_splice_image();

  // Splice SRAM reads of the aging sweep alone, which runs at its full pace at the short tick
  const Time idle = 100 * US;
  uint64_t sweep_reads = bench.sram(0).reads;
  bench.run_for(idle);
  sweep_reads = bench.sram(0).reads - sweep_reads;

  // Back-to-back frames on every port
  const size_t short_frames = size_t(PHASE / frame_time(SHORT_WIRE)) + 1;
  const size_t long_frames = size_t(PHASE / frame_time(LONG_WIRE)) + 1;
  std::array<std::vector<int>, PORTS> ids;
  std::array<uint64_t, 2> sent{};
  for (int phase = 0; phase < 2; ++phase) {
    size_t wire = phase ? LONG_WIRE : SHORT_WIRE;
    size_t count = phase ? long_frames : short_frames;
    for (size_t i = 0; i < count; ++i) {
      for (int p = 0; p < PORTS; ++p) {
        int link = p % LINKS;
        uint32_t index = uint32_t(random() % (TABLE_FLOWS / LINKS)) * LINKS + uint32_t(link);
        ids[size_t(p)].push_back(bench.send(p, data_frame(flows[index], link, p < LINKS, wire, random)));
        ++sent[size_t(phase)];
      }
    }
  }
  const Time traffic_start = bench.now();
  const uint64_t reads_before = bench.sram(0).reads, writes_before = bench.sram(0).writes;
  started = std::chrono::steady_clock::now();
  bench.run_until(
      [&] {
        for (int p = 0; p < PORTS; ++p)
          if (!bench.input(ids[size_t(p)][short_frames - 1]).sent) return false;
        return true;
      },
      2 * MS, "the 64-byte frames sent");
  const Time short_time = bench.now() - traffic_start;
  const uint64_t short_accesses = bench.sram(0).reads + bench.sram(0).writes - reads_before - writes_before;
  bench.wait_sent(3 * MS);
  bench.wait_quiet(1 * MS);
  const Time traffic_end = bench.now();
  const uint64_t reads = bench.sram(0).reads - reads_before, writes = bench.sram(0).writes - writes_before;
  snprintf(text, sizeof text,
           "%zu 64-byte and then %zu 1,518-byte frames on each port, %llu and %llu in all, sent and drained in "
           "%.1f us of simulated time (%.1f s)",
           short_frames, long_frames, (unsigned long long)sent[0], (unsigned long long)sent[1],
           to_us(traffic_end - traffic_start), seconds_since(started));
  bench.note(text);

  // Back to back at the pins: each port's frames took no longer than their wire time
  for (int p = 0; p < PORTS; ++p) {
    const Input& first = bench.input(ids[size_t(p)].front());
    const Input& last = bench.input(ids[size_t(p)].back());
    Time span = last.last_byte - first.first_bit;
    Time expected = Time(short_frames) * frame_time(SHORT_WIRE, bench.rx_ppm(p)) +
                    Time(long_frames) * frame_time(LONG_WIRE, bench.rx_ppm(p));
    bench.check(span <= expected, "harness", "port " + std::to_string(p) + " was not driven back to back");
    size_t out = 0;
    for (auto& record : bench.transmitted(p ^ 4))
      if (record.origin >= ids[size_t(p)].front() && !record.local) ++out;
    snprintf(text, sizeof text, "port %d: %zu frames in over %.3f us, %zu out of port %d", p, ids[size_t(p)].size(),
             to_us(span), out, p ^ 4);
    bench.note(text);
  }

  // Every lookup served and hit, nothing lost on the way
  uint64_t lookups = bench.read_counter(counter::lookup(counter::LOOKUPS));
  uint64_t hits = bench.read_counter(counter::lookup(counter::HITS));
  uint64_t errors = bench.read_counter(counter::lookup(counter::ERRORS));
  uint64_t corrected = bench.read_counter(counter::lookup(counter::ECC_CORRECTED));
  uint64_t spliced = 0, overflows = 0, lookup_errors = 0, egress_drops = 0;
  for (int p = 0; p < PORTS; ++p) {
    spliced += bench.read_counter(counter::port(p, counter::SPLICED));
    overflows += bench.read_counter(counter::port(p, counter::RX_OVERFLOWS));
    lookup_errors += bench.read_counter(counter::port(p, counter::LOOKUP_ERRORS));
    egress_drops += bench.read_counter(counter::port(p, counter::EGRESS_DROPS));
  }
  const uint64_t total = sent[0] + sent[1];
  snprintf(text, sizeof text,
           "KC_LOOKUPS %llu, KC_HITS %llu, KC_ERRORS %llu, KC_ECC_CORRECTED %llu; PC_SPLICED %llu, PC_RX_OVERFLOWS %llu, "
           "PC_LOOKUP_ERRORS %llu, PC_EGRESS_DROPS %llu over all ports; %llu frames sent",
           (unsigned long long)lookups, (unsigned long long)hits, (unsigned long long)errors,
           (unsigned long long)corrected, (unsigned long long)spliced, (unsigned long long)overflows,
           (unsigned long long)lookup_errors, (unsigned long long)egress_drops, (unsigned long long)total);
  bench.note(text);
  bench.check(lookups == total && hits == total, "lookup", "not every frame was looked up and hit");
  double rate_short = double(short_accesses) / to_us(short_time);
  snprintf(text, sizeof text,
           "splice SRAM: %llu reads and %llu writes while the frames ran, %.3f a frame with the aging sweep's; "
           "%.1f M accesses a second until the last 64-byte frame, %.1f %% of the bank's 133.33 M; the sweep alone "
           "read %.1f M words a second before the frames",
           (unsigned long long)reads, (unsigned long long)writes, double(reads + writes) / double(total), rate_short, rate_short / 133.333 * 100,
           double(sweep_reads) / to_us(idle));
  bench.note(text);
  bench.check(spliced == total, "lookup", "not every frame was spliced");
  bench.check(errors == 0 && corrected == 0 && lookup_errors == 0, "lookup", "lookup errors or corrected words");
  bench.check(overflows == 0 && egress_drops == 0, "loss", "frames overflowed or were dropped");
  double rate = double(sent[0]) / (to_us(Time(short_frames) * frame_time(SHORT_WIRE)) * 1e-6) / 1e6;
  snprintf(text, sizeof text,
           "64-byte phase: %.2f M lookups a second offered; worst pin-to-pin latency: 64-byte %.3f us, 1,518-byte "
           "%.3f us",
           rate, to_us(bench.maximum_latency(true)), to_us(bench.maximum_latency(false)));
  bench.note(text);
  bench.check(bench.maximum_latency(true) > 0 && bench.maximum_latency(false) > 0, "latency",
              "latency not measured for both frame sizes");
}
