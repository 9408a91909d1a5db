#!/usr/bin/env bash
# Out-of-context timing of one unit: it must close a third faster than its clock.
# Usage: ooc.sh UNIT MHZ, or ooc.sh UNIT CLOCK_PORT=MHZ... for a unit with several clocks.
# OOC_IO=standins reads fabric stand-ins for the I/O registers instead of the ECP5 cells, and turns
# tristate pins into plain outputs, for a unit that has pins of its own. OOC_VARIANT=dual builds the
# unit with IPV6_ENABLE set.
set -eu
unit=$1
shift
parameters=""
out=${BUILD:-build}/ooc/$unit
if [ "${OOC_VARIANT:-ipv4}" = dual ]; then
  parameters="-G IPV6_ENABLE=1"
  out=$out-dual
fi
mkdir -p "$out"
rtl="rtl/common/synproxy_pkg.sv $(ls rtl/common/*.sv | grep -v synproxy_pkg | tr "\n" " ") $(ls rtl/shell/*.sv rtl/core/*.sv | tr "\n" " ")"

# One target for every clock, or one a clock port, each a third above its clock
clock_options=()
report_options=()
if [[ $1 == *=* ]]; then
  : > "$out/clocks.py"
  for clock in "$@"; do
    echo "ctx.addClock(\"${clock%%=*}\", $(python3 -c "print(round(${clock#*=} * 4 / 3, 2))"))" >> "$out/clocks.py"
  done
  clock_options=(--pre-pack "$out/clocks.py")
else
  target_mhz=$(python3 -c "print(round($1 * 4 / 3, 2))")
  clock_options=(--freq "$target_mhz")
  report_options=(--target "$target_mhz")
fi

cells="-v $(yosys-config --datdir)/ecp5/cells_bb.v"
tristate=""
if [ "${OOC_IO:-}" = standins ]; then
  cells=flow/ooc_io.sv
  tristate="tribuf -formal;"
fi

# Reset bridges and register copies kept apart as in the full synthesis
yosys -q -l "$out/synth.log" -p "read_slang -D SYNTHESIS $cells $rtl --top $unit $parameters; \
  hierarchy -check -top $unit; proc; simplemap */w:*reset*.copies */w:*_select_copies %u %ci1; setattr -set keep 1 */w:*reset*.chain */w:*reset*.copies */w:*_select_copies %u %u %ci1; \
  $tristate synth_ecp5 -nowidelut -top $unit -run begin:map_ffs; opt_clean; \
  dfflegalize -minsrst 2 -mince 2 -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r -cell \$_SDFF_?P?_ r -cell \$_DFFE_??_ 01 \
    -cell \$_DFFE_?P??_ r -cell \$_SDFFE_?P??_ r -cell \$_DLATCH_?_ x; \
  synth_ecp5 -nowidelut -top $unit -run map_ffs:; tee -q -o $out/utilization.txt stat; write_json $out/$unit.json"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/$unit.json" --out-of-context \
  --placer static --seed "${SEED:-1}" "${clock_options[@]}" --report "$out/report.json" --log "$out/pnr.log"

python3 flow/timing_report.py "$out/report.json" --log "$out/pnr.log" "${report_options[@]}"
