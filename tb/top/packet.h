// Ethernet, IPv4, IPv6, TCP, UDP and ARP frames for the testbench
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace tb {

using Bytes = std::vector<uint8_t>;
using Mac = std::array<uint8_t, 6>;
using IpAddress = std::array<uint8_t, 16>;  // IPv4 in bytes 0 to 3

constexpr uint8_t FLAG_FIN = 0x01;
constexpr uint8_t FLAG_SYN = 0x02;
constexpr uint8_t FLAG_RST = 0x04;
constexpr uint8_t FLAG_PSH = 0x08;
constexpr uint8_t FLAG_ACK = 0x10;

constexpr uint16_t ETHERTYPE_IPV4 = 0x0800;
constexpr uint16_t ETHERTYPE_ARP = 0x0806;
constexpr uint16_t ETHERTYPE_VLAN = 0x8100;
constexpr uint16_t ETHERTYPE_IPV6 = 0x86DD;

constexpr size_t MINIMUM_FRAME = 60;  // without the FCS

IpAddress ipv4(uint8_t a, uint8_t b, uint8_t c, uint8_t d);
IpAddress ipv6(uint16_t first, uint16_t last);  // first:...:last, zeros between
Mac mac(uint8_t last, uint8_t first = 0x02);

// Fields of a TCP or UDP segment in an Ethernet frame
struct Segment {
  Mac destination{};
  Mac source{};
  bool vlan = false;
  uint16_t tci = 0;
  bool ipv6 = false;
  // IPv6 extension headers between the IPv6 header and TCP or UDP, each with its own next header
  // filled in; the IPv6 header's next header is then extension_type
  Bytes extensions;
  uint8_t extension_type = 0;
  IpAddress source_ip{};
  IpAddress destination_ip{};
  uint8_t protocol = 6;
  uint8_t tos = 0;
  uint8_t ttl = 64;
  uint16_t identification = 0;
  uint16_t fragment = 0x4000;  // flags and offset, DF set
  uint16_t source_port = 0;
  uint16_t destination_port = 0;
  uint32_t sequence = 0;
  uint32_t acknowledgment = 0;
  uint8_t flags = 0;
  uint16_t window = 0;
  int mss = -1;  // no MSS option when negative
  uint16_t urgent = 0;
  Bytes payload;

  // Filled in by parse
  size_t header_bytes = 0;       // Ethernet, VLAN, IP and TCP/UDP headers
  size_t ip_total = 0;           // IPv4 total length or IPv6 payload length plus 40
  size_t transport_start = 0;    // TCP or UDP header in the frame
  bool checksums_good = false;
};

Bytes build_segment(const Segment& segment);  // padded with zeros to 60 bytes, no FCS
// Hop-by-hop, routing and destination options headers at ip + 40 are followed while they lie in
// the frame; returns the start of what follows them and its next header
size_t skip_ipv6_options(const Bytes& frame, size_t ip, uint8_t& next_header);
bool parse_segment(const Bytes& frame, Segment& segment);
Bytes build_arp(const Mac& source, const IpAddress& sender, const IpAddress& target, bool reply, bool vlan = false,
                uint16_t tci = 0);
Bytes build_raw(const Mac& destination, const Mac& source, uint16_t ethertype, size_t length, uint32_t seed);

uint32_t ethernet_crc(const uint8_t* data, size_t length);

// IPv4 header and TCP/UDP checksums of an IPv4 or IPv6 frame; true when nothing is checked or all
// checked fields are correct
bool verify_checksums(const Bytes& frame, std::string& problem);

// Ones' complement sum, not yet folded, and its fold to 16 bits
uint32_t add_words(uint32_t sum, const uint8_t* data, size_t length);
uint16_t fold(uint32_t sum);

// Big-endian store into a frame already sized
void put16(Bytes& bytes, size_t at, uint16_t value);

std::string describe(const Bytes& frame);
std::string hex(const Bytes& frame, size_t from, size_t count);

}  // namespace tb
