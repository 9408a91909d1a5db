#!/usr/bin/env bash
# The pin check must pass the committed plan and fail each planted fault.
set -u
lpf=constraints/synproxy_pins.lpf
iodb=$1
ports=$2
work=$3
check() { python3 flow/check_pins.py "$1" --iodb "$iodb" --ports "$ports" > "$work/check_pins.log" 2>&1; }

check "$lpf" || { cat "$work/check_pins.log"; echo "test_check_pins: committed plan fails"; exit 1; }

failures=0
plant() {
  local name=$1 expression=$2
  sed "$expression" "$lpf" > "$work/$name.lpf"
  if check "$work/$name.lpf"; then
    echo "test_check_pins: planted fault '$name' was not caught"
    failures=$((failures + 1))
  else
    echo "test_check_pins: planted fault '$name' caught: $(grep -m1 'check_pins: [a-z_]*\[\?' "$work/check_pins.log")"
  fi
}

plant missing_pin 's/SITE "AD1"/SITE "ZZ99"/'
plant wrong_bank 's/"splice_sram_dq\[0\]" SITE "[A-Z0-9]*"/"splice_sram_dq[0]" SITE "AC31"/'
plant clock_off_pclk 's/"rgmii_rxc\[5\]" SITE "[A-Z0-9]*"/"rgmii_rxc[5]" SITE "AB32"/'
plant bank_voltage 's/"led_n\[3\]" IO_TYPE=LVCMOS33/"led_n[3]" IO_TYPE=LVCMOS25/'
plant unplaced_port '/LOCATE COMP "spi_miso"/d'
plant unknown_line '$a BLOCK ASYNCPATHS;'

[ "$failures" -eq 0 ] || exit 1
echo "test_check_pins: committed plan passes, 6 planted faults caught"
