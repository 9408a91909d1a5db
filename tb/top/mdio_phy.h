// Management interface of the four PHYs on one MDIO bus
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <string>

#include "timebase.h"

namespace tb {

class MdioBus {
 public:
  explicit MdioBus(int side);

  // Called after every evaluation with MDC and the resolved MDIO level before it
  void observe(Time now, bool mdc, bool mdio_before);

  Time next_time() const;
  void fire(Time now);
  bool driving() const { return driving_; }
  bool level() const { return level_; }

  void reset_phy(int phy);  // registers to their defaults, no link while in reset
  void release_phy(int phy, Time now);
  void set_link(int phy, bool up);
  uint16_t read_register(int phy, int reg) const { return registers_[phy][reg]; }

  // Cable and partner. A PHY reports a lost partner after its link-down time, the fast one once
  // its fast link-down control holds the assumed value, and a partner back, or its own release
  // from reset with a partner present, after its link-up time. Every reported change sets the
  // link-change bit of the assumed interrupt status register.
  void set_cable(int phy, bool present, Time now);
  bool cable(int phy) const { return cable_[phy]; }
  bool link_reported(int phy) const { return link_up_[phy]; }
  bool interrupt(int phy) const { return (interrupt_status_[phy] & registers_[phy][INTERRUPT_ENABLE]) != 0; }
  Time fast_link_down = 1950 * US;  // assumed
  Time slow_link_down = 750 * MS;   // without fast link-down
  std::array<Time, 4> link_up_time{};

  static constexpr int FAST_LINK_DOWN_CONTROL = 0x1C;
  static constexpr uint16_t FAST_LINK_DOWN_VALUE = 0x0001;
  static constexpr int INTERRUPT_ENABLE = 0x12;
  static constexpr int INTERRUPT_STATUS = 0x13;
  static constexpr uint16_t LINK_CHANGE = 0x0400;

  std::function<void(const std::string&)> on_error;
  std::function<void(int phy, bool up, Time now)> on_link_change;
  std::function<void(int phy, Time now)> on_interrupt_read;
  uint64_t reads = 0;
  uint64_t writes = 0;
  uint64_t short_preambles = 0;

 private:
  enum class State { Preamble, Start, Header, Turnaround, ReadData, WriteData };

  void drive_after(Time now, bool enable, bool level);

  int side_;
  std::array<std::array<uint16_t, 32>, 4> registers_{};
  std::array<bool, 4> link_up_{};
  std::array<bool, 4> link_latched_low_{};
  std::array<bool, 4> cable_{};
  std::array<bool, 4> in_reset_{};
  std::array<uint16_t, 4> interrupt_status_{};
  std::array<Time, 4> link_change_at_{};  // NEVER when no change is due
  std::array<bool, 4> link_change_to_{};

  void schedule_link(int phy, bool up, Time at);
  void report_link(int phy, bool up, Time now);

  bool mdc_ = false;
  State state_ = State::Preamble;
  int ones_ = 0;
  int count_ = 0;
  uint32_t shift_ = 0;
  int operation_ = 0;
  int phy_address_ = 0;
  int register_address_ = 0;
  uint16_t data_ = 0;

  bool driving_ = false;
  bool level_ = true;
  bool next_driving_ = false;
  bool next_level_ = true;
  Time next_change_ = NEVER;
};

}  // namespace tb
