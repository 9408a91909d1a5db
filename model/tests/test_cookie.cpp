// Cookie validity across slots and key rotation
#include "cookie.h"
#include "flow_model.h"
#include "test_runner.h"

using namespace erhu;
using namespace erhu::detail;

namespace {

Tuple client_tuple() {
  Tuple tuple;
  tuple.client_address = ipv4_address(0x0A000001);
  tuple.server_address = ipv4_address(0x0A000102);
  tuple.client_port = 51000;
  tuple.server_port = 443;
  return tuple;
}

KeyStore first_keys() {
  KeyStore keys;
  keys.current = {0x11111111, 0x22222222, 0x33333333, 0x44444444};
  keys.previous = {0, 0, 0, 0};
  keys.current_id = true;
  return keys;
}

void rotate(KeyStore& keys, const CookieKey& next) {
  keys.previous = keys.current;
  keys.current = next;
  keys.current_id = !keys.current_id;
}

}  // namespace

TEST_CASE(cookie_slot_window) {
  const KeyStore keys = first_keys();
  const Tuple tuple = client_tuple();
  const uint32_t isn = 0xDEADBEEF;
  const uint32_t issued_at = 9;
  const uint32_t cookie = issue_cookie(keys, tuple, isn, issued_at, 3);
  CHECK_EQ(cookie >> 30, issued_at & 3);
  CHECK_EQ((cookie >> 29) & 1, 1u);
  CHECK_EQ((cookie >> 27) & 3, 3u);

  CHECK(cookie_valid(keys, tuple, isn, cookie, issued_at));       // current slot
  CHECK(cookie_valid(keys, tuple, isn, cookie, issued_at + 1));   // previous slot
  CHECK(!cookie_valid(keys, tuple, isn, cookie, issued_at + 2));  // two slots old
  CHECK(!cookie_valid(keys, tuple, isn, cookie, issued_at + 3));
  CHECK(!cookie_valid(keys, tuple, isn, cookie, issued_at + 4));  // slot bits match again after the wrap
  CHECK(!cookie_valid(keys, tuple, isn, cookie, issued_at + 5));
  CHECK(!cookie_valid(keys, tuple, isn, cookie, issued_at - 1));  // from the future

  // Any other field of the message
  Tuple other = tuple;
  other.client_port ^= 1;
  CHECK(!cookie_valid(keys, other, isn, cookie, issued_at));
  CHECK(!cookie_valid(keys, tuple, isn + 1, cookie, issued_at));
  CHECK(!cookie_valid(keys, tuple, isn, cookie ^ (1u << 27), issued_at));
}

TEST_CASE(cookie_at_counter_zero) {
  const KeyStore keys = first_keys();
  const Tuple tuple = client_tuple();
  const uint32_t cookie = issue_cookie(keys, tuple, 1, 0, 0);
  CHECK(cookie_valid(keys, tuple, 1, cookie, 0));
  CHECK(cookie_valid(keys, tuple, 1, cookie, 1));
  // Slot 3 at counter 0 would be counter -1, which is never accepted.
  const uint32_t wrapped = cookie_isn(keys.current, tuple, 1, 0xFFFFFFFF, true, 0);
  CHECK(!cookie_valid(keys, tuple, 1, wrapped, 0));
}

TEST_CASE(cookie_key_id_and_rotation) {
  KeyStore keys = first_keys();
  const Tuple tuple = client_tuple();
  const uint32_t cookie = issue_cookie(keys, tuple, 77, 20, 1);

  // Wrong key id: the same hash under the other id names the other key.
  CHECK(!cookie_valid(keys, tuple, 77, cookie ^ (1u << 29), 20));

  // One rotation keeps it valid under the previous key
  rotate(keys, {0x55555555, 0x66666666, 0x77777777, 0x88888888});
  CHECK(cookie_valid(keys, tuple, 77, cookie, 20));
  const uint32_t fresh = issue_cookie(keys, tuple, 77, 20, 1);
  CHECK(fresh != cookie);
  CHECK(cookie_valid(keys, tuple, 77, fresh, 21));

  // A second rotation retires it
  rotate(keys, {0x99999999, 0xAAAAAAAA, 0xBBBBBBBB, 0xCCCCCCCC});
  CHECK(!cookie_valid(keys, tuple, 77, cookie, 20));
  CHECK(cookie_valid(keys, tuple, 77, fresh, 20));
}

TEST_CASE(cookie_counter_rebuild) {
  CHECK_EQ(rebuild_counter(10, 2), 10u);
  CHECK_EQ(rebuild_counter(10, 1), 9u);
  CHECK_EQ(rebuild_counter(10, 3), 7u);
  CHECK_EQ(rebuild_counter(10, 0), 8u);
  CHECK_EQ(rebuild_counter(1, 3), 0xFFFFFFFFu);  // modulo 2^32
}

// Key registers: commit, id flip, hold-off of 150,000 ticks, status bits
TEST_CASE(key_commit_hold_off) {
  FlowModel model(false);
  CHECK_EQ(model.read_register(0x0015), 4u);  // id 0, allowed
  for (uint16_t i = 0; i < 4; ++i) model.write_register(uint16_t(0x0010 + i), 0x01010101u * (i + 1));
  CHECK_EQ(model.read_register(0x0012), 0x03030303u);
  model.write_register(0x0014, 1);
  CHECK_EQ(model.read_register(0x0015), 1u);  // id 1, not allowed
  model.advance_ticks(149999);
  model.write_register(0x0014, 1);
  CHECK_EQ(model.read_register(0x0015), 3u);  // refused
  CHECK_EQ(model.read_register(0x0006) & 2, 2u);
  model.write_register(0x0006, 2);
  CHECK_EQ(model.read_register(0x0006), 0u);
  model.advance_ticks(1);
  CHECK_EQ(model.read_register(0x0015), 7u);  // allowed, last refused
  model.write_register(0x0014, 1);
  CHECK_EQ(model.read_register(0x0015), 0u);  // id 0 again, accepted
}
