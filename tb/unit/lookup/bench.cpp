// Cycle harness around the lookup engine
#include "bench.h"

#include <algorithm>

namespace lookup_tb {

namespace {

// Packed port layout, least significant bit first
constexpr int kRequestW = 348;
constexpr int kOffsetLsb = 0;
constexpr int kServerPortLsb = 32;
constexpr int kClientPortLsb = 48;
constexpr int kServerAddressLsb = 64;
constexpr int kClientAddressLsb = 192;
constexpr int kTagLsb = 320;
constexpr int kBucketLsb = 327;
constexpr int kFromServerLsb = 344;
constexpr int kOpLsb = 345;

template <typename Wide>
void set_bits(Wide& wide, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; ++i) {
    const int bit = lsb + i;
    const uint32_t mask = 1u << (bit % 32);
    if (i < 64 && ((value >> i) & 1)) wide[bit / 32] |= mask;
    else wide[bit / 32] &= ~mask;
  }
}

template <typename Wide>
uint64_t get_bits(const Wide& wide, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; ++i) {
    const int bit = lsb + i;
    value |= uint64_t((wide[bit / 32] >> (bit % 32)) & 1) << i;
  }
  return value;
}

}  // namespace

Bench::Bench(uint64_t seed) : context(new VerilatedContext), rng(seed) {
  context->errorLimit(1000000);
  top.reset(new Vsplice_lookup(context.get()));
  top->clk = 0;
  top->reset = 1;
  top->request_valid = 0;
  top->sram_request_ready = 0;
  top->sram_response_valid = 0;
  top->sram_in_reset = 0;
  top->tick = 0;
  set_aging(AgingConfig{});
  top->eval();
}

void Bench::set_aging(const AgingConfig& aging) {
  set_bits(top->aging_config, 66, 16, aging.sweep_ticks);
  set_bits(top->aging_config, 48, 18, aging.sweep_buckets);
  set_bits(top->aging_config, 32, 16, aging.step_closed);
  set_bits(top->aging_config, 16, 16, aging.step_server);
  set_bits(top->aging_config, 0, 16, aging.step_open);
}

Bench::~Bench() { top->final(); }

void Bench::check(bool ok, const char* format, ...) {
  if (ok) {
    ++passed;
    return;
  }
  ++failed;
  if (failed <= 40) {
    std::printf("FAIL cycle %llu: ", (unsigned long long)cycle);
    va_list arguments;
    va_start(arguments, format);
    std::vprintf(format, arguments);
    va_end(arguments);
    std::printf("\n");
  }
}

void Bench::check_known_miss(bool ok, const char* reason, const char* format, ...) {
  va_list arguments;
  va_start(arguments, format);
  if (ok) {
    ++passed;
    std::printf("PASS of a known miss, its mark is to be removed: ");
  } else {
    ++known_misses;
    std::printf("MISS (known, %s) cycle %llu: ", reason, (unsigned long long)cycle);
  }
  std::vprintf(format, arguments);
  std::printf("\n");
  va_end(arguments);
}

void Bench::set_request(int requester, int op, const Flow& flow, uint32_t offset, bool from_server) {
  const int base = kRequestW * requester;
  set_bits(top->request, base + kOffsetLsb, 32, offset);
  set_bits(top->request, base + kServerPortLsb, 16, flow.server_port);
  set_bits(top->request, base + kClientPortLsb, 16, flow.client_port);
  set_bits(top->request, base + kServerAddressLsb, 64, flow.server_low);
  set_bits(top->request, base + kServerAddressLsb + 64, 64, flow.server_high);
  set_bits(top->request, base + kClientAddressLsb, 64, flow.client_low);
  set_bits(top->request, base + kClientAddressLsb + 64, 64, flow.client_high);
  set_bits(top->request, base + kTagLsb, 7, flow.tag);
  set_bits(top->request, base + kBucketLsb, 17, flow.bucket);
  set_bits(top->request, base + kFromServerLsb, 1, from_server);
  set_bits(top->request, base + kOpLsb, 3, uint64_t(op));
}

void Bench::issue(int requester, int op, const Flow& flow, int flow_index, uint32_t offset, bool from_server) {
  Slot& slot = slots[requester];
  slot.valid = true;
  slot.accepted = false;
  slot.op = op;
  slot.flow = flow_index;
  slot.offset = offset;
  slot.from_server = from_server;
  slot.issued = cycle;
  set_request(requester, op, flow, offset, from_server);
}

void Bench::tick() {
  // Inputs for this cycle
  top->sram_in_reset = sram_in_reset;
  top->tick = aging_tick;
  top->sram_request_ready = !sram_in_reset && sram.ready();
  const bool respond = !sram_in_reset && sram.response_due(cycle);
  top->sram_response_valid = respond;
  if (respond) {
    const SramModel::Response& response = sram.response();
    set_bits(top->sram_response, 0, 64, response.data[0]);
    set_bits(top->sram_response, 64, 8, response.check[0]);
    set_bits(top->sram_response, 72, 64, response.data[1]);
    set_bits(top->sram_response, 136, 8, response.check[1]);
    set_bits(top->sram_response, 144, 1, 0);
  }
  uint16_t valid = 0;
  for (int r = 0; r < kRequesters; ++r)
    if (slots[r].valid && !slots[r].accepted) valid |= uint16_t(1u << r);
  top->request_valid = valid;
  top->clk = 0;
  top->eval();

  // Handshakes at this edge
  const uint16_t accepted = valid & top->request_ready;
  const bool sram_accept = top->sram_request_valid && top->sram_request_ready;
  SramModel::Request captured;
  if (sram_accept) {
    captured.data[0] = get_bits(top->sram_request, 0, 64);
    captured.check[0] = uint8_t(get_bits(top->sram_request, 64, 8));
    captured.data[1] = get_bits(top->sram_request, 72, 64);
    captured.check[1] = uint8_t(get_bits(top->sram_request, 136, 8));
    captured.address = uint32_t(get_bits(top->sram_request, 144, 21));
    captured.pair = get_bits(top->sram_request, 165, 1);
    captured.write = get_bits(top->sram_request, 166, 1);
    captured.accepted = cycle;
  }
  top->clk = 1;
  top->eval();
  context->timeInc(1);

  // State after the edge
  if (respond) sram.pop_response();
  if (sram_accept) {
    if (captured.write) {
      last_write = captured;
      last_write_replaced = load(captured.address);
      last_write_cycle = cycle;
    }
    sram.accept(captured);
  }
  if (sram_in_reset) sram.reset();
  else sram.step(cycle, rng);
  for (int r = 0; r < kRequesters; ++r)
    if ((accepted >> r) & 1) slots[r].accepted = true;

  const uint16_t response_valid = top->response_valid;
  if (response_valid != 0) {
    const int r = __builtin_ctz(response_valid);
    check(__builtin_popcount(response_valid) == 1, "two responses in one cycle (%03x)", response_valid);
    Answer answer;
    const uint64_t word = top->response;
    answer.close = uint8_t(word & 3);
    answer.offset = uint32_t(word >> 2);
    answer.status = int((word >> 34) & 3);
    Slot slot = slots[r];
    check(slot.valid && slot.accepted, "response to requester %d without a request", r);
    slots[r].valid = false;
    slots[r].accepted = false;
    ++answers;
    if (on_answer) on_answer(r, slot, answer);
  }
  for (int e = 0; e < kEvents; ++e)
    if ((top->events >> e) & 1) ++events[e];
  ++cycle;
}

void Bench::reset_engine() {
  top->reset = 1;
  for (int i = 0; i < 4; ++i) tick();
  top->reset = 0;
  for (Slot& slot : slots) slot = Slot{};
  sram.reset();
}

bool Bench::wait_ready(uint64_t limit) {
  const uint64_t end = cycle + limit;
  while (cycle < end) {
    tick();
    if (top->request_ready == 0xFFF) return true;
  }
  return false;
}

bool Bench::idle() const {
  for (const Slot& slot : slots)
    if (slot.valid) return false;
  return true;
}

bool Bench::drain(uint64_t limit) {
  const uint64_t end = cycle + limit;
  while (cycle < end) {
    if (idle() && sram.idle()) {
      for (int i = 0; i < 40; ++i) tick();
      if (idle() && sram.idle()) return true;
    }
    tick();
  }
  return false;
}

int FlowSet::add(std::mt19937_64& rng, uint32_t bucket, uint8_t tag, bool allow_twins) {
  const uint32_t second = alternate(bucket, tag);
  const uint64_t pair = uint64_t(std::min(bucket, second)) << 7 | tag;
  if (!allow_twins && pairs_.count(pair)) return -1;
  Flow flow;
  flow.bucket = bucket;
  flow.tag = tag;
  do {
    if (!kDualStack || rng() % 4 == 0) {
      flow.client_high = flow.server_high = 0;
      flow.client_low = uint32_t(rng());
      flow.server_low = uint32_t(rng());
    } else {
      // IPv6 tuples are often an earlier flow's tuple with one address half or the ports drawn
      // anew, so that twins in one bucket differ in any one of the entry's three reads.
      const Flow* other = flows.empty() || rng() % 4 == 0 ? nullptr : &flows[rng() % flows.size()];
      const int changed = other ? int(rng() % 5) : -1;
      flow.client_high = other && changed != 0 ? other->client_high : rng();
      flow.client_low = other && changed != 1 ? other->client_low : rng();
      flow.server_high = other && changed != 2 ? other->server_high : rng();
      flow.server_low = other && changed != 3 ? other->server_low : rng();
      if (other && changed != 4) {
        flow.client_port = other->client_port;
        flow.server_port = other->server_port;
        continue;
      }
    }
    flow.client_port = uint16_t(rng());
    flow.server_port = uint16_t(rng());
  } while (by_tuple.count(tuple_key(flow)));
  pairs_.insert(pair);
  flows.push_back(flow);
  const int index = int(flows.size()) - 1;
  by_tuple[tuple_key(flow)] = index;
  return index;
}

}  // namespace lookup_tb
