# Lookup engine area

The splice-table lookup engine took 12,236 LUT4 of the IPv4 design against the requirements'
row of 2,600 LUTs (`make area` on afe5418), and area now limits closure of both variants. The
engine was synthesized alone for both variants (the synthesis step of `flow/ooc.sh
splice_lookup`), and every LUT4 was given to the registers, LUT RAM and outputs that it feeds,
shared equally where it feeds several. The registers were then grouped by function.

## Where the LUT4 went

Out-of-context synthesis of the engine, LUT4 by function, before (tree of 3859ddf, whose engine
is that of afe5418) and after this change:

| Function | IPv4 before | IPv4 after | Dual before | Dual after |
|---|---|---|---|---|
| Request admission and bucket holds (48 bucket compares, arrival order, picks) | 2,184 | 2,123 | 1,956 | 1,909 |
| Slow issue and SRAM word assembly (descriptors, S0, I1, output register, SECDED encode) | 2,097 | 1,605 | 2,371 | 1,846 |
| Stash (signature query, probe walk and tuple compare, aging of its entries) | 1,674 | 961 | 1,762 | 1,094 |
| Insert and relocation unit with its write data | 1,322 | 1,300 | 1,871 | 1,688 |
| Context state, posts and answers | 1,194 | 951 | 1,212 | 970 |
| Selection of a requester's tuple (one 12-way selection of 128 or 320 bits) | 1,132 | 1,134 | 2,740 | 2,772 |
| Response path: tag match, entry compares, ECC decode | 919 | 944 | 1,108 | 1,176 |
| Write log and table maintenance | 496 | 491 | 475 | 470 |
| Request capture and alternate bucket | 216 | 216 | 203 | 202 |
| Aging sweep (credit, class counts, visit) | 203 | 202 | 203 | 201 |
| Events, update cap and the rest | 89 | 86 | 107 | 107 |
| Total | 11,525 | 10,013 | 14,009 | 12,434 |

The engine does no hashing of its own; the parsers and link controllers hand it the first
bucket and tag, and it only forms the alternate bucket (an XOR of the tag mix), 17 LUT4 a
context at capture. The tuple selection is a single multiplexer shared by the head's key, the
stash probe and the insert unit, and its cost is about 8.5 LUT4 a bit for twelve requesters,
so it grows with the tuple to 2,772 LUT4 in the dual-stack variant.

## Changes

* The stash's aging match compared all sixteen first buckets with the visited one in parallel
  (335 LUT4). A visit now walks the first buckets in LUT RAM one entry a cycle from the cycle it
  is granted its bucket, which the header read outlasts, and its step waits for the walk if it
  comes first.
* The stash's admission query compares the tag and five bucket bits instead of the whole
  24-bit signature (450 to 228 LUT4). A chance match costs a stash walk and then the ordinary
  search. The probe compares tuples alone, so the per-request bucket and tag selection and the
  signature copy in LUT RAM are gone.
* A new request's speculative header read takes the tag, source and kinds of the pick that
  admission makes anyway, and S0 takes the bucket registered with the grant for the write log
  instead of a second twelve-way selection.
* The descriptors' way, mask and field (20 bits a context) live in a LUT RAM written by the
  posts, read at the S0 index, with a fresh flag for the first header read that admission sets.
  That removes a twelve-way selection and 240 flip-flops.
* The insert unit's write data is an OR of its sources under selects registered a cycle after
  the state. A request is taken two cycles after its state begins at the earliest, and an
  assertion checks that the selects have settled then; it was seen to fire on a copy whose
  header select never updated.

The first landing of the speculative read also took its bucket from the pick, which put the
other candidates' gating on the path into the output register, and the IPv4 engine fell to
114.94 MHz. That bucket keeps its own selection.

The smaller dual-stack engine placed differently and showed three paths that had been close
before: the tag pop into the next head's source (107.57 MHz), S0's descriptor selection into
the header write (110.60 MHz) and the fast answer into the free flags through the tuple
enables' LUT, which synthesis had shared with them (107.69 MHz). The next head's source is now
decoded at both read pointers and the pop only chooses; the descriptor LUT RAM shortens the
second; the tuple enables take a copy of the fast-answer flip-flop; and the slow prefix compare
of dual-stack entries, which then led at 111.67 MHz, compares the words registered for R2 a
cycle later, which the last answer's compare still meets.

## Results

Out of context, `flow/ooc.sh splice_lookup 90`, seed 1:

| Engine | Tree | LUT4 | Carry | LUT RAM | Flip-flops | MHz |
|---|---|---|---|---|---|---|
| IPv4 | afe5418 (run record *Lookup engine out of context with five-word entries*) | 11,527 | 216 | 101 | 7,706 | 127.65 |
| IPv4 | this change | 10,015 | 216 | 108 | 7,267 | 125.09 |
| Dual-stack | afe5418 | 14,013 | 229 | 149 | 11,488 | 113.93 |
| Dual-stack | this change | 12,437 | 229 | 155 | 11,075 | 119.72 |

    Info: Max frequency for clock 'clk': 125.09 MHz (PASS at 120.00 MHz)
    ERROR: Max frequency for clock 'clk': 119.72 MHz (FAIL at 120.00 MHz)

The lookup unit test passes in both variants (seed 1) and its `rate` phase gives 12.11 M
lookups a second in the IPv4 variant (12.09 before) and 10.32 M in the dual-stack one (10.31
before, still a listed miss).

## Not checked

Only seed 1 was placed, and the dual-stack engine is 0.28 MHz short of the 120 MHz that every
core unit must reach. The function split gives each LUT4 to the registers it feeds, so a LUT4
that feeds two functions is split between them, and the groups follow register names. The
admission compares, the tuple selection and the insert unit's header data remain the largest
parts, and leaner structures for them were not tried.
