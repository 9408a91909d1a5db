# Full place and route with local reset bridges, second attempt

The netlist of the tree after commit 9e44e81 (local reset bridges in every unit) was placed four
times, always with the placement regions and `--placer static` unless stated, and routed with
router2. The placer's estimates did not move from the first attempt, and router2 did not
converge.

| Run | core MHz | tx MHz | sram MHz | Routing |
|---|---|---|---|---|
| first attempt (previous record) | 46.97 | 75.59 | 71.66 | router1 stopped |
| seed 1 | 48.67 | 86.08 | 75.34 | router2, overuse rising to 50,259 wires at iteration 14, stopped |
| seed 2 | 47.05 | 85.62 | 74.64 | router2, 43,980 overused wires at iteration 20 after 55 minutes, stopped |
| seed 3, placement only | 49.36 | 88.93 | 71.34 | not routed |
| seed 1, no regions | 46.24 | 73.19 | 87.19 | stopped during placement refinement |
| seed 3, `--placer heap` | | | | no legal placement for the splice SRAM FIFO's LUT RAM inside its region |

Targets are 90, 125 and 133.33 MHz. The RX clocks met 125 MHz in every run (179 to 227 MHz).
Without routing nextpnr writes no critical path, so the report JSON of these runs has none.

## Cause

The synthesized netlist held 23 reset synchronizer groups where the RTL has 64. Yosys's opt_merge
had folded every set of alike bridges that share a clock and an asynchronous input into one
register, which again drove its whole domain across the device: one `tx` bridge (in port 7), one
`sram` bridge (in the hold controller) and a handful of core bridges. The RTL change therefore
never reached the placer.

Removing the regions did not help core and made `tx` worse, so the regions are kept.

## Fix

The synthesis script marks the bridge registers `keep` after `proc`, which opt_merge respects,
and the netlist now has all 64. The channels between units also gained register slices, since
each parser forwards to its twin's arbiter on the far side of the device and the ready signals
travelled there and back in one cycle (commit of this record's fix: see `git log` for "Register
slices").

## Not checked

No run routed, so there are no routed delays, hold figures, crossing bounds or bitstream from
this attempt. Router2's congestion (about 3 % of 1.37 M wires overused) was not investigated
further.
