// Registry of the top-level test cases
#pragma once

#include <functional>
#include <string>
#include <vector>

#include "bench.h"
#include "built_rules.h"
#include "tcp_flow.h"

namespace tb {

struct CaseInfo {
  std::string name;
  std::string summary;
  double time_limit_ms;
  std::function<void(Bench&)> run;
  std::string not_run;  // reason the case is reported as skipped instead of run
  std::string known_miss;  // the case runs, and its failure is reported as this known miss
};

std::vector<CaseInfo>& case_registry();

struct CaseRegistration {
  CaseRegistration(const char* name, const char* summary, double time_limit_ms, void (*run)(Bench&),
                   const char* not_run = "") {
    case_registry().push_back(CaseInfo{name, summary, time_limit_ms, run, not_run});
  }
};

// Marks a registered case as a known miss: it runs as always, and a failure is reported as the
// miss with its reason instead of failing the run, while a pass fails the run until the mark is
// removed. Every known miss stands in the README's known issues.
struct KnownMiss {
  KnownMiss(const char* name, const char* reason) {
    for (auto& info : case_registry())
      if (info.name == name) info.known_miss = reason;
  }
};

// Protocol-model traces of a directory, one case a trace of level top
void register_trace_cases(const std::string& directory);
CaseInfo trace_case(const std::string& path);

}  // namespace tb

#define TB_CASE(name, time_limit_ms, summary)                                                       \
  static void case_##name(tb::Bench& bench);                                                        \
  static tb::CaseRegistration registration_##name(#name, summary, time_limit_ms, case_##name); \
  static void case_##name(tb::Bench& bench)

// A case of the dual-stack variant alone, which the IPv4 build does not register. It lists the
// dual-stack rules that it needs, and while one of them is not built it is reported as not run
// with the rules that are missing.
namespace tb {
enum Ipv6Rule : unsigned { IPV6_WALK = 1, ICMPV6_REWRITE = 2, IPV6_HANDSHAKE = 4, IPV6_HOLD = 8 };

inline std::string ipv6_rules_missing(unsigned needs) {
  const BuiltRules built = built_rules();
  std::vector<std::string> missing;
  auto add = [&](bool need, bool is_built, const char* what) {
    if (need && !is_built) missing.push_back(what);
  };
  add(needs & IPV6_WALK, built.ipv6_walk, "the port parser's IPv6 header walk (ipv6_walk)");
  add(needs & ICMPV6_REWRITE, built.icmpv6_rewrite, "the port parser's ICMPv6 error rewrite (icmpv6_rewrite)");
  add(needs & IPV6_HANDSHAKE, built.ipv6_handshake, "the link controller's IPv6 frames (ipv6_handshake)");
  add(needs & IPV6_HOLD, built.ipv6_hold, "the hold and replay of IPv6 data (ipv6_hold)");
  if (missing.empty()) return "";
  std::string text = "needs " + missing[0];
  for (size_t i = 1; i < missing.size(); ++i) text += (i + 1 == missing.size() ? " and " : ", ") + missing[i];
  return text + (missing.size() > 1 ? ", which are" : ", which is") + " not built in the dual-stack RTL";
}

struct DualStackRegistration {
  DualStackRegistration(const char* name, const char* summary, double time_limit_ms, void (*run)(Bench&),
                        unsigned needs) {
    if (DUAL_STACK) case_registry().push_back(CaseInfo{name, summary, time_limit_ms, run, ipv6_rules_missing(needs)});
  }
};
}  // namespace tb

#define TB_DUAL_CASE(name, time_limit_ms, needs, summary)                                                   \
  static void case_##name(tb::Bench& bench);                                                              \
  static tb::DualStackRegistration registration_##name(#name, summary, time_limit_ms, case_##name, needs); \
  static void case_##name(tb::Bench& bench)

#define TB_KNOWN_MISS(name, reason) static tb::KnownMiss known_miss_##name(#name, reason)

// A case that needs a rule of the design that may not be built yet (built_rules.h); while it is
// not, the case is reported as skipped with its reason.
#define TB_CASE_NEEDS(name, time_limit_ms, summary, built, reason)                                      \
  static void case_##name(tb::Bench& bench);                                                            \
  static tb::CaseRegistration registration_##name(#name, summary, time_limit_ms, case_##name,        \
                                                  (built) ? "" : reason);                               \
  static void case_##name(tb::Bench& bench)
