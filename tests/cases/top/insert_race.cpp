// A client RST that meets an outstanding insert, and the delete that follows the insert (M6)
#include <optional>
#include <set>
#include <stdexcept>

#include "cases.h"

using namespace tb;

namespace {

const char* const NEEDS_DELETE =
    "needs the delete after the insert of a freed context (M6) of the link controller, which is not built: the "
    "entry stays open and the tuple's next handshake ACK is spliced with the old offset";

struct TupleBytes {
  IpAddress client{};
  IpAddress server{};
  uint16_t client_port = 0;
  uint16_t server_port = 0;
};

uint32_t tuple_hash(const TupleBytes& t) {
  uint8_t bytes[12];
  for (int i = 0; i < 4; ++i) bytes[i] = t.client[i], bytes[4 + i] = t.server[i];
  bytes[8] = uint8_t(t.client_port >> 8);
  bytes[9] = uint8_t(t.client_port);
  bytes[10] = uint8_t(t.server_port >> 8);
  bytes[11] = uint8_t(t.server_port);
  return erhu::crc32c(bytes, 12);
}

// The CRC is affine in the client address, so the 24 bits of bucket and tag (23 in the dual-stack
// variant) are solved for over GF(2) from the hashes of the 32 unit addresses.
std::optional<IpAddress> client_for(TupleBytes t, uint32_t bucket, uint8_t tag) {
  const int bits = BUCKET_BITS + 7;
  const uint32_t mask = (1u << bits) - 1;
  const uint32_t value = bucket | uint32_t(tag) << BUCKET_BITS;
  auto set_client = [&](uint32_t bits) {
    for (int i = 0; i < 4; ++i) t.client[i] = uint8_t(bits >> (24 - 8 * i));
  };
  set_client(0);
  const uint32_t constant = tuple_hash(t);
  uint32_t column[32];
  for (int i = 0; i < 32; ++i) {
    set_client(1u << i);
    column[i] = tuple_hash(t) ^ constant;
  }
  std::vector<std::pair<uint32_t, int>> rows;
  for (int bit = 0; bit < bits; ++bit) {
    uint32_t coefficients = 0;
    for (int i = 0; i < 32; ++i) coefficients |= ((column[i] >> bit) & 1u) << i;
    rows.push_back({coefficients, int(((value ^ constant) >> bit) & 1)});
  }
  std::vector<int> pivots;
  size_t rank = 0;
  for (int i = 0; i < 32 && rank < rows.size(); ++i) {
    size_t pick = rank;
    while (pick < rows.size() && !((rows[pick].first >> i) & 1)) ++pick;
    if (pick == rows.size()) continue;
    std::swap(rows[rank], rows[pick]);
    for (size_t r = 0; r < rows.size(); ++r) {
      if (r != rank && ((rows[r].first >> i) & 1)) {
        rows[r].first ^= rows[rank].first;
        rows[r].second ^= rows[rank].second;
      }
    }
    pivots.push_back(i);
    ++rank;
  }
  for (size_t r = rank; r < rows.size(); ++r)
    if (rows[r].second) return std::nullopt;
  uint32_t solution = 0;
  for (size_t r = 0; r < rank; ++r)
    if (rows[r].second) solution |= 1u << pivots[r];
  set_client(solution);
  if ((tuple_hash(t) & mask) != value) return std::nullopt;
  return t.client;
}

// Flows placed by server SYNs: each SYN inserts its tuple with a zero offset into its first
// bucket and is forwarded unchanged. The fifth flow of one tag in a bucket reads the entries of the
// four before it, so its insert takes 13 words at the update cap, 2.6 us, or 28 with the five-word
// entries of the dual-stack variant, 5.6 us, and the SYNs are spaced to let each insert end first.
constexpr Time SPACING = DUAL_STACK ? 7 * US : 3 * US;

class Resident {
 public:
  Resident(Bench& bench, int link) : bench_(bench), link_(link) {}

  void place(uint32_t bucket, uint8_t tag) {
    TupleBytes t;
    t.server = ipv4(203, 0, 113, uint8_t(10 + link_));
    t.server_port = 80;
    for (uint16_t port = uint16_t(1024 + placed_); port < 65535; port = uint16_t(port + 997)) {
      t.client_port = port;
      const std::optional<IpAddress> client = client_for(t, bucket, tag);
      if (!client) continue;
      Segment s;
      s.destination = mac(uint8_t(0x10 + link_));
      s.source = mac(uint8_t(0x20 + link_));
      s.source_ip = t.server;
      s.destination_ip = *client;
      s.source_port = t.server_port;
      s.destination_port = t.client_port;
      s.sequence = 0x10000000u + placed_;
      s.flags = FLAG_SYN;
      s.window = 65535;
      s.mss = 1460;
      SendOptions paced;
      paced.not_before = bench_.now() + Time(placed_) * SPACING;
      bench_.send(link_ + 4, build_segment(s), paced);
      ++placed_;
      return;
    }
    throw std::runtime_error("no tuple for bucket " + std::to_string(bucket));
  }

 private:
  Bench& bench_;
  int link_;
  uint32_t placed_ = 0;
};

}  // namespace

TB_CASE_NEEDS(client_rst_meets_insert, 6.0,
              "A client RST reaches the link controller while its flow's insert waits behind a long relocating "
              "insert of another link; the insert is then followed by a delete, and the tuple's next handshake "
              "opens a context (M6)",
              built_rules().delete_after_freed_insert, NEEDS_DELETE) {
  bench.compare_all_counters();
  bench.power_up();
  bench.configure();

  // Flow X on link 1: its two buckets full, the alternates of their residents full, and the
  // alternates of those buckets' residents full too, so that its insert reads 72 headers through
  // both relocation rules before the stash takes it.
  TcpFlow slow(bench, 1, 1);
  TupleBytes x{slow.client_ip, slow.server_ip, slow.client_tcp, slow.server_tcp};
  const uint32_t first = 0x01234;
  const uint8_t x_tag = 0x35;
  slow.client_ip = *client_for(x, first, x_tag);
  const uint32_t second = alternate_bucket(first, x_tag);
  std::set<uint32_t> used = {first, second};
  std::vector<std::pair<uint32_t, uint8_t>> residents;  // bucket and tag, in placing order
  std::vector<std::pair<uint32_t, uint8_t>> middles;
  std::vector<uint32_t> ends;
  uint8_t next_tag = 1;
  auto fresh = [&](uint32_t bucket, uint8_t tag) {
    const uint32_t other = alternate_bucket(bucket, tag);
    return !used.count(other);
  };
  for (uint32_t home : {first, second}) {
    for (int way = 0; way < 5; ++way) {
      while (next_tag == x_tag || !fresh(home, next_tag)) ++next_tag;
      const uint8_t r_tag = next_tag++;
      const uint32_t middle = alternate_bucket(home, r_tag);
      used.insert(middle);
      residents.push_back({home, r_tag});
      uint8_t q_tag = uint8_t(next_tag + 40);
      while (!fresh(middle, q_tag) || alternate_bucket(middle, q_tag) == middle) q_tag = uint8_t((q_tag + 1) & 0x7F);
      const uint32_t end = alternate_bucket(middle, q_tag);
      used.insert(end);
      middles.push_back({middle, q_tag});
      ends.push_back(end);
    }
  }
  Resident placing(bench, 1);
  for (uint32_t end : ends)
    for (int way = 0; way < 5; ++way) placing.place(end, 0x7F);
  for (auto& [middle, q_tag] : middles)
    for (int way = 0; way < 5; ++way) placing.place(middle, q_tag);
  for (auto& [home, r_tag] : residents) placing.place(home, r_tag);
  bench.wait_sent(2 * MS);
  bench.run_for(20 * US);

  // Flow A on link 0, whose buckets lie outside X's neighbourhood up to its SYN to the server, and X up to its SYN too
  TcpFlow flow(bench, 0, 1);
  const uint32_t a_hash = tuple_hash(TupleBytes{flow.client_ip, flow.server_ip, flow.client_tcp, flow.server_tcp});
  if (used.count(first_bucket(a_hash)) || used.count(alternate_bucket(first_bucket(a_hash), bucket_tag(a_hash))))
    throw std::runtime_error("flow A's buckets meet X's neighbourhood");
  flow.syn();
  flow.ack();
  slow.syn();
  slow.ack();
  bench.run_for(10 * US);

  // X's SYN-ACK starts the long insert, about 25 us of header reads at the update cap's pace. A's
  // client RST is a 1,518-byte frame: its lookup misses as soon as its flags are in, and it
  // reaches the link controller only after its end, 12 us later. A's SYN-ACK, kept from the model,
  // comes between: it commits, and its insert waits for X's, so the RST meets it outstanding.
  slow.server_next = slow.server_isn;
  Segment x_synack = slow.from_server(FLAG_SYN | FLAG_ACK);
  x_synack.mss = 1460;
  slow.send_server(x_synack);
  slow.server_next = slow.server_isn + 1;
  flow.server_next = flow.server_isn;
  Segment a_synack = flow.from_server(FLAG_SYN | FLAG_ACK);
  a_synack.mss = 1460;
  SendOptions held;
  held.model_held = true;
  held.not_before = bench.now() + 3 * US;
  const int synack_id = flow.send_server(a_synack, held);
  flow.server_next = flow.server_isn + 1;
  SendOptions later;
  later.not_before = bench.now() + 1 * US;
  const int rst_id = flow.send_client(flow.from_client(FLAG_RST, payload_for_wire(1518)), later);
  bench.run_until([&] { return bench.input(rst_id).sent && bench.input(synack_id).sent; }, 50 * US,
                  "A's SYN-ACK and RST entering the proxy");
  bench.release_to_model(synack_id);
  bench.run_for(60 * US);

  // The design committed A's SYN-ACK, so its insert was outstanding when the RST came; the model,
  // which saw the RST first, dropped the SYN-ACK. Both sent A's server an RST and no ACK.
  const uint64_t committed = bench.read_counter(counter::link(0, counter::SERVER_SYNACK));
  bench.check(committed == 1, "setup",
              "A's SYN-ACK was not committed before the RST (LC_SERVER_SYNACK reads " + std::to_string(committed) +
                  "), so the case did not reach an outstanding insert");
  const uint64_t inserts = bench.read_counter(counter::lookup(counter::INSERTS));
  const uint64_t model_inserts = bench.model().counter(counter::lookup(counter::INSERTS));
  bench.check(inserts == model_inserts + 1, "setup",
              "KC_INSERTS reads " + std::to_string(inserts) + ", the model without A's insert has " +
                  std::to_string(model_inserts));

  // A's tuple again: the entry was deleted, so the new cookie ACK opens a context.
  TcpFlow again(bench, 0, 1);
  again.syn();
  again.ack();
  again.server_synack();
  again.client_data(payload_for_wire(64));
  again.server_data(payload_for_wire(64));
  bench.wait_sent();
  bench.run_for(20 * US);

  // The counters that differ by the order the model could not see: A's commit and insert in the
  // design, the dropped SYN-ACK in the model
  const uint64_t model_commits = bench.model().counter(counter::link(0, counter::SERVER_SYNACK));
  bench.allow_counter(counter::link(0, counter::SERVER_SYNACK), model_commits + 1, model_commits + 1);
  const uint64_t model_drops = bench.model().counter(counter::link(0, counter::LINK_SEGMENT_DROPS));
  bench.allow_counter(counter::link(0, counter::LINK_SEGMENT_DROPS), model_drops - 1, model_drops - 1);
  const uint64_t model_all_inserts = bench.model().counter(counter::lookup(counter::INSERTS));
  bench.allow_counter(counter::lookup(counter::INSERTS), model_all_inserts + 1, model_all_inserts + 1);
}
