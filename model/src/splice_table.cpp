// Splice table
#include "splice_table.h"

#include <algorithm>

#include "checksum.h"

namespace erhu::detail {

uint32_t tuple_hash(const Tuple& tuple) {
  uint8_t bytes[36];
  size_t length = 0;
  const size_t address_bytes = tuple.ipv6 ? 16 : 4;
  const size_t first = 16 - address_bytes;
  for (size_t i = first; i < 16; ++i) bytes[length++] = tuple.client_address[i];
  for (size_t i = first; i < 16; ++i) bytes[length++] = tuple.server_address[i];
  store16(&bytes[length], tuple.client_port);
  store16(&bytes[length + 2], tuple.server_port);
  length += 4;
  return crc32c(bytes, length);
}

uint32_t first_bucket(uint32_t hash, bool dual_stack) { return dual_stack ? hash & 0xFFFF : hash & 0x1FFFF; }

uint8_t bucket_tag(uint32_t hash, bool dual_stack) { return uint8_t((hash >> (dual_stack ? 16 : 17)) & 0x7F); }

uint32_t alternate_bucket(uint32_t bucket, uint8_t tag, bool dual_stack) {
  const uint32_t mix = uint32_t(tag) << 10 | uint32_t(~tag & 0x7F) << 3 | uint32_t(tag >> 4);
  return (bucket ^ mix) & (dual_stack ? 0xFFFFu : 0x1FFFFu);
}

uint32_t context_index(uint32_t hash, bool dual_stack) { return dual_stack ? hash >> 23 : hash >> 21; }

SpliceTable::SpliceTable(bool dual_stack) : dual_stack_(dual_stack), words_(kWords, 0) {}

void SpliceTable::clear_counts() {
  accesses_ = SpliceAccesses{};
  statistics_ = SpliceStatistics{};
  last_access_write_ = false;
}

size_t SpliceTable::stash_used() const {
  size_t used = 0;
  for (const StashEntry& entry : stash_) used += entry.valid;
  return used;
}

// Bus turnarounds

void SpliceTable::note_read() {
  if (last_access_write_) ++accesses_.turnarounds;
  last_access_write_ = false;
}

void SpliceTable::note_writes(uint64_t requests) {
  accesses_.write_requests += requests;
  last_access_write_ = true;
}

// Header word

uint64_t SpliceTable::read_header(uint32_t bucket) {
  ++accesses_.header_reads;
  note_read();
  return words_[header_address(bucket)];
}

void SpliceTable::write_header(uint32_t bucket, uint64_t header) {
  ++accesses_.header_writes;
  note_writes(1);
  words_[header_address(bucket)] = header;
}

SpliceTable::Way SpliceTable::way_of(uint64_t header, int way) {
  const uint32_t field = uint32_t(header >> (12 * way)) & 0xFFF;
  return Way{bool(field >> 11), uint8_t((field >> 4) & 0x7F), uint8_t((field >> 2) & 3), uint8_t(field & 3)};
}

uint64_t SpliceTable::with_way(uint64_t header, int way, const Way& value) {
  const uint64_t field = uint64_t(value.valid) << 11 | uint64_t(value.tag & 0x7F) << 4 |
                         uint64_t(value.age & 3) << 2 | uint64_t(value.close & 3);
  return (header & ~(uint64_t(0xFFF) << (12 * way))) | field << (12 * way);
}

int SpliceTable::free_way(uint64_t header) {
  for (int way = 0; way < kWays; ++way) {
    if (!way_of(header, way).valid) return way;
  }
  return -1;
}

// Entry words

void SpliceTable::decode_entry(uint32_t bucket, int way, Tuple& tuple, uint32_t& offset) const {
  const uint32_t address = entry_address(bucket, way);
  tuple = Tuple{};
  uint64_t ports_word;
  if (dual_stack_) {
    for (int half = 0; half < 2; ++half) {
      for (int i = 0; i < 8; ++i) {
        tuple.client_address[8 * half + i] = uint8_t(words_[address + half] >> (56 - 8 * i));
        tuple.server_address[8 * half + i] = uint8_t(words_[address + 2 + half] >> (56 - 8 * i));
      }
    }
    ports_word = words_[address + 4];
  } else {
    store32(&tuple.client_address[12], uint32_t(words_[address] >> 32));
    store32(&tuple.server_address[12], uint32_t(words_[address]));
    ports_word = words_[address + 1];
  }
  tuple.client_port = uint16_t(ports_word >> 48);
  tuple.server_port = uint16_t(ports_word >> 32);
  offset = uint32_t(ports_word);
}

void SpliceTable::read_entry(uint32_t bucket, int way, Tuple& tuple, uint32_t& offset) {
  accesses_.entry_reads += entry_words();
  note_read();
  decode_entry(bucket, way, tuple, offset);
}

void SpliceTable::write_entry(uint32_t bucket, int way, const Tuple& tuple, uint32_t offset) {
  accesses_.entry_writes += entry_words();
  note_writes((entry_words() + 1) / 2);
  const uint32_t address = entry_address(bucket, way);
  const uint64_t ports_word = uint64_t(tuple.client_port) << 48 | uint64_t(tuple.server_port) << 32 | offset;
  if (dual_stack_) {
    for (int half = 0; half < 2; ++half) {
      uint64_t client = 0;
      uint64_t server = 0;
      for (int i = 0; i < 8; ++i) {
        client = client << 8 | tuple.client_address[8 * half + i];
        server = server << 8 | tuple.server_address[8 * half + i];
      }
      words_[address + half] = client;
      words_[address + 2 + half] = server;
    }
    words_[address + 4] = ports_word;
  } else {
    words_[address] = uint64_t(load32(&tuple.client_address[12])) << 32 | load32(&tuple.server_address[12]);
    words_[address + 1] = ports_word;
  }
}

void SpliceTable::write_offset(uint32_t bucket, int way, uint32_t offset) {
  ++accesses_.entry_writes;
  note_writes(1);
  uint64_t& ports_word = words_[entry_address(bucket, way) + entry_words() - 1];
  ports_word = (ports_word & ~uint64_t(0xFFFFFFFF)) | offset;
}

// Search

int SpliceTable::search_bucket(uint32_t bucket, uint64_t header, uint8_t tag, const Tuple& tuple,
                               bool& tag_matched) {
  tag_matched = false;
  for (int way = 0; way < kWays; ++way) {
    const Way field = way_of(header, way);
    if (!field.valid || field.tag != tag) continue;
    tag_matched = true;
    Tuple stored;
    uint32_t offset;
    read_entry(bucket, way, stored, offset);
    if (stored == tuple) return way;
    ++statistics_.false_tag_matches;
  }
  return -1;
}

int SpliceTable::stash_find(const Tuple& tuple) const {
  for (int i = 0; i < kStashEntries; ++i) {
    if (stash_[i].valid && stash_[i].tuple == tuple) return i;
  }
  return -1;
}

SpliceLocation SpliceTable::locate(uint32_t bucket, uint8_t tag, const Tuple& tuple) const {
  SpliceLocation location;
  const int entry = stash_find(tuple);
  if (entry >= 0) {
    location.place = SpliceLocation::Place::Stash;
    location.way = entry;
    return location;
  }
  for (const uint32_t candidate : {bucket, alternate_bucket(bucket, tag, dual_stack_)}) {
    const uint64_t header = words_[header_address(candidate)];
    for (int way = 0; way < kWays; ++way) {
      const Way field = way_of(header, way);
      if (!field.valid || field.tag != tag) continue;
      Tuple stored;
      uint32_t offset;
      decode_entry(candidate, way, stored, offset);
      if (stored == tuple) {
        location.place = SpliceLocation::Place::Bucket;
        location.bucket = candidate;
        location.way = way;
        return location;
      }
    }
  }
  return location;
}

// Operations

SpliceResponse SpliceTable::request(SpliceOp op, bool from_server, uint32_t bucket, uint8_t tag,
                                    const Tuple& tuple, uint32_t offset) {
  switch (op) {
    case SpliceOp::Insert:
      return insert(bucket, tag, tuple, offset);
    case SpliceOp::Delete:
      return erase(bucket, tag, tuple);
    default:
      return lookup(op, from_server, bucket, tag, tuple);
  }
}

SpliceResponse SpliceTable::lookup(SpliceOp op, bool from_server, uint32_t bucket, uint8_t tag,
                                   const Tuple& tuple) {
  ++statistics_.lookups;
  const bool close_update = op != SpliceOp::Lookup;
  if (close_update) ++statistics_.close_updates;
  SpliceResponse response;
  // A server RST sets only the server bit, so a stale one never opens a live entry to a reopen.
  const uint8_t sender = from_server ? kCloseServer : kCloseClient;
  const uint8_t rst_set = from_server && server_rst_sets_server_bit ? kCloseServer : kCloseClient | kCloseServer;
  const uint8_t close_set = op == SpliceOp::LookupRst   ? rst_set
                            : op == SpliceOp::LookupFin ? sender
                                                        : uint8_t(0);

  // Stash, searched alongside the first header read
  const int entry = stash_find(tuple);
  if (entry >= 0) {
    read_header(bucket);
    StashEntry& stashed = stash_[entry];
    stashed.close |= close_set;
    stashed.age = 0;
    ++statistics_.hits;
    if (close_update) ++statistics_.close_update_hits;
    response.status = SpliceStatus::Hit;
    response.offset = stashed.offset;
    response.close = stashed.close;
    return response;
  }

  // First bucket, then the second when the first did not hold the tuple
  for (int pass = 0; pass < 2; ++pass) {
    const uint32_t candidate = pass == 0 ? bucket : alternate_bucket(bucket, tag, dual_stack_);
    if (pass == 1) ++statistics_.second_header_reads;
    const uint64_t header = read_header(candidate);
    bool tag_matched = false;
    const int way = search_bucket(candidate, header, tag, tuple, tag_matched);
    if (way >= 0) {
      Tuple stored;
      uint32_t offset;
      decode_entry(candidate, way, stored, offset);
      Way field = way_of(header, way);
      const uint8_t close = uint8_t(field.close | close_set);
      if (close != field.close || field.age != 0) {
        field.close = close;
        field.age = 0;
        write_header(candidate, with_way(header, way, field));
      }
      ++statistics_.hits;
      if (close_update) ++statistics_.close_update_hits;
      response.status = SpliceStatus::Hit;
      response.offset = offset;
      response.close = close;
      return response;
    }
    if (tag_matched && !second_header_on_false_match) break;
  }
  return response;
}

SpliceResponse SpliceTable::insert(uint32_t bucket, uint8_t tag, const Tuple& tuple, uint32_t offset) {
  SpliceResponse response;
  const uint32_t second = alternate_bucket(bucket, tag, dual_stack_);

  // Presence: both buckets and the stash
  uint64_t first_header = read_header(bucket);
  bool tag_matched = false;
  int way = search_bucket(bucket, first_header, tag, tuple, tag_matched);
  uint64_t second_header = read_header(second);
  uint32_t present_bucket = bucket;
  uint64_t present_header = first_header;
  if (way < 0) {
    way = search_bucket(second, second_header, tag, tuple, tag_matched);
    present_bucket = second;
    present_header = second_header;
  }
  const int stashed = stash_find(tuple);
  if (way >= 0 || stashed >= 0) {
    if (way >= 0) {
      write_offset(present_bucket, way, offset);
      Way field = way_of(present_header, way);
      if (field.close != 0 || field.age != 0) {
        field.close = 0;
        field.age = 0;
        write_header(present_bucket, with_way(present_header, way, field));
      }
    } else {
      stash_[stashed].offset = offset;
      stash_[stashed].close = 0;
      stash_[stashed].age = 0;
    }
    ++statistics_.inserts;
    ++statistics_.overwrites;
    response.status = SpliceStatus::Hit;
    response.offset = offset;
    return response;
  }

  const Way new_field{true, tag, 0, 0};
  auto place = [&](uint32_t target, uint64_t header, int target_way, int rule) {
    write_entry(target, target_way, tuple, offset);
    write_header(target, with_way(header, target_way, new_field));
    ++flows_;
    ++statistics_.inserts;
    ++statistics_.placed_by_rule[rule];
    response.status = SpliceStatus::Hit;
    response.offset = offset;
  };

  // Rules 1 and 2: a free way in either bucket
  int target_way = free_way(first_header);
  if (target_way >= 0) {
    place(bucket, first_header, target_way, 0);
    return response;
  }
  target_way = free_way(second_header);
  if (target_way >= 0) {
    place(second, second_header, target_way, 1);
    return response;
  }

  // Rule 3: move one resident to its own alternate bucket
  for (int pass = 0; pass < 2; ++pass) {
    const uint32_t source = pass == 0 ? bucket : second;
    uint64_t& source_header = pass == 0 ? first_header : second_header;
    for (int resident = 0; resident < kWays; ++resident) {
      const Way field = way_of(source_header, resident);
      const uint32_t destination = alternate_bucket(source, field.tag, dual_stack_);
      if (destination == bucket || destination == second) continue;
      const uint64_t destination_header = read_header(destination);
      const int destination_way = free_way(destination_header);
      if (destination_way < 0) continue;

      Tuple moved;
      uint32_t moved_offset;
      read_entry(source, resident, moved, moved_offset);
      write_entry(destination, destination_way, moved, moved_offset);
      write_header(destination, with_way(destination_header, destination_way, field));
      ++statistics_.relocations;
      ++statistics_.moved_entries;
      place(source, source_header, resident, 2);
      return response;
    }
  }

  // Rule 4: move a resident of a resident's alternate bucket on to its own alternate
  if (relocation_depth >= 2) {
    uint32_t vacated_bucket;
    int vacated_way;
    if (relocate_two_steps(bucket, second, first_header, second_header, vacated_bucket, vacated_way)) {
      place(vacated_bucket, vacated_bucket == bucket ? first_header : second_header, vacated_way, 3);
      return response;
    }
  }

  // Rule 5: the stash
  for (int i = 0; i < kStashEntries; ++i) {
    if (stash_[i].valid) continue;
    stash_[i] = StashEntry{true, tuple, offset, 0, bucket, 0};
    ++flows_;
    ++statistics_.inserts;
    ++statistics_.stash_inserts;
    ++statistics_.placed_by_rule[4];
    response.status = SpliceStatus::Hit;
    response.offset = offset;
    return response;
  }

  // Rule 6: refused
  ++statistics_.insert_refused;
  ++statistics_.placed_by_rule[5];
  response.status = SpliceStatus::Refused;
  return response;
}

bool SpliceTable::relocate_two_steps(uint32_t bucket, uint32_t second, uint64_t& first_header,
                                     uint64_t& second_header, uint32_t& vacated_bucket, int& vacated_way) {
  for (int pass = 0; pass < 2; ++pass) {
    const uint32_t source = pass == 0 ? bucket : second;
    uint64_t& source_header = pass == 0 ? first_header : second_header;
    for (int resident = 0; resident < kWays; ++resident) {
      const Way field = way_of(source_header, resident);
      const uint32_t middle = alternate_bucket(source, field.tag, dual_stack_);
      if (middle == bucket || middle == second) continue;
      const uint64_t middle_header = read_header(middle);
      for (int onward = 0; onward < kWays; ++onward) {
        const Way onward_field = way_of(middle_header, onward);
        const uint32_t destination = alternate_bucket(middle, onward_field.tag, dual_stack_);
        if (destination == bucket || destination == second) continue;
        const uint64_t destination_header = read_header(destination);
        const int destination_way = free_way(destination_header);
        if (destination_way < 0) continue;

        Tuple moved;
        uint32_t moved_offset;
        read_entry(middle, onward, moved, moved_offset);
        write_entry(destination, destination_way, moved, moved_offset);
        write_header(destination, with_way(destination_header, destination_way, onward_field));
        read_entry(source, resident, moved, moved_offset);
        write_entry(middle, onward, moved, moved_offset);
        write_header(middle, with_way(middle_header, onward, field));
        ++statistics_.relocations;
        statistics_.moved_entries += 2;
        vacated_bucket = source;
        vacated_way = resident;
        return true;
      }
    }
  }
  return false;
}

SpliceResponse SpliceTable::erase(uint32_t bucket, uint8_t tag, const Tuple& tuple) {
  SpliceResponse response;
  const int stashed = stash_find(tuple);
  if (stashed >= 0) {
    stash_[stashed].valid = false;
    --flows_;
    ++statistics_.deletes;
    response.status = SpliceStatus::Hit;
    return response;
  }
  for (const uint32_t candidate : {bucket, alternate_bucket(bucket, tag, dual_stack_)}) {
    const uint64_t header = read_header(candidate);
    bool tag_matched = false;
    const int way = search_bucket(candidate, header, tag, tuple, tag_matched);
    if (way < 0) continue;
    write_header(candidate, with_way(header, way, Way{false, 0, 0, 0}));
    --flows_;
    ++statistics_.deletes;
    response.status = SpliceStatus::Hit;
    return response;
  }
  ++statistics_.delete_misses;
  return response;
}

// Aging

uint8_t SpliceTable::class_of(uint8_t close) {
  if (close == (kCloseClient | kCloseServer)) return kStepClosed;
  return close == kCloseServer ? kStepServer : kStepOpen;
}

// Steps one way or stash entry; true when it is to be deleted.
bool SpliceTable::age_step(uint8_t& age, uint8_t close, uint8_t step_classes) {
  const uint8_t age_class = class_of(close);
  if (!(step_classes & age_class)) return false;
  if (age < 3) {
    ++age;
    return false;
  }
  if (age_class == kStepOpen) {
    ++statistics_.aged_idle;
  } else {
    ++statistics_.aged_closed;
  }
  --flows_;
  return true;
}

void SpliceTable::age_visit(uint32_t bucket, uint8_t step_classes) {
  ++statistics_.aging_visits;
  ++accesses_.aging_reads;
  note_read();
  const uint64_t header = words_[header_address(bucket)];
  uint64_t next = header;
  for (int way = 0; way < kWays; ++way) {
    Way field = way_of(header, way);
    if (!field.valid) continue;
    next = age_step(field.age, field.close, step_classes) ? with_way(next, way, Way{false, 0, 0, 0})
                                                          : with_way(next, way, field);
  }
  if (next != header) {
    ++accesses_.aging_writes;
    note_writes(1);
    words_[header_address(bucket)] = next;
  }
  for (StashEntry& entry : stash_) {
    if (!entry.valid || entry.first_bucket != bucket) continue;
    if (age_step(entry.age, entry.close, step_classes)) entry.valid = false;
  }
}

int SpliceTable::age_of(uint32_t bucket, uint8_t tag, const Tuple& tuple) const {
  const SpliceLocation location = locate(bucket, tag, tuple);
  if (location.place == SpliceLocation::Place::Stash) return stash_[location.way].age;
  if (location.place == SpliceLocation::Place::Bucket)
    return way_of(words_[header_address(location.bucket)], location.way).age;
  return -1;
}

// Aging sweep

void AgingSweep::write_sweep_ticks(uint32_t value) { sweep_ticks = std::max<uint32_t>(value & 0xFFFF, 1); }

void AgingSweep::write_sweep_buckets(uint32_t value) {
  value &= 0x3FFFF;
  sweep_buckets = value == 0 || value > table_buckets_ ? table_buckets_ : value;
}

void AgingSweep::write_step_interval(int age_class, uint32_t value) {
  step_interval[age_class] = std::max<uint32_t>(value & 0xFFFF, 1);
}

void AgingSweep::restart() {
  credit_ = 0;
  next_ = 0;
  since_ = {};
  stepping_ = 0;
  sweeps_ = 0;
}

// Credit at or above one visit's price is cut before the new credit is added, so a late sweep
// never catches up in a burst.
void AgingSweep::tick(SpliceTable& table) {
  if (credit_ >= sweep_ticks) credit_ = sweep_ticks - 1;
  credit_ += sweep_buckets;
  while (credit_ >= sweep_ticks) {
    credit_ -= sweep_ticks;
    visit(table);
  }
}

void AgingSweep::visit(SpliceTable& table) {
  if (next_ == 0) {
    stepping_ = 0;
    for (int age_class = 0; age_class < 3; ++age_class) {
      if (since_[age_class] + 1 >= step_interval[age_class]) {
        stepping_ |= uint8_t(1 << age_class);
        since_[age_class] = 0;
      } else {
        ++since_[age_class];
      }
    }
  }
  table.age_visit(next_, stepping_);
  if (next_ + 1 >= sweep_buckets) {
    next_ = 0;
    ++sweeps_;
  } else {
    ++next_;
  }
}

}  // namespace erhu::detail
