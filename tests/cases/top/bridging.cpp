// Bridging of frames the proxy does not own, and frames with bad ends
#include "cases.h"

using namespace tb;

namespace {

Segment udp(int link, bool from_client, size_t payload, int index) {
  Segment s;
  Mac client = mac(uint8_t(0x30 + link)), server = mac(uint8_t(0x40 + link));
  s.destination = from_client ? server : client;
  s.source = from_client ? client : server;
  s.source_ip = from_client ? ipv4(10, 1, uint8_t(link), 2) : ipv4(10, 2, uint8_t(link), 2);
  s.destination_ip = from_client ? ipv4(10, 2, uint8_t(link), 2) : ipv4(10, 1, uint8_t(link), 2);
  s.protocol = 17;
  s.source_port = uint16_t(5000 + index);
  s.destination_port = 53;
  for (size_t i = 0; i < payload; ++i) s.payload.push_back(uint8_t(i * 3 + index));
  return s;
}

}  // namespace

TB_CASE(bridge_non_tcp, 3.0, "ARP, UDP, IPv6, other EtherTypes, fragments and unproxied TCP cross unchanged") {
  bench.compare_all_counters();
  bench.power_up();
  Setup setup;
  setup.links[3].proxy = false;
  setup.wait_table_clear = false;
  bench.configure(setup);

  for (int link = 0; link < LINKS; ++link) {
    int client = link, server = link + 4;
    bench.send(client, build_arp(mac(uint8_t(0x30 + link)), ipv4(10, 1, uint8_t(link), 2),
                                 ipv4(10, 1, uint8_t(link), 1), false));
    bench.send(server, build_arp(mac(uint8_t(0x40 + link)), ipv4(10, 1, uint8_t(link), 1),
                                 ipv4(10, 1, uint8_t(link), 2), true));
    bench.send(client, build_segment(udp(link, true, 18, 1)));
    bench.send(server, build_segment(udp(link, false, 1472, 2)));

    // IPv6 is bridged by the IPv4 variant, TCP included
    Segment v6 = udp(link, true, 100, 3);
    v6.ipv6 = true;
    v6.source_ip = ipv6(0x2001, uint16_t(0x100 + link));
    v6.destination_ip = ipv6(0x2001, uint16_t(0x200 + link));
    bench.send(client, build_segment(v6));
    Segment v6_syn = v6;
    v6_syn.protocol = 6;
    v6_syn.flags = FLAG_SYN;
    v6_syn.mss = 1440;
    v6_syn.payload.clear();
    bench.send(client, build_segment(v6_syn));

    // VLAN-tagged UDP, an unknown EtherType and an IPv4 TCP fragment
    Segment tagged = udp(link, false, 200, 4);
    tagged.vlan = true;
    tagged.tci = uint16_t(0x2000 | (100 + link));
    bench.send(server, build_segment(tagged));
    bench.send(client, build_raw(mac(0xFF, 0xFF), mac(uint8_t(0x30 + link)), 0x88B5, 300, uint32_t(link)));
    Segment fragment;
    fragment.destination = mac(uint8_t(0x40 + link));
    fragment.source = mac(uint8_t(0x30 + link));
    fragment.source_ip = ipv4(10, 1, uint8_t(link), 2);
    fragment.destination_ip = ipv4(10, 2, uint8_t(link), 2);
    fragment.source_port = 1234;
    fragment.destination_port = 80;
    fragment.flags = FLAG_SYN;
    fragment.fragment = 0x2000;  // MF set
    bench.send(client, build_segment(fragment));
    bench.send(server, build_raw(mac(uint8_t(0x30 + link)), mac(uint8_t(0x40 + link)), 0x88CC, 1514,
                                 uint32_t(link + 10)));
  }

  // TCP on a link whose proxy is off crosses unchanged, SYN included
  TcpFlow flow(bench, 3, 1);
  Segment syn = flow.from_client(FLAG_SYN);
  syn.sequence = flow.client_isn;
  syn.mss = 1460;
  bench.send(flow.client_port(), build_segment(syn));
  bench.send(flow.server_port(), build_segment(flow.from_server(FLAG_SYN | FLAG_ACK)));
  bench.wait_sent();
}

TB_CASE(fcs_error_cut_through, 3.0, "Bad FCS and RX_ER in cut-through frames: forwarded with a complemented FCS") {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();
  TcpFlow flow(bench, 0, 1);
  flow.open();
  flow.client_data(payload_for_wire(1518));
  bench.wait_sent();

  SendOptions bad;
  bad.good_fcs = false;
  flow.client_data(payload_for_wire(1518), bad);
  flow.server_data(payload_for_wire(1518), bad);
  flow.client_data(payload_for_wire(64), bad);
  SendOptions error;
  error.error_byte = 700;
  flow.server_data(payload_for_wire(1518), error);
  flow.client_data(payload_for_wire(64));
  flow.server_data(payload_for_wire(64));

  // Bridged frames with bad ends, and a SYN with a bad FCS, which must change nothing
  Segment s;
  s.destination = mac(0x41);
  s.source = mac(0x31);
  s.source_ip = ipv4(10, 1, 1, 2);
  s.destination_ip = ipv4(10, 2, 1, 2);
  s.protocol = 17;
  s.source_port = 7;
  s.destination_port = 7;
  s.payload.assign(900, 0x5A);
  bench.send(1, build_segment(s), bad);
  TcpFlow other(bench, 2, 2);
  Segment syn = other.from_client(FLAG_SYN);
  syn.sequence = other.client_isn;
  bench.send(other.client_port(), build_segment(syn), bad);
  bench.wait_sent();
  bench.run_for(20 * US);
  other.open();
}
