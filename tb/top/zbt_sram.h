// Pin-level model of a pipelined ZBT SRAM bank
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <unordered_map>

#include "timebase.h"

namespace tb {

// Up to 72 data bits: low holds bits 63:0, high bits 71:64
struct Word {
  uint64_t low = 0;
  uint64_t high = 0;
  bool operator==(const Word& other) const { return low == other.low && high == other.high; }
  bool operator!=(const Word& other) const { return !(*this == other); }
};

struct SramPins {
  bool clock = false;
  uint32_t address = 0;
  bool ce_n = true;
  bool we_n = true;
  bool adv_ld = false;
  bool oe_n = false;
  uint8_t bw_n = 0;
  Word dq_out;   // driven by the controller
  Word dq_en;
};

class ZbtSram {
 public:
  // Output timing of the device, and the delays between the FPGA's registers and the device.
  // The board and I/O figures are assumed values, the same as the SRAM controller's unit
  // testbench uses, until the SRAM interface budget fixes them.
  struct Timing {
    Time clock_to_output = 3500 * PS;  // data valid after the device's clock
    Time output_hold = 1500 * PS;      // previous data held after the device's clock
    Time output_delay = 4500 * PS;     // FPGA output register to the device: I/O 4.0 ns, board 0.5 ns
    Time input_delay = 1500 * PS;      // device to the FPGA capture register: board 0.5 ns, I/O 1.0 ns
  };


  ZbtSram(const std::string& name, int width, bool byte_writes, bool output_enable);
  void set_timing(const Timing& timing) { timing_ = timing; }

  // Called after every evaluation with the pins now and as they were before it
  void observe(Time now, const SramPins& pins, const SramPins& before);

  // Data the device drives, and the time of its next change
  Time next_time() const { return changes_.empty() ? NEVER : changes_.front().at; }
  void fire(Time now);
  bool driving() const { return driving_ && !oe_n_; }
  Word drive() const { return drive_; }

  // What the controller reads on DQ when the device and the controller are both quiet
  Word floating() const;

  std::function<void(const std::string&)> on_error;
  bool trace = false;  // print every access
  uint64_t trace_writes_after = 0;  // writes left out of the trace, the clearing after reset
  bool in_reset_window = false;  // controller reset: protocol errors are counted, not failed

  uint64_t reads = 0;
  uint64_t writes = 0;
  uint64_t contentions = 0;
  uint64_t undriven_writes = 0;
  size_t words_stored() const { return memory_.size(); }
  Word peek(uint32_t address) const;
  void poke(uint32_t address, const Word& value) { memory_[address] = value; }

 private:
  enum class Operation { None, Read, Write };
  struct Slot {
    Operation operation = Operation::None;
    uint32_t address = 0;
    uint8_t bw_n = 0;
  };

  Word mask() const;
  void error(const std::string& text);

  std::string name_;
  int width_;
  bool byte_writes_;
  bool output_enable_;
  Timing timing_;
  std::unordered_map<uint32_t, Word> memory_;

  Slot pipeline_[3];  // taken at the last, second-last and third-last edge
  uint32_t burst_base_ = 0;
  uint32_t burst_count_ = 0;
  Operation burst_operation_ = Operation::None;

  // Changes of the device's drive as the FPGA's capture registers see them, in time order
  struct Change {
    Time at;
    bool drive;
    Word value;
  };
  void schedule(const Change& change);
  std::deque<Change> changes_;

  bool driving_ = false;
  bool oe_n_ = false;
  Word drive_;
};

}  // namespace tb
