# Splice table placement under churn

The flow model's splice table (the specification's Splice table section, five insert rules with
one relocation step and a 16-entry stash) was filled with random flows to 512K flows in the IPv4
variant and 256K in the dual-stack variant, 80 % of the ways, and then driven through 1,000,000
churn steps. A churn step deletes a random resident and inserts a new flow. The target is the
design review's finding R4: fewer than 1 in 10,000 inserts refused in steady churn at full
capacity.

    make -C model loadstudy
    build/model/loadstudy splice-churn --variant ipv4 --seed 1     (seeds 1 to 3, both variants)
    build/model/loadstudy splice-churn --variant dual --relocation-depth 2 --lookup second

Each run takes about 1.5 s. Tuples are random (addresses and ports from a 64-bit Mersenne
Twister), hashed with the model's CRC-32C, so bucket and tag are the ones the RTL computes.

| Variant, seed | Refused in fill | Refused in churn | Churn refusal rate | Relocated in churn | Stash inserts in churn | Stash at end |
|---|---|---|---|---|---|---|
| IPv4, 1 | 60 (first at 502,307) | 578 | 5.8e-4 | 182,843 | 34 | 15 |
| IPv4, 2 | 61 | 601 | 6.0e-4 | 183,369 | 25 | 16 |
| IPv4, 3 | 67 | 522 | 5.2e-4 | 182,331 | 39 | 16 |
| dual-stack, 1 | 24 | 486 | 4.9e-4 | 180,358 | 54 | 16 |
| dual-stack, 2 | 13 | 540 | 5.4e-4 | 179,755 | 44 | 16 |
| dual-stack, 3 | 7 | 513 | 5.1e-4 | 180,703 | 71 | 16 |

The target is missed in both variants by a factor of five to six. The stash is full before the
fill ends, and the specification moves nothing out of it, so in churn the stash only takes a flow
when churn happens to delete a stashed one. From then on every insert that rule 3 cannot place is
refused, about 1 in 1,800. One relocation step examines only the ten residents' alternate buckets,
and at 80 % load all ten are full often enough to give that rate.

A second finding came out of the same runs. The specification's lookup reads the second bucket
only when no way of the first matched by tag. A flow placed in its second bucket is therefore
missed whenever its first bucket holds another flow with the same 7-bit tag, and residents move
into second buckets all the time under churn.

| Figure (seed 1) | IPv4 after fill | IPv4 after churn | Dual-stack after fill | Dual-stack after churn |
|---|---|---|---|---|
| residents that a lookup misses | 2,080 (0.40 %) | 5,198 (0.99 %) | 1,079 (0.41 %) | 2,712 (1.04 %) |

A missed client segment of an established flow is consumed and counted as an invalid ACK, and a
missed server segment is forwarded without its sequence shift, so each such flow breaks.

Two changes were tried in the model as study options, without changing the model's default
behaviour. With a second relocation step (a resident of a resident's alternate bucket moves on to
its own alternate) no insert was refused and the stash stayed empty in either variant. Reading the
second header whenever the first bucket did not hold the tuple removed every missed resident.

| Seed 1 | Churn refusals, IPv4 | Churn refusals, dual-stack | Missed residents after churn, IPv4 | Missed, dual-stack | Words per churn step, IPv4 | Dual-stack |
|---|---|---|---|---|---|---|
| specification | 578 | 486 | 5,198 | 2,712 | 10.76 | 18.11 |
| two relocation steps | 0 | 0 | 5,147 | 2,692 | 10.78 | 18.14 |
| both changes | 0 | 0 | 0 | 0 | 10.78 | 18.14 |

Not modelled: the hold of buckets between a lookup's two headers and the wait of writes behind it
(they change timing, not placement), ECC, the sram-reset invalidation of buckets, and aging, whose
deletes are stood in for by the random deletes. Churn draws deletes uniformly over residents, not
by age. A two-step relocation reads up to 60 headers in the worst case; its timing in the lookup
engine was not studied.
