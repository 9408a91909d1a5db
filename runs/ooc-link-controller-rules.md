# Link controller out of context with the takeover and the repeated SYN-ACK

The context takeover (R19), the delete after a freed context's insert (M6) and the repeated
SYN-ACK (M2) each add decisions to the update stage of the pending-table pipeline, where the
compares of the op's flow and ISN meet the next value and the action queue. The link controller
was timed out of context after each step with `flow/ooc.sh link_controller 90` (nextpnr-ecp5
`--placer static`, constraint 120 MHz), one run at a time, and twice the first attempt missed.

## Cause and fix

The first takeover rule computed the handshake's age with two subtractions in the update stage,
the unit count less the first deadline and the tick count less the open's eight tick bits, each
a carry chain behind the forwarded side word. The worst path ran from the update stage's bypass
select through both chains into the next value:

    Info:   clk-to-q  0.40  0.40 Source table_pipeline.u_from_write_TRELLIS_FF_Q.Q
    ERROR: Max frequency for clock 'clk': 103.79 MHz (FAIL at 120.00 MHz)

The link now keeps registered copies of the last two unit deadlines and the last two tick counts,
and a context counts as young when its first deadline or its tick bits equal one of them, so the
age is two equality compares.

The repeated SYN-ACK first pushed its ACK action straight from the commit op, which put the ISN
compare of the update stage in front of the action's valid and fields. That missed again
(`write_opened` through the compares to `action_push`, 9.23 ns, 108.35 MHz). A repeat now commits
like a first SYN-ACK and the insert tracker skips the insert when Δ is unchanged, so the ACK comes
from the insert's end as before, and the action's flow, ISN, fields and neighbour are taken from
the value read or from the open, not from the next value, whose ISN depends on the commit's
compares.

The cookie engine's turn rule (a new hash only once the previous result is out, design review
R26) came in between and adds a flip-flop and a term to each grant.

## Results

Seed 1 unless noted. LUT4, flip-flops and EBR from the same runs' `synth_ecp5 -nowidelut`.

| Tree | MHz | LUT4 | FF | EBR |
|---|---|---|---|---|
| a9e5075, before these rules | 127.88 | 5,048 | 4,281 | 25 |
| takeover with subtractions (not landed) | 103.79 | | | |
| takeover with equality compares, M6 (00ee8de) | 121.05 | 5,083 | 4,365 | 26 |
| M2 with the ACK pushed by the commit (not landed) | 108.35 | | | |
| M2 with the skipped insert, before the turn rule (not landed) | 127.88, 122.82 (seed 2), 130.33 (seed 3) | 5,183 | 4,544 | 26 |
| cookie turn rule alone on the takeover tree | 122.50 | | | |
| landed tree, 612a628 | 127.99, 130.99 (seed 2), 123.92 (seed 3) | 5,239 | 4,545 | 26 |

The EBR added is the side RAM's fourth block, for the eight tick bits. The commit message of
612a628 quotes seeds 2 and 3 from the tree before the turn rule (122.8 and 130.3 MHz); the landed
tree gives 131.0 and 123.9 MHz.

## Not checked

Only seeds 1 to 3 of the landed tree were run, and no hold analysis exists in nextpnr-ecp5. The
dual-stack link controller was not timed.
