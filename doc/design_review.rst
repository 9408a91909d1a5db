Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete
cases through it and recomputing its budgets. Each finding below has its failing case, its
severity, the fix or the reason for none, its status in the design, and the test or run that
covers it. R1 to R16 come from that review. S1 to S6 come from a second reading of the plan.
R17 to R19 come from the flow model's load studies, R20 and R21 from the latency derivation in
the specification, R22 to R24 from the SRAM controller's unit test and the top-level testbench,
R25 from a reading of the parser's bridging rules, R26 from the link controller's unit test, R27
from the latency derivation redone for replayed IPv6 segments, R28 from a reading of the cookie
rules, and M1 to M8 from the Murphi models of the document *Protocol models*.

The status is one of four:

* fixed and tested: the fix is in the RTL and a test named in the last column exercises it;
* fixed, test planned: the fix is in the RTL, and the test that would show it at the level the
  finding asks for does not exist yet;
* not built yet: the fix is decided, and the RTL that carries it is not written;
* open: no fix is decided, or the case still stands as built.

Tests are named as they are found: a case of the top-level testbench, a unit test with its bench
(``tb/unit``), a Murphi model or one of its demonstrations, or a run record by its title. A test
that does not exist yet is marked planned. This table was written from the tests' sources, their
logs and the run records. The figures quoted from the testbench come from its logs of the cases
named, and the SRAM read window from runs of ``splice_data_64_1518`` with ``--sram-board-ps``.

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
       chunks of 128 payload bytes. A replayed segment, up to 290 bytes on the wire with a tag
       and options, starts only after the TX FIFO has been empty for 80 core cycles, and a
       forwarded frame right behind it waits for the drop level instead of being dropped
       (specification, *Latency at the pins*).
     - fixed and tested
     - testbench cases ``latency_64_behind_1518`` (1.40 to 1.45 µs behind a 1,518-byte frame,
       2.07 µs behind a SYN-ACK, seeds 1 and 2) and ``fcs_error_cut_through``; datapath unit test, 82 cycles
       parser in to out for a spliced 64-byte frame; testbench cases ``latency_64_behind_replay``
       (26 frames right behind a replayed segment with the four ports replaying side by side,
       worst 2.68 µs, none dropped, seed 1, run record *Hold manager: the four server ports
       replay side by side*) and
       ``hold_client_rst_during_replay``, which were dropped at the egress before the rule
   * - R2
     - A line-rate download leaves no free frame boundary on the client port, so every cookie
       SYN-ACK is dropped while it lasts. An upload starves the SYNs to the server the same way.
     - high
     - The egress arbiter takes a waiting built frame after at most eight forwarded frames.
       Forwarded frames are dropped whole and counted past the latency slack.
     - fixed and tested
     - testbench cases ``handshakes_during_download`` and ``handshakes_during_upload``; datapath
       unit test, arbiter phases; run record *Built frames on a port carrying a line-rate
       download*
   * - R3
     - Ingress at +100 ppm against ``tx`` at −100 ppm fills a 4 KB TX FIFO in 0.16 s of
       back-to-back 1,518-byte frames, and the backlog runs back into the RX FIFO.
     - high
     - The TX MAC shortens its gap from 12 to 11 bytes while the TX FIFO backlog is above
       threshold, absorbing 650 ppm. Otherwise forwarded frames are dropped whole and counted.
       The short gap is a known deviation from IEEE 802.3.
     - fixed and tested
     - testbench case ``drift_600ppm`` (177 shortened gaps and one drop since the gap and drop
       levels were split for R21); ``rgmii_port`` unit test, phase ``backlog``; planned:
       full-length run at ±100 ppm
   * - R4
     - Greedy two-choice placement in five-way buckets first fails at about 372K IPv4 flows (194K
       dual-stack), and in churn at 512K about 6 % of inserts fail.
     - high
     - Partial-key cuckoo placement with relocation and a 16-entry stash, with the target of
       fewer than 1 in 10,000 inserts refused at full capacity. One relocation step did not meet
       it (R18), so inserts take up to two.
     - fixed and tested
     - run record *Splice table placement under churn*; lookup unit test, phase ``model``
       (both relocation rules, the stash and refusals against the flow model) and phase
       ``nearfull``
   * - R5
     - Dual-stack hits cost 7 accesses plus 0.27 for false tag matches, 65 % of the bank, and a
       mix with zero-offset inserts reaches 69.6 %.
     - high
     - Updates are capped at 5 M accesses a second and the read path into ``core`` carries two
       words a cycle. The plan's rule of reading the second header only without a tag match was
       replaced by R17's rule at 0.6 M accesses a second more. The model counts 61.5 % of the
       bank in the dual-stack variant, and 64.2 % with a turnaround cycle after every write
       request (R22).
     - fixed and tested; the dual-stack lookup rate falls short
     - run record *Splice SRAM accesses at line rate*; lookup unit test, phase ``rate``, built for
       each variant (12.09 M lookups a second for IPv4, 10.31 M for dual-stack against 11.9 M, a
       known miss, because each requester keeps one lookup at a time and a five-word entry
       lengthens it from 59.6 to 69.8 cycles);
       testbench case ``line_rate_all_ports`` (40.5 M splice SRAM accesses a second at 11.9 M
       lookups a second over 512K flows, 30.4 % of the bank, with the aging sweep's 2.8 M);
       planned: SRAM access count in the full-length run
   * - R6
     - In the three-stage pending-table pipeline a bypass from the write stage alone misses one
       hazard distance. A timeout free followed one cycle later by a SYN-ACK frees the chain
       twice, and an append followed by a SYN-ACK loses a cell and reorders the replay.
     - high
     - Forward from both later stages, the newer value winning, as the plan has it. The
       five-stage RTL forwards nothing: an operation that finds one of its index ahead of it in
       R, C or U that will write, or a write in W, is cancelled and issued again by its owner,
       and a retried sweep visit sends the sweep back to its index (specification, *Pending
       contexts*). A simulation assertion checks that no operation decides on a stale value.
     - fixed and tested
     - Murphi model of the pending table as built (``make model`` of 22 December 2026 at
       20:10 UTC: ``pending_table`` 14,545,098 states in 179 s, ``pending_table_liveness``
       1,750,382 states in 99 s) and its demonstrations ``table_cancel_left_out``,
       ``table_stale_value``, ``table_cancel_without_r``, ``table_cancel_without_c``,
       ``table_cancel_without_u``, ``table_cancel_without_w``, ``table_reissue_left_out`` and
       ``table_rewind_left_out``; three-stage model in both forms (``pending_pipeline``,
       ``pipeline_forwarding``) and its demonstrations ``pipeline_write_bypass_only``,
       ``pipeline_update_bypass_only``, ``pipeline_timeout_then_synack``,
       ``pipeline_append_then_synack``, ``pipeline_append_then_synack_order``,
       ``pipeline_cancel_write_only`` and ``pipeline_cancel_update_only``; link unit tests
       ``hazard_give_up_then_synack``, ``hazard_retransmit_then_synack`` and
       ``hazard_open_then_server_rst``; planned: the demonstrations' case files run on the RTL
   * - R7
     - Held and appended frames carry the ACK in cookie space and the replay skips the splice
       engine, so the server drops the held request and the client waits out a retransmission
       timeout.
     - high
     - Δ is written over the client ISN at the SYN-ACK, and replay passes through the splice
       rewrite. A replayed frame starts only when it is whole in the TX FIFO.
     - fixed and tested
     - Murphi flow model, demonstration ``flow_replay_unshifted``; flow model unit tests
       ``held_data_replayed_after_ack``, ``replay_in_chunks_of_128_bytes`` and
       ``replay_with_ip_options_and_without_ack``; hold manager unit test ``hold_and_replay``;
       testbench cases ``hold_replay_all_links``, ``flow_replay_unshifted`` and
       ``flow_ack_before_insert``, which pass in the run at commit 6105a5d (seed 1); IPv6:
       testbench case ``ipv6_hold_replay`` (seed 1)
   * - R8
     - A retransmitted SYN at 1 s, or the timeout RST to the client, has no MAC addresses or VLAN
       tag to be built from.
     - high
     - A 512-entry neighbour table a link, learnt from validated ACKs and indexed from the side
       RAM, now 2,048 × 45.
     - fixed and tested
     - testbench case ``silent_server``; link unit test ``retransmit_and_give_up``
   * - R9
     - An ICMP "fragmentation needed" or ICMPv6 "packet too big" for a spliced flow quotes the
       sequence number in client space. The server discards it, so path-MTU discovery fails.
     - high (dual-stack), medium (IPv4)
     - ICMP destination-unreachable and time-exceeded errors that quote a spliced segment are
       rewritten in both directions: on a client port the quoted sequence number gets + Δ, on a
       server port the quoted acknowledgment number gets − Δ. The quoted TCP checksum gets the
       RFC 1624 update when it is quoted, and the ICMP checksum otherwise. The specification
       settles the types, the quoted tuple, short quotes, quoted options and the VLAN tag. ICMPv6
       follows the same rule in the dual-stack variant.
     - fixed and tested for ICMP; ICMPv6 not built yet (it needs the IPv6 walk)
     - datapath unit test, ICMP phases on both ports: 8-, 14-, 18-byte and whole quotes, a VLAN
       tag, outer and quoted IPv4 options, a bad FCS, zero Δ, a miss, a lookup error, other
       types, quotes cut by the total length or the frame, and the whole quoted segment checked
       for the sender's field and a valid TCP and ICMP checksum, with planted faults
       ``icmp-direction`` and ``icmp-checksum`` caught; flow model unit tests
       ``icmp_errors_rewritten_both_ways`` and ``icmp_errors_bridged``; testbench case
       ``icmp_errors_spliced``. ICMPv6: testbench case ``icmpv6_errors_spliced`` of the
       dual-stack variant (types 1, 2 and 3 from both sides, quotes of 8, 14 and 20 TCP bytes and
       whole, a quoted IPv6 header cut short, extension headers and other types bridged), written
       and reported as not run until the walk, the ICMPv6 rewrite and the IPv6 handshake are built
   * - R10
     - Deleting an entry at the second FIN strands the client's last ACK and the server's
       retransmitted FIN, and the server socket stays in LAST-ACK for its whole retry series.
     - medium
     - A closed entry lingers until the aging sweep deletes it, 6 to 8 s after its last hit
       (specification, section "Aging"), and a hit during the linger starts it again.
     - fixed and tested
     - lookup unit test, phase ``aging`` (entries with both close bits deleted in the sweeps the
       rule gives, and not before); aging unit test (the whole table against the flow model);
       testbench case ``reopen_closed_tuple`` (last ACK spliced); Murphi flow model (closed entry
       lingers until aging); testbench case ``fin_close_retransmitted`` (the last ACK and a
       retransmitted FIN spliced during the linger, each starting it again, and the entry gone
       after it)
   * - R11
     - A standard PHY reports a pulled cable only after about 750 ms. A PHY held in reset stops
       its RXC, so the rule latches both ports of a link down.
     - high
     - PHYs are set for fast link-down and their interrupts watched, and RX clocks are checked
       for frequency. A port held down by the proxy is never a cause, and the twin is released
       when the causing port links again. The PHY's link-down time and registers are assumed
       figures. S1 adds the bring-up time.
     - fixed and tested
     - link monitor unit test (twin held 2.04 to 2.11 ms after a cable pull with a 1.95 ms fast
       link-down, 0.1 µs after an RX clock loss); testbench case ``reset_rx_domain`` (twin held
       within 320 µs of a stopped RX clock, both ports up 1.02 ms after it returned); ``rgmii_port`` unit test, phases ``clock loss`` and
       ``frequency``; testbench case ``partner_loss_twin_down`` (twins held 2.04 ms after cable
       pulls on a client and a server port reported through the PHY's interrupt under the 1 ms
       tick, the twins brought up after the partners return, and the partner held once the
       twin's bring-up time ran out with its own cable gone)
   * - R12
     - A reset of ``sram`` alone leaves the ``core`` side of its FIFOs with stale pointers and the
       in-flight table with entries that never clear, so the lookup engine and every lane
       deadlock. One ``rxN`` reset does the same to its RX FIFO.
     - high
     - A domain reset resets both sides of its crossings, released together by handshake.
       Outstanding requests are retired as counted errors, and buckets with a write in flight
       are invalidated.
     - fixed and tested
     - testbench cases ``reset_rx_domain``, ``reset_tx_domain`` and ``reset_sram_domain``;
       ``async_fifo`` unit test; SRAM controller unit test (``sram`` and ``core`` resets in
       mid-traffic, requests in the first cycle after a reset); lookup unit test, phase
       ``reset``; planned: testbench case ``reset_core_domain``
   * - R13
     - A 64-byte held frame takes a 512-byte cell, so a few silent servers with small segments
       exhaust all 16K cells while admission runs at 0.1 % of its rate.
     - medium
     - Per-link cell quotas. The specification states the hold time for which 1.2 Gb/s holds,
       and refusals are counted by cause. The quota confines the case to one link, where it
       still stands: 91 silent flows a second keep that link's quota exhausted.
     - fixed and tested at the unit level; open at the pins
     - run record *Hold cells with silent servers and small segments*; flow model unit tests
       ``admission_link_quota`` and ``admission_free_cells_exhausted``; hold manager unit test
       ``exhaustion``; testbench case ``hold_timeout_silent_server``, which passes in the run at
       commit 6105a5d (seed 1), and ``hold_cells_exhausted``, a known miss: every cell is taken,
       one frame refused and every cell returned, and the case fails on the order in which it
       expects the built frames and replayed segments of its server port (run record *Hold
       manager: the four server ports replay side by side*)
   * - R14
     - A 2,048 × 36 side RAM needs 4 EBR, not 2, so the plan's block RAM count was low.
     - medium
     - Recounted at 178 of 208 with the 2,048 × 45 side RAM and the neighbour table. Synthesis
       gives 167 with the hold-buffer manager at its planned count, and shows that the
       neighbour table needs 4 EBR, not 3.
     - fixed and tested
     - out-of-context synthesis of each unit, in the specification's block RAM table
   * - R15
     - SPI mode 0 at 15 MHz with oversampling puts MISO 60 to 82 ns after the rising edge, past the
       master's next sample at 66.7 ns.
     - medium
     - SCK at most 10 MHz, MISO launched from the detected rising edge, and one dummy byte before
       read data.
     - fixed and tested
     - host interface unit test, with the SPI host at 10 MHz and SCK edges just after and just
       before core edges; testbench case ``host_registers``
   * - R16
     - A key hold-off of 136 s is shorter than 128 s of cookie validity plus the 15 s pending
       life, so a late server SYN-ACK is checked against a key that has gone.
     - medium
     - Hold-off of 150 s.
     - fixed and tested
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
     - fixed and tested
     - link monitor unit test (power-up with a port unplugged, a cable pulled on a held twin, a
       twin that fails its bring-up, random faults ending with every port up); planned:
       testbench case ``cable_pull_both_recover``
   * - S2
     - A new connection that reuses a closed flow's tuple is spliced with the old offset and
       reset.
     - high
     - A pure ACK that hits an entry with both close bits set is checked as a cookie. A valid one
       deletes the entry and reopens the flow (``SEGMENT_CLIENT_REOPEN``), and an invalid one is
       spliced.
     - fixed and tested
     - testbench case ``reopen_closed_tuple``; link unit test ``reopen``; datapath unit test,
       reopen verdicts
   * - S3
     - A lookup can miss a live flow while a cuckoo insert moves it between the lookup's two
       bucket reads.
     - high
     - A lookup holds the buckets it reads until it answers, and writes to a held bucket wait.
       The engine holds both buckets of every request from its admission.
     - fixed and tested
     - lookup unit test, phase ``race``, 241 timings of a lookup against a relocation of its flow
   * - S4
     - Expired cookies become valid again every 256 s when only the 2-bit slot is hashed.
     - high
     - The full 32-bit slot counter is hashed and rebuilt from the two slot bits.
     - fixed and tested
     - testbench case ``cookie_replay_slots``; link unit test ``cookie_slot_wrap``
   * - S5
     - SACK blocks are not shifted and would follow the checksum already sent.
     - medium
     - Release 2: the parser captures the SACK edges before the header leaves the frame buffer,
       shifts each edge of client-to-server segments by Δ and folds the changes into the checksum
       update. Release 1 does not negotiate SACK, so no block is seen.
     - not built yet (release 2)
     - planned for release 2: testbench case ``sack_blocks_shifted``
   * - S6
     - The splice entry has no room for the window-scale correction that release 2 needs.
     - medium
     - Release 2: one SECDED code an entry instead of one a word frees 7 bits (IPv4) and 30
       (dual-stack) for the scale difference, and the splice engine rescales the server's window
       field.
     - not built yet (release 2)
     - planned for release 2: testbench case ``window_scale_rescaled``

Findings of our own studies and tests
-------------------------------------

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
     - fixed and tested
     - run record *Splice table placement under churn*; lookup unit test, phase ``model``, which
       reaches false tag matches against the flow model with the same rule
   * - R18
     - One relocation step leaves 5.2 to 6.0 refused inserts in 10,000 at 512K IPv4 flows and
       4.9 to 5.4 at 256K dual-stack, against the target of 1 in 10,000. The stash fills before
       the table does and is never emptied.
     - medium
     - A second relocation step, tried only after the first fails, moves a resident of a
       resident's alternate bucket on to its own alternate bucket. No insert was refused in
       1,000,000 churn steps of either variant.
     - fixed and tested
     - run record *Splice table placement under churn*; lookup unit test, phase ``model``, which
       reaches both relocation rules against the flow model
   * - R19
     - A flood of valid cookie ACKs toward servers that never answer takes every context of the
       link within about 10 ms. From then on every valid ACK, the legitimate ones included, is
       refused as context busy, and the contexts all give up together 15 s later and are taken
       again at once.
     - high
     - A valid cookie ACK whose index holds another flow's handshake in SYN-SENT takes that
       context once the handshake has retransmitted or seen the tick count advance by 2 since it
       opened. The old client gets the give-up's RST, and ``LC_CONTEXT_TAKEN`` counts it. A
       handshake is protected for more than one tick, so one whose server answers within that
       time always completes. A flow can only live at its own index, so at the full rate of a
       client port a legitimate ACK still finds its index protected 52 % of the time and is
       refused as busy, and the target holds only for the handshakes that get their context
       (specification, *Context takeover (R19)*).
     - fixed and tested
     - link unit tests ``context_takeover`` and ``takeover_tick_wrap``; run record *SYN floods
       and valid-ACK floods on one link*; flow model unit tests ``takeover_after_two_ticks`` and
       ``takeover_stamp_wraps``; testbench cases ``context_takeover_pairs`` (three takeovers one
       at a time) and ``valid_ack_flood_takeover`` (a legitimate handshake completing beside a
       back-to-back flood that takes and is refused contexts)
   * - R20
     - A spliced segment with FIN or RST is held until its good end before it is forwarded, so
       that a bad frame never moves a close bit. A 64-byte frame right behind a 1,518-byte FIN
       segment on the same port gains about 13 µs against 4 µs.
     - high
     - The segment is forwarded on a plain lookup as soon as its flags are in, and its close
       update is a second request after its good end and good TCP checksum, at the cost of a
       second header access a close.
     - fixed and tested
     - datapath unit test (close updates checked against the expected ones, and a 64-byte
       frame behind a 1,518-byte FIN segment leaves the parser 82 cycles after it arrives);
       planned: testbench case ``latency_64_behind_fin_1518``
   * - R21
     - The egress drops forwarded frames only above a TX FIFO backlog of 128 lane words, 2.1 to
       2.9 µs of wire time, which is above the 1.8 µs latency slack. With a drift backlog just
       below it, a 64-byte frame gains up to about 4.4 µs.
     - medium
     - The two levels are split. Forwarded frames are dropped above a drop level that keeps the
       wire time ahead of a frame, counted in words of the shortest frames, within what the
       64-byte budget leaves after the pipeline. The gap shortens above a gap level one minimum
       frame lower, so drift is worked off by shortened gaps first. The specification derives
       both under *Latency at the pins*.
     - fixed and tested
     - testbench case ``latency_64_with_drift_backlog`` (seed 1): 64-byte frames behind a drift
       backlog at most 3.16 µs, none over 4 µs, against 4.65 µs and 1,493 of 2,700 over 4 µs
       with the single 128-word level of commit 1c34cb9; ``drift_600ppm``: 177 shortened gaps,
       one drop and 1,518-byte frames within 2.60 µs, against 94, none and 3.39 µs. Levels of
       commit 64c1073
   * - R22
     - At a write followed by a read on one SRAM bank, the controller releases DQ 3.75 ns after
       the device's clock edge while the device turns its read data on 1.0 ns after it, so both
       drive DQ for up to 2.75 ns with the assumed figures.
     - medium
     - The controller leaves one idle cycle between a write and a following read, so the read
       data comes on 4.75 ns after the release. A falling-edge release would leave the write no
       hold time, and the ECP5's tristate DDR registers need the DQS logic. The idle cycles cost
       at most one cycle a write request, and the splice bank stays under two thirds with them
       (64.2 % dual-stack, 34.6 % IPv4).
     - fixed and tested
     - SRAM controller unit test (``tb/unit/memhost``), which fails on any overlap: none at both
       widths, 2,750 ps on the controller of commit f872ad0, and its planted fault
       ``no_turnaround`` caught; run record *Splice SRAM accesses at line rate*
   * - R23
     - The 90° capture phase reads SRAM data only while the sum of output and input delay lies
       between 4.125 and 9.625 ns. The figures it rests on are assumed, and a board outside that
       window reads wrong data.
     - medium
     - The window is derived in the specification's SRAM interface section, and the capture
       phase is a PLL setting that a board with other delays must change. No adaptive capture
       is built.
     - open
     - testbench case ``splice_data_64_1518`` with ``--sram-board-ps``: passes at 4.2, 6.0 and
       9.5 ns, fails at 4.0, 4.1 and 9.7 ns
   * - R24
     - After an ``sram`` reset the frames that waited behind stalled lookups leave back to back,
       the TX FIFO backlog passes the drop level, and forwarded frames are dropped at the egress.
     - low
     - None. The loss is bounded by the frames that waited during the reset and is counted
       (``PC_EGRESS_DROPS``). The specification states it as part of the ``sram`` reset.
     - open
     - testbench case ``reset_sram_domain``: four frames lost after the PLL locked again (three
       on port 1, one on port 4) with the drop level of R21, one with the earlier 128-word level.
       The counters of a port behind a reset are not compared, so the count was not checked

   * - R25
     - A client SYN inside an IPv4 fragment is bridged to the server, so a SYN flood sent as
       fragments, behind stacked VLAN tags, as IPv6 through the IPv4 variant or in frames longer
       than 1,920 bytes reaches the servers without a cookie check.
     - high
     - Such client frames are unchecked TCP. They are dropped and counted
       (``PC_UNCHECKED_TCP``) unless LINK_POLICY bit 1 passes them, counted as well. The
       dual-stack form covers IPv6 fragments and extension headers beyond the parser's walk.
     - fixed and tested (the dual-stack walk form not built yet; the dual-stack RTL applies the
       IPv4 variant's IPv6 rule)
     - datapath unit test, unchecked TCP phases: every form with the policy bit clear and set,
       with the proxy disabled, on a server port, and 40 fragments at line rate between spliced
       segments, with planted faults ``fragment-checked`` and ``policy-ignored`` caught; flow
       model unit test ``unchecked_tcp_policy``; testbench case ``tcp_fragments_to_server``.
       Dual-stack walk form: testbench case ``ipv6_unchecked_forms`` (IPv6 fragment headers at
       any offset, routing headers with segments left, headers at byte 128 and the other
       extension headers, with the policy bit clear and set, and from the server port), written
       and reported as not run until the walk is built
   * - R26
     - The link controller granted its cookie engine in the cycle in which the core became ready,
       one cycle before the previous result left the engine. The owner moved with the grant, so
       the result went to the new user and the one that had asked waited for ever, which stops
       the link's client segments or SYN-ACKs. A server SYN-ACK that arrives during a SYN's hash
       can do it, and valid ACKs that take contexts back to back did it within ten takeovers.
     - high
     - A new hash is granted only once the previous result has left the engine, so hashes start
       27 cycles apart instead of 25, and 2.98 M hashes a second use 89 % of the engine.
     - fixed and tested
     - link unit test ``takeover_flood`` (200 takeovers back to back, stuck after nine without
       the fix) and its planted fault
   * - R27
     - A replayed IPv6 segment keeps every extension header, so with its TCP header at byte 126
       and 40 bytes of TCP options it is 314 bytes, 338 on the wire (2.70 µs). A 64-byte frame
       decided right behind it has up to 0.18 + 2.70 = 2.88 µs ahead of it and gains
       1.48 + 2.88 = 4.36 µs against 4 µs. Segments of at most 268 bytes, whose payload starts
       by byte 140, keep the budget, and every IPv4 segment and every IPv6 segment without
       extension headers does.
     - low (needs extension headers and a TCP header of more than 86 bytes together, 82
       tagged)
     - Admission's first check refuses client data whose payload starts after byte 140 of the
       frame (``LC_DATA_REFUSED``), so a replayed segment is at most 268 bytes in both variants.
       No IPv4 frame can fail the check. The link controller decides it with the byte-127 check,
       and the flow model carries it as its rule ``hold_payload_limit``.
     - fixed and tested
     - testbench cases ``ipv6_hold_payload_after_140_refused`` (dual-stack: payload at byte 138
       held, untagged and tagged, and at bytes 142 and 186 refused; it fails on the tree before
       the fix) and ``latency_64_behind_ipv6_replay`` (64-byte frames right behind 266-byte
       replayed segments, worst 3.926 to 3.956 µs at seeds 1 to 3; a scratch form with 314-byte
       segments gave 4.328 µs before the fix). Derived in the specification, *Admission* and
       *Latency at the pins*. Linkhold unit test ``ipv6_held_and_replayed`` (dual-stack: payload
       at byte 138 held, at byte 186 refused)
   * - R28
     - A host write that moves the slot counter back, or more than three above the counter
       value of a pending handshake's cookie, makes the cookie recomputed for its SYN-ACK
       differ from the one the client holds. Δ then shifts the flow out of the client's
       sequence space, and an RST to the client misses its window.
     - medium
     - The dual-stack contexts keep the whole cookie and never recompute it. The IPv4 contexts
       keep the cookie fields only, so that 2,048 fit in 16 EBR. There the proxy keeps the
       retired slot timeline beside the live one, each context records in a write epoch bit of
       its side word the timeline on which its ACK was checked (the word still fits six EBR,
       since synthesis leaves out its two option bits, which are written as zero),
       and a write that would replace a timeline still in use within 128,000 ticks is refused and
       counted (specification, *Slot counter writes*).
     - fixed and tested
     - testbench cases ``cookie_replay_slots`` (dual-stack) and ``cookie_slot_write_ipv4``
       (IPv4: the writes of the specification's example, a refused write and the SYN-ACKs and
       client RST of both timelines; it fails on the tree before the fix); flow model unit test
       ``context_cookie_after_slot_writes``

Findings of the protocol models
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 10 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
     - Covered by
   * - M1
     - The ACK to the server leaves at the SYN-ACK, before the insert. The server's first data
       then misses the splice table and reaches the client unshifted.
     - high
     - The ACK is sent only when the insert has been answered with success, and a refused
       insert sends the two RSTs instead.
     - fixed and tested
     - Murphi demonstration ``flow_ack_before_insert``; link unit tests ``full_handshake`` (no
       ACK before an answer held back 600 cycles, failing on the planted fault ``ack_at_commit``)
       and ``insert_refused``; the top-level trace ``flow_ack_before_insert_pure_ack`` passes, but
       an ACK at the commit passes it too, since the insert is written before the ACK can leave
   * - M2
     - A server that drops its half-open connection answers a later SYN with a new ISN. Its
       SYN-ACK hits the entry inserted with the old Δ and is forwarded spliced, so the client
       gets a garbled SYN-ACK and every later server segment is shifted by the wrong Δ.
     - high
     - A server SYN-ACK that hits is consumed and handed to the link controller with the hit's Δ.
       A successful insert leaves its context free with the flow, client ISN and cookie fields,
       and a hit whose ack acknowledges that client ISN is answered with the first handshake's
       ACK. Δ is derived from the cookie, recomputed in the IPv4 variant and kept in the
       context in the dual-stack one, and the entry is overwritten first when Δ has
       changed. Any other hit is dropped and counted. Once another flow has opened the context,
       a repeated SYN-ACK is dropped, so a server with a new ISN then keeps the old Δ.
     - fixed and tested
     - testbench case ``repeated_synack`` and the case file of the Murphi demonstration
       ``flow_synack_hit_forwarded``; link unit tests ``synack_repeated`` and
       ``hazard_insert_done_then_repeat``; flow model unit tests ``repeated_synack_answered``,
       ``repeated_synack_after_context_reuse_and_rule_off``, ``synack_hit_on_pending_handshake``
       and ``context_cookie_after_slot_writes``
   * - M3
     - A stale server RST for an aborted connection arrives after the new entry is inserted and
       sets both close bits. A client with a handshake ACK still in flight then reopens the live
       entry, and the server's data reaches the client unshifted.
     - high
     - A server RST that hits sets only the server close bit. An entry with the server bit alone
       ages in its own server close class, 96 to 128 s without a hit, so a flow that the server
       resets still leaves the table and a live entry that a stale RST marked survives pauses
       below 96 s (specification, section "Aging"). The Murphi models check neither the rule
       nor the class.
     - fixed and tested
     - lookup unit test, phase ``aging`` (a server RST answers the server bit alone, and its
       entry is deleted after the server close time); Murphi demonstration
       ``flow_server_reset_closes_both`` and its case file, which the testbench runs and passes;
       flow model unit test ``server_rst_never_opens_a_reopen``; testbench case
       ``server_rst_sets_server_bit`` (a late cookie ACK spliced, the entry gone after the server
       close time)
   * - M4
     - A data segment with a valid cookie reopens a closed entry. The client's retransmitted
       first data segment, arriving after both FINs, deletes the lingering entry, and the server,
       still in LAST-ACK, answers with an ACK that misses the splice table.
     - high
     - Only a pure ACK with a valid cookie reopens. A data segment or FIN with a valid cookie on
       a closed entry is spliced.
     - fixed and tested
     - Murphi demonstration ``flow_reopen_on_data``; testbench case ``reopen_closed_tuple``;
       datapath unit test, reopen verdicts
   * - M5
     - During a replay, a client segment that arrives while the last chunk still waits in the
       built-frame queue is forwarded at once and overtakes it, and a segment that hits once the
       insert is answered is spliced ahead of the replay.
     - high
     - A replay has drained only when its chain is empty and its last chunk has left the
       built-frame queue. Until then every client segment of the flow goes to the link
       controller even when it hits.
     - fixed and tested
     - Murphi demonstrations ``flow_drain_at_dequeue`` and ``flow_splice_during_replay``; the
       case file ``flow_drain_at_dequeue`` passes in the run at commit 6105a5d (seed 1), and
       ``flow_splice_during_replay`` is not run, since the pins cannot set its order of segment
       and insert. The flow model replays at once, so it shows the drain only as data spliced
       after the replay (unit test ``held_data_replayed_after_ack``)
   * - M6
     - A client or server RST that meets an outstanding insert frees the context, and the entry
       that the insert places stays open. An open entry that outlives both ends takes the
       tuple's next connection, whose handshake ACK is spliced with the old Δ, so that
       connection stalls until aging deletes the entry, which was never before aging was built.
     - medium
     - The insert tracker deletes the entry that the insert of an RST-freed context placed, before
       it takes the next insert, which closes the first case. The second, an entry that outlives
       both ends, stands until aging's idle timeout deletes it, 3.4 to 4.6 h after its last
       segment.
     - fixed and tested (first case); open (second case)
     - link unit test ``rst_meets_insert``; Murphi flow model open point, found by an
       exploratory run of an earlier model revision and left out of the committed model;
       testbench case ``client_rst_meets_insert`` (a client RST meets an insert that waits behind
       another link's relocating insert, and the tuple's next handshake opens a context), which
       fails on the link controller of commit 6fb839e with that handshake's ACK spliced with the
       old Δ

   * - M7
     - Two sweep visits of neighbouring contexts are both retried, and another owner takes the
       pipeline in the cycle between their results. The second rewind overrides the first
       before the sweep has issued again, so the first context's visit waits for the next pass
       of the sweep and its timer fires a pass late.
     - low
     - A rewind is allowed only to a visit issued since the last rewind: each visit carries an
       epoch bit that each rewind flips. Every retried visit is made again within its pass, and
       the specification's bound of one pass holds.
     - fixed and tested
     - link unit test ``sweep_rewind_overridden`` at 13 offsets of the client's operation, in
       both variants, which failed at one of them before the fix and is caught by the planted
       fault ``sweep_rewind_any_epoch``; Murphi runs ``pending_table`` and
       ``pending_table_rewind_epoch`` with the rule, and the demonstration ``table_sweep_skip``
       without it
   * - M8
     - A value that fails its check on a replaying context is written back free. A client ACK
       opens the context for a new flow before the replay's next step, and that step acts on
       the new flow's context as on its own: it frees the new handshake, or replays the new
       flow's held data to the server ahead of its handshake. A failed check on any context
       that holds a chain leaves the chain's cells off the free list until a ``core`` reset.
     - low (needs an uncorrectable error)
     - A replay step acts only on the context in REPLAY that holds the replay's number, and a
       failed check frees the chain that its side word names, through the running replay on
       that replay's index (specification, section *Failed checks (M8)*). The side word's hold
       tail and count keep a parity bit of their own, and only a side word that fails that one
       still leaves its chain off the free list.
     - fixed and tested
     - Murphi run ``pending_table`` with a failed check on a replaying context, and the
       demonstrations ``table_discard_replay`` and ``table_discard_leak`` without each half of
       the fix; unit bench ``tb/unit/linkhold``, which joins a link controller to the hold
       manager, cases ``waiting_error_frees_chain``, ``replay_error_frees_chain``,
       ``replay_step_finds_error``, ``queued_replay_error``, ``replay_error_new_flow_with_data``
       and ``replay_error_new_flow_without_data``, all six failing on the link controller of
       commit 299fda0 and passing with the fix, in both variants. The same change keeps the
       cells of a replay step that the pending table retries, which case ``replay_step_retried``
       checks, and case ``side_parity_keeps_chain`` checks the chain that a side word failing
       its hold parity leaves in use

The Murphi models leave some ground unchecked. The flow model fires retransmission timers only
when nothing is in flight, because without that assumption it did not finish in 900 s. The
model of the pending table as built checks one context with held data, and two contexts only
for the sweep's rewind, without held data or deadlines, because runs with two contexts and held
data passed 22 million states in 300 s without finishing. It checks a failed check only without
timer deadlines, for the same reason, and it delivers and pops a replayed frame in one step, so
it does not show the frame in flight that the hand-over of M8 protects.
