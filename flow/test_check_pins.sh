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
plant slow_clocks 's/\("rgmii_rxc\[[0-7]\]"\) 125.0 MHz/\1 31.2 MHz/; s/\("clk25_[a-z]*"\) 25.0 MHz/\1 6.2 MHz/'
plant missing_frequency '/FREQUENCY PORT "rgmii_rxc\[6\]"/d'
# Client PHYs, MDIO bus 0 and the splice SRAM pair at 3.3 V
plant banks_0_6_7_at_33 '/IO_TYPE/{/"\(clk25_left\|rgmii_[a-z_]*\[[0-3]\]\|rgmii_[rt]xd\[\([0-9]\|1[0-5]\)\]\|phy_\(reset\|interrupt\)_n\[[0-3]\]\|phy_md[a-z]*\[0\]\|splice_sram_[^"]*\)"/s/LVCMOS25/LVCMOS33/}'
plant missing_io_type '/IOBUF PORT "hold_sram_dq\[7\]"/d'

[ "$failures" -eq 0 ] || exit 1
echo "test_check_pins: committed plan passes, 10 planted faults caught"
