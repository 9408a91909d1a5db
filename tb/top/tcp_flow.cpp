// A client and a server talking TCP through one link of the proxy
#include "tcp_flow.h"

namespace tb {

size_t payload_for_wire(size_t wire_bytes, bool vlan, bool ipv6) {
  return wire_bytes - 4 - 54 - (vlan ? 4 : 0) - (ipv6 ? 20 : 0);
}

TcpFlow::TcpFlow(Bench& bench, int link, int index, bool vlan_tag, uint16_t tag)
    : vlan(vlan_tag), tci(tag), bench_(bench), link_(link), index_(index) {
  client_mac = mac(uint8_t(0x10 + link), 0x02);
  server_mac = mac(uint8_t(0x20 + link), 0x02);
  client_ip = ipv4(198, 51, uint8_t(link), uint8_t(1 + index % 250));
  server_ip = ipv4(203, 0, 113, uint8_t(10 + link));
  client_tcp = uint16_t(40000 + index);
  server_tcp = 80;
  auto& random = bench.random();
  client_isn = uint32_t(random());
  server_isn = uint32_t(random());
}

void TcpFlow::use_ipv6() {
  ipv6 = true;
  client_ip = IpAddress{0x20, 0x01, 0x0D, 0xB8, 0x0C, uint8_t(link_), 0x5A, uint8_t(index_ >> 8), 0x3C, 0x00, 0x00,
                        0xA5, 0x71, 0x00, uint8_t(index_ >> 8), uint8_t(index_)};
  server_ip = IpAddress{0x20, 0x01, 0x0D, 0xB8, 0x0E, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x01,
                        uint8_t(0x10 + link_)};
}

Segment TcpFlow::from_client(uint8_t flags, size_t payload) const {
  Segment s;
  s.ipv6 = ipv6;
  s.destination = server_mac;
  s.source = client_mac;
  s.vlan = vlan;
  s.tci = tci;
  s.source_ip = client_ip;
  s.destination_ip = server_ip;
  s.source_port = client_tcp;
  s.destination_port = server_tcp;
  s.sequence = client_next;
  s.acknowledgment = (flags & FLAG_ACK) ? server_next - delta() : 0;
  s.flags = flags;
  s.window = 29200;
  s.identification = uint16_t(index_ * 7 + client_next);
  for (size_t i = 0; i < payload; ++i) s.payload.push_back(uint8_t(client_next + i * 13 + index_));
  s.extensions = extensions;
  s.extension_type = extension_type;
  return s;
}

Segment TcpFlow::from_server(uint8_t flags, size_t payload) const {
  Segment s;
  s.ipv6 = ipv6;
  s.destination = client_mac;
  s.source = server_mac;
  s.vlan = vlan;
  s.tci = tci;
  s.source_ip = server_ip;
  s.destination_ip = client_ip;
  s.source_port = server_tcp;
  s.destination_port = client_tcp;
  s.sequence = server_next;
  s.acknowledgment = (flags & FLAG_ACK) ? client_next : 0;
  s.flags = flags;
  s.window = 65160;
  s.identification = uint16_t(index_ * 11 + server_next);
  for (size_t i = 0; i < payload; ++i) s.payload.push_back(uint8_t(server_next + i * 7 + index_));
  s.extensions = extensions;
  s.extension_type = extension_type;
  return s;
}

int TcpFlow::send_client(const Segment& segment, const SendOptions& options) {
  return bench_.send(client_port(), build_segment(segment), options);
}

int TcpFlow::send_server(const Segment& segment, const SendOptions& options) {
  return bench_.send(server_port(), build_segment(segment), options);
}

bool TcpFlow::is_to_client(const TransmitRecord& record, uint8_t flags) const {
  Segment s;
  return parse_segment(record.data, s) && s.protocol == 6 && s.destination_ip == client_ip &&
         s.destination_port == client_tcp && s.source_port == server_tcp && s.flags == flags;
}

bool TcpFlow::is_to_server(const TransmitRecord& record, uint8_t flags) const {
  Segment s;
  return parse_segment(record.data, s) && s.protocol == 6 && s.source_ip == client_ip &&
         s.source_port == client_tcp && s.destination_port == server_tcp && s.flags == flags;
}

const TransmitRecord& TcpFlow::await_answer(int input, int port, size_t mark, uint8_t flags, bool to_client,
                                            const std::string& what) {
  bench_.run_until([&] { return bench_.input(input).sent; }, 5 * MS, what + ": its trigger entering the proxy");
  return bench_.wait_transmit(
      port, mark,
      [&](const TransmitRecord& r) { return to_client ? is_to_client(r, flags) : is_to_server(r, flags); },
      answer_timeout, what + " of flow " + std::to_string(index_));
}

const TransmitRecord& TcpFlow::syn(bool front) {
  size_t mark = bench_.transmit_mark(client_port());
  client_next = client_isn;
  Segment s = from_client(FLAG_SYN);
  s.mss = mss;
  SendOptions options;
  options.front = front;
  int id = send_client(s, options);
  const TransmitRecord& answer = await_answer(id, client_port(), mark, FLAG_SYN | FLAG_ACK, true, "SYN-ACK");
  Segment synack;
  parse_segment(answer.data, synack);
  cookie = synack.sequence;
  client_next = client_isn + 1;
  return answer;
}

const TransmitRecord& TcpFlow::ack(bool front) {
  size_t mark = bench_.transmit_mark(server_port());
  Segment s = from_client(FLAG_ACK);
  s.acknowledgment = cookie + 1;
  SendOptions options;
  options.front = front;
  int id = send_client(s, options);
  return await_answer(id, server_port(), mark, FLAG_SYN, false, "SYN to the server");
}

const TransmitRecord& TcpFlow::server_synack(bool front) {
  size_t mark = bench_.transmit_mark(server_port());
  server_next = server_isn;
  Segment s = from_server(FLAG_SYN | FLAG_ACK);
  s.mss = 1460;
  SendOptions options;
  options.front = front;
  int id = send_server(s, options);
  server_next = server_isn + 1;
  return await_answer(id, server_port(), mark, FLAG_ACK, false, "ACK to the server");
}

void TcpFlow::open() {
  syn();
  ack();
  server_synack();
}

int TcpFlow::client_data(size_t payload, const SendOptions& options) {
  int id = send_client(from_client(FLAG_ACK | FLAG_PSH, payload), options);
  client_next += uint32_t(payload);
  return id;
}

int TcpFlow::server_data(size_t payload, const SendOptions& options) {
  int id = send_server(from_server(FLAG_ACK | FLAG_PSH, payload), options);
  server_next += uint32_t(payload);
  return id;
}

int TcpFlow::client_flags(uint8_t flags) {
  int id = send_client(from_client(flags));
  if (flags & FLAG_FIN) client_next += 1;
  return id;
}

int TcpFlow::server_flags(uint8_t flags) {
  int id = send_server(from_server(flags));
  if (flags & FLAG_FIN) server_next += 1;
  return id;
}

}  // namespace tb
