# SRAM read window at the pins

With no board delay in the testbench's SRAM model, every lookup of the top-level testbench came
back `STATUS_ERROR`: the controller's capture register, clocked 90 degrees after `sram_clk`,
sampled DQ before the SRAM drove it. The read path depends on the sum of the output delay (FPGA
pad to SRAM, clock and address) and the input delay (SRAM data back to the capture register), so
the case `splice_data_64_1518` was run with that sum swept by the testbench option
`--sram-board-ps OUT IN`.

| Output plus input delay | Result |
|---|---|
| 4.0 ns | fail, lookups answer `STATUS_ERROR` |
| 4.1 ns | fail |
| 4.2 ns | pass |
| 6.0 ns (4.5 out, 1.5 in, the testbench default) | pass |
| 9.5 ns | pass |
| 9.7 ns | fail |

The window derived in the specification's section "SRAM interface" is 4.125 to 9.625 ns, which
these runs bracket. The default testbench figures sit near its middle.

## What this leaves open

The window rests on the assumed SRAM figures (clock to output 3.5 ns, output hold 1.5 ns) and
assumed board delays; no part or board is named, so nothing here is measured. The runs used the
testbench binary of the tree before the register slices (commit 3c31d42), which do not touch
the SRAM path. The write-to-read overlap of DQ (up to 2.75 ns with the same figures) is a
separate weakness, seen in the SRAM controller's unit test.
