#!/usr/bin/env bash
# Plants faults in copies of the synchronous FIFO and checks that its unit test catches each one.
set -u
out=$(realpath -m "${1:?usage: planted_faults.sh <build folder>}")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

plant() {
  local name=$1 before=$2 after=$3
  local copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  python3 - "$root/rtl/common/sync_fifo.sv" "$copy/sync_fifo.sv" "$before" "$after" <<'PY' || { echo "planted fault $name: line not found once"; return 1; }
import sys
source, target, before, after = sys.argv[1:5]
text = open(source).read()
if text.count(before) != 1:
    sys.exit(1)
open(target, "w").write(text.replace(before, after, 1))
PY
  if ! make -C "$here" build BUILD="$copy/build" FIFO_RTL="$copy/sync_fifo.sv" > "$copy/build.log" 2>&1; then
    echo "planted fault $name: does not build (see $copy/build.log)"
    return 1
  fi
  if "$copy/build/obj/tb" > "$copy/test.log" 2>&1; then
    echo "planted fault $name: not caught"
    return 1
  fi
  # A crash or a run without its summary line is no catch.
  if ! grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$copy/test.log"; then
    echo "planted fault $name: the run ended without a failing summary (see $copy/test.log)"
    return 1
  fi
  echo "planted fault $name: caught, $(grep -m 1 '^FAIL' "$copy/test.log")"
}

status=0
# The level is not lowered by a read that meets a write.
plant level_ignores_simultaneous_read \
  "      level <= level + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(pop);" \
  "      level <= push ? level + 1'b1 : level - (DEPTH_LOG2 + 1)'(pop);" || status=1
# A full FIFO still takes a word.
plant write_when_full \
  "  assign write_ready = level != (DEPTH_LOG2 + 1)'(DEPTH) && !reset;" \
  "  assign write_ready = !reset;" || status=1
# The head is offered while the FIFO is in reset.
plant read_in_reset \
  "  assign read_valid = level != '0 && !reset;" \
  "  assign read_valid = level != '0;" || status=1
# The read pointer is not cleared by a reset.
plant read_pointer_kept \
  "      read_pointer <= '0;
" \
  "" || status=1
exit $status
