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
}
