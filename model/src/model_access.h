// Access to the model's internal state for unit tests and load studies
#pragma once

#include "flow_model.h"
#include "hold_buffer.h"
#include "splice_table.h"

namespace erhu {

struct FlowModelAccess {
  static detail::SpliceTable& splice_table(FlowModel& model);
  static size_t open_contexts(const FlowModel& model, int link);
  static void set_ipv6_handshake(FlowModel& model, bool enable);
  static const detail::HoldStore& hold_store(const FlowModel& model);
  static std::vector<uint16_t> held_cells(const FlowModel& model, int link, uint32_t context);
};

}  // namespace erhu
