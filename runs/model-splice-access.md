# Splice SRAM accesses at line rate

The requirements ask that the splice bank use under two thirds of its accesses with minimum frames
on every port, in either variant (design review finding R5). The bank runs at 133.3 MHz with one
word an access, so two thirds is the 88.9 M/s of the architecture's access budget. The flow
model's splice table counts every header and entry word read and written, and this study drives it
with one second of requests at the line rate of eight ports of 64-byte frames, 11.905 M port
requests a second, on a table filled to 512K (IPv4) or 256K (dual-stack) flows. The table runs the
specification's rules by default: a lookup reads the second header whenever the first bucket did
not hold the tuple, and an insert tries two relocation steps before the stash.

    make -C model loadstudy
    build/model/loadstudy splice-access --variant ipv4
    build/model/loadstudy splice-access --variant dual
    build/model/loadstudy splice-access --variant dual --relocation-depth 1 --lookup no-tag-match

The mix assumes half a million new flows a second across the appliance, the figure the
architecture gives for its update cap, half of them proxied and half server-initiated, each closed
by two FINs and later deleted by aging. Requests arrive in random order, seed 1.

| Request | Rate (M/s) | Words each, IPv4 | Words each, dual-stack |
|---|---|---|---|
| lookup of an established flow | 10.155 | 3.272 | 6.382 |
| FIN close update (OP_LOOKUP_FIN) | 1.000 | 3.994 | 7.012 |
| lookup that misses (cookie ACK, server SYN-ACK) | 0.500 | 2.125 | 2.310 |
| server SYN insert | 0.250 | 6.509 | 10.741 |
| link-controller insert after the server SYN-ACK | 0.250 | 6.494 | 10.739 |
| delete, standing in for aging | 0.500 | 4.272 | 7.382 |

    splice-access variant=dual flows=262144 seed=1 lookup=not-held relocation-depth=2 requests=12654761
    | accesses a second, mix | 82.04 M/s |
    | share of the bank (133.3 M/s), target under 66.7 % | 61.5 % |
    | established flows missed by a lookup | 0 of 10153071 (0.00e+00) |

Both variants meet the target, the dual-stack one with 6.9 M/s to spare. A hit costs less than the
architecture's estimate (3.27 against 3.8 words, 6.38 against 6.8), because only about a quarter
of the lookups need the second header.

The earlier rules (one relocation step, and a lookup that read the second header only when no way
of the first bucket matched by tag) cost 0.6 M/s less, but they missed 0.67 % (IPv4) and 0.80 %
(dual-stack) of the lookups of established flows and refused inserts, for the reasons given in the
record *Splice table placement under churn*.

| Figure | Before, IPv4 | After, IPv4 | Before, dual-stack | After, dual-stack |
|---|---|---|---|---|
| accesses a second | 43.40 M/s | 43.67 M/s | 81.43 M/s | 82.04 M/s |
| share of the bank (target under 66.7 %) | 32.5 % | 32.7 % | 61.1 % | 61.5 % |
| share of the 88.9 M/s budget | 48.8 % | 49.1 % | 91.6 % | 92.3 % |
| lookups alone at 11.905 M/s | 38.69 M/s (29.0 %) | 38.95 M/s (29.2 %) | 75.38 M/s (56.5 %) | 75.98 M/s (57.0 %) |
| words a lookup of an established flow | 3.250 | 3.272 | 6.332 | 6.382 |
| second-header reads a lookup | 0.253 | 0.261 | 0.289 | 0.299 |
| false tag matches a lookup | 0.027 | 0.027 | 0.028 | 0.028 |
| established flows missed by a lookup | 68,456 (0.67 %) | 0 | 80,867 (0.80 %) | 0 |
| inserts refused in the second | 357 | 0 | 273 | 0 |
| inserts and deletes | 5.37 M/s, 10.75 words a flow | 5.39 M/s, 10.77 words a flow | 9.04 M/s, 18.09 words a flow | 9.06 M/s, 18.12 words a flow |

The update cap does not hold at this mix. An IPv4 flow costs 10.77 words of inserts and deletes
and a dual-stack flow 18.12, so the 5 M/s cap allows about 464,000 new IPv4 flows a second and
276,000 dual-stack flows, not the half million the architecture gives. The mix above exceeds the
cap and is still inside the bank's two thirds.

## Bus turnarounds

The SRAM controller now leaves one idle cycle between a write and a following read (design review
R22), so the bank spends cycles that carry no word. The table counts write requests as the
controller takes them (a header or offset write is one, an IPv4 entry one pair, a dual-stack entry
two pairs and a single word), and a turnaround can follow each write request at most, however the
lookup engine interleaves its requests. The study charges that bound:

    build/model/loadstudy splice-access --variant ipv4
    build/model/loadstudy splice-access --variant dual

| Figure | IPv4 | Dual-stack |
|---|---|---|
| accesses a second, mix | 43.67 M/s | 82.04 M/s |
| turnarounds a second, bound (one after every write request) | 2.41 M/s | 3.50 M/s |
| turnarounds a second, reads after writes in request order | 1.72 M/s | 1.63 M/s |
| cycles a second with the bound | 46.08 M/s | 85.54 M/s |
| share of the bank with the bound (target under 66.7 %) | 34.6 % | 64.2 % |

Both variants stay under two thirds with every turnaround charged, the dual-stack one with 3.4 M
cycles a second to spare. The in-order count is lower, because the requests of one insert or delete
run their writes together. The figures come from the tree of the commit that added the idle cycle,
seed 1.

Not modelled: the controller's real efficiency beyond the turnarounds (the two-thirds line stands
in for it), the in-flight table's waits, ECC scrubbing, aging sweeps of the headers, ICMP lookups, and
lookups for frames that are not TCP (none are made). The mix is assumed, not measured. The RTL
lookup engine still runs the earlier rules, so its access counts follow the before columns until
it is updated.
