// CRC-32C and SipHash-2-4
#include <array>

#include "flow_model.h"

namespace erhu {
namespace {

// Reflected Castagnoli polynomial
constexpr uint32_t kCrc32cPolynomial = 0x82F63B78u;

std::array<uint32_t, 256> make_crc_table() {
  std::array<uint32_t, 256> table{};
  for (uint32_t i = 0; i < 256; ++i) {
    uint32_t value = i;
    for (int bit = 0; bit < 8; ++bit) value = (value & 1) ? (value >> 1) ^ kCrc32cPolynomial : value >> 1;
    table[i] = value;
  }
  return table;
}

const std::array<uint32_t, 256> kCrcTable = make_crc_table();

inline uint64_t rotate_left(uint64_t value, int bits) { return (value << bits) | (value >> (64 - bits)); }

inline uint64_t load_le64(const uint8_t* bytes) {
  uint64_t value = 0;
  for (int i = 7; i >= 0; --i) value = (value << 8) | bytes[i];
  return value;
}

inline void sip_round(uint64_t& v0, uint64_t& v1, uint64_t& v2, uint64_t& v3) {
  v0 += v1;
  v1 = rotate_left(v1, 13);
  v1 ^= v0;
  v0 = rotate_left(v0, 32);
  v2 += v3;
  v3 = rotate_left(v3, 16);
  v3 ^= v2;
  v0 += v3;
  v3 = rotate_left(v3, 21);
  v3 ^= v0;
  v2 += v1;
  v1 = rotate_left(v1, 17);
  v1 ^= v2;
  v2 = rotate_left(v2, 32);
}

}  // namespace

uint32_t crc32c(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; ++i) crc = (crc >> 8) ^ kCrcTable[(crc ^ data[i]) & 0xFF];
  return crc ^ 0xFFFFFFFFu;
}

uint64_t siphash24(const uint8_t key[16], const uint8_t* data, size_t length) {
  const uint64_t k0 = load_le64(key);
  const uint64_t k1 = load_le64(key + 8);
  uint64_t v0 = k0 ^ 0x736f6d6570736575ull;
  uint64_t v1 = k1 ^ 0x646f72616e646f6dull;
  uint64_t v2 = k0 ^ 0x6c7967656e657261ull;
  uint64_t v3 = k1 ^ 0x7465646279746573ull;

  // Whole blocks
  const size_t whole = length & ~size_t(7);
  for (size_t offset = 0; offset < whole; offset += 8) {
    const uint64_t block = load_le64(data + offset);
    v3 ^= block;
    sip_round(v0, v1, v2, v3);
    sip_round(v0, v1, v2, v3);
    v0 ^= block;
  }

  // Last block with the length byte
  uint64_t last = uint64_t(length & 0xFF) << 56;
  for (size_t i = whole; i < length; ++i) last |= uint64_t(data[i]) << (8 * (i - whole));
  v3 ^= last;
  sip_round(v0, v1, v2, v3);
  sip_round(v0, v1, v2, v3);
  v0 ^= last;

  // Finalization
  v2 ^= 0xFF;
  for (int i = 0; i < 4; ++i) sip_round(v0, v1, v2, v3);
  return v0 ^ v1 ^ v2 ^ v3;
}

}  // namespace erhu
