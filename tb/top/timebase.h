// Simulation time in femtoseconds
#pragma once

#include <cstdint>

namespace tb {

using Time = uint64_t;

constexpr Time FS = 1;
constexpr Time PS = 1000;
constexpr Time NS = 1000 * PS;
constexpr Time US = 1000 * NS;
constexpr Time MS = 1000 * US;
constexpr Time NEVER = ~Time(0);

inline double to_ns(Time t) { return double(t) / double(NS); }
inline double to_us(Time t) { return double(t) / double(US); }

}  // namespace tb
