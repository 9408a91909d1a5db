// Tuples with chosen hash bits, found by solving the CRC's affine map over GF(2)
#pragma once

#include <optional>

#include "splice_table.h"

namespace test {

// Chooses the low 32 bits of the client address so that (H & mask) == value.
// The client port is taken from variant, so different variants give different tuples.
inline std::optional<erhu::detail::Tuple> tuple_with_hash(uint32_t mask, uint32_t value, uint32_t variant,
                                                          bool ipv6 = false) {
  using erhu::detail::Tuple;
  using erhu::detail::tuple_hash;
  for (uint32_t attempt = 0; attempt < 64; ++attempt) {
    Tuple tuple;
    tuple.ipv6 = ipv6;
    if (ipv6) tuple.client_address[0] = 0x20, tuple.server_address[0] = 0x20;
    tuple.server_address[12] = 198;
    tuple.server_address[13] = 51;
    tuple.server_address[14] = 100;
    tuple.server_address[15] = 7;
    tuple.client_port = uint16_t(1024 + variant * 64 + attempt);
    tuple.server_port = 443;
    auto set_client = [&](uint32_t bits) {
      for (int i = 0; i < 4; ++i) tuple.client_address[12 + i] = uint8_t(bits >> (24 - 8 * i));
    };

    // Affine map H(x) = constant ^ sum of x_i * column_i
    set_client(0);
    const uint32_t constant = tuple_hash(tuple);
    uint32_t column[32];
    for (int i = 0; i < 32; ++i) {
      set_client(1u << i);
      column[i] = tuple_hash(tuple) ^ constant;
    }

    // Gaussian elimination on the masked bits; each row is (coefficients, right-hand side)
    std::vector<std::pair<uint32_t, int>> rows;
    for (int bit = 0; bit < 32; ++bit) {
      if (!((mask >> bit) & 1)) continue;
      uint32_t coefficients = 0;
      for (int i = 0; i < 32; ++i) coefficients |= ((column[i] >> bit) & 1u) << i;
      rows.push_back({coefficients, int(((value ^ constant) >> bit) & 1)});
    }
    std::vector<int> pivot_of_row;
    size_t rank = 0;
    bool solvable = true;
    for (int i = 0; i < 32 && rank < rows.size(); ++i) {
      size_t pick = rank;
      while (pick < rows.size() && !((rows[pick].first >> i) & 1)) ++pick;
      if (pick == rows.size()) continue;
      std::swap(rows[rank], rows[pick]);
      for (size_t r = 0; r < rows.size(); ++r) {
        if (r != rank && ((rows[r].first >> i) & 1)) {
          rows[r].first ^= rows[rank].first;
          rows[r].second ^= rows[rank].second;
        }
      }
      pivot_of_row.push_back(i);
      ++rank;
    }
    for (size_t r = rank; r < rows.size(); ++r) solvable &= rows[r].second == 0;
    if (!solvable) continue;
    uint32_t solution = 0;
    for (size_t r = 0; r < rank; ++r) {
      if (rows[r].second) solution |= 1u << pivot_of_row[r];
    }
    set_client(solution);
    if ((tuple_hash(tuple) & mask) == value) return tuple;
  }
  return std::nullopt;
}

}  // namespace test
