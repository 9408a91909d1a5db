// Ethernet, IPv4, IPv6, TCP, UDP and ARP frames for the testbench
#include "packet.h"

#include <cstdio>

namespace tb {

namespace {

void put16(Bytes& out, uint16_t value) {
  out.push_back(value >> 8);
  out.push_back(value & 0xFF);
}

void put32(Bytes& out, uint32_t value) {
  put16(out, value >> 16);
  put16(out, value & 0xFFFF);
}

uint16_t get16(const Bytes& in, size_t at) { return uint16_t(in[at] << 8 | in[at + 1]); }

uint32_t get32(const Bytes& in, size_t at) { return uint32_t(get16(in, at)) << 16 | get16(in, at + 2); }

}  // namespace

uint32_t add_words(uint32_t sum, const uint8_t* data, size_t length) {
  for (size_t i = 0; i + 1 < length; i += 2) sum += uint32_t(data[i] << 8 | data[i + 1]);
  if (length & 1) sum += uint32_t(data[length - 1] << 8);
  return sum;
}

uint16_t fold(uint32_t sum) {
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(sum);
}

void put16(Bytes& bytes, size_t at, uint16_t value) {
  bytes[at] = uint8_t(value >> 8);
  bytes[at + 1] = uint8_t(value);
}

namespace {

void put_ethernet(Bytes& out, const Mac& destination, const Mac& source, bool vlan, uint16_t tci, uint16_t type) {
  out.insert(out.end(), destination.begin(), destination.end());
  out.insert(out.end(), source.begin(), source.end());
  if (vlan) {
    put16(out, ETHERTYPE_VLAN);
    put16(out, tci);
  }
  put16(out, type);
}

void pad(Bytes& frame) {
  if (frame.size() < MINIMUM_FRAME) frame.resize(MINIMUM_FRAME, 0);
}

}  // namespace

IpAddress ipv4(uint8_t a, uint8_t b, uint8_t c, uint8_t d) {
  IpAddress address{};
  address[0] = a;
  address[1] = b;
  address[2] = c;
  address[3] = d;
  return address;
}

IpAddress ipv6(uint16_t first, uint16_t last) {
  IpAddress address{};
  address[0] = first >> 8;
  address[1] = first & 0xFF;
  address[14] = last >> 8;
  address[15] = last & 0xFF;
  return address;
}

Mac mac(uint8_t last, uint8_t first) { return Mac{first, 0x00, 0x5E, 0x10, 0x00, last}; }

uint32_t ethernet_crc(const uint8_t* data, size_t length) {
  static uint32_t table[256];
  static bool ready = false;
  if (!ready) {
    for (uint32_t i = 0; i < 256; ++i) {
      uint32_t c = i;
      for (int k = 0; k < 8; ++k) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
      table[i] = c;
    }
    ready = true;
  }
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; ++i) crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
  return crc ^ 0xFFFFFFFFu;
}

Bytes build_segment(const Segment& s) {
  Bytes transport;
  if (s.protocol == 6) {
    Bytes options;
    if (s.mss >= 0) {
      options = {2, 4, uint8_t(s.mss >> 8), uint8_t(s.mss & 0xFF)};
    }
    while (options.size() % 4) options.push_back(0);
    size_t header = 20 + options.size();
    put16(transport, s.source_port);
    put16(transport, s.destination_port);
    put32(transport, s.sequence);
    put32(transport, s.acknowledgment);
    transport.push_back(uint8_t((header / 4) << 4));
    transport.push_back(s.flags);
    put16(transport, s.window);
    put16(transport, 0);
    put16(transport, s.urgent);
    transport.insert(transport.end(), options.begin(), options.end());
  } else {
    put16(transport, s.source_port);
    put16(transport, s.destination_port);
    put16(transport, uint16_t(8 + s.payload.size()));
    put16(transport, 0);
  }
  transport.insert(transport.end(), s.payload.begin(), s.payload.end());

  // Transport checksum over the pseudo header
  uint32_t sum = 0;
  if (s.ipv6) {
    sum = add_words(sum, s.source_ip.data(), 16);
    sum = add_words(sum, s.destination_ip.data(), 16);
    sum += uint32_t(transport.size() >> 16) + uint32_t(transport.size() & 0xFFFF);
    sum += s.protocol;
  } else {
    sum = add_words(sum, s.source_ip.data(), 4);
    sum = add_words(sum, s.destination_ip.data(), 4);
    sum += s.protocol;
    sum += uint32_t(transport.size());
  }
  sum = add_words(sum, transport.data(), transport.size());
  uint16_t checksum = uint16_t(~fold(sum));
  if (s.protocol == 17 && checksum == 0) checksum = 0xFFFF;
  size_t at = s.protocol == 6 ? 16 : 6;
  transport[at] = checksum >> 8;
  transport[at + 1] = checksum & 0xFF;

  Bytes frame;
  put_ethernet(frame, s.destination, s.source, s.vlan, s.tci, s.ipv6 ? ETHERTYPE_IPV6 : ETHERTYPE_IPV4);
  if (s.ipv6) {
    put32(frame, 0x60000000u | uint32_t(s.tos) << 20);
    put16(frame, uint16_t(s.extensions.size() + transport.size()));
    frame.push_back(s.extensions.empty() ? s.protocol : s.extension_type);
    frame.push_back(s.ttl);
    frame.insert(frame.end(), s.source_ip.begin(), s.source_ip.end());
    frame.insert(frame.end(), s.destination_ip.begin(), s.destination_ip.end());
    frame.insert(frame.end(), s.extensions.begin(), s.extensions.end());
  } else {
    size_t start = frame.size();
    frame.push_back(0x45);
    frame.push_back(s.tos);
    put16(frame, uint16_t(20 + transport.size()));
    put16(frame, s.identification);
    put16(frame, s.fragment);
    frame.push_back(s.ttl);
    frame.push_back(s.protocol);
    put16(frame, 0);
    frame.insert(frame.end(), s.source_ip.begin(), s.source_ip.begin() + 4);
    frame.insert(frame.end(), s.destination_ip.begin(), s.destination_ip.begin() + 4);
    uint16_t header_checksum = uint16_t(~fold(add_words(0, frame.data() + start, 20)));
    frame[start + 10] = header_checksum >> 8;
    frame[start + 11] = header_checksum & 0xFF;
  }
  frame.insert(frame.end(), transport.begin(), transport.end());
  pad(frame);
  return frame;
}

size_t skip_ipv6_options(const Bytes& frame, size_t ip, uint8_t& next_header) {
  next_header = frame[ip + 6];
  size_t at = ip + 40;
  while ((next_header == 0 || next_header == 43 || next_header == 60) && at + 2 <= frame.size()) {
    next_header = frame[at];
    at += (size_t(frame[at + 1]) + 1) * 8;
  }
  return at;
}

bool parse_segment(const Bytes& f, Segment& s) {
  s = Segment{};
  if (f.size() < 14) return false;
  std::copy(f.begin(), f.begin() + 6, s.destination.begin());
  std::copy(f.begin() + 6, f.begin() + 12, s.source.begin());
  size_t at = 12;
  uint16_t type = get16(f, at);
  if (type == ETHERTYPE_VLAN) {
    if (f.size() < 18) return false;
    s.vlan = true;
    s.tci = get16(f, 14);
    at = 16;
    type = get16(f, at);
  }
  at += 2;
  size_t transport_at = 0, transport_length = 0;
  if (type == ETHERTYPE_IPV4) {
    if (f.size() < at + 20 || (f[at] >> 4) != 4) return false;
    size_t ihl = size_t(f[at] & 0x0F) * 4;
    s.tos = f[at + 1];
    s.ip_total = get16(f, at + 2);
    s.identification = get16(f, at + 4);
    s.fragment = get16(f, at + 6);
    s.ttl = f[at + 8];
    s.protocol = f[at + 9];
    std::copy(f.begin() + at + 12, f.begin() + at + 16, s.source_ip.begin());
    std::copy(f.begin() + at + 16, f.begin() + at + 20, s.destination_ip.begin());
    if (ihl < 20 || s.ip_total < ihl || f.size() < at + s.ip_total) return false;
    transport_at = at + ihl;
    transport_length = s.ip_total - ihl;
  } else if (type == ETHERTYPE_IPV6) {
    if (f.size() < at + 40) return false;
    s.ipv6 = true;
    s.ip_total = size_t(get16(f, at + 4)) + 40;
    s.ttl = f[at + 7];
    std::copy(f.begin() + at + 8, f.begin() + at + 24, s.source_ip.begin());
    std::copy(f.begin() + at + 24, f.begin() + at + 40, s.destination_ip.begin());
    if (f.size() < at + s.ip_total) return false;
    transport_at = skip_ipv6_options(f, at, s.protocol);
    if (transport_at > at + s.ip_total) return false;
    if (transport_at > at + 40) {
      s.extension_type = f[at + 6];
      s.extensions.assign(f.begin() + long(at + 40), f.begin() + long(transport_at));
    }
    transport_length = at + s.ip_total - transport_at;
  } else {
    return false;
  }
  s.transport_start = transport_at;
  if (s.protocol == 6) {
    if (transport_length < 20) return false;
    s.source_port = get16(f, transport_at);
    s.destination_port = get16(f, transport_at + 2);
    s.sequence = get32(f, transport_at + 4);
    s.acknowledgment = get32(f, transport_at + 8);
    size_t header = size_t(f[transport_at + 12] >> 4) * 4;
    s.flags = f[transport_at + 13];
    s.window = get16(f, transport_at + 14);
    s.urgent = get16(f, transport_at + 18);
    if (header < 20 || header > transport_length) return false;
    for (size_t o = transport_at + 20; o < transport_at + header;) {
      uint8_t kind = f[o];
      if (kind == 0) break;
      if (kind == 1) {
        ++o;
        continue;
      }
      if (o + 1 >= transport_at + header) break;
      uint8_t length = f[o + 1];
      if (length < 2) break;
      if (kind == 2 && length == 4) s.mss = get16(f, o + 2);
      o += length;
    }
    s.header_bytes = transport_at + header;
    s.payload.assign(f.begin() + transport_at + header, f.begin() + transport_at + transport_length);
  } else if (s.protocol == 17) {
    if (transport_length < 8) return false;
    s.source_port = get16(f, transport_at);
    s.destination_port = get16(f, transport_at + 2);
    s.header_bytes = transport_at + 8;
    s.payload.assign(f.begin() + transport_at + 8, f.begin() + transport_at + transport_length);
  } else {
    return false;
  }
  std::string problem;
  s.checksums_good = verify_checksums(f, problem);
  return true;
}

Bytes build_arp(const Mac& source, const IpAddress& sender, const IpAddress& target, bool reply, bool vlan,
                uint16_t tci) {
  Bytes frame;
  Mac broadcast{0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
  put_ethernet(frame, broadcast, source, vlan, tci, ETHERTYPE_ARP);
  put16(frame, 1);
  put16(frame, ETHERTYPE_IPV4);
  frame.push_back(6);
  frame.push_back(4);
  put16(frame, reply ? 2 : 1);
  frame.insert(frame.end(), source.begin(), source.end());
  frame.insert(frame.end(), sender.begin(), sender.begin() + 4);
  for (int i = 0; i < 6; ++i) frame.push_back(0);
  frame.insert(frame.end(), target.begin(), target.begin() + 4);
  pad(frame);
  return frame;
}

Bytes build_raw(const Mac& destination, const Mac& source, uint16_t ethertype, size_t length, uint32_t seed) {
  Bytes frame;
  put_ethernet(frame, destination, source, false, 0, ethertype);
  uint32_t state = seed * 2654435761u + 1;
  while (frame.size() < length) {
    state = state * 1664525u + 1013904223u;
    frame.push_back(uint8_t(state >> 24));
  }
  pad(frame);
  return frame;
}

bool verify_checksums(const Bytes& f, std::string& problem) {
  if (f.size() < 14) return true;
  size_t at = 12;
  uint16_t type = get16(f, at);
  if (type == ETHERTYPE_VLAN) {
    if (f.size() < 18) return true;
    at = 16;
    type = get16(f, at);
  }
  at += 2;
  uint8_t protocol;
  size_t transport_at, transport_length;
  uint32_t pseudo = 0;
  if (type == ETHERTYPE_IPV4) {
    if (f.size() < at + 20 || (f[at] >> 4) != 4) return true;
    size_t ihl = size_t(f[at] & 0x0F) * 4;
    size_t total = get16(f, at + 2);
    if (ihl < 20 || total < ihl || f.size() < at + total) return true;
    if (fold(add_words(0, f.data() + at, ihl)) != 0xFFFF) {
      problem = "IPv4 header checksum";
      return false;
    }
    if (get16(f, at + 6) & 0x3FFF) return true;  // fragment
    protocol = f[at + 9];
    transport_at = at + ihl;
    transport_length = total - ihl;
    pseudo = add_words(0, f.data() + at + 12, 8);
    pseudo += protocol;
    pseudo += uint32_t(transport_length);
  } else if (type == ETHERTYPE_IPV6) {
    if (f.size() < at + 40) return true;
    const size_t end = at + 40 + get16(f, at + 4);
    transport_at = skip_ipv6_options(f, at, protocol);
    if (f.size() < end || transport_at > end) return true;
    transport_length = end - transport_at;
    pseudo = add_words(0, f.data() + at + 8, 32);
    pseudo += uint32_t(transport_length >> 16) + uint32_t(transport_length & 0xFFFF);
    pseudo += protocol;
  } else {
    return true;
  }
  if (protocol != 6 && protocol != 17) return true;
  if (protocol == 17 && transport_length >= 8 && get16(f, transport_at + 6) == 0 && type == ETHERTYPE_IPV4)
    return true;
  if (fold(add_words(pseudo, f.data() + transport_at, transport_length)) != 0xFFFF) {
    problem = protocol == 6 ? "TCP checksum" : "UDP checksum";
    return false;
  }
  return true;
}

std::string hex(const Bytes& frame, size_t from, size_t count) {
  std::string text;
  char buffer[4];
  for (size_t i = from; i < frame.size() && i < from + count; ++i) {
    snprintf(buffer, sizeof buffer, "%02x", frame[i]);
    text += buffer;
  }
  return text;
}

std::string describe(const Bytes& frame) {
  char buffer[256];
  Segment s;
  if (parse_segment(frame, s)) {
    auto address = [&](const IpAddress& a) {
      char text[64];
      if (s.ipv6)
        snprintf(text, sizeof text, "%x..%x", a[0] << 8 | a[1], a[14] << 8 | a[15]);
      else
        snprintf(text, sizeof text, "%d.%d.%d.%d", a[0], a[1], a[2], a[3]);
      return std::string(text);
    };
    std::string flags;
    if (s.flags & FLAG_SYN) flags += "S";
    if (s.flags & FLAG_ACK) flags += "A";
    if (s.flags & FLAG_FIN) flags += "F";
    if (s.flags & FLAG_RST) flags += "R";
    if (s.flags & FLAG_PSH) flags += "P";
    if (s.protocol == 6)
      snprintf(buffer, sizeof buffer, "%zu B %sTCP %s:%u > %s:%u [%s] seq %08x ack %08x win %u%s payload %zu",
               frame.size(), s.vlan ? "VLAN " : "", address(s.source_ip).c_str(), s.source_port,
               address(s.destination_ip).c_str(), s.destination_port, flags.c_str(), s.sequence, s.acknowledgment,
               s.window, s.mss >= 0 ? (" mss " + std::to_string(s.mss)).c_str() : "", s.payload.size());
    else
      snprintf(buffer, sizeof buffer, "%zu B %sUDP %s:%u > %s:%u payload %zu", frame.size(), s.vlan ? "VLAN " : "",
               address(s.source_ip).c_str(), s.source_port, address(s.destination_ip).c_str(), s.destination_port,
               s.payload.size());
  } else if (frame.size() >= 14) {
    snprintf(buffer, sizeof buffer, "%zu B type %s", frame.size(), hex(frame, 12, 2).c_str());
  } else {
    snprintf(buffer, sizeof buffer, "%zu B", frame.size());
  }
  return buffer;
}

}  // namespace tb
