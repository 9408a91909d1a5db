# Splice table placement under churn

The flow model's splice table was filled with random flows to 512K flows in the IPv4 variant and
256K in the dual-stack variant, 80 % of the ways, and then driven through 1,000,000 churn steps. A
churn step deletes a random resident and inserts a new flow. The target is the design review's
finding R4: fewer than 1 in 10,000 inserts refused in steady churn at full capacity. The model runs
the specification's rules by default: an insert tries two relocation steps before the 16-entry
stash, and a lookup reads the second header whenever the first bucket did not hold the tuple.

    make -C model loadstudy
    build/model/loadstudy splice-churn --variant ipv4 --seed 1      (seeds 1 to 3, both variants)
    build/model/loadstudy splice-churn --variant ipv4 --seed 1 --relocation-depth 1 --lookup no-tag-match

Each run takes about 1.6 s. Tuples are random (addresses and ports from a 64-bit Mersenne
Twister), hashed with the model's CRC-32C, so bucket and tag are the ones the RTL computes.

| Variant, seed | Refused in fill | Refused in churn | Relocating inserts in churn | Of them two steps | Entries moved | Stash at end | Residents a lookup misses |
|---|---|---|---|---|---|---|---|
| IPv4, 1 | 0 | 0 | 185,009 | 632 | 185,641 | 0 | 0 |
| IPv4, 2 | 0 | 0 | 184,301 | 662 | 184,963 | 0 | 0 |
| IPv4, 3 | 0 | 0 | 184,029 | 693 | 184,722 | 0 | 0 |
| dual-stack, 1 | 0 | 0 | 182,041 | 555 | 182,596 | 0 | 0 |
| dual-stack, 2 | 0 | 0 | 182,425 | 612 | 183,037 | 0 | 0 |
| dual-stack, 3 | 0 | 0 | 181,716 | 598 | 182,314 | 0 | 0 |

The target is met in both variants: no insert was refused in fill or churn, and the stash was
never used. About 6 churn inserts in 10,000 needed the second step. ``KC_RELOCATIONS`` counts one per
relocating insert, so it reads 185,009 for IPv4 seed 1 while 185,641 entries moved.

    splice-churn variant=ipv4 flows=524288 churn=1000000 seed=1 lookup=not-held relocation-depth=2
    | churn | 1000000 | 571779 | 243212 | 184377 | 632 | 0 | 0 | 0.00e+00 | 0 |
    | residents missed by a lookup | 0 (0.00e+00) | 0 (0.00e+00) |
    | SRAM words per churn step (delete and insert) | - | 10.78 |

The same runs under the earlier rules (one relocation step, and a lookup that read the second
header only when no way of the first bucket matched by tag) missed the target by a factor of five
to six. The stash filled before the fill ended and nothing moves out of it, so in churn every
insert that one step could not place was refused, about 1 in 1,800. The earlier lookup rule also
missed every flow placed in its second bucket whose first bucket held another flow with the same
7-bit tag, and churn moves flows into second buckets all the time. A missed client segment is
consumed as an invalid ACK and a missed server segment is forwarded without its shift, so each
such flow breaks.

| Figure | Before (one step, earlier lookup) | After (two steps, second header when not held) |
|---|---|---|
| churn refusals, IPv4 seeds 1 to 3 | 578, 601, 522 (5.2e-4 to 6.0e-4) | 0, 0, 0 |
| churn refusals, dual-stack seeds 1 to 3 | 486, 540, 513 (4.9e-4 to 5.4e-4) | 0, 0, 0 |
| fill refusals, IPv4 seeds 1 to 3 | 60 (first at 502,307), 61, 67 | 0, 0, 0 |
| fill refusals, dual-stack seeds 1 to 3 | 24, 13, 7 | 0, 0, 0 |
| stash entries used after churn, seed 1 | 15 (IPv4), 16 (dual-stack) | 0, 0 |
| residents a lookup misses after fill, seed 1 | 2,080 (0.40 %) IPv4, 1,079 (0.41 %) dual-stack | 0, 0 |
| residents a lookup misses after churn, seed 1 | 5,198 (0.99 %) IPv4, 2,712 (1.04 %) dual-stack | 0, 0 |
| SRAM words a churn step, seed 1 | 10.76 (IPv4), 18.11 (dual-stack) | 10.78, 18.14 |

Each change alone was also run on seed 1. The second relocation step alone removed every refusal
and left 5,147 (IPv4) and 2,692 (dual-stack) residents missed after churn. The new lookup rule
alone removed every missed resident and left the 578 and 486 refusals.

Not modelled: the hold of buckets between a lookup's two headers and the wait of writes behind it
(they change timing, not placement), ECC, the sram-reset invalidation of buckets, and aging, whose
deletes are stood in for by the random deletes. Churn draws deletes uniformly over residents, not
by age. A two-step relocation reads up to 60 headers; its time in the lookup engine was not
studied here. The RTL lookup engine still runs the earlier rules, so these figures are the model's
only.
