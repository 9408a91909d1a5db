#!/usr/bin/env bash
# Out-of-context timing of one unit: it must close a third faster than its clock.
set -eu
unit=$1
clock_mhz=$2
target_mhz=$(python3 -c "print(round($clock_mhz * 4 / 3, 2))")
out=${BUILD:-build}/ooc/$unit
mkdir -p "$out"
rtl="rtl/common/synproxy_pkg.sv $(ls rtl/common/*.sv | grep -v synproxy_pkg | tr "\n" " ") $(ls rtl/shell/*.sv rtl/core/*.sv | tr "\n" " ")"

yosys -q -l "$out/synth.log" -p "read_slang -D SYNTHESIS -v $(yosys-config --datdir)/ecp5/cells_bb.v $rtl --top $unit; synth_ecp5 -nowidelut -top $unit; tee -q -o $out/utilization.txt stat; write_json $out/$unit.json"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/$unit.json" --out-of-context \
  --placer static --seed "${SEED:-1}" --freq "$target_mhz" --report "$out/report.json" --log "$out/pnr.log"

python3 flow/timing_report.py "$out/report.json" --log "$out/pnr.log" --target "$target_mhz"
