// SPI host, mode 0, for the register interface
#pragma once

#include <cstdint>
#include <deque>
#include <functional>

#include "timebase.h"

namespace tb {

class SpiHost {
 public:
  struct Transaction {
    bool write = false;
    uint16_t address = 0;
    uint32_t data = 0;
    int abandon_after_bits = -1;  // CS_N rises early after this many bits
    std::function<void(uint32_t)> done;
  };

  SpiHost(uint8_t* sck, uint8_t* cs_n, uint8_t* mosi, Time half_period = 50 * NS);

  void queue(const Transaction& transaction, Time now);
  bool idle() const { return transactions_.empty() && !active_; }

  Time next_time() const { return next_; }
  void fire(Time now, bool miso_before_edge);
  void set_start_offset(Time offset) { start_offset_ = offset; }

 private:
  uint8_t* sck_;
  uint8_t* cs_n_;
  uint8_t* mosi_;
  Time half_;
  Time start_offset_ = 0;

  std::deque<Transaction> transactions_;
  bool active_ = false;
  Transaction current_;
  uint64_t shift_out_ = 0;
  int bits_ = 0;
  int bit_ = 0;
  int phase_ = 0;
  uint32_t read_data_ = 0;
  Time next_ = NEVER;
  Time ready_ = 0;
};

}  // namespace tb
