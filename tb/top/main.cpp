// Runs one top-level case, or lists them
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>

#include "cases.h"
#include "verilated.h"

namespace tb {
std::vector<CaseInfo>& case_registry() {
  static std::vector<CaseInfo> registry;
  return registry;
}
}  // namespace tb

int main(int argc, char** argv) {
  tb::Options options;
  bool list = false;
  bool run_skipped = false;
  std::string traces, trace_file;
  for (int i = 1; i < argc; ++i) {
    std::string argument = argv[i];
    if (argument == "--list") {
      list = true;
    } else if (argument == "--case" && i + 1 < argc) {
      options.case_name = argv[++i];
    } else if (argument == "--seed" && i + 1 < argc) {
      options.seed = std::strtoull(argv[++i], nullptr, 0);
    } else if (argument == "--plant") {
      options.plant_corruption = true;
    } else if (argument == "--without-host") {
      options.without_host = true;
    } else if (argument == "--sram-timing-ps" && i + 2 < argc) {
      options.sram_clock_to_output = std::strtoull(argv[++i], nullptr, 0) * tb::PS;
      options.sram_output_hold = std::strtoull(argv[++i], nullptr, 0) * tb::PS;
    } else if (argument == "--sram-board-ps" && i + 2 < argc) {
      options.sram_board_set = true;
      options.sram_output_delay = std::strtoull(argv[++i], nullptr, 0) * tb::PS;
      options.sram_input_delay = std::strtoull(argv[++i], nullptr, 0) * tb::PS;
    } else if (argument == "--all-rules") {
      options.all_rules = true;
    } else if (argument == "--trace-sram") {
      options.trace_sram = true;
    } else if (argument == "--verbose") {
      options.verbose = true;
    } else if (argument == "--traces" && i + 1 < argc) {
      traces = argv[++i];
    } else if (argument == "--trace-file" && i + 1 < argc) {
      trace_file = argv[++i];
    } else if (argument == "--run-skipped") {
      run_skipped = true;
    } else {
      fprintf(stderr, "usage: %s [--traces DIR] --list | --case NAME | --trace-file FILE [--seed N] [--plant] "
              "[--run-skipped] [--all-rules]\n", argv[0]);
      return 2;
    }
  }

  auto& registry = tb::case_registry();
  if (!traces.empty()) tb::register_trace_cases(traces);
  tb::CaseInfo from_file;
  if (!trace_file.empty()) {
    from_file = tb::trace_case(trace_file);
    options.case_name = from_file.name;
  }
  if (list) {
    for (auto& info : registry)
      printf("%s\t%s\t%s\n", info.name.c_str(), info.summary.c_str(), info.known_miss.c_str());
    return 0;
  }
  const tb::CaseInfo* chosen = trace_file.empty() ? nullptr : &from_file;
  for (auto& info : registry)
    if (!chosen && info.name == options.case_name) chosen = &info;
  if (!chosen) {
    fprintf(stderr, "no case named '%s'\n", options.case_name.c_str());
    return 2;
  }
  options.time_limit = tb::Time(chosen->time_limit_ms * double(tb::MS));

  printf("case %s: %s\n", chosen->name.c_str(), chosen->summary.c_str());
  if (!chosen->not_run.empty()) {
    if (!run_skipped) {
      printf("RESULT %s SKIP not run: %s\n", chosen->name.c_str(), chosen->not_run.c_str());
      return 0;
    }
    printf("run although marked as not run: %s\n", chosen->not_run.c_str());
  }
  auto start = std::chrono::steady_clock::now();
  bool aborted = false;
  tb::Bench bench(options);
  try {
    chosen->run(bench);
    bench.finish();
  } catch (const tb::CaseAbort& abort) {
    aborted = true;
    printf("case stopped: %s\n", abort.what());
  } catch (const std::exception& error) {
    aborted = true;
    bench.fail("harness", std::string("exception: ") + error.what());
  }
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  bench.report();
  bool pass = bench.passed() && !aborted;
  printf("RESULT %s %s simulated %.1f us in %.1f s\n", chosen->name.c_str(), pass ? "PASS" : "FAIL",
         tb::to_us(bench.now()), wall);
  return pass ? 0 : 1;
}
