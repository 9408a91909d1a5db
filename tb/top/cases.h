// Registry of the top-level test cases
#pragma once

#include <functional>
#include <string>
#include <vector>

#include "bench.h"
#include "tcp_flow.h"

namespace tb {

struct CaseInfo {
  std::string name;
  std::string summary;
  double time_limit_ms;
  std::function<void(Bench&)> run;
  std::string not_run;  // reason the case is reported as skipped instead of run
};

std::vector<CaseInfo>& case_registry();

struct CaseRegistration {
  CaseRegistration(const char* name, const char* summary, double time_limit_ms, void (*run)(Bench&)) {
    case_registry().push_back(CaseInfo{name, summary, time_limit_ms, run, ""});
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
