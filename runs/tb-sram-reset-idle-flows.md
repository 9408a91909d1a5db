# Idle flows across an sram reset

After an `sram` reset the lookup engine writes a zero header into every bucket of its write log,
because those writes may have been cut. A log entry was retired only when a read queued after the
entry's last write returned, and the engine sent a read of its own, the progress fence, only when
the log was full. A write therefore stayed logged for as long as no splice SRAM read followed it.
Under traffic a lookup soon follows every insert, but on an idle table, or a link that only
replays held data, up to eight flows were lost at every `sram` reset although none of their
writes was in flight. Deletes, close updates and aging visits write through the same log.

The fix sends the fence read also while logged writes wait for a read behind them and no read is
out, so a write leaves the log within about one SRAM round trip (commit 2c00665). The fence takes
an SRAM slot only when no read is outstanding.

The top-level case `sram_reset_keeps_idle_flows` was written from the specification's section
*Resets* before the fix was read. Two flows open on link 2 with TICK_CYCLES at 100,000,000, so
that no aging visit comes, and the second flow's insert is the last splice SRAM access. After
30 µs without a frame the sram PLL is held unlocked for 2 µs. Both flows' header and entry words
must read as before the reset, and both flows must splice both ways against the flow model.

    FAIL sram_reset_keeps_idle_flows  2035.3 us simulated  40.3 s  sram reset: second flow's word
         615024 changed in the reset from 25_0000000000000c80 to 00_0000000000000000    (9df9d82)
    PASS sram_reset_keeps_idle_flows  2028.3 us simulated  51.2 s                          (bfde3af)

| Run | 9df9d82 | With the fix (bfde3af) |
|---|---|---|
| IPv4, seed 1 | fail, second flow's header zeroed | pass |
| IPv4, seeds 2 and 3 | not run | pass |
| Dual-stack, seed 1 | fail, word 1230048 zeroed | pass |
| Dual-stack, seeds 2 and 3 | not run | pass |
| Lookup engine with its slices out of context, IPv4, seeds 1 to 3 | 135.30, 122.76, not run | 129.52, 132.96, 130.09 MHz |
| Its LUT4 and flip-flops, nextpnr's totals | 9,231 and 6,530 | 9,264 and 6,530 |
| The same, dual-stack, seeds 1 to 3 | 125.68, 129.25, not run | 120.80, 124.55, 118.09 MHz |
| Its LUT4, nextpnr's total | 11,408 | 11,384 |

The out-of-context runs used `flow/ooc.sh splice_lookup_channels 90` (target 120 MHz) on
commits 9df9d82 and 2c00665, so the fence condition costs 33 LUT4 and meets the target at
seeds 1 and 2 in both variants. The dual-stack engine at seed 1 keeps only 0.8 MHz of margin. Its
worst path runs from the grant index through the descriptor memory, the way selection and the
header copy into the I1 write data (8.28 ns, 6.62 ns of it routing), which the change does not
touch. At seed 3, run only on the fixed tree, the dual-stack engine misses at 118.09 MHz, on the
path from the tag queue's head through the tag pop and the tag memory's read into the final
selection's copies (8.47 ns, 6.99 ns of it routing). The seed-3 miss is a known issue, at 114.22
MHz on the tree of the second area cut, on another path from the same head.

The lookup engine's unit testbench passes with the fix in both variants, including its phases of
`sram` resets in mid-traffic and during aging visits, which clear the buckets of visits cut by the
reset. The case above checks only that flows whose writes had landed survive. That a bucket whose
write is truly in flight is cleared is left to the unit testbench. The extra SRAM reads that the
fence adds were not counted, and their effect on the insert rate was not measured apart from the
rate cases of the top-level testbench, which pass.
