// SYN cookies
#include "cookie.h"

#include "checksum.h"

namespace erhu::detail {

std::vector<uint8_t> cookie_message(const Tuple& tuple, uint32_t client_isn, uint32_t slot_counter, bool key_id,
                                    uint8_t mss_index) {
  std::vector<uint8_t> message;
  const size_t first = tuple.ipv6 ? 0 : 12;
  message.insert(message.end(), tuple.client_address.begin() + long(first), tuple.client_address.end());
  message.insert(message.end(), tuple.server_address.begin() + long(first), tuple.server_address.end());
  const size_t fixed = message.size();
  message.resize(fixed + 16, 0);
  store16(&message[fixed], tuple.client_port);
  store16(&message[fixed + 2], tuple.server_port);
  store32(&message[fixed + 4], client_isn);
  store32(&message[fixed + 8], slot_counter);
  message[fixed + 12] = uint8_t((key_id ? 4 : 0) | (mss_index & 3));
  return message;
}

uint32_t cookie_isn(const CookieKey& key, const Tuple& tuple, uint32_t client_isn, uint32_t slot_counter,
                    bool key_id, uint8_t mss_index) {
  uint8_t key_bytes[16];
  for (int i = 0; i < 16; ++i) key_bytes[i] = uint8_t(key[i / 4] >> (8 * (i % 4)));
  const std::vector<uint8_t> message = cookie_message(tuple, client_isn, slot_counter, key_id, mss_index);
  const uint32_t hash = uint32_t(siphash24(key_bytes, message.data(), message.size())) & 0x07FFFFFF;
  return (slot_counter & 3) << 30 | uint32_t(key_id) << 29 | uint32_t(mss_index & 3) << 27 | hash;
}

CookieFields cookie_fields(uint32_t cookie) {
  return CookieFields{uint8_t(cookie >> 30), bool((cookie >> 29) & 1), uint8_t((cookie >> 27) & 3)};
}

uint32_t rebuild_counter(uint32_t current, uint8_t slot) { return current - ((current - slot) & 3); }

uint32_t issue_cookie(const KeyStore& keys, const Tuple& tuple, uint32_t client_isn, uint32_t current,
                      uint8_t mss_index) {
  return cookie_isn(keys.current, tuple, client_isn, current, keys.current_id, mss_index);
}

bool cookie_valid(const KeyStore& keys, const Tuple& tuple, uint32_t client_isn, uint32_t cookie, uint32_t current) {
  const CookieFields fields = cookie_fields(cookie);
  uint32_t counter;
  if (fields.slot == (current & 3)) {
    counter = current;
  } else if (current >= 1 && fields.slot == ((current - 1) & 3)) {
    counter = current - 1;
  } else {
    return false;
  }
  return cookie_isn(keys.named(fields.key_id), tuple, client_isn, counter, fields.key_id, fields.mss_index) == cookie;
}

uint32_t recompute_cookie(const KeyStore& keys, const Tuple& tuple, uint32_t client_isn, const CookieFields& fields,
                          uint32_t current) {
  return cookie_isn(keys.named(fields.key_id), tuple, client_isn, rebuild_counter(current, fields.slot),
                    fields.key_id, fields.mss_index);
}

}  // namespace erhu::detail
