// Hold buffer of the flow model
#include "hold_buffer.h"

#include <algorithm>

#include "checksum.h"
#include "frames.h"

namespace erhu::detail {

uint32_t hold_cells_for(size_t length) {
  const size_t words = 1 + (length + 3) / 4;
  return uint32_t((words + kCellWords - 1) / kCellWords);
}

uint16_t chunk_sum(const HeldFrame& frame, uint32_t chunk) {
  const size_t start = frame.payload_offset + kChunkBytes * chunk;
  const size_t end = std::min(start + kChunkBytes, frame.bytes.size());
  if (start >= end) return 0;
  return fold(add_words(0, &frame.bytes[start], end - start));
}

std::vector<uint64_t> hold_words(const HeldFrame& frame) {
  const size_t length = frame.length();
  const uint32_t chunks = frame.chunks();
  std::vector<uint64_t> words(std::max<size_t>(1 + (length + 3) / 4, 4 * chunks + 1), 0);
  words[0] = uint64_t(frame.tcp_offset & 0x7F) << 23 | uint64_t(chunks & 0xF) << 19 |
             uint64_t(frame.payload_offset & 0xFF) << 11 | uint64_t(length & 0x7FF);
  for (size_t j = 0; j < length; ++j) words[1 + j / 4] |= uint64_t(frame.bytes[j]) << (24 - 8 * (j % 4));

  // Chunk sums in the spare bits, most significant nibble first
  for (uint32_t k = 0; k < chunks; ++k) {
    const uint16_t sum = chunk_sum(frame, k);
    for (uint32_t i = 0; i < 4; ++i) words[4 * k + 1 + i] |= uint64_t((sum >> (12 - 4 * i)) & 0xF) << 32;
  }
  return words;
}

std::vector<std::vector<uint8_t>> replay_segments(const HeldFrame& frame, uint32_t offset) {
  const std::vector<uint8_t>& held = frame.bytes;
  const size_t ip = load16(&held[12]) == kEtherTypeVlan ? 18 : 14;
  const bool ipv6 = load16(&held[ip - 2]) == kEtherTypeIpv6;
  const size_t ip_header = ipv6 ? 40 : size_t(held[ip] & 0x0F) * 4;
  const size_t tcp = frame.tcp_offset;
  const size_t tcp_header = frame.payload_offset - tcp;
  const size_t payload = frame.payload_length();
  const uint32_t chunks = frame.chunks();

  std::vector<std::vector<uint8_t>> segments;
  for (uint32_t k = 0; k < chunks; ++k) {
    const size_t first = kChunkBytes * k;
    const size_t chunk = std::min(kChunkBytes, payload - first);
    std::vector<uint8_t> segment(held.begin(), held.begin() + frame.payload_offset);
    segment.insert(segment.end(), held.begin() + long(frame.payload_offset + first),
                   held.begin() + long(frame.payload_offset + first + chunk));

    // IP header. An IPv6 payload length covers the extension headers kept ahead of the TCP header.
    uint64_t sum;
    if (ipv6) {
      store16(&segment[ip + 4], uint16_t(tcp - ip - ip_header + tcp_header + chunk));
      sum = add_words(0, &segment[ip + 8], 32) + 6 + (tcp_header + chunk);
    } else {
      store16(&segment[ip + 2], uint16_t(ip_header + tcp_header + chunk));
      store16(&segment[ip + 4], uint16_t(load16(&held[ip + 4]) + k));
      store16(&segment[ip + 10], 0);
      store16(&segment[ip + 10], uint16_t(~fold(add_words(0, &segment[ip], ip_header))));
      sum = add_words(0, &segment[ip + 12], 8) + 6 + (tcp_header + chunk);
    }

    // TCP header
    store32(&segment[tcp + 4], load32(&held[tcp + 4]) + uint32_t(first));
    if (held[tcp + 13] & kTcpAck) store32(&segment[tcp + 8], load32(&held[tcp + 8]) + offset);
    if (k + 1 < chunks) segment[tcp + 13] &= uint8_t(~kTcpPsh);
    store16(&segment[tcp + 16], 0);
    sum = add_words(sum, &segment[tcp], tcp_header);
    sum += chunk_sum(frame, k);
    store16(&segment[tcp + 16], uint16_t(~fold(sum)));
    segments.push_back(std::move(segment));
  }
  return segments;
}

void HoldStore::rebuild() {
  links_.assign(kHoldCells, 0);
  for (uint32_t c = 0; c < kHoldCells; ++c) links_[c] = uint16_t((c + 1) % kHoldCells);
  free_head_ = 0;
  free_tail_ = uint16_t(kHoldCells - 1);
  free_count_ = kHoldCells;
  in_use_.fill(0);
}

// The first cells of the free list are already linked in that order.
std::vector<uint16_t> HoldStore::take(uint32_t cells) {
  std::vector<uint16_t> taken;
  uint16_t cell = free_head_;
  for (uint32_t i = 0; i < cells; ++i) {
    taken.push_back(cell);
    cell = links_[cell];
  }
  free_head_ = cell;
  free_count_ -= cells;
  return taken;
}

// A returned run of cells joins the tail of the free list with one link write. An empty free
// list has no tail to link from, so the run's first cell becomes its head.
void HoldStore::give_back(int link, uint16_t first, uint16_t last, uint32_t cells) {
  if (free_count_ == 0)
    free_head_ = first;
  else
    links_[free_tail_] = first;
  free_tail_ = last;
  free_count_ += cells;
  in_use_[link] -= cells;
  statistics_.cells_freed += cells;
}

Admission HoldStore::admit(int link, HoldChain& chain, HeldFrame frame, uint32_t flow_limit, uint32_t quota,
                           bool rate_ok) {
  if (frame.length() > kHoldLengthLimit || frame.tcp_offset > kHoldTcpOffsetLimit) return Admission::RefusedLength;
  const uint32_t cells = hold_cells_for(frame.length());
  if (chain.count + cells > flow_limit) return Admission::RefusedFlow;
  if (!rate_ok) return Admission::RefusedRate;
  if (in_use_[link] + cells > quota) return Admission::RefusedQuota;
  if (free_count_ < cells) return Admission::RefusedCells;

  frame.cells = take(cells);
  in_use_[link] += cells;
  statistics_.cells_taken += cells;

  // Append: the chain stays circular, its tail naming its head
  const uint16_t first = frame.cells.front();
  const uint16_t last = frame.cells.back();
  if (chain.count == 0) {
    links_[last] = first;
  } else {
    links_[last] = links_[chain.tail];
    links_[chain.tail] = first;
  }
  chain.tail = last;
  chain.count += cells;
  chain.frames.push_back(std::move(frame));
  ++statistics_.frames_written;
  return Admission::Held;
}

HeldFrame HoldStore::pop(int link, HoldChain& chain) {
  HeldFrame frame = std::move(chain.frames.front());
  chain.frames.pop_front();
  const uint32_t cells = uint32_t(frame.cells.size());
  const uint16_t first = frame.cells.front();
  const uint16_t last = frame.cells.back();
  if (cells != chain.count) links_[chain.tail] = links_[last];
  chain.count -= cells;
  give_back(link, first, last, cells);
  ++statistics_.frames_replayed;
  return frame;
}

void HoldStore::free(int link, HoldChain& chain) {
  if (chain.count == 0) return;
  give_back(link, links_[chain.tail], chain.tail, chain.count);
  chain.count = 0;
  chain.frames.clear();
}

std::vector<uint16_t> HoldStore::chain_cells(const HoldChain& chain) const {
  std::vector<uint16_t> cells;
  if (chain.count == 0) return cells;
  uint16_t cell = links_[chain.tail];
  for (uint32_t i = 0; i < chain.count; ++i) {
    cells.push_back(cell);
    cell = links_[cell];
  }
  return cells;
}

}  // namespace erhu::detail
