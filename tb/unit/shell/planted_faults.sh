#!/bin/sh
# Plants each fault in a copy of async_fifo and expects the FIFO test to fail.
set -eu
source_file=$1
testbench=$(realpath "$2")
build=$3
mkdir -p "$build"

plant() {
  name=$1
  original=$2
  replacement=$3
  mutant="$build/$name.sv"
  if ! grep -qF -- "$original" "$source_file"; then
    echo "FAIL fault $name: line not found in $source_file"
    exit 1
  fi
  python3 -c 'import sys; s=open(sys.argv[1]).read(); open(sys.argv[4],"w").write(s.replace(sys.argv[2], sys.argv[3], 1))' \
    "$source_file" "$original" "$replacement" "$mutant"
  verilator --binary --timing --no-sched-zero-delay --timescale 1ps/1ps -j 3 -Wno-lint -Wno-style -Wno-INITIALDLY \
    --top-module async_fifo_tb -Mdir "$build/$name.obj" -o tb "$mutant" "$testbench" > "$build/$name.build.log" 2>&1
  if "$build/$name.obj/tb" > "$build/$name.log" 2>&1; then
    echo "FAIL fault $name: the test passed"
    exit 1
  fi
  echo "caught fault $name: $(grep -m1 ERROR "$build/$name.log" || tail -1 "$build/$name.log")"
}

plant gray_to_binary "      result[i] = result[i + 1] ^ value[i];" "      result[i] = value[i];"
plant binary_to_gray "    return value ^ (value >> 1);" "    return (value >> 1) ^ (value >> 2);"
plant responder_hold "  assign hold = local_reset || state != IDLE || acknowledge;" "  assign hold = local_reset || state != IDLE;"
