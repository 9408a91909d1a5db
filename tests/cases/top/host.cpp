// Host interface cases
#include "cases.h"

using namespace tb;

TB_CASE(host_registers, 2.0, "Registers over SPI: identification, read-back, abandoned write, counter snapshot") {
  bench.power_up();
  Setup setup;
  setup.wait_table_clear = false;
  bench.configure(setup);

  bench.write_register(reg::SCRATCH, 0xA5C3E1F0);
  bench.check(bench.read_register(reg::SCRATCH) == 0xA5C3E1F0, "host interface", "SCRATCH read-back");
  bench.write_register(reg::SCRATCH, 0x0F1E2D3C);
  bench.check(bench.read_register(reg::SCRATCH) == 0x0F1E2D3C, "host interface", "SCRATCH second read-back");

  // CS_N rising before the last bit abandons the write
  bench.abandoned_write(reg::SCRATCH, 0x11111111, 55);
  bench.check(bench.read_register(reg::SCRATCH) == 0x0F1E2D3C, "host interface", "abandoned write landed");

  bench.check(bench.read_register(reg::CONTROL) == 0, "host interface", "CONTROL does not read 0");
  for (int l = 0; l < LINKS; ++l) {
    uint32_t policy = bench.read_register(reg::link(l, reg::LINK_POLICY));
    bench.check(policy == bench.model_register(reg::link(l, reg::LINK_POLICY)), "host interface",
                "POLICY of link " + std::to_string(l) + " differs from the model");
    uint32_t mss = bench.read_register(reg::link(l, reg::LINK_MSS_01));
    bench.check(mss == (1220u << 16 | 536u), "host interface", "MSS_01 after reset");
    uint32_t limits = bench.read_register(reg::link(l, reg::LINK_HOLD_LIMITS));
    bench.check(limits == (3u << 16 | 4096u), "host interface", "HOLD_LIMITS after reset");
  }

  // The tick counter runs at TICK_CYCLES core cycles a tick
  uint32_t first = bench.read_register(reg::TIME_TICKS);
  bench.run_for(50 * US);
  uint32_t second = bench.read_register(reg::TIME_TICKS);
  double expected = 50.0e3 / (32 * 1000.0 / 90.0);
  double measured = double(second - first);
  bench.check(measured > expected * 0.9 && measured < expected * 1.2, "timebase",
              "TIME_TICKS advanced " + std::to_string(measured) + " in 50 us, about " + std::to_string(expected) +
                  " expected");

  // Counter snapshot: low then high is consistent
  uint64_t frames = bench.read_counter(counter::port(0, counter::TX_FRAMES));
  bench.check(frames == 0, "counter", "TX_FRAMES of port 0 not zero before traffic");

  bench.write_register(reg::SLOT_COUNTER, 7);
  bench.check(bench.read_register(reg::SLOT_COUNTER) == 7, "host interface", "SLOT_COUNTER load");

  // Unused addresses read 0 and ignore writes; read-only registers ignore writes
  for (uint16_t address : {uint16_t(0x0008), uint16_t(0x00FF), reg::link(2, 0x5), uint16_t(0x1000 + 2 * 200)}) {
    bench.write_register(address, 0xFFFFFFFF);
    bench.check(bench.read_register(address) == 0, "host interface",
                "unused address " + std::to_string(address) + " does not read 0");
  }
  bench.write_register(reg::ID, 0);
  bench.check(bench.read_register(reg::ID) == reg::ID_VALUE, "host interface", "a write changed ID");

  // The staged key reads back; TICK_CYCLES stores at least 16
  bench.write_register(uint16_t(reg::KEY_0 + 2), 0x600DF00D);
  bench.check(bench.read_register(uint16_t(reg::KEY_0 + 2)) == 0x600DF00D, "host interface", "KEY_2 read-back");
  bench.write_register(reg::TICK_CYCLES, 5);
  bench.check(bench.read_register(reg::TICK_CYCLES) == 16, "host interface", "TICK_CYCLES below 16 not stored as 16");
  bench.write_register(reg::TICK_CYCLES, 32);

  // A refused commit sets IRQ_STATUS bit 1, which drives host_irq_n low only when enabled
  bench.check(bench.irq_pin(), "host interface", "host_irq_n low before any interrupt");
  bench.write_register(reg::KEY_COMMIT, 1);
  uint32_t key_status = bench.read_register(reg::KEY_STATUS);
  bench.check(key_status == bench.model_register(reg::KEY_STATUS), "host interface",
              "KEY_STATUS after a refused commit reads " + std::to_string(key_status));
  bench.check(bench.read_register(reg::IRQ_STATUS) == 2, "host interface", "IRQ_STATUS after a refused commit");
  bench.check(bench.irq_pin(), "host interface", "host_irq_n low with the interrupt masked");
  bench.write_register(reg::IRQ_ENABLE, 2);
  bench.run_for(1 * US);
  bench.check(!bench.irq_pin(), "host interface", "host_irq_n high with the interrupt enabled");
  bench.write_register(reg::IRQ_STATUS, 2);
  bench.run_for(1 * US);
  bench.check(bench.irq_pin(), "host interface", "host_irq_n still low after IRQ_STATUS was cleared");
  bench.check(bench.read_register(reg::IRQ_STATUS) == 0, "host interface", "IRQ_STATUS not cleared by a one");
}
