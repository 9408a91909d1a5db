#!/usr/bin/env bash
# Plants a bug in a copy of the lookup engine and checks that the unit test catches it.
set -u
out=$(realpath -m "${1:?usage: planted_bug.sh <build folder>}")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

plant() {
  local name=$1 file=$2 before=$3 after=$4 phase=${5:-race} variant=${6:-ipv4} seeds=${7:-1}
  local binary=obj/Vsplice_lookup
  [ "$variant" = dual ] && binary=obj-dual/Vsplice_lookup
  local copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp -r "$root/rtl/common" "$root/rtl/core" "$copy/rtl/"
  if ! grep -qF "$before" "$copy/rtl/$file"; then
    echo "planted bug $name: pattern not found in $file"
    return 1
  fi
  python3 - "$copy/rtl/$file" "$before" "$after" <<'EOF'
import sys
path, before, after = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(before, after, 1))
EOF
  if ! make -C "$here" "build-$variant" BUILD="$copy/build" RTL_DIR="$copy/rtl" > "$copy/build.log" 2>&1; then
    echo "planted bug $name: caught (the copy does not build)"
    return 0
  fi
  # A fault is caught when the phase fails at any of the seeds given.
  local seed caught=0
  for seed in $seeds; do
    if ! "$copy/build/$binary" --only "$phase" --seed "$seed" > "$copy/test.log" 2>&1; then
      caught=1
      break
    fi
  done
  if [ "$caught" = 0 ]; then
    echo "planted bug $name: not caught"
    return 1
  fi
  echo "planted bug $name: caught ($(grep -c 'FAIL\|Assertion failed' "$copy/test.log") failures)"
  grep -m 3 'FAIL\|Assertion failed' "$copy/test.log"
}

status=0
# A writer is admitted while a lookup holds one of its buckets.
plant writer-ignores-lookups core/splice_lookup.sv \
  "holds_against[j] = contends[j] && (a2_writer || writer_seen[j]);" \
  "holds_against[j] = contends[j] && writer_seen[j];" || status=1
# A relocation target no longer waits for the requests that hold it.
plant reserve-ignores-holders core/splice_lookup.sv \
  "          holds_against[j] = admitted_seen[j];" \
  "          holds_against[j] = 1'b0;" || status=1
# A server RST sets both close bits.
plant server-reset-closes-both core/splice_lookup.sv \
  "if (op == OP_LOOKUP_RST) return server ? 2'b10 : 2'b11;" \
  "if (op == OP_LOOKUP_RST) return 2'b11;" aging || status=1
# Aging deletes a way at its third stepping visit.
plant aging-one-visit-early core/splice_lookup.sv \
  "        if (age == 2'd3) visit_header_next[12 * w +: 12] = '0;" \
  "        if (age == 2'd2) visit_header_next[12 * w +: 12] = '0;" aging || status=1
# An aging visit does not keep requests off its bucket.
plant visit-ignored-at-admission core/splice_lookup.sv \
  "(a3_kind != CHECK_RESERVE && a3_reserve_share) || a3_visit_share ||" \
  "(a3_kind != CHECK_RESERVE && a3_reserve_share) ||" aging || status=1
# Stash entries are deleted at their third stepping visit.
plant stash-aging-one-visit-early core/splice_stash.sv \
  "age_delete[e] = age_apply && valid[e] && age_match[e] && stepping && age[e] == 2'd3;" \
  "age_delete[e] = age_apply && valid[e] && age_match[e] && stepping && age[e] == 2'd2;" aging || status=1
# The stash's aging walk compares each entry with its neighbour's first bucket.
plant stash-walk-off-by-one core/splice_stash.sv \
  "age_match[age_index] <= first_bucket[age_index] == age_bucket;" \
  "age_match[age_index] <= first_bucket[4'(age_index + 4'd1)] == age_bucket;" aging || status=1
plant stash-walk-off-by-one-dual core/splice_stash.sv \
  "age_match[age_index] <= first_bucket[age_index] == age_bucket;" \
  "age_match[age_index] <= first_bucket[4'(age_index + 4'd1)] == age_bucket;" aging dual || status=1
# An sram reset does not drop the aging visit in progress. The phase's resets meet a visit that
# waits for its header only by chance (at 7 of seeds 1 to 13 on the engine of 83de101, 3 of 13
# on that of its second area cut), so this fault is run at four seeds.
plant visit-kept-over-sram-reset core/splice_lookup.sv \
  "    if (reset || sram_in_reset) begin
      visit_state <= VISIT_IDLE;" \
  "    if (reset) begin
      visit_state <= VISIT_IDLE;" aging ipv4 "1 2 3 4" || status=1
# An aging visit writes back a header with an uncorrectable error.
plant visit-writes-uncorrectable core/splice_lookup.sv \
  "          if (visit_uncorrectable) begin" \
  "          if (1'b0) begin" aging || status=1
# Dual-stack entries: the server address bits [127:64] are left out of the fast compare.
plant prefix-skips-server-high core/splice_lookup.sv \
  "        prefix_equal <= prefix_equal && &client_low_part && &server_high_part;" \
  "        prefix_equal <= prefix_equal && &client_low_part;" \
  model dual || status=1
# The last request of a dual-stack entry reads words 2 and 3 instead of 3 and 4.
plant burst-last-read-one-early core/splice_lookup.sv \
  "(burst_left == 2'd2 ? WORD_BITS'(1) : WORD_BITS'(2));" \
  "WORD_BITS'(1);" model dual || status=1
# An uncorrectable first word of a dual-stack entry is not seen by the slow path.
plant prefix-error-dropped core/splice_lookup.sv \
  "        slow_prefix_uncorrectable <= r1_error || uncorrectable0;" \
  "        slow_prefix_uncorrectable <= r1_error;" ecc dual || status=1
# Admission misses a context whose second bucket is the picked request's second bucket. A known
# miss: no phase makes two requests share their second buckets alone.
plant share-misses-second-buckets core/splice_lookup.sv \
  "(same && (&middle_equal || (!a2_single && &tagged_equal)))" \
  "(same && (&middle_equal))" ||
  echo "planted bug share-misses-second-buckets: known miss, no phase reaches the case"
# Admission misses a context whose second bucket is the picked request's first bucket.
plant share-misses-first-in-second core/splice_lookup.sv \
  "(inverse && (&tagged_inverse || (!a2_single && &middle_inverse)))" \
  "(inverse && ((!a2_single && &middle_inverse)))" || status=1
# S0 takes the fresh-descriptor flag a cycle after its grant.
plant fresh-flag-late core/splice_lookup.sv \
  "if (s0_load) s0_descriptor_zero <=" \
  "if (s0_fresh) s0_descriptor_zero <=" || status=1
# The stash's walk acts on the entry after the one whose tuple matched.
plant stash-match-index-ahead core/splice_stash.sv \
  "        read_index <= fetch_index;" \
  "        read_index <= index;" model || status=1
# A dual-stack relocation writes the resident's entry where the onward resident's belongs.
plant moved-entry-row-mixed core/splice_insert.sv \
  "take_moved_row <= {select_onward != '0, 2'(beat)};" \
  "take_moved_row <= {1'b0, 2'(beat)};" model dual || status=1
exit $status
