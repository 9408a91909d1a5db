# Shell long paths

The first routed run (record *First routed full-size run: router1, no placement regions*) missed `tx` at 120.22 MHz and `sram`
at 132.00 MHz, and the placement estimates of later runs with regions (commit a8e21e4 and its
successors) showed which shell paths ran long inside their units:

    tx:   g_port[4].mac.tx_fifo.read_side_reset.again LSR   6.55 ns net across the die (routed)
    tx:   g_port[0].mac tx bridge (31,78) -> tx_fifo.read_hold (9,61) -> push -> held_ends
          3.41 ns on the reset net, 6.61 ns in all (estimate)
    tx:   g_port[3].mac.transmitter.buffer_read -> LUT RAM (21,77) -> output mux -> next_word
          2.73 + 2.67 ns of routing, 6.25 ns in all (estimate)
    sram: splice_memory.request_fifo.read_reset -> pipeline_reset -> advance -> 167 read_data CE
          1.80 ns on the reset net, 3.35 ns on the enable net, 7.80 ns in all (estimate)

Each MAC and SRAM controller had one bridge register a domain, and that register reset every
flip-flop of its side of the unit and also fed the FIFO's hold logic, so it drove logic all over
the unit's region in one cycle. The TX start buffer read its 32-word LUT RAM through a two-way
multiplexer into the register that holds the oldest word.

## Fix

* The MAC's and SRAM controller's bridges (`reset_tree`) repeat their last flip-flop once a
  group: in `rgmii_port` three `tx` copies (TX MAC, TX FIFO read side, crossings) and three
  `core` copies (receive lane, TX FIFO write side, monitors), and in `zbt_controller` three `sram`
  copies (request FIFO read side, response FIFO write side, access pipeline) and two `core`
  copies. The copies assert and release together, so no reset sequence changed. The synthesis
  script and `flow/ooc.sh` keep them apart.
* The DQ output enables of the SRAM controller take no reset. The cleared access pipeline turns
  them off one cycle later, so the pipeline reset no longer reaches 72 pins.
* The TX start buffer is two 16-word LUT RAM halves, each read straight into a register, and the
  half is selected into the oldest-word register one cycle later. The start buffer's room check
  is two constant compares instead of an adder and a compare.

The SRAM controller's new bus turnaround (design review R22) adds one term to its issue
condition, from two flip-flops.

## Out-of-context timing

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --out-of-context --placer static`, one run at a time, against a third above each of
its clocks:

    OOC_IO=standins flow/ooc.sh zbt_controller sram_clk=133.33 sram_capture_clk=133.33 core_clk=90
    OOC_IO=standins flow/ooc.sh rgmii_port rgmii_rxc=125 tx_clk=125 tx_clk_90=125 core_clk=90

An out-of-context run has no pads, so the IDDR, ODDR and input delay cells are replaced by
fabric registers (`flow/ooc_io.sv`) and the tristate DQ pins by plain outputs. The I/O register
paths are therefore timed as fabric paths, and the pin timing itself is not part of these runs.

| Unit | Clock | Target MHz | Before (f872ad0), seed 1 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|---|
| `zbt_controller` | `sram` | 177.78 | 191.50 | 195.66 | |
| `zbt_controller` | `core` | 120.00 | 189.47 | 195.47 | |
| `rgmii_port` | `tx` | 166.69 | 192.86 | 167.64 | 170.18 |
| `rgmii_port` | `rx` | 166.69 | 197.43 | 204.67 | 216.17 |
| `rgmii_port` | `core` | 120.00 | 130.82 | 128.07 | 137.85 |

| Unit | LUT4 before | LUT4 after | Flip-flops before | Flip-flops after |
|---|---|---|---|---|
| `zbt_controller` (72-bit) | 295 | 292 | 1,626 | 1,626 |
| `rgmii_port` | 558 | 575 | 679 | 721 |

Both units already closed out of context before the change, so these runs show only that the
pipelining costs no margin. The `tx` margin of the MAC after the change, 0.6 % above target on
seed 1 and 2.1 % on seed 2, is set by the TX MAC's word count: the consume decision of the byte sequencer feeds the
adders of `held` and `held_ends` in the same cycle. An earlier state of this change, with the
start buffer's output registered but not yet split, reached 184.47 and 194.63 MHz, so seed spread
is about 25 MHz here.

## Not checked

No full placement or routing was run with these changes; whether the in-device `tx` and `sram`
paths now close depends on that run. The path from `clock_reset`'s domain reset register to the
bridges of units on both sides of the device is still one net a domain. It drives only the
bridges' asynchronous set, which the bridges re-time, and it met its clock in the routed run.
