// A replayed IPv6 segment against its held frame, field by field as the replay table gives it
#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

namespace ipv6_segment_check {

inline uint32_t load16(const std::vector<uint8_t> &bytes, size_t at) { return uint32_t(bytes[at]) << 8 | bytes[at + 1]; }

inline uint32_t load32(const std::vector<uint8_t> &bytes, size_t at) {
  return load16(bytes, at) << 16 | load16(bytes, at + 2);
}

// Segment k of the held frame (destination MAC to the last payload byte), whose TCP header starts
// at tcp and payload at payload_offset, with the acknowledgment shifted by delta. Returns an empty
// string, or the first field that differs.
inline std::string check(const std::vector<uint8_t> &held, size_t tcp, size_t payload_offset, size_t k,
                         uint32_t delta, const std::vector<uint8_t> &segment) {
  char text[160];
  const size_t ip = load16(held, 12) == 0x8100 ? 18 : 14;
  const size_t payload = held.size() - payload_offset;
  const size_t chunks = (payload + 127) / 128;
  const size_t first = 128 * k;
  const size_t chunk = payload - first < 128 ? payload - first : 128;
  if (load16(held, ip - 2) != 0x86dd) return "the held frame is not IPv6";
  if (segment.size() != payload_offset + chunk) {
    std::snprintf(text, sizeof text, "segment %zu has %zu bytes, %zu expected", k, segment.size(),
                  payload_offset + chunk);
    return text;
  }

  // Headers and extension headers copied, the payload length and the TCP fields of the table
  const size_t payload_length = (tcp - ip - 40) + (payload_offset - tcp) + chunk;
  if (load16(segment, ip + 4) != payload_length) {
    std::snprintf(text, sizeof text, "segment %zu IPv6 payload length %u, %zu expected", k, load16(segment, ip + 4),
                  payload_length);
    return text;
  }
  for (size_t i = 0; i < payload_offset; ++i) {
    if (i >= ip + 4 && i < ip + 6) continue;
    if (i >= tcp + 4 && i < tcp + 12) continue;
    if (i == tcp + 13 || i == tcp + 16 || i == tcp + 17) continue;
    if (segment[i] != held[i]) {
      std::snprintf(text, sizeof text, "segment %zu byte %zu is %02x, the held frame's %02x", k, i, segment[i], held[i]);
      return text;
    }
  }
  if (load32(segment, tcp + 4) != uint32_t(load32(held, tcp + 4) + first)) return "sequence number";
  const bool ack = held[tcp + 13] & 0x10;
  if (load32(segment, tcp + 8) != (ack ? uint32_t(load32(held, tcp + 8) + delta) : load32(held, tcp + 8)))
    return "acknowledgment number";
  const uint8_t flags = k + 1 < chunks ? uint8_t(held[tcp + 13] & ~0x08) : held[tcp + 13];
  if (segment[tcp + 13] != flags) return "TCP flags";
  for (size_t i = 0; i < chunk; ++i)
    if (segment[payload_offset + i] != held[payload_offset + first + i]) return "payload";

  // TCP checksum over the RFC 8200 pseudo-header: addresses, upper-layer length, next header 6
  uint64_t sum = 0;
  for (size_t i = ip + 8; i < ip + 40; i += 2) sum += load16(segment, i);
  const size_t upper = segment.size() - tcp;
  sum += (upper >> 16) + (upper & 0xffff) + 6;
  for (size_t i = tcp; i < segment.size(); i += 2)
    sum += i + 1 < segment.size() ? load16(segment, i) : uint32_t(segment[i]) << 8;
  while (sum >> 16) sum = (sum & 0xffff) + (sum >> 16);
  if (sum != 0xffff) {
    std::snprintf(text, sizeof text, "segment %zu TCP checksum %04x does not verify", k, load16(segment, tcp + 16));
    return text;
  }
  return "";
}

}  // namespace ipv6_segment_check
