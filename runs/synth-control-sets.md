# Synthesis: single-flip-flop enables and resets folded into logic

The netlists that stalled in the static placer's strict legaliser (run record *Placement after
the area changes: strict legaliser unfinished at 87 %*) had their flip-flops in about 2,800
control sets of clock, LSR and clock enable, 918 of which held a single flip-flop in the netlist
of main at ebbf7ce. Each such flip-flop leaves the other flip-flop site of its slice unusable.
That tree was synthesized three times, once with the committed script and twice with
`dfflegalize -minsrst N -mince N` between the `synth_ecp5` step `map_ffs` and the steps before
it, which moves an enable or sync reset driving fewer than N flip-flops into the LUT in front of
them. Each netlist was packed with `nextpnr-ecp5 --pack-only`, and the control sets were counted
by `flow/control_sets.py`, which groups the TRELLIS_FF cells by their CLK, LSR and CE nets.

## Results

| Synthesis | LUT4 | Carry | Flip-flops | Control sets | Of one flip-flop | Packed logic cells |
|---|---|---|---|---|---|---|
| before, as committed | 56,139 | 5,713 | 62,425 | 2,831 | 918 | 77,421 |
| `-minsrst 2 -mince 2` | 56,195 | 5,712 | 62,425 | 2,038 | 78 | 77,473 |
| `-minsrst 8 -mince 8` | 57,032 | 5,678 | 62,319 | 1,397 | 23 | 78,230 |

    Info:     29196 FFs paired with LUTs.
    Info: 	        TRELLIS_COMB:   77473/  83640    92%

The first setting removes 793 control sets for 56 LUT4, because an enable or reset of one
flip-flop nearly always fits in the LUT that already feeds it. The second removes 641 more for
another 757 logic cells, which the design cannot spare at 92 %. `flow/synth.tcl` and
`flow/ooc.sh` now apply the first setting.

`flow/control_sets.py build/synth-ipv4/synproxy.json` on the first setting:

| Group | Nets | Flip-flops | Of at most 1 | Of at most 2 | Of at most 4 | Of at most 8 | Of at most 16 | Of at most 64 | Larger |
|---|---|---|---|---|---|---|---|---|---|
| LSR | 561 | 62425 | 16 | 177 | 108 | 51 | 52 | 128 | 29 |
| CE | 1550 | 62425 | 0 | 174 | 138 | 421 | 271 | 382 | 164 |
| control set | 2038 | 62425 | 78 | 288 | 235 | 447 | 320 | 502 | 168 |

## Not checked

None of the three netlists was placed, since all are above the density at which every placement of this
design has stalled. The out-of-context timing of the units was not rerun with the setting; a
unit's figure changes only where a single-flip-flop enable or reset lies on its worst path.
