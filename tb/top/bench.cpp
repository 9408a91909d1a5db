// Top-level testbench: clocks, pin models, host, flow model and checker around synproxy_top
#include "bench.h"
#include "built_rules.h"

#include <algorithm>
#include <cmath>
#include <cstdio>

#include "model_access.h"
#include "Vsynproxy_top.h"
#include "Vsynproxy_top___024root.h"
#include "verilated.h"

namespace tb {

namespace {

Bench* active_bench = nullptr;

constexpr double TX_PERIOD_FS = 8.0e6;
constexpr double REFERENCE_HALF_FS = 20.0e6;
constexpr Time PHY_RESET_RECOVERY = 2 * US;
constexpr Time SHORT_FRAME_LIMIT = 4 * US;   // 64-byte spliced frame, pin to pin
constexpr Time LONG_FRAME_LIMIT = 20 * US;   // 1,518-byte spliced frame, pin to pin
constexpr Time TX_SETUP_HOLD = 1200 * PS;    // RGMII transmitter with internal delay
constexpr Time FRAGMENT_GRACE = 20 * US;
// Core cycles for tx_reset to reach the TX FIFO's write side through its synchronizer
constexpr uint64_t TX_RESET_SETTLE = 8;
// Core edges after core_reset falls during which every core unit's own reset bridge still holds it
constexpr uint64_t CORE_RESET_BRIDGE = 3;
// The design's own DQ drive reaches its capture registers after the FPGA clock to output pad and
// the input buffer, 4.0 and 1.0 ns in the specification's assumed SRAM interface figures, so a
// write issued right after a read does not overwrite the read word before its capture.
constexpr Time OWN_DRIVE_DELAY = 5000 * PS;

uint8_t bit_of(uint32_t value, int index) { return uint8_t((value >> index) & 1); }

// The flow model follows the rules that the design has built (built_rules.h), or every rule.
erhu::ModelRules model_rules(bool all_rules) {
  if (all_rules) return erhu::ModelRules{};
  erhu::ModelRules rules = built_rules();
  rules.hold_buffer = HOLD_BUFFER_BUILT;
  return rules;
}

// A frame's TCP flow, by its addresses and ports; false for a frame that is no TCP segment
bool flow_of(const Bytes& frame, Segment& segment) {
  return parse_segment(frame, segment) && segment.protocol == 6;
}

bool same_flow(const Segment& a, const Segment& b) {
  return a.source_ip == b.source_ip && a.destination_ip == b.destination_ip && a.source_port == b.source_port &&
         a.destination_port == b.destination_port;
}

// A built frame on a server port that carries payload is a replayed segment.
bool is_replayed_segment(int port, const erhu::OutputFrame& output) {
  Segment s;
  return port >= LINKS && output.cls == erhu::FrameClass::Local && parse_segment(output.frame.bytes, s) &&
         s.protocol == 6 && !s.payload.empty();
}

// SECDED(72,64) check bits: data bit i owns the i-th 8-bit column of odd weight three or more
uint8_t secded_check(uint64_t data) {
  static const std::array<uint8_t, 64> columns = [] {
    std::array<uint8_t, 64> table{};
    int i = 0;
    for (int value = 0; value < 256 && i < 64; ++value) {
      int weight = __builtin_popcount(unsigned(value));
      if (weight >= 3 && weight % 2 == 1) table[size_t(i++)] = uint8_t(value);
    }
    return table;
  }();
  uint8_t check = 0;
  for (int i = 0; i < 64; ++i)
    if (data >> i & 1) check ^= columns[size_t(i)];
  return check;
}

}  // namespace

namespace counter {
std::string name(int index) {
  static const char* port_names[] = {"RX_FRAMES", "RX_FCS_ERRORS", "RX_OVERFLOWS", "TX_FRAMES", "TX_UNDERRUNS",
                                     "TX_GAP_SHORTENED", "BRIDGED", "SPLICED", "CONSUMED", "BAD_FORWARDED",
                                     "SEGMENT_DROPS", "LOOKUP_ERRORS", "EGRESS_DROPS", "LOCAL_SENT", "RUNT_DROPS",
                                     "UNCHECKED_TCP"};
  static const char* link_names[] = {"SYN_RECEIVED", "SYNACK_SENT", "SYNACK_DROPS", "ACK_VALID", "ACK_INVALID",
                                     "CONTEXT_OPENED", "CONTEXT_BUSY", "SERVER_SYNACK", "SERVER_RST", "SYN_RETRIES",
                                     "GIVE_UPS", "INSERT_REFUSED", "CLIENT_RST", "DATA_REFUSED", "SEGMENT_DROPS",
                                     "REOPENED", "CONTEXT_TAKEN", "SYNACK_REPEATED", "ICMP_REWRITTEN", "DATA_HELD",
                                     "REPLAY_SEGMENTS", "HOLD_REFUSED_RATE", "HOLD_REFUSED_QUOTA",
                                     "HOLD_REFUSED_FLOW", "HOLD_REFUSED_CELLS", "HOLD_TIMEOUTS"};
  static const char* lookup_names[] = {"LOOKUPS", "HITS", "INSERTS", "INSERT_REFUSED", "RELOCATIONS",
                                       "STASH_INSERTS", "ECC_CORRECTED", "ERRORS", "AGED_IDLE", "AGED_CLOSED",
                                       "SWEEPS"};
  static const char* hold_names[] = {"FRAMES_WRITTEN", "FRAMES_REPLAYED", "CELLS_TAKEN", "CELLS_FREED",
                                     "SRAM_ERRORS", "CHAINS_LOST"};
  auto numbered = [](const char* const* names, size_t count, int k) {
    return k < int(count) ? std::string(names[k]) : std::to_string(k);
  };
  if (index < LINK_BASE) return "port " + std::to_string(index / 16) + " " + port_names[index % 16];
  if (index < LOOKUP_BASE)
    return "link " + std::to_string((index - LINK_BASE) / LINK_COUNTERS) + " " +
           numbered(link_names, std::size(link_names), (index - LINK_BASE) % LINK_COUNTERS);
  if (index < HOLD_BASE)
    return "lookup " + numbered(lookup_names, std::size(lookup_names), index - LOOKUP_BASE);
  return "hold " + numbered(hold_names, std::size(hold_names), index - HOLD_BASE);
}
}  // namespace counter

Bench* Bench::current() { return active_bench; }

Bench::Bench(const Options& options) : options_(options) {
  active_bench = this;
  uint64_t seed = options.seed;
  for (char c : options.case_name) seed = seed * 131 + uint8_t(c);
  random_.seed(seed);

  context_ = std::make_unique<VerilatedContext>();
  context_->randReset(0);
  context_->debug(0);
  top_ = std::make_unique<Vsynproxy_top>(context_.get());
  model_ = std::make_unique<erhu::FlowModel>(DUAL_STACK, model_rules(options_.all_rules));

  std::uniform_real_distribution<double> drift(-100.0, 100.0);
  for (int p = 0; p < PORTS; ++p) rx_ppm_[p] = drift(random_);
  reference_ppm_ = drift(random_) / 2;
  phy_release_.fill(NEVER);

  for (int p = 0; p < PORTS; ++p) {
    transmitters_.push_back(std::make_unique<RgmiiTransmit>(p));
    transmitters_[p]->on_frame = [this](const TransmitFrame& frame) { on_transmit(frame); };
    transmitters_[p]->on_error = [this, p](const std::string& text) {
      fail("TX pins", "port " + std::to_string(p) + ": " + text);
    };
  }
  spi_ = std::make_unique<SpiHost>(&top_->spi_sck, &top_->spi_cs_n, &top_->spi_mosi);
  for (int side = 0; side < 2; ++side) {
    mdio_[side] = std::make_unique<MdioBus>(side);
    mdio_[side]->on_error = [this](const std::string& text) { fail("MDIO", text); };
    mdio_[side]->on_link_change = [this, side](int phy, bool up, Time t) {
      int p = 4 * side + phy;
      if (p < int(receivers_.size())) receivers_[p]->set_link_status(up);
      phy_events_.push_back(PhyEvent{t, p, up ? PhyEvent::LinkUp : PhyEvent::LinkDown});
      if (powered_)
        note("PHY " + std::to_string(p) + " reports link " + (up ? "up" : "down") + " at " +
             std::to_string(to_us(t)) + " us");
    };
    mdio_[side]->on_interrupt_read = [this, side](int phy, Time t) {
      phy_events_.push_back(PhyEvent{t, 4 * side + phy, PhyEvent::InterruptRead});
    };
  }
  sram_[0] = std::make_unique<ZbtSram>("splice SRAM", 72, false, false);
  sram_[1] = std::make_unique<ZbtSram>("hold SRAM", 36, true, true);
  for (auto& bank : sram_) {
    bank->on_error = [this](const std::string& text) { fail("SRAM pins", text); };
    bank->trace = options.trace_sram;
    bank->trace_writes_after = SPLICE_BUCKETS;
    ZbtSram::Timing timing;
    if (options.sram_clock_to_output) timing.clock_to_output = options.sram_clock_to_output;
    if (options.sram_output_hold) timing.output_hold = options.sram_output_hold;
    if (options.sram_board_set) {
      timing.output_delay = options.sram_output_delay;
      timing.input_delay = options.sram_input_delay;
    }
    bank->set_timing(timing);
  }

  top_->clk25_left = top_->clk25_right = top_->clk25_top = 0;
  top_->system_reset_n = 0;
  top_->phy_interrupt_n = 0xFF;
  top_->rgmii_rxc = 0;
  top_->rgmii_rx_ctl = 0;
  top_->rgmii_rxd = 0;
  top_->phy_mdio = 0x3;
}

Bench::~Bench() {
  top_->final();
  active_bench = nullptr;
}

void Bench::set_rx_ppm(int port, double ppm) {
  if (powered_) throw std::logic_error("set_rx_ppm after power_up");
  rx_ppm_[port] = ppm;
}

void Bench::set_reference_ppm(double ppm) {
  if (powered_) throw std::logic_error("set_reference_ppm after power_up");
  reference_ppm_ = ppm;
}

// Time

void Bench::run_for(Time duration) { advance_to(now_ + duration); }

void Bench::run_until(const std::function<bool()>& condition, Time timeout, const std::string& what) {
  Time limit = now_ + timeout;
  while (!condition()) {
    if (now_ >= limit) {
      fail("timeout", what + " (waited " + std::to_string(to_us(timeout)) + " us)");
      throw CaseAbort(what);
    }
    if (now_ >= options_.time_limit) {
      fail("time limit", "case exceeded its simulated time limit while waiting for " + what);
      throw CaseAbort("time limit");
    }
    advance_to(std::min(limit, now_ + 250 * NS));
  }
}

void Bench::advance_to(Time stop) {
  while (true) {
    Time t = reference_next_;
    for (auto& receiver : receivers_) t = std::min(t, receiver->next_time());
    t = std::min(t, spi_->next_time());
    for (auto& bus : mdio_) t = std::min(t, bus->next_time());
    for (auto& bank : sram_) t = std::min(t, bank->next_time());
    for (Time release : phy_release_) t = std::min(t, release);
    for (auto& own : own_drive_)
      if (!own.changes.empty()) t = std::min(t, own.changes.front().first);
    if (top_->eventsPending()) t = std::min(t, Time(top_->nextTimeSlot()));
    if (t > stop) {
      now_ = stop;
      return;
    }
    now_ = t;
    context_->time(t);

    if (reference_next_ == t) {
      uint8_t level = uint8_t(~top_->clk25_left & 1);
      top_->clk25_left = top_->clk25_right = top_->clk25_top = level;
      ++reference_edges_;
      reference_next_ = Time(std::llround(double(reference_edges_) * REFERENCE_HALF_FS / (1.0 + reference_ppm_ * 1e-6)));
    }
    for (auto& receiver : receivers_)
      if (receiver->next_time() == t) receiver->fire(t);
    if (spi_->next_time() == t) spi_->fire(t, top_->spi_miso);
    for (auto& bus : mdio_)
      if (bus->next_time() == t) bus->fire(t);
    update_phy_interrupts();
    for (auto& bank : sram_)
      if (bank->next_time() == t) bank->fire(t);
    for (auto& own : own_drive_) {
      while (!own.changes.empty() && own.changes.front().first <= t) {
        own.out = own.changes.front().second.first;
        own.en = own.changes.front().second.second;
        own.changes.pop_front();
      }
    }
    for (int p = 0; p < PORTS; ++p) {
      if (phy_release_[p] == t) {
        phy_release_[p] = NEVER;
        if (p < int(receivers_.size())) receivers_[p]->hold(false, t);
      }
    }
    evaluate();
  }
}

void Bench::evaluate() {
  top_->eval();
  for (int pass = 0; pass < 8; ++pass) {
    // Resolve the bidirectional pins against the models and evaluate again if they moved.
    bool changed = false;
    uint8_t mdio = 0;
    for (int side = 0; side < 2; ++side) {
      bool design = (top_->phy_mdio__en >> side) & 1;
      bool level = design ? ((top_->phy_mdio__out >> side) & 1) : (mdio_[side]->driving() ? mdio_[side]->level() : true);
      if (design && mdio_[side]->driving()) fail("MDIO", "controller and PHY drive MDIO together");
      mdio |= uint8_t(level) << side;
    }
    if (mdio != top_->phy_mdio) {
      top_->phy_mdio = mdio;
      changed = true;
    }

    track_own_drive(0, Word{uint64_t(top_->splice_sram_dq__out[0]) | uint64_t(top_->splice_sram_dq__out[1]) << 32,
                            uint64_t(top_->splice_sram_dq__out[2] & 0xFF)},
                    Word{uint64_t(top_->splice_sram_dq__en[0]) | uint64_t(top_->splice_sram_dq__en[1]) << 32,
                         uint64_t(top_->splice_sram_dq__en[2] & 0xFF)});
    const Word& design_out = own_drive_[0].out;
    const Word& design_en = own_drive_[0].en;
    Word device = sram_[0]->driving() ? sram_[0]->drive() : sram_[0]->floating();
    Word level{(design_out.low & design_en.low) | (device.low & ~design_en.low),
               (design_out.high & design_en.high) | (device.high & ~design_en.high)};
    uint32_t words[3] = {uint32_t(level.low), uint32_t(level.low >> 32), uint32_t(level.high & 0xFF)};
    for (int i = 0; i < 3; ++i) {
      if (top_->splice_sram_dq[i] != words[i]) {
        top_->splice_sram_dq[i] = words[i];
        changed = true;
      }
    }

    uint64_t hold_mask = (1ull << 36) - 1;
    track_own_drive(1, Word{top_->hold_sram_dq__out & hold_mask, 0}, Word{top_->hold_sram_dq__en & hold_mask, 0});
    uint64_t hold_out = own_drive_[1].out.low;
    uint64_t hold_en = own_drive_[1].en.low;
    uint64_t hold_device = (sram_[1]->driving() ? sram_[1]->drive() : sram_[1]->floating()).low;
    uint64_t hold_level = (hold_out & hold_en) | (hold_device & ~hold_en & hold_mask);
    if (top_->hold_sram_dq != hold_level) {
      top_->hold_sram_dq = hold_level;
      changed = true;
    }

    if (!changed) break;
    top_->eval();
  }
  after_evaluate();
}

void Bench::track_own_drive(int bank, const Word& out, const Word& en) {
  OwnDrive& own = own_drive_[size_t(bank)];
  if (out == own.latest_out && en == own.latest_en) return;
  own.latest_out = out;
  own.latest_en = en;
  own.changes.push_back({now_ + OWN_DRIVE_DELAY, {out, en}});
}

void Bench::read_pins_sram(int bank, SramPins& pins) const {
  if (bank == 0) {
    pins.clock = top_->splice_sram_clk & 1;
    pins.address = top_->splice_sram_address;
    pins.ce_n = top_->splice_sram_ce_n;
    pins.we_n = top_->splice_sram_we_n;
    pins.adv_ld = top_->splice_sram_adv_ld;
    pins.oe_n = false;
    pins.bw_n = 0;
    pins.dq_out = Word{uint64_t(top_->splice_sram_dq__out[0]) | uint64_t(top_->splice_sram_dq__out[1]) << 32,
                       uint64_t(top_->splice_sram_dq__out[2] & 0xFF)};
    pins.dq_en = Word{uint64_t(top_->splice_sram_dq__en[0]) | uint64_t(top_->splice_sram_dq__en[1]) << 32,
                      uint64_t(top_->splice_sram_dq__en[2] & 0xFF)};
  } else {
    pins.clock = top_->hold_sram_clk & 1;
    pins.address = top_->hold_sram_address;
    pins.ce_n = top_->hold_sram_ce_n;
    pins.we_n = top_->hold_sram_we_n;
    pins.adv_ld = top_->hold_sram_adv_ld;
    pins.oe_n = top_->hold_sram_oe_n;
    pins.bw_n = top_->hold_sram_bw_n;
    pins.dq_out = Word{top_->hold_sram_dq__out & ((1ull << 36) - 1), 0};
    pins.dq_en = Word{top_->hold_sram_dq__en & ((1ull << 36) - 1), 0};
  }
}

void Bench::after_evaluate() {
  auto* root = top_->rootp;
  bool tx_clock_good = pll_locked("tx") && !root->synproxy_top__DOT__tx_reset;

  // Transmit pins
  for (int p = 0; p < PORTS; ++p) {
    transmitters_[p]->ignore_timing = !tx_clock_good;
    transmitters_[p]->observe(now_, bit_of(top_->rgmii_txc, p), bit_of(top_->rgmii_tx_ctl, p),
                              uint8_t((top_->rgmii_txd >> (4 * p)) & 0xF));
  }

  // SRAM banks; the pair is modelled as one wide array, so its two forwarded clocks must agree
  if (((top_->splice_sram_clk ^ (top_->splice_sram_clk >> 1)) & 1) && !splice_clocks_differ_) {
    splice_clocks_differ_ = true;
    fail("SRAM pins", "the two splice SRAM clocks differ");
  }
  for (int bank = 0; bank < 2; ++bank) {
    SramPins pins;
    read_pins_sram(bank, pins);
    sram_[bank]->in_reset_window = (root->synproxy_top__DOT__sram_reset >> bank) & 1;
    sram_[bank]->observe(now_, pins, sram_before_[bank]);
    sram_before_[bank] = pins;
  }
  // Management buses
  for (int side = 0; side < 2; ++side) {
    bool mdc = (top_->phy_mdc >> side) & 1;
    mdio_[side]->observe(now_, mdc, mdio_level_[side]);
    mdio_level_[side] = (top_->phy_mdio >> side) & 1;
  }
  update_phy_interrupts();

  // PHY resets stop the PHY's receive clock
  uint8_t resets = top_->phy_reset_n;
  uint8_t asserted = uint8_t(phy_reset_n_before_ & ~resets);
  uint8_t released = uint8_t(~phy_reset_n_before_ & resets);
  if (asserted || released) {
    for (int p = 0; p < PORTS; ++p) {
      if (asserted >> p & 1) {
        if (p < int(receivers_.size())) receivers_[p]->hold(true, now_);
        mdio_[p / 4]->reset_phy(p % 4);
        phy_release_[p] = NEVER;
        phy_events_.push_back(PhyEvent{now_, p, PhyEvent::ResetAsserted});
        if (powered_ && !(phy_reset_allowed_ >> p & 1))
          fail("PHY reset", "PHY " + std::to_string(p) + " put in reset at " + std::to_string(to_us(now_)) + " us");
        else if (powered_)
          note("PHY " + std::to_string(p) + " put in reset at " + std::to_string(to_us(now_)) + " us");
      }
      if (released >> p & 1) {
        phy_release_[p] = now_ + PHY_RESET_RECOVERY;
        phy_events_.push_back(PhyEvent{now_, p, PhyEvent::ResetReleased});
        mdio_[p / 4]->release_phy(p % 4, now_);
      }
    }
  }
  phy_reset_n_before_ = resets;

  // No transfer is taken while the logic behind a port is in reset. The signals are taken as they
  // stood before the core clock edge.
  Handshakes now;
  now.core_reset = root->synproxy_top__DOT__core_reset;
  now.tx_reset = root->synproxy_top__DOT__tx_reset;
  now.splice_in_reset = root->synproxy_top__DOT__splice_sram_in_reset;
  now.hold_in_reset = root->synproxy_top__DOT__hold_sram_in_reset;
  now.core = uint32_t(root->synproxy_top__DOT__rx_valid & root->synproxy_top__DOT__rx_ready) |
             uint32_t(root->synproxy_top__DOT__forward_valid & root->synproxy_top__DOT__forward_ready) |
             uint32_t(root->synproxy_top__DOT__local_valid & root->synproxy_top__DOT__local_ready) |
             uint32_t(root->synproxy_top__DOT__segment_valid & root->synproxy_top__DOT__segment_ready) |
             uint32_t(root->synproxy_top__DOT__lookup_request_valid & root->synproxy_top__DOT__lookup_request_ready);
  now.transmit = uint8_t(root->synproxy_top__DOT__tx_valid & root->synproxy_top__DOT__tx_ready);
  now.splice = root->synproxy_top__DOT__splice_request_valid && root->synproxy_top__DOT__splice_request_ready;
  now.hold = root->synproxy_top__DOT__hold_request_valid && root->synproxy_top__DOT__hold_request_ready;
  bool core_clock = root->synproxy_top__DOT__core_clk;
  if (core_clock && !core_clock_before_) {
    const Handshakes& was = handshakes_before_;
    ++core_edges_;
    std::string problem;
    if (was.core_reset)
      core_release_edges_ = 0;
    else if (core_release_edges_ <= CORE_RESET_BRIDGE)
      ++core_release_edges_;
    bool core_bridges_in_reset = was.core_reset || core_release_edges_ <= CORE_RESET_BRIDGE;
    if (core_bridges_in_reset && (was.core || was.transmit || was.splice || was.hold))
      problem = was.core_reset ? "a core transfer in core reset"
                               : "a core transfer " + std::to_string(core_release_edges_) +
                                     " edge(s) after core reset, before the units' reset bridges release";
    if (tx_reset_edges_ > TX_RESET_SETTLE && was.transmit) problem = "a TX FIFO write while tx is in reset";
    if (was.splice_in_reset && was.splice) problem = "a splice SRAM request while sram is in reset";
    if (was.hold_in_reset && was.hold) problem = "a hold SRAM request while sram is in reset";
    if (!problem.empty()) {
      ++handshake_violations_;
      if (handshake_violations_ <= 4) note("internal watch: " + problem);
    }
    tx_reset_edges_ = was.tx_reset ? tx_reset_edges_ + 1 : 0;
  }
  core_clock_before_ = core_clock;
  handshakes_before_ = now;
}

// The interrupt pins follow the PHYs' interrupt status. A new level is seen at the next evaluation.
void Bench::update_phy_interrupts() {
  uint8_t pins = 0xFF;
  for (int p = 0; p < PORTS; ++p)
    if (mdio_[p / 4]->interrupt(p % 4)) pins = uint8_t(pins & ~(1u << p));
  uint8_t asserted = uint8_t(top_->phy_interrupt_n & ~pins);
  for (int p = 0; p < PORTS; ++p)
    if (asserted >> p & 1) phy_events_.push_back(PhyEvent{now_, p, PhyEvent::InterruptAsserted});
  top_->phy_interrupt_n = pins;
}

void Bench::set_cable(int port, bool present) {
  mdio_[port / 4]->set_cable(port % 4, present, now_);
  note(std::string("cable of port ") + std::to_string(port) + (present ? " plugged in" : " pulled"));
}

void Bench::set_link_up_time(int port, Time duration) { mdio_[port / 4]->link_up_time[size_t(port % 4)] = duration; }

size_t Bench::load_splice_image() {
  auto& table = erhu::FlowModelAccess::splice_table(*model_);
  if (table.stash_used() != 0) {
    fail("harness", "the splice table image has " + std::to_string(table.stash_used()) + " flows in the stash");
    throw CaseAbort("splice image");
  }
  size_t written = 0;
  for (uint32_t address = 0; address < erhu::detail::SpliceTable::kWords; ++address) {
    uint64_t data = table.word(address);
    if (data == 0 && sram_[0]->peek(address) == Word{}) continue;
    sram_[0]->poke(address, Word{data, secded_check(data)});
    ++written;
  }
  table.clear_counts();
  note("splice SRAM loaded from the flow model's table: " + std::to_string(table.flows()) + " flows, " +
       std::to_string(written) + " words");
  return written;
}

// Start-up

void Bench::power_up() {
  for (int p = 0; p < PORTS; ++p) {
    double period = TX_PERIOD_FS / (1.0 + rx_ppm_[p] * 1e-6);
    Time phase = Time(std::uniform_real_distribution<double>(0.0, TX_PERIOD_FS)(random_));
    receivers_.push_back(std::make_unique<RgmiiReceive>(p, period, now_ + phase, &top_->rgmii_rxc,
                                                        &top_->rgmii_rx_ctl, &top_->rgmii_rxd));
    auto& receiver = *receivers_[p];
    if (!(top_->phy_reset_n >> p & 1)) receiver.hold(true, now_);
    receiver.on_first_bit = [this](const WireFrame& frame, Time t) { inputs_[frame.id].first_bit = t; };
    receiver.on_last_byte = [this](const WireFrame& frame, Time) { deliver(frame.id); };
    receiver.on_truncated = [this](const WireFrame& frame, Time t) {
      inputs_[frame.id].truncated = true;
      note("frame " + std::to_string(frame.id) + " on port " + std::to_string(inputs_[frame.id].port) +
           " cut short by a stopped clock at " + std::to_string(to_us(t)) + " us");
    };
  }
  char text[256];
  snprintf(text, sizeof text, "reference %+.1f ppm, RX %+.1f %+.1f %+.1f %+.1f %+.1f %+.1f %+.1f %+.1f ppm",
           reference_ppm_, rx_ppm_[0], rx_ppm_[1], rx_ppm_[2], rx_ppm_[3], rx_ppm_[4], rx_ppm_[5], rx_ppm_[6],
           rx_ppm_[7]);
  note(text);

  top_->system_reset_n = 0;
  run_for(1 * US);
  top_->system_reset_n = 1;
  run_until([this] { return pll_locked("tx") && pll_locked("core") && pll_locked("sram") && !core_in_reset(); },
            200 * US, "PLL lock and core reset release");
  note("core out of reset at " + std::to_string(to_us(now_)) + " us");
  splice_writes_at_reset_ = sram_[0]->writes;
  powered_ = true;
  if (options_.without_host) {
    note("bring-up run without the host interface: registers keep their reset values");
    run_until([this] { return top_->rootp->synproxy_top__DOT__rx_clock_ok == 0xFF; }, 1 * MS,
              "every RX clock reported present");
    note("RX clocks present at " + std::to_string(to_us(now_)) + " us");
    return;
  }

  uint32_t id = read_register(reg::ID);
  if (id != reg::ID_VALUE) {
    char message[96];
    snprintf(message, sizeof message, "ID reads %08x, expected %08x", id, reg::ID_VALUE);
    fail("host interface", message);
    throw CaseAbort("no host interface");
  }
  uint32_t version = read_register(reg::VERSION);
  const uint32_t version_expected = (DUAL_STACK ? 1u << 16 : 0u) | 1u;
  check(version == version_expected, "host interface",
        "VERSION reads " + std::to_string(version) + " in the " + VARIANT_NAME + " variant");

  // The link monitor holds the PHYs in reset for some ticks after a core reset, so the short
  // simulation tick goes in before the RX clocks are awaited.
  write_register(reg::TICK_CYCLES, Setup{}.tick_cycles);

  // Every PHY's receive clock is reported present before traffic starts.
  // The clock checks need two windows of 16,384 core cycles after the RX clocks start.
  Time limit = now_ + 1 * MS;
  uint32_t status = 0;
  while (((status = read_register(reg::STATUS)) >> 8 & 0xFF) != 0xFF || (status & 7) != 7) {
    if (now_ > limit) {
      char message[96];
      snprintf(message, sizeof message, "STATUS reads %08x; RX clocks or PLL locks not all reported", status);
      fail("host interface", message);
      throw CaseAbort("status");
    }
    run_for(10 * US);
  }
}

void Bench::configure(const Setup& setup) {
  if (options_.without_host) return;
  write_register(reg::TICK_CYCLES, setup.tick_cycles);
  for (int i = 0; i < 4; ++i) write_register(uint16_t(reg::KEY_0 + i), setup.key[i]);
  if (setup.commit_key) write_register(reg::KEY_COMMIT, 1);
  for (int l = 0; l < LINKS; ++l) {
    const LinkSetup& link = setup.links[l];
    LinkSetup defaults;
    if (link.mss[0] != defaults.mss[0] || link.mss[1] != defaults.mss[1])
      write_register(reg::link(l, reg::LINK_MSS_01), uint32_t(link.mss[1]) << 16 | link.mss[0]);
    if (link.mss[2] != defaults.mss[2] || link.mss[3] != defaults.mss[3])
      write_register(reg::link(l, reg::LINK_MSS_23), uint32_t(link.mss[3]) << 16 | link.mss[2]);
    if (link.synack_window != defaults.synack_window || link.syn_window != defaults.syn_window)
      write_register(reg::link(l, reg::LINK_WINDOW), uint32_t(link.syn_window) << 16 | link.synack_window);
    if (link.proxy) write_register(reg::link(l, reg::LINK_POLICY), 1);
  }
  if (setup.wait_table_clear) wait_table_clear();
  uint32_t ticks = read_register(reg::TICK_CYCLES);
  check(ticks == setup.tick_cycles, "host interface", "TICK_CYCLES reads back " + std::to_string(ticks));
  uint32_t key_status = read_register(reg::KEY_STATUS);
  uint32_t expected = model_register(reg::KEY_STATUS);
  check((key_status & 3) == (expected & 3), "host interface",
        "KEY_STATUS reads " + std::to_string(key_status) + ", the model has " + std::to_string(expected));
}

// After a core reset the lookup engine writes a zero header into each of the 128K buckets (64K in
// the dual-stack variant) before it takes a lookup, about 1.5 ms, so TCP traffic waits for the last
// of those writes.
void Bench::wait_table_clear() {
  const uint64_t buckets = SPLICE_BUCKETS;
  Time limit = now_ + 3 * MS;
  while (sram_[0]->writes - splice_writes_at_reset_ < buckets && now_ < limit) run_for(10 * US);
  uint64_t seen = sram_[0]->writes - splice_writes_at_reset_;
  if (seen < buckets)
    note("splice table clearing not seen: " + std::to_string(seen) + " header writes after 3 ms");
  else
    note("splice table cleared at " + std::to_string(to_us(now_)) + " us");

  // The aging sweep starts once the clearing has ended, within the 10 us of this wait.
  sync_model();
  collect_model_output(-1);
  model_->restart_aging_sweep();
  run_for(2 * US);
}

// Host interface

void Bench::write_register(uint16_t address, uint32_t value) {
  bool done = false;
  SpiHost::Transaction transaction;
  transaction.write = true;
  transaction.address = address;
  transaction.data = value;
  transaction.done = [this, &done, address, value](uint32_t) {
    done = true;
    sync_model();
    collect_model_output(-1);
    model_->write_register(address, value);
    collect_model_output(-1);
  };
  spi_->set_start_offset(Time(std::uniform_real_distribution<double>(0.0, 11.0)(random_) * NS));
  spi_->queue(transaction, now_);
  char what[64];
  snprintf(what, sizeof what, "SPI write of %04x", address);
  run_until([&done] { return done; }, 100 * US, what);
}

uint32_t Bench::read_register(uint16_t address) {
  bool done = false;
  uint32_t result = 0;
  SpiHost::Transaction transaction;
  transaction.write = false;
  transaction.address = address;
  transaction.done = [&done, &result](uint32_t value) {
    done = true;
    result = value;
  };
  spi_->set_start_offset(Time(std::uniform_real_distribution<double>(0.0, 11.0)(random_) * NS));
  spi_->queue(transaction, now_);
  char what[64];
  snprintf(what, sizeof what, "SPI read of %04x", address);
  run_until([&done] { return done; }, 100 * US, what);
  return result;
}

void Bench::abandoned_write(uint16_t address, uint32_t value, int bits) {
  bool done = false;
  SpiHost::Transaction transaction;
  transaction.write = true;
  transaction.address = address;
  transaction.data = value;
  transaction.abandon_after_bits = bits;
  transaction.done = [&done](uint32_t) { done = true; };
  spi_->queue(transaction, now_);
  run_until([&done] { return done; }, 100 * US, "abandoned SPI write");
}

uint64_t Bench::read_counter(int index) {
  uint32_t low = read_register(uint16_t(reg::COUNTER_BASE + 2 * index));
  uint32_t high = read_register(uint16_t(reg::COUNTER_BASE + 2 * index + 1));
  return uint64_t(high & 0xFFFF) << 32 | low;
}

uint32_t Bench::model_register(uint16_t address) {
  sync_model();
  return model_->read_register(address);
}

// Observation

uint32_t Bench::rtl_ticks() const { return top_->rootp->synproxy_top__DOT__time_ticks; }

bool Bench::core_in_reset() const { return top_->rootp->synproxy_top__DOT__core_reset; }

uint8_t Bench::phy_reset_n() const { return top_->phy_reset_n; }

uint8_t Bench::tx_enable_pins() const { return top_->rgmii_tx_ctl; }

uint8_t Bench::led_pins() const { return top_->led_n; }

bool Bench::irq_pin() const { return top_->host_irq_n; }

// Model

void Bench::sync_model() {
  uint32_t rtl = rtl_ticks();
  uint32_t model = uint32_t(model_->time_ticks());
  uint32_t step = rtl - model;
  if (step != 0 && step < 0x80000000u) model_->advance_ticks(step);
}

void Bench::collect_model_output(int origin) {
  bool origin_tolerant = origin >= 0 && (tolerant_ >> inputs_[origin].port & 1);
  for (int p = 0; p < PORTS; ++p) {
    for (auto& output : model_->take_output(p)) {
      Expected expected;
      expected.frame = output.frame;
      expected.local = output.cls == erhu::FrameClass::Local;
      expected.origin = origin;
      expected.produced = now_;
      expected.may_be_lost = origin_tolerant || (tolerant_ >> p & 1);
      expected.optional = (absent_replay_ports_ >> p & 1) && is_replayed_segment(p, output);
      (expected.local ? local_[p] : forwarded_[p]).push_back(std::move(expected));
    }
  }
}

void Bench::deliver(int id) {
  Input& in = inputs_[id];
  in.sent = true;
  in.last_byte = now_;
  last_activity_ = now_;
  sync_model();
  collect_model_output(-1);
  if (in.model_held) return;
  erhu::Frame frame;
  frame.bytes = in.frame;
  frame.good = in.good;
  in.modelled = true;
  model_->receive(in.port, frame);
  collect_model_output(id);
}

void Bench::release_to_model(int id) {
  Input& in = inputs_[id];
  if (!in.sent || in.modelled) throw std::logic_error("release_to_model of a frame not held or not sent");
  in.model_held = false;
  sync_model();
  collect_model_output(-1);
  erhu::Frame frame;
  frame.bytes = in.frame;
  frame.good = in.good;
  in.modelled = true;
  model_->receive(in.port, frame);
  collect_model_output(id);
}

// Traffic

int Bench::send(int port, const Bytes& frame, const SendOptions& options) {
  if (!powered_) throw std::logic_error("send before power_up");
  Input in;
  in.port = port;
  in.frame = frame;
  in.good = options.good_fcs && options.error_byte < 0;
  in.model_held = options.model_held;
  inputs_.push_back(in);
  int id = int(inputs_.size()) - 1;
  WireFrame wire;
  wire.id = id;
  wire.bytes = wire_image(frame, options.good_fcs);
  wire.gap = options.gap;
  wire.error_byte = options.error_byte < 0 ? -1 : options.error_byte + 8;
  wire.not_before = options.not_before;
  if (options.front)
    receivers_[port]->queue_front(wire);
  else
    receivers_[port]->queue(wire);
  ports_used_ |= uint8_t(1u << port | 1u << (port ^ 4));
  last_activity_ = now_;
  return id;
}

bool Bench::all_sent() const {
  for (auto& receiver : receivers_)
    if (!receiver->idle()) return false;
  return true;
}

void Bench::wait_sent(Time timeout) {
  run_until([this] { return all_sent(); }, timeout, "all frames sent into the RX pins");
}

const TransmitRecord& Bench::wait_transmit(int port, size_t from,
                                           const std::function<bool(const TransmitRecord&)>& match, Time timeout,
                                           const std::string& what) {
  size_t found = SIZE_MAX;
  size_t scanned = from;
  run_until(
      [&] {
        for (; scanned < transmitted_[port].size(); ++scanned) {
          if (match(transmitted_[port][scanned])) {
            found = scanned;
            return true;
          }
        }
        return false;
      },
      timeout, what + " on TX port " + std::to_string(port));
  return transmitted_[port][found];
}

void Bench::wait_quiet(Time timeout) {
  Time limit = now_ + timeout;
  auto outstanding = [this] {
    for (int p = 0; p < PORTS; ++p) {
      for (auto& e : forwarded_[p])
        if (!e.may_be_lost && !e.optional) return true;
      for (auto& e : local_[p])
        if (!e.may_be_lost && !e.optional) return true;
    }
    return false;
  };
  while (now_ < limit && now_ < options_.time_limit) {
    sync_model();
    collect_model_output(-1);
    if (all_sent() && !outstanding() && now_ >= last_activity_ + 20 * US) break;
    advance_to(now_ + 1 * US);
  }
}

// Clocks and resets

void Bench::stop_rx_clock(int port, Time duration) {
  receivers_[port]->stop_clock(now_, now_ + duration);
  note("RX clock of port " + std::to_string(port) + " stopped for " + std::to_string(to_us(duration)) + " us");
}

void Bench::hold_pll_unlocked(const std::string& domain, Time duration) {
  for (auto& [path, pll] : plls_) {
    if (pll.domain == domain) {
      pll.hold_until = now_ + duration;
      pll.locked = false;
      note(domain + " PLL held unlocked for " + std::to_string(to_us(duration)) + " us");
      return;
    }
  }
  fail("harness", "no PLL was identified as the " + domain + " PLL");
  throw CaseAbort("no PLL");
}

bool Bench::pll_locked(const std::string& domain) const {
  for (auto& [path, pll] : plls_)
    if (pll.domain == domain) return pll.locked;
  return false;
}

void Bench::pll_report(const std::string& path, const double frequencies[4]) {
  std::string domain;
  std::string list;
  for (int i = 0; i < 4; ++i) {
    double f = frequencies[i];
    if (f <= 0) continue;
    char text[32];
    snprintf(text, sizeof text, "%s%.3f", list.empty() ? "" : ", ", f);
    list += text;
    double nominal = f / (1.0 + reference_ppm_ * 1e-6);
    if (std::fabs(nominal - 125.0) < 0.01) domain = "tx";
    if (std::fabs(nominal - 90.0) < 0.01) domain = "core";
    if (std::fabs(nominal - 400.0 / 3.0) < 0.01) domain = "sram";
  }
  Pll& pll = plls_[path];
  if (pll.domain.empty()) {
    if (domain.empty()) fail("clocks", "PLL " + path + " gives " + list + " MHz, none of 125, 90 or 133.33");
    pll.domain = domain;
    note("PLL " + path + ": " + domain + ", outputs " + list + " MHz");
  }
  pll.locked = true;
  pll.locked_at = now_;
}

bool Bench::pll_hold(const std::string& path) {
  auto it = plls_.find(path);
  if (it == plls_.end()) return false;
  bool hold = now_ < it->second.hold_until;
  if (hold) it->second.locked = false;
  return hold;
}

void Bench::tolerate(uint8_t ports, bool on, const std::string& reason) {
  if (on) {
    tolerant_ |= ports;
    ever_tolerant_ |= ports;
    for (int p = 0; p < PORTS; ++p) {
      if (!(ports >> p & 1)) continue;
      tolerant_since_[p] = now_;
      for (auto& e : forwarded_[p]) e.may_be_lost = true;
      for (auto& e : local_[p]) e.may_be_lost = true;
    }
    note("frames on ports mask " + std::to_string(ports) + " may be lost: " + reason);
  } else {
    tolerant_ &= uint8_t(~ports);
    for (int p = 0; p < PORTS; ++p)
      if (ports >> p & 1) tolerant_until_[p] = now_ + FRAGMENT_GRACE;
    note("strict checking again on ports mask " + std::to_string(ports));
  }
}

// The flow model has no reset of its own. A core reset clears everything the model keeps (registers,
// keys, ticks, contexts, splice table and counters), so a new instance takes over from the cycle the
// reset ends. Frames it expected before then stay in the queues, marked as may be lost if the case
// tolerates their ports. The harness's own tallies restart with the design's counters, which are
// compared again from here, so a case that sends frames into a port still in its RX reset allows
// for the ones that the port refused.
void Bench::restart_model(const std::string& reason) {
  sync_model();
  collect_model_output(-1);
  model_ = std::make_unique<erhu::FlowModel>(DUAL_STACK, model_rules(options_.all_rules));
  for (int p = 0; p < PORTS; ++p) {
    sent_before_restart_[p] = transmitters_[p]->frames - cut_frames_[p];
    short_gaps_before_restart_[p] = transmitters_[p]->short_gaps;
    egress_skips_before_restart_[p] = egress_skips_[p];
  }
  splice_writes_at_reset_ = sram_[0]->writes;
  ever_tolerant_ = 0;
  note("flow model restarted: " + reason);
}

void Bench::allow_counter(int index, uint64_t lowest, uint64_t highest) {
  counter_ranges_[index] = {lowest, highest};
}

// Checker

bool Bench::matches(const Expected& expected, const Bytes& data, bool good, std::string& why) const {
  const Bytes& bytes = expected.frame.bytes;
  size_t length = std::max(bytes.size(), MINIMUM_FRAME);
  if (expected.frame.good != good) return false;
  if (data.size() != length) return false;
  if (!std::equal(bytes.begin(), bytes.end(), data.begin())) return false;
  for (size_t i = bytes.size(); i < length; ++i) {
    if (data[i] != 0) {
      why = "padding byte " + std::to_string(i) + " is " + hex(data, i, 1);
      return true;
    }
  }
  return true;
}

void Bench::on_transmit(const TransmitFrame& frame) {
  int p = frame.port;
  last_activity_ = now_;
  bool tolerant = (tolerant_ >> p & 1) || frame.first_bit < tolerant_until_[p];
  std::string where = "port " + std::to_string(p) + " at " + std::to_string(to_us(frame.first_bit)) + " us";

  // Preamble and SFD
  size_t preamble = 0;
  while (preamble < frame.wire.size() && frame.wire[preamble] == 0x55) ++preamble;
  if (preamble != 7 || preamble >= frame.wire.size() || frame.wire[preamble] != 0xD5 || frame.wire.size() < 12 + 8) {
    if (tolerant) {
      ++fragments_[p];
      ++cut_frames_[p];
      note("fragment on " + where + " accepted during a reset: " + hex(frame.wire, 0, 16));
      return;
    }
    fail("preamble", where + ": " + std::to_string(frame.wire.size()) + " bytes starting " + hex(frame.wire, 0, 12));
    return;
  }

  // FCS: correct, or complemented for a frame forwarded with a bad end
  TransmitRecord record;
  record.port = p;
  record.first_bit = frame.first_bit;
  record.end = frame.end;
  record.data.assign(frame.wire.begin() + 8, frame.wire.end() - 4);
  uint32_t fcs = 0;
  for (int i = 0; i < 4; ++i) fcs |= uint32_t(frame.wire[frame.wire.size() - 4 + i]) << (8 * i);
  uint32_t crc = ethernet_crc(record.data.data(), record.data.size());
  if (fcs == crc) {
    record.good = true;
  } else if (fcs == ~crc) {
    record.good = false;
  } else {
    if (tolerant) {
      ++fragments_[p];
      ++cut_frames_[p];
      note("frame with a broken FCS on " + where + " accepted during a reset");
      return;
    }
    fail("FCS", where + ": FCS neither correct nor complemented, " + describe(record.data));
    return;
  }
  if (frame.tx_error) fail("TX pins", where + ": TX_ER asserted inside a frame");
  if (record.data.size() < MINIMUM_FRAME) {
    fail("padding", where + ": " + std::to_string(record.data.size()) + " bytes before the FCS");
    return;
  }

  if (options_.plant_corruption && !planted_) {
    planted_ = true;
    record.data[20] ^= 0x01;
    note("planted: byte 20 of the harness's copy of the frame on " + where + " flipped");
  }

  // Match against the heads of the forwarded and local queues
  sync_model();
  collect_model_output(-1);
  std::string why;
  auto search = [&](std::deque<Expected>& queue, bool may_skip_any) -> long {
    for (size_t i = 0; i < queue.size(); ++i) {
      std::string reason;
      if (matches(queue[i], record.data, record.good, reason)) {
        why = reason;
        return long(i);
      }
      if (!(queue[i].may_be_lost || queue[i].optional || may_skip_any)) return -1;
    }
    return -1;
  };
  // On a port whose local frames are ordered by flow, a frame is matched against the first
  // entry of its own flow, and other flows' entries ahead of it stay in the queue.
  const bool by_flow = flow_ordered_ports_ >> p & 1;
  Segment sent;
  const bool sent_is_tcp = by_flow && flow_of(record.data, sent);
  auto search_own_flow = [&](std::deque<Expected>& queue) -> long {
    for (size_t i = 0; i < queue.size(); ++i) {
      Segment entry;
      if (flow_of(queue[i].frame.bytes, entry) && !same_flow(entry, sent)) continue;
      std::string reason;
      if (matches(queue[i], record.data, record.good, reason)) {
        why = reason;
        return long(i);
      }
      if (!(queue[i].may_be_lost || queue[i].optional)) return -1;
    }
    return -1;
  };
  long forwarded_at = search(forwarded_[p], allow_egress_drops_);
  long local_at = sent_is_tcp ? search_own_flow(local_[p]) : search(local_[p], false);
  const bool local_direct = sent_is_tcp ? local_at >= 0 : local_at == 0;
  std::deque<Expected>* queue = nullptr;
  long at = -1;
  if (forwarded_at == 0 || (forwarded_at > 0 && !local_direct)) {
    queue = &forwarded_[p];
    at = forwarded_at;
  } else if (local_at >= 0) {
    queue = &local_[p];
    at = local_at;
  }

  if (!queue) {
    if (tolerant && !record.good) {
      ++fragments_[p];
      note("unexpected frame with a complemented FCS on " + where + " accepted during a reset");
      return;
    }
    if (tolerant) {
      // The specification leaves open what a segment whose lookup a reset retired becomes, so a
      // frame that crossed unchanged is accepted inside the window and counted.
      for (auto& in : inputs_) {
        if (in.port != (p ^ 4) || !in.sent || in.last_byte + FRAGMENT_GRACE < tolerant_since_[p]) continue;
        Bytes padded = in.frame;
        if (padded.size() < MINIMUM_FRAME) padded.resize(MINIMUM_FRAME, 0);
        if (padded == record.data && in.good == record.good) {
          ++unspliced_in_reset_[p];
          note("frame forwarded unchanged during a reset on " + where + ": " + describe(record.data));
          transmitted_[p].push_back(record);
          return;
        }
      }
    }
    std::string detail = where + ": " + std::string(record.good ? "" : "bad-FCS ") + "frame " +
                         describe(record.data) + " matches neither queue head";
    for (auto* q : {&forwarded_[p], &local_[p]}) {
      const char* label = q == &forwarded_[p] ? "forwarded" : "local";
      if (q->empty()) {
        detail += std::string("; ") + label + " queue empty";
        continue;
      }
      const Bytes& head = q->front().frame.bytes;
      size_t differ = 0;
      while (differ < head.size() && differ < record.data.size() && head[differ] == record.data[differ]) ++differ;
      detail += std::string("; ") + label + " head " + (q->front().frame.good ? "" : "(bad FCS) ") + describe(head) +
                ", first difference at byte " + std::to_string(differ) + " (sent " + hex(record.data, differ, 4) +
                ", expected " + hex(head, differ, 4) + ")";
    }
    fail("mismatch", detail);

    // Resynchronize so one bad frame is reported once: a frame found deeper in a queue ends the
    // entries before it as missing, and a head of the same length with few differing bytes is
    // taken as the frame that was corrupted.
    for (auto* q : {&forwarded_[p], &local_[p]}) {
      for (size_t i = 1; i < q->size(); ++i) {
        std::string reason;
        if (matches((*q)[i], record.data, record.good, reason)) {
          for (size_t k = 0; k < i; ++k) {
            if ((*q)[k].optional)
              ++absent_replays_[p];
            else
              fail("missing", "port " + std::to_string(p) + ": frame skipped on the wire: " + describe((*q)[k].frame.bytes));
          }
          q->erase(q->begin(), q->begin() + long(i) + 1);
          transmitted_[p].push_back(record);
          return;
        }
      }
    }
    for (auto* q : {&forwarded_[p], &local_[p]}) {
      if (q->empty()) continue;
      const Bytes& head = q->front().frame.bytes;
      if (std::max(head.size(), MINIMUM_FRAME) != record.data.size()) continue;
      size_t differing = 0;
      for (size_t i = 0; i < head.size(); ++i) differing += head[i] != record.data[i];
      if (differing <= 16) {
        q->pop_front();
        break;
      }
    }
    transmitted_[p].push_back(record);
    return;
  }

  // Entries passed over: on a port ordered by flow only the frame's own flow's, and a replayed
  // segment passed over that of an earlier flow's replay, which must have drained first.
  const bool own_flow_only = queue == &local_[p] && sent_is_tcp;
  const bool sent_is_replay = own_flow_only && sent.protocol == 6 && !sent.payload.empty();
  std::vector<bool> passed(size_t(at) + 1, true);
  for (long i = 0; i < at; ++i) {
    const Expected& entry = (*queue)[size_t(i)];
    if (own_flow_only) {
      Segment other;
      if (flow_of(entry.frame.bytes, other) && !same_flow(other, sent)) {
        passed[size_t(i)] = false;
        if (sent_is_replay && !other.payload.empty() && !entry.optional && !entry.may_be_lost)
          fail("replay order", where + ": replayed segment " + describe(record.data) +
                                   " left while an earlier flow's replay had not drained: " + describe(entry.frame.bytes));
        continue;
      }
    }
    if (entry.optional) {
      ++absent_replays_[p];
    } else if (entry.may_be_lost) {
      ++lost_in_reset_[p];
      note("port " + std::to_string(p) + ": frame lost in a reset window: " + describe(entry.frame.bytes));
    } else {
      ++egress_skips_[p];
    }
  }
  Expected expected = (*queue)[size_t(at)];
  for (long i = at; i >= 0; --i)
    if (passed[size_t(i)]) queue->erase(queue->begin() + i);
  if (!why.empty()) fail("padding", where + ": " + why);
  record.local = expected.local;
  record.origin = expected.origin;
  record.matched = true;
  ++frames_checked_;

  // Checksums, independently of the model
  std::string problem;
  if (record.good && !verify_checksums(record.data, problem))
    fail("checksum", where + ": " + problem + " wrong in " + describe(record.data));

  // Latency of forwarded frames
  if (!expected.local && expected.origin >= 0 && !expected.may_be_lost) {
    const Input& in = inputs_[expected.origin];
    Time latency = record.first_bit - in.first_bit;
    bool short_frame = in.frame.size() <= MINIMUM_FRAME;
    Time& worst = short_frame ? latency_short_ : latency_long_;
    worst = std::max(worst, latency);
    Time limit = short_frame ? SHORT_FRAME_LIMIT : LONG_FRAME_LIMIT;
    if (latency > limit) {
      char text[160];
      snprintf(text, sizeof text, "%s: %zu-byte frame took %.3f us pin to pin, limit %.1f us", where.c_str(),
               in.frame.size() + 4, to_us(latency), to_us(limit));
      fail("latency", text);
    }
  }
  transmitted_[p].push_back(record);
}

void Bench::check_counters() {
  std::vector<std::pair<int, uint64_t>> expected;
  for (int p = 0; p < PORTS; ++p) {
    if (!(ports_used_ >> p & 1)) continue;
    for (int n = counter::RX_FRAMES; n <= counter::RUNT_DROPS; ++n) {
      // Each register read takes 6.8 us of simulated SPI, so most cases read the counters that
      // their traffic moves and the ones that count losses; a few cases read every counter.
      bool essential = n != counter::TX_UNDERRUNS && n != counter::SEGMENT_DROPS && n != counter::RUNT_DROPS &&
                       n != counter::RX_FCS_ERRORS;
      if (!all_counters_ && !essential) continue;
      int index = counter::port(p, n);
      bool harness_counted = n == counter::TX_FRAMES || n == counter::TX_GAP_SHORTENED;
      if ((ever_tolerant_ >> p & 1) && !harness_counted && !counter_ranges_.count(index)) continue;
      uint64_t value;
      switch (n) {
        // A frame cut short by a tx reset is not counted as sent.
        case counter::TX_FRAMES: value = transmitters_[p]->frames - cut_frames_[p] - sent_before_restart_[p]; break;
        case counter::TX_GAP_SHORTENED: value = transmitters_[p]->short_gaps - short_gaps_before_restart_[p]; break;
        case counter::EGRESS_DROPS: value = egress_skips_[p] - egress_skips_before_restart_[p]; break;
        case counter::RX_OVERFLOWS:
        case counter::TX_UNDERRUNS: value = 0; break;
        default: value = model_->counter(index);
      }
      expected.push_back({index, value});
    }
  }
  bool lookups = false;
  for (int l = 0; l < LINKS; ++l) {
    if (!((ports_used_ >> l | ports_used_ >> (l + 4)) & 1)) continue;
    lookups = true;
    if ((ever_tolerant_ >> l | ever_tolerant_ >> (l + 4)) & 1) continue;
    for (int n = 0; n <= counter::ICMP_REWRITTEN; ++n)
      expected.push_back({counter::link(l, n), model_->counter(counter::link(l, n))});
    for (int n = counter::DATA_HELD; n <= counter::HOLD_TIMEOUTS; ++n)
      expected.push_back({counter::link(l, n), model_->counter(counter::link(l, n))});
  }
  if (ever_tolerant_)
    note("counters of ports and links that went through a reset window are not compared with the model, "
         "because the model does not know which frames the reset took");
  if (lookups && !ever_tolerant_) {
    for (int n = 0; n <= counter::AGED_CLOSED; ++n) {
      int index = counter::lookup(n);
      expected.push_back({index, n == counter::ECC_CORRECTED ? 0 : model_->counter(index)});
    }
    for (int n = counter::FRAMES_WRITTEN; n <= counter::CELLS_FREED; ++n)
      expected.push_back({counter::hold(n), model_->counter(counter::hold(n))});
  }

  int differences = 0;
  for (auto& [index, value] : expected) {
    uint64_t read = read_register(uint16_t(reg::COUNTER_BASE + 2 * index));
    auto range = counter_ranges_.find(index);
    bool good = range != counter_ranges_.end() ? (read >= range->second.first && read <= range->second.second)
                                               : read == (value & 0xFFFFFFFFu);
    if (!good) {
      ++differences;
      char text[160];
      if (range != counter_ranges_.end())
        snprintf(text, sizeof text, "%s reads %llu, allowed %llu to %llu", counter::name(index).c_str(),
                 (unsigned long long)read, (unsigned long long)range->second.first,
                 (unsigned long long)range->second.second);
      else
        snprintf(text, sizeof text, "%s reads %llu, expected %llu", counter::name(index).c_str(),
                 (unsigned long long)read, (unsigned long long)value);
      fail("counter", text);
    }
  }
  note("counters compared: " + std::to_string(expected.size()) + ", differing: " + std::to_string(differences));
}

void Bench::finish() {
  if (finished_) return;
  wait_quiet(2 * MS);
  sync_model();
  collect_model_output(-1);

  for (int p = 0; p < PORTS; ++p) {
    int missing = 0;
    for (auto* queue : {&forwarded_[p], &local_[p]}) {
      for (auto& e : *queue) {
        if (e.optional) {
          ++absent_replays_[p];
          continue;
        }
        if (e.may_be_lost) {
          ++lost_in_reset_[p];
          note("port " + std::to_string(p) + ": frame lost in a reset window: " + describe(e.frame.bytes));
          continue;
        }
        if (++missing <= 4)
          fail("missing", "port " + std::to_string(p) + ": expected " + (e.local ? "local " : "forwarded ") +
                              (e.frame.good ? "" : "bad-FCS ") + "frame never sent: " + describe(e.frame.bytes));
        else
          fail("missing", "");
      }
      queue->clear();
    }
  }

  for (int p = 0; p < PORTS; ++p) {
    auto& tx = *transmitters_[p];
    if (tx.frames == 0) continue;
    if (tx.minimum_setup < TX_SETUP_HOLD || tx.minimum_hold < TX_SETUP_HOLD) {
      char text[128];
      snprintf(text, sizeof text, "port %d: TXD/TX_CTL setup %.3f ns, hold %.3f ns to TXC, need %.1f", p,
               to_ns(tx.minimum_setup), to_ns(tx.minimum_hold), to_ns(TX_SETUP_HOLD));
      fail("TX pins", text);
    }
  }
  if (handshake_violations_) fail("reset handshake", std::to_string(handshake_violations_) + " transfers in reset");

  if (options_.without_host) {
    note("counters not compared: bring-up run without the host interface");
    finished_ = true;
    return;
  }
  try {
    check_counters();
  } catch (const CaseAbort&) {
  }
  finished_ = true;
}

void Bench::fail(const std::string& category, const std::string& detail) {
  ++failures_;
  int seen = ++failure_counts_[category];
  if ((seen <= 6 || category == "counter") && !detail.empty())
    printf("[%10.3f us] FAIL %s: %s\n", to_us(now_), category.c_str(), detail.c_str());
  else if (seen == 7)
    printf("[%10.3f us] FAIL %s: further failures of this kind are counted only\n", to_us(now_), category.c_str());
  fflush(stdout);
}

void Bench::note(const std::string& text) {
  printf("[%10.3f us] %s\n", to_us(now_), text.c_str());
  fflush(stdout);
}

void Bench::report() const {
  printf("summary: %llu TX frames checked against the model, %zu frames sent\n", (unsigned long long)frames_checked_,
         inputs_.size());
  for (int p = 0; p < PORTS; ++p) {
    auto& tx = *transmitters_[p];
    if (!tx.frames && !(ports_used_ >> p & 1)) continue;
    printf("  port %d: TX %llu frames, gaps of 11 bytes %llu, under 11 %llu, egress drops %llu, lost in reset %llu, "
           "fragments %llu",
           p, (unsigned long long)tx.frames, (unsigned long long)tx.short_gaps, (unsigned long long)tx.gap_violations,
           (unsigned long long)egress_skips_[p], (unsigned long long)lost_in_reset_[p],
           (unsigned long long)fragments_[p]);
    if (unspliced_in_reset_[p]) printf(", unchanged in reset %llu", (unsigned long long)unspliced_in_reset_[p]);
    if (tx.frames && tx.minimum_setup != NEVER && tx.minimum_hold != NEVER)
      printf(", TX setup %.2f ns hold %.2f ns, TXC period %.4f to %.4f ns", to_ns(tx.minimum_setup),
             to_ns(tx.minimum_hold), to_ns(tx.minimum_period), to_ns(tx.maximum_period));
    printf("\n");
  }
  if (latency_short_ || latency_long_)
    printf("  latency pin to pin, worst: 64-byte frames %.3f us, longer frames %.3f us\n", to_us(latency_short_),
           to_us(latency_long_));
  printf("  splice SRAM: %llu reads, %llu writes, %zu words held; hold SRAM: %llu reads, %llu writes\n",
         (unsigned long long)sram_[0]->reads, (unsigned long long)sram_[0]->writes, sram_[0]->words_stored(),
         (unsigned long long)sram_[1]->reads, (unsigned long long)sram_[1]->writes);
  printf("  MDIO: %llu reads, %llu writes\n", (unsigned long long)(mdio_[0]->reads + mdio_[1]->reads),
         (unsigned long long)(mdio_[0]->writes + mdio_[1]->writes));
  for (auto& [category, count] : failure_counts_) printf("  failures: %s %d\n", category.c_str(), count);
}

}  // namespace tb

// PLL model hooks
extern "C" void tb_pll_report(const char* path, double clkop, double clkos, double clkos2, double clkos3) {
  double frequencies[4] = {clkop, clkos, clkos2, clkos3};
  if (tb::Bench::current()) tb::Bench::current()->pll_report(path, frequencies);
}

extern "C" unsigned char tb_pll_hold_unlocked(const char* path) {
  return tb::Bench::current() && tb::Bench::current()->pll_hold(path) ? 1 : 0;
}
