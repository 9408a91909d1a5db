// RGMII receive driver and transmit monitor of one port
#include "rgmii.h"

#include <cmath>
#include <cstdio>

namespace tb {

Bytes wire_image(const Bytes& frame, bool good_fcs) {
  Bytes wire(7, 0x55);
  wire.push_back(0xD5);
  wire.insert(wire.end(), frame.begin(), frame.end());
  uint32_t fcs = ethernet_crc(frame.data(), frame.size());
  if (!good_fcs) fcs = ~fcs;
  for (int i = 0; i < 4; ++i) wire.push_back(uint8_t(fcs >> (8 * i)));
  return wire;
}

RgmiiReceive::RgmiiReceive(int port, double period_fs, Time phase_fs, uint8_t* rxc, uint8_t* rx_ctl, uint32_t* rxd)
    : port_(port), period_(period_fs), origin_(double(phase_fs)), rxc_(rxc), rx_ctl_(rx_ctl), rxd_(rxd) {
  next_ = phase_fs;
  set_pins(false, false, 0xD);
}

void RgmiiReceive::set_pins(bool clock, bool control, uint8_t nibble) {
  uint8_t bit = uint8_t(1u << port_);
  *rxc_ = clock ? (*rxc_ | bit) : (*rxc_ & ~bit);
  *rx_ctl_ = control ? (*rx_ctl_ | bit) : (*rx_ctl_ & ~bit);
  *rxd_ = (*rxd_ & ~(0xFu << (4 * port_))) | (uint32_t(nibble & 0xF) << (4 * port_));
}

void RgmiiReceive::restart(Time at) {
  origin_ = double(at);
  cycle_ = 0;
  step_ = 0;
  next_ = at;
}

void RgmiiReceive::stop_clock(Time now, Time until) {
  stopped_ = true;
  stop_until_ = until;
  next_ = now;
}

void RgmiiReceive::hold(bool held, Time now) {
  held_ = held;
  if (held) {
    next_ = now;
  } else if (!stopped_) {
    restart(now);
  }
}

void RgmiiReceive::load_next_byte(Time now) {
  if (!in_frame_ && !frames_.empty() && idle_bytes_ >= frames_.front().gap && now >= frames_.front().not_before) {
    current_ = frames_.front();
    frames_.pop_front();
    in_frame_ = true;
    starting_ = true;
    position_ = 0;
  }
  if (in_frame_) {
    byte_ = current_.bytes[position_];
    valid_ = true;
    error_ = long(position_) == current_.error_byte;
    idle_bytes_ = 0;
  } else {
    byte_ = link_status_ ? 0xDD : 0xCC;  // in-band status: 1000 Mb/s, full duplex, link up or down
    valid_ = false;
    error_ = false;
    ++idle_bytes_;
  }
}

void RgmiiReceive::fire(Time now) {
  if (held_ || (stopped_ && now < stop_until_)) {
    if (in_frame_) {
      if (on_truncated) on_truncated(current_, now);
      in_frame_ = false;
    }
    set_pins(false, false, 0);
    valid_ = false;
    idle_bytes_ = 100;
    next_ = held_ ? NEVER : stop_until_;
    return;
  }
  if (stopped_) {
    stopped_ = false;
    restart(now);
  }

  // Each byte time: rising edge, falling-edge data, falling edge, next rising-edge data. A data
  // step that would change no pin is skipped, which saves evaluations while the port is idle.
  int next_step = (step_ + 1) & 3;
  switch (step_) {
    case 0:
      set_pins(true, valid_, byte_ & 0xF);
      if ((valid_ != error_) == valid_ && (byte_ >> 4) == (byte_ & 0xF)) next_step = 2;
      break;
    case 1:
      set_pins(true, valid_ != error_, byte_ >> 4);
      break;
    case 2: {
      set_pins(false, valid_ != error_, byte_ >> 4);
      if (in_frame_ && position_ + 1 == current_.bytes.size()) {
        in_frame_ = false;
        if (on_last_byte) on_last_byte(current_, now);
      } else if (in_frame_) {
        ++position_;
      }
      bool control = valid_ != error_;
      uint8_t nibble = byte_ >> 4;
      load_next_byte(now);
      if (valid_ == control && (byte_ & 0xF) == nibble && !starting_) next_step = 0;
      break;
    }
    case 3:
      set_pins(false, valid_, byte_ & 0xF);
      if (starting_) {
        starting_ = false;
        if (on_first_bit) on_first_bit(current_, now);
      }
      break;
  }
  if (next_step <= step_) ++cycle_;
  step_ = next_step;
  next_ = Time(std::llround(origin_ + period_ * (double(cycle_) + 0.25 * step_)));
}

void RgmiiTransmit::observe(Time now, bool txc, bool ctl, uint8_t txd) {
  bool data_changed = ctl != ctl_ || txd != txd_;
  bool clock_changed = txc != txc_;

  if (clock_changed && data_changed && !ignore_timing && on_error)
    on_error("TX data changed together with TXC");

  if (clock_changed) {
    // Setup of the data now being sampled, and clock period
    if (!ignore_timing && clock_seen_) {
      Time setup = now - last_data_change_;
      if (setup < minimum_setup) minimum_setup = setup;
      if (txc && clock_seen_) {
        Time period = now - last_rising_;
        if (period < minimum_period) minimum_period = period;
        if (period > maximum_period) maximum_period = period;
      }
    }
    if (txc) {
      last_rising_ = now;
      clock_seen_ = true;
    }
    last_clock_edge_ = now;

    // Sample the values held before this edge
    if (txc) {
      rising_valid_ = ctl_;
      low_nibble_ = txd_ & 0xF;
      if (ctl_ && !in_frame_) {
        in_frame_ = true;
        frame_ = TransmitFrame{};
        frame_.port = port_;
        frame_.first_bit = control_rise_;
        frame_.gap_before = ever_framed_ ? idle_bytes_ : 0;
        if (ever_framed_) {
          if (idle_bytes_ < 11) {
            ++gap_violations;
            if (on_error) on_error("inter-frame gap of " + std::to_string(idle_bytes_) + " bytes");
          } else if (idle_bytes_ == 11) {
            ++short_gaps;
          }
        }
      } else if (!ctl_ && in_frame_) {
        in_frame_ = false;
        ever_framed_ = true;
        idle_bytes_ = 0;
        frame_.end = now;
        ++frames;
        if (on_frame) on_frame(frame_);
      }
    } else {
      bool error = ctl_ != rising_valid_;
      if (in_frame_) {
        frame_.wire.push_back(uint8_t(low_nibble_ | (txd_ & 0xF) << 4));
        if (error) frame_.tx_error = true;
      } else {
        if (error && on_error) on_error("TX_ER asserted outside a frame");
        ++idle_bytes_;
      }
    }
  }

  if (data_changed) {
    if (!ignore_timing && clock_seen_) {
      Time hold = now - last_clock_edge_;
      if (hold < minimum_hold) minimum_hold = hold;
    }
    if (ctl && !ctl_) control_rise_ = now;
    last_data_change_ = now;
  }

  txc_ = txc;
  ctl_ = ctl;
  txd_ = txd;
}

}  // namespace tb
