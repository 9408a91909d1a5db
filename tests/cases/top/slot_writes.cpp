// Host writes of the cookie slot counter during pending handshakes, IPv4 variant
#include "cases.h"

using namespace tb;

namespace {

constexpr uint16_t SLOT_STATUS = 0x0018;
constexpr uint32_t SLOT_REFUSED = 1, SLOT_WRITE_ALLOWED = 2, SLOT_LIVE_IN_USE = 4, SLOT_RETIRED_IN_USE = 8,
                   SLOT_EPOCH = 16;
constexpr uint32_t IRQ_SLOT_REFUSED = 4;

bool register_ipv4_case(const char* name, const char* summary, double time_limit_ms, void (*run)(Bench&)) {
  if (!DUAL_STACK) case_registry().push_back(CaseInfo{name, summary, time_limit_ms, run, "", ""});
  return true;
}

#define IPV4_CASE(name, time_limit_ms, summary)                                                          \
  static void case_##name(tb::Bench& bench);                                                             \
  static const bool registered_##name = register_ipv4_case(#name, summary, time_limit_ms, case_##name); \
  static void case_##name(tb::Bench& bench)

std::string hex32(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "0x%08X", value);
  return text;
}

// Client ports stay quiet for 10 us on each side of a write, so that the design and the flow
// model see the write on the same side of every client segment.
void write_slot_counter(Bench& bench, uint32_t value) {
  bench.wait_sent();
  bench.run_for(10 * US);
  bench.write_register(reg::SLOT_COUNTER, value);
  bench.run_for(10 * US);
}

void expect_slot_status(Bench& bench, uint32_t expected, const std::string& when) {
  const uint32_t value = bench.read_register(SLOT_STATUS);
  const uint32_t model = bench.model_register(SLOT_STATUS);
  bench.check(value == expected, "slot status",
              when + ": SLOT_STATUS reads " + hex32(value) + ", the rule gives " + hex32(expected));
  bench.check(model == expected, "slot status",
              when + ": the flow model's SLOT_STATUS is " + hex32(model) + ", the rule gives " + hex32(expected));
}

void expect_slot_counter(Bench& bench, uint32_t expected, const std::string& when) {
  const uint32_t value = bench.read_register(reg::SLOT_COUNTER);
  bench.check(value == expected, "slot counter",
              when + ": SLOT_COUNTER reads " + std::to_string(value) + ", not " + std::to_string(expected));
}

// The cookie has the slot bits of the counter that made it.
void expect_slot_bits(Bench& bench, const TcpFlow& flow, uint32_t counter) {
  bench.check((flow.cookie >> 30) == (counter & 3), "cookie",
              "flow " + std::to_string(flow.client_tcp) + "'s cookie carries slot bits " +
                  std::to_string(flow.cookie >> 30) + ", the counter was " + std::to_string(counter));
}

// The server's first byte must reach the client at the cookie ISN + 1, which holds only when the
// SYN-ACK's Δ came from the client's own cookie.
void expect_server_data_in_cookie_space(Bench& bench, TcpFlow& flow) {
  const size_t mark = bench.transmit_mark(flow.client_port());
  const int id = flow.server_data(100);
  const TransmitRecord& record = bench.wait_transmit(
      flow.client_port(), mark, [&](const TransmitRecord& r) { return r.origin == id; }, 50 * US,
      "server data of flow " + std::to_string(flow.client_tcp));
  Segment s;
  parse_segment(record.data, s);
  bench.check(s.sequence == flow.cookie + 1, "cookie",
              "flow " + std::to_string(flow.client_tcp) + ": server data reaches the client at seq " + hex32(s.sequence) +
                  ", the client's cookie + 1 is " + hex32(flow.cookie + 1));
}

}  // namespace

// The example of the specification's rule, then a third write while both timelines are in use.
// A tick of 10 us keeps every timer and the timelines' 128,000 ticks of use beyond the case.
IPV4_CASE(cookie_slot_write_ipv4, 4.0,
          "Slot counter writes during pending IPv4 handshakes: a write that retires the live timeline, one that "
          "only loads the counter and one refused with both timelines in use, the server SYN-ACKs and an RST to "
          "the client carrying the client's own cookie (R28)") {
  bench.power_up();
  Setup setup;
  setup.tick_cycles = 900;
  bench.configure(setup);
  bench.write_register(reg::IRQ_ENABLE, IRQ_SLOT_REFUSED);
  expect_slot_status(bench, SLOT_WRITE_ALLOWED, "after reset");

  // A cookie of slot 10 acknowledged after a write of 11 opens on the live timeline, epoch 0.
  write_slot_counter(bench, 10);
  TcpFlow first(bench, 0, 1), reset(bench, 1, 2);
  first.syn();
  reset.syn();
  expect_slot_bits(bench, first, 10);
  write_slot_counter(bench, 11);
  expect_slot_status(bench, SLOT_WRITE_ALLOWED, "a write between SYN and ACK, no context open");
  first.ack();
  reset.ack();
  bench.wait_sent();
  bench.run_for(10 * US);
  expect_slot_status(bench, SLOT_WRITE_ALLOWED | SLOT_LIVE_IN_USE, "two contexts open on the live timeline");

  // Retires the live timeline: R = 11, epoch 1, S = 15
  write_slot_counter(bench, 15);
  expect_slot_counter(bench, 15, "after the write that retires the live timeline");
  expect_slot_status(bench, SLOT_WRITE_ALLOWED | SLOT_RETIRED_IN_USE | SLOT_EPOCH, "after the write of 15");

  // No context on the new live timeline: only loads S
  write_slot_counter(bench, 17);
  expect_slot_counter(bench, 17, "after the write of 17");
  expect_slot_status(bench, SLOT_WRITE_ALLOWED | SLOT_RETIRED_IN_USE | SLOT_EPOCH, "after the write of 17");
  bench.check(bench.irq_pin(), "slot status", "host_irq_n low after accepted writes");

  // Epoch 0 rebuilds with 11 − ((11 − 2) mod 4) = 10, the client's own cookie.
  first.server_synack();
  expect_server_data_in_cookie_space(bench, first);
  first.client_data(200);

  // A handshake on the live timeline puts both in use, and the next write is refused.
  TcpFlow second(bench, 2, 3);
  second.syn();
  expect_slot_bits(bench, second, 17);
  second.ack();
  bench.wait_sent();
  bench.run_for(10 * US);
  expect_slot_status(bench, SLOT_LIVE_IN_USE | SLOT_RETIRED_IN_USE | SLOT_EPOCH, "both timelines in use");
  write_slot_counter(bench, 20);
  expect_slot_counter(bench, 17, "after the refused write");
  expect_slot_status(bench, 1u << 16 | SLOT_REFUSED | SLOT_LIVE_IN_USE | SLOT_RETIRED_IN_USE | SLOT_EPOCH,
                     "after the refused write");
  bench.check(!bench.irq_pin(), "slot status", "host_irq_n not driven low by the refused write");
  const uint32_t interrupts = bench.read_register(reg::IRQ_STATUS);
  bench.check(interrupts & IRQ_SLOT_REFUSED, "slot status", "IRQ_STATUS reads " + hex32(interrupts));
  bench.write_register(reg::IRQ_STATUS, IRQ_SLOT_REFUSED);
  bench.check(bench.irq_pin(), "slot status", "host_irq_n still low after IRQ_STATUS bit 2 was cleared");

  second.server_synack();
  expect_server_data_in_cookie_space(bench, second);
  second.client_data(300);

  // The server resets the proxy's SYN of an epoch 0 context: the RST to the client carries the
  // client's cookie + 1 and acknowledges its ISN + 1.
  const size_t mark = bench.transmit_mark(reset.client_port());
  reset.server_next = reset.server_isn;
  Segment rst = reset.from_server(FLAG_RST | FLAG_ACK);
  rst.acknowledgment = reset.client_isn + 1;
  reset.send_server(rst);
  const TransmitRecord& answer = bench.wait_transmit(
      reset.client_port(), mark, [&](const TransmitRecord& r) { return reset.is_to_client(r, FLAG_RST | FLAG_ACK); },
      50 * US, "RST to the client");
  Segment s;
  parse_segment(answer.data, s);
  bench.check(s.sequence == reset.cookie + 1 && s.acknowledgment == reset.client_isn + 1, "cookie",
              "RST to the client carries seq " + hex32(s.sequence) + " and ack " + hex32(s.acknowledgment) +
                  ", the client's cookie + 1 is " + hex32(reset.cookie + 1));
  bench.wait_quiet();
}
