// Behavioural splice SRAM bank as the lookup engine sees it through the controller's FIFOs
#pragma once

#include <algorithm>
#include <cstdint>
#include <deque>
#include <functional>
#include <random>
#include <vector>

namespace lookup_tb {

// SECDED(72,64): data bit i owns the i-th 8-bit column of odd weight three or more.
class Secded {
 public:
  enum class Result { Clean, Corrected, Uncorrectable };

  Secded() {
    int count = 0;
    for (int value = 0; value < 256 && count < 64; ++value) {
      const int weight = __builtin_popcount(value);
      if (weight >= 3 && weight % 2 == 1) column_[count++] = uint8_t(value);
    }
  }

  uint8_t check(uint64_t data) const {
    uint8_t bits = 0;
    for (int i = 0; i < 64; ++i)
      if ((data >> i) & 1) bits ^= column_[i];
    return bits;
  }

  Result decode(uint64_t& data, uint8_t check_bits) const {
    const uint8_t syndrome = check_bits ^ check(data);
    if (syndrome == 0) return Result::Clean;
    for (int i = 0; i < 64; ++i) {
      if (column_[i] == syndrome) {
        data ^= uint64_t(1) << i;
        return Result::Corrected;
      }
    }
    return __builtin_popcount(syndrome) == 1 ? Result::Corrected : Result::Uncorrectable;
  }

 private:
  uint8_t column_[64]{};
};

// The bank serves at most 2 words per 3 cycles of 133.33 MHz, 80 words per 81 core cycles at
// 90 MHz. Requests wait in a 16-deep FIFO, reads return in order after a random latency.
class SramModel {
 public:
  static constexpr uint32_t kWords = 1u << 21;
  static constexpr int kFifoDepth = 16;

  struct Request {
    bool write = false;
    bool pair = false;
    uint32_t address = 0;
    uint64_t data[2]{};
    uint8_t check[2]{};
    uint64_t accepted = 0;
  };

  struct Response {
    uint64_t due = 0;
    uint64_t data[2]{};
    uint8_t check[2]{};
  };

  SramModel() : data_(kWords, 0), check_(kWords, 0) {}

  int min_latency = 15;
  int max_latency = 30;
  std::function<void(const Request&)> on_write;

  bool ready() const { return int(fifo_.size()) < kFifoDepth; }
  void accept(const Request& request) { fifo_.push_back(request); }
  bool response_due(uint64_t now) const { return !responses_.empty() && responses_.front().due <= now; }
  const Response& response() const { return responses_.front(); }
  void pop_response() { responses_.pop_front(); }
  bool idle() const { return fifo_.empty() && responses_.empty(); }
  bool write_queued() const {
    for (const Request& request : fifo_)
      if (request.write) return true;
    return false;
  }

  // The controller drops its queued requests and pending reads on an sram reset.
  void reset() {
    fifo_.clear();
    responses_.clear();
    credit_ = 0;
  }

  void step(uint64_t now, std::mt19937_64& rng) {
    credit_ = std::min<uint32_t>(credit_ + 80, 3 * 81);
    if (fifo_.empty()) return;
    const Request& request = fifo_.front();
    const uint32_t words = request.pair ? 2 : 1;
    if (credit_ < 81 * words) return;
    credit_ -= 81 * words;
    for (uint32_t w = 0; w < words; ++w) {
      const uint32_t address = (request.address + w) % kWords;
      if (request.write) {
        data_[address] = request.data[w];
        check_[address] = request.check[w];
      }
    }
    if (request.write) {
      ++writes;
      write_words += words;
      if (on_write) on_write(request);
    } else {
      ++reads;
      read_words += words;
      Response response;
      const uint64_t latency = uint64_t(std::uniform_int_distribution<int>(min_latency, max_latency)(rng));
      response.due = std::max({request.accepted + latency, now + 1, last_due_ + 1});
      last_due_ = response.due;
      for (uint32_t w = 0; w < words; ++w) {
        const uint32_t address = (request.address + w) % kWords;
        response.data[w] = data_[address];
        response.check[w] = check_[address];
      }
      responses_.push_back(response);
    }
    fifo_.pop_front();
  }

  // Backdoor
  uint64_t data(uint32_t address) const { return data_[address]; }
  uint8_t check(uint32_t address) const { return check_[address]; }
  void store(uint32_t address, uint64_t data, uint8_t check) {
    data_[address] = data;
    check_[address] = check;
  }
  void flip(uint32_t address, int bit) {
    if (bit < 64) data_[address] ^= uint64_t(1) << bit;
    else check_[address] ^= uint8_t(1u << (bit - 64));
  }

  uint64_t reads = 0;
  uint64_t writes = 0;
  uint64_t read_words = 0;
  uint64_t write_words = 0;

 private:
  std::vector<uint64_t> data_;
  std::vector<uint8_t> check_;
  std::deque<Request> fifo_;
  std::deque<Response> responses_;
  uint32_t credit_ = 0;
  uint64_t last_due_ = 0;
};

}  // namespace lookup_tb
