// Splice table studies: placement under churn and SRAM accesses at line rate
#include <cstdio>
#include <random>
#include <stdexcept>

#include "splice_table.h"
#include "study.h"

namespace study {

using erhu::detail::SpliceAccesses;
using erhu::detail::SpliceOp;
using erhu::detail::SpliceStatistics;
using erhu::detail::SpliceStatus;
using erhu::detail::SpliceTable;
using erhu::detail::Tuple;

namespace {

struct Resident {
  Tuple tuple;
  uint32_t bucket;
  uint8_t tag;
};

class Population {
 public:
  Population(bool dual_stack, uint64_t seed) : dual_stack_(dual_stack), random_(seed) {}

  Resident fresh() {
    Resident resident;
    Tuple& tuple = resident.tuple;
    tuple.ipv6 = dual_stack_;
    const int first = dual_stack_ ? 0 : 12;
    for (int i = first; i < 16; i += 4) {
      const uint64_t bits = random_();
      for (int j = 0; j < 4; ++j) {
        tuple.client_address[i + j] = uint8_t(bits >> (8 * j));
        tuple.server_address[i + j] = uint8_t(bits >> (32 + 8 * j));
      }
    }
    const uint64_t ports = random_();
    tuple.client_port = uint16_t(ports);
    tuple.server_port = uint16_t(ports >> 16);
    const uint32_t hash = erhu::detail::tuple_hash(tuple);
    resident.bucket = erhu::detail::first_bucket(hash, dual_stack_);
    resident.tag = erhu::detail::bucket_tag(hash, dual_stack_);
    return resident;
  }

  size_t pick(size_t count) { return size_t(random_() % count); }
  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(random_); }

 private:
  bool dual_stack_;
  std::mt19937_64 random_;
};

bool parse_variant(const Options& options) {
  const std::string variant = options.text("variant", "ipv4");
  if (variant != "ipv4" && variant != "dual") throw std::runtime_error("--variant is ipv4 or dual");
  return variant == "dual";
}

// The second header is read when the first bucket did not hold the tuple (not-held),
// or under the earlier rule only when no way of the first matched by tag (no-tag-match).
bool parse_lookup(const Options& options) {
  const std::string rule = options.text("lookup", "not-held");
  if (rule != "not-held" && rule != "no-tag-match") throw std::runtime_error("--lookup is not-held or no-tag-match");
  return rule == "not-held";
}

int parse_depth(const Options& options) {
  const double depth = options.number("relocation-depth", 2);
  if (depth != 1 && depth != 2) throw std::runtime_error("--relocation-depth is 1 or 2");
  return int(depth);
}

const char* lookup_name(const SpliceTable& table) {
  return table.second_header_on_false_match ? "not-held" : "no-tag-match";
}

SpliceStatus request(SpliceTable& table, SpliceOp op, const Resident& resident, uint32_t offset = 0,
                     bool from_server = false) {
  return table.request(op, from_server, resident.bucket, resident.tag, resident.tuple, offset).status;
}

// Residents that a lookup by the table's rule does not find
size_t hidden_residents(SpliceTable& table, const std::vector<Resident>& residents) {
  size_t hidden = 0;
  for (const Resident& resident : residents) hidden += request(table, SpliceOp::Lookup, resident) != SpliceStatus::Hit;
  return hidden;
}

void check_options(const Options& options, const std::vector<std::string>& known) {
  std::string offending;
  if (options.unknown(known, offending)) throw std::runtime_error("unknown option --" + offending);
}

}  // namespace

int splice_churn(const Options& options) {
  check_options(options, {"variant", "flows", "churn", "seed", "lookup", "relocation-depth"});
  const bool dual_stack = parse_variant(options);
  const size_t flows = size_t(options.number("flows", dual_stack ? 262144 : 524288));
  const size_t churn = size_t(options.number("churn", 1000000));
  const uint64_t seed = uint64_t(options.number("seed", 1));
  SpliceTable table(dual_stack);
  table.second_header_on_false_match = parse_lookup(options);
  table.relocation_depth = parse_depth(options);
  Population population(dual_stack, seed);
  std::vector<Resident> residents;
  residents.reserve(flows);

  // Fill
  size_t fill_refused = 0;
  size_t first_fill_refusal = 0;
  for (size_t i = 0; i < flows; ++i) {
    const Resident resident = population.fresh();
    if (request(table, SpliceOp::Insert, resident, uint32_t(i)) == SpliceStatus::Refused) {
      if (fill_refused++ == 0) first_fill_refusal = i + 1;
    } else {
      residents.push_back(resident);
    }
  }
  const SpliceStatistics fill = table.statistics();
  const size_t fill_stash = table.stash_used();
  const size_t fill_hidden = hidden_residents(table, residents);

  // Churn: delete a random resident, insert a new flow
  table.clear_counts();
  size_t churn_refused = 0;
  size_t first_churn_refusal = 0;
  size_t delete_misses = 0;
  for (size_t i = 0; i < churn; ++i) {
    const size_t victim = population.pick(residents.size());
    if (request(table, SpliceOp::Delete, residents[victim]) != SpliceStatus::Hit) ++delete_misses;
    residents[victim] = residents.back();
    residents.pop_back();
    const Resident resident = population.fresh();
    if (request(table, SpliceOp::Insert, resident, uint32_t(i)) == SpliceStatus::Refused) {
      if (churn_refused++ == 0) first_churn_refusal = i + 1;
    } else {
      residents.push_back(resident);
    }
  }
  const SpliceStatistics churned = table.statistics();
  const SpliceAccesses churn_accesses = table.accesses();
  const size_t churn_hidden = hidden_residents(table, residents);
  const double ways = double(table.buckets()) * SpliceTable::kWays;

  std::printf("splice-churn variant=%s flows=%zu churn=%zu seed=%llu lookup=%s relocation-depth=%d\n",
              dual_stack ? "dual" : "ipv4", flows, churn, static_cast<unsigned long long>(seed), lookup_name(table),
              table.relocation_depth);
  std::printf("| Phase | Inserts | Rule 1 | Rule 2 | One step | Two steps | Stash | Refused | Refusal rate | First refusal |\n");
  std::printf("|---|---|---|---|---|---|---|---|---|---|\n");
  auto placement_row = [](const char* phase, size_t inserts, const SpliceStatistics& statistics, size_t refused,
                          size_t first_refusal) {
    std::printf("| %s | %zu |", phase, inserts);
    for (int rule = 0; rule < 5; ++rule) {
      std::printf(" %llu |", static_cast<unsigned long long>(statistics.placed_by_rule[rule]));
    }
    std::printf(" %zu | %.2e | %zu |\n", refused, double(refused) / double(inserts), first_refusal);
  };
  placement_row("fill", flows, fill, fill_refused, first_fill_refusal);
  placement_row("churn", churn, churned, churn_refused, first_churn_refusal);
  std::printf("\n| Figure | After fill | After churn |\n|---|---|---|\n");
  std::printf("| resident flows | %zu | %zu |\n", flows - fill_refused, residents.size());
  std::printf("| occupancy of %0.f ways | %.4f | %.4f |\n", ways, double(flows - fill_refused) / ways,
              double(residents.size()) / ways);
  std::printf("| stash entries used | %zu | %zu |\n", fill_stash, table.stash_used());
  std::printf("| residents missed by a lookup | %zu (%.2e) | %zu (%.2e) |\n", fill_hidden,
              double(fill_hidden) / double(flows - fill_refused), churn_hidden,
              double(churn_hidden) / double(residents.size()));
  std::printf("| relocating inserts (KC_RELOCATIONS) | %llu | %llu |\n",
              static_cast<unsigned long long>(fill.relocations), static_cast<unsigned long long>(churned.relocations));
  std::printf("| entries moved by relocation | %llu | %llu |\n", static_cast<unsigned long long>(fill.moved_entries),
              static_cast<unsigned long long>(churned.moved_entries));
  std::printf("| delete misses in churn | - | %zu |\n", delete_misses);
  std::printf("| SRAM words per churn step (delete and insert) | - | %.2f |\n",
              double(churn_accesses.total()) / double(churn));
  return 0;
}

int splice_access(const Options& options) {
  check_options(options, {"variant", "seed", "lookup", "flows", "relocation-depth"});
  const bool dual_stack = parse_variant(options);
  const uint64_t seed = uint64_t(options.number("seed", 1));
  const size_t flows = size_t(options.number("flows", dual_stack ? 262144 : 524288));
  SpliceTable table(dual_stack);
  table.second_header_on_false_match = parse_lookup(options);
  table.relocation_depth = parse_depth(options);
  Population population(dual_stack, seed);
  std::vector<Resident> residents;
  for (size_t i = 0; i < flows; ++i) {
    const Resident resident = population.fresh();
    if (request(table, SpliceOp::Insert, resident, uint32_t(i)) != SpliceStatus::Refused) residents.push_back(resident);
  }
  table.clear_counts();

  // Requests a second: eight ports of minimum frames, 1e9 / (84 * 8) each
  const double port_rate = 8 * 1e9 / (84.0 * 8.0);
  enum Kind { Hit, Fin, Miss, ServerSyn, ControllerInsert, Delete, Kinds };
  const char* names[Kinds] = {"lookup of an established flow", "FIN close update (OP_LOOKUP_FIN)",
                              "lookup that misses (cookie ACK, server SYN-ACK)", "server SYN insert (offset 0)",
                              "link-controller insert after the SYN-ACK", "delete (aging, assumed)"};
  double rate[Kinds];
  rate[ServerSyn] = 0.25e6;
  rate[Fin] = 1.0e6;
  rate[Miss] = 0.5e6;
  rate[Hit] = port_rate - rate[ServerSyn] - rate[Fin] - rate[Miss];
  rate[ControllerInsert] = 0.25e6;
  rate[Delete] = 0.5e6;
  double total_rate = 0;
  for (double r : rate) total_rate += r;

  uint64_t count[Kinds] = {};
  uint64_t words[Kinds] = {};
  uint64_t lookup_misses_of_residents = 0;
  const uint64_t requests = uint64_t(total_rate);
  for (uint64_t i = 0; i < requests; ++i) {
    double draw = population.uniform() * total_rate;
    int kind = 0;
    while (kind < Kinds - 1 && draw >= rate[kind]) draw -= rate[kind++];
    const uint64_t before = table.accesses().total();
    switch (kind) {
      case Hit:
        if (request(table, SpliceOp::Lookup, residents[population.pick(residents.size())]) != SpliceStatus::Hit) {
          ++lookup_misses_of_residents;
        }
        break;
      case Fin:
        request(table, SpliceOp::LookupFin, residents[population.pick(residents.size())], 0, population.pick(2));
        break;
      case Miss:
        request(table, SpliceOp::Lookup, population.fresh());
        break;
      case ServerSyn:
      case ControllerInsert: {
        const Resident resident = population.fresh();
        if (request(table, SpliceOp::Insert, resident, 0) != SpliceStatus::Refused) residents.push_back(resident);
        break;
      }
      case Delete: {
        const size_t victim = population.pick(residents.size());
        request(table, SpliceOp::Delete, residents[victim]);
        residents[victim] = residents.back();
        residents.pop_back();
        break;
      }
    }
    ++count[kind];
    words[kind] += table.accesses().total() - before;
  }

  const double available = 133.333e6 * 2.0 / 3.0;
  const double bank = 133.333e6;
  const SpliceStatistics& statistics = table.statistics();
  const SpliceAccesses& accesses = table.accesses();
  std::printf("splice-access variant=%s flows=%zu seed=%llu lookup=%s relocation-depth=%d requests=%llu\n",
              dual_stack ? "dual" : "ipv4", flows, static_cast<unsigned long long>(seed), lookup_name(table),
              table.relocation_depth, static_cast<unsigned long long>(requests));
  std::printf("| Request | Rate (M/s) | SRAM words each | Words (M/s) |\n|---|---|---|---|\n");
  double total_words = 0;
  double update_words = 0;
  for (int kind = 0; kind < Kinds; ++kind) {
    const double mean = count[kind] ? double(words[kind]) / double(count[kind]) : 0.0;
    const double per_second = mean * rate[kind];
    total_words += per_second;
    if (kind == ServerSyn || kind == ControllerInsert || kind == Delete) update_words += per_second;
    std::printf("| %s | %.3f | %.3f | %.2f |\n", names[kind], rate[kind] / 1e6, mean, per_second / 1e6);
  }
  const double hit_mean = double(words[Hit]) / double(count[Hit]);
  std::printf("| total | %.3f | | %.2f |\n", total_rate / 1e6, total_words / 1e6);
  std::printf("\n| Figure | Value |\n|---|---|\n");
  // The run is one second of requests, so the turnaround counts are rates.
  const double turnaround_bound = double(accesses.write_requests);
  const double busy_cycles = total_words + turnaround_bound;
  std::printf("| accesses a second, mix | %.2f M/s |\n", total_words / 1e6);
  std::printf("| share of the 88.9 M/s budget | %.1f %% |\n", 100.0 * total_words / available);
  std::printf("| share of the bank (133.3 M/s), target under 66.7 %% | %.1f %% |\n", 100.0 * total_words / bank);
  std::printf("| turnarounds a second, one after every write request (bound) | %.2f M/s |\n", turnaround_bound / 1e6);
  std::printf("| turnarounds a second, reads after writes in request order | %.2f M/s |\n",
              double(accesses.turnarounds) / 1e6);
  std::printf("| cycles a second with the bound, accesses and turnarounds | %.2f M/s |\n", busy_cycles / 1e6);
  std::printf("| share of the bank with the bound, target under 66.7 %% | %.1f %% |\n", 100.0 * busy_cycles / bank);
  std::printf("| lookups only, 11.905 M/s at %.3f words | %.2f M/s (%.1f %% of the bank) |\n", hit_mean,
              port_rate * hit_mean / 1e6, 100.0 * port_rate * hit_mean / bank);
  std::printf("| inserts and deletes (update cap 5 M/s) | %.2f M/s, %.2f words a flow |\n", update_words / 1e6,
              update_words / (rate[ServerSyn] + rate[ControllerInsert]));
  std::printf("| false tag matches a lookup | %.4f |\n", double(statistics.false_tag_matches) / double(statistics.lookups));
  std::printf("| second header reads a lookup | %.4f |\n",
              double(statistics.second_header_reads) / double(statistics.lookups));
  std::printf("| established flows missed by a lookup | %llu of %llu (%.2e) |\n",
              static_cast<unsigned long long>(lookup_misses_of_residents),
              static_cast<unsigned long long>(count[Hit]), double(lookup_misses_of_residents) / double(count[Hit]));
  std::printf("| header reads, header writes, entry reads, entry writes (M) | %.2f, %.2f, %.2f, %.2f |\n",
              double(accesses.header_reads) / 1e6, double(accesses.header_writes) / 1e6,
              double(accesses.entry_reads) / 1e6, double(accesses.entry_writes) / 1e6);
  std::printf("| inserts refused | %llu |\n", static_cast<unsigned long long>(statistics.insert_refused));
  return 0;
}

}  // namespace study
