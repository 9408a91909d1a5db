// Pin-level model of a pipelined ZBT SRAM bank
#include "zbt_sram.h"

#include <cstdio>
#include <iterator>

namespace tb {

ZbtSram::ZbtSram(const std::string& name, int width, bool byte_writes, bool output_enable)
    : name_(name), width_(width), byte_writes_(byte_writes), output_enable_(output_enable) {}

Word ZbtSram::mask() const {
  Word m;
  m.low = width_ >= 64 ? ~0ull : (1ull << width_) - 1;
  m.high = width_ > 64 ? (1ull << (width_ - 64)) - 1 : 0;
  return m;
}

Word ZbtSram::floating() const {
  Word m = mask();
  return Word{0x5555555555555555ull & m.low, 0x55ull & m.high};
}

Word ZbtSram::peek(uint32_t address) const {
  auto it = memory_.find(address);
  return it == memory_.end() ? Word{} : it->second;
}

void ZbtSram::error(const std::string& text) {
  if (on_error) on_error(name_ + ": " + text);
}

void ZbtSram::observe(Time now, const SramPins& pins, const SramPins& before) {
  oe_n_ = output_enable_ ? pins.oe_n : false;
  if (!(pins.clock && !before.clock)) return;

  // Inputs are taken as they stood before the edge.
  const SramPins& in = before;
  Word m = mask();

  // The data cycle of the operation two edges back ends at this edge.
  const Slot& data_slot = pipeline_[1];
  bool controller_driving = (in.dq_en.low & m.low) || (in.dq_en.high & m.high);
  if (data_slot.operation == Operation::Write) {
    bool fully = (in.dq_en.low & m.low) == m.low && (in.dq_en.high & m.high) == m.high;
    if (!fully) {
      ++undriven_writes;
      if (!in_reset_window) error("write data not driven at the data edge");
    }
    Word old = peek(data_slot.address);
    Word value{in.dq_out.low & m.low, in.dq_out.high & m.high};
    if (byte_writes_) {
      Word merged = old;
      for (int lane = 0; lane < 4; ++lane) {
        if (data_slot.bw_n & (1 << lane)) continue;
        uint64_t lane_mask = 0x1FFull << (9 * lane);
        merged.low = (merged.low & ~lane_mask) | (value.low & lane_mask);
      }
      value = merged;
    }
    memory_[data_slot.address] = value;
    ++writes;
    if (trace && writes > trace_writes_after)
      printf("[%10.3f us] %s write %06x = %02llx%016llx\n", to_us(now), name_.c_str(), data_slot.address,
             (unsigned long long)value.high, (unsigned long long)value.low);
  } else if (data_slot.operation == Operation::Read) {
    if (controller_driving) {
      ++contentions;
      if (!in_reset_window) error("controller drives DQ in a read data cycle");
    }
    if (output_enable_ && in.oe_n) {
      if (!in_reset_window) error("OE_N high in a read data cycle");
    }
  }

  // Take the new operation
  pipeline_[2] = pipeline_[1];
  pipeline_[1] = pipeline_[0];
  Slot slot;
  if (!in.adv_ld) {
    if (!in.ce_n) {
      slot.operation = in.we_n ? Operation::Read : Operation::Write;
      slot.address = in.address & 0x1FFFFF;
      slot.bw_n = in.bw_n;
      burst_base_ = slot.address;
      burst_count_ = 0;
      burst_operation_ = slot.operation;
    } else {
      burst_operation_ = Operation::None;
    }
  } else if (burst_operation_ != Operation::None) {
    // Linear burst within four words
    ++burst_count_;
    slot.operation = burst_operation_;
    slot.address = (burst_base_ & ~3u) | ((burst_base_ + burst_count_) & 3u);
    slot.bw_n = in.bw_n;
  }
  pipeline_[0] = slot;

  // Data of the operation one edge back leaves after this edge. Between the old data's hold and
  // the new data's valid time the bus carries neither, which the model shows as inverted data.
  Time delays = timing_.output_delay + timing_.input_delay;
  const Slot& out_slot = pipeline_[1];
  if (out_slot.operation == Operation::Read) {
    ++reads;
    Word data = peek(out_slot.address);
    if (trace)
      printf("[%10.3f us] %s read %06x = %02llx%016llx\n", to_us(now), name_.c_str(), out_slot.address,
             (unsigned long long)data.high, (unsigned long long)data.low);
    schedule(Change{now + delays + timing_.output_hold, true, Word{~data.low & m.low, ~data.high & m.high}});
    schedule(Change{now + delays + timing_.clock_to_output, true, data});
  } else {
    schedule(Change{now + delays + timing_.output_hold, false, Word{}});
  }
}

void ZbtSram::schedule(const Change& change) {
  auto it = changes_.end();
  while (it != changes_.begin() && std::prev(it)->at > change.at) --it;
  changes_.insert(it, change);
}

void ZbtSram::fire(Time now) {
  while (!changes_.empty() && changes_.front().at <= now) {
    driving_ = changes_.front().drive;
    drive_ = changes_.front().value;
    changes_.pop_front();
  }
}

}  // namespace tb
