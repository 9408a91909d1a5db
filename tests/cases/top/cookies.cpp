// Cookie time slots and key rotation
#include "cases.h"

using namespace tb;

TB_CASE(cookie_replay_slots, 3.0, "A cookie one slot old is accepted; two or four slots old it is refused") {
  bench.power_up();
  bench.configure();
  bench.write_register(reg::SLOT_COUNTER, 10);

  TcpFlow previous(bench, 0, 1);
  previous.syn();
  bench.write_register(reg::SLOT_COUNTER, 11);
  previous.ack();

  // Four slots later the slot bits repeat, but the hash covers the whole counter.
  TcpFlow replayed(bench, 0, 2);
  replayed.syn();
  bench.write_register(reg::SLOT_COUNTER, 15);
  size_t mark = bench.transmit_mark(replayed.server_port());
  Segment ack = replayed.from_client(FLAG_ACK);
  ack.acknowledgment = replayed.cookie + 1;
  replayed.send_client(ack);

  TcpFlow stale(bench, 0, 3);
  stale.syn();
  bench.write_register(reg::SLOT_COUNTER, 17);
  Segment stale_ack = stale.from_client(FLAG_ACK);
  stale_ack.acknowledgment = stale.cookie + 1;
  stale.send_client(stale_ack);
  bench.wait_sent();
  bench.run_for(30 * US);
  for (auto& record : bench.transmitted(replayed.server_port()))
    if (&record >= &bench.transmitted(replayed.server_port())[mark] &&
        (replayed.is_to_server(record, FLAG_SYN) || stale.is_to_server(record, FLAG_SYN)))
      bench.fail("cookie", "a refused cookie opened a server handshake");

  previous.server_synack();
  previous.client_data(payload_for_wire(64));
}

TB_CASE(key_rotation, 4.0, "Key rotation mid-traffic: a handshake under the previous key completes, a second commit is refused") {
  bench.power_up();
  Setup setup;
  setup.commit_key = false;  // the reset key, all zeros, id 0
  bench.configure(setup);

  TcpFlow busy(bench, 1, 1);
  busy.open();
  TcpFlow pending(bench, 0, 2);
  pending.syn();
  bench.check((pending.cookie >> 29 & 1) == 0, "cookie", "cookie before the commit does not carry key id 0");

  // Commit a new key while spliced data is crossing
  for (int i = 0; i < 6; ++i) busy.server_data(payload_for_wire(1518));
  const uint32_t key[4] = {0x9E3779B9, 0x7F4A7C15, 0xF39CC060, 0x5CEDC834};
  for (int i = 0; i < 4; ++i) bench.write_register(uint16_t(reg::KEY_0 + i), key[i]);
  bench.write_register(reg::KEY_COMMIT, 1);
  uint32_t status = bench.read_register(reg::KEY_STATUS);
  bench.check((status & 3) == 1, "key", "KEY_STATUS after the first commit reads " + std::to_string(status));

  // The cookie issued under the previous key still opens its flow.
  pending.ack();
  pending.server_synack();
  pending.client_data(payload_for_wire(64));
  for (int i = 0; i < 4; ++i) busy.client_data(payload_for_wire(64));

  TcpFlow fresh(bench, 2, 3);
  fresh.syn();
  bench.check((fresh.cookie >> 29 & 1) == 1, "cookie", "cookie after the commit does not carry key id 1");
  fresh.ack();
  fresh.server_synack();

  // A second commit inside the hold-off is refused and leaves the keys alone.
  for (int i = 0; i < 4; ++i) bench.write_register(uint16_t(reg::KEY_0 + i), ~key[i]);
  bench.write_register(reg::KEY_COMMIT, 1);
  status = bench.read_register(reg::KEY_STATUS);
  uint32_t expected = bench.model_register(reg::KEY_STATUS);
  bench.check((status & 7) == (expected & 7), "key",
              "KEY_STATUS after a refused commit reads " + std::to_string(status) + ", the model has " +
                  std::to_string(expected));
  bench.check(status & 2, "key", "the second commit was not refused");
  uint32_t interrupts = bench.read_register(reg::IRQ_STATUS);
  bench.check(interrupts & 2, "key", "IRQ_STATUS does not show the refused commit");
  bench.write_register(reg::IRQ_STATUS, 2);

  TcpFlow last(bench, 3, 4);
  last.open();
  bench.check((last.cookie >> 29 & 1) == 1, "cookie", "a refused commit changed the key id");
  last.client_data(payload_for_wire(64));
}
