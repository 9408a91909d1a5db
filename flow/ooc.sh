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
    target_mhz=$(python3 -c "print(round(${clock#*=} * 4 / 3, 2))")
    echo "ctx.addClock(\"${clock%%=*}\", $target_mhz)" >> "$out/clocks.py"
    report_options+=(--clock "${clock%%=*}=$target_mhz")
  done
  clock_options=(--pre-pack "$out/clocks.py")
else
  target_mhz=$(python3 -c "print(round($1 * 4 / 3, 2))")
  clock_options=(--freq "$target_mhz")
  report_options=(--target "$target_mhz")
fi

cells="-v $(yosys-config --datdir)/ecp5/cells_bb.v"
tristate=0
if [ "${OOC_IO:-}" = standins ]; then
  cells=flow/ooc_io.sv
  tristate=1
fi

# The whole design's synthesis script, so that the unit's registers are kept and mapped alike
env RTL="$rtl" OUT="$out" TOP="$unit" CELLS="$cells" PARAMETERS="$parameters" TRISTATE="$tristate" \
  NETLIST="$out/$unit.json" ECP5_CELLS="$(yosys-config --datdir)/ecp5/cells_bb.v" IPV6_ENABLE=0 \
  yosys -q -l "$out/synth.log" -c flow/synth.tcl

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/$unit.json" --out-of-context \
  --placer static --seed "${SEED:-1}" "${clock_options[@]}" --report "$out/report.json" --log "$out/pnr.log"

python3 flow/timing_report.py "$out/report.json" --log "$out/pnr.log" "${report_options[@]}"
