// Link controller rules: repeated server SYN-ACKs (M2)
#include "cases.h"

using namespace tb;

namespace {

const char* const NEEDS_REPEATED_SYNACK =
    "needs the repeated SYN-ACK rule (M2) of the link controller, which is not built: a server SYN-ACK that hits "
    "is spliced and forwarded to the client";

void expect_counter(Bench& bench, int index, uint64_t expected) {
  const uint64_t value = bench.read_counter(index);
  bench.check(value == expected, "counter",
              counter::name(index) + " reads " + std::to_string(value) + ", the rule gives " +
                  std::to_string(expected));
}

// No SYN-ACK of the flow on the client port from the mark on
void expect_no_synack_to_client(Bench& bench, const TcpFlow& flow, size_t mark, const std::string& what) {
  const auto& sent = bench.transmitted(flow.client_port());
  for (size_t i = mark; i < sent.size(); ++i)
    bench.check(!flow.is_to_client(sent[i], FLAG_SYN | FLAG_ACK), "M2", what + " reached the client");
}

}  // namespace

TB_CASE_NEEDS(repeated_synack, 4.0,
              "A server repeats its SYN-ACK with the same ISN and then with a new one; each is answered with an ACK "
              "and never reaches the client, and the new ISN's data is spliced with the new offset (M2)",
              built_rules().repeated_synack, NEEDS_REPEATED_SYNACK) {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  TcpFlow flow(bench, 2, 1);
  flow.open();
  flow.client_data(payload_for_wire(64));
  bench.wait_sent();
  bench.run_for(10 * US);

  // The proxy's ACK was lost: the same SYN-ACK again, answered with the same ACK.
  size_t client_mark = bench.transmit_mark(flow.client_port());
  size_t server_mark = bench.transmit_mark(flow.server_port());
  flow.server_next = flow.server_isn;
  Segment synack = flow.from_server(FLAG_SYN | FLAG_ACK);
  synack.mss = 1460;
  synack.acknowledgment = flow.client_isn + 1;
  flow.send_server(synack);
  const TransmitRecord& first = bench.wait_transmit(
      flow.server_port(), server_mark, [&](const TransmitRecord& r) { return flow.is_to_server(r, FLAG_ACK); },
      50 * US, "ACK to a repeated SYN-ACK");
  Segment seen;
  parse_segment(first.data, seen);
  bench.check(seen.sequence == flow.client_isn + 1 && seen.acknowledgment == flow.server_isn + 1, "M2",
              "the ACK to the repeated SYN-ACK is not the handshake's ACK");
  bench.run_for(10 * US);
  expect_no_synack_to_client(bench, flow, client_mark, "the repeated SYN-ACK");
  expect_counter(bench, counter::link(2, counter::SYNACK_REPEATED), 1);

  // The server dropped its half-open connection and answers with a new ISN: the entry's offset
  // is overwritten before the ACK leaves.
  const uint32_t old_isn = flow.server_isn;
  flow.server_isn = old_isn ^ 0x5A5A0000u;
  flow.server_next = flow.server_isn;
  synack = flow.from_server(FLAG_SYN | FLAG_ACK);
  synack.mss = 1460;
  synack.acknowledgment = flow.client_isn + 1;
  server_mark = bench.transmit_mark(flow.server_port());
  flow.send_server(synack);
  const TransmitRecord& second = bench.wait_transmit(
      flow.server_port(), server_mark, [&](const TransmitRecord& r) { return flow.is_to_server(r, FLAG_ACK); },
      50 * US, "ACK to a SYN-ACK with a new ISN");
  parse_segment(second.data, seen);
  bench.check(seen.acknowledgment == flow.server_isn + 1, "M2", "the ACK does not acknowledge the new ISN");
  flow.server_next = flow.server_isn + 1;
  bench.run_for(10 * US);
  expect_no_synack_to_client(bench, flow, client_mark, "the SYN-ACK with a new ISN");

  // Data in the new ISN's space both ways
  flow.server_data(payload_for_wire(64));
  flow.client_data(payload_for_wire(200));
  flow.server_data(payload_for_wire(1518));
  bench.wait_sent();
  bench.run_for(20 * US);

  // A SYN-ACK that acknowledges something else is dropped and counted.
  flow.server_next = flow.server_isn;
  synack = flow.from_server(FLAG_SYN | FLAG_ACK);
  synack.mss = 1460;
  synack.acknowledgment = flow.client_isn + 7;
  server_mark = bench.transmit_mark(flow.server_port());
  flow.send_server(synack);
  bench.wait_sent();
  bench.run_for(20 * US);
  bench.check(bench.transmit_mark(flow.server_port()) == server_mark, "M2", "a SYN-ACK with a wrong ack was answered");
  expect_no_synack_to_client(bench, flow, client_mark, "the SYN-ACK with a wrong ack");
  expect_counter(bench, counter::link(2, counter::SYNACK_REPEATED), 2);
}
