// SYN cookies: SipHash-2-4 over the tuple, client ISN, slot counter and cookie fields
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "splice_table.h"

namespace erhu::detail {

// Key words as written to KEY_0 to KEY_3
using CookieKey = std::array<uint32_t, 4>;

struct KeyStore {
  CookieKey current{};
  CookieKey previous{};
  bool current_id = false;

  const CookieKey& named(bool key_id) const { return key_id == current_id ? current : previous; }
};

struct CookieFields {
  uint8_t slot = 0;       // low two bits of the slot counter
  bool key_id = false;
  uint8_t mss_index = 0;
};

std::vector<uint8_t> cookie_message(const Tuple& tuple, uint32_t client_isn, uint32_t slot_counter, bool key_id,
                                    uint8_t mss_index);
uint32_t cookie_isn(const CookieKey& key, const Tuple& tuple, uint32_t client_isn, uint32_t slot_counter,
                    bool key_id, uint8_t mss_index);
CookieFields cookie_fields(uint32_t cookie);

// The most recent counter value not above current whose low two bits are slot
uint32_t rebuild_counter(uint32_t current, uint8_t slot);

// A cookie issued under the current key at counter value current
uint32_t issue_cookie(const KeyStore& keys, const Tuple& tuple, uint32_t client_isn, uint32_t current,
                      uint8_t mss_index);

// Validation against counter values current and current - 1
bool cookie_valid(const KeyStore& keys, const Tuple& tuple, uint32_t client_isn, uint32_t cookie, uint32_t current);

// The cookie of a pending context, recomputed with the rebuilt counter
uint32_t recompute_cookie(const KeyStore& keys, const Tuple& tuple, uint32_t client_isn, const CookieFields& fields,
                          uint32_t current);

}  // namespace erhu::detail
