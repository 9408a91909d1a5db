// Reference SipHash, CRC-32C, cookie and frame formats for the link controller unit tests
#pragma once
#include <cstddef>
#include <cstdint>
#include <vector>

namespace reference {

inline uint64_t rotate_left(uint64_t value, int amount) { return (value << amount) | (value >> (64 - amount)); }

inline uint64_t load_le64(const uint8_t *bytes) {
  uint64_t value = 0;
  for (int i = 7; i >= 0; i--) value = (value << 8) | bytes[i];
  return value;
}

// SipHash-2-4 as defined by its authors
inline uint64_t siphash24(const uint8_t key[16], const uint8_t *message, size_t length) {
  uint64_t k0 = load_le64(key), k1 = load_le64(key + 8);
  uint64_t v0 = 0x736f6d6570736575ULL ^ k0;
  uint64_t v1 = 0x646f72616e646f6dULL ^ k1;
  uint64_t v2 = 0x6c7967656e657261ULL ^ k0;
  uint64_t v3 = 0x7465646279746573ULL ^ k1;
  auto round = [&]() {
    v0 += v1; v1 = rotate_left(v1, 13); v1 ^= v0; v0 = rotate_left(v0, 32);
    v2 += v3; v3 = rotate_left(v3, 16); v3 ^= v2;
    v0 += v3; v3 = rotate_left(v3, 21); v3 ^= v0;
    v2 += v1; v1 = rotate_left(v1, 17); v1 ^= v2; v2 = rotate_left(v2, 32);
  };
  size_t whole = length - length % 8;
  for (size_t i = 0; i < whole; i += 8) {
    uint64_t m = load_le64(message + i);
    v3 ^= m; round(); round(); v0 ^= m;
  }
  uint64_t last = uint64_t(length) << 56;
  for (size_t i = 0; i < length % 8; i++) last |= uint64_t(message[whole + i]) << (8 * i);
  v3 ^= last; round(); round(); v0 ^= last;
  v2 ^= 0xff;
  round(); round(); round(); round();
  return v0 ^ v1 ^ v2 ^ v3;
}

// CRC-32C, reflected, initial and final value all ones
inline uint32_t crc32c(const uint8_t *bytes, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) {
    crc ^= bytes[i];
    for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ ((crc & 1) ? 0x82F63B78u : 0u);
  }
  return ~crc;
}

inline void put16(std::vector<uint8_t> &out, uint32_t value) {
  out.push_back(uint8_t(value >> 8));
  out.push_back(uint8_t(value));
}

inline void put32(std::vector<uint8_t> &out, uint32_t value) {
  put16(out, value >> 16);
  put16(out, value & 0xffff);
}

inline void put48(std::vector<uint8_t> &out, uint64_t value) {
  for (int shift = 40; shift >= 0; shift -= 8) out.push_back(uint8_t(value >> shift));
}

// An IPv4 flow has its addresses in the low 32 bits. An IPv6 flow (dual-stack variant) adds bits
// [127:32], most significant word first, and hashes and builds its frames in the IPv6 forms.
struct Flow {
  uint32_t client_addr, server_addr;
  uint16_t client_port, server_port;
  uint32_t client_upper[3] = {0, 0, 0};
  uint32_t server_upper[3] = {0, 0, 0};
  bool ipv6 = false;
};

inline void put_address(std::vector<uint8_t> &out, const uint32_t upper[3], uint32_t low, bool ipv6) {
  if (ipv6)
    for (int i = 0; i < 3; i++) put32(out, upper[i]);
  put32(out, low);
}

// Tuple hash H over client address, server address, client port, server port: 12 or 36 bytes
inline uint32_t tuple_hash(const Flow &flow) {
  std::vector<uint8_t> bytes;
  put_address(bytes, flow.client_upper, flow.client_addr, flow.ipv6);
  put_address(bytes, flow.server_upper, flow.server_addr, flow.ipv6);
  put16(bytes, flow.client_port);
  put16(bytes, flow.server_port);
  return crc32c(bytes.data(), bytes.size());
}

inline int neighbour_index(uint64_t destination_mac, uint64_t source_mac, bool vlan_valid, uint16_t tci) {
  std::vector<uint8_t> bytes;
  put48(bytes, destination_mac);
  put48(bytes, source_mac);
  put16(bytes, vlan_valid ? tci : 0);
  return crc32c(bytes.data(), bytes.size()) & 0x1ff;
}

// Key registers KEY_0 to KEY_3; SipHash key byte i is bits [8i+7:8i] of {KEY_3, ..., KEY_0}
struct Key {
  uint32_t words[4];
  void bytes(uint8_t out[16]) const {
    for (int i = 0; i < 16; i++) out[i] = uint8_t(words[i / 4] >> (8 * (i % 4)));
  }
};

inline uint32_t cookie(const Key &key, int key_id, const Flow &flow, uint32_t client_isn, uint32_t counter,
                       int mss_index) {
  std::vector<uint8_t> message;
  put_address(message, flow.client_upper, flow.client_addr, flow.ipv6);
  put_address(message, flow.server_upper, flow.server_addr, flow.ipv6);
  put16(message, flow.client_port);
  put16(message, flow.server_port);
  put32(message, client_isn);
  put32(message, counter);
  message.push_back(uint8_t((key_id << 2) | mss_index));
  message.push_back(0);
  message.push_back(0);
  message.push_back(0);
  uint8_t key_bytes[16];
  key.bytes(key_bytes);
  uint64_t hash = siphash24(key_bytes, message.data(), message.size());
  return ((counter & 3u) << 30) | (uint32_t(key_id) << 29) | (uint32_t(mss_index) << 27) |
         uint32_t(hash & 0x7ffffff);
}

inline uint16_t internet_checksum(const std::vector<uint8_t> &bytes) {
  uint32_t sum = 0;
  for (size_t i = 0; i < bytes.size(); i += 2) {
    uint32_t high = bytes[i];
    uint32_t low = i + 1 < bytes.size() ? bytes[i + 1] : 0;
    sum += (high << 8) | low;
  }
  while (sum >> 16) sum = (sum & 0xffff) + (sum >> 16);
  return uint16_t(~sum);
}

struct FrameFields {
  uint64_t destination_mac, source_mac;
  bool vlan_valid;
  uint16_t vlan_tci;
  uint32_t source_addr, destination_addr;
  uint16_t source_port, destination_port;
  uint32_t sequence, acknowledgment;
  uint8_t flags;
  uint16_t window;
  int mss;  // -1 without the option
  bool ipv6 = false;
  uint32_t source_upper[3] = {0, 0, 0};
  uint32_t destination_upper[3] = {0, 0, 0};
};

// IPv4 or IPv6 TCP frame from the destination MAC to the last TCP byte, unpadded, without FCS.
// The IPv6 header has traffic class and flow label 0, next header 6 and hop limit 64.
inline std::vector<uint8_t> frame(const FrameFields &f) {
  std::vector<uint8_t> tcp;
  put16(tcp, f.source_port);
  put16(tcp, f.destination_port);
  put32(tcp, f.sequence);
  put32(tcp, f.acknowledgment);
  int data_offset = f.mss >= 0 ? 6 : 5;
  tcp.push_back(uint8_t(data_offset << 4));
  tcp.push_back(f.flags);
  put16(tcp, f.window);
  put16(tcp, 0);
  put16(tcp, 0);
  if (f.mss >= 0) {
    tcp.push_back(2);
    tcp.push_back(4);
    put16(tcp, uint32_t(f.mss));
  }

  std::vector<uint8_t> pseudo;
  put_address(pseudo, f.source_upper, f.source_addr, f.ipv6);
  put_address(pseudo, f.destination_upper, f.destination_addr, f.ipv6);
  if (f.ipv6) {
    put32(pseudo, uint32_t(tcp.size()));
    put32(pseudo, 6);
  } else {
    pseudo.push_back(0);
    pseudo.push_back(6);
    put16(pseudo, uint32_t(tcp.size()));
  }
  pseudo.insert(pseudo.end(), tcp.begin(), tcp.end());
  uint16_t tcp_checksum = internet_checksum(pseudo);
  tcp[16] = uint8_t(tcp_checksum >> 8);
  tcp[17] = uint8_t(tcp_checksum);

  std::vector<uint8_t> ip;
  if (f.ipv6) {
    put32(ip, 0x60000000u);
    put16(ip, uint32_t(tcp.size()));
    ip.push_back(6);
    ip.push_back(64);
    put_address(ip, f.source_upper, f.source_addr, true);
    put_address(ip, f.destination_upper, f.destination_addr, true);
  } else {
    ip.push_back(0x45);
    ip.push_back(0x00);
    put16(ip, uint32_t(20 + tcp.size()));
    put16(ip, 0);
    put16(ip, 0x4000);
    ip.push_back(64);
    ip.push_back(6);
    put16(ip, 0);
    put32(ip, f.source_addr);
    put32(ip, f.destination_addr);
    uint16_t ip_checksum = internet_checksum(ip);
    ip[10] = uint8_t(ip_checksum >> 8);
    ip[11] = uint8_t(ip_checksum);
  }

  std::vector<uint8_t> out;
  put48(out, f.destination_mac);
  put48(out, f.source_mac);
  if (f.vlan_valid) {
    put16(out, 0x8100);
    put16(out, f.vlan_tci);
  }
  put16(out, f.ipv6 ? 0x86dd : 0x0800);
  out.insert(out.end(), ip.begin(), ip.end());
  out.insert(out.end(), tcp.begin(), tcp.end());
  return out;
}

}  // namespace reference
