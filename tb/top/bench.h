// Top-level testbench: clocks, pin models, host, flow model and checker around synproxy_top
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#include "flow_model.h"
#include "mdio_phy.h"
#include "packet.h"
#include "rgmii.h"
#include "spi_host.h"
#include "timebase.h"
#include "zbt_sram.h"

class VerilatedContext;
class Vsynproxy_top;

namespace tb {

constexpr int PORTS = 8;
constexpr int LINKS = 4;

// Variant under test, set by the build (IPV6_ENABLE), with the sizes that differ between variants
#ifndef TB_IPV6_ENABLE
#define TB_IPV6_ENABLE 0
#endif
constexpr bool DUAL_STACK = TB_IPV6_ENABLE != 0;
constexpr const char* VARIANT_NAME = DUAL_STACK ? "dual-stack" : "IPv4";
constexpr uint32_t LINK_CONTEXTS = DUAL_STACK ? 512 : 2048;
constexpr int BUCKET_BITS = DUAL_STACK ? 16 : 17;
constexpr uint32_t SPLICE_BUCKETS = 1u << BUCKET_BITS;
constexpr uint32_t SPLICE_FLOWS = DUAL_STACK ? 256 * 1024 : 512 * 1024;
inline uint32_t context_index(uint32_t hash) { return hash >> (DUAL_STACK ? 23 : 21); }
inline uint32_t first_bucket(uint32_t hash) { return hash & (SPLICE_BUCKETS - 1); }
inline uint8_t bucket_tag(uint32_t hash) { return uint8_t(hash >> BUCKET_BITS & 0x7F); }
inline uint32_t alternate_bucket(uint32_t bucket, uint8_t tag) {
  const uint32_t mix = uint32_t(tag) << 10 | uint32_t(~tag & 0x7F) << 3 | uint32_t(tag >> 4);
  return (bucket ^ mix) & (SPLICE_BUCKETS - 1);
}

// The hold-buffer manager and replay are built, so the flow model holds and replays early client
// data as the design does and the cases of the hold buffer run.
constexpr bool HOLD_BUFFER_BUILT = true;
constexpr uint32_t HOLD_CELLS = 16384;

// Register map of the specification
namespace reg {
constexpr uint16_t ID = 0x0000;
constexpr uint16_t VERSION = 0x0001;
constexpr uint16_t CONTROL = 0x0002;
constexpr uint16_t STATUS = 0x0003;
constexpr uint16_t TICK_CYCLES = 0x0004;
constexpr uint16_t SCRATCH = 0x0005;
constexpr uint16_t IRQ_STATUS = 0x0006;
constexpr uint16_t IRQ_ENABLE = 0x0007;
constexpr uint16_t KEY_0 = 0x0010;
constexpr uint16_t KEY_COMMIT = 0x0014;
constexpr uint16_t KEY_STATUS = 0x0015;
constexpr uint16_t TIME_TICKS = 0x0016;
constexpr uint16_t SLOT_COUNTER = 0x0017;
constexpr uint16_t LINK_BASE = 0x0100;
constexpr uint16_t COUNTER_BASE = 0x1000;
constexpr uint16_t LINK_MSS_01 = 0x0;
constexpr uint16_t LINK_MSS_23 = 0x1;
constexpr uint16_t LINK_WINDOW = 0x2;
constexpr uint16_t LINK_POLICY = 0x3;
constexpr uint16_t LINK_HOLD_LIMITS = 0x4;
constexpr uint16_t LINK_HOLD_CELLS = 0x5;
constexpr uint16_t HOLD_RATE = 0x0028;
constexpr uint16_t HOLD_BURST = 0x0029;
constexpr uint16_t HOLD_TIMEOUT = 0x002A;
constexpr uint16_t HOLD_FREE_CELLS = 0x002B;
constexpr uint16_t HOLD_TOKENS = 0x002C;
constexpr uint32_t ID_VALUE = 0x45524855;
inline uint16_t link(int l, uint16_t offset) { return uint16_t(LINK_BASE + 0x10 * l + offset); }
}  // namespace reg

// Counter map of the specification
namespace counter {
constexpr int PORT_COUNTERS = 16;
constexpr int LINK_BASE = 128;
constexpr int LOOKUP_BASE = 256;
constexpr int HOLD_BASE = 272;
constexpr int LINK_COUNTERS = 32;
constexpr int RX_FRAMES = 0, RX_FCS_ERRORS = 1, RX_OVERFLOWS = 2, TX_FRAMES = 3, TX_UNDERRUNS = 4,
              TX_GAP_SHORTENED = 5, BRIDGED = 6, SPLICED = 7, CONSUMED = 8, BAD_FORWARDED = 9, SEGMENT_DROPS = 10,
              LOOKUP_ERRORS = 11, EGRESS_DROPS = 12, LOCAL_SENT = 13, RUNT_DROPS = 14, UNCHECKED_TCP = 15;
constexpr int SYN_RECEIVED = 0, SYNACK_SENT = 1, SYNACK_DROPS = 2, ACK_VALID = 3, ACK_INVALID = 4,
              CONTEXT_OPENED = 5, CONTEXT_BUSY = 6, SERVER_SYNACK = 7, SERVER_RST = 8, SYN_RETRIES = 9,
              GIVE_UPS = 10, INSERT_REFUSED = 11, CLIENT_RST = 12, DATA_REFUSED = 13, LINK_SEGMENT_DROPS = 14,
              REOPENED = 15, CONTEXT_TAKEN = 16, SYNACK_REPEATED = 17, ICMP_REWRITTEN = 18, DATA_HELD = 19,
              REPLAY_SEGMENTS = 20, HOLD_REFUSED_RATE = 21, HOLD_REFUSED_QUOTA = 22, HOLD_REFUSED_FLOW = 23,
              HOLD_REFUSED_CELLS = 24, HOLD_TIMEOUTS = 25;
constexpr int LOOKUPS = 0, HITS = 1, INSERTS = 2, INSERT_REFUSED_TABLE = 3, RELOCATIONS = 4, STASH_INSERTS = 5,
              ECC_CORRECTED = 6, ERRORS = 7, AGED_IDLE = 8, AGED_CLOSED = 9, SWEEPS = 10;
constexpr int FRAMES_WRITTEN = 0, FRAMES_REPLAYED = 1, CELLS_TAKEN = 2, CELLS_FREED = 3, SRAM_ERRORS = 4,
              CHAINS_LOST = 5;
inline int port(int p, int n) { return PORT_COUNTERS * p + n; }
inline int link(int l, int n) { return LINK_BASE + LINK_COUNTERS * l + n; }
inline int lookup(int n) { return LOOKUP_BASE + n; }
inline int hold(int n) { return HOLD_BASE + n; }
std::string name(int index);
}  // namespace counter

// A case stops at its first fatal miss; the bench records it and runs no further steps.
struct CaseAbort : std::runtime_error {
  using std::runtime_error::runtime_error;
};

struct Options {
  std::string case_name;
  uint64_t seed = 1;
  bool plant_corruption = false;
  Time time_limit = 20 * MS;
  std::string trace_file;
  bool verbose = false;
  bool without_host = false;
  bool trace_sram = false;    // print every SRAM access
  bool all_rules = false;     // the flow model follows every rule of the specification, built or not
  Time sram_clock_to_output = 0;  // SRAM output timing, the model's defaults when zero
  Time sram_output_hold = 0;
  bool sram_board_set = false;    // board and I/O delays, the model's assumed figures unless set
  Time sram_output_delay = 0;
  Time sram_input_delay = 0;  // bring-up only: no SPI, reset defaults, no counter comparison
};

struct SendOptions {
  bool good_fcs = true;
  size_t gap = 12;
  long error_byte = -1;      // byte of the frame (from the destination MAC) sent with RX_ER
  Time not_before = 0;
  bool front = false;        // ahead of the frames already queued on the port
  bool model_held = false;   // kept from the flow model until release_to_model
};

// A frame seen at a TX port, after checking
struct TransmitRecord {
  int port = 0;
  Bytes data;          // destination MAC to the last byte before the FCS, padding included
  bool good = true;
  Time first_bit = 0;
  Time end = 0;
  bool local = false;
  int origin = -1;     // input frame that made it, when known
  bool matched = false;
};

struct Input {
  int port = 0;
  Bytes frame;
  bool good = true;
  Time first_bit = 0;
  Time last_byte = 0;
  bool sent = false;
  bool truncated = false;
  bool model_held = false;
  bool modelled = false;
};

struct Expected {
  erhu::Frame frame;
  bool local = false;
  int origin = -1;
  Time produced = 0;
  bool may_be_lost = false;
  bool optional = false;  // a replayed segment of data that the design may have refused by rate
};

// PHY reset pin, reported link and interrupt of one port, as the harness saw them
struct PhyEvent {
  enum Kind { ResetAsserted, ResetReleased, LinkDown, LinkUp, InterruptAsserted, InterruptRead };
  Time at = 0;
  int port = 0;
  Kind kind = ResetAsserted;
};

struct LinkSetup {
  bool proxy = true;
  uint16_t mss[4] = {536, 1220, 1440, 1460};
  uint16_t synack_window = 16384;
  uint16_t syn_window = 65535;
};

struct Setup {
  uint32_t tick_cycles = 32;
  bool wait_table_clear = true;  // TCP cases wait for the clearing of the splice table
  std::array<uint32_t, 4> key = {0x03020100, 0x07060504, 0x0B0A0908, 0x0F0E0D0C};
  bool commit_key = true;
  std::array<LinkSetup, LINKS> links;
};

class Bench {
 public:
  explicit Bench(const Options& options);
  ~Bench();

  static Bench* current();
  const Options& options() const { return options_; }
  std::mt19937_64& random() { return random_; }

  // Clocks, before power_up
  void set_rx_ppm(int port, double ppm);
  void set_reference_ppm(double ppm);
  double rx_ppm(int port) const { return rx_ppm_[port]; }

  // Time
  Time now() const { return now_; }
  void run_for(Time duration);
  void run_until(const std::function<bool()>& condition, Time timeout, const std::string& what);

  // Start-up: reset, lock, RX clocks present, identification
  void power_up();
  void configure(const Setup& setup);
  void configure() { configure(Setup{}); }
  void wait_table_clear();

  // Host interface
  void write_register(uint16_t address, uint32_t value);
  uint32_t read_register(uint16_t address);
  uint64_t read_counter(int index);
  void abandoned_write(uint16_t address, uint32_t value, int bits);
  uint32_t model_register(uint16_t address);
  erhu::FlowModel& model() { return *model_; }

  // Traffic
  int send(int port, const Bytes& frame, const SendOptions& options = SendOptions{});
  const Input& input(int id) const { return inputs_[id]; }

  // The flow model answers every insert before it takes the next frame. A case that makes the
  // design meet an outstanding insert holds the frame that started it back from the model and
  // releases it once the frame that met it has been given to the model.
  void release_to_model(int id);
  bool all_sent() const;
  void wait_sent(Time timeout = 2 * MS);
  size_t transmit_mark(int port) const { return transmitted_[port].size(); }
  const TransmitRecord& wait_transmit(int port, size_t from, const std::function<bool(const TransmitRecord&)>& match,
                                      Time timeout, const std::string& what);
  const std::vector<TransmitRecord>& transmitted(int port) const { return transmitted_[port]; }
  void wait_quiet(Time timeout = 1 * MS);  // everything sent and every expected frame seen

  // Clocks and resets in mid-traffic
  void stop_rx_clock(int port, Time duration);
  void hold_pll_unlocked(const std::string& domain, Time duration);
  bool pll_locked(const std::string& domain) const;
  uint64_t fragments(int port) const { return fragments_[port]; }
  uint64_t cut_frames(int port) const { return cut_frames_[port]; }
  uint64_t short_gaps(int port) const { return transmitters_[port]->short_gaps; }
  void tolerate(uint8_t ports, bool on, const std::string& reason);
  void allow_egress_drops(bool allow) { allow_egress_drops_ = allow; }
  // The flow model does not model the hold buffer's token bucket, so a case that offers held data
  // above the rate lets the model's replayed segments on these ports be absent at the pins. Each
  // segment that is sent must still match.
  void allow_absent_replays(uint8_t ports) { absent_replay_ports_ = ports; }
  uint64_t absent_replays(int port) const { return absent_replays_[port]; }
  // The specification orders a flow's own built frames and replayed segments on a server port,
  // and the link's replays one flow at a time, but lets a flow's frames leave before or after
  // other flows' built frames. The flow model answers every insert at once, so its order of
  // local frames across flows is not the design's. On these ports a local frame is matched in
  // its own flow's order.
  void order_local_by_flow(uint8_t ports) { flow_ordered_ports_ = ports; }
  void allow_phy_resets(uint8_t ports) { phy_reset_allowed_ = ports; }
  void allow_counter(int index, uint64_t lowest, uint64_t highest);
  void mark_ports_used(uint8_t ports) { ports_used_ |= ports; }
  void compare_all_counters() { all_counters_ = true; }
  void restart_model(const std::string& reason);

  // Observation of internal state, for waits and reports only
  uint32_t rtl_ticks() const;
  bool core_in_reset() const;
  uint8_t phy_reset_n() const;
  uint8_t tx_enable_pins() const;
  uint8_t led_pins() const;
  bool irq_pin() const;

  // PHYs: cables, link timing and what the pins showed
  void set_cable(int port, bool present);
  void set_link_up_time(int port, Time duration);
  Time fast_link_down_time() const { return mdio_[0]->fast_link_down; }
  bool link_reported(int port) const { return mdio_[port / 4]->link_reported(port % 4); }
  const std::vector<PhyEvent>& phy_events() const { return phy_events_; }

  // Splice SRAM loaded from the flow model's splice table, each word under its check bits. The
  // table must hold nothing in its stash, which lives on chip. Returns the words written.
  size_t load_splice_image();
  const ZbtSram& sram(int bank) const { return *sram_[bank]; }

  // Checks
  void fail(const std::string& category, const std::string& detail);
  void note(const std::string& text);
  void check(bool condition, const std::string& category, const std::string& detail) {
    if (!condition) fail(category, detail);
  }
  void finish();
  bool passed() const { return failures_ == 0 && finished_; }
  int failures() const { return failures_; }
  void report() const;

  // Latency of forwarded frames, first bit in to first bit out
  Time maximum_latency(bool short_frames) const { return short_frames ? latency_short_ : latency_long_; }

  // PLL model callbacks
  void pll_report(const std::string& path, const double frequencies[4]);
  bool pll_hold(const std::string& path);

 private:
  struct Pll {
    std::string domain;
    Time hold_until = 0;
    bool locked = false;
    Time locked_at = 0;
  };

  void advance_to(Time stop);
  void evaluate();
  void settle_inout();
  void after_evaluate();
  void sync_model();
  void collect_model_output(int origin);
  void deliver(int id);
  void on_transmit(const TransmitFrame& frame);
  bool matches(const Expected& expected, const Bytes& data, bool good, std::string& why) const;
  void check_counters();
  void read_pins_sram(int bank, SramPins& pins) const;
  void update_phy_interrupts();

  Options options_;
  std::mt19937_64 random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vsynproxy_top> top_;
  std::unique_ptr<erhu::FlowModel> model_;
  Time now_ = 0;

  // Clocks
  double reference_ppm_ = 0;
  std::array<double, PORTS> rx_ppm_{};
  Time reference_next_ = 0;
  uint64_t reference_edges_ = 0;
  bool powered_ = false;

  std::vector<std::unique_ptr<RgmiiReceive>> receivers_;
  std::vector<std::unique_ptr<RgmiiTransmit>> transmitters_;
  std::unique_ptr<SpiHost> spi_;
  std::array<std::unique_ptr<MdioBus>, 2> mdio_;
  std::array<std::unique_ptr<ZbtSram>, 2> sram_;
  std::array<SramPins, 2> sram_before_;
  // The design's own drive of each bank's DQ as its capture registers see it, after its clock to
  // pad and input buffer delays, with the changes still on their way
  struct OwnDrive {
    Word out, en;
    Word latest_out, latest_en;
    std::deque<std::pair<Time, std::pair<Word, Word>>> changes;
  };
  std::array<OwnDrive, 2> own_drive_;
  void track_own_drive(int bank, const Word& out, const Word& en);
  bool splice_clocks_differ_ = false;
  std::array<bool, 2> mdc_before_{};
  std::array<bool, 2> mdio_level_{};
  std::map<std::string, Pll> plls_;
  std::array<Time, PORTS> phy_release_{};
  uint8_t phy_reset_n_before_ = 0;
  std::vector<PhyEvent> phy_events_;

  // Internal handshake watch
  struct Handshakes {
    bool core_reset = false;
    bool tx_reset = false;
    bool splice_in_reset = false;
    bool hold_in_reset = false;
    uint32_t core = 0;
    uint8_t transmit = 0;
    bool splice = false;
    bool hold = false;
  };
  Handshakes handshakes_before_;
  bool core_clock_before_ = false;
  uint64_t core_edges_ = 0;
  uint64_t tx_reset_edges_ = 0;
  uint64_t core_release_edges_ = ~uint64_t(0);  // core edges since core_reset fell, counted up to the bridges' release
  uint64_t handshake_violations_ = 0;

  // Model and checker
  std::vector<Input> inputs_;
  std::array<std::deque<Expected>, PORTS> forwarded_;
  std::array<std::deque<Expected>, PORTS> local_;
  std::array<std::vector<TransmitRecord>, PORTS> transmitted_;
  std::array<uint64_t, PORTS> egress_skips_{};
  std::array<uint64_t, PORTS> lost_in_reset_{};
  std::array<uint64_t, PORTS> fragments_{};
  std::array<uint64_t, PORTS> cut_frames_{};
  uint8_t tolerant_ = 0;
  std::array<Time, PORTS> tolerant_until_{};
  std::array<Time, PORTS> tolerant_since_{};
  uint8_t ever_tolerant_ = 0;
  std::array<uint64_t, PORTS> unspliced_in_reset_{};
  // Harness tallies at the last flow model restart, which the design's counters restart from
  std::array<uint64_t, PORTS> sent_before_restart_{};
  std::array<uint64_t, PORTS> short_gaps_before_restart_{};
  std::array<uint64_t, PORTS> egress_skips_before_restart_{};
  bool allow_egress_drops_ = false;
  uint8_t absent_replay_ports_ = 0;
  uint8_t flow_ordered_ports_ = 0;
  std::array<uint64_t, PORTS> absent_replays_{};
  uint8_t phy_reset_allowed_ = 0;
  uint8_t ports_used_ = 0;
  bool all_counters_ = false;
  std::map<int, std::pair<uint64_t, uint64_t>> counter_ranges_;
  uint32_t model_ticks_ = 0;
  bool planted_ = false;
  Time latency_short_ = 0;
  Time latency_long_ = 0;
  uint64_t frames_checked_ = 0;
  uint64_t splice_writes_at_reset_ = 0;

  int failures_ = 0;
  std::map<std::string, int> failure_counts_;
  bool finished_ = false;
  Time last_activity_ = 0;
};

}  // namespace tb
