// SPI host, mode 0, for the register interface
#include "spi_host.h"

#include <algorithm>

namespace tb {

namespace {
constexpr Time SELECT_SETUP = 100 * NS;
constexpr Time SELECT_HOLD = 100 * NS;
constexpr Time DESELECT_TIME = 200 * NS;
}  // namespace

SpiHost::SpiHost(uint8_t* sck, uint8_t* cs_n, uint8_t* mosi, Time half_period)
    : sck_(sck), cs_n_(cs_n), mosi_(mosi), half_(half_period) {
  *sck_ = 0;
  *cs_n_ = 1;
  *mosi_ = 0;
}

void SpiHost::queue(const Transaction& transaction, Time now) {
  transactions_.push_back(transaction);
  if (phase_ == 0 && next_ == NEVER) next_ = std::max(now, ready_);
}

// Phases: 0 idle, 1 select, 2 clock high, 3 clock low, 4 deselect
void SpiHost::fire(Time now, bool miso) {
  switch (phase_) {
    case 0:
      if (transactions_.empty()) {
        next_ = NEVER;
        return;
      }
      current_ = transactions_.front();
      transactions_.pop_front();
      active_ = true;
      if (current_.write) {
        shift_out_ = uint64_t(0x02) << 48 | uint64_t(current_.address) << 32 | current_.data;
        bits_ = 56;
      } else {
        shift_out_ = uint64_t(0x03) << 56 | uint64_t(current_.address) << 40;
        bits_ = 64;
      }
      shift_out_ <<= 64 - bits_;
      bit_ = 0;
      read_data_ = 0;
      *cs_n_ = 0;
      *mosi_ = uint8_t(shift_out_ >> 63);
      phase_ = 2;
      next_ = now + SELECT_SETUP + start_offset_;
      return;
    case 2:
      // Rising edge: the slave takes MOSI, the host takes MISO as it stood before the edge.
      *sck_ = 1;
      if (!current_.write && bit_ >= 32) read_data_ = read_data_ << 1 | (miso ? 1u : 0u);
      phase_ = 3;
      next_ = now + half_;
      return;
    case 3:
      *sck_ = 0;
      ++bit_;
      if (bit_ == bits_ || bit_ == current_.abandon_after_bits) {
        phase_ = 4;
        next_ = now + SELECT_HOLD;
      } else {
        shift_out_ <<= 1;
        *mosi_ = uint8_t(shift_out_ >> 63);
        phase_ = 2;
        next_ = now + half_;
      }
      return;
    case 4: {
      *cs_n_ = 1;
      *mosi_ = 0;
      active_ = false;
      phase_ = 0;
      ready_ = now + DESELECT_TIME;
      next_ = transactions_.empty() ? NEVER : ready_;
      Transaction finished = current_;
      if (finished.done) finished.done(finished.write ? finished.data : read_data_);
      return;
    }
  }
}

}  // namespace tb
