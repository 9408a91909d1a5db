#!/usr/bin/env bash
# Plants faults in copies of the register slice and checks that the unit testbench catches each one.
set -u
out=$(realpath -m "${1:?usage: planted_faults.sh <build folder>}")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

plant() {
  local name=$1 before=$2 after=$3
  local copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$root/rtl/common/register_slice.sv" "$copy/"
  python3 - "$copy/register_slice.sv" "$before" "$after" <<'PY' || { echo "planted fault $name: pattern not found once"; return 1; }
import sys
path, before, after = sys.argv[1:4]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(before, after, 1))
PY
  if ! make -C "$here" build BUILD="$copy/build" SLICE_RTL="$copy/register_slice.sv" > "$copy/build.log" 2>&1; then
    echo "planted fault $name: does not build (see $copy/build.log)"
    return 1
  fi
  if "$copy/build/full/Vfull" > "$copy/test.log" 2>&1; then
    echo "planted fault $name: not caught"
    return 1
  fi
  # A crash or a run without its summary line is no catch.
  if ! tail -1 "$copy/test.log" | grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$'; then
    echo "planted fault $name: the run ended without a failing summary (see $copy/test.log)"
    return 1
  fi
  echo "planted fault $name: caught, $(tail -1 "$copy/test.log")"
  grep -m 1 '^FAIL' "$copy/test.log"
  grep -m 1 ', cycle [0-9]*:' "$copy/test.log"
}

status=0
# The half-rate slice also takes a word while it holds one.
plant half-accepts-while-full \
  "    assign in_ready = !out_valid && !reset;" \
  "    assign in_ready = !reset;" || status=1
# The half-rate slice keeps its word through a reset.
plant half-reset-keeps-word \
  "      if (reset) begin
        out_valid <= 1'b0;
      end else if (out_valid) begin" \
  "      if (reset) begin
      end else if (out_valid) begin" || status=1
# The full-rate slice takes words in reset.
plant full-ready-in-reset \
  "    assign in_ready = !spare_valid && !reset;" \
  "    assign in_ready = !spare_valid;" || status=1
# The full-rate ready also follows out_ready in the same cycle.
plant full-ready-from-sink \
  "    assign in_ready = !spare_valid && !reset;" \
  "    assign in_ready = (!spare_valid || out_ready) && !reset;" || status=1
# The full-rate spare also takes a word that the output register takes.
plant full-spare-duplicates \
  "        if (out_valid && !out_ready && in_valid && in_ready) begin" \
  "        if (out_valid && in_valid && in_ready) begin" || status=1
# The full-rate slice waits for an empty output register, as the half-rate one does.
plant full-at-half-rate \
  "    assign in_ready = !spare_valid && !reset;" \
  "    assign in_ready = !out_valid && !reset;" || status=1
exit $status
