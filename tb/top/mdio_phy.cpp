// Management interface of the four PHYs on one MDIO bus
#include "mdio_phy.h"

#include <algorithm>

namespace tb {

namespace {
// A PHY drives MDIO this long after the rising edge of MDC (IEEE 802.3 allows 0 to 300 ns).
constexpr Time PHY_OUTPUT_DELAY = 100 * NS;
}  // namespace

MdioBus::MdioBus(int side) : side_(side) {
  for (int phy = 0; phy < 4; ++phy) {
    reset_phy(phy);
    in_reset_[phy] = false;
    link_up_[phy] = true;
    cable_[phy] = true;
  }
}

void MdioBus::reset_phy(int phy) {
  auto& r = registers_[phy];
  r.fill(0);
  r[0] = 0x1140;   // autonegotiation enabled, full duplex, 1000 Mb/s
  r[1] = 0x7949;   // abilities, autonegotiation complete and link bits below
  r[2] = 0x0000;
  r[3] = 0x0010;
  r[4] = 0x01E1;
  r[5] = 0xC1E1;
  r[9] = 0x0300;
  r[10] = 0x3C00;  // link partner 1000BASE-T full and half duplex, receivers good
  r[15] = 0x3000;
  link_latched_low_[phy] = false;
  link_up_[phy] = false;
  in_reset_[phy] = true;
  interrupt_status_[phy] = 0;
  link_change_at_[phy] = NEVER;

  // A PHY in reset abandons a frame addressed to it and releases MDIO at once, and with every PHY
  // of the bus in reset no frame is being decoded.
  bool addressed = (state_ == State::Turnaround || state_ == State::ReadData || state_ == State::WriteData) &&
                   (phy_address_ & 3) == phy;
  bool all = std::all_of(in_reset_.begin(), in_reset_.end(), [](bool held) { return held; });
  if (addressed || all) {
    state_ = State::Preamble;
    ones_ = 0;
    driving_ = false;
    level_ = true;
    next_change_ = NEVER;
  }
}

void MdioBus::release_phy(int phy, Time now) {
  in_reset_[phy] = false;
  if (!cable_[phy]) return;
  if (link_up_time[phy] == 0)
    report_link(phy, true, now);
  else
    schedule_link(phy, true, now + link_up_time[phy]);
}

void MdioBus::set_link(int phy, bool up) {
  if (!up) link_latched_low_[phy] = true;
  link_up_[phy] = up;
}

void MdioBus::set_cable(int phy, bool present, Time now) {
  cable_[phy] = present;
  link_change_at_[phy] = NEVER;
  if (in_reset_[phy] || present == link_up_[phy]) return;
  bool fast = registers_[phy][FAST_LINK_DOWN_CONTROL] == FAST_LINK_DOWN_VALUE;
  schedule_link(phy, present, now + (present ? link_up_time[phy] : fast ? fast_link_down : slow_link_down));
}

void MdioBus::schedule_link(int phy, bool up, Time at) {
  link_change_at_[phy] = at;
  link_change_to_[phy] = up;
}

void MdioBus::report_link(int phy, bool up, Time now) {
  link_change_at_[phy] = NEVER;
  if (up == link_up_[phy]) return;
  set_link(phy, up);
  interrupt_status_[phy] |= LINK_CHANGE;
  if (on_link_change) on_link_change(phy, up, now);
}

Time MdioBus::next_time() const {
  Time t = next_change_;
  for (Time at : link_change_at_) t = std::min(t, at);
  return t;
}

void MdioBus::drive_after(Time now, bool enable, bool level) {
  next_driving_ = enable;
  next_level_ = level;
  next_change_ = now + PHY_OUTPUT_DELAY;
}

void MdioBus::fire(Time now) {
  for (int phy = 0; phy < 4; ++phy)
    if (now >= link_change_at_[phy]) report_link(phy, link_change_to_[phy], now);
  if (now >= next_change_) {
    driving_ = next_driving_;
    level_ = next_level_;
    next_change_ = NEVER;
  }
}

void MdioBus::observe(Time now, bool mdc, bool mdio) {
  bool rising = mdc && !mdc_;
  mdc_ = mdc;
  if (!rising) return;

  switch (state_) {
    case State::Preamble:
      if (mdio) {
        ++ones_;
      } else {
        if (ones_ >= 32) {
          state_ = State::Start;
        } else if (ones_ > 0) {
          ++short_preambles;
        }
        ones_ = 0;
      }
      break;
    case State::Start:
      // Second start bit
      if (mdio) {
        state_ = State::Header;
        count_ = 0;
        shift_ = 0;
      } else {
        state_ = State::Preamble;
      }
      break;
    case State::Header:
      shift_ = shift_ << 1 | mdio;
      if (++count_ == 12) {
        operation_ = int(shift_ >> 10) & 3;
        phy_address_ = int(shift_ >> 5) & 31;
        register_address_ = int(shift_) & 31;
        count_ = 0;
        if (operation_ == 2) {
          // Read: the PHY drives the second turnaround bit low, then the data
          state_ = State::Turnaround;
        } else if (operation_ == 1) {
          state_ = State::WriteData;
          count_ = -2;
          shift_ = 0;
        } else {
          if (on_error) on_error("MDIO frame with operation code " + std::to_string(operation_));
          state_ = State::Preamble;
        }
      }
      break;
    case State::Turnaround: {
      // This edge samples the first turnaround bit, which nobody drives.
      int phy = phy_address_ & 3;
      uint16_t value = registers_[phy][register_address_];
      if (register_address_ == 1) {
        bool link = link_up_[phy] && !link_latched_low_[phy];
        value = uint16_t((value & ~0x0024) | (link ? 0x0024 : 0x0020));
        link_latched_low_[phy] = false;
      }
      if (register_address_ == INTERRUPT_STATUS) {
        value = interrupt_status_[phy];
        interrupt_status_[phy] = 0;
        if (on_interrupt_read) on_interrupt_read(phy, now);
      }
      data_ = value;
      ++reads;
      drive_after(now, true, false);
      state_ = State::ReadData;
      count_ = 0;
      break;
    }
    case State::ReadData:
      if (count_ < 16) {
        drive_after(now, true, (data_ >> (15 - count_)) & 1);
        ++count_;
      } else {
        drive_after(now, false, true);
        state_ = State::Preamble;
        ones_ = 0;
      }
      break;
    case State::WriteData:
      if (count_ < 0) {
        ++count_;
      } else {
        shift_ = shift_ << 1 | mdio;
        if (++count_ == 16) {
          registers_[phy_address_ & 3][register_address_] = uint16_t(shift_);
          ++writes;
          state_ = State::Preamble;
          ones_ = 0;
        }
      }
      break;
  }
}

}  // namespace tb
