// A client and a server talking TCP through one link of the proxy
#pragma once

#include "bench.h"

namespace tb {

class TcpFlow {
 public:
  // index makes the addresses and ports of the flow unique
  TcpFlow(Bench& bench, int link, int index, bool vlan = false, uint16_t tci = 0);

  int client_port() const { return link_; }
  int server_port() const { return link_ + 4; }
  uint32_t delta() const { return server_isn - cookie; }

  Segment from_client(uint8_t flags, size_t payload = 0) const;
  Segment from_server(uint8_t flags, size_t payload = 0) const;
  int send_client(const Segment& segment, const SendOptions& options = SendOptions{});
  int send_server(const Segment& segment, const SendOptions& options = SendOptions{});

  // Handshake, each step waiting for the proxy's answer at the pins. The wait starts once the
  // frame has entered the proxy, so a frame queued behind others on its port is not hurried.
  const TransmitRecord& syn(bool front = false);
  const TransmitRecord& ack(bool front = false);
  const TransmitRecord& server_synack(bool front = false);
  void open();
  const TransmitRecord& await_answer(int input, int port, size_t mark, uint8_t flags, bool to_client,
                                     const std::string& what);

  // Data in sequence, returning the input frame id
  int client_data(size_t payload, const SendOptions& options = SendOptions{});
  int server_data(size_t payload, const SendOptions& options = SendOptions{});
  int client_flags(uint8_t flags);  // FIN or RST, sequence advanced as TCP does
  int server_flags(uint8_t flags);

  // IPv6 addresses from here on, unique to the link and index as the IPv4 ones are. The flow's
  // segments carry the extension headers in `extensions`, when it is set.
  void use_ipv6();

  bool is_to_client(const TransmitRecord& record, uint8_t flags) const;
  bool is_to_server(const TransmitRecord& record, uint8_t flags) const;

  Mac client_mac, server_mac;
  IpAddress client_ip, server_ip;
  uint16_t client_tcp, server_tcp;
  bool vlan;
  uint16_t tci;
  bool ipv6 = false;
  Bytes extensions;
  uint8_t extension_type = 0;
  int mss = 1460;
  uint32_t client_isn, server_isn, cookie = 0;
  uint32_t client_next = 0;  // next client sequence number
  uint32_t server_next = 0;  // next server sequence number, server space
  Time answer_timeout = 100 * US;

 private:
  Bench& bench_;
  int link_;
  int index_;
};

// TCP payload that makes a frame of this many bytes on the wire, FCS included
size_t payload_for_wire(size_t wire_bytes, bool vlan = false, bool ipv6 = false);

}  // namespace tb
