# Full place and route, first attempt

The first full-size run of the IPv4 top level used the netlist synthesized from the tree of commit
fa48aa2 (48,358 flip-flops, 62,846 logic cells after packing, 151 EBR, all 297 I/O), the placement
regions of `flow/regions.py`, `--placer static` and the default router1. Placement finished in
about 20 minutes. The placer's timing estimate missed three of the four clock groups by a wide
margin, and router1 had routed 5,000 of 280,000 arcs after ten minutes, so the run was stopped
before routing finished.

    Info: Max frequency for clock '$glbnet$tx_clk': 75.59 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$sram_clk': 71.66 MHz (FAIL at 133.33 MHz)
    Info: Max frequency for clock '$glbnet$core_clk': 46.97 MHz (FAIL at 90.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 187.79 MHz (PASS at 125.00 MHz)
    Info:      16000 |     5571      10428 |  467   533 |    275106|      80.97     601.96|

## Cause

Each of `tx`, `sram` and `core` had one reset synchronizer in the clock and reset block, and its
output fed every unit of the domain as a synchronous reset. The TX MACs sit in both lower corners
and the SRAM controllers in both upper corners, so one register drove flip-flops on opposite
sides of the device, and the core reset reached some 40,000 flip-flops. The RX domains, each
confined to one port, met their clocks with margin. The router1 stall followed from the same
placement, which the placer had spread to shorten those nets.

## Fix

Every unit now releases its own copy of each domain reset through `reset_sync`, which is asserted
asynchronously and released after three edges of the unit's own clock, so no release path leaves
the unit's region (commit 9e44e81). The full run uses router2.

| Clock | Target MHz | Placer estimate, this run | After the fix |
|---|---|---|---|
| `core` | 90.00 | 46.97 | see the next run record |
| `tx` | 125.00 | 75.59 | see the next run record |
| `sram` | 133.33 | 71.66 | see the next run record |
| `rx0` to `rx7` | 125.00 | 168.0 to 226.9 | see the next run record |

## Not checked

Nothing was routed, so there are no routed delays, no hold figures and no crossing bounds from
this run. The placement picture was not kept.
