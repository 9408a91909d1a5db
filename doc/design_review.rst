Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete
cases through it and recomputing its budgets. Each finding below has its failing case, its
severity, the fix or the reason for none, its status in the design, and the test or run that
covers it. R1 to R16 come from that review. S1 to S6 come from a second reading of the plan.
R17 to R19 come from the flow model's load studies, and R20 and R21 from the latency derivation
in the specification.

Tests are named as they are found: a testbench case of the top-level testbench, a unit test with
its bench, a run record by its title, or a Murphi model. A test that does not exist yet is marked
planned. This table was written from the tests' sources and the run records, and the testbench
was not run for it.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 10 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
     - Covered by
   * - R1
     - Store and forward: a 64-byte frame right behind a 1,518-byte frame on one port gains
       13.7 µs against 4 µs, and a 1,518-byte frame behind a 1,518-byte replay gains 26 µs
       against 20.
     - high
     - Forwarded frames are cut through, with the FCS complemented on a bad end. State changes
       wait for a good end. Built frames are at most 226 bytes on the wire, and replay goes in
       chunks of 128 payload bytes.
     - cut through built; replay not built
     - testbench cases ``latency_64_behind_1518`` (behind a 1,518-byte frame and behind a
       SYN-ACK) and ``fcs_error_cut_through``; planned: ``latency_64_behind_replay``
   * - R2
     - A line-rate download leaves no free frame boundary on the client port, so every cookie
       SYN-ACK is dropped while it lasts. An upload starves the SYNs to the server the same way.
     - high
     - The egress arbiter takes a waiting built frame after at most eight forwarded frames.
       Forwarded frames are dropped whole and counted past the latency slack.
     - built
     - testbench cases ``handshakes_during_download`` and ``handshakes_during_upload``; run
       record *Built frames on a port carrying a line-rate download*
   * - R3
     - Ingress at +100 ppm against ``tx`` at −100 ppm fills a 4 KB TX FIFO in 0.16 s of
       back-to-back 1,518-byte frames, and the backlog runs back into the RX FIFO.
     - high
     - The TX MAC shortens its gap from 12 to 11 bytes while the TX FIFO backlog is above
       threshold, absorbing 650 ppm. Otherwise forwarded frames are dropped whole and counted.
       The short gap is a known deviation from IEEE 802.3.
     - built
     - testbench case ``drift_600ppm``; ``rgmii_port`` unit test, phase ``backlog``; planned:
       full-length run at ±100 ppm
   * - R4
     - Greedy two-choice placement in five-way buckets first fails at about 372K IPv4 flows (194K
       dual-stack), and in churn at 512K about 6 % of inserts fail.
     - high
     - Partial-key cuckoo placement with relocation and a 16-entry stash, with the target of
       fewer than 1 in 10,000 inserts refused at full capacity. One relocation step did not meet
       it (R18), and the specification now takes two.
     - one step built; second step specified, not built
     - run record *Splice table placement under churn*; lookup unit test, phases ``model`` and
       ``nearfull``
   * - R5
     - Dual-stack hits cost 7 accesses plus 0.27 for false tag matches, 65 % of the bank, and a
       mix with zero-offset inserts reaches 69.6 %.
     - high
     - Updates are capped at 5 M accesses a second and the read path into ``core`` carries two
       words a cycle. The plan's rule of reading the second header only without a tag match was
       replaced by R17's rule at 0.6 M accesses a second more. The model counts 61.5 % of the
       bank in the dual-stack variant.
     - cap and read path built
     - run record *Splice SRAM accesses at line rate*; lookup unit test, phase ``rate``; planned:
       SRAM access count in the full-length run
   * - R6
     - In the three-stage pending-table pipeline a bypass from the write stage alone misses one
       hazard distance. A timeout free followed one cycle later by a SYN-ACK frees the chain
       twice, and an append followed by a SYN-ACK loses a cell and reorders the replay.
     - high
     - Forward from both later stages, the newer value winning.
     - built, with simulation assertions on every bypass
     - link unit tests ``hazard_give_up_then_synack``, ``hazard_retransmit_then_synack`` and
       ``hazard_open_then_server_rst``; planned: Murphi model of the pending-table pipeline
   * - R7
     - Held and appended frames carry the ACK in cookie space and the replay skips the splice
       engine, so the server drops the held request and the client waits out a retransmission
       timeout.
     - high
     - Δ is written over the client ISN at the SYN-ACK, and replay passes through the splice
       rewrite. A replayed frame starts only when it is whole in the TX FIFO.
     - Δ in the context built; hold and replay not built
     - planned: testbench case ``held_data_replay``
   * - R8
     - A retransmitted SYN at 1 s, or the timeout RST to the client, has no MAC addresses or VLAN
       tag to be built from.
     - high
     - A 512-entry neighbour table a link, learnt from validated ACKs and indexed from the side
       RAM, now 2,048 × 45.
     - built
     - testbench case ``silent_server``; link unit test ``retransmit_and_give_up``
   * - R9
     - An ICMP "fragmentation needed" or ICMPv6 "packet too big" for a spliced flow quotes the
       sequence number in client space. The server discards it, so path-MTU discovery fails.
     - high (dual-stack), medium (IPv4)
     - Client-port ICMP and ICMPv6 errors that quote a spliced segment get the quoted sequence
       number shifted back by Δ and their checksum patched.
     - specified, not built
     - planned: testbench case ``icmp_errors_spliced``
   * - R10
     - Deleting an entry at the second FIN strands the client's last ACK and the server's
       retransmitted FIN, and the server socket stays in LAST-ACK for its whole retry series.
     - medium
     - A closed entry lingers until aging deletes it after the close linger of 6 to 8 s.
     - aging not built, so a closed entry stays until a reopen deletes it
     - testbench case ``reopen_closed_tuple`` (last ACK spliced); planned: testbench case
       ``fin_close_retransmitted``
   * - R11
     - A standard PHY reports a pulled cable only after about 750 ms. A PHY held in reset stops
       its RXC, so the rule latches both ports of a link down.
     - high
     - PHYs are set for fast link-down and their interrupts watched, and RX clocks are checked
       for frequency. A port held down by the proxy is never a cause, and the twin is released
       when the causing port links again. The PHY's link-down time is an assumed figure.
       S1 adds the bring-up time.
     - RX clock check built; link monitor not built
     - testbench case ``reset_rx_domain``; ``rgmii_port`` unit test, phases ``clock loss`` and
       ``frequency``; planned: testbench case ``partner_loss_twin_down``
   * - R12
     - A reset of ``sram`` alone leaves the ``core`` side of its FIFOs with stale pointers and the
       in-flight table with entries that never clear, so the lookup engine and every lane
       deadlock. One ``rxN`` reset does the same to its RX FIFO.
     - high
     - A domain reset resets both sides of its crossings, released together by handshake.
       Outstanding requests are retired as counted errors, and buckets with a write in flight
       are invalidated.
     - built
     - testbench cases ``reset_rx_domain``, ``reset_tx_domain`` and ``reset_sram_domain``;
       ``async_fifo`` unit test; lookup unit test, phase ``reset``; planned: testbench case
       ``reset_core_domain``
   * - R13
     - A 64-byte held frame takes a 512-byte cell, so a few silent servers with small segments
       exhaust all 16K cells while admission runs at 0.1 % of its rate.
     - medium
     - Per-link cell quotas. The specification states the hold time for which 1.2 Gb/s holds,
       and refusals are counted by cause. The quota confines the case to one link, where it
       still stands: 91 silent flows a second keep that link's quota exhausted.
     - hold not built; quota register built
     - run record *Hold cells with silent servers and small segments*
   * - R14
     - A 2,048 × 36 side RAM needs 4 EBR, not 2, so the plan's block RAM count was low.
     - medium
     - Recounted at 178 of 208 with the 2,048 × 45 side RAM and the neighbour table. Synthesis
       gives 167 with the hold-buffer manager at its planned count, and shows that the
       neighbour table needs 4 EBR, not 3.
     - checked
     - out-of-context synthesis of each unit, in the specification's block RAM table
   * - R15
     - SPI mode 0 at 15 MHz with oversampling puts MISO 60 to 82 ns after the rising edge, past the
       master's next sample at 66.7 ns.
     - medium
     - SCK at most 10 MHz, MISO launched from the detected rising edge, and one dummy byte before
       read data.
     - built
     - host interface unit test, with the SPI host at 10 MHz and SCK edges just after and just
       before core edges; testbench case ``host_registers``
   * - R16
     - A key hold-off of 136 s is shorter than 128 s of cookie validity plus the 15 s pending
       life, so a late server SYN-ACK is checked against a key that has gone.
     - medium
     - Hold-off of 150 s.
     - built
     - host interface unit test, a refused and an accepted commit at the hold-off boundary;
       testbench case ``key_rotation``

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 10 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
     - Covered by
   * - S1
     - After one cable pull, the two ports of a link can hold each other down for ever, because a
       released twin that is still auto-negotiating counts as a cause.
     - high
     - After a port is released, its down state is ignored for a bring-up time longer than
       auto-negotiation. If it has still not linked by then, its twin is held down until it does.
       The same holds at power-up.
     - not built yet (link monitor)
     - planned: testbench case ``cable_pull_both_recover``
   * - S2
     - A new connection that reuses a closed flow's tuple is spliced with the old offset and
       reset.
     - high
     - A pure ACK that hits an entry with both close bits set is checked as a cookie. A valid one
       deletes the entry and reopens the flow (``SEGMENT_CLIENT_REOPEN``), and an invalid one is
       spliced.
     - fixed, built
     - testbench case ``reopen_closed_tuple``; link unit test ``reopen``
   * - S3
     - A lookup can miss a live flow while a cuckoo insert moves it between the lookup's two
       bucket reads.
     - high
     - A lookup holds the buckets it reads until it answers, and writes to a held bucket wait.
       The engine holds both buckets of every request from its admission.
     - fixed, built
     - lookup unit test, phase ``race``, 241 timings of a lookup against a relocation of its flow
   * - S4
     - Expired cookies become valid again every 256 s when only the 2-bit slot is hashed.
     - high
     - The full 32-bit slot counter is hashed and rebuilt from the two slot bits.
     - already handled, built
     - testbench case ``cookie_replay_slots``; link unit test ``cookie_slot_wrap``
   * - S5
     - SACK blocks are not shifted and would follow the checksum already sent.
     - medium
     - Release 2: the parser captures the SACK edges before the header leaves the frame buffer,
       shifts each edge of client-to-server segments by Δ and folds the changes into the checksum
       update. Release 1 does not negotiate SACK, so no block is seen.
     - not built, release 2
     - planned for release 2: testbench case ``sack_blocks_shifted``
   * - S6
     - The splice entry has no room for the window-scale correction that release 2 needs.
     - medium
     - Release 2: one SECDED code an entry instead of one a word frees 7 bits (IPv4) and 30
       (dual-stack) for the scale difference, and the splice engine rescales the server's window
       field.
     - not built, release 2
     - planned for release 2: testbench case ``window_scale_rescaled``

Findings of our own studies
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 10 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
     - Covered by
   * - R17
     - The lookup read the second bucket only when no way of the first matched by tag. A flow in
       its second bucket is missed whenever its first bucket holds another flow with the same
       tag: 0.40 % of established flows after filling to 512K, 0.99 % after churn. A missed
       client segment is consumed as an invalid ACK and a missed server segment leaves without
       its shift, so each such flow breaks.
     - high
     - The second header is read whenever the first bucket did not hold the tuple. With R18's
       fix no flow was missed, for 0.6 M accesses a second more.
     - specified; RTL and model default not changed yet
     - run record *Splice table placement under churn*; planned: lookup unit test against the
       model with the new rule
   * - R18
     - One relocation step leaves 5.2 to 6.0 refused inserts in 10,000 at 512K IPv4 flows and
       4.9 to 5.4 at 256K dual-stack, against the target of 1 in 10,000. The stash fills before
       the table does and is never emptied.
     - medium
     - A second relocation step, tried only after the first fails, moves a resident of a
       resident's alternate bucket on to its own alternate bucket. No insert was refused in
       1,000,000 churn steps of either variant.
     - specified; RTL not changed yet
     - run record *Splice table placement under churn*; planned: lookup unit test of two-step
       relocation against the model
   * - R19
     - A flood of valid cookie ACKs toward servers that never answer takes every context of the
       link within about 10 ms. From then on every valid ACK, the legitimate ones included, is
       refused as context busy, and the contexts all give up together 15 s later and are taken
       again at once.
     - high
     - No fix yet. The case stands, and new connections on the link fail for as long as the
       flood lasts.
     - still open
     - run record *SYN floods and valid-ACK floods on one link*
   * - R20
     - A spliced segment with FIN or RST is held until its good end before it is forwarded, so
       that a bad frame never moves a close bit. A 64-byte frame right behind a 1,518-byte FIN
       segment on the same port gains about 13 µs against 4 µs.
     - high
     - None yet. Forwarding the segment on a plain lookup and applying the close update after
       its good end would meet the budget at the cost of a second header access a close.
     - still open
     - planned: testbench case ``latency_64_behind_fin_1518``
   * - R21
     - The egress drops forwarded frames only above a TX FIFO backlog of 128 lane words, 2.1 to
       2.9 µs of wire time, which is above the 1.8 µs latency slack. With a drift backlog just
       below it, a 64-byte frame gains up to about 4.9 µs.
     - medium
     - None yet. The drop threshold would have to be the slack in wire time, apart from the
       threshold of the shortened gap.
     - still open
     - planned: testbench case ``latency_64_with_drift_backlog``
