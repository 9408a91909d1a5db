#!/usr/bin/env bash
# Plants faults in copies of the hold manager and checks that the unit testbench reports each one
# with the failure it should cause.
set -u
out=$(realpath -m "${1:?usage: planted_faults.sh <build folder>}")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${HOLD_RTL:-$root/rtl/core/hold_manager.sv}

plant() {
  local name=$1 expected=$2 before=$3 after=$4
  local copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$rtl" "$copy/hold_manager.sv"
  python3 - "$copy/hold_manager.sv" "$before" "$after" <<'PY' || { echo "planted fault $name: pattern not found once"; return 1; }
import sys
path, before, after = sys.argv[1:4]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(before, after, 1))
PY
  if ! make -C "$here" build BUILD="$copy/build" HOLD_RTL="$copy/hold_manager.sv" > "$copy/build.log" 2>&1; then
    echo "planted fault $name: does not build (see $copy/build.log)"
    return 1
  fi
  "$copy/build/obj/Vhold_manager" > "$copy/test.log" 2>&1
  if ! tail -1 "$copy/test.log" | grep -qE '^[0-9]+ passed, [0-9]+ failed$'; then
    echo "planted fault $name: the run ended without its summary (see $copy/test.log)"
    return 1
  fi
  if ! grep -q "^FAIL .*$expected" "$copy/test.log"; then
    echo "planted fault $name: not caught, no failure matching '$expected'"
    return 1
  fi
  echo "planted fault $name: caught: $(grep -m 1 "^FAIL .*$expected" "$copy/test.log")"
}

status=0
# Cells returned into an empty free list do not become its head.
plant empty-free-list "granted cell" \
  "if (free_count == 15'd0) free_head <= join_head;" \
  "" || status=1
# A replayed frame is counted when its chain is freed instead of when it is popped.
plant replayed-at-free "HC_FRAMES_REPLAYED" \
  "chain_op[chain_pick].kind == CHAIN_POP;" \
  "chain_op[chain_pick].kind == CHAIN_FREE;" || status=1
# The flush takes the odd word's spare nibble from the even word's chunk sum.
plant flush-spare-nibble "the specification gives" \
  "pair_spare_high <= spare_nibble;" \
  "pair_spare_high <= pair_spare_low;" || status=1
# An early frame word is kept one place below its own in the block RAM.
plant early-word-shifted "the specification gives" \
  "if (early_write) early_memory[frame_word[5:0]] <= stream_full_word;" \
  "if (early_write) early_memory[frame_word[5:0] - 6'd1] <= stream_full_word;" || status=1
exit $status
