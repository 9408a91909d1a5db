// Plain test runner: registered cases, checks that record a miss and go on
#pragma once

#include <cstdint>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

namespace test {

struct Case {
  const char* name;
  std::function<void()> body;
};

std::vector<Case>& registry();
void record_failure(const char* file, int line, const std::string& message);

struct Registrar {
  Registrar(const char* name, std::function<void()> body) { registry().push_back(Case{name, std::move(body)}); }
};

inline std::string hex(uint64_t value) {
  char text[32];
  std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

}  // namespace test

#define TEST_CASE(name)                                       \
  static void name();                                         \
  static const test::Registrar name##_registrar(#name, name); \
  static void name()

#define CHECK(condition)                                                     \
  do {                                                                       \
    if (!(condition)) test::record_failure(__FILE__, __LINE__, #condition); \
  } while (0)

#define CHECK_EQ(actual, expected)                                                                        \
  do {                                                                                                    \
    const auto actual_value = (actual);                                                                   \
    const auto expected_value = (expected);                                                               \
    if (!(actual_value == expected_value)) {                                                              \
      test::record_failure(__FILE__, __LINE__,                                                            \
                           std::string(#actual " == " #expected ": got ") +                               \
                               test::hex(uint64_t(actual_value)) + ", expected " +                        \
                               test::hex(uint64_t(expected_value)));                                      \
    }                                                                                                     \
  } while (0)
