// Frame building and parsing for tests and the flow model
#pragma once

#include <array>
#include <cstdint>
#include <optional>
#include <vector>

#include "flow_model.h"

namespace erhu {

using MacAddress = std::array<uint8_t, 6>;

// Network byte order. An IPv4 address sits in bytes 12 to 15 with the rest zero,
// as in the low 32 bits of the canonical tuple.
using IpAddress = std::array<uint8_t, 16>;

MacAddress mac_address(uint64_t value);
IpAddress ipv4_address(uint32_t value);
IpAddress ipv6_address(const std::array<uint16_t, 8>& groups);
uint32_t ipv4_value(const IpAddress& address);

constexpr uint8_t kTcpFin = 0x01;
constexpr uint8_t kTcpSyn = 0x02;
constexpr uint8_t kTcpRst = 0x04;
constexpr uint8_t kTcpPsh = 0x08;
constexpr uint8_t kTcpAck = 0x10;

constexpr uint16_t kEtherTypeIpv4 = 0x0800;
constexpr uint16_t kEtherTypeIpv6 = 0x86DD;
constexpr uint16_t kEtherTypeVlan = 0x8100;

struct TcpFields {
  MacAddress destination_mac{};
  MacAddress source_mac{};
  bool vlan_valid = false;
  uint16_t vlan_tci = 0;
  bool ipv6 = false;
  IpAddress source_address{};
  IpAddress destination_address{};
  uint16_t source_port = 0;
  uint16_t destination_port = 0;
  uint32_t sequence_number = 0;
  uint32_t acknowledgment_number = 0;
  uint8_t flags = 0;
  uint16_t window = 0;
  bool mss_valid = false;
  uint16_t mss = 0;
  std::vector<uint8_t> extra_options;  // after the MSS option, padded with zero bytes to a word
  std::vector<uint8_t> payload;

  // Less common header fields
  uint8_t tos = 0;               // IPv4 TOS, IPv6 traffic class
  uint16_t identification = 0;   // IPv4 only
  uint16_t fragment = 0x4000;    // IPv4 flags and fragment offset, DF by default
  uint8_t ttl = 64;              // IPv4 TTL, IPv6 hop limit
  uint16_t urgent_pointer = 0;
};

// Builds the frame with correct IPv4 header and TCP checksums. Zero bytes are
// appended up to minimum_length (60 for frames built by the proxy).
Frame build_tcp_frame(const TcpFields& fields, size_t minimum_length = 0);

// A frame of any EtherType, for bridging tests.
Frame build_ethernet_frame(const MacAddress& destination, const MacAddress& source, bool vlan_valid,
                           uint16_t vlan_tci, uint16_t ether_type, const std::vector<uint8_t>& payload);

struct ParsedTcpFrame {
  TcpFields fields;
  bool ip_checksum_ok = true;   // always true for IPv6
  bool tcp_checksum_ok = false;
  size_t header_length = 0;     // Ethernet, IP and TCP headers
  size_t trailing_bytes = 0;    // bytes after the IP datagram (padding)
  uint16_t tcp_checksum = 0;
};

// Parses an Ethernet II or 802.1Q frame carrying IPv4 or IPv6 and TCP. Returns
// nothing for any other frame or a header that ends beyond the frame.
std::optional<ParsedTcpFrame> parse_tcp_frame(const Frame& frame);

}  // namespace erhu
