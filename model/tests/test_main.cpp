// Test runner main
#include <exception>
#include <iostream>

#include "test_runner.h"

namespace test {

namespace {
int case_failures = 0;
}

std::vector<Case>& registry() {
  static std::vector<Case> cases;
  return cases;
}

void record_failure(const char* file, int line, const std::string& message) {
  ++case_failures;
  std::cout << "  " << file << ":" << line << ": " << message << "\n";
}

}  // namespace test

int main() {
  int passed = 0;
  int failed = 0;
  for (const test::Case& entry : test::registry()) {
    test::case_failures = 0;
    try {
      entry.body();
    } catch (const std::exception& error) {
      test::record_failure(__FILE__, __LINE__, std::string("exception: ") + error.what());
    }
    if (test::case_failures == 0) {
      ++passed;
      std::cout << "PASS " << entry.name << "\n";
    } else {
      ++failed;
      std::cout << "FAIL " << entry.name << "\n";
    }
  }
  std::cout << passed << " passed, " << failed << " failed\n";
  return failed == 0 ? 0 : 1;
}
