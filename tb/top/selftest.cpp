// Checks of the testbench's own pin models, run before the cases
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "mdio_phy.h"
#include "packet.h"
#include "rgmii.h"
#include "zbt_sram.h"

using namespace tb;

namespace {

int failures = 0;
bool quiet = false;

void expect(bool condition, const std::string& what) {
  if (!condition) {
    ++failures;
    if (!quiet) printf("selftest FAIL: %s\n", what.c_str());
  }
}

// The receive driver's pins looped into the transmit monitor, which must give back every frame.
void rgmii_loop(bool corrupt) {
  uint8_t rxc = 0, ctl = 0;
  uint32_t rxd = 0;
  RgmiiReceive driver(3, 8.0e6 * (1 + 37e-6), 1234567, &rxc, &ctl, &rxd);
  RgmiiTransmit monitor(3);
  std::vector<Bytes> sent, received;
  std::vector<size_t> gaps;
  std::vector<bool> errors;
  monitor.on_frame = [&](const TransmitFrame& frame) {
    received.push_back(frame.wire);
    gaps.push_back(frame.gap_before);
    errors.push_back(frame.tx_error);
  };
  monitor.on_error = [&](const std::string& text) { expect(false, "monitor: " + text); };
  for (int i = 0; i < 5; ++i) {
    Segment s;
    s.destination = mac(1);
    s.source = mac(2);
    s.source_ip = ipv4(1, 2, 3, 4);
    s.destination_ip = ipv4(5, 6, 7, 8);
    s.source_port = 1000;
    s.destination_port = 80;
    s.flags = FLAG_ACK;
    s.payload.assign(size_t(i * 300), uint8_t(i));
    WireFrame wire;
    wire.id = i;
    wire.bytes = wire_image(build_segment(s), i != 2);
    wire.gap = i == 4 ? 20 : 12;
    wire.error_byte = i == 3 ? 40 : -1;
    sent.push_back(wire.bytes);
    driver.queue(wire);
  }
  Time now = 0;
  while (now < 100 * US) {
    now = driver.next_time();
    driver.fire(now);
    monitor.observe(now, rxc >> 3 & 1, ctl >> 3 & 1, uint8_t(rxd >> 12 & 0xF));
  }
  if (corrupt && !received.empty()) received[1][30] ^= 0x10;
  expect(received.size() == sent.size(), "RGMII loop: " + std::to_string(received.size()) + " frames back of " +
                                             std::to_string(sent.size()));
  for (size_t i = 0; i < received.size() && i < sent.size(); ++i) {
    expect(received[i] == sent[i], "RGMII loop: frame " + std::to_string(i) + " differs");
    expect(errors[i] == (i == 3), "RGMII loop: RX_ER of frame " + std::to_string(i));
    if (i > 0) expect(gaps[i] == (i == 4 ? 20 : 12), "RGMII loop: gap before frame " + std::to_string(i) + " is " +
                                                     std::to_string(gaps[i]));
  }
  expect(monitor.minimum_setup >= 1900 * PS && monitor.minimum_hold >= 1900 * PS,
         "RGMII loop: centring, setup " + std::to_string(monitor.minimum_setup) + " fs, hold " +
             std::to_string(monitor.minimum_hold) + " fs");
}

// A controller writing then reading one bank through the pins
void sram_bank() {
  ZbtSram sram("test", 36, true, true);
  ZbtSram::Timing at_pins;
  at_pins.output_delay = at_pins.input_delay = 0;
  sram.set_timing(at_pins);
  sram.on_error = [](const std::string& text) { expect(false, text); };
  SramPins before, pins;
  Time now = 0;
  const Time period = 7500 * PS;
  std::vector<uint64_t> captured;

  // Each entry: address phase of one operation; data follows two edges later
  struct Step { bool write; uint32_t address; uint64_t data; uint8_t bw_n; };
  std::vector<Step> steps = {{true, 100, 0xABCDE1234ull, 0}, {true, 101, 0x111111111ull, 0},
                             {true, 100, 0x0000000FFull, 0xE}, {false, 100, 0, 0}, {false, 101, 0, 0},
                             {false, 555, 0, 0}};
  std::vector<Step> pipeline(2, Step{false, 0, 0, 0xF});
  std::vector<bool> active(2, false);
  for (size_t edge = 0; edge < steps.size() + 4; ++edge) {
    // Drive the address phase and the write data for the operation two back
    pins.clock = false;
    pins.ce_n = edge >= steps.size();
    if (edge < steps.size()) {
      pins.address = steps[edge].address;
      pins.we_n = !steps[edge].write;
      pins.bw_n = steps[edge].bw_n;
    }
    pins.adv_ld = false;
    pins.oe_n = false;
    bool write_data = edge >= 2 && edge - 2 < steps.size() && steps[edge - 2].write;
    pins.dq_en = write_data ? Word{(1ull << 36) - 1, 0} : Word{};
    pins.dq_out = write_data ? Word{steps[edge - 2].data, 0} : Word{};
    sram.observe(now, pins, before);
    before = pins;
    Time half = now + period / 2;
    while (sram.next_time() <= half) sram.fire(sram.next_time());
    pins.clock = true;
    now += period;
    while (sram.next_time() < now) sram.fire(sram.next_time());
    // Capture what a read leaves on the bus just before the edge
    bool read_data = edge >= 2 && edge - 2 < steps.size() && !steps[edge - 2].write;
    if (read_data) captured.push_back(sram.drive().low);
    sram.observe(now, pins, before);
    before = pins;
  }
  expect(captured.size() == 3, "SRAM: three reads captured");
  if (captured.size() == 3) {
    expect(captured[0] == 0xABCDE12FFull, "SRAM: byte write merged, read " + std::to_string(captured[0]));
    expect(captured[1] == 0x111111111ull, "SRAM: second word");
    expect(captured[2] == 0, "SRAM: unwritten word reads zero");
  }
}

// A station reading and writing PHY registers over MDIO
void mdio_bus() {
  MdioBus bus(0);
  bus.on_error = [](const std::string& text) { expect(false, text); };
  Time now = 0;
  bool line = true;
  auto clock_bit = [&](int station_bit) -> bool {
    // Low half, then rising edge with the level before it, then high half
    now += 200 * NS;
    while (bus.next_time() <= now) bus.fire(bus.next_time());
    bus.observe(now, false, line);
    line = station_bit >= 0 ? bool(station_bit) : (bus.driving() ? bus.level() : true);
    now += 200 * NS;
    while (bus.next_time() <= now) bus.fire(bus.next_time());
    bool sampled = station_bit >= 0 ? bool(station_bit) : (bus.driving() ? bus.level() : true);
    bus.observe(now, true, sampled);
    return sampled;
  };
  auto frame = [&](int operation, int phy, int reg, uint16_t data) {
    for (int i = 0; i < 32; ++i) clock_bit(1);
    uint32_t header = 0x1u << 12 | uint32_t(operation) << 10 | uint32_t(phy) << 5 | uint32_t(reg);
    for (int i = 13; i >= 0; --i) clock_bit(header >> i & 1);
    uint16_t value = 0;
    if (operation == 2) {
      clock_bit(-1);
      bool turnaround = clock_bit(-1);
      expect(!turnaround, "MDIO: PHY drives the second turnaround bit low");
      for (int i = 0; i < 16; ++i) value = uint16_t(value << 1 | clock_bit(-1));
    } else {
      clock_bit(1);
      clock_bit(0);
      for (int i = 15; i >= 0; --i) clock_bit(data >> i & 1);
    }
    clock_bit(-1);
    return value;
  };
  uint16_t status = frame(2, 1, 1, 0);
  expect(status == 0x796D, "MDIO: BMSR reads " + std::to_string(status));
  frame(1, 2, 16, 0xBEEF);
  uint16_t back = frame(2, 2, 16, 0);
  expect(back == 0xBEEF, "MDIO: written register reads back " + std::to_string(back));

  // Cable pulls, link timing and the link-change interrupt
  auto run_to = [&](Time t) {
    while (bus.next_time() <= t) bus.fire(bus.next_time());
    now = t;
  };
  frame(1, 3, MdioBus::FAST_LINK_DOWN_CONTROL, MdioBus::FAST_LINK_DOWN_VALUE);
  frame(1, 3, MdioBus::INTERRUPT_ENABLE, MdioBus::LINK_CHANGE);
  frame(1, 2, MdioBus::INTERRUPT_ENABLE, MdioBus::LINK_CHANGE);
  frame(2, 3, MdioBus::INTERRUPT_STATUS, 0);
  frame(2, 2, MdioBus::INTERRUPT_STATUS, 0);
  expect(!bus.interrupt(3) && !bus.interrupt(2), "MDIO: interrupts idle after the status reads");
  Time pulled = now;
  bus.set_cable(3, false, now);
  bus.set_cable(2, false, now);
  run_to(pulled + bus.fast_link_down - 1 * US);
  expect(bus.link_reported(3) && !bus.interrupt(3), "MDIO: link reported down before the fast link-down time");
  run_to(pulled + bus.fast_link_down);
  expect(!bus.link_reported(3) && bus.interrupt(3), "MDIO: link not down with its interrupt at the fast link-down time");
  expect(bus.link_reported(2), "MDIO: fast link-down without its control written");
  uint16_t cause = frame(2, 3, MdioBus::INTERRUPT_STATUS, 0);
  expect(cause == MdioBus::LINK_CHANGE && !bus.interrupt(3), "MDIO: interrupt status reads " + std::to_string(cause));
  expect(!(frame(2, 3, 1, 0) & 4), "MDIO: link bit set after a pulled cable");
  run_to(pulled + bus.slow_link_down);
  expect(!bus.link_reported(2) && bus.interrupt(2), "MDIO: link not down at the slow link-down time");

  bus.link_up_time[3] = 300 * US;
  Time plugged = now;
  bus.set_cable(3, true, now);
  run_to(plugged + 299 * US);
  expect(!bus.link_reported(3), "MDIO: link up before the link-up time");
  run_to(plugged + 300 * US);
  expect(bus.link_reported(3) && bus.interrupt(3), "MDIO: link not up with its interrupt at the link-up time");
  frame(2, 3, MdioBus::INTERRUPT_STATUS, 0);
  frame(2, 3, 1, 0);
  expect(frame(2, 3, 1, 0) & 4, "MDIO: link bit clear with the cable back");

  // A PHY reset clears its configuration, and the link returns its link-up time after release
  bus.reset_phy(3);
  expect(!bus.link_reported(3) && !bus.interrupt(3), "MDIO: link or interrupt in reset");
  Time released = now;
  bus.release_phy(3, now);
  run_to(released + 300 * US);
  expect(bus.link_reported(3) && !bus.interrupt(3), "MDIO: link after release, or an interrupt not enabled");

  // A read cut short by its PHY's reset releases MDIO, and the next frame is decoded afresh
  for (int i = 0; i < 32; ++i) clock_bit(1);
  const uint32_t header = 0x1u << 12 | 2u << 10 | 0u << 5 | 3u;
  for (int i = 13; i >= 0; --i) clock_bit(header >> i & 1);
  for (int i = 0; i < 6; ++i) clock_bit(-1);
  bus.reset_phy(0);
  run_to(now + 1 * US);
  expect(!bus.driving(), "MDIO: a PHY put in reset in the middle of a read still drives");
  bus.release_phy(0, now);
  uint16_t identifier = frame(2, 0, 3, 0);
  expect(identifier == 0x0010, "MDIO: the read after a reset in mid-frame reads " + std::to_string(identifier));
}

}  // namespace

int main() {
  rgmii_loop(false);

  // The same loop with one byte of a returned frame flipped must be caught.
  int before = failures;
  quiet = true;
  rgmii_loop(true);
  quiet = false;
  bool caught = failures > before;
  failures = before;
  printf("selftest: a planted one-byte corruption %s\n", caught ? "was caught" : "was missed");
  expect(caught, "planted corruption not caught");

  sram_bank();
  mdio_bus();
  printf("selftest: %s\n", failures ? "FAIL" : "PASS");
  return failures ? 1 : 0;
}
