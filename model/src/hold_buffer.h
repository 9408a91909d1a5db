// Hold buffer of the flow model: cells, chains, the held frame's words and its replay
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <deque>
#include <vector>

namespace erhu::detail {

constexpr uint32_t kHoldCells = 16384;
constexpr uint32_t kCellWords = 128;
constexpr size_t kHoldLengthLimit = 1532;
constexpr uint32_t kHoldTcpOffsetLimit = 127;  // the header word's seven-bit TCP offset
constexpr uint32_t kHoldPayloadOffsetLimit = 140;  // replayed segments within the latency budget
constexpr size_t kChunkBytes = 128;
constexpr int kHoldLinks = 4;

// A frame as it is held: destination MAC to the last byte inside the IPv4 total length or the
// IPv6 payload length
struct HeldFrame {
  std::vector<uint8_t> bytes;
  uint32_t tcp_offset = 0;
  uint32_t payload_offset = 0;
  std::vector<uint16_t> cells;  // in chain order

  size_t length() const { return bytes.size(); }
  size_t payload_length() const { return bytes.size() - payload_offset; }
  uint32_t chunks() const { return uint32_t((payload_length() + kChunkBytes - 1) / kChunkBytes); }
};

// Cells that a frame of length bytes takes
uint32_t hold_cells_for(size_t length);

// One's-complement sum of payload chunk k, folded and not complemented
uint16_t chunk_sum(const HeldFrame& frame, uint32_t chunk);

// The frame's words in chain order, word 0 the header word, 36 bits each
std::vector<uint64_t> hold_words(const HeldFrame& frame);

// The replayed segments of a held frame, one a payload chunk, with the acknowledgment shifted by offset
std::vector<std::vector<uint8_t>> replay_segments(const HeldFrame& frame, uint32_t offset);

// A flow's chain: the side RAM keeps its tail and count, the model also the frames in order
struct HoldChain {
  uint16_t tail = 0;
  uint32_t count = 0;
  std::deque<HeldFrame> frames;
};

enum class Admission { Held, RefusedLength, RefusedFlow, RefusedRate, RefusedQuota, RefusedCells };

struct HoldStatistics {
  uint64_t frames_written = 0;
  uint64_t frames_replayed = 0;
  uint64_t cells_taken = 0;
  uint64_t cells_freed = 0;
};

// Free list and chains in one link RAM of 16K entries, entry c naming the cell after c
class HoldStore {
 public:
  HoldStore() { rebuild(); }

  void rebuild();

  // Checks in the specification's order; an admitted frame's cells are taken and appended.
  Admission admit(int link, HoldChain& chain, HeldFrame frame, uint32_t flow_limit, uint32_t quota, bool rate_ok);

  // The head frame leaves the chain after its replay and its cells join the free list.
  HeldFrame pop(int link, HoldChain& chain);

  // The whole chain joins the free list.
  void free(int link, HoldChain& chain);

  uint32_t free_count() const { return free_count_; }
  uint32_t free_head() const { return free_head_; }
  uint32_t free_tail() const { return free_tail_; }
  uint32_t in_use(int link) const { return in_use_[link]; }
  uint16_t link_entry(uint32_t cell) const { return links_[cell]; }
  std::vector<uint16_t> chain_cells(const HoldChain& chain) const;
  const HoldStatistics& statistics() const { return statistics_; }

 private:
  std::vector<uint16_t> take(uint32_t cells);
  void give_back(int link, uint16_t first, uint16_t last, uint32_t cells);

  std::vector<uint16_t> links_;
  uint16_t free_head_ = 0;
  uint16_t free_tail_ = 0;
  uint32_t free_count_ = 0;
  std::array<uint32_t, kHoldLinks> in_use_{};
  HoldStatistics statistics_;
};

}  // namespace erhu::detail
