// Hold SRAM as the hold manager sees it through its controller: words of 36 bits, reads answered
// in order after a fixed latency
#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <unordered_map>
#include <utility>

namespace hold_sram {

// Packed fields of sram_request_t and sram_response_t, least significant bit first
constexpr int REQUEST_ADDRESS = 144, REQUEST_PAIR = 165, REQUEST_WRITE = 166;
constexpr int WORD_BITS = 36, SECOND_WORD = 72;

inline void set_bits(uint32_t* words, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; ++i) {
    uint32_t& word = words[(lsb + i) / 32];
    uint32_t mask = 1u << ((lsb + i) % 32);
    word = (value >> i & 1) ? word | mask : word & ~mask;
  }
}

inline uint64_t get_bits(const uint32_t* words, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; ++i) value |= uint64_t(words[(lsb + i) / 32] >> ((lsb + i) % 32) & 1) << i;
  return value;
}

class HoldSram {
 public:
  explicit HoldSram(int latency) : latency_(latency) {}

  void clear() {
    memory_.clear();
    answers_.clear();
  }

  // An sram reset empties the response FIFO: reads not yet answered are never answered.
  void drop_answers() { answers_.clear(); }

  // The answer due in this cycle, written into the response port (five 32-bit words)
  bool answer(uint64_t now, uint32_t* response) {
    if (answers_.empty() || answers_.front().first > now) return false;
    for (int i = 0; i < 5; ++i) response[i] = 0;
    set_bits(response, 0, WORD_BITS, answers_.front().second[0]);
    set_bits(response, SECOND_WORD, WORD_BITS, answers_.front().second[1]);
    if (trace) std::printf("cycle %llu: answer %09llx\n", (unsigned long long)now,
                           (unsigned long long)answers_.front().second[0]);
    answers_.pop_front();
    return true;
  }

  // A request taken in this cycle (the request port's six 32-bit words)
  void take(uint64_t now, const uint32_t* request) {
    const uint32_t address = uint32_t(get_bits(request, REQUEST_ADDRESS, 21));
    const bool pair = get_bits(request, REQUEST_PAIR, 1);
    const bool write = get_bits(request, REQUEST_WRITE, 1);
    if (trace) std::printf("cycle %llu: %s %06x%s\n", (unsigned long long)now, write ? "write" : "read", address,
                           pair ? " pair" : "");
    if (write) {
      memory_[address] = get_bits(request, 0, WORD_BITS);
      if (pair) memory_[address + 1] = get_bits(request, SECOND_WORD, WORD_BITS);
      return;
    }
    std::array<uint64_t, 2> data{word(address), pair ? word(address + 1) : 0};
    answers_.push_back({now + uint64_t(latency_), data});
  }

  // A word never written reads as zero; find() tells a written word apart.
  uint64_t word(uint32_t address) const {
    auto found = memory_.find(address);
    return found == memory_.end() ? 0 : found->second;
  }

  const std::unordered_map<uint32_t, uint64_t>& memory() const { return memory_; }

  bool trace = false;

 private:
  int latency_;
  std::unordered_map<uint32_t, uint64_t> memory_;
  std::deque<std::pair<uint64_t, std::array<uint64_t, 2>>> answers_;
};

}  // namespace hold_sram
