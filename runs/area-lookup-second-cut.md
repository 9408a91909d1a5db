# Lookup engine area, second cut

The splice-table lookup engine took 8,778 LUT4 of the IPv4 design and 11,011 of the dual-stack
one, against the requirements' row of 2,600 LUTs, and the dual-stack variant does not fit the
device. The engine with its request slices was synthesized alone (the synthesis step of
`flow/ooc.sh splice_lookup_channels`) and every logic cell was given to the registers, LUT RAM
and outputs that it feeds, shared equally where it feeds several, and the cone of each large
register was read. Besides the twelve-way tuple selection (about 1,100 LUT4 in IPv4, 2,800 in
dual-stack), which this cut leaves alone, the largest items were the insert unit's write data
(667 LUT4), the admission's bucket compares (632), the stash's signature compare (236 for sixteen
12-bit compares), the dual-stack prefix compares (232 raw and 228 corrected) and the write log's
sequence compares (106 logic cells with their carry chains). The compares had been mapped at
about one LUT a bit, where two bits fit one LUT.

## Changes

* The insert unit's header writes go through the slow issue stage's header copy and field merge,
  as a context's header writes do. Copy B keeps the unit's first, second, middle and destination
  headers in its rows 12 to 15 (its search's headers take the place of its context's row, which
  an insert never writes from), and a unit header write names its row, way and new field. The
  unit keeps the field of the way that the new flow takes beside its target, from the candidate
  step or from the search's answer. Copy A keeps only each way's age and close bits, since an
  entry is read only for a valid way of the request's own tag.
* A read queued after a logged write confirms the write when it returns: each read carries the
  log entries that waited for it, in a LUT RAM beside the read tags, in place of a read sequence
  number for each entry and its compare.
* The bucket compares of admission, the compares with the relocation targets and the visited
  bucket, the stash's signature and tuple compares, the slow path's entry compare and the
  dual-stack prefix compares are kept as nets of two-bit compares and short AND trees, as the fast
  path's entry compare already was. The planted faults on the rewritten lines follow them.
* A maintenance write's empty header is made by clearing S0's header ahead of the field merge,
  where the clear joins the merge's LUTs, instead of gating the encoder's 64 inputs.
* Timing: the insert unit hears that its request was taken a cycle after the S0 load, and its
  request stays dropped in that cycle. The dual-stack engine's worst path at seed 1 ran from the
  output register's handshake through the S0 load into the unit's state (119.53 MHz on the tree
  with the first three changes). An insert's accesses each take a cycle longer.

Two changes were tried and dropped. Giving the speculative header read the pick's bucket
selection instead of a selection of its own saved 72 LUT4 (IPv4), but the dual-stack engine's
worst path at all three seeds then ran from the new pick into the output register's address
(116.04, 117.51 and 110.82 MHz), as the earlier record *Lookup engine area* had found. Clearing
the maintenance data through the I1 registers' synchronous reset saved 113 LUT4 but put the S0
advance on the reset nets of 64 more flip-flops, and dual-stack seed 3 fell to 111.21 MHz along
that path.

## Results

Out of context, `flow/ooc.sh splice_lookup_channels 90` (with `OOC_VARIANT=dual`), seeds 1 to 3
side by side, on main at 83de101 (before) and on the tree of this change (after). Logic cells are
LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4.

| Variant | Tree | LUT4 | Carry | LUT RAM | Logic cells | Flip-flops | EBR | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz |
|---|---|---|---|---|---|---|---|---|---|---|
| IPv4 | before | 8,861 | 216 | 105 | 9,923 | 6,666 | 3 | 128.58 | 126.01 | 120.93 |
| IPv4 | after | 8,293 | 172 | 99 | 9,231 | 6,530 | 3 | 135.30 | 122.76 | 125.27 |
| Dual-stack | before | 11,131 | 229 | 133 | 12,387 | 9,663 | 8 | 121.64 | 123.93 | 118.44 |
| Dual-stack | after | 10,276 | 185 | 127 | 11,408 | 9,527 | 8 | 125.68 | 129.25 | 114.22 |

    ERROR: Max frequency for clock 'clk': 114.22 MHz (FAIL at 120.00 MHz)
    Info: 1.48 ns logic, 7.28 ns routing

The cut is 692 logic cells in the IPv4 variant and 979 in the dual-stack one, 7 % and 8 % of the
engine. The flow of main gives other figures than the record *Lookup engine area cut* for the
same engine (132.21, 125.03 and 127.60 MHz IPv4, 127.28, 119.80 and 127.63 dual-stack), since the
out-of-context synthesis now runs the whole design's script.

## Not met, and not checked

The goal of 2,000 logic cells off the IPv4 engine is not met: the cut is 692. The twelve-way
tuple selection, the per-context state and the admission compares, which read every requester's
registers, remain the largest parts, and no structure that removes them was found that keeps the
requesters' interface.

The dual-stack engine's seed 3 falls from 118.44 to 114.22 MHz, while seeds 1 and 2 rise by 4 and
5 MHz. Its worst path runs from the tag queue's head through the choice between the fast, slow
and speculative loads into the output register's burst count, with 7.3 ns of routing in 8.8 ns;
the same decision lies on the worst paths of the earlier records, and its placement moves from
seed to seed. No change was made for it.

The lookup and aging unit tests pass in both variants (seed 1); the lookup rate is 12.10 M
lookups a second in the IPv4 variant (59.5 cycles each) and 10.29 M in the dual-stack one,
as before within 0.02 M. `make testbench` (IPv4, seed 1) gave 50 passed, 0 failed, 1 skipped and
3 known misses on the tree of 83de101, as main did, and 53 passed, 0 failed, 1 skipped and 0 known
misses rebased onto ef9530c; `make testbench-dual` was not run. `make lint` passes. The whole design was not
synthesized, so the engine's row in the per-unit area table is not measured.

`make -C tb/unit/lookup planted` first missed the fault that keeps an aging visit over an sram
reset. The aging phase's resets come 1 to 41 cycles after a visit's write and catch the fault
only when one meets the next visit while it waits for its header or its stash step. Run at seeds
1 to 13, the phase caught it at 7 seeds on the engine of main, at 5 on the tree with the first
three changes and at 3 on this tree, so seed 1 caught it on main by chance. The script now runs
that fault at seeds 1 to 4, where it is caught at seed 2; the phase itself is unchanged, and a
test that meets a waiting visit on purpose would be the real fix. With that, the script caught 17
of its 18 faults; the fault of two requests sharing only their second buckets stays a known miss.
