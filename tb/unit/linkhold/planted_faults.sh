#!/usr/bin/env bash
# Plants faults in copies of the link controller and checks that the joined bench reports each
# one with the failure it should cause.
set -u
out=$(realpath -m "${1:?usage: planted_faults.sh <build folder>}")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

plant() {
  local name=$1 file=$2 expected=$3 before=$4 after=$5
  local copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp -r "$root/rtl/common" "$root/rtl/core" "$copy/rtl/"
  python3 - "$copy/rtl/core/$file" "$before" "$after" <<'PY' || { echo "planted fault $name: pattern not found once"; return 1; }
import sys
path, before, after = sys.argv[1:4]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(before, after, 1))
PY
  if ! make -C "$here" "$copy/build/obj/linkhold_tb" BUILD="$copy/build" RTL_DIR="$copy/rtl" > "$copy/build.log" 2>&1; then
    echo "planted fault $name: does not build (see $copy/build.log)"
    return 1
  fi
  "$copy/build/obj/linkhold_tb" > "$copy/test.log" 2>&1
  if ! tail -1 "$copy/test.log" | grep -qE '^[0-9]+ passed, [0-9]+ failed$'; then
    echo "planted fault $name: the run ended without its summary (see $copy/test.log)"
    return 1
  fi
  if ! grep -qE "FAIL:? .*$expected" "$copy/test.log"; then
    echo "planted fault $name: not caught, no failure matching '$expected'"
    return 1
  fi
  echo "planted fault $name: caught: $(grep -m 1 -E "FAIL:? .*$expected" "$copy/test.log" | sed 's/^ *//')"
}

status=0
# The hold manager replays with Δ zero.
plant replay-without-delta link_controller.sv "replayed segment 0 differs" \
  "tcp_offset: operand.tcp_offset, offset: replay.delta};" \
  "tcp_offset: operand.tcp_offset, offset: 32'd0};" || status=1
# A replay starts without waiting for its flow's ACK to leave the builder.
plant replay-before-ack link_controller.sv "ahead of the flow's ACK" \
  "REPLAY_ACK: if (8'(acks_sent - replay.ack) < 8'd128) replay_state <= REPLAY_STEP;" \
  "REPLAY_ACK: replay_state <= REPLAY_STEP;" || status=1
# A replayed frame pops one cell whatever its size.
plant pop-one-cell link_controller.sv "held_data_replayed" \
  "replay_pop_cells <= frame_done_cells;" \
  "replay_pop_cells <= 2'd1;" || status=1
# A replay step that the pending table retries forgets the cells it has to pop.
plant retry-drops-pop link_controller.sv "pure ACK at cycle" \
  "            if (result_retry) replay_state <= REPLAY_STEP;
            else begin
              replay_pop_cells <= 2'd0;" \
  "            replay_pop_cells <= 2'd0;
            if (result_retry) replay_state <= REPLAY_STEP;
            else begin" || status=1
# A side word whose hold fields fail their parity still has the chain it names freed.
plant side-parity-frees link_controller.sv "after the failed parity" \
  "discard_chain = update_discard && !update_hold_failed && holds" \
  "discard_chain = update_discard && holds" || status=1
# A frame cut by an sram reset is never reported, so its chain is kept.
plant lost-not-reported hold_manager.sv "after the sram reset" \
  "write_lost[l] <= (fence_retired && tag_head.link == link_t'(l)) || lost_granted[l];" \
  "write_lost[l] <= 1'b0;" || status=1
exit $status
