// RGMII receive driver and transmit monitor of one port
#pragma once

#include <deque>
#include <functional>
#include <string>

#include "packet.h"
#include "timebase.h"

namespace tb {

// One frame on the wire: preamble, SFD, data and FCS
struct WireFrame {
  int id = 0;
  Bytes bytes;
  size_t gap = 12;           // idle bytes before it, at least
  long error_byte = -1;      // RX_ER asserted on this byte of the wire image
  Time not_before = 0;
};

Bytes wire_image(const Bytes& frame, bool good_fcs);

class RgmiiReceive {
 public:
  RgmiiReceive(int port, double period_fs, Time phase_fs, uint8_t* rxc, uint8_t* rx_ctl, uint32_t* rxd);

  Time next_time() const { return next_; }
  void fire(Time now);

  void queue(const WireFrame& frame) { frames_.push_back(frame); }
  void queue_front(const WireFrame& frame) { frames_.push_front(frame); }  // next after the one on the wire
  bool idle() const { return frames_.empty() && !in_frame_; }
  size_t pending() const { return frames_.size() + (in_frame_ ? 1 : 0); }

  // The clock stops, low, from now until a time or until resumed
  void stop_clock(Time now, Time until);
  bool clock_stopped() const { return stopped_; }
  void hold(bool held, Time now);  // PHY in reset: clock stopped until released
  void set_link_status(bool up) { link_status_ = up; }  // in-band status between frames
  double period_fs() const { return period_; }

  std::function<void(const WireFrame&, Time)> on_first_bit;
  std::function<void(const WireFrame&, Time)> on_last_byte;
  std::function<void(const WireFrame&, Time)> on_truncated;

 private:
  void set_pins(bool clock, bool control, uint8_t nibble);
  void load_next_byte(Time now);
  void restart(Time at);

  int port_;
  double period_;
  double origin_;
  uint64_t cycle_ = 0;
  int step_ = 0;
  Time next_ = 0;
  uint8_t* rxc_;
  uint8_t* rx_ctl_;
  uint32_t* rxd_;

  std::deque<WireFrame> frames_;
  WireFrame current_;
  bool in_frame_ = false;
  size_t position_ = 0;
  size_t idle_bytes_ = 100;
  uint8_t byte_ = 0;
  bool valid_ = false;
  bool error_ = false;
  bool starting_ = false;

  bool link_status_ = true;
  bool stopped_ = false;
  bool held_ = false;
  Time stop_until_ = 0;
};

// Decoded transmit frame
struct TransmitFrame {
  int port = 0;
  Bytes wire;             // everything sent while TX_EN was high
  Time first_bit = 0;     // TX_CTL rose
  Time end = 0;
  size_t gap_before = 0;  // idle byte times since the previous frame, 0 for the first
  bool tx_error = false;
};

class RgmiiTransmit {
 public:
  RgmiiTransmit(int port) : port_(port) {}

  // Called after every evaluation with the pins now and before it
  void observe(Time now, bool txc, bool ctl, uint8_t txd);

  std::function<void(const TransmitFrame&)> on_frame;
  std::function<void(const std::string&)> on_error;

  Time minimum_setup = NEVER;
  Time minimum_hold = NEVER;
  Time minimum_period = NEVER;
  Time maximum_period = 0;
  uint64_t frames = 0;
  uint64_t short_gaps = 0;     // exactly 11 bytes
  uint64_t gap_violations = 0; // fewer than 11
  bool ignore_timing = false;  // while the transmit clock is not locked

 private:
  int port_;
  bool txc_ = false;
  bool ctl_ = false;
  uint8_t txd_ = 0;
  Time last_data_change_ = 0;
  Time last_clock_edge_ = 0;
  Time last_rising_ = 0;
  bool clock_seen_ = false;

  bool rising_valid_ = false;
  uint8_t low_nibble_ = 0;
  bool in_frame_ = false;
  bool ever_framed_ = false;
  TransmitFrame frame_;
  size_t idle_bytes_ = 0;
  Time control_rise_ = 0;
};

}  // namespace tb
