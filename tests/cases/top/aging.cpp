// Splice table aging: close linger, idle timeout, server close and the server RST rule (M3)
#include <algorithm>
#include <stdexcept>

#include "cases.h"

using namespace tb;

namespace {

constexpr uint16_t SWEEP_TICKS = 0x0020;
constexpr uint16_t SWEEP_BUCKETS = 0x0021;
constexpr uint16_t AGE_STEP_SERVER = 0x0023;
constexpr uint16_t AGE_STEP_OPEN = 0x0024;

// A sweep of 256 buckets in 16 ticks of 10 us, 16 visits a tick, which the lookup engine finishes
// in about 500 of the tick's 900 core cycles, so the design's sweep keeps the model's pace. The
// two slow classes get intervals that no case reaches, so the design's and the model's counts of
// sweeps since the last step, which differ by the sweeps done before the registers were written,
// never matter.
constexpr uint32_t TICK = 900;
constexpr uint32_t SWEPT_BUCKETS = 256;
constexpr uint32_t SWEEP = 16;
constexpr uint32_t NO_STEP = 0xFFFF;

const char* const NEEDS_AGING = "needs the aging sweep of the lookup engine, which is not built";
const char* const NEEDS_AGING_M3 =
    "needs the aging sweep and the server RST rule (M3) of the lookup engine, which are not built";

// CRC-32C over the canonical tuple, 12 bytes for IPv4 and 36 for IPv6
uint32_t tuple_hash(const TcpFlow& flow) {
  const size_t address = flow.ipv6 ? 16 : 4;
  uint8_t bytes[36];
  for (size_t i = 0; i < address; ++i) bytes[i] = flow.client_ip[i], bytes[address + i] = flow.server_ip[i];
  bytes[2 * address] = uint8_t(flow.client_tcp >> 8);
  bytes[2 * address + 1] = uint8_t(flow.client_tcp);
  bytes[2 * address + 2] = uint8_t(flow.server_tcp >> 8);
  bytes[2 * address + 3] = uint8_t(flow.server_tcp);
  return erhu::crc32c(bytes, 2 * address + 4);
}

// Picks the lowest client port whose first bucket, H[16:0] (H[15:0] in the dual-stack variant), lies
// in the swept buckets.
void place_in_swept_buckets(TcpFlow& flow) {
  for (uint32_t port = 1024; port < 65536; ++port) {
    flow.client_tcp = uint16_t(port);
    if (first_bucket(tuple_hash(flow)) < SWEPT_BUCKETS) return;
  }
  throw std::runtime_error("no client port puts the flow in the swept buckets");
}

void start(Bench& bench) {
  bench.compare_all_counters();
  bench.power_up();
  Setup setup;
  setup.tick_cycles = TICK;
  bench.configure(setup);

  // The bucket count first, so that the next visit ends the present sweep, then the sweep time,
  // whose first tick cuts the credit left at the default time.
  bench.write_register(SWEEP_BUCKETS, SWEPT_BUCKETS);
  bench.write_register(SWEEP_TICKS, SWEEP);
  bench.write_register(AGE_STEP_SERVER, NO_STEP);
  bench.write_register(AGE_STEP_OPEN, NO_STEP);
}

void run_ticks(Bench& bench, uint32_t ticks) {
  const uint32_t until = bench.rtl_ticks() + ticks;
  bench.run_until([&] { return int32_t(bench.rtl_ticks() - until) >= 0; }, Time(ticks + 2) * TICK * 12 * NS,
                  std::to_string(ticks) + " ticks");
}

void run_sweeps(Bench& bench, double sweeps) { run_ticks(bench, uint32_t(sweeps * SWEEP)); }

void settle(Bench& bench) {
  bench.wait_sent();
  bench.run_for(20 * US);
}

void expect_counter(Bench& bench, int index, uint64_t expected) {
  const uint64_t value = bench.read_counter(index);
  bench.check(value == expected, "counter",
              counter::name(index) + " reads " + std::to_string(value) + ", the rule gives " +
                  std::to_string(expected));
}

// Nothing of the flow on the port from the mark on
void expect_nothing(Bench& bench, const TcpFlow& flow, int port, size_t mark, const std::string& what) {
  const auto& sent = bench.transmitted(port);
  for (size_t i = mark; i < sent.size(); ++i) {
    Segment s;
    const bool of_flow = parse_segment(sent[i].data, s) && s.protocol == 6 &&
                         (s.source_port == flow.client_tcp || s.destination_port == flow.client_tcp) &&
                         (s.source_ip == flow.client_ip || s.destination_ip == flow.client_ip);
    bench.check(!of_flow, "aging", what + ": a frame of the flow left port " + std::to_string(port));
  }
}

}  // namespace

TB_CASE_NEEDS(fin_close_retransmitted, 8.0,
                "Both FINs, the last ACK and a retransmitted FIN spliced during the close linger, the entry gone "
                "after it (R10)",
                built_rules().aging_sweep, NEEDS_AGING) {
  start(bench);
  TcpFlow flow(bench, 1, 1);
  place_in_swept_buckets(flow);
  flow.open();
  flow.client_data(payload_for_wire(100));
  flow.server_data(payload_for_wire(300));
  settle(bench);

  // Close from both sides; both close bits start the linger.
  flow.client_flags(FLAG_FIN | FLAG_ACK);
  settle(bench);
  flow.server_flags(FLAG_FIN | FLAG_ACK);
  settle(bench);

  // The last ACK one sweep later, and a retransmitted server FIN and its ACK 2.5 sweeps after
  // that, each a hit that starts the linger again.
  run_sweeps(bench, 1);
  size_t mark = bench.transmit_mark(flow.server_port());
  flow.send_client(flow.from_client(FLAG_ACK));
  bench.wait_transmit(flow.server_port(), mark, [&](const TransmitRecord& r) { return flow.is_to_server(r, FLAG_ACK); },
                      50 * US, "last ACK spliced during the close linger");
  run_sweeps(bench, 2.5);
  flow.server_next -= 1;
  mark = bench.transmit_mark(flow.client_port());
  flow.server_flags(FLAG_FIN | FLAG_ACK);
  bench.wait_transmit(flow.client_port(), mark,
                      [&](const TransmitRecord& r) { return flow.is_to_client(r, FLAG_FIN | FLAG_ACK); }, 50 * US,
                      "retransmitted server FIN spliced during the close linger");
  flow.send_client(flow.from_client(FLAG_ACK));
  settle(bench);
  expect_counter(bench, counter::lookup(counter::AGED_CLOSED), 0);

  // Four stepping visits after the last hit the entry is deleted, 3 to 4 sweeps; six are run.
  run_sweeps(bench, 6);
  expect_counter(bench, counter::lookup(counter::AGED_CLOSED), 1);

  // The client's ACK now misses and is taken as an invalid cookie ACK, and the server's FIN
  // misses and passes unchanged, in server space.
  mark = bench.transmit_mark(flow.server_port());
  flow.send_client(flow.from_client(FLAG_ACK));
  settle(bench);
  expect_nothing(bench, flow, flow.server_port(), mark, "ACK after the close linger");
  flow.server_next -= 1;
  mark = bench.transmit_mark(flow.client_port());
  flow.server_flags(FLAG_FIN | FLAG_ACK);
  const TransmitRecord& fin = bench.wait_transmit(
      flow.client_port(), mark, [&](const TransmitRecord& r) { return flow.is_to_client(r, FLAG_FIN | FLAG_ACK); },
      50 * US, "server FIN after the close linger");
  Segment seen;
  parse_segment(fin.data, seen);
  bench.check(seen.sequence == flow.server_next - 1, "aging",
              "the server FIN after the linger was shifted, so the entry is still there");
  expect_counter(bench, counter::link(1, counter::ACK_INVALID), 1);
}

namespace {

// The smallest IPv6 data frame is 79 bytes on the wire.
size_t payload_bytes(const TcpFlow& flow, size_t wire) {
  return flow.ipv6 ? payload_for_wire(std::max<size_t>(wire, 79), false, true) : payload_for_wire(wire);
}

void idle_flow_reopened(Bench& bench, bool ipv6) {
  start(bench);
  TcpFlow flow(bench, 2, 1);
  if (ipv6) flow.use_ipv6();
  place_in_swept_buckets(flow);
  flow.open();
  flow.client_data(payload_bytes(flow, 64));
  flow.server_data(payload_bytes(flow, 64));
  settle(bench);

  // The idle timeout at one sweep a step from the next sweep on; a hit two sweeps later keeps the
  // flow, and four stepping visits after it the entry goes.
  bench.write_register(AGE_STEP_OPEN, 1);
  run_sweeps(bench, 2);
  flow.client_data(payload_bytes(flow, 64));
  settle(bench);
  expect_counter(bench, counter::lookup(counter::AGED_IDLE), 0);
  run_sweeps(bench, 6);
  bench.write_register(AGE_STEP_OPEN, NO_STEP);
  expect_counter(bench, counter::lookup(counter::AGED_IDLE), 1);

  // The server's data now misses and passes unchanged.
  size_t mark = bench.transmit_mark(flow.client_port());
  flow.server_data(payload_bytes(flow, 64));
  const TransmitRecord& data = bench.wait_transmit(
      flow.client_port(), mark, [&](const TransmitRecord& r) { return flow.is_to_client(r, FLAG_ACK | FLAG_PSH); },
      50 * US, "server data after the idle timeout");
  Segment seen;
  parse_segment(data.data, seen);
  bench.check(seen.sequence == flow.server_next - payload_bytes(flow, 64), "aging",
              "server data after the idle timeout was shifted, so the entry is still there");

  // A new connection on the same tuple opens and splices with its own offset.
  TcpFlow again(bench, 2, 1);
  if (ipv6) again.use_ipv6();
  place_in_swept_buckets(again);
  bench.check(again.client_tcp == flow.client_tcp, "harness", "the new connection has another tuple");
  again.open();
  again.client_data(payload_bytes(again, 64));
  again.server_data(payload_bytes(again, 1518));
}

}  // namespace

TB_CASE_NEEDS(aging_idle_flow_reopened, 8.0,
                "An idle flow aged out by the idle timeout, then its tuple opened again by a new handshake",
                built_rules().aging_sweep, NEEDS_AGING) {
  idle_flow_reopened(bench, false);
}

TB_DUAL_CASE(ipv6_aging_idle_flow_reopened, 8.0, IPV6_WALK | IPV6_HANDSHAKE,
             "An idle IPv6 flow aged out by the idle timeout, its server data then unshifted, and its tuple opened "
             "again by a new handshake") {
  idle_flow_reopened(bench, true);
}

TB_CASE_NEEDS(server_rst_sets_server_bit, 8.0,
                "A server RST sets only the server close bit: a late cookie ACK is spliced, not reopened, and the "
                "entry goes after the server close time (M3)",
                built_rules().aging_sweep && built_rules().server_rst_sets_server_bit, NEEDS_AGING_M3) {
  start(bench);
  TcpFlow flow(bench, 3, 1);
  place_in_swept_buckets(flow);
  flow.open();
  flow.client_data(payload_for_wire(64));
  flow.server_data(payload_for_wire(64));
  settle(bench);

  // A reset from the server, spliced to the client
  size_t mark = bench.transmit_mark(flow.client_port());
  flow.server_flags(FLAG_RST | FLAG_ACK);
  bench.wait_transmit(flow.client_port(), mark,
                      [&](const TransmitRecord& r) { return flow.is_to_client(r, FLAG_RST | FLAG_ACK); }, 50 * US,
                      "server RST spliced to the client");
  settle(bench);

  // The client's handshake ACK again: a valid cookie on an entry with the server bit alone is
  // spliced to the server as any hit, and opens nothing.
  mark = bench.transmit_mark(flow.server_port());
  Segment late = flow.from_client(FLAG_ACK);
  late.sequence = flow.client_isn + 1;
  late.acknowledgment = flow.cookie + 1;
  flow.send_client(late);
  const TransmitRecord& ack = bench.wait_transmit(
      flow.server_port(), mark, [&](const TransmitRecord& r) { return flow.is_to_server(r, FLAG_ACK); }, 50 * US,
      "late handshake ACK spliced to the server");
  Segment seen;
  parse_segment(ack.data, seen);
  bench.check(seen.acknowledgment == flow.server_isn + 1, "M3", "the late ACK reached the server unshifted");
  settle(bench);
  for (size_t i = mark; i < bench.transmitted(flow.server_port()).size(); ++i)
    bench.check(!flow.is_to_server(bench.transmitted(flow.server_port())[i], FLAG_SYN), "M3",
                "the late ACK reopened the entry and a SYN went to the server");
  expect_counter(bench, counter::link(3, counter::REOPENED), 0);
  flow.server_data(payload_for_wire(64));
  settle(bench);

  // Server close time at one sweep a step: the entry goes after four visits without a hit.
  bench.write_register(AGE_STEP_SERVER, 1);
  run_sweeps(bench, 6);
  bench.write_register(AGE_STEP_SERVER, NO_STEP);
  expect_counter(bench, counter::lookup(counter::AGED_CLOSED), 1);

  // The server's data now misses and passes unchanged.
  mark = bench.transmit_mark(flow.client_port());
  flow.server_data(payload_for_wire(64));
  const TransmitRecord& data = bench.wait_transmit(
      flow.client_port(), mark, [&](const TransmitRecord& r) { return flow.is_to_client(r, FLAG_ACK | FLAG_PSH); },
      50 * US, "server data after the server close time");
  parse_segment(data.data, seen);
  bench.check(seen.sequence == flow.server_next - payload_for_wire(64), "aging",
              "server data after the server close time was shifted, so the entry is still there");
}
