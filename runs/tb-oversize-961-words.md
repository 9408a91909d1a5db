# Client segments of 961 lane words

A frame still undecided after 960 lane words (1,920 bytes) is forwarded unchanged, and on a client
port a TCP segment is unchecked TCP instead. The port parser set its oversize flag when the word
at position 960, the 961st, was taken and was not the frame's last word. A frame whose 961st word
ended it was never oversize, so the limit was in effect 961 words, and client segments of 1,921
and 1,922 bytes that missed the splice table waited for their end and went to the link
controller as invalid ACKs. The flow model already applied the limit at 960 words. The fix drops
the end-of-frame term from the flag (commit 817a9d5), so every frame of more than 960 words is
oversize and a frame of exactly 960 words is not.

The top-level case `client_tcp_over_960_words_unchecked` was written from the specification's
section *Classification* before the fix was read. On link 1, client segments of 1,921 and 1,922
bytes that miss the splice table are dropped and counted as unchecked TCP with LINK_POLICY bit 1
clear, and passed unchanged to port 5 with it set. A segment of 1,920 bytes is consumed as an
invalid ACK. Every counter is compared with the model.

    FAIL client_tcp_over_960_words_unchecked  1630.2 us simulated  33.4 s  counter: port 1
         UNCHECKED_TCP reads 0, the rule gives 2                                            (9df9d82)
    PASS client_tcp_over_960_words_unchecked  2204.2 us simulated  48.7 s                 (bfde3af)

| Run | 9df9d82 | With the fix (bfde3af) |
|---|---|---|
| IPv4, seed 1 | fail, long segments consumed | pass |
| IPv4, seeds 2 and 3 | not run | pass |
| Dual-stack, seed 1 | fail, the same | pass |
| Dual-stack, seeds 2 and 3 | not run | pass |

The forwarded 1,921-byte segment leaves 16.1 µs after its first bit enters, 3.9 µs inside the
testbench's 20 µs limit for frames over 64 bytes. A 961-word client SYN or reopen candidate and a
961-word server SYN meet the same flag, but no case sends them. The port parser was not timed out
of context after the change, which removes one term from the flag's enable.
