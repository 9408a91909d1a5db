# RGMII pin timing from routed delays

The RGMII inputs had no timing analysis: RXD and RX_CTL go straight into IDDRX1F registers
clocked by RXC from the primary clock network, on the assumption that the PHY centres the data on
the clock. The full design has never routed, so `make io-timing` places and routes a probe
(`flow/io_probe.sv`, `clock_reset` and ports 0 and 4 on their pins) and reads the routed delays
with nextpnr's Python API. The runs below used a clean export of commit 4abab30, seeds 1 and 2,
and took 32 s each.

nextpnr's timer counts a global net and its DCC as zero, and it does not time the pad to IDDR or
ODDR to pad connections at all. The script therefore sums the pip delays along each routed clock
branch itself. nextpnr binds the row, column and spine wires of a global without a pip, so the
first walk stopped at `X1/Y47/G_HPBX0200`; the walk now steps from such a wire to the routed tap,
spine or quadrant wire of the same global. The script's per-arc delays matched all 45 routed hops
of the log's critical paths, which fixes the unit as picoseconds.

    io_timing: 45 critical-path hops of the log match the script's routed delays (ps)
    io_timing: device database figures, not applied by nextpnr: IDDRX1F setup 305 hold 197, ODDRX1F clock to out [739, 743], LVCMOS25 input buffer [826, 876], output buffer [1736, 1766] ps
      rgmii_rxd[0]           50      0      250       0     300    500   1195    303
      rgmii_txd[0]          150    450    100   2000    800    800
    io_timing: worst slack from modelled delays: rx_setup 1195 ps, rx_hold 303 ps, tx_setup 800 ps, tx_hold 800 ps

Every receive pin of both ports sees RXC 500 ps after its data (250 ps from the RXC pad to its
DCC and six global pips of 50 ps, against 50 ps from the data pad). With the assumed RGMII 2.0
window of 1.0 ns either side of the edge, that leaves 303 ps of hold slack for the DCC cell and the
real primary-tree insertion, which no tool here models. The clock and reset plan's section "RGMII
timing" counts the receive budget as failing on that account and proposes a DELAYG of 40 steps on
the data. Transmit keeps 800 ps a side against the RGMII 2.0 transmitter figures.

| Receive, per pin | No input delay | DELAYG 40 steps (scratch copy) |
|---|---|---|
| Data delay before the IDDR (ps) | 50 | 1050 |
| Setup slack (ps) | 1195 | 195 |
| Hold slack (ps) | 303 | 1303 |
| Unmodelled clock delay tolerated (ps) | up to 303 | 0 to 1303 |

The DELAYG column comes from a scratch copy of `rgmii_port` with a user-defined DELAYG of 40 steps
on RX_CTL and each RXD (25 ps a step, assumed). It placed, routed and packed with ecppack, and the
configuration holds `DELAY.DEL_VALUE 0101000` on those IOLOGICs. A second scratch copy with
`DEL_MODE "SCLK_CENTERED"` on one pin also routed without a warning, but its IOLOGIC was configured
with a delay of zero, so the factory-set modes are not usable with these tools.

## Checks seen to fail

| Input | Result |
|---|---|
| post-route script with `IO_TIMING_PORTS="0 1"` (port 1 not in the probe) | nextpnr exits 125: `net rgmii_rx_ctl[1]$TRELLIS_IO_IN reaches 0 IOLOGIC.PADDI pins, expected one` |
| check step given the synthesis log instead of the routing log | exit 1: `no routed hop found in the critical paths` |
| check step with `--ports "0 5"` | exit 1: `results hold ports ['0', '4'], expected ['0', '5']` |
| results with the arc delays scaled by 1000 | exit 1: `log gives 0.72 ns on g_port[4]...word_state[0], the script 719000 ps` |
| results with 127 DELAYG steps on one pin | exit 1: `negative slack in rx_setup` |

## Not checked

Only ports 0 and 4 were probed, with five global clocks where the full design has thirteen. The
DCC cell, the primary tree's true insertion delay, the DELAYG step and its intrinsic delay, the
PLL's CLKOS to CLKOP phase error, jitter, duty cycle, package and board delays are all outside the
figures. No PHY is named, so the RGMII window is assumed.
