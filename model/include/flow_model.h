// Bit-exact flow model of the proxy
#pragma once

#include <cstddef>
#include <cstdint>
#include <memory>
#include <vector>

namespace erhu {

struct Frame {
  std::vector<uint8_t> bytes;  // destination MAC to last byte before the FCS, no padding added
  bool good = true;            // false: the frame is forwarded with an inverted FCS
};

enum class FrameClass { Forwarded, Local };

struct OutputFrame {
  Frame frame;
  FrameClass cls;
};

// Rules of the specification that a model follows. All are on by default. A bench that checks a
// design which does not carry a rule yet turns it off, and the model then follows the rule that
// the specification gives for the design as built.
struct ModelRules {
  bool hold_buffer = true;  // else client data for a waiting context is refused (LC_DATA_REFUSED)
  bool server_rst_sets_server_bit = true;  // else a server RST sets both close bits
  bool aging_sweep = true;                 // else no aging, and the aging registers read 0
  bool context_takeover = true;            // else a valid ACK on a taken index is context busy
  bool repeated_synack = true;             // else a server SYN-ACK that hits is spliced
  bool icmp_rewrite = true;                // else every ICMP error is bridged
  bool unchecked_tcp = true;               // else client TCP the parser cannot check is bridged,
                                           // and POLICY bit 1 reads 0
  bool hold_payload_limit = true;          // else data is held wherever its payload starts

  // Dual-stack rules, which the IPv4 variant never applies
  bool ipv6_walk = true;       // else IPv6 is parsed as in the IPv4 variant: client IPv6 that may carry
                               // TCP is unchecked TCP, and every other IPv6 frame is bridged
  bool icmpv6_rewrite = true;  // else every ICMPv6 error is bridged
  bool ipv6_handshake = true;  // else the link controller drops IPv6 segments (LC_SEGMENT_DROPS)
  bool ipv6_hold = true;       // else IPv6 data for a waiting context is refused (LC_DATA_REFUSED)
  bool stored_cookie = true;   // else a context's cookie is recomputed from its fields and the slot
                               // counter, as in the IPv4 variant

  // IPv4 rules, which the dual-stack variant never applies
  bool slot_timelines = true;  // else every slot counter write is taken, and an IPv4 context's cookie
                               // is recomputed with the slot counter as it stands
};

class FlowModel {
 public:
  explicit FlowModel(bool ipv6_enable, const ModelRules& rules = ModelRules{});
  ~FlowModel();
  FlowModel(const FlowModel&) = delete;
  FlowModel& operator=(const FlowModel&) = delete;

  void write_register(uint16_t address, uint32_t value);
  uint32_t read_register(uint16_t address);
  void advance_ticks(uint64_t ticks);
  uint64_t time_ticks() const;

  // The aging sweep starts at bucket 0 with zero credit and counts once the splice table's
  // clearing after a core reset has ended. A model starts its sweep when it is made, and a
  // bench that sees the design's clearing end later restarts the model's sweep then.
  void restart_aging_sweep();
  void receive(int port, const Frame& frame);
  std::vector<OutputFrame> take_output(int port);
  uint64_t counter(int index) const;

 private:
  friend struct FlowModelAccess;
  struct State;
  std::unique_ptr<State> state_;
};

uint64_t siphash24(const uint8_t key[16], const uint8_t* data, size_t length);
uint32_t crc32c(const uint8_t* data, size_t length);

}  // namespace erhu
