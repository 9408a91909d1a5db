// Partner loss reported by the PHY's interrupt, the twin held down, and both ports brought up again
#include <algorithm>
#include <cstdio>
#include <string>

#include "cases.h"

using namespace tb;

namespace {

constexpr uint32_t REAL_TICK = 90000;  // 1 ms, the reset value of TICK_CYCLES
constexpr Time TWIN_DOWN_LIMIT = 10 * MS;
constexpr uint64_t BRING_UP_TICKS = 5000;
constexpr double CORE_MHZ = 90.0;

// Link-up times of the PHY model: after a cable is plugged in, and after a PHY reset, where it
// stays inside the bring-up time as 1000BASE-T auto-negotiation does in the field.
constexpr Time CABLE_LINK_UP = 200 * US;
constexpr Time RESET_LINK_UP = 1000 * US;

Bytes udp_frame(int link, bool from_client, int sequence, size_t payload) {
  Segment s;
  Mac client = mac(uint8_t(0x70 + link)), server = mac(uint8_t(0x78 + link));
  s.destination = from_client ? server : client;
  s.source = from_client ? client : server;
  s.source_ip = from_client ? ipv4(10, 7, uint8_t(link), 2) : ipv4(10, 8, uint8_t(link), 2);
  s.destination_ip = from_client ? ipv4(10, 8, uint8_t(link), 2) : ipv4(10, 7, uint8_t(link), 2);
  s.protocol = 17;
  s.source_port = uint16_t(5000 + sequence % 1000);
  s.destination_port = 5001;
  s.identification = uint16_t(sequence);
  for (size_t i = 0; i < payload; ++i) s.payload.push_back(uint8_t(i * 3 + sequence));
  return build_segment(s);
}

// Spliced data both ways and some bridged frames on the links that stay up, a round every 25 us
class Background {
 public:
  Background(Bench& bench, std::vector<TcpFlow*> flows) : bench_(bench), flows_(std::move(flows)) {}
  void set_flows(std::vector<TcpFlow*> flows) { flows_ = std::move(flows); }

  void round() {
    static const size_t sizes[] = {64, 512, 1518, 64, 200, 1024};
    for (TcpFlow* flow : flows_) {
      flow->client_data(payload_for_wire(sizes[rounds_ % 6]));
      flow->server_data(payload_for_wire(sizes[(rounds_ + 3) % 6]));
      if (rounds_ % 4 == 0) {
        int link = flow->client_port();
        bench_.send(link, udp_frame(link, true, rounds_, 80));
        bench_.send(link + 4, udp_frame(link, false, rounds_, 300));
      }
    }
    ++rounds_;
  }

  void run_for(Time duration) {
    Time stop = bench_.now() + duration;
    while (bench_.now() < stop) {
      round();
      bench_.run_for(std::min(STEP, stop - bench_.now()));
    }
  }

  // Returns false, after recording the miss, when the condition has not held within the timeout
  bool run_until(const std::function<bool()>& condition, Time timeout, const std::string& what) {
    Time limit = bench_.now() + timeout;
    while (!condition()) {
      if (bench_.now() >= limit) {
        bench_.fail("link monitor", what + " (waited " + std::to_string(to_us(timeout)) + " us)");
        return false;
      }
      round();
      bench_.run_for(STEP);
    }
    return true;
  }

 private:
  static constexpr Time STEP = 25 * US;
  Bench& bench_;
  std::vector<TcpFlow*> flows_;
  int rounds_ = 0;
};

Time first_event(const Bench& bench, int port, PhyEvent::Kind kind, Time from) {
  for (const PhyEvent& event : bench.phy_events())
    if (event.port == port && event.kind == kind && event.at >= from) return event.at;
  return NEVER;
}

bool held(const Bench& bench, int port) { return !(bench.phy_reset_n() >> port & 1); }

std::string interval(Time from, Time to) {
  if (from == NEVER || to == NEVER) return "never";
  char text[32];
  snprintf(text, sizeof text, "%.3f us", to_us(to - from));
  return text;
}

}  // namespace

// Link 1 loses its client-side partner twice, and link 2 its server-side partner once, together
// with the first loss of link 1, so both MDIO buses serve an interrupt at once. The first time the
// partners return and the twins come back through their bring-up time. The second time the twin's
// own cable is pulled while it is held, so once the partner returns and the twin's bring-up time
// has run out, the twin becomes the cause and holds port 1 until its cable is back. Links 0 and 3
// carry traffic throughout, and link 2 again once it is up. RXC keeps running while a cable is out,
// so the PHY's interrupt is the only report of a loss, and losses are detected under the 1 ms tick,
// where the 100-tick status poll would come too late.
TB_CASE(partner_loss_twin_down, 24.0,
        "Cable pulls reported by the PHY interrupt: twin held within 10 ms, bring-up rule, twin's own cable gone (R11)") {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  const uint32_t short_tick = Setup{}.tick_cycles;
  const Time bring_up = Time(double(BRING_UP_TICKS * short_tick) / CORE_MHZ * double(US));
  const int port = 1, twin = 5;
  struct Pair {
    int cause, twin;
  };

  std::vector<TcpFlow> flows;
  for (int link = 0; link < LINKS; ++link) flows.emplace_back(bench, link, 1 + link);
  for (auto& flow : flows) flow.open();
  flows[1].client_data(payload_for_wire(64));
  flows[1].server_data(payload_for_wire(1518));
  bench.wait_sent();
  bench.run_for(30 * US);
  const Time start = bench.now();
  Background traffic(bench, {&flows[0], &flows[3]});
  char text[320];
  auto mask = [](const std::vector<Pair>& pairs, bool causes) {
    uint8_t bits = 0;
    for (const Pair& pair : pairs) bits = uint8_t(bits | 1u << (causes ? pair.cause : pair.twin));
    return bits;
  };
  auto all_held = [&](const std::vector<Pair>& pairs, bool held_state) {
    for (const Pair& pair : pairs)
      if (held(bench, pair.twin) != held_state) return false;
    return true;
  };

  // Cables of the causes pulled: each twin must be held within 10 ms, through the PHY's interrupt
  auto lose_partner = [&](const char* label, const std::vector<Pair>& pairs) {
    bench.write_register(reg::TICK_CYCLES, REAL_TICK);
    bench.allow_phy_resets(mask(pairs, false));
    Time pulled = bench.now();
    for (const Pair& pair : pairs) bench.set_cable(pair.cause, false);
    bool done = traffic.run_until([&] { return all_held(pairs, true); }, TWIN_DOWN_LIMIT + 100 * US,
                                  std::string(label) + ": a twin not held after its partner's cable was pulled");
    for (const Pair& pair : pairs) {
      Time down = first_event(bench, pair.cause, PhyEvent::LinkDown, pulled);
      Time interrupt = first_event(bench, pair.cause, PhyEvent::InterruptAsserted, pulled);
      Time read = first_event(bench, pair.cause, PhyEvent::InterruptRead, interrupt == NEVER ? pulled : interrupt);
      Time held_at = first_event(bench, pair.twin, PhyEvent::ResetAsserted, pulled);
      snprintf(text, sizeof text,
               "%s: cable of port %d pulled at %.3f us; PHY %d reported link down after %s, its interrupt status "
               "was read after %s more, and port %d was held %s after the pull",
               label, pair.cause, to_us(pulled), pair.cause, interval(pulled, down).c_str(),
               interval(interrupt, read).c_str(), pair.twin, interval(pulled, held_at).c_str());
      bench.note(text);
      if (!done) continue;
      std::string twin_name = "port " + std::to_string(pair.twin);
      bench.check(held_at - pulled <= TWIN_DOWN_LIMIT, "link monitor", twin_name + " held later than 10 ms after the pull");
      bench.check(down != NEVER && held_at >= down, "link monitor", twin_name + " held before its partner's loss was reported");
      bench.check(interrupt != NEVER && interrupt == down, "PHY model", "no interrupt with the link change");
      bench.check(!held(bench, pair.cause), "link monitor", "port " + std::to_string(pair.cause) + " held as well as its twin");
    }
    if (!done) throw CaseAbort("twin not held");
    bench.write_register(reg::TICK_CYCLES, short_tick);
    traffic.run_for(100 * US);
    bench.check(all_held(pairs, true), "link monitor", std::string(label) + ": a twin released while its partner was gone");
    return pulled;
  };

  // Both ports of each link up, with their RX clock checks good, before the link carries traffic again
  auto wait_links_up = [&](const char* label, const std::vector<Pair>& pairs, Time since) {
    uint8_t ports = uint8_t(mask(pairs, true) | mask(pairs, false));
    traffic.run_until(
        [&] {
          return (bench.phy_reset_n() & ports) == ports && (bench.read_register(reg::STATUS) >> 8 & ports) == ports;
        },
        2 * MS, std::string(label) + ": the ports of a link not both up");
    snprintf(text, sizeof text, "%s: ports up %.3f us after the last cable was plugged in", label,
             to_us(bench.now() - since));
    bench.note(text);
    for (const Pair& pair : pairs) {
      TcpFlow& flow = flows[size_t(pair.cause % LINKS)];
      for (int i = 0; i < 3; ++i) {
        flow.client_data(payload_for_wire(i == 1 ? 1518 : 64));
        flow.server_data(payload_for_wire(i == 2 ? 1518 : 64));
      }
    }
    traffic.run_for(60 * US);
  };

  // First loss: the partners return and the twins come back through their bring-up time
  const std::vector<Pair> first{{port, twin}, {6, 2}};
  for (const Pair& pair : first) {
    bench.set_link_up_time(pair.cause, CABLE_LINK_UP);
    bench.set_link_up_time(pair.twin, RESET_LINK_UP);
  }
  const Time first_pull = lose_partner("partner lost", first);
  Time plugged = bench.now();
  for (const Pair& pair : first) bench.set_cable(pair.cause, true);
  traffic.run_until([&] { return all_held(first, false); }, 2 * MS, "partner back: a twin not released");

  // A twin reports no link for its link-up time after the release, inside its bring-up time, so
  // its partner must not be held meanwhile.
  traffic.run_until([&] { return bench.link_reported(twin) && bench.link_reported(2); }, RESET_LINK_UP + 100 * US,
                    "partner back: a twin never linked after its release");
  traffic.run_for(100 * US);
  for (const Pair& pair : first) {
    Time cause_up = first_event(bench, pair.cause, PhyEvent::LinkUp, plugged);
    Time released = first_event(bench, pair.twin, PhyEvent::ResetReleased, plugged);
    Time twin_up = first_event(bench, pair.twin, PhyEvent::LinkUp, released);
    bench.check(cause_up != NEVER && released >= cause_up, "link monitor",
                "port " + std::to_string(pair.twin) + " released before its partner linked");
    bench.check(first_event(bench, pair.cause, PhyEvent::ResetAsserted, first_pull) == NEVER, "link monitor",
                "port " + std::to_string(pair.cause) + " held while its twin was inside its bring-up time");
    snprintf(text, sizeof text,
             "partner back: PHY %d linked %s after the plug, port %d was released %s after that, and PHY %d "
             "linked %s after its release (bring-up time %.1f us)",
             pair.cause, interval(plugged, cause_up).c_str(), pair.twin, interval(cause_up, released).c_str(),
             pair.twin, interval(released, twin_up).c_str(), to_us(bring_up));
    bench.note(text);
  }
  wait_links_up("partner back", first, plugged);
  const Time first_restored = bench.now();
  traffic.set_flows({&flows[0], &flows[2], &flows[3]});

  // Second loss: the twin's own cable goes while it is held
  const std::vector<Pair> second{{port, twin}};
  const Time second_pull = lose_partner("partner lost again", second);
  bench.set_cable(twin, false);
  bench.allow_phy_resets(uint8_t(1u << twin | 1u << port));
  traffic.run_for(100 * US);
  plugged = bench.now();
  bench.set_cable(port, true);
  bench.set_link_up_time(twin, CABLE_LINK_UP);
  bench.set_link_up_time(port, RESET_LINK_UP);
  traffic.run_until([&] { return !held(bench, twin); }, 2 * MS, "twin's cable gone: port 5 not released");
  Time released = first_event(bench, twin, PhyEvent::ResetReleased, plugged);
  bool port_held = traffic.run_until([&] { return held(bench, port); }, bring_up + TWIN_DOWN_LIMIT,
                                     "twin's cable gone: port 1 not held after port 5's bring-up time");
  Time port_held_at = first_event(bench, port, PhyEvent::ResetAsserted, released);
  snprintf(text, sizeof text,
           "twin's cable gone: port 5 was released %s after port 1's plug, and port 1 held %s after that "
           "(bring-up time %.1f us)",
           interval(plugged, released).c_str(), interval(released, port_held_at).c_str(), to_us(bring_up));
  bench.note(text);
  if (!port_held) throw CaseAbort("port 1 not held");
  bench.check(port_held_at - released >= bring_up - bring_up / 1000, "link monitor",
              "port 1 held before port 5's bring-up time had run out");
  bench.check(!held(bench, twin), "link monitor", "port 5 held as well as port 1");

  traffic.run_for(300 * US);
  bench.check(held(bench, port), "link monitor", "port 1 released while port 5 had no link");
  plugged = bench.now();
  bench.set_cable(twin, true);
  traffic.run_until([&] { return !held(bench, port); }, 2 * MS, "twin's cable back: port 1 not released");
  Time twin_linked = first_event(bench, twin, PhyEvent::LinkUp, plugged);
  Time port_released = first_event(bench, port, PhyEvent::ResetReleased, plugged);
  bench.check(twin_linked != NEVER && port_released >= twin_linked, "link monitor",
              "port 1 released before port 5 linked");
  traffic.run_until([&] { return bench.link_reported(port); }, RESET_LINK_UP + 100 * US,
                    "twin's cable back: PHY 1 never linked after its release");
  traffic.run_for(100 * US);
  bench.check(first_event(bench, twin, PhyEvent::ResetAsserted, plugged) == NEVER, "link monitor",
              "port 5 held while port 1 was inside its bring-up time");
  snprintf(text, sizeof text, "twin's cable back: PHY 5 linked %s after the plug, and port 1 was released %s after that",
           interval(plugged, twin_linked).c_str(), interval(twin_linked, port_released).c_str());
  bench.note(text);
  wait_links_up("twin's cable back", second, plugged);
  const Time second_restored = bench.now();

  // Never both ports of a link held, and the other links forwarded throughout
  std::array<bool, PORTS> in_reset{};
  int both = 0;
  for (const PhyEvent& event : bench.phy_events()) {
    if (event.at < start) continue;
    if (event.kind == PhyEvent::ResetAsserted) in_reset[size_t(event.port)] = true;
    if (event.kind == PhyEvent::ResetReleased) in_reset[size_t(event.port)] = false;
    for (int l = 0; l < LINKS; ++l) both += in_reset[size_t(l)] && in_reset[size_t(l + 4)];
  }
  bench.check(both == 0, "link monitor", "both ports of a link held at once");
  struct Outage {
    Time from, to;
    std::vector<int> ports;
    const char* links;
  };
  for (const Outage& outage : {Outage{first_pull, first_restored, {0, 3, 4, 7}, "0 and 3"},
                               Outage{second_pull, second_restored, {0, 2, 3, 4, 6, 7}, "0, 2 and 3"}}) {
    int forwarded = 0;
    for (int p : outage.ports)
      for (auto& record : bench.transmitted(p))
        if (record.first_bit >= outage.from && record.first_bit < outage.to && !record.local) ++forwarded;
    snprintf(text, sizeof text, "%d frames forwarded on links %s between %.1f and %.1f us", forwarded, outage.links,
             to_us(outage.from), to_us(outage.to));
    bench.note(text);
    bench.check(forwarded > 0, "forwarding", std::string("links ") + outage.links + " forwarded nothing meanwhile");
  }
}
