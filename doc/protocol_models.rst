Protocol models
===============

The per-flow protocol of the proxy and the pending table are model-checked with three
Murphi models in ``formal/murphi``: the flow protocol, the plan's three-stage pipeline and
the five-stage pending table as built. rumur turns each model into a C verifier that visits
every reachable state of a small configuration. ``make model`` runs the design
configurations, where they must pass, and then twenty-five demonstrations, each of which
breaks one rule of the design and must report the error that the rule prevents. The traces of the flow and three-stage demonstrations are the testbench
cases in ``tests/cases/murphi``, beside one
variant written by hand (``flow_ack_before_insert_pure_ack``) that carries no held data. The
rules that the models had to decide are listed at the end, in a form for the
specification.

Flow protocol
-------------

The first model follows one flow through one link at message level. The client sends a
SYN, answers the cookie SYN-ACK, sends two data segments and a FIN, and later reuses the
tuple for a second connection with one data segment and a FIN. The server answers the
proxy's SYN, sends one data segment and closes with a FIN once the client's FIN has
arrived. In between, the proxy holds early data, inserts the flow when the server's
SYN-ACK arrives, sends the server its ACK, replays the chain, splices, closes and lets
the closed entry linger until aging deletes it or a new valid cookie ACK reopens it.

On top of that the model lets things go wrong. The client may send its SYN again at any
time, retransmit any segment, abort with an RST and send its first data segment ahead of
its handshake ACK. The server may refuse with an RST, stay silent, repeat its SYN-ACK,
drop a half-open connection and answer a later SYN with a new ISN, abort, or give up in
LAST-ACK. The proxy runs the SYN timer with its three retransmissions and the give-up,
and an insert may be refused. At most two faults (a lost frame, an abort, a refused
insert, a server that gives up or drops a half-open connection the proxy waits on)
happen in one run.

Channels
~~~~~~~~

Each direction between an end and the proxy is an in-order channel that may lose a
frame. The ports are point-to-point Ethernet links, so frames of one direction arrive in
the order they were sent, and loss covers bad frames, egress drops and the wider network.
Reordering beyond the client port is left out. The proxy decides each segment from its
own fields, and a stream that arrives reordered reaches the server reordered, as it would
without the proxy. The one reordering that the proxy adds itself is modelled: each egress
port has a queue of forwarded frames and a queue of built frames, and either may go
first, as the egress arbiter allows. Each queue holds two frames.

Sequence numbers are abstract. A segment carries the offset of its data in the sender's
stream and, for the field the proxy shifts (the client's acknowledgment, the server's
sequence number), the space it belongs to: the cookie space of one client connection or
the server space of one server connection. The splice rewrite moves a value from one
space to the other when the entry's Δ belongs to the same pair of connections, and
otherwise into a wrong space.

Checks
~~~~~~

* A message that its receiver does not expect in its state stops the run with an error.
* The server receives the client's bytes once and in order. A segment seen twice must be a
  retransmission, and a gap is allowed only after a segment was lost or refused.
* The client receives the server's bytes in order.
* Every shifted field lands in the receiver's own space. Data, FIN and ACK of the present
  connections never arrive unshifted or shifted by another connection's Δ. A reset from a
  server connection that the entry has not learnt, and segments of a past connection,
  may arrive shifted by a wrong Δ and are dropped by the receiver's window check.
* No state is stuck (rumur's deadlock check in its ``stuck`` mode), and from every state
  both connections can still finish with all queues empty and the context free.

Rumur's cover statements confirm that the interesting cases are reached: a FIN refused
while the flow is pending, client data appended during a replay, a closed entry reopened
by a new connection, a repeated server handshake that renews Δ, a server reset that meets
an outstanding insert, the give-up on a silent server, and the hand-over from replay to
splicing.

Left out
~~~~~~~~

* A second flow on the same pending index or bucket, and every lookup latency except the
  insert's. A lookup, its close-bit update and a reopen's delete act at once.
* Reordering on the wires, and so a late duplicate of a handshake ACK that arrives after
  the close.
* Admission limits other than the per-flow cell limit, key rotation, cookie slots, MSS,
  windows, ICMP, server-initiated connections and a server that closes first.
* Data ACKs. An end acknowledges only the handshake, a FIN, a repeated SYN-ACK and a SYN
  in an open connection. Receivers drop out-of-order segments. A server without a
  connection answers with an RST; in a connection it drops a segment shifted by a wrong Δ.
* Retransmission timers fire only when nothing is in flight, because they run far longer
  than a round trip. The client's SYN timer and the proxy's give-up are the exceptions.
* The second connection's server always answers. The client reuses the tuple only after
  the first connection has gone quiet and its entry has closed or aged out, and aging
  deletes an entry only after both ends have finished with it.

Pending-table pipeline
----------------------

The second model is the pending table of one link, cycle by cycle, as the architecture
plan describes it: a read, update and write-back pipeline over the context word (context
RAM and side RAM), with the hold link RAM keeping circular per-flow chains and the free
list. The context keeps only a chain's tail and count. One event enters the read stage in
a cycle, for any index:

=========  ======================================================================
Event      Effect when the context allows it
=========  ======================================================================
OPEN       a valid cookie ACK opens a free context (SYN-SENT); otherwise busy
APPEND     a held segment takes a cell from the free list and joins the chain
SYN_ACK    a SYN-SENT context starts its replay, or is freed when it holds no cells
TIMEOUT    a SYN-SENT context is freed and its chain joins the free list
DEQUEUE    one replay step delivers the chain's head cell and frees it
=========  ======================================================================

In the design configuration (``pending_pipeline``) the model follows the cancellation of
the pending table as built. An event that is read while the update or the write-back stage
holds an event of its index is cancelled and leaves the pipeline without deciding or
writing anything. Its owner issues it again, which a later issue of the same event stands
for, since the model may issue any event in any cycle. The second configuration
(``pipeline_forwarding``) keeps the plan's form: the read stage takes the context word
from the update stage, else from the write-back stage, else from the RAM, for the same
index, so the newer value wins. In both, the update stage decides and takes a cell from
the cells that were free when the cycle began. The write-back stage links or unlinks
cells, puts freed cells at the tail of the free list and writes the word back. Every
event writes its word back, changed or not. A chain joins the free list with one link
write, because its tail points at its head.

The model checks that every cell is on the free list, on one chain, or just taken by the
append in write-back, never two of these and never none; that the replay delivers each
held frame once, in order and only to its own flow; and that every state can return to
all contexts free with all cells on the free list. Cover statements confirm that the
design configuration reaches these cases:

* an event cancelled by an event of its index in the update stage alone, and one cancelled
  by the write-back stage alone;
* a SYN-ACK cancelled right behind an accepted timeout of its index, and one right behind
  an accepted append, the two pairs of design review R6;
* a cancelled append issued again in the cycle of its cancellation and accepted once the
  stages ahead have written, and a cancelled SYN-ACK issued again that starts a replay;
* a replay over a two-cell chain, an append that joins a replaying chain, an append that
  takes the last free cell and a timeout that frees a two-cell chain.

The forwarding configuration has its own covers: the update and write-back stages both
hold the index being read, and a timeout then a SYN-ACK and an append then a SYN-ACK meet
in consecutive cycles. The covers of one configuration are written to hold trivially in
the other. The forwarding configuration is checked without the liveness property, because
its single-threaded liveness proof took that run to 276 s of its 300 s limit on the loaded
build machine (``make model`` of 22 December 2026, 118 s to visit the states).

The size is two indices, three cells and a flow limit of two, with at most two frames held
over a flow's life. Left out are the link RAM's own latency (its reads and writes take
effect in the stage that owns them), the hold SRAM's payload reads, the timer and retry
fields, ECC, parity and resets. This model has three stages, where the pending table has
five (address, RAM output, correction, update and write). The five-stage model below checks
the pipeline as built.

Pending table as built
----------------------

The third model (``pending_table.m``) follows the pending table of one link as the RTL
builds it, from the pending table module and the link controller's use of it, cycle by
cycle. An operation passes the five stages address (A), RAM output (R), correction (C),
update (U) and write (W). The RAM read of an operation takes place at the end of A and
misses the write in W of that cycle, so it misses the writes of the four operations ahead
of it. An operation in A is cancelled when an operation of its index in R, C or U will
write, or W writes. A cancelled operation passes the later stages without a write. Every
operation that is not cancelled writes its value back in W, changed or not.

The owners are modelled with their one operation at a time and their priority at issue:
the insert tracker, then the server side, then the client side, then the replay, and the
sweep in every cycle that no other owner takes. An owner learns of a retry when its
operation leaves U, sees it in its result register a cycle later, and asks again in the
cycle after, so a reissued operation enters A six cycles after the first. A sweep visit
that is retried sets the sweep's index back to its own in the cycle it leaves U, so it
enters A again five cycles after the first. The sweep's later visits already issued are
then made a second time, after the first ones have written. Only a visit issued since the
last rewind rewinds: each visit takes the sweep's epoch bit with it from its issue, and
each rewind flips the bit.

==============  ===========  ===============================================================
Operation       Owner        Effect when the context allows it
==============  ===========  ===============================================================
OPEN            client       a valid cookie ACK opens a free context (SYN-SENT); otherwise
                             busy, and the value is written back unchanged
APPEND          client       the cell that admission took joins the chain of a context that
                             is not free, within the flow limit; otherwise it is returned
COMMIT          server       a SYN-ACK moves a SYN-SENT context to ESTABLISHING and loads
                             the insert tracker
INSERT_DONE     tracker      an ESTABLISHING context moves to REPLAY, with the number of
                             its replay, when it holds cells, else it is freed
STEP            replay       one replay step on its own context, in REPLAY with the
                             replay's number: the head frame is delivered and its cell
                             popped, and an empty chain frees the context. On any other
                             context it changes nothing, frees a chain handed to the replay
                             and ends the replay
TIMER           sweep        a SYN-SENT context whose deadline has passed fires: the first
                             deadline frees held data and is re-armed, the second gives up
==============  ===========  ===============================================================

A value read may fail its check or be corrected, at most once in a run. A corrected value
is written back unchanged and its operation is retried. A value that fails its check is
written back as a free context and its operation is retried. The chain that the context
held is freed at once, or, when the context's index is that of the replay at the head of
the queue, handed to that replay, which frees it at its next step. A failed check here is
an uncorrectable context word under a good side word.

The model checks:

* every operation that decides uses the last value written to its index (the same
  condition as the RTL's simulation assertion);
* every cell is on the free list, on the chain of one context, taken by admission for an
  append, or on a chain handed to the replay, never two of these and never none;
* the replay delivers a flow's held frames in order and only its own, and a replay step
  acts on its own flow's context as long as that flow replays and on no other context (a
  ghost bit of each replay records whether its context has failed a check since the
  replay began);
* a deadline fires once, so a visit that reads a deadline re-armed by the visit before it
  changes nothing;
* a retried sweep visit is made again within its pass: until a visit of its index is
  issued again, that index stays among the next four positions of the sweep;
* no state is stuck, and (in ``pending_table_liveness``) every state can return to all
  contexts free, every owner idle and no insert or replay outstanding.

A run has one value with a check result at most, so the design configuration is checked in
two runs: ``pending_table_corrected`` with a corrected value, and ``pending_table`` with a
value that fails its check but without deadlines. A run that allowed either result, and one
with a failed check and deadlines, passed the time limit (both at 31.6 million states after
about 300 s with states still queued), so a failed check is not checked beside a timer that
fires.

Cover statements confirm that the design runs cancel an operation for a write in each of
R, C, U and W alone, that a cancelled append, SYN-ACK and insert answer are issued again and
take effect, that a visit after a firing reads the re-armed deadline, that a cancelled visit
sends the sweep back, that a corrected value is written back and its operation retried, that
a failed value is written back free, once with a chain that it frees and once on a replaying
context, and that a replay step finds another flow at its index and frees a chain handed to
it. They also confirm a replay over a two-cell chain, an append that joins a replaying chain
and a timer that frees a two-cell chain.

The size is one context, two cells and a flow limit of two, with eight sweep positions, of
which the positions without a context stand for the contexts left out and are visited
without effect, and a replay queue of two, which holds a replay whose context failed its
check beside the replay of the next flow at its index. One context is the smallest size at which every pair of owners collides,
and eight positions the smallest number at which a visit left for the next pass can be told
from one made again in its own pass. Runs with two contexts and held data did not finish while the
model was written (52 million states in 600 s, and 22 million in 300 s once requests
arrived with the clock edges), so the sweep's rewind over two contexts is checked without
held data and without deadlines (``pending_table_rewind_epoch`` and
``table_sweep_skip``). The design runs check no liveness, because their liveness proof would
pass the time limit.
``pending_table_liveness`` checks it without check results, the sweep's ghost state and
deadlines. With deadlines its liveness proof took it to 267 s of its 300 s limit (4,381,838
states) on the loaded build machine.

Left out are the SYN-ACK check that precedes the commit, the server RST, the context
takeover, lost frames, a refused insert, the repeated SYN-ACK, the abort bit of a replay and
the wait for the drain, the neighbour table, the actions and frames an operation pushes and
the queues that carry them (their back-pressure only as an edge without an issue, which
the design runs leave out as well), a side word that fails its hold parity (whose chain the
RTL leaves off the free list), the write slots that decide whether a lost frame's chain is still
its context's, the clear after reset and resets. The RTL numbers a replay by
its write position in the replay queue modulo 32, and the model by the number after that of
the last queued replay, modulo the queue's size, which gives queued replays distinct numbers
in the same way. The chain operations
take effect in U, in the order the update stage issues them, which is the order in which
the hold manager carries them out; admission takes its cell when the append is requested.
A replay step delivers and pops a frame in one operation, where the RTL uses two, so the
model has no frame in flight when a chain is handed to the replay, and it checks the
hand-over for cell ownership only. The flow
limit is checked at the append, where the RTL checks it at the client's first operation;
between the two only the same client could add cells. Time passes as deadlines that are
reached, and a deadline is reached only after the one before it has fired, since
deadlines are at least 16 timer units apart and a pass of the sweep takes far less. The
model does not bound how long the other owners can keep the sweep from the pipeline.

Results
-------

The figures are from the ``make model`` run of 23 December 2026 at 09:24 UTC on the
shared build machine, which took 26 min 33 s in all, with a load average of about 20 during
it. The design runs use three threads, the demonstrations one. Times are
wall-clock seconds and vary with the load.

===================================  ==========  ========  ==================================================
Run                                  States      Time, s   Result
===================================  ==========  ========  ==================================================
flow_protocol                        7,747,196   204       no error
pending_pipeline                     2,654,328   168       no error
pipeline_forwarding                  3,505,128   115       no error (liveness not checked)
pending_table                        21,347,190  214       no error (liveness not checked)
pending_table_corrected              23,016,086  220       no error (liveness not checked)
pending_table_liveness               975,838     51        no error
pending_table_rewind_epoch           1,368,156   17        no error (liveness not checked)
flow_drain_at_dequeue                19,156      0         server received client data out of order
flow_ack_before_insert               6,010       0         client received a sequence number outside the
                                                           cookie space
flow_splice_during_replay            5,492       0         server received client data out of order
flow_replay_unshifted                5,771       0         server received an acknowledgment in the cookie
                                                           space
flow_synack_hit_forwarded            155,243     2         client received a sequence number outside the
                                                           cookie space
flow_server_reset_closes_both        2,473,370   41        client received a sequence number outside the
                                                           cookie space
flow_reopen_on_data                  1,948,828   33        client received a sequence number outside the
                                                           cookie space
pipeline_write_bypass_only           38,236      2         invariant "no cell is lost" failed
pipeline_timeout_then_synack         20,390      1         invariant "no cell has two owners" failed
pipeline_append_then_synack          5,047       1         invariant "no cell is lost" failed
pipeline_append_then_synack_order    101,777     2         replay delivered a frame out of order
pipeline_update_bypass_only          63,008      2         invariant "no cell is lost" failed
pipeline_cancel_write_only           37,758      1         invariant "no cell is lost" failed
pipeline_cancel_update_only          58,234      3         invariant "no cell is lost" failed
table_cancel_left_out                9,239       0         invariant "no cell is lost" failed
table_stale_value                    769         0         an op decided on a value older than its index's
                                                           last write
table_cancel_without_r               8,994       1         invariant "no cell is lost" failed
table_cancel_without_c               17,066      1         invariant "no cell is lost" failed
table_cancel_without_u               30,804      0         invariant "no cell is lost" failed
table_cancel_without_w               44,440      1         invariant "no cell is lost" failed
table_reissue_left_out               379         0         invariant "no cell is lost" failed
table_rewind_left_out                164         0         invariant "a retried visit of the sweep is made
                                                           again within its pass" failed
table_sweep_skip                     10,966      0         invariant "a retried visit of the sweep is made
                                                           again within its pass" failed
table_discard_replay                 2,286,437   64        a replay step acted on another flow's context
table_discard_leak                   40,333      0         invariant "no cell is lost" failed
===================================  ==========  ========  ==================================================

The flow model's state is 322 bits, the three-stage pipeline model's 102 bits and the model
of the pending table as built 266 bits (300 in its two-context run). Most of a design run
with liveness goes to proving it after the states have been visited, on one thread: in this
run the flow model visited its states in 46 s and the three-stage pipeline model in 74 s. The
design runs of the pending table as built visited their 21.3 and 23.0 million states in
about 210 s without liveness, and ``pending_table_liveness`` its states in 9 s.

What the models found
---------------------

Each rule below is one that the models needed, and breaking it gives the case shown. The
rules on the repeated SYN-ACK, the server reset and the reopen, and the open point on a
stale open entry, came from errors that the checker reported while the flow model was
being written. The others were written into the models from the plan and the
specification, and the demonstrations show what they prevent.

**The replay must drain past the egress queue.** When the flow went back to splicing as
soon as its chain was empty, a client segment that arrived while the last replay chunk
still waited in the server port's built-frame queue was forwarded at once and left ahead
of the chunk (``flow_drain_at_dequeue``).

**The ACK to the server must wait for the insert.** An ACK sent at the SYN-ACK lets the
server send data before the entry exists, and that data misses the splice table and
reaches the client unshifted (``flow_ack_before_insert``). The link controller in the RTL
follows this rule and sends the ACK once the insert has been answered.

**Segments of a replaying flow must not be spliced.** Once the insert has been answered,
the flow's client segments hit the splice table, and without a rule that sends them to
the chain they overtake the replay (``flow_splice_during_replay``). A hit alone cannot
tell a replaying flow, so the client port has to learn it from the link controller.

**Replayed chunks need the splice rewrite** (R7). Without it the server gets the held
request with an acknowledgment in cookie space (``flow_replay_unshifted``).

**A repeated server SYN-ACK must renew Δ.** A server that drops its half-open connection
and answers a later SYN picks a new ISN. Its second SYN-ACK then hits the entry inserted
with the old Δ, and forwarding it spliced hands the client a garbled SYN-ACK and leaves
every later server segment shifted by the wrong Δ (``flow_synack_hit_forwarded``). The
model reached it through a refused insert and a late copy of the first SYN-ACK.

**A server reset must not make an entry reopenable.** A reset that the server had sent
for an earlier, aborted connection arrived after the new entry had been inserted and set
both close bits. A client with more than one handshake ACK in flight (it had sent its SYN three
times) then reopened the live entry, the server's data missed the splice table and reached
the client unshifted (``flow_server_reset_closes_both``).

**Only a pure ACK may reopen.** When a data segment with a valid cookie could reopen a
closed entry, the client's retransmission of its first data segment, arriving after both
FINs, deleted the lingering entry and sent a new SYN; the server, still in LAST-ACK,
answered with an ACK that missed the splice table (``flow_reopen_on_data``).

**Forwarding from both later stages** (R6). With the write-back stage forwarded alone,
the shortest failure is an OPEN refused as busy one cycle after an append: it reads the
word from before the append and writes it back, and the cell is lost
(``pipeline_write_bypass_only``). The two pairs named in the design review fail as
described there: a timeout followed one cycle later by a SYN-ACK puts the freed cell on
both the free list and the chain (``pipeline_timeout_then_synack``), and an append
followed by a SYN-ACK loses the cell (``pipeline_append_then_synack``) or, with a second
cell held, replays the newer frame first (``pipeline_append_then_synack_order``). With the
update stage forwarded alone, the same OPEN two cycles after an append loses the cell
(``pipeline_update_bypass_only``). So both bypasses are needed, even for events that
change nothing, because every event writes its word back.

**Cancelling at both later stages.** In the design configuration the same cases fail
when one of the two cancellations is left out. Without the cancellation at the write-back
stage, an OPEN refused as busy one cycle after an append reads the word from before the
append and writes it back, and the cell is lost (``pipeline_cancel_write_only``). Without
the one at the update stage, the OPEN two cycles after the append does the same
(``pipeline_cancel_update_only``).

**Cancelling at every hazard distance.** In the five-stage model the append and the
SYN-ACK of one context meet as in the plan. With no cancellation, a SYN-ACK commit that
enters A one cycle behind an append of its context writes back the word from before the
append, and the appended cell is lost (``table_cancel_left_out``); the same run with the
value check on stops one step earlier, at the commit's stale read (``table_stale_value``).
Each of the four compares is needed alone: without the one at W, the commit four cycles
behind the append loses the cell (``table_cancel_without_w``), and the same holds for R, C
and U (``table_cancel_without_r``, ``table_cancel_without_c``, ``table_cancel_without_u``).

**The owner must issue a retried operation again.** An append that a sweep visit of its
context cancels, and that its owner drops, leaves the cell that admission took with no
owner (``table_reissue_left_out``).

**A retried visit must send the sweep back.** Without the rewind a cancelled visit is not
made again until the sweep's next pass (``table_rewind_left_out``), so a due context can
wait two passes instead of one.

**Only a visit issued since the last rewind may rewind** (design review M7). This was
found on the pending table as it was first built, where every retried visit rewound. Two
sweep visits of neighbouring contexts are both cancelled, the first behind the client's open
of its context and the second behind the server's commit of its own, and in the cycle
between their results the client issues its next operation, which takes the pipeline from
the sweep. The first result sets the sweep's index back to the first context, the second
sets it to the second before the sweep has issued again, and the first context's visit is
left to the next pass (``table_sweep_skip``, two contexts with the rule left out). The
effect was a timer that fired one pass late, about 23 µs at 2,048 contexts, and a context
that kept meeting the same pattern would have waited longer. The sweep now keeps a bit that
each rewind flips and lets only a visit issued since the last rewind rewind again, which
makes every retried visit again within its pass (``pending_table_rewind_epoch``, two
contexts without held data or deadlines, and the design runs at one context).

**A replay step must act on its own flow only** (design review M8). This was also found on
the first build. A value that fails its check is written back as a free context. When that
context was replaying, the link's replay still holds its index, and a client ACK may open
the free context for a new flow before the replay's next step. A step that acts on whatever
its index holds then treats the new flow's context as its own: with no cells held it frees
the new handshake, and with cells held it replays the new flow's data to the server ahead of
its handshake (``table_discard_replay``: the replaying context's value fails its check, and
a client open that had been cancelled is issued again and opens the freed context). The
replay now numbers its context and acts only on the context in REPLAY with its number.

**A failed check must free the chain it read** (design review M8). When the value that
fails its check is written back free and its chain is left, the chain's cells have no owner
until a ``core`` reset (``table_discard_leak``). The chain is now freed at the failed
check, or, on the index of the running replay, handed to the replay.

Rules for the specification
---------------------------

These are the rules the models check, written for the specification. Rules 1 to 10 come
from the flow model, 11 to 14 from the three-stage pipeline model and 15 to 18 from the
pending table as built.

1. The ACK to the server is sent only when the insert has been answered, so any server
   segment that follows it hits the splice table.
2. The segment that opens a context on a miss keeps its payload: it becomes the first held
   frame (the first data segment after the handshake always carries a valid cookie).
3. While a context waits for the server (SYN-SENT, or its insert outstanding), a client
   segment of the flow is handled so: data is held, or refused and counted by the
   admission limits; a FIN, with or without data, is refused and counted; a pure ACK is
   dropped; an RST sends an RST to the server and frees the context and its chain.
4. A context with held frames stays allocated after its insert has been answered, in a
   replay state. Until its replay has drained, every client segment of the flow goes to
   the link controller even when its lookup hits: data joins the chain, a FIN is refused
   and counted, a pure ACK is spliced and forwarded, and an RST frees the chain and the
   context and is spliced and forwarded.
5. A replay has drained when its chain is empty and its last chunk has been taken from the
   built-frame queue into the TX FIFO. Only then is the context freed and the flow spliced.
6. Replayed chunks pass through the splice rewrite (ack + Δ), as design review R7 has it.
7. A server SYN-ACK that hits the splice table is consumed by the link controller. It
   derives Δ from the SYN-ACK (the cookie recomputed from ack − 1), overwrites the entry
   (``OP_INSERT``) when Δ has changed, and sends the server an ACK with the SYN-ACK's
   sequence number + 1. It is never forwarded to the client.
8. A server RST that hits sets only the server close bit. A client RST sets both.
9. Only a pure ACK with a valid cookie reopens an entry with both close bits set. A data
   segment or FIN with a valid cookie on such an entry is spliced.
10. A server RST that meets a context whose insert is outstanding is dropped and counted;
    the ACK sent when the insert is answered draws a fresh reset from a server that has
    gone. The specification frees the context and resets the client instead, and does
    not say what the insert's answer then does. Either rule has to state that.
11. Every operation of the pending table sees every earlier write of its index. In the
    three-stage form of the plan that is a bypass from the update stage, then the write-back
    stage (R6). As built, an operation that finds an operation of its index ahead of it in
    R, C or U that will write, or a write in W, is cancelled and its owner issues it again.
    Every operation writes its value back, changed or not.
12. An operation allocates a cell in the update stage, from the cells that were free when
    the cycle began. A cell freed in the write-back stage goes to the tail of the free
    list and can be taken from the next cycle on.
13. A freed chain joins the free list with one link write: the free list's tail is linked
    to the chain's head (the tail's successor), and the chain's tail becomes the free
    list's tail.
14. A replayed cell is freed only after its payload has been read from the hold SRAM. The
    model assumes this and does not check it.
15. An owner issues a retried operation again, whether it was cancelled, corrected or
    failed its check, and the sweep goes back to a retried visit's index.
16. A sweep visit retried is made again within its pass. A rewind is allowed only to a
    visit issued since the last rewind, so a later visit's rewind never overrides an
    earlier one before the sweep has issued it again.
17. A replay step acts only on a context of its own flow in REPLAY, which the replay's
    number in the context tells, and a step that finds another context ends the replay
    without changing it.
18. A value that fails its check frees the chain that its side word names. On the index of
    the running replay the chain is handed to the replay, which frees it after the frame in
    flight (rule 14).

Open points
-----------

* Rule 8 changes aging. The specification's close linger applies to entries with both
  close bits set, so an entry closed by a server reset would wait for the idle timeout
  (hours). The linger has to start at the server bit as well, which deletes a half-closed
  flow that stays silent longer than the linger. The other way out keeps the server reset
  setting both bits and allows a reopen only on an entry that an aging visit found idle,
  since the lookup of the reopen candidate clears the age. The models check neither. The
  specification takes the first way with a longer time for the server bit alone: such an
  entry is deleted after 96 to 128 s without a hit (its section "Aging"), which the models
  do not check either.
* An open entry that outlives both ends (the client's RST lost, the server's half-open
  connection dropped) takes the tuple's next connection: its handshake ACK is spliced
  with the old Δ, and the connection stalls until the idle timeout deletes the entry. An
  exploratory run of an earlier revision of the flow model found this. The committed model
  leaves it out by letting the client reuse a tuple only once its entry has closed or
  aged out.
* Timers that fire while frames are in flight are not checked in full. A run of the flow
  model with ``SLOW_TIMERS=false`` and one fault (``flow_fast_timers``, 21 December 2026,
  three threads) visited 132.9 million states without an error and stopped at its 600 s
  limit with 13.7 million states still queued.
* The three-stage model checks the plan's pipeline. The five-stage pending table is checked
  by its own model at one context, and over two contexts only for the sweep's rewind.
