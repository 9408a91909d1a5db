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

#define TB_KNOWN_MISS(name, reason) static tb::KnownMiss known_miss_##name(#name, reason)

// A case that needs a rule of the design that may not be built yet (built_rules.h); while it is
// not, the case is reported as skipped with its reason.
#define TB_CASE_NEEDS(name, time_limit_ms, summary, built, reason)                                      \
  static void case_##name(tb::Bench& bench);                                                            \
  static tb::CaseRegistration registration_##name(#name, summary, time_limit_ms, case_##name,        \
                                                  (built) ? "" : reason);                               \
  static void case_##name(tb::Bench& bench)
