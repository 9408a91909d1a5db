# Splice SRAM accesses at line rate

The requirements ask that the splice bank use under two thirds of its accesses with minimum frames
on every port, in either variant (design review finding R5). The bank runs at 133.3 MHz with one
word an access, so two thirds is the 88.9 M/s of the architecture's access budget. The flow
model's splice table counts every header and entry word read and written, and this study drives it
with one second of requests at the line rate of eight ports of 64-byte frames, 11.905 M port
requests a second, on a table filled to 512K (IPv4) or 256K (dual-stack) flows.

    build/model/loadstudy splice-access --variant ipv4
    build/model/loadstudy splice-access --variant dual
    build/model/loadstudy splice-access --variant dual --lookup second --relocation-depth 2

The mix assumes half a million new flows a second across the appliance, the figure the
architecture gives for its update cap, half of them proxied and half server-initiated, each closed
by two FINs and later deleted by aging. Requests arrive in random order.

| Request | Rate (M/s) | Words each, IPv4 | Words each, dual-stack |
|---|---|---|---|
| lookup of an established flow | 10.155 | 3.250 | 6.332 |
| FIN close update (OP_LOOKUP_FIN) | 1.000 | 3.969 | 6.955 |
| lookup that misses (cookie ACK, server SYN-ACK) | 0.500 | 2.092 | 2.274 |
| server SYN insert | 0.250 | 6.482 | 10.704 |
| link-controller insert after the server SYN-ACK | 0.250 | 6.472 | 10.705 |
| delete, standing in for aging | 0.500 | 4.271 | 7.383 |

| Figure | IPv4 | Dual-stack |
|---|---|---|
| accesses a second | 43.40 M/s | 81.43 M/s |
| share of the bank (target under 66.7 %) | 32.5 % | 61.1 % |
| share of the 88.9 M/s budget | 48.8 % | 91.6 % |
| lookups alone at 11.905 M/s | 38.69 M/s (29.0 %) | 75.38 M/s (56.5 %) |
| inserts and deletes (update cap 5 M/s) | 5.37 M/s | 9.04 M/s |
| false tag matches a lookup | 0.027 | 0.028 |
| second-header reads a lookup | 0.25 | 0.29 |

Both variants meet the target, the dual-stack one with 7.5 M/s to spare. A hit costs less than the
architecture's estimate (3.25 against 3.8 words, 6.33 against 6.8), because only a quarter of the
lookups need the second header.

The update cap does not hold at this mix. An IPv4 flow costs 10.75 words of inserts and deletes
and a dual-stack flow 18.1, so the 5 M/s cap allows about 465,000 new IPv4 flows a second and
276,000 dual-stack flows, not the half million the architecture gives. The mix above exceeds the
cap and is still inside the bank's two thirds.

The spec's lookup rule misses 0.67 % (IPv4) and 0.80 % (dual-stack) of the lookups of established
flows in this run, for the reason given in the churn record. Reading the second header whenever the
first bucket did not hold the tuple, together with a second relocation step, removed every miss and
every refusal for 0.6 M/s more accesses: 43.67 M/s (32.7 %) and 82.04 M/s (61.5 %).

Not modelled: SRAM turnaround and the controller's real efficiency (the two-thirds line stands in
for it), the in-flight table's waits, ECC scrubbing, aging sweeps of the headers, ICMP lookups, and
lookups for frames that are not TCP (none are made). The mix is assumed, not measured.
