// Frame building and parsing
#include "frames.h"

#include <algorithm>

#include "checksum.h"

namespace erhu {

using detail::add_words;
using detail::fold;
using detail::load16;
using detail::load32;
using detail::store16;
using detail::store32;

MacAddress mac_address(uint64_t value) {
  MacAddress mac{};
  for (int i = 0; i < 6; ++i) mac[i] = uint8_t(value >> (40 - 8 * i));
  return mac;
}

IpAddress ipv4_address(uint32_t value) {
  IpAddress address{};
  store32(&address[12], value);
  return address;
}

IpAddress ipv6_address(const std::array<uint16_t, 8>& groups) {
  IpAddress address{};
  for (int i = 0; i < 8; ++i) store16(&address[2 * i], groups[i]);
  return address;
}

uint32_t ipv4_value(const IpAddress& address) { return load32(&address[12]); }

namespace {

void append16(std::vector<uint8_t>& bytes, uint16_t value) {
  bytes.push_back(uint8_t(value >> 8));
  bytes.push_back(uint8_t(value));
}

void append_ethernet(std::vector<uint8_t>& bytes, const MacAddress& destination, const MacAddress& source,
                     bool vlan_valid, uint16_t vlan_tci, uint16_t ether_type) {
  bytes.insert(bytes.end(), destination.begin(), destination.end());
  bytes.insert(bytes.end(), source.begin(), source.end());
  if (vlan_valid) {
    append16(bytes, kEtherTypeVlan);
    append16(bytes, vlan_tci);
  }
  append16(bytes, ether_type);
}

// Pseudo-header sum of RFC 793 and RFC 8200
uint64_t pseudo_header_sum(bool ipv6, const uint8_t* source, const uint8_t* destination, uint32_t tcp_length) {
  uint64_t sum = 0;
  if (ipv6) {
    sum = add_words(sum, source, 16);
    sum = add_words(sum, destination, 16);
    sum += tcp_length >> 16;
    sum += tcp_length & 0xFFFF;
  } else {
    sum = add_words(sum, source, 4);
    sum = add_words(sum, destination, 4);
    sum += tcp_length;
  }
  return sum + 6;
}

}  // namespace

Frame build_tcp_frame(const TcpFields& fields, size_t minimum_length) {
  // TCP header and payload
  std::vector<uint8_t> options;
  if (fields.mss_valid) {
    options = {2, 4, uint8_t(fields.mss >> 8), uint8_t(fields.mss)};
  }
  options.insert(options.end(), fields.extra_options.begin(), fields.extra_options.end());
  while (options.size() % 4) options.push_back(0);

  std::vector<uint8_t> tcp;
  append16(tcp, fields.source_port);
  append16(tcp, fields.destination_port);
  tcp.resize(12);
  store32(&tcp[4], fields.sequence_number);
  store32(&tcp[8], fields.acknowledgment_number);
  tcp.push_back(uint8_t(((20 + options.size()) / 4) << 4));
  tcp.push_back(fields.flags);
  append16(tcp, fields.window);
  append16(tcp, 0);
  append16(tcp, fields.urgent_pointer);
  tcp.insert(tcp.end(), options.begin(), options.end());
  tcp.insert(tcp.end(), fields.payload.begin(), fields.payload.end());

  const uint8_t* source = fields.ipv6 ? fields.source_address.data() : &fields.source_address[12];
  const uint8_t* destination = fields.ipv6 ? fields.destination_address.data() : &fields.destination_address[12];
  uint64_t sum = pseudo_header_sum(fields.ipv6, source, destination, uint32_t(tcp.size()));
  sum = add_words(sum, tcp.data(), tcp.size());
  store16(&tcp[16], uint16_t(~fold(sum)));

  // Ethernet and IP headers
  Frame frame;
  std::vector<uint8_t>& bytes = frame.bytes;
  append_ethernet(bytes, fields.destination_mac, fields.source_mac, fields.vlan_valid, fields.vlan_tci,
                  fields.ipv6 ? kEtherTypeIpv6 : kEtherTypeIpv4);
  if (fields.ipv6) {
    bytes.push_back(uint8_t(0x60 | fields.tos >> 4));
    bytes.push_back(uint8_t(fields.tos << 4));
    append16(bytes, 0);
    append16(bytes, uint16_t(tcp.size()));
    bytes.push_back(6);
    bytes.push_back(fields.ttl);
    bytes.insert(bytes.end(), fields.source_address.begin(), fields.source_address.end());
    bytes.insert(bytes.end(), fields.destination_address.begin(), fields.destination_address.end());
  } else {
    const size_t ip_start = bytes.size();
    bytes.push_back(0x45);
    bytes.push_back(fields.tos);
    append16(bytes, uint16_t(20 + tcp.size()));
    append16(bytes, fields.identification);
    append16(bytes, fields.fragment);
    bytes.push_back(fields.ttl);
    bytes.push_back(6);
    append16(bytes, 0);
    bytes.insert(bytes.end(), source, source + 4);
    bytes.insert(bytes.end(), destination, destination + 4);
    store16(&bytes[ip_start + 10], uint16_t(~fold(add_words(0, &bytes[ip_start], 20))));
  }
  bytes.insert(bytes.end(), tcp.begin(), tcp.end());
  if (bytes.size() < minimum_length) bytes.resize(minimum_length, 0);
  return frame;
}

Frame build_ethernet_frame(const MacAddress& destination, const MacAddress& source, bool vlan_valid,
                           uint16_t vlan_tci, uint16_t ether_type, const std::vector<uint8_t>& payload) {
  Frame frame;
  append_ethernet(frame.bytes, destination, source, vlan_valid, vlan_tci, ether_type);
  frame.bytes.insert(frame.bytes.end(), payload.begin(), payload.end());
  return frame;
}

std::optional<ParsedTcpFrame> parse_tcp_frame(const Frame& frame) {
  const std::vector<uint8_t>& bytes = frame.bytes;
  ParsedTcpFrame parsed;
  TcpFields& fields = parsed.fields;
  if (bytes.size() < 14) return std::nullopt;
  std::copy(bytes.begin(), bytes.begin() + 6, fields.destination_mac.begin());
  std::copy(bytes.begin() + 6, bytes.begin() + 12, fields.source_mac.begin());
  size_t offset = 12;
  uint16_t ether_type = load16(&bytes[offset]);
  if (ether_type == kEtherTypeVlan) {
    if (bytes.size() < 18) return std::nullopt;
    fields.vlan_valid = true;
    fields.vlan_tci = load16(&bytes[14]);
    offset = 16;
    ether_type = load16(&bytes[offset]);
  }
  offset += 2;

  // IP header
  size_t tcp_start = 0;
  size_t datagram_end = 0;
  if (ether_type == kEtherTypeIpv4) {
    if (bytes.size() < offset + 20 || bytes[offset] >> 4 != 4) return std::nullopt;
    const size_t header_length = size_t(bytes[offset] & 0x0F) * 4;
    const size_t total_length = load16(&bytes[offset + 2]);
    if (header_length < 20 || bytes[offset + 9] != 6 || total_length < header_length) return std::nullopt;
    if (offset + total_length > bytes.size()) return std::nullopt;
    fields.tos = bytes[offset + 1];
    fields.identification = load16(&bytes[offset + 4]);
    fields.fragment = load16(&bytes[offset + 6]);
    fields.ttl = bytes[offset + 8];
    std::copy(&bytes[offset + 12], &bytes[offset + 16], &fields.source_address[12]);
    std::copy(&bytes[offset + 16], &bytes[offset + 20], &fields.destination_address[12]);
    parsed.ip_checksum_ok = fold(add_words(0, &bytes[offset], header_length)) == 0xFFFF;
    tcp_start = offset + header_length;
    datagram_end = offset + total_length;
  } else if (ether_type == kEtherTypeIpv6) {
    if (bytes.size() < offset + 40 || bytes[offset] >> 4 != 6 || bytes[offset + 6] != 6) return std::nullopt;
    fields.ipv6 = true;
    fields.tos = uint8_t((bytes[offset] & 0x0F) << 4 | bytes[offset + 1] >> 4);
    fields.ttl = bytes[offset + 7];
    std::copy(&bytes[offset + 8], &bytes[offset + 24], fields.source_address.begin());
    std::copy(&bytes[offset + 24], &bytes[offset + 40], fields.destination_address.begin());
    tcp_start = offset + 40;
    datagram_end = tcp_start + load16(&bytes[offset + 4]);
    if (datagram_end > bytes.size()) return std::nullopt;
  } else {
    return std::nullopt;
  }

  // TCP header
  if (tcp_start + 20 > datagram_end) return std::nullopt;
  const uint8_t* tcp = &bytes[tcp_start];
  const size_t tcp_header_length = size_t(tcp[12] >> 4) * 4;
  if (tcp_header_length < 20 || tcp_start + tcp_header_length > datagram_end) return std::nullopt;
  fields.source_port = load16(tcp);
  fields.destination_port = load16(tcp + 2);
  fields.sequence_number = load32(tcp + 4);
  fields.acknowledgment_number = load32(tcp + 8);
  fields.flags = tcp[13];
  fields.window = load16(tcp + 14);
  parsed.tcp_checksum = load16(tcp + 16);
  fields.urgent_pointer = load16(tcp + 18);

  // Options: the first MSS option is taken, the rest kept as they are
  size_t option = 20;
  bool mss_taken = false;
  while (option < tcp_header_length) {
    const uint8_t kind = tcp[option];
    if (kind == 0) break;
    if (kind == 1) {
      fields.extra_options.push_back(1);
      ++option;
      continue;
    }
    if (option + 1 >= tcp_header_length) break;
    const uint8_t length = tcp[option + 1];
    if (length < 2 || option + length > tcp_header_length) break;
    if (kind == 2 && length == 4 && !mss_taken) {
      fields.mss_valid = true;
      fields.mss = load16(tcp + option + 2);
      mss_taken = true;
    } else {
      fields.extra_options.insert(fields.extra_options.end(), tcp + option, tcp + option + length);
    }
    option += length;
  }
  fields.payload.assign(bytes.begin() + long(tcp_start + tcp_header_length), bytes.begin() + long(datagram_end));

  const uint8_t* source = fields.ipv6 ? fields.source_address.data() : &fields.source_address[12];
  const uint8_t* destination = fields.ipv6 ? fields.destination_address.data() : &fields.destination_address[12];
  const uint32_t tcp_length = uint32_t(datagram_end - tcp_start);
  uint64_t sum = pseudo_header_sum(fields.ipv6, source, destination, tcp_length);
  sum = add_words(sum, tcp, tcp_length);
  parsed.tcp_checksum_ok = fold(sum) == 0xFFFF;
  parsed.header_length = tcp_start + tcp_header_length;
  parsed.trailing_bytes = bytes.size() - datagram_end;
  return parsed;
}

}  // namespace erhu
