Clock and reset plan
====================

The design has eleven clock domains: eight receive domains, one for each PHY's RXC, and the
``tx``, ``core`` and ``sram`` domains made by three PLLs. The ``tx`` PLL also makes a 90° copy
that only clocks the RGMII TXC outputs, and the ``sram`` PLL a capture copy that only clocks the
SRAM read data registers. Each domain has its own reset, and every signal that passes from one
domain to another goes through one of four mechanisms: an asynchronous FIFO with Gray-coded
pointers, a two-flop level synchronizer, a toggle synchronizer for pulses, or a reset
synchronizer. This document gives the PLL settings, the domains and their resets, and every
crossing with its routed-delay bound.

PLLs
----

A 25 MHz oscillator is fanned out on the board to three reference pins, each the true input of
the PLL it drives (the pin and bank plan gives the sites). With feedback from CLKOP, the output
frequency is 25 MHz × CLKFB_DIV / CLKI_DIV, and the VCO runs at the output frequency times
CLKOP_DIV. A phase step of CPHASE is one VCO period and one of FPHASE an eighth of it.

=============================  ==================  ==================  ==================
Setting                        ``tx`` PLL          ``core`` PLL        ``sram`` PLL
=============================  ==================  ==================  ==================
Position                       LLC                 LRC                 URC
Reference pin                  ``clk25_left``      ``clk25_right``     ``clk25_top``
CLKI_DIV                       1                   5                   3
Phase detector                 25 MHz              5 MHz               8.33 MHz
CLKFB_DIV                      5                   18                  16
CLKOP_DIV                      5                   7                   5
VCO                            625 MHz             630 MHz             666.67 MHz
CLKOP                          125 MHz             90 MHz              133.33 MHz
CLKOP_CPHASE, CLKOP_FPHASE     2, 0                3, 0                2, 0
CLKOS                          125 MHz             unused              133.33 MHz
CLKOS_CPHASE, CLKOS_FPHASE     3, 2                                    3, 2
CLKOS after CLKOP              2.0 ns (90°)                            1.875 ns (90°)
=============================  ==================  ==================  ==================

CLKOS lags CLKOP by one coarse step and two fine steps, 1.25 VCO periods: 1.25 × 1.6 ns = 2.0 ns
at 625 MHz and 1.25 × 1.5 ns = 1.875 ns at 666.67 MHz, a quarter of the output period in both.
Every VCO lies inside the device's 400 to 800 MHz range. The PLLs' reset inputs are tied
inactive, so a PLL that loses lock relocks by itself once its reference is clean.

The ``tx`` 90° copy clocks only the TXC output register of each port, which drives a one on the
rising and a zero on the falling edge. TXC therefore leaves 2 ns after TXD and TX_CTL, which leave
from ``tx``, so the PHY sees the clock in the middle of the data eye. The splice and hold SRAM
clocks leave inverted through an output register on ``sram``, so their rising edge reaches the
devices half a period after address, control and write data change.

The ``sram`` capture copy lags ``sram`` by 90°, 1.875 ns, and clocks only the registers that take
SRAM read data from the DQ pins. The phase rests on assumed board and device figures. With them
the round trip of output and input delay is 6.0 ns, and the specification's SRAM interface
section derives that the 90° capture edge sees valid read data for a round trip from 4.125 to
9.625 ns. A board outside that window needs another CLKOS phase.

Domains
-------

==========================  ===========  =========  =========================  ==========================================
Domain                      Frequency    Period     Source                     Contents
==========================  ===========  =========  =========================  ==========================================
``rx0`` to ``rx7``          125 MHz      8.000 ns   PHY RXC on a PCLKT or      RGMII input registers (IDDRX1F), RX MAC,
                            ±100 ppm                GR_PCLK pin                RX FIFO write side, RX clock divider
``tx``                      125 MHz      8.000 ns   ``tx`` PLL CLKOP           eight TX MACs, TX FIFO read sides, RGMII
                                                                               output registers (ODDRX1F)
``tx90``                    125 MHz      8.000 ns   ``tx`` PLL CLKOS, 90°      TXC output registers only
                                                    copy of ``tx``
``core``                    90 MHz       11.111 ns  ``core`` PLL CLKOP         parsers, egress arbiters, link
                                                                               controllers, lookup engine, host
                                                                               interface, link monitor, FIFO core sides
``sram``                    133.33 MHz   7.500 ns   ``sram`` PLL CLKOP         both SRAM controllers, their FIFO sides
``sram_capture``            133.33 MHz   7.500 ns   ``sram`` PLL CLKOS, 90°    SRAM read data registers only
                                                    copy of ``sram``
==========================  ===========  =========  =========================  ==========================================

The frequencies of this table are the required ones. ``flow/timing_report.py`` takes its targets
from here and not from nextpnr's constraints, which come from the LPF. It maps each clock net of
the report to its domain by name (``$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN`` is ``rx0``,
``$glbnet$tx_clk_90`` is ``tx90``). A clock fails when it reaches less than its frequency, or less
than a faster constraint of nextpnr's, and when nextpnr was constrained below its frequency. The
run also fails on a domain of the table that the report does not time and on a clock in the
report that the table does not have. ``tx90`` and ``sram_capture`` clock I/O registers only, so
nextpnr finds no path inside them and names them only in its log. For these two the script
checks the constraint that nextpnr logs for the PLL output, and the path from ``sram_capture``
to ``sram`` is judged as a crossing. nextpnr takes no false-path or maximum-delay constraint, so
it reports the worst path between each pair of domains with its routed delay, and the script
judges that delay against the bound of its crossing below.

Resets
------

Every domain reset is asserted asynchronously and released synchronously, after three edges of
the domain's own clock. A reset of one domain also resets the far side of every FIFO it crosses.

============  ===========================================================  ===========================
Domain        Reset asserted while                                         Released
============  ===========================================================  ===========================
``tx``        the ``tx`` PLL is unlocked or ``system_reset_n`` is low      3 ``tx`` edges later
``core``      the ``core`` PLL is unlocked or ``system_reset_n`` is low    3 ``core`` edges later
``sram``      the ``sram`` PLL is unlocked or ``system_reset_n`` is low    3 ``sram`` edges later
``rxN``       ``core`` is in reset, or port N's RX clock check in          3 RXC edges later
              ``core`` finds RXC absent or off frequency
============  ===========================================================  ===========================

The RX clock check divides RXC by eight in its own domain and counts the changes of the divided
clock in ``core`` over windows of 16,384 core cycles (182 µs). At 125 MHz a window holds 5,689
changes, and the limits are 5,632 and 5,745 (±1 %). The clock is bad after one window outside the
limits and good after two consecutive windows inside them. So an RX domain enters reset at the
end of the window in which RXC stops or leaves its limits, at most about 184 µs later, since a
clock that stops in the last 1 % of a window still passes that window. It leaves reset 364 to
546 µs after RXC returns, once two whole windows have passed. The request to reset ``rxN`` is a
``core`` flip-flop that drives the asynchronous reset of the RX domain's reset synchronizer, so
the RX domain is held in reset even while it has no clock at all.

Both sides of an asynchronous FIFO leave reset together. Each side runs a four-phase request and
acknowledge exchange with the other through two-flop synchronizers whenever its own reset is
asserted. Both sides stop transfers at once, clear their pointers only when both are known to be
held, and leave reset only after the other side has cleared. While either side is held, the FIFO
reports full to its writer (``write_ready`` low) and empty to its reader (``read_valid`` low),
so no port accepts a transfer while the logic behind it is in reset. An exchange cannot finish
while one side has no clock, so the other side stays held until that clock returns.

============================  ===================================  ===================================
FIFO                          Write side reset                     Read side reset
============================  ===================================  ===================================
RX FIFO of port N             ``rxN`` reset                        ``core`` reset, or the request to
                                                                   reset ``rxN``
TX FIFO of port N             ``core`` reset                       ``tx`` reset
SRAM request FIFO (two)       ``core`` reset                       ``sram`` reset
SRAM response FIFO (two)      ``sram`` reset                       ``core`` reset
============================  ===================================  ===================================

The ``sram`` reset reaches ``core`` through a two-flop synchronizer that starts at one. Each SRAM
controller holds ``sram_in_reset`` high in ``core`` from then until its request FIFO has been
released, and its SRAM pipeline is flushed while its response FIFO is held. The toggle
synchronizers of the TX event counters are reset only with ``core``, and their ``core`` side is
held while the ``tx`` reset, seen through a synchronizer that starts at one, is asserted, so a
``tx`` reset alone never turns into a false event. The RX event toggles are reset with the RX
domain while their ``core`` side is held. The specification gives what a reset of each domain
alone does to traffic and state.

Local reset bridges
~~~~~~~~~~~~~~~~~~~

The three domain resets of ``clock_reset`` do not drive the units' flip-flops directly. Every
unit releases its own copy of each domain reset that it uses through a local reset bridge
(``reset_sync``, three flip-flops). A bridge is asserted asynchronously by the domain reset and
released after three edges of the unit's own clock, so a unit leaves reset about six edges after
its PLL locks or ``system_reset_n`` rises. The assertion path from ``clock_reset`` to a bridge is
not a timed path, and the release leaves the bridge's last flip-flop and stays inside the unit's
region. In the first full placement one synchronizer a domain drove units on both sides of the
device, and those release paths missed their clocks (run record *Full place and route, first
attempt*). Because the bridge re-times the release, the units of one domain may leave
reset up to one cycle apart. Each unit keeps its ports not ready until it has left reset, and
every FIFO between two units completes its reset exchange before either side takes a transfer.
A bridge starts in reset, so the first cycles after configuration are covered before any edge
of its clock. The bridges of one domain are alike and share their input, so synthesis would merge
them into one register for the whole domain, as it did in the second full placement (run record
*Full place and route with local reset bridges, second attempt*). Their registers therefore carry
the ``keep`` attribute, set in the synthesis script, and the third attempt's netlist holds all 64
bridges (run record *Full place and route with the reset bridges kept apart, third attempt*).

In the MACs and SRAM controllers a bridge (``reset_tree``) repeats its last flip-flop once for
each group of registers that it resets: a FIFO side, the MAC or the SRAM access pipeline, and the
monitors and crossings. The copies are asserted together and released at the same edge, so they
act as one reset, but no one register has to reach the whole unit in one cycle. In the routed run
of the first full placement, the ``tx`` reset of a MAC's TX FIFO crossed the die in one net, and
in later placements a MAC's one ``tx`` bridge register drove its TX FIFO's hold logic, its TX MAC
and its crossings from up to 30 tiles away (run record *Shell long paths*). The copies are
registers named ``copies`` under a reset instance, which the synthesis script keeps apart as it
does the bridges.

The ``sram`` domain reset itself leaves ``clock_reset`` in two copies, one for each SRAM
controller, since the two controllers sit on opposite sides of the die. nextpnr times the
assertion into a bridge's set input as an ordinary ``sram`` path, and with one register the
80 % placement of commit 977774f estimated it at 8.93 ns from the hold SRAM side to the splice
SRAM controller (run record *Placement at 80 % after the area cuts*).

=============================  =======================================  ==========
Module (instances)             Bridges                                  Domain
=============================  =======================================  ==========
``rgmii_port`` (8)             ``core_reset_bridge`` (3 copies)         ``core``
``rgmii_port`` (8)             ``tx_reset_bridge`` (3 copies)           ``tx``
``zbt_controller`` (2)         ``core_reset_bridge`` (2 copies)         ``core``
``zbt_controller`` (2)         ``sram_reset_bridge`` (3 copies)         ``sram``
``synproxy_top``               ``time_reset_bridge``,                   ``core``
                               ``lookup_reset_bridge``,
                               ``host_reset_bridge``,
                               ``monitor_reset_bridge``
``synproxy_top``               ``g_path[P].path_reset_bridge`` (8),     ``core``
                               ``g_path[P].parser_reset_bridge`` (8,
                               3 copies),
                               ``g_link[L].link_reset_bridge`` (4,
                               5 copies)
=============================  =======================================  ==========

Each link controller's bridge gives five copies: one for the controller's own logic, one each
for its frame builder, cookie engine and pending table, and one for the lookup engine's requester
reset of that link. With a single register, the frame builder's reset was the launch of the worst
``core`` path in two placements of the 80 % netlist, crossing 60 columns to the splice request
registers (run record *Block RAM anchors at 80 %*).

Each port parser has a bridge of its own, because the path bridge also serves the port's slices
and arbiter, and the placement of commit a8e21e4 put it 76 tiles from the parser, at the head of
the worst ``core`` path. Its copies reset the parse and decision logic, the egress, and the
parser's ready register, which the third copy clears asynchronously. So no reset net lies in the
ready and take logic, and the port is still not ready in the first cycle of a reset. The ready
register is released at the first edge after the copies, a full cycle after they change, on a net
inside the parser.

The reset synchronizers that cross domains (``rx_reset_sync``, ``rx_monitor_reset_sync`` and
``tx_event_reset_sync`` of ``rgmii_port``) take a ``core`` bridge copy as their asynchronous
input and are listed with the crossings below.

Clock-domain crossings
----------------------

Every crossing is bounded by the routed delay of its paths, which nextpnr reports in its timing
report and ``flow/timing_report.py`` checks against the table below. The table has one row for
each directed pair of domains that has a crossing: source, destination, mechanism, and the bound
in nanoseconds. ``rx*`` stands for each of ``rx0`` to ``rx7``.

::

    rx*            core           gray-pointer FIFO, two-flop level and toggle synchronizers   8.0
    core           rx*            gray-pointer FIFO, reset exchange, reset synchronizer        8.0
    core           tx             gray-pointer FIFO, two-flop level and reset synchronizers    8.0
    tx             core           gray-pointer FIFO, two-flop level and toggle synchronizers   8.0
    core           sram           gray-pointer FIFO                                            7.5
    sram           core           gray-pointer FIFO, two-flop level synchronizer               7.5
    sram_capture   sram           fixed-phase register transfer in one PLL                     5.6

The bounds are derived as follows.

* A Gray-coded pointer changes one bit a write. Two successive changes are one source period
  apart, and the destination must never see a later bit change before an earlier one, so the skew
  between the pointer bits must stay under one source period. The pointer must also settle within
  one destination period to keep the synchronizer's latency. The bound is therefore the smaller of
  the two periods: 8.0 ns between an RX domain or ``tx`` and ``core``, and 7.5 ns between
  ``sram`` and ``core``. The FIFO's storage is written on the source clock and read on the
  destination clock, and the same bound keeps a word's data ahead of the pointer that announces
  it, which takes at least two destination edges to cross.
* A two-flop level synchronizer (``sync_bit``, the reset exchange of a FIFO, the toggle of
  ``pulse_sync``) needs its input to arrive within one destination period, so its bound is the
  destination period: 11.1 ns into ``core``, 8.0 ns into ``rxN`` and ``tx``. A reset
  synchronizer's asynchronous input has the same bound for its release. Where a pair of domains
  has both a FIFO and a synchronizer, the row takes the smaller bound.
* The capture copy of ``sram`` is 1.875 ns later than ``sram``, so a path from a capture register
  to an ``sram`` register has 7.5 − 1.875 = 5.625 ns until the next ``sram`` edge, rounded down to
  5.6 ns.

A toggle synchronizer passes one pulse for each source pulse only when pulses are at least two
destination and two source cycles apart. The MAC events that use it come at most once a frame, 84
byte times or more apart, far beyond that. The divided RX clock changes every four RXC cycles,
32 ns, so ``core`` samples each level at least twice.

Crossing instances
~~~~~~~~~~~~~~~~~~

=============================  ======================================  ===================  ======================================
Module (instances)             Instance                                Crossing             Carries
=============================  ======================================  ===================  ======================================
``rgmii_port`` (8)             ``rx_fifo`` (``async_fifo``)            ``rxN`` to ``core``  lane words, write pointer; read
                                                                       and back             pointer and reset exchange back
``rgmii_port`` (8)             ``tx_fifo`` (``async_fifo``)            ``core`` to ``tx``   lane words, write pointer; read
                                                                       and back             pointer and reset exchange back
``rgmii_port`` (8)             ``rx_clock_check.divided_crossing``     ``rxN`` to ``core``  RXC divided by eight
                               (``sync_bit``)
``rgmii_port`` (8)             ``rx_reset_sync`` (``reset_sync``)      ``core`` to ``rxN``  request to reset the RX domain
``rgmii_port`` (8)             ``rx_monitor_reset_sync``               ``core`` to ``rxN``  ``core`` reset to the RXC divider
                               (``reset_sync``)
``rgmii_port`` (8)             ``backlog_crossing`` (``sync_bit``)     ``core`` to ``tx``   TX FIFO above its gap level
``rgmii_port`` (8)             ``tx_event_reset_sync``                 ``core`` to ``tx``   ``core`` reset to the TX event toggles
                               (``reset_sync``)
``rgmii_port`` (8)             ``tx_reset_crossing`` (``sync_bit``)    ``tx`` to ``core``   ``tx`` reset
``rgmii_port`` (8)             ``rx_frame_crossing``,                  ``rxN`` to ``core``  RX frame, FCS error and overflow
                               ``rx_fcs_crossing``,                                         events
                               ``rx_overflow_crossing``
                               (``pulse_sync``)
``rgmii_port`` (8)             ``tx_frame_crossing``,                  ``tx`` to ``core``   TX frame, underrun and shortened
                               ``tx_underrun_crossing``,                                    gap events
                               ``tx_gap_crossing`` (``pulse_sync``)
``zbt_controller`` (2)         ``request_fifo`` (``async_fifo``)       ``core`` to          requests; read pointer and reset
                                                                       ``sram`` and back    exchange back
``zbt_controller`` (2)         ``response_fifo`` (``async_fifo``)      ``sram`` to          read data; read pointer and reset
                                                                       ``core`` and back    exchange back
``zbt_controller`` (2)         ``sram_reset_sync`` (``sync_bit``)      ``sram`` to          ``sram`` reset
                                                                       ``core``
``zbt_controller`` (2)         ``dq_captured`` to ``dq_read``          ``sram_capture``     SRAM read data
                                                                       to ``sram``
``async_fifo`` (every FIFO)    ``write_side_reset``,                   both ways            reset request and acknowledge,
                               ``read_side_reset``                                          two flip-flops each
                               (``async_fifo_reset_side``)
=============================  ======================================  ===================  ======================================

Asynchronous inputs
~~~~~~~~~~~~~~~~~~~

Some inputs come from no clock of the design and enter ``core`` through a two-flop synchronizer
(``sync_bit``). They have no crossing bound. nextpnr reports their paths with an ``<async>`` start
point, and the timing script lists them apart and has no row for them.

============================  ==============================================  ======================================
Module                        Instance                                        Input
============================  ==============================================  ======================================
``clock_reset``               ``tx_locked_sync``, ``core_locked_sync``,       PLL lock outputs, for STATUS and
                              ``sram_locked_sync``                            IRQ_STATUS
``clock_reset``               reset release chains                            PLL lock and ``system_reset_n``,
                                                                              asserting each reset asynchronously
``spi_slave``                 ``sck_sync``, ``cs_sync``, ``mosi_sync``        SPI pins, oversampled in ``core``
``link_monitor``              ``g_input[P].interrupt_sync`` (8)               ``phy_interrupt_n``, one a port
``mdio_master`` (2)           ``mdio_sync``                                   MDIO input of each bus, as seen at
                                                                              the end of the MDC low half, about
                                                                              420 ns after the previous rising
                                                                              edge and past the PHY's 300 ns
                                                                              output delay
============================  ==============================================  ======================================

The link monitor also passes each port's RX clock status through a two-flop synchronizer
(``g_input[P].rx_ok_sync``). That status is already a ``core`` signal, made by the RX clock check
from the synchronized divided clock, so the synchronizer only adds two cycles and its paths are
ordinary ``core`` paths. The ``sram`` reset reaches ``core`` through ``sram_reset_sync`` in each
SRAM controller, listed with the crossings above.

What was checked
~~~~~~~~~~~~~~~~

The domain table and the crossing table above were read by ``clock_targets`` and
``crossing_bounds`` of ``flow/timing_report.py``, which returned the thirteen clocks and exactly
the seven crossing rows. The script's names for nextpnr's clock nets were checked on a routed
probe of the shell with all thirteen clocks on their pins (run record *Pin and timing checks held
to the required figures*). The crossing instances and the reset bridges were found by
searching the RTL for ``async_fifo``, ``sync_bit``, ``pulse_sync`` and ``reset_sync`` instances
and for registers clocked by ``sram_capture_clk``. The transfer from the capture registers to
``sram`` routed in 1.15 ns against its 5.6 ns bound in the SRAM controller's out-of-context run.
The full IPv4 top level of commits 338208c and 16b5c46 routed with every crossing inside its
bound (run records *Committed flow routed: regions after packing, router1* and *Regions for the
parsers and link controllers, and the tree of 16b5c46 routed*). No later tree has been routed.

RGMII timing
------------

Every RGMII port samples RX_CTL and RXD[3:0] in IDDRX1F registers clocked by the port's RXC. RXC
enters on a PCLKT or GR_PCLK pin and nextpnr promotes it to the primary clock network, so it
reaches the IOLOGIC through a DCC, the centre switch, a spine and a row tap. Each data pad feeds
its IDDR through a user-defined input delay (DELAYG) of 40 steps, derived below. On transmit, TXD and TX_CTL leave from
ODDRX1F registers on ``tx`` and TXC from an ODDRX1F on the ``tx`` 90° copy, which drives a one on
the rising and a zero on the falling edge. The PHY must therefore run with its own RX clock delay
on, so that it centres RXD on RXC, and with its TX clock delay off, because the FPGA already
delays TXC by a quarter cycle.

Routed delays
~~~~~~~~~~~~~

``make io-timing`` builds a probe top level (``flow/io_probe.sv``) with ``clock_reset`` and ports
0 and 4 on their pins, bridged to each other in ``core`` so that nothing is trimmed. It is placed
and routed with the pin plan's lines for its ports, and ``flow/io_timing.py`` reads the routed
delays through nextpnr's Python API after routing. The script then checks its own delays against
every routed hop of nextpnr's critical-path report, which fixes the unit as picoseconds, and adds
the I/O cell figures from the device timing database of the Trellis installation (speed grade 8).
nextpnr does not apply those cell figures. It times neither the pad to IDDR nor the ODDR to pad
connection, and it counts a global net and its DCC as zero delay, so the script also sums the pip
delays along each routed clock branch. The run fails when a pad, its IOLOGIC register or its
clock source is not where the design puts it.

The table gives what each figure includes. All delays are in picoseconds.

====================================  =================================  ==========================
Delay                                 Source                             In the budget
====================================  =================================  ==========================
Data pad to IDDR D                    routed pips                        yes
RXC pad to DCC                        routed pips                        yes
DCC to IDDR or ODDR clock             routed pips, 50 a pip, which       yes, as the pip sum
                                      nextpnr's timer counts as zero
DCC cell, true insertion delay of     not modelled by any tool here      no, left to the margin
the primary clock tree
LVCMOS25 input buffer (826 to 876)    device database                    cancels between RXC and
                                                                         data
LVCMOS25 output buffer (1736 to       device database                    cancels between TXC and
1766), ODDRX1F clock to out (739                                         TXD
to 743)
IDDRX1F setup 305, hold 197           device database                    yes
Package, board, PLL phase error,      none                               no
jitter, duty cycle
====================================  =================================  ==========================

Ports 0 and 4 gave the same figures on every pin, with seeds 1 and 2, before the input delay
was added (run record *RGMII pin timing from routed delays*). The delay element adds no routed
delay of its own to the table.

===========================================  =======
Path                                         Delay
===========================================  =======
RXD or RX_CTL pad to IDDR D                  50
RXC pad to DCC                               250
DCC to IDDR clock, six pips                  300
RXC later than data at the IDDR (skew)       500
tx PLL to ODDR clock, CLKOP and CLKOS alike  450
ODDR to pad                                  100
TXC later than TXD at the pins               2000
===========================================  =======

Receive budget
~~~~~~~~~~~~~~

A PHY with its RX clock delay on presents each data bit valid from 1.0 ns before to 1.0 ns after
each RXC edge at the FPGA pins. These are the receiver setup and hold figures of the RGMII
specification, version 2.0, and they are assumed figures: the requirements name no PHY. Since RXC
arrives at the IDDR 500 ps after the data, the setup slack is 1000 + 500 − 305 = 1195 ps and the
hold slack is 1000 − 500 − 197 = 303 ps.

=================================================  ===========  =============================
Figure                                             Value (ps)   Source
=================================================  ===========  =============================
Data valid before the RXC edge at the pins         1000         RGMII 2.0 receiver setup,
                                                                assumed
Data valid after the RXC edge at the pins          1000         RGMII 2.0 receiver hold,
                                                                assumed
IDDRX1F setup, hold                                305, 197     device database
RXC later than data at the IDDR                    500          routed delays
Setup slack                                        1195
Hold slack                                         303
=================================================  ===========  =============================

Without an input delay, the 303 ps of hold slack would be all the room left for the clock delay
that no tool here models: the DCC cell and whatever the primary tree adds beyond nextpnr's 50 ps
a pip. Call that delay X. The receiver would work only while X stays below 303 ps, which we
cannot show.

RX_CTL and each RXD therefore pass a user-defined DELAYG with ``DEL_VALUE`` 40
(``RX_DELAY_STEPS`` of ``rgmii_port``), which is 1.0 ns at an assumed 25 ps a step. With n steps
the receiver tolerates X from 25n − 1195 to 25n + 303 ps, so 40 steps cover any X from 0 to
1303 ps and keep 195 ps of setup slack for the element's own delay at zero steps, which is not
known either. ``make io-timing`` on the built port gives 195 ps of setup and 1303 ps of hold
slack from the modelled delays. The budget is met only if the unmodelled clock delay lies in
that range, which cannot be shown with the tools here. The factory-set modes of DELAYG, such as ``SCLK_CENTERED``, cannot be used: nextpnr and
the Trellis database on this machine accept the parameter without a warning and configure a
delay of zero. Other clocking is not needed. Eight RX clocks cannot each have a PLL, and the
edge clocks serve the IDDRX2F registers, which this interface does not use.

Transmit budget
~~~~~~~~~~~~~~~

TXC leaves 2.0 ns after TXD and TX_CTL, and the routed clock branches of ``tx`` and its 90°
copy are equal, so at the pins each data bit is valid from 2.0 ns before to 2.0 ns after each TXC
edge. An RGMII transmitter that delays its own clock must give at least 1.2 ns of setup and of
hold (RGMII 2.0 transmitter figures, assumed), so each side keeps 800 ps. That margin must
cover the phase error between CLKOS and CLKOP, the mismatch of their DCCs and trees, jitter,
duty-cycle distortion of the output buffers and the board skew, none of which is modelled. The
PHY then needs its receiver's 1.0 ns of setup and hold (RGMII 2.0, assumed), which leaves 200 ps
a side for board skew between TXC and TXD.

What is not checked
~~~~~~~~~~~~~~~~~~~

Only ports 0 and 4 were probed, in a probe with five global clocks instead of the full design's
thirteen. The full design has not routed, so its own RGMII delays are unmeasured. The DCC and
primary tree insertion, the DELAYG step and intrinsic delay, the PLL phase error and every
package and board delay are assumed or left to the margins above, and no PHY or board is named.
