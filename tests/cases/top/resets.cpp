// A reset of one clock domain alone in mid-traffic, and traffic from the first cycles after it
#include "cases.h"

using namespace tb;

namespace {

Bytes udp_frame(int link, bool from_client, int sequence, size_t payload) {
  Segment s;
  Mac client = mac(uint8_t(0x30 + link)), server = mac(uint8_t(0x40 + link));
  s.destination = from_client ? server : client;
  s.source = from_client ? client : server;
  s.source_ip = from_client ? ipv4(10, 1, uint8_t(link), 2) : ipv4(10, 2, uint8_t(link), 2);
  s.destination_ip = from_client ? ipv4(10, 2, uint8_t(link), 2) : ipv4(10, 1, uint8_t(link), 2);
  s.protocol = 17;
  s.source_port = uint16_t(sequence);
  s.destination_port = 4000;
  s.identification = uint16_t(sequence);
  for (size_t i = 0; i < payload; ++i) s.payload.push_back(uint8_t(i + sequence));
  return build_segment(s);
}

// Bridged frames on every port, a few microseconds apart
void background(Bench& bench, int count, int& sequence, uint8_t skip = 0) {
  for (int i = 0; i < count; ++i) {
    for (int p = 0; p < PORTS; ++p) {
      if (skip >> p & 1) continue;
      bench.send(p, udp_frame(p % 4, p < 4, sequence++, 100 + size_t((sequence * 37) % 900)));
    }
  }
}

}  // namespace

TB_CASE(reset_rx_domain, 9.0, "RX clock of one port stopped in mid-frame: its RX side resets alone, then takes traffic again") {
  bench.power_up();
  bench.configure();
  TcpFlow flow(bench, 1, 1);
  flow.open();
  int sequence = 1;
  const int port = 6, twin = 2;

  background(bench, 2, sequence);
  flow.client_data(payload_for_wire(64));
  flow.server_data(payload_for_wire(1518));
  bench.wait_sent();

  // Stop the clock in the middle of a long frame, longer than one clock-check window, so the
  // port's RX domain goes into reset. Only what the port received is in doubt: its own TX side,
  // the other ports and the spliced flow stay strictly checked.
  bench.tolerate(uint8_t(1u << twin), true, "RX clock of port 6 stopped");
  bench.allow_phy_resets(uint8_t(1u << twin));
  bool twin_held = false;
  int cut = bench.send(port, udp_frame(port % 4, false, sequence++, 1400));
  bench.run_until([&] { return bench.input(cut).first_bit != 0; }, 100 * US, "start of the frame to cut");
  bench.run_for(5 * US);
  const Time stopped = 400 * US;
  Time restart = bench.now() + stopped;
  bench.stop_rx_clock(port, stopped);

  for (int i = 0; i < 8; ++i) {
    bench.run_for(40 * US);
    twin_held = twin_held || !(bench.phy_reset_n() >> twin & 1);
    flow.client_data(payload_for_wire(64));
    background(bench, 1, sequence, uint8_t(1u << port | 1u << twin));
  }
  twin_held = twin_held || !(bench.phy_reset_n() >> twin & 1);

  // The link monitor holds the twin's PHY down while the port has no clock (R11), so the twin
  // sends nothing and port 6's own TX side gets nothing to carry; it is tolerated too.
  bench.check(twin_held, "link monitor", "the PHY of port 2 was not held in reset while port 6 had no RX clock");
  bench.tolerate(uint8_t(1u << port), true, "the twin of port 6 held down");

  // Frames every 4 us from the first byte times after the clock returns: the port drops them
  // whole until its reset ends, and takes every one after that.
  std::vector<int> after;
  for (int i = 0; i < 180; ++i) {
    SendOptions options;
    options.not_before = restart + Time(i) * 4 * US;
    after.push_back(bench.send(port, udp_frame(port % 4, false, sequence++, 200), options));
  }
  bench.wait_sent(2 * MS);
  bench.run_for(30 * US);

  std::vector<bool> crossed(after.size(), false);
  for (auto& record : bench.transmitted(twin))
    for (size_t i = 0; i < after.size(); ++i)
      if (record.origin == after[i]) crossed[i] = true;
  size_t first = 0;
  while (first < after.size() && !crossed[first]) ++first;
  size_t missing_later = 0;
  for (size_t i = first; i < after.size(); ++i) missing_later += !crossed[i];
  char text[200];
  snprintf(text, sizeof text, "port %d took traffic again %.1f us after its clock returned; %zu of %zu frames sent "
           "after that were lost; %llu cut frame(s) left port %d with a complemented FCS", port,
           first < after.size() ? to_us(bench.input(after[first]).first_bit - restart) : -1.0, missing_later,
           after.size() - first, (unsigned long long)bench.fragments(twin), twin);
  bench.note(text);
  bench.check(first < after.size(), "recovery", "port 6 took no frame after its clock returned");
  bench.check(missing_later == 0, "recovery", "frames were lost after port 6 had taken traffic again");
  bench.check(bench.fragments(twin) == 1, "reset", "the frame cut by the stopped clock did not leave exactly once "
              "with a complemented FCS");

  // Strict again once every port reports its RX clock and no PHY is held
  Time limit = bench.now() + 2 * MS;
  while (((bench.read_register(reg::STATUS) >> 8 & 0xFF) != 0xFF || bench.phy_reset_n() != 0xFF) &&
         bench.now() < limit)
    bench.run_for(20 * US);
  bench.check(bench.phy_reset_n() == 0xFF, "recovery", "a PHY is still held in reset 2 ms after the clock returned");
  bench.note("every port up again " + std::to_string(to_us(bench.now() - restart)) + " us after the clock returned");
  bench.tolerate(uint8_t(1u << twin | 1u << port), false, "");
  background(bench, 2, sequence);
  flow.client_data(payload_for_wire(64));
  flow.server_data(payload_for_wire(64));
}

TB_CASE(reset_tx_domain, 6.0, "tx PLL loses lock in mid-traffic: no port transmits in reset, traffic resumes after") {
  bench.power_up();
  bench.configure();
  TcpFlow flow(bench, 2, 1);
  flow.open();
  int sequence = 1;
  background(bench, 4, sequence);
  for (int i = 0; i < 4; ++i) flow.server_data(payload_for_wire(1518));
  bench.run_for(15 * US);

  bench.tolerate(0xFF, true, "tx PLL unlocked");
  bench.hold_pll_unlocked("tx", 6 * US);
  Time lost = bench.now();
  background(bench, 3, sequence);

  // TX_EN stays low on every port from shortly after the lock is lost until the PLL locks again.
  uint8_t seen = 0;
  bench.run_for(200 * NS);
  while (!bench.pll_locked("tx")) {
    seen |= bench.tx_enable_pins();
    bench.run_for(8 * NS);
    if (bench.now() > lost + 50 * US) break;
  }
  bench.check(seen == 0, "reset", "a port drove TX_EN while the tx domain was in reset, mask " + std::to_string(seen));
  bench.note("tx PLL locked again " + std::to_string(to_us(bench.now() - lost)) + " us after the lock was lost");
  uint32_t interrupts = bench.read_register(reg::IRQ_STATUS);
  bench.check(interrupts & 1, "reset", "IRQ_STATUS does not show the lost PLL lock");
  bench.write_register(reg::IRQ_STATUS, 1);

  background(bench, 3, sequence);
  bench.wait_sent();
  bench.run_for(40 * US);
  bench.tolerate(0xFF, false, "");

  // Core state survived: the spliced flow still splices and a new handshake opens.
  flow.client_data(payload_for_wire(64));
  flow.server_data(payload_for_wire(1518));
  TcpFlow fresh(bench, 3, 2);
  fresh.open();
  background(bench, 2, sequence);
}

TB_CASE(reset_sram_domain, 6.0, "sram PLL loses lock in mid-traffic: bridging goes on, the splice table survives") {
  bench.power_up();
  bench.configure();
  TcpFlow first(bench, 0, 1), second(bench, 1, 2);
  first.open();
  second.open();
  int sequence = 1;

  bench.tolerate(0x33, true, "sram PLL unlocked");
  for (int i = 0; i < 3; ++i) {
    first.client_data(payload_for_wire(64));
    second.server_data(payload_for_wire(1518));
  }
  bench.run_for(3 * US);
  bench.hold_pll_unlocked("sram", 20 * US);
  Time lost = bench.now();

  // Links 2 and 3 carry no TCP and stay strictly checked throughout.
  background(bench, 2, sequence, 0x33);
  for (int i = 0; i < 6; ++i) {
    first.client_data(payload_for_wire(64));
    second.server_data(payload_for_wire(64));
  }
  bench.run_for(8 * US);
  uint32_t status = bench.read_register(reg::STATUS);
  bench.check(status >> 17 & 1, "reset", "STATUS does not show the splice SRAM in reset");
  bench.check(!(bench.led_pins() >> 5 & 1), "reset", "the splice SRAM reset LED is off during the reset");

  bench.run_until([&] { return bench.pll_locked("sram"); }, 100 * US, "sram PLL lock");
  bench.note("sram PLL locked again " + std::to_string(to_us(bench.now() - lost)) + " us after the lock was lost");
  // Lookups from the first cycles after the reset
  for (int i = 0; i < 6; ++i) {
    first.client_data(payload_for_wire(64));
    second.server_data(payload_for_wire(64));
  }
  bench.wait_sent();
  bench.run_for(40 * US);
  bench.tolerate(0x33, false, "");
  status = bench.read_register(reg::STATUS);
  bench.check(!(status >> 17 & 1), "reset", "STATUS still shows the splice SRAM in reset");

  first.client_data(payload_for_wire(1518));
  first.server_data(payload_for_wire(64));
  second.client_data(payload_for_wire(64));
  TcpFlow fresh(bench, 0, 3);
  fresh.open();
  fresh.client_data(payload_for_wire(64));
  background(bench, 1, sequence);
}
