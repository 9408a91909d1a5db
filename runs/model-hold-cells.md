# Hold cells with silent servers and small segments

The hold manager is not built in RTL yet, so this study models it from the architecture:
16K cells of 512 bytes, a held frame stored behind a 4-byte length word in up to three cells, a
per-link cell quota and a per-flow cell limit at their register defaults (4,096 cells and 3 cells,
the specification's HOLD_LIMITS), and the 1.2 Gb/s admission rate across all links as a token
bucket of 16 KB. A frame takes as many bytes in the cells as on the wire (FCS out, length word
in), and the admission rate counts it as on the wire. Design review finding R13 asks how long
1.2 Gb/s of admitted data can be held and how few silent flows exhaust a link's quota.

    build/model/loadstudy hold

The run takes 0.1 s.

| Frame (bytes) | Cells a frame | Links carrying it | Admitted rate (Gb/s) | Held until the first refusal | Refused by |
|---|---|---|---|---|---|
| 1,518 | 3 | 4 | 1.2 | 55.3 ms | link quota |
| 1,518 | 3 | 1 | 0.99 (line rate) | 16.8 ms | link quota |
| 576 | 2 | 4 | 1.2 | 31.5 ms | link quota |
| 576 | 2 | 1 | 0.97 (line rate) | 9.8 ms | link quota |
| 64 | 1 | 4 | 1.2 | 7.0 ms | link quota |
| 64 | 1 | 1 | 0.76 (line rate) | 2.8 ms | link quota |

With the admission rate spread evenly, 1.2 Gb/s can be held for 55 ms of 1,518-byte frames and
7 ms of minimum frames, the architecture's figures. The four default quotas add up to all 16K
cells, so the quota is always the first limit to refuse. One busy link gets only its quarter.

In steady state each flow's cells were freed a fixed server reply time after its first frame:

| Server reply | Refused, 1,518-byte frames at 1.2 Gb/s | Refused, 64-byte frames at 1.2 Gb/s |
|---|---|---|
| 1 ms | 0 | 0 |
| 10 ms | 0 | 30 % |
| 55 ms | 0 | 87 % |
| 60 ms | 7.6 % | 88 % |
| 100 ms | 45 % | 93 % |

Silent servers with small segments: each silent flow holds at most three 64-byte frames (one cell
each) until its context gives up after 15 s. The 1,366th such flow on one link exhausts the link's
4,096 cells, and 91 new silent flows a second keep it exhausted, 140 kb/s of frame data, 0.012 % of
the admission rate. Frames on the other links were never refused meanwhile, so the quota confines
the damage to one link. Without quotas 5,462 such flows would take all 16K cells.

| Silent flows on one link | Value |
|---|---|
| flows that exhaust the quota | 1,366 |
| data holding 4,096 cells | 256 KB |
| new silent flows a second to keep it full | 91 |
| frame data rate to keep it full | 140 kb/s |

The R13 failing case therefore still stands for the link under attack: its legitimate held data
is refused while 91 silent handshakes a second arrive. A lower per-flow limit or a per-link quota
counted in bytes rather than cells would raise the cost; neither is in the architecture.

Not modelled: replay time (cells are freed at once when the server answers), the hold SRAM's
bandwidth, the free-list race, chains appended during replay, and the token bucket's depth, which
is assumed.
