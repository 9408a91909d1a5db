// One's complement arithmetic of the IP and TCP checksums
#pragma once

#include <cstddef>
#include <cstdint>

namespace erhu::detail {

// Adds big-endian 16-bit words to a wide sum; an odd last byte is padded with zero.
inline uint64_t add_words(uint64_t sum, const uint8_t* data, size_t length) {
  size_t i = 0;
  for (; i + 1 < length; i += 2) sum += uint32_t(data[i]) << 8 | data[i + 1];
  if (i < length) sum += uint32_t(data[i]) << 8;
  return sum;
}

// End-around carry. The result is zero only when every word added was zero.
inline uint16_t fold(uint64_t sum) {
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(sum);
}

// RFC 1624 equation 3, HC' = ~(~HC + ~m + m'), for a 32-bit field taken as two words.
inline uint16_t update_checksum(uint16_t checksum, uint32_t old_value, uint32_t new_value) {
  uint64_t sum = uint16_t(~checksum);
  sum += uint16_t(~(old_value >> 16)) + uint16_t(~old_value);
  sum += uint16_t(new_value >> 16) + uint16_t(new_value);
  return uint16_t(~fold(sum));
}

// The same equation for one 16-bit word.
inline uint16_t update_checksum16(uint16_t checksum, uint16_t old_word, uint16_t new_word) {
  uint64_t sum = uint16_t(~checksum);
  sum += uint16_t(~old_word);
  sum += new_word;
  return uint16_t(~fold(sum));
}

inline uint16_t load16(const uint8_t* bytes) { return uint16_t(bytes[0] << 8 | bytes[1]); }

inline uint32_t load32(const uint8_t* bytes) {
  return uint32_t(bytes[0]) << 24 | uint32_t(bytes[1]) << 16 | uint32_t(bytes[2]) << 8 | bytes[3];
}

inline void store16(uint8_t* bytes, uint16_t value) {
  bytes[0] = uint8_t(value >> 8);
  bytes[1] = uint8_t(value);
}

inline void store32(uint8_t* bytes, uint32_t value) {
  for (int i = 0; i < 4; ++i) bytes[i] = uint8_t(value >> (24 - 8 * i));
}

}  // namespace erhu::detail
