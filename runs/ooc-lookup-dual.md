# Lookup engine out of context with five-word entries

The dual-stack variant of the lookup engine reads a five-word entry as three requests under one
read tag (specification, section "Splice table"). Both variants were timed out of context with
`flow/ooc.sh splice_lookup 90`, the dual-stack one with `OOC_VARIANT=dual` (nextpnr-ecp5
`--placer static`, constraint 120 MHz), one run at a time.

## Cause

As first landed (d981520), the dual-stack engine reached 106.88 MHz. Its worst path ran from the
head tag's flag of a three-answer read through the tag pop, the fast path's next-read decision
and the load of the slow issue stage S0 into the insert unit's fields in S0, 9.4 ns with 7 ns of
routing. The IPv4 engine of the same commit fell from 124.25 to 114.32 MHz on seed 1, although
its logic had not changed: the read tag had gained a flag bit that the IPv4 variant always wrote
as zero, which widened the tag memory and moved the placement.

## Fixes

* Whether the next answer is the head's last is a register, set up with the head, so the pop is
  as short as in the IPv4 variant.
* The fast path's next read of a header takes the answer strobe, not the pop, since a header's
  answer is always its tag's last.
* The three-answer flag is derived from the tag's entry bit and source instead of being stored,
  so the IPv4 tag is as before.
* In the dual-stack variant only, the insert unit's fields in S0 follow the unit while S0 holds
  none of its requests, and a free context takes its request lines every cycle, which keeps the
  S0 load and the accept strobes off the 128-bit and 320-bit registers. The unit is not granted
  while S0 holds its previous request; a first version without that rule loaded a stale request,
  which the new assertion caught in the lookup unit test.

## Results

| Tree | Variant | Seed | MHz | LUT4 | FF |
|---|---|---|---|---|---|
| d981520^ (before) | IPv4 | 1 | 124.25 | 11,517 | 7,706 |
| d981520 | IPv4 | 1 | 114.32 | 11,514 | 7,706 |
| d981520 | dual-stack | 1 | 106.88 | | |
| pop flag registered | dual-stack | 1 | 112.33 | | |
| header strobe without the pop | dual-stack | 1 | 111.81 | | |
| S0 fields follow the unit, with the grant rule | dual-stack | 1 | 114.21 | | |
| contexts take requests while free | dual-stack | 1 | 113.47 | 14,108 | 11,492 |
| final | IPv4 | 1 | 127.65 | 11,527 | 7,706 |
| final | dual-stack | 1 | 113.93 | 14,013 | 11,488 |
| final | dual-stack | 2 | 110.19 | 14,013 | 11,488 |

The IPv4 engine is back above 120 MHz (seed 1 only was run). The dual-stack engine misses 120 MHz by 5 to 8 %. Its
last worst paths were each a different one of the IPv4 engine's own paths (the tag pop into the
tag memory read, the accept strobes into the context state, the S0 load into its fields), with
7 to 7.3 ns of routing in 8.8 to 8.9 ns, so the cause is the spread of the larger engine: out of
context it takes 2,486 more LUT4 and 3,782 more flip-flops than the IPv4 one for its 288-bit
tuples, in the twelve contexts, the head key, the stash and the insert unit's entry buffers. The
utilisation of the intermediate runs was not kept, and how the growth splits between those parts
was not measured. A leaner structure, not tried, keeps the contexts' tuples in LUT RAM or block
RAM and reads them once for the head key and once for the stash or the insert unit.
