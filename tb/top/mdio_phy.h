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

  Time next_time() const { return next_change_; }
  void fire(Time now);
  bool driving() const { return driving_; }
  bool level() const { return level_; }

  void reset_phy(int phy);  // registers to their defaults
  void set_link(int phy, bool up);
  uint16_t read_register(int phy, int reg) const { return registers_[phy][reg]; }

  std::function<void(const std::string&)> on_error;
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
