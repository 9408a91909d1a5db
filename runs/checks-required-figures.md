# Pin and timing checks held to the required figures

The pin check accepted a `FREQUENCY` line with any value and checked only that the ports of a
bank shared one voltage, and the timing script judged each clock against the constraint in
nextpnr's report, which nextpnr takes from the same LPF. The LPF was therefore the only place
that held the clock targets and the I/O standards. An LPF with every RX clock at 31.2 MHz and
every reference at 6.2 MHz, or with the 157 ports of banks 0, 6 and 7 at LVCMOS33, passed with
`check_pins: 297 ports, 297 sites, 0 errors`.

## Fix

The generator's table of bank standards and clock input frequencies is now the one that the pin
check reads, and the check fails any other `IO_TYPE` for a port's bank and any clock input
without its required `FREQUENCY`. The generated LPF is byte-identical. The timing script reads
the required frequency of each domain from the clock and reset plan and fails a clock below it,
a clock that nextpnr was constrained below it, a domain that the report does not time and a
report clock outside the table. `flow/ooc.sh` passes each unit's own targets. All runs used the
RTL of commit 9df9d82.

## Pin check

`flow/test_check_pins.sh` with its four new plants, first on the previous `check_pins.py`, then
on the new one (`make pins-test`):

    test_check_pins: planted fault 'slow_clocks' was not caught
    test_check_pins: planted fault 'missing_frequency' was not caught
    test_check_pins: planted fault 'banks_0_6_7_at_33' was not caught
    test_check_pins: planted fault 'missing_io_type' caught: check_pins: hold_sram_dq[7]: no known IO_TYPE (None)

    test_check_pins: planted fault 'slow_clocks' caught: check_pins: clk25_left: FREQUENCY 6.2 MHz, the plan requires 25.0 MHz
    test_check_pins: planted fault 'missing_frequency' caught: check_pins: rgmii_rxc[6]: clock input has no FREQUENCY
    test_check_pins: planted fault 'banks_0_6_7_at_33' caught: check_pins: clk25_left: LVCMOS33 in bank 6, which the plan sets to LVCMOS25
    test_check_pins: planted fault 'missing_io_type' caught: check_pins: hold_sram_dq[7]: top-level port has no IO_TYPE
    test_check_pins: committed plan passes, 10 planted faults caught

The slowed copy gives 11 errors and the LVCMOS33 copy 157, one for each changed line.

## Timing report

No routed report of the full design exists on this machine, and `make pnr` takes hours, so the
clock names were taken from a probe of the shell. It is a scratch top level, not in the
repository, with `clock_reset`, all eight `rgmii_port` instances and both `zbt_controller`
instances on their pins, the SRAM requests built from the receive lanes. It was synthesized with
`synth_ecp5 -nowidelut` and placed and routed with the shell's lines of the pin plan, static
placer and router1, seed 1, in 2 min 26 s. nextpnr names the clocks as in the full design's
runs, with `$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN` to `[7]`, `$glbnet$tx_clk`, `$glbnet$core_clk`
and `$glbnet$sram_clk` in the report, and the two quarter-cycle copies only in its log:

    Info:     Derived frequency constraint of 125.0 MHz for net tx_clk_90
    Info:     Derived frequency constraint of 133.3 MHz for net sram_capture_clk
    Info: Clock '$glbnet$sram_capture_clk' has no interior paths
    Info: Clock '$glbnet$tx_clk_90' has no interior paths

| Input | Previous script | New script |
|---|---|---|
| Shell probe, committed plan | PASS | PASS: `core` 116.93, `rx0` to `rx7` 183.02 to 215.98, `tx` 146.18, `sram` 154.82 MHz, 21 crossings inside their bounds |
| Same netlist with RX clocks at 31.2 MHz and references at 6.2 MHz | PASS against 31.20, 22.32, 31.00 and 33.07 MHz | FAIL, 13 errors, each clock constrained below its frequency |
| The slowed report with `core` set to 60 MHz achieved (edited copy) | PASS | FAIL: `reaches 60.00 MHz against 90.00` |
| The shell probe's report without `rx5` (edited copy) | PASS | FAIL: `clock rx5 (125.00 MHz) is not timed in the report` |
| Report of the `make io-timing` probe, ports 0 and 4 | PASS | FAIL, 7 errors: `rx1` to `rx3`, `rx5` to `rx7` and `sram` not timed |

With the slowed LPF the static placer gave the same achieved figures as with the committed one,
so only the constraints differ between the first two rows. nextpnr reported the 155 to 165 MHz
VCOs of the slowed PLLs only as information lines.

The out-of-context runs of `make ooc` that have several clocks, and one run with a single clock,
pass at the same targets as with the previous script:

| Unit | Clock | Target MHz | Achieved MHz, seed 1 |
|---|---|---|---|
| `rgmii_port` | `rgmii_rxc`, `tx_clk`, `core_clk` | 166.69, 166.69, 120.00 | 220.17, 190.73, 135.17 |
| `zbt_controller` | `sram_clk`, `core_clk` | 177.78, 120.00 | 185.94, 180.12 |
| `timebase` | `clk` | 120.00 | 177.21 |

`tx_clk_90` drives no cell of the `rgmii_port` netlist, because its output register stand-in has
constant inputs, and `sram_capture_clk` has no path inside it. Both are held to the constraint
in the log.

## Not checked

`make pnr` was not run, so the script has not read a report of the full design; a clock net of
that design with a name not seen here fails as unknown. The shell probe was synthesized without
the flow's synthesis script. A quarter-cycle copy passes on its logged constraint even if it
drives nothing. The pin check and the generator read one table, so a wrong figure in it would
pass both; the table was compared with the requirements by reading. The timing plant was not
added to the planted faults of CI, whose checks include no place and route.
