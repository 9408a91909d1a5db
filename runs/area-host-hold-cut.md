# Area of the host interface and the hold manager

Both units were synthesized alone and timed with `flow/ooc.sh UNIT 90` (nextpnr-ecp5
`--placer static`, 120 MHz), seeds side by side, before the change and after it. The work was done
on ebbf7ce and measured again on 68a2bc8, whose synthesis folds single-flip-flop enables and resets
into logic, with the hold manager of a132fbc.
`OOC_VARIANT=dual` builds the dual-stack variant. The hold manager has no variant parameter, so its
two netlists are the same. Logic cells are counted as the packer does, LUT4 + 2 × carry cells +
6 × LUT RAM blocks. Cells were given to their causes by the names of the nets they drive.

## Hold manager

The four writers took 4,600 of the manager's 10,835 logic cells. Each kept a frame's first 50 words
in 32 LUT RAM blocks, its four write jobs in 20 more, its 12 chunk sums in flip-flops behind a
write decoder and a nibble multiplexer, and a gathered pair and a request, each with a multiplexer
over three sources. The replay engine kept the header words in 32 LUT RAM blocks and the frame's
chunk sums in flip-flops behind another decoder.

Now each writer's first words sit in one EBR and are flushed a word a cycle, two cycles a pair.
The chunk sums are LUT RAM, one block set a writer and four nibble blocks for the replay. The four
links' write jobs share one LUT RAM, and an idle writer copies its head job in the cycle after a
registered grant. A pair is gathered in one register set, from the stream or from the flush, and
the request is formed from it as it goes to the port. The replay's header words sit in one EBR at
their frame word, so a lane is classified two cycles after its read.

Timing was limited first by the link engine's round-robin choice of a chain operation, which fed
the whole operation multiplexer and the engine's state in one cycle. The choice is now registered
and the operation taken a cycle later if it is still wanted, and a separate dispatch state decodes
the registered operation. The next paths were closed in turn: the job queue's full flag and the
read credit are registered (the credit from the count a cycle earlier, one read short), the
admission takes the link's cells in use and quota with the request, the header words needed are
formed over two states, the sum pass's lane classes are formed a cycle ahead for both starts of
the IPv4 header, and the payload of a chunk is bounded by a skip bit and a byte count instead of
three 11-bit compares.

    before, seed 1: g_writer[3].job_count -> chain_valid -> chain_turn -> popped_count -> op -> walk, 9.70 ns
    after, seed 1:  clk 125.71 MHz against 120.00, met

## Host interface

The counters took 2,834 of the unit's 4,060 logic cells, most in the multiplexers that bring one
of 144 eight-bit LFSRs to each bank's scan. The LFSRs stay: the rule that no event is lost holds
for every counter raised every cycle, which the unit test drives, and a counter then gains up to
144 events between two visits, so it needs eight bits of its own. The groups of the multiplexer
are now 32 LFSRs masked by a registered one-hot place, and the count is read from the counter RAM
at the end of the LFSR's second stage instead of the visit, which drops four copies of the
48-bit count a bank. The register read multiplexer took about 1,000 LUT4. The registers that the
host writes are now also written, in their read-back form, into a 128-word copy in one EBR, and a
read answers a cycle later from the copy, the live values or the snapshot.

## Figures

Figures on the flow of 68a2bc8 (hold manager) and of ebbf7ce (host interface):

| Unit | Variant | Tree | LUT4 | Carry | LUT RAM | Logic cells | Flip-flops | EBR | MHz, seeds 1, 2, 3 |
|---|---|---|---|---|---|---|---|---|---|
| Hold manager | both | 68a2bc8 | 7,552 | 838 | 270 | 10,848 | 5,003 | 15 | 94.67, 96.30, 90.81 |
| Hold manager | both | a132fbc | 5,180 | 845 | 70 | 7,290 | 3,961 | 20 | 123.08, 127.86, 122.29 |
| Host interface | IPv4 | ebbf7ce | 3,764 | 148 | 0 | 4,060 | 4,879 | 6 | 119.47, 121.71 |
| Host interface | IPv4 | this change | 3,070 | 153 | 0 | 3,376 | 4,710 | 7 | 130.92, 122.85 |

On the flow of ebbf7ce the hold manager went from 7,539 LUT4, 838 carry cells and 270 LUT RAM blocks
(10,835 logic cells) and 103.12, 95.50 and 95.66 MHz to 5,207 LUT4, 842 carry cells and 70 LUT RAM
blocks (7,311) and 125.71, 124.33 and 124.50 MHz. Its dual-stack run at seed 1 gave 125.71 MHz, the
IPv4 figure, as the netlist is the same.

## Checks

The hold unit test passes its five cases (seed 1), and its four planted faults are caught, two of
them new (a flush taking the odd word's spare nibble from the even word's sum, and an early word
kept one place low). A third drawn fault, the flush reading ahead while a pair waited, was found
equivalent, because the flush never waits in that phase, and was replaced. The host unit test
passes, and its eleven planted faults are caught, two of them new (the copy keeping POLICY's upper
bits, and the one-hot place taken from the scan for a host read). `make lint` passes. On the tree
of a132fbc `make testbench` gave 48 passed, 0 failed, 1 skipped and 3 known misses
(`hold_rate_admission`, `hold_rate_overload`, `hold_cells_exhausted`, as before), and
`make testbench-dual` 19 passed, 0 failed and 2 skipped (seed 1, two jobs each). The tree with the
host change (3e43633) gave the same, `host_registers` passing in both variants.

## Not met, not checked

The host row keeps about 4,700 flip-flops out of context against the goal of 1,000, because 2,304
of them are the LFSRs that the counting rule needs and about 1,300 are configuration and key
registers that other units read every cycle. Its LUT4 stay above the requirements' 1,400. The host
interface was timed at seeds 1 and 2 on the flow of ebbf7ce only, not at seed 3, not in the
dual-stack variant and not on the flow of 68a2bc8. The whole design was not synthesized for the
unit rows of `make area`, and nothing was placed.
