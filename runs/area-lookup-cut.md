# Lookup engine area cut

The splice-table lookup engine took 10,749 LUT4, 216 carry cells, 108 LUT RAM blocks and 8,637
flip-flops in the whole-design IPv4 synthesis, against the requirements' row of 2,600 LUTs. The
engine was synthesized alone (the synthesis step of `flow/ooc.sh`) and every LUT4 was given to the
registers, LUT RAM and outputs that it feeds, shared equally where it feeds several, to find the
largest causes. The twelve-way selection of a requester's tuple (about 8.5 LUT4 a tuple bit),
the 48 bucket compares of admission, the insert unit's write data, the fourteen-way bucket
selections of the pick and of the slow issue stage, and the write log came first. The twelve
request contexts kept a copy of every request that the top level's request slices already held,
1,536 flip-flops in the IPv4 variant and 3,840 in the dual-stack one for the tuples alone.

## Changes

* The twelve request slices moved from the top level into `splice_lookup_channels`, the engine's
  wrapper, and a slice takes no new request while the engine holds the one it passed on. The
  engine reads each request's operation, first bucket, tag, tuple and offset from the slice
  registers and keeps no copy. A simulation assertion checks that the request lines hold from the
  accept to the answer. Measured out of context, the wrapper now stands for the engine, since
  the slices belong to it.
* Admission compares a context with the picked request through the XOR of their first buckets.
  The alternate bucket is the first bucket XOR a mix of the tag, and every mix bit is a tag bit
  (inverted in bits 3 to 9), so the four bucket compares reduce to testing that XOR bit by bit
  against the middle bits of its group. No context keeps its second bucket, and the pick forms its
  own from its first bucket and tag. An assertion checks the result against plain compares.
* The slow issue stage reads an admitted request's first bucket and tag from a LUT RAM written at
  A4, instead of a fourteen-way selection, and registers whether its descriptor is fresh with the
  grant.
* The write log keeps its buckets in three LUT RAMs, one for each bucket a first write can log.
* The stash's tuples are in block RAM, 3 EBR (IPv4) and 8 EBR (dual-stack) of the 512 × 36 mode.
  The RAM's output feeds a register only, so a probe walk takes one cycle longer. The stash takes
  its probe tuple straight from port B.
* In the dual-stack variant the insert unit keeps the entries that a relocation moves in LUT RAM,
  one row a beat, instead of 640 flip-flops and six write-data sources.
* Smaller items: the insert unit's second header has one source, I1 passes the unit's second word
  unselected, R1 to R3 carry the way's 12-bit field instead of the 64-bit header, and the visit's
  header and the unit's and the stash's answer offsets are read from their holders.
* Timing: each quarter of the dual-stack tuple selection forms its own pop from a copy of the
  head's last-answer flag. Before this, the dual-stack wrapper reached 119.80, 112.41 and
  123.06 MHz at seeds 1 to 3, its seed 1 worst path running from that flag through the pop into
  the selection with 7 ns of routing.

## Results

Out of context, `flow/ooc.sh splice_lookup_channels 90` (with `OOC_VARIANT=dual`), flow of main at
76b94d5, seeds 1 to 3 side by side. The before tree is 76b94d5 with a measurement-only wrapper
that puts the top level's twelve request slices in front of its engine, so both rows carry the
same registers at the engine's inputs. Logic cells are LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4.

| Variant | Tree | LUT4 | Carry | LUT RAM | Logic cells | Flip-flops | EBR | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz |
|---|---|---|---|---|---|---|---|---|---|---|
| IPv4 | before | 10,199 | 216 | 108 | 11,279 | 9,266 | 0 | 128.78 | not run | not run |
| IPv4 | after | 8,897 | 216 | 105 | 9,959 | 6,666 | 3 | 132.21 | 125.03 | 127.60 |
| Dual-stack | before | 12,690 | 229 | 155 | 14,078 | 15,366 | 0 | 121.46 | 118.39 | 108.94 |
| Dual-stack | after | 11,303 | 229 | 133 | 12,559 | 9,660 | 8 | 127.28 | 119.80 | 127.63 |

    Info: 	        TRELLIS_COMB:   12719/  83640    15%     (dual-stack after, 14238 before)
    Info: Max frequency for clock 'clk': 127.63 MHz (PASS at 120.00 MHz)
    ERROR: Max frequency for clock 'clk': 119.80 MHz (FAIL at 120.00 MHz)

The engine alone (before any slice) took 10,181 LUT4 and 7,382 flip-flops in the IPv4 variant and
12,719 LUT4 and 11,190 flip-flops in the dual-stack one (run record *Lookup engine out of context:
visit counts, tuple select copies and stash counts*); the slices, out of context with every
request bit live, hold 1,872 flip-flops (IPv4) and 4,176 (dual-stack). The engine's own
flip-flops fell to 4,770 (IPv4) with this change, synthesized alone on the flow before 76b94d5.

The IPv4 figures after the timing item are those of the tree before it, since the copies are
not built in the IPv4 variant. The worst paths after the change run through routing across the
placement: the dual-stack seed 2 path of 119.80 MHz runs from the head's last-answer flag through
the pop into the head key, and the IPv4 seed 2 path (125.03 MHz) through the pick of retries.

## Not met, and not checked

The goal of 4,500 logic cells off the IPv4 engine is not met: the cut is about 1,300 IPv4 and
1,500 dual-stack logic cells. The twelve-way tuple selection, which about 1,100 LUT4 (IPv4) and
2,900 (dual-stack) of the remainder build, cannot shrink while twelve requesters each hold their
tuple in registers of their own, since any structure that reads every tuple bit of every
requester takes that many inputs; putting the queues in block RAM needs the requesters to write
into a shared memory, which was not tried. The insert unit (about 1,200 LUT4) and the duplicated
compares of the fast and slow response paths were not restructured. The dual-stack wrapper still
misses 120 MHz at seed 2, by 0.2 MHz, as it missed at seed 2 before (118.39 MHz).

Seeds 2 and 3 of the IPv4 tree before were stopped unfinished to free the machine for the
checks; the run record *Lookup engine out of context: visit counts, tuple select copies and stash
counts* gives 124.75, 130.51 and 126.01 MHz for that engine alone on the flow before 76b94d5.

The lookup unit test passes in both variants (seed 1) after every step, with 12.10 M lookups a
second in the IPv4 variant. `make -C tb/unit/lookup planted` caught 16 of the 17 faults it had
then. The fault that drops the case of two requests sharing their second buckets alone was not
caught: no phase builds that case, and it stays in the list as a known miss. A fault added after
it on the same compare, dropping a context whose second bucket is the request's first, was run
alone through the script's plant step and caught by the assertion that checks the compare. The aging fault's pattern no longer matched the engine since
the visit's deletion flags of commit 4d60393, so it was moved to the line that now clears the
way. `make testbench` (seed 1) gave 48 passed, 0 failed, 1 skipped and 3 known misses, and
`make testbench-dual` 19 passed, 0 failed and 2 skipped, on the tree rebased onto a132fbc. The
whole design was not synthesized with `make area`, so the whole-design figures of the engine's
row are not measured; the slices' flip-flops are fewer there, since the parsers' offsets are
constant.
