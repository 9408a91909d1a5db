// Hashes, checksum arithmetic and table geometry
#include <random>

#include "checksum.h"
#include "cookie.h"
#include "flow_model.h"
#include "splice_table.h"
#include "test_runner.h"

using namespace erhu;
using namespace erhu::detail;

namespace {

const uint8_t kReferenceKey[16] = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};

uint64_t siphash_of_counting_bytes(size_t length) {
  std::vector<uint8_t> message(length);
  for (size_t i = 0; i < length; ++i) message[i] = uint8_t(i);
  return siphash24(kReferenceKey, message.data(), length);
}

Tuple example_tuple() {
  Tuple tuple;
  tuple.client_address = ipv4_address(0xC000020A);  // 192.0.2.10
  tuple.server_address = ipv4_address(0xC6336414);  // 198.51.100.20
  tuple.client_port = 40000;
  tuple.server_port = 80;
  return tuple;
}

}  // namespace

// SipHash paper, appendix A: key 00..0f, message 00..0e
TEST_CASE(siphash_published_vector) { CHECK_EQ(siphash_of_counting_bytes(15), 0xa129ca6149be45e5ull); }

// Computed with the OpenSSL SIPHASH MAC (size 8), read as a little-endian word
TEST_CASE(siphash_other_lengths) {
  CHECK_EQ(siphash_of_counting_bytes(0), 0x726fdb47dd0e0e31ull);
  CHECK_EQ(siphash_of_counting_bytes(1), 0x74f839c593dc67fdull);
  CHECK_EQ(siphash_of_counting_bytes(8), 0x93f5f5799a932462ull);
  CHECK_EQ(siphash_of_counting_bytes(24), 0xb8ad50c6f649af94ull);
  CHECK_EQ(siphash_of_counting_bytes(48), 0xe612a3cb9ecba951ull);
}

TEST_CASE(crc32c_check_value) {
  const char* text = "123456789";
  CHECK_EQ(crc32c(reinterpret_cast<const uint8_t*>(text), 9), 0xE3069283u);
}

// RFC 1624 section 4: HC = 0xDD2F, m = 0x5555, m' = 0x3285 gives 0x0000 by equation 3
TEST_CASE(rfc1624_equation_3) {
  CHECK_EQ(update_checksum16(0xDD2F, 0x5555, 0x3285), 0x0000);
  CHECK_EQ(uint16_t(~0xDD2F) + 0xAAAA, 0xCD7A);

  // An unchanged field maps 0xFFFF to 0x0000 and keeps every other value.
  CHECK_EQ(update_checksum(0xFFFF, 0x12345678, 0x12345678), 0x0000);
  CHECK_EQ(update_checksum(0x1234, 0x12345678, 0x12345678), 0x1234);
  CHECK_EQ(update_checksum(0x0000, 0x12345678, 0x12345678), 0x0000);
}

// A 32-bit update equals two 16-bit updates and agrees with a full recomputation.
TEST_CASE(incremental_update_matches_recomputation) {
  std::mt19937 random(7);
  int split_mismatches = 0;
  int invalid_results = 0;
  for (int trial = 0; trial < 2000; ++trial) {
    std::vector<uint8_t> data(40);
    for (uint8_t& byte : data) byte = uint8_t(random());
    store16(&data[16], 0);
    const uint16_t checksum = uint16_t(~fold(add_words(0, data.data(), data.size())));
    store16(&data[16], checksum);
    const uint32_t old_value = load32(&data[8]);
    const uint32_t new_value = old_value + uint32_t(random());
    const uint16_t updated = update_checksum(checksum, old_value, new_value);
    const uint16_t high_first = update_checksum16(checksum, uint16_t(old_value >> 16), uint16_t(new_value >> 16));
    split_mismatches += updated != update_checksum16(high_first, uint16_t(old_value), uint16_t(new_value));
    store32(&data[8], new_value);
    store16(&data[16], updated);
    invalid_results += fold(add_words(0, data.data(), data.size())) != 0xFFFF;
  }
  CHECK_EQ(split_mismatches, 0);
  CHECK_EQ(invalid_results, 0);
}

// Hand-computed: H = CRC-32C(c0 00 02 0a c6 33 64 14 9c 40 00 50) = 0x32ca409d.
// IPv4: bucket H[16:0] = 0x0409d, tag H[23:17] = 0x65, mix {1100101, 0011010, 110} = 0x194d6.
TEST_CASE(bucket_placement_hand_computed) {
  const Tuple tuple = example_tuple();
  const uint32_t hash = tuple_hash(tuple);
  CHECK_EQ(hash, 0x32ca409du);
  CHECK_EQ(first_bucket(hash, false), 0x0409du);
  CHECK_EQ(bucket_tag(hash, false), 0x65);
  CHECK_EQ(alternate_bucket(0x0409d, 0x65, false), 0x1d44bu);
  CHECK_EQ(context_index(hash, false), 406u);
  CHECK_EQ(first_bucket(hash, true), 0x409du);
  CHECK_EQ(bucket_tag(hash, true), 0x4a);
  CHECK_EQ(alternate_bucket(0x409d, 0x4a, true), 0x6931u);
  CHECK_EQ(context_index(hash, true), 101u);
}

TEST_CASE(alternate_bucket_is_an_involution) {
  for (int dual = 0; dual < 2; ++dual) {
    for (uint32_t tag = 0; tag < 128; ++tag) {
      for (uint32_t bucket : {0u, 1u, 0x409du, 0xFFFFu}) {
        const uint32_t other = alternate_bucket(bucket, uint8_t(tag), dual);
        CHECK(other != bucket);
        CHECK_EQ(alternate_bucket(other, uint8_t(tag), dual), bucket);
      }
    }
  }
}

// Cookie message and hash, checked against the OpenSSL SIPHASH MAC over the
// 24-byte message c0 00 02 0a c6 33 64 14 9c 40 00 50 12 34 56 78 00 00 00 05 06 00 00 00
TEST_CASE(cookie_hand_computed) {
  const Tuple tuple = example_tuple();
  const std::vector<uint8_t> message = cookie_message(tuple, 0x12345678, 5, true, 2);
  const std::vector<uint8_t> expected = {0xc0, 0x00, 0x02, 0x0a, 0xc6, 0x33, 0x64, 0x14, 0x9c, 0x40, 0x00, 0x50,
                                         0x12, 0x34, 0x56, 0x78, 0x00, 0x00, 0x00, 0x05, 0x06, 0x00, 0x00, 0x00};
  CHECK(message == expected);
  const CookieKey key = {0x03020100, 0x07060504, 0x0b0a0908, 0x0f0e0d0c};
  CHECK_EQ(cookie_isn(key, tuple, 0x12345678, 5, true, 2), 0x70314103u);
}
