// A reset of one clock domain alone in mid-traffic, and traffic from the first cycles after it
#include <algorithm>
#include <array>

#include "cases.h"
#include "model_access.h"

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
      size_t payload = 100 + size_t((sequence * 37) % 900);
      bench.send(p, udp_frame(p % 4, p < 4, sequence++, payload));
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

namespace {

// Addresses of the splice SRAM words that hold a flow's way, its bucket header first, as the flow
// model placed it
std::vector<uint32_t> flow_words(Bench& bench, const TcpFlow& flow) {
  auto& table = erhu::FlowModelAccess::splice_table(bench.model());
  erhu::detail::Tuple tuple;
  std::copy(flow.client_ip.begin(), flow.client_ip.begin() + 4, tuple.client_address.begin() + 12);
  std::copy(flow.server_ip.begin(), flow.server_ip.begin() + 4, tuple.server_address.begin() + 12);
  tuple.client_port = flow.client_tcp;
  tuple.server_port = flow.server_tcp;
  const uint32_t hash = erhu::detail::tuple_hash(tuple);
  const auto location = table.locate(erhu::detail::first_bucket(hash, DUAL_STACK),
                                     erhu::detail::bucket_tag(hash, DUAL_STACK), tuple);
  if (location.place != erhu::detail::SpliceLocation::Place::Bucket) {
    bench.fail("harness", "the flow model holds the flow in no bucket");
    throw CaseAbort("flow not in a bucket");
  }
  std::vector<uint32_t> words = {table.header_address(location.bucket)};
  for (uint32_t i = 0; i < table.entry_words(); ++i)
    words.push_back(table.entry_address(location.bucket, location.way) + i);
  return words;
}

std::string word_text(const Word& word) {
  char text[40];
  snprintf(text, sizeof text, "%02llx_%016llx", (unsigned long long)word.high, (unsigned long long)word.low);
  return text;
}

}  // namespace

// Two flows of one link inserted long before an sram reset, so no write is in flight when it
// comes: both must keep their entries and splice after it. The second flow's insert is the last
// splice SRAM access before the reset, and the long tick keeps the aging sweep away.
TB_CASE(sram_reset_keeps_idle_flows, 6.0,
        "sram PLL unlocked 30 us after the last splice SRAM access, a flow's insert: both flows of the link keep "
        "their entries unchanged in the SRAM and splice both ways after the reset") {
  bench.power_up();
  Setup setup;
  setup.tick_cycles = 100000000;
  bench.configure(setup);
  TcpFlow first(bench, 2, 1), second(bench, 2, 2);
  first.open();
  first.server_data(payload_for_wire(64));
  bench.wait_quiet();
  second.open();

  // Nothing reaches the splice SRAM after the second insert.
  const uint64_t reads = bench.sram(0).reads, writes = bench.sram(0).writes;
  bench.run_for(30 * US);
  bench.check(bench.sram(0).reads == reads && bench.sram(0).writes == writes, "harness",
              "the splice SRAM was accessed in the 30 us after the last insert");

  // Both entries in the SRAM, as the model placed them
  std::vector<uint32_t> addresses;
  for (const TcpFlow* flow : {&first, &second})
    for (uint32_t address : flow_words(bench, *flow)) addresses.push_back(address);
  auto& table = erhu::FlowModelAccess::splice_table(bench.model());
  std::vector<Word> before;
  for (uint32_t address : addresses) {
    before.push_back(bench.sram(0).peek(address));
    bench.check(before.back().low == table.word(address), "splice table",
                "word " + std::to_string(address) + " reads " + word_text(before.back()) +
                    " before the reset, the model's table has " + word_text(Word{table.word(address), 0}));
  }

  // The sram domain in reset and out again
  bench.hold_pll_unlocked("sram", 2 * US);
  const Time lost = bench.now();
  bool seen_in_reset = false;
  while (bench.now() < lost + 100 * US) {
    const bool in_reset = !(bench.led_pins() >> 5 & 1);
    seen_in_reset = seen_in_reset || in_reset;
    if (seen_in_reset && !in_reset && bench.pll_locked("sram")) break;
    bench.run_for(10 * NS);
  }
  bench.check(seen_in_reset, "reset", "the splice SRAM reset LED never lit after the sram PLL lost lock");
  Time limit = bench.now() + 200 * US;
  uint32_t status = bench.read_register(reg::STATUS);
  while ((status >> 17 & 1) && bench.now() < limit) status = bench.read_register(reg::STATUS);
  bench.check(!(status >> 17 & 1), "reset", "STATUS still shows the splice SRAM in reset");
  bench.note("splice SRAM out of reset " + std::to_string(to_us(bench.now() - lost)) +
             " us after the sram PLL lost lock");
  const uint32_t interrupts = bench.read_register(reg::IRQ_STATUS);
  bench.check(interrupts & 1, "reset", "IRQ_STATUS does not show the lost PLL lock");
  bench.write_register(reg::IRQ_STATUS, 1);

  // No write was in flight, so both ways are left as they were.
  for (size_t i = 0; i < addresses.size(); ++i) {
    const Word after = bench.sram(0).peek(addresses[i]);
    bench.check(after == before[i], "sram reset",
                std::string(i < addresses.size() / 2 ? "first" : "second") + " flow's word " +
                    std::to_string(addresses[i]) + " changed in the reset from " + word_text(before[i]) + " to " +
                    word_text(after));
  }

  // Both flows splice both ways.
  second.server_data(payload_for_wire(64));
  second.client_data(payload_for_wire(64));
  second.server_data(payload_for_wire(1518));
  second.client_data(payload_for_wire(1518));
  first.server_data(payload_for_wire(64));
  first.client_data(payload_for_wire(64));
  bench.wait_quiet();
}

namespace {

// The smallest IPv6 data frame is 79 bytes on the wire.
size_t payload_bytes(const TcpFlow& flow, size_t wire) {
  return flow.ipv6 ? payload_for_wire(std::max<size_t>(wire, 79), false, true) : payload_for_wire(wire);
}

void core_reset(Bench& bench, bool ipv6) {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  TcpFlow first(bench, 0, 1), second(bench, 1, 2), pending(bench, 2, 3);
  if (ipv6)
    for (TcpFlow* flow : {&first, &second, &pending}) flow->use_ipv6();
  first.open();
  second.open();
  pending.syn();
  pending.ack();
  int sequence = 1;
  background(bench, 2, sequence);
  first.client_data(payload_bytes(first, 64));
  second.server_data(payload_bytes(second, 1518));
  bench.wait_sent();
  bench.run_for(20 * US);
  uint32_t received = bench.read_register(uint16_t(reg::COUNTER_BASE + 2 * counter::port(0, counter::RX_FRAMES)));
  bench.check(received > 0, "harness", "port 0 counted no received frame before the reset");

  // One long frame on the wire of every port, spliced ones on links 0 and 1, and their forwarded
  // copies leaving the twins when the lock is lost
  bench.tolerate(0xFF, true, "core PLL unlocked");
  bench.allow_phy_resets(0xFF);
  std::vector<int> cut;
  for (int p = 0; p < PORTS; ++p) {
    if (p == first.server_port()) cut.push_back(first.server_data(payload_bytes(first, 1518)));
    else if (p == second.client_port()) cut.push_back(second.client_data(payload_bytes(second, 1518)));
    else cut.push_back(bench.send(p, udp_frame(p % 4, p < 4, sequence++, 1400)));
  }
  bench.run_until([&] { return std::all_of(cut.begin(), cut.end(), [&](int id) { return bench.input(id).first_bit; }); },
                  100 * US, "a long frame started on every port");
  bench.run_for(6 * US);
  std::array<uint64_t, PORTS> fragments_before{};
  for (int p = 0; p < PORTS; ++p) fragments_before[p] = bench.fragments(p);
  uint8_t sending = bench.tx_enable_pins();
  bench.hold_pll_unlocked("core", 10 * US);
  Time lost = bench.now();
  while (!bench.core_in_reset() && bench.now() < lost + 1 * US) bench.run_for(4 * NS);
  bench.check(bench.core_in_reset(), "reset", "core not in reset 1 us after its PLL lost lock");

  // While core is in reset every PHY is held in reset and no port starts a frame. Frames on the
  // wire when the lock was lost may run on until their TX FIFO empties.
  uint8_t enable_before = bench.tx_enable_pins(), started = 0;
  bool phys_held = true;
  Time entered = bench.now();
  while (bench.core_in_reset()) {
    uint8_t enable = bench.tx_enable_pins();
    started |= uint8_t(enable & ~enable_before);
    enable_before = enable;
    if (bench.now() > entered + 100 * NS) phys_held = phys_held && bench.phy_reset_n() == 0;
    if (bench.now() > lost + 100 * US) break;
    bench.run_for(4 * NS);
  }
  Time ended = bench.now();
  char text[200];
  snprintf(text, sizeof text, "core reset from %.3f to %.3f us; TX_EN was high on ports mask %02x when the lock "
           "was lost", to_us(entered), to_us(ended), sending);
  bench.note(text);
  bench.check(!bench.core_in_reset(), "reset", "core still in reset 100 us after the lock was lost");
  bench.check(started == 0, "reset", "a port started a frame while core was in reset, mask " + std::to_string(started));
  bench.check(phys_held, "reset", "a PHY was out of reset while core was in reset");
  bench.check(sending != 0, "harness", "no port was sending when the lock was lost");
  for (int p = 0; p < PORTS; ++p)
    if (sending >> p & 1)
      bench.check(bench.fragments(p) > fragments_before[p], "reset",
                  "the frame on port " + std::to_string(p) + " when the lock was lost did not end with a "
                  "complemented FCS");

  // Registers, keys, counters, ticks, contexts and the splice table all restart, so the flow
  // model does too. The first host access starts in the first core cycle after the reset.
  bench.restart_model("core reset");
  std::array<uint64_t, PORTS> fragments_at_release{};
  for (int p = 0; p < PORTS; ++p) fragments_at_release[p] = bench.fragments(p);
  uint32_t count = bench.read_register(uint16_t(reg::COUNTER_BASE + 2 * counter::port(0, counter::RX_FRAMES)));
  bench.check(count == 0, "reset", "port 0 RX_FRAMES reads " + std::to_string(count) + " in the first access after "
              "the core reset");
  for (uint16_t address : {reg::TICK_CYCLES, reg::KEY_STATUS, reg::link(0, reg::LINK_POLICY), reg::SLOT_COUNTER}) {
    uint32_t value = bench.read_register(address), expected = bench.model_register(address);
    snprintf(text, sizeof text, "register %04x reads %08x after the core reset, the model has %08x", address, value,
             expected);
    bench.check(value == expected, "reset", text);
  }
  bench.write_register(reg::TICK_CYCLES, Setup{}.tick_cycles);

  // Every PHY comes out of reset after ten ticks, and its RX side only once its clock check has
  // passed two windows again. Frames every 4 us on port 3 from its PHY's release show when the
  // port takes traffic again.
  const int port = 3, twin = 7;
  bench.run_until([&] { return bench.phy_reset_n() == 0xFF; }, 200 * US, "every PHY released after the core reset");
  Time released = bench.now();
  bench.note("every PHY released " + std::to_string(to_us(released - ended)) + " us after the core reset ended");
  Time clock_back = released + 2 * US;
  std::vector<int> after;
  for (int i = 0; i < 180; ++i) {
    SendOptions options;
    options.not_before = clock_back + Time(i) * 4 * US;
    after.push_back(bench.send(port, udp_frame(port, true, sequence++, 200), options));
  }
  Time limit = bench.now() + 2 * MS;
  while ((bench.read_register(reg::STATUS) >> 8 & 0xFF) != 0xFF && bench.now() < limit) bench.run_for(20 * US);
  bench.check(bench.now() < limit, "recovery", "the RX clocks are not all reported good 2 ms after the core reset");
  bench.wait_sent(2 * MS);
  bench.run_for(30 * US);
  Time resumed = bench.now();

  std::vector<bool> crossed(after.size(), false);
  for (auto& record : bench.transmitted(twin))
    for (size_t i = 0; i < after.size(); ++i)
      if (record.origin == after[i]) crossed[i] = true;
  size_t first_taken = 0;
  while (first_taken < after.size() && !crossed[first_taken]) ++first_taken;
  size_t missing_later = 0;
  for (size_t i = first_taken; i < after.size(); ++i) missing_later += !crossed[i];
  Time taken_after = first_taken < after.size() ? bench.input(after[first_taken]).first_bit - clock_back : 0;
  snprintf(text, sizeof text, "port %d took traffic again %.1f us after its RX clock returned; %zu of %zu frames "
           "sent after that were lost", port, to_us(taken_after), missing_later, after.size() - first_taken);
  bench.note(text);
  bench.check(first_taken < after.size(), "recovery", "port 3 took no frame after the core reset");
  // Two clock-check windows of 16,384 core cycles
  bench.check(taken_after >= 364 * US, "reset", "port 3 took a frame before its clock check had passed two windows");
  bench.check(missing_later == 0, "recovery", "frames were lost after port 3 had taken traffic again");
  uint64_t refused = first_taken;

  // Nothing else left a TX port between the reset and the traffic after it, and every frame at
  // the pins had its preamble and a correct or complemented FCS.
  uint64_t unexpected = 0, malformed = 0;
  for (int p = 0; p < PORTS; ++p) {
    malformed += bench.cut_frames(p);
    unexpected += bench.fragments(p) - fragments_at_release[p];
    for (auto& record : bench.transmitted(p))
      unexpected += record.first_bit > ended && !(p == twin && record.origin >= after.front());
  }
  bench.check(unexpected == 0, "reset", std::to_string(unexpected) + " frame(s) left a TX port after the core reset "
              "before any traffic");
  bench.check(malformed == 0, "TX pins", std::to_string(malformed) + " frame(s) cut or malformed at the pins");
  bench.tolerate(0xFF, false, "");
  bench.allow_phy_resets(0);
  snprintf(text, sizeof text, "strict checking again %.1f us after the core reset ended", to_us(resumed - ended));
  bench.note(text);

  // Every link bridges until the host enables the proxy again, so the open flows pass unchanged.
  auto crossed_unchanged = [&](int id, int to, const std::string& what) {
    const TransmitRecord& record = bench.wait_transmit(
        to, 0, [&](const TransmitRecord& r) { return r.origin == id; }, 50 * US, what);
    Bytes padded = bench.input(id).frame;
    if (padded.size() < MINIMUM_FRAME) padded.resize(MINIMUM_FRAME, 0);
    bench.check(record.data == padded, "reset", what + " was changed on its way: " + describe(record.data));
  };
  crossed_unchanged(first.server_data(payload_bytes(first, 64)), first.client_port(), "server data of a flow spliced "
                    "before the reset, with the proxy disabled");
  crossed_unchanged(second.client_data(payload_bytes(second, 64)), second.server_port(), "client data of a flow spliced "
                    "before the reset, with the proxy disabled");
  background(bench, 1, sequence);

  // With the proxy enabled again the splice table and the pending contexts are empty: the old
  // flow's client data is refused as an invalid ACK, its server data is forwarded unspliced, and
  // the late SYN-ACK of the pending handshake finds no context.
  bench.configure();
  size_t server_mark = bench.transmit_mark(first.server_port());
  size_t pending_mark = bench.transmit_mark(pending.server_port());
  first.client_data(payload_bytes(first, 64));
  crossed_unchanged(first.server_data(payload_bytes(first, 64)), first.client_port(), "server data of a flow spliced "
                    "before the reset, with the proxy enabled");
  pending.server_next = pending.server_isn;
  Segment synack = pending.from_server(FLAG_SYN | FLAG_ACK);
  synack.mss = 1460;
  pending.send_server(synack);
  bench.wait_sent();
  bench.run_for(30 * US);
  for (size_t i = server_mark; i < bench.transmitted(first.server_port()).size(); ++i)
    bench.check(!first.is_to_server(bench.transmitted(first.server_port())[i], FLAG_ACK | FLAG_PSH), "reset",
                "client data of a flow spliced before the reset reached the server");
  for (size_t i = pending_mark; i < bench.transmitted(pending.server_port()).size(); ++i)
    bench.check(!pending.is_to_server(bench.transmitted(pending.server_port())[i], FLAG_ACK), "reset",
                "the server's SYN-ACK to a handshake pending before the reset was answered");

  // New handshakes, one on the old flow's tuple, and spliced data right after
  TcpFlow again(bench, 0, 1), fresh(bench, 3, 4);
  if (ipv6)
    for (TcpFlow* flow : {&again, &fresh}) flow->use_ipv6();
  again.open();
  fresh.open();
  again.client_data(payload_bytes(again, 64));
  again.server_data(payload_bytes(again, 1518));
  fresh.client_data(payload_bytes(fresh, 1518));
  fresh.server_data(payload_bytes(fresh, 64));
  background(bench, 1, sequence);

  // The model took the frames that port 3 refused in its RX reset, so its counts are that much high.
  bench.wait_quiet();
  for (int n : {counter::RX_FRAMES, counter::BRIDGED}) {
    int index = counter::port(port, n);
    uint64_t expected = bench.model().counter(index) - refused;
    bench.allow_counter(index, expected, expected);
  }
}

}  // namespace

TB_CASE(reset_core_domain, 9.0, "core PLL loses lock in mid-traffic: every core state restarts, the ports stay quiet "
        "meanwhile, and handshakes and bridging work after") {
  core_reset(bench, false);
}

TB_DUAL_CASE(ipv6_reset_core_domain, 9.0, IPV6_WALK | IPV6_HANDSHAKE,
             "core PLL loses lock in mid-traffic with two spliced IPv6 flows and a pending IPv6 handshake: every "
             "core state restarts, the old IPv6 flows pass unspliced, and new IPv6 handshakes open after") {
  core_reset(bench, true);
}
