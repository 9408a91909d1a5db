// Rules of the specification that the RTL carries
#pragma once

#include "flow_model.h"

namespace tb {

// The rules that the flow model can follow or not, and those that only the design shows
struct BuiltRules : erhu::ModelRules {
  bool delete_after_freed_insert = true;  // M6; the model answers every insert at once and never shows it
};

// The flow model follows only the rules that the design has built, and a case that needs one that
// is not built yet is reported as not run. A rule is switched on here in the commit that lands
// its RTL.
inline BuiltRules built_rules() {
  BuiltRules rules;
  rules.server_rst_sets_server_bit = true;   // lookup engine (M3)
  rules.aging_sweep = true;                  // lookup engine
  rules.context_takeover = true;             // link controller (R19)
  rules.repeated_synack = true;              // link controller (M2)
  rules.icmp_rewrite = true;                 // port parser (R9)
  rules.unchecked_tcp = true;                // port parser
  rules.hold_payload_limit = true;           // link controller (R27)
  rules.delete_after_freed_insert = true;    // link controller (M6)
  rules.ipv6_walk = true;                    // port parser, dual-stack
  rules.icmpv6_rewrite = true;               // port parser, dual-stack
  rules.ipv6_handshake = true;               // link controller, dual-stack
  rules.ipv6_hold = true;                    // link controller and hold manager, dual-stack
  rules.stored_cookie = true;                // link controller, dual-stack
  rules.slot_timelines = true;               // link controller and timebase, IPv4 (R28)
  return rules;
}

}  // namespace tb
