.. ===========================================================================
.. plan.rst : design plan, floorplan and clocking of lsi
.. ===========================================================================

=============================
Goldeye-LSI Design Plan
=============================

1 Design
========

``lsi`` is the lockstep interference isolator of a three-pair delayed-lockstep
MCU. It is hardened flat as one level in IHP SG13G2 at 133.3 MHz (7.5 ns). Each
main core reaches the shared flash, SRAM and peripheral bridge only through the
block, and only in its own arbitration slots. Every core cycle the bus activity
of each pair is written to a delay line, read back at the pair's lag, replayed
to the checker core over its link and compared with the checker's own request.
The behaviour at the ports and registers is stated in the Goldeye-LSI Interface
Specification. This plan gives the implementation behind it and derives its
main sizes and margins.

All figures in this document are derived from the PDK's Liberty and LEF views
and from the cell estimate of section 7. None is a measured result. Measured
figures are kept in the run records under ``runs/``.

1.1 Units
---------

The block contains the units listed below. Module names are fixed, because
scripts, constraints and the sign-off limits find cells by them.

================== =============== ====== =================== ================================================
Unit               Module          Copies Clock               Function
================== =============== ====== =================== ================================================
Receive front end  ``link_rx``     3      rx_clkN             Captures the request and lane parity, checks parity
Elastic buffer     ``link_eb``     3      rx_clkN, core_clk   EB_DEPTH entries of 84 bits, Gray pointers
Transmit buffer    ``link_tx``     3      core_clk, rx_clkN   Fixed-latency response transfer, echoed clock
Main-core port     ``mc_port``     3      core_clk            AHB-Lite slave, registered both ways
Recorder           ``pair_rec``    3      core_clk            Builds the 80-bit record of each cycle
Delay line         ``pair_dline``  3      core_clk            ECC encode, three SRAMs, read at the lag, decode
Compare queue      ``pair_cmpq``   3      core_clk            16 replayed records awaiting their request
Comparator         ``pair_cmp``    3      core_clk            Start of trace, masked compare, link faults
Slot arbiter       ``xbar_arb``    1      core_clk            Three 32-entry slot tables, one-cycle grant
Crossbar           ``xbar``        1      core_clk            3x3 AHB-Lite with registered target ports
DMA pipeline       ``dma_pipe``    1      core_clk            Two register stages per 144-bit bus, no reset
Control port       ``ctl_regs``    1      hclk, core_clk      Configuration, status and shadow slot tables
SRAM wrapper       ``sram_2p``     9      core_clk            RM_IHPSG13_2P_256x32_c2_bm_bist
Clock gate         ``cg_cell``     many   any                 sg13g2_slgcp_1 with test enable on scan_en
Synchronizer       ``sync_2ff``    many   any                 Two-flop synchronizer
Test clock mux     ``clk_tmux``    4      any                 Puts hclk and rx_clkN domains on core_clk in test
Reset synchronizer ``rst_sync``    many   any                 Asynchronous assert, synchronous release
================== =============== ====== =================== ================================================

2 Data flow
===========

2.1 Recording and the delay line
--------------------------------

``mc_port`` registers the main core's address phase and drives its response
from registers. Because these fields leave ``mc_port`` in different cycles,
``pair_rec`` delays each one to the stage of the latest, so that the record of
cycle t holds exactly what the core drove and saw in cycle t. The record layout
and the rule that makes a cycle a write data-phase cycle are in the Goldeye-LSI
Interface Specification, section 6. The grant bit is the last to arrive, two
cycles after the address phase.

``pair_dline`` stores the 80-bit record, its write data-phase bit from
``pair_rec`` and bits 6:0 of the write address as the 88 data bits of one
SEC-DED codeword, stored as bits 32k+31:32k in macro k of the pair. Bit 7 of the
address enters only the check bits, with a column of weight 7 that no stored
bit has. A read at an address that differs in bit 7 then gives a syndrome that
matches no column, and with one more bit in error an even one, so it stays
uncorrectable with no stored bit spent on it. Storing the write data-phase bit
keeps the replay and compare of each record independent of every other record,
so an uncorrectable record affects its own response only. The write address advances every cycle. The read address trails
it by L minus the depth of the read pipeline, so the corrected response of
cycle t is presented to ``link_tx`` in cycle t + L - D_TX (D_TX is 4). The two
addresses differ by at least 5 and at most 240, so they never meet and no entry
is read before it is written. Each DOUT bit goes straight into a flip-flop at
the macro pin, and decoding starts in the next cycle.

2.2 Transmit buffer
-------------------

rx_clkN has the frequency of core_clk and an unknown phase. ``link_tx`` is
therefore a fixed-latency buffer of TX_DEPTH (8) entries. When both sides of
the link leave reset, the rx side measures the phase once through the
synchronized write pointer and starts its read pointer a fixed distance behind.
From then on it reads one word on every rx_clkN edge with no empty check. A word
written at the end of core cycle x departs on the rx_clkN edge in core cycle
x + D_TX. The pointer distance is still watched through synchronizers, and a
drift of more than one entry is reported as TX_DRIFT. The response has no idle
code, so this is the only way to keep the departure exactly one lag after the
main core saw the response.

2.3 Replay and compare
----------------------

The response that enters ``link_tx`` also enters ``pair_cmpq`` as a 78-bit entry
(address-phase fields, data word and the write data-phase bit), from the first
record of the trace whose HTRANS is not IDLE. The checker's requests arrive
through ``link_rx`` and ``link_eb``, and ``pair_cmp`` compares each one with the
head of the queue. ``link_eb`` is read as soon as a word is visible, so its
occupancy stays near the synchronizer latency and EB_DEPTH is slack for
start-up and phase wander. The start-of-trace rule, the compared fields and the
link faults are in the Goldeye-LSI Interface Specification, section 9.

2.4 Arbiter and crossbar
------------------------

One 5-bit slot counter indexes three 32-entry tables, one per target. A request
registered in ``mc_port`` is granted in the next cycle into a register, only in
a slot that names its core and only when the target is ready. Each table has a
shadow copy in ``ctl_regs`` that is swapped in whole at the first wrap after a
commit, and refuses writes while its commit is pending. The
crossbar issues every beat at the target port as NONSEQ SINGLE with its own
address, because the beats of one burst reach the target several cycles apart.

2.5 DMA pipeline
----------------

``dma_pipe`` carries dma_wr_i north to south and dma_rd_i south to north, each
through exactly two core_clk registers. It has no reset, so the two-cycle
latency holds through a core reset. Each bus has its first stage near the edge
where it enters and its second near the edge where it leaves.

3 Clocks, modes and resets
==========================

3.1 Clocks
----------

The clocks are listed below with their SDC names and the tree targets that the
implementation must meet at both the slow and fast corners.

========== =============== ============ ====================================== ==============================
Clock      Pin             Period       Relation                               Tree target
========== =============== ============ ====================================== ==============================
core_clk   north           7.5 ns       Main clock                             Insertion 2.7 ns, skew 0.6 ns
                                        (40 ns in ``shift``)
hclk       north           15 ns        Synchronous 1:2, edge-aligned          Balanced to core_clk insertion
rx_clkN    west, band N    7.5 ns       Asynchronous to core_clk and each      Insertion 1.2 ns, spread 0.2 ns
                                        other                                  per lane and 0.5 ns per link
tx_clkN    west, band N    7.5 ns       Generated on the output port from      Window of section 5.4
                                        rx_clkN through a clock gate
========== =============== ============ ====================================== ==============================

Paths between hclk and core_clk are timed as synchronous with no exception,
which is why the hclk tree is balanced to core_clk's insertion. The macros'
clock pins are placed 0.3 ns ahead of the registers around them, on purpose
(section 5.1). The macros' clock pins are core_clk sinks, so this lead counts
inside the 0.6 ns skew target together with the registers' own spread.

3.2 Modes
---------

There are two modes, ``func`` and ``shift``. In ``shift`` test_mode is 1, every
``clk_tmux`` puts the hclk and rx_clkN domains on core_clk at 25 MHz, every
``rst_sync`` passes its raw reset pin, and every ``cg_cell`` is enabled by
scan_en. Every register is then on one clock, and a pattern being shifted
cannot reset a domain or stop a gated register. Where a chain changes from one
clock tree to another (rx_clkN, hclk and core_clk branches), a lockup latch
(sg13g2_dllrq_1) is inserted. No chain ends on the first stage of a
synchronizer. Every flip-flop is sg13g2_sdfrbpq_1, and the eight chains run
from scan_in[i] to scan_out[i].

3.3 Resets
----------

Each domain has its own active-low reset (core_rst_n, hrst_n and rx_rst_nN),
asserted asynchronously and released through a ``rst_sync`` on its own clock. A
FIFO that spans two domains (``link_eb``, ``link_tx``) is held in reset while
either side's reset is asserted. The rx side of link N is reset by
rx_rst_nN and core_rst_n together, synchronized to rx_clkN, and its core side by
the same two, synchronized to core_clk. Two units need care in a core reset. A
target port with an open data phase keeps its address, control and write data
until the target's HREADY and only then drives IDLE, because the targets are not
in this block's reset. For the same reason every register that loads a target
port changes only on a clock edge. The ``mc_port`` request state, the arbiter
and the target ports take a synchronous copy of core_rst_n from ``rst_sync``
(one more register that samples its first stage), and the control port's
configuration, shadow tables and commits a synchronous copy of hrst_n. A grant
made in the cycle in which the pin falls therefore completes whole, and none
follows. ``dma_pipe`` has no reset. What every port shows during
each reset and after it is in the Goldeye-LSI Interface Specification,
section 3.

3.4 Clock-domain crossings
--------------------------

Crossings between rx_clkN and core_clk are of four kinds only: Gray pointers
through ``sync_2ff``, FIFO words qualified by a synchronized pointer, two-flop
synchronizers of single events (toggle synchronizers for pulses), and reset
synchronizers. Each crossing is bounded by set_max_delay -ignore_clock_latency
of 7.5 ns with set_false_path -hold.

EB_DEPTH may be any of 6 to 10, so the pointers use a cyclic Gray sequence of
2 x EB_DEPTH codes taken symmetrically from the middle of a reflected Gray
code. Exactly one bit changes at every step, the wrap included. A plain
reflected counter of 12 or 20 states changes three bits at its wrap, which would
let the reader see a false occupancy.

4 Floorplan
===========

4.1 Core area
-------------

The core is a 1.25 to 1 rectangle whose area is the standard-cell area plus the
macro area, divided by the utilization of 52%. The cell area is counted with
scan flip-flops and with 15 to 20% added for the clock trees and repair. The
derivation from the estimate of section 7 is shown below.

=============================================== ========= ======================
Item                                            Count     Area (um2)
=============================================== ========= ======================
Scan flip-flops, sg13g2_sdfrbpq_1 at 63.5 um2   10,100    641,400
Other cells, about 11.6 um2 on average          18,000    209,000
Clock trees and repair, 15 to 20%                         128,000 to 170,000
Standard cells in all                                     about 1,000,000
SRAM macros, 702.83 x 136.97 um                 9         866,400
Placed area                                               about 1,866,400
Core area at 52%                                          about 3,589,000
=============================================== ========= ======================

A 1.25 to 1 rectangle of 3.59 mm2 is 2,118 by 1,695 um. Rounded to whole sites
and rows the core is 2,120 by 1,696 um, at 51.9% utilization. The core is sized
again from the first synthesis by the same rule.

4.2 Bands and channels
----------------------

The core is cut into three horizontal bands, one per pair with pair 0 at the
north, and a south band of 300 um for the arbiter and crossbar. Each pair band
is therefore (1,696 - 300) / 3 = 465 um tall. Its height is filled as shown
below, from north to south.

================================ =========== ===================================
Row                              Height (um) Contents
================================ =========== ===================================
Halo on the upper macros' backs  20
Upper row                        137         Two macros in R0, pins facing down
Pin halo                         10
Logic channel                    131         Registers at the DOUT pins, logic
Pin halo                         10
Lower row                        137         Third macro in MX, pins facing up
Halo on the lower macro's back   20
Band                             465
================================ =========== ===================================

From west to east a band holds a west strip of 200 um, a macro with 10 um side
halos (723 um), the DMA channel, a second macro with its halos (723 um) and an
east strip of 150 um. The DMA channel takes the width that remains, so it is
2,120 - 200 - 2 x 723 - 150 = 324 um wide.

The DMA channel needs at least 240 um. Its 288 DMA wires run on Metal2 and
Metal4, whose tracks are at a 0.42 um pitch. At 240 um each layer has 571
tracks, or 543 after the PDK's 5% routing adjustment, so the DMA wires take 27%
of the two layers and leave room for the core_clk trunk and the channel's own
cells. Each end of the channel holds one stage of each bus, 288 flip-flops of
18,300 um2. At the region ceiling of 65% that needs 28,100 um2, which is 117 um
of the channel's length at 240 um and 87 um at 324 um. The 288 north DMA pins
fit the channel's mouth at about 1.1 um each.

4.3 Regions
-----------

Each unit is guided to one region, and each region is held under about 65% of
its area before the clock tree. rx-domain logic never crosses the DMA channel.
The table below gives the regions of one band and the south band, with the
utilization derived from the estimate of section 7.

==================================== ============ =================================================== ===========
Region                               Area (um2)   Holds                                               Derived
==================================== ============ =================================================== ===========
West strip                           93,000       ``link_rx``, EB storage and write side, the         57%
                                                  transmit flip-flops and the tx_clkN gate
Logic channel, west of DMA           95,100       DOUT registers, ECC decode, EB read side,           62%
                                                  ``link_tx`` FIFO, ``pair_cmp``
Channel and lower row, east of DMA   215,800      ``pair_cmpq``, ``pair_rec``, ECC encode and the     54%
                                                  write registers
East strip, bands 1 and 2            69,750       ``mc_port`` and the flag registers                  15%
East strip, band 0                   69,750       ``mc_port``, flag registers and ``ctl_regs``        about 120%
DMA channel                          150,700      ``dma_pipe`` stages at the ends, core_clk trunk     12% at an end
South band, east of DMA              261,900      ``xbar_arb``, ``xbar``                              24%
==================================== ============ =================================================== ===========

Two results need attention. The EB read multiplexer is in the logic channel, so
672 storage outputs of each link cross the west macro. Over the macros only
Metal5 is free (285 tracks over each macro), and the logic channel adds Metal3
and Metal5 (about 270 tracks each). With the halo rows the crossing takes more than
half of the horizontal tracks west of the DMA channel. Placing the multiplexer in the west
strip instead would send only 84 wires east, but it raises the strip to about
66%. The choice is made from the global route overflow of the first placement.

By this estimate ``ctl_regs`` (800 flip-flops, 2,800 cells) does not fit band
0's east strip, whose whole area at 65% is 45,300 um2 against 74,000 um2 for
``ctl_regs`` alone. The south band east of the DMA channel would hold it at
about 52%, with its pins kept at the north opening of the east strip and about
85 control-port wires running down the strip. The control port's internal
budget (section 5.5 and the Goldeye-LSI Integration Notes, section 4) allows
that length. The region of ``ctl_regs`` is open until the first synthesis gives
its real size.

A main-core port's read data passes gates that also take the port's load
select. Left to the placer, they stood near the target pins, so in R22 main
core 0's select crossed the die to them and the gated data crossed it back.
The gates whose every load is a port's ``hrdata_q`` (or another such gate) are
therefore set at those registers after global placement, and the target data
crosses the die once.

4.4 Pins
--------

Pins stand on the edge that faces the units they serve. The checker links are
on the west edge level with their band, and the main-core ports and flags are
on the east edge level with their band. The target ports are on the south edge
east of the DMA channel. The control port, clocks, resets and test pins are on
the north edge. dma_wr_i and dma_rd_o enter and leave north in the DMA channel,
and dma_wr_o and dma_rd_i leave and enter south in it. North pins stand only at
the openings (the west strip, the DMA channel and the east strip), because the
backs of the upper macros leave no room for escapes. Vertical pins use Metal2
and Metal4, and side pins use Metal3.

4.5 Macros and power grid
-------------------------

The macros keep a halo of 20 um on their backs and 10 um on their ends and pin
sides, and their pin sides face the logic channel. The macros block Metal1 to
Metal4, so west-to-east signals cross them on Metal5 or run along the channel.
Signals are routed on Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and
Metal5 straps cross each macro's upright Metal4 supply pins (VDD!, VDDARRAY! and
VSS!). VDDARRAY! is joined to VDD. The block's supply pins are its TopMetal1
straps, and TopMetal2 is left to the chip. Static IR drop is at most 3% on each
rail.

5 Timing budgets
================

Budgets are taken at the slow corner (1.08 V, 125 C) with 5% OCV on cells and
nets, 0.2 ns setup and 0.05 ns hold uncertainty. Hold is also met at the fast
corner. Cell delays below are read from the PDK's Liberty tables at a clock slew
of about 0.17 ns and a light load.

5.1 SRAM read
-------------

The macro's clock-to-DOUT is 5.25 to 5.57 ns at the slow corner. The read
budget from the macro clock to the DOUT register is derived below.

========================================================= ==========
Term                                                      ns
========================================================= ==========
Period                                                    7.50
Clock-to-DOUT, 5.32 ns with 5% OCV                        -5.59
Setup of sg13g2_sdfrbpq_1 at DOUT slew                    -0.34
Setup uncertainty                                         -0.20
Left for the DOUT wire and the clock's own OCV            1.37
Macro clocked early                                       +0.30
Read budget                                               1.67
========================================================= ==========

The DOUT register sits at its pin, so the wire takes a few picoseconds. With
about 1 ns of separate clock path on each side, OCV takes about 0.1 ns, which
leaves about 1.5 ns of slack. At the worst DOUT delay of 5.57 ns the slack is
about 1.3 ns. Logic between DOUT and its register would be paid from this
margin, which is why there is none.

5.2 SRAM write and input hold
-----------------------------

The macro's input hold is 0.85 to 0.98 ns at the slow corner, against a
clock-to-Q of about 0.35 ns. About 470 macro inputs switch (address, data and
enables of nine macros), and closing each with delay cells would take about 940
of them. An early macro clock removes part of this, but the lead counts inside
the core_clk skew target of 0.6 ns, and the registers spread by about 0.3 ns,
so the lead is 0.3 ns. With 5% OCV the input arrives after 0.35 x 0.95 =
0.33 ns, and the macro requires 0.98 - 0.3 + 0.05 = 0.73 ns at the slow corner,
so each switching input needs about 0.4 ns of delay, one delay cell
(sg13g2_dlygate4sd3_1, about 16 um2). About 470 such cells take about
7,700 um2, which the outline's 52% allows for. At the fast corner the hold is
at most 0.35 ns and the lead shrinks to about 0.15 ns, so the same cells cover
it. The write side pays for the lead. Its setup constraint is negative (-0.74
to -0.20 ns), so a write path has about 7.5 - 0.3 - 0.2 - 0.49 - 0.4 + 0.20 =
6.3 ns with its delay cell, enough to cross the DMA channel to the west macros.

Hold repair after the tree works on placement estimates, and release 2.0's
baseline (run R12) showed them hopeful in two places. The express lines and
the trunk, estimated with the platform's clock wire values, reached their
taps 0.1 to 0.2 ns sooner once routed at the fast corner, since the router
takes them on Metal4 and Metal5, so registers behind an express line were
clocked earlier than estimated. And an SRAM data input's library hold time
grows as its edge sharpens: one input's transition fell from 0.32 ns
estimated to 0.15 ns routed, and its hold time rose from 0.76 to 0.92 ns at
the slow corner. After routing, 479 endpoints were below the repair stage's
hold margin and the incremental route could not take their delay cells. The
tree stage therefore leaves the transmit paths out of its repair (their
misses, which no repair may mend, had stopped hold repair early), and repairs
hold with clock wires estimated on Metal4's values, with 0.20 ns of hold
uncertainty at the SRAM clock pins in place of core_clk's 0.05 ns, to a
margin of 0.10 ns. The estimate is restored after the repair. This puts about
1,200 delay cells in at the tree, where global routing places their wires.
Setup repair at the tree can leave runs of its own buffers in series, each
driving only the next (six buf_1 in a row after main core 0's load select in
trial R23a), so all but the last buffer of each run are taken out and the
repair runs again before hold is repaired.

5.3 Request capture
-------------------

The checker's request is valid from 2.2 ns before to 2.2 ns after each rx_clkN
edge at the pins, so the input delay is 2.2 ns minimum and 5.3 ns maximum
against the pin. With an insertion I at the capture registers, the margins are
derived as follows.

========== ============================================== ================================
Check      Budget                                         With I from 0.7 to 1.2 ns
========== ============================================== ================================
Setup      7.5 - 5.3 + 0.95 I - 0.2, for path and setup   2.67 ns at I = 0.7 ns
Hold       2.2 - 1.05 I - 0.05, plus path and less hold    0.89 ns at I = 1.2 ns
========== ============================================== ================================

The setup side is loose. The hold side sets the ceiling on insertion, so the
rx_clkN trees are kept short and matched: 1.2 ns insertion, 0.2 ns spread across
a lane and 0.5 ns across a link, at both corners. The capture registers need no
hold repair within these limits.

5.4 Transmit window
-------------------

Every tx_dataN bit must leave within 0.4 ns of tx_clkN at the pins. Let D be
the data path from the rx_clkN pin through the transmit flip-flop to its pin,
and C the echoed clock's path from the rx_clkN pin to the tx_clkN pin. With 5%
OCV and no credit for common buffers, because the clock is itself the data, the
two checks are:

* setup side, 1.05 D - 0.95 C <= 0.4 - 0.2
* hold side, 0.95 D - 1.05 C >= -0.4 + 0.05

A path of 1.2 ns alone costs 0.12 ns of the 0.2 ns on the setup side, so D and
C are kept short. The 36 transmit flip-flops and the tx_clkN gate share one
branch right after ``clk_tmux``, at the pins, with an insertion of about 0.7 ns
and a spread of about 0.05 ns. The two paths at the slow corner are then as
below.

=========================================== ========== ==========
Segment                                     D (ns)     C (ns)
=========================================== ========== ==========
Common branch from the rx_clkN pin          0.70       0.70
sg13g2_sdfrbpq_1 clock-to-Q                 0.47
sg13g2_slgcp_1 CLK to GCLK                             0.29
Echo delay after the gate                              0.20
Output buffer to the pin                    0.19       0.19
Total                                       1.36       1.38
=========================================== ========== ==========

The clock gate is about 0.18 ns faster than the flip-flops' clock-to-Q. Without
an echo delay the setup side comes to 0.31 ns against 0.2 ns, so the echo path
needs between 0.11 and 0.38 ns more at the slow corner. With 0.2 ns the setup
side is 0.12 ns (0.08 ns margin) and the hold side -0.16 ns (0.19 ns margin). At
the fast corner every segment is about half as long, which gives margins of
about 0.14 ns and 0.27 ns. Both sides are checked at both corners, by the
sign-off's output timing and by the skew report.

5.5 core_clk tree and port registers
------------------------------------

core_clk has at most 2.7 ns of insertion and 0.6 ns of skew at both corners,
the SRAM clock pins included. Port budgets count from the mean clock arrival at
the registers, so the insertion does not shorten them, but every register on a
port path must sit close to that mean. The internal share of each port budget
is given in the Goldeye-LSI Integration Notes, section 4.

The macros close Metal1 to Metal4, and TopMetal1 carries the supply, so no
signal can run north to south across a macro row. A tree built without regard
to them (R05) put branches over the macros, whose wires then detoured round
the rows at up to three times their length, and its insertion reached 3.3 ns.
The tree is therefore built on a trunk that follows the channels:

- a spine of buffers down the DMA channel from the core_clk pin, one at each
  band's channel and one in the south band;
- a rib along each band's channel between its macro rows, and one across the
  south band, with a buffer every 500 um;
- taps every 270 um along each rib, each the root of a short tree built by the
  tree builder over the registers nearest to it;
- clock gates on taps of their own, fed by express lines from the pin that pass
  no other load, because a gated branch is about 0.6 ns deeper than a register
  branch.

Each tap is then delayed by buffers ahead of its root until the mean arrival of
its registers reaches that of the latest tap. The SRAM clock pins and the test
inputs of the clock muxes hang on the trunk at the arrival they need.

The balance works on placement estimates with the platform's clock wire
values, but the router takes the express lines on Metal4 and Metal5 and the
register trees on the lower metals. In R22 the gated registers arrived a
median of 0.08 ns earlier once routed than estimated, and the plain registers
0.11 ns later, which took the routed skew of the flip-flops to 0.658 ns where
0.344 ns had been estimated. The balance therefore takes a gate tap's mean
0.1 ns early, so that it sets the gated branches that much later. In R23 the
routed skew of the flip-flops was 0.487 ns, 0.560 ns with the SRAM clock pins.

The read-data registers of the main-core ports (``hrdata_q``) are a planned
exception to the mean. They capture the longest input paths of the block: a
target's hready enters at the south edge, passes the crossbar's response
select and reaches the port's load select in the east strip, which for main
core 0 is across the whole die. Their budget counts from the mean arrival,
while their own outputs, to the port's pins, keep about 2 ns, so each port's
32 registers hang 0.2 ns after core_clk's mean, eight to a buffer.

Those paths also hold the block's longest data wires. In R23's repair stage one
routed wire of main core 0's load select, about 1 mm from a placement buffer
to its gate, took 0.47 ns, on a net that no limit flags and that repair
judges by its placement estimate. The final stage (``flow/finish.tcl``)
therefore first reads the fixed database on its extracted wires, puts a buffer
half way along every net of a failing path whose wire takes more than 0.15 ns
over 600 um or more, buffers every driver over a slew or load limit with the
fix stage's own rule (the fix stage's shift session reroutes nets after that
stage's last functional limit check), repairs setup and hold, routes the
changed nets again and reads the result on extracted wires. Run on a copy of R23's repair-stage
database as a trial, it put one buffer in and took the worst path from -0.235
to +0.126 ns, routed, with 0 route violations.

The SRAM taps are chosen on estimated wires, and a long express line can land
far from its estimate: in R07 one macro's clock led its DOUT registers by
0.671 ns on the extracted wires where 0.3 ns was set, which put core_clk's
skew with the SRAM pins at 0.811 ns. The fix stage (``flow/fix.tcl``),
which comes before the final stage, therefore times the repaired, routed database on its
extracted parasitics and puts delay cells on the clock branch of any macro
that leads its DOUT registers by more than 0.40 ns or stands more than 0.55 ns
ahead of the latest flip-flop. Hold on the macro's inputs is repaired after
it, in the same round. The distance to the latest sink is also taken from
``scripts/skew_report.tcl``, run on each extracted database of the stage, and
the larger of the two figures sets the delay.

The skew report and the fix stage read the flow's nominal extraction at the
corner's capacitance, 1.12 times nominal at slow and 0.88 at fast, as
sign-off's extraction does. The report's figures are nominal arrivals, without
the 5% derate. Read so, R25's latest flip-flop arrived at 2.761 ns, where the
nominal wires had given 2.686 ns. The late taps were a gate tap whose 1,248
compare-queue registers had a mean of 2.694 ns and register taps whose
read-data registers hang 0.2 ns after their tap. The fix stage therefore
takes a delay buffer out of the balance chain of any tap whose latest
flip-flop passes 2.65 ns, one at a time. It keeps the removal only where the
tap's latest arrival falls, the skew stays within 0.55 ns and every SRAM's
DOUT registers stay at least 0.19 ns behind its clock. Only the buffers
between the tap's root and the first net that feeds another branch are taken
out, so no SRAM clock pin or other tap moves with the tap.

The registers of the link ports are the exception to the mean. rx_dataN,
rx_parN and tx_dataN are timed against their pins (section 5.3 and 5.4), and
their capture and transmit registers sit on short branches right after the
link's clock mux, about 0.5 ns ahead of the elastic-buffer registers deeper in
the same tree. They are listed as clocked apart for pin timing in
``signoff/lsi.toml``.

5.6 Scan shift
--------------

In ``shift`` core_clk runs at 40 ns and every port is budgeted at 50% of the
period, which leaves 20 ns inside. About 10,100 flip-flops in eight chains give
about 1,270 per chain, so loading one pattern takes about 51 us.

6 Queue, latency and throughput
===============================

6.1 Compare queue against the round trip
----------------------------------------

A checker core consumes response t before it can issue request t + 1, so each
record waits in ``pair_cmpq`` for one round trip. A record enters the queue
when its response enters ``link_tx``, and it leaves when its request is
compared. Its time in the queue is derived below.

=============================================== ==============
Step                                            Core cycles
=============================================== ==============
Response enters ``link_tx`` until it departs    4 (D_TX)
Checker turnaround, departure to capture edge   1 to TURN_MAX
Capture edge to the EB read register            4, 5 with a bubble
Compare, which removes the entry                in that cycle
=============================================== ==============

One record enters every cycle, so the queue holds turnaround + 8 entries, and
one more after an elastic-buffer bubble. At the specification's TURN_MAX of 6
that is 14, or 15 with a bubble, of the 16 entries. The queue fills exactly at
a turnaround of 8 without a bubble. The checker's share of the round trip (its
input and output registers and the die flights both ways) must therefore stay
within 6 rx_clkN cycles.

6.2 Elastic buffer
------------------

The EB is read as soon as a word is visible, so it holds about the
synchronizer latency of 3 to 4 words. The same pointers serve any depth from 6
to 10. The least depth that never overflows on a link that meets the
specification is 7, and the depth is set there (section 7).

The write pointer reaches core_clk late when an rx_clkN edge comes just
before a core_clk edge, and the read pointer reaches rx_clkN late when it comes
just after one. Each window is about a clock-to-Q plus a setup wide, and they
sit on either side of the phase at which the two registers' clock arrivals
cancel. These arrivals differ from one pointer bit's register to another by
up to the core_clk skew (0.6 ns) plus the link's spread (0.5 ns), so the two
windows can overlap. A link at a fixed phase inside the overlap then sees both
crossings late on every word, and a phase near the overlap sees them resolve
either way from word to word. The pipeline model shows that this case
overflows a buffer of 6 entries and never one of 7 (runs pipe_eb6_late and
pipe_eb7_late). A healthy link must never raise EB_OVERFLOW, so EB_DEPTH is
7, although 6 comes nearer the size estimate.

6.3 Flag latency
----------------

A request captured at rx_clkN edge E0 reaches flag_div in the steps below. Each
count is the latest core_clk edge after E0 at which the step is done.

=============================================== ==============
Step                                            Core cycles
=============================================== ==============
Capture at E0                                   0
Write into the EB at E1                         1
First synchronizer stage of the write pointer   2
Second synchronizer stage                       3
EB read register loaded                         4
Compare registered                              5
flag_div registered                             6
=============================================== ==============

The latency is therefore 6 core cycles, and 7 when the pointer is sampled in
the synchronizer's aperture and one bubble follows. The specification's limit
is 8. The flag register drives its pin directly, within the 3.0 ns output
budget.

6.4 Throughput
--------------

Every enabled pair compares one request per core cycle once its trace has
started, because the checker sends one request on every rx_clkN edge and rx_clkN
has the frequency of core_clk. Three pairs at 133.3 MHz give exactly
3 x 1000 / 7.5 = 400.0 M compares/s. The counting window is defined in the
Goldeye-LSI Interface Specification, section 14.

7 Size
======

The first estimate in cells is given below. The requirement's size of about
32,000 cells is an estimate too. EB_DEPTH (6 to 10, 8 first planned) is the sizing
parameter and is set at the first synthesis to come nearest 32,000. One entry is
about 500 cells over the three links, so the depth alone moves the count by at
most about 2,000. If the count is still far off at either end of that range,
the planned size is corrected, and the design is neither padded nor cut.

The first synthesis counted 34,477 cells without buffers at depth 6, 35,183
at 8 and 37,418 at 10 (run R01), so EB_DEPTH was set to 6 and the planned size
corrected to about 34,500 cells. The pipeline model later showed that depth 6
overflows on a healthy link when both pointer crossings resolve late
(section 6.2), so EB_DEPTH is 7, the least depth that holds. With the changes
of run R06 the synthesis counts 35,367 cells without buffers and 10,927
flip-flops, 626 cells and 249 flip-flops more than R05 at depth 6. The
estimate below is kept as it was made.

=========================================================== =========================== ==============
Units                                                       Flip-flops (per copy)       Cells in all
=========================================================== =========================== ==============
``link_rx``, ``link_eb`` (depth 8), ``link_tx``             84 + 672 + 180 (x3)         8,000
``pair_rec``, ``pair_dline``, ``pair_cmpq``, ``pair_cmp``   80 + 300 + 1,250 + 10 (x3)  13,000
``mc_port``                                                 115 (x3)                    1,200
``xbar_arb``, ``xbar``                                      200, 450                    2,500
``dma_pipe``                                                576                         700
``ctl_regs`` with the shadow tables                         800                         2,800
Total                                                       about 10,100                about 28,000
=========================================================== =========================== ==============

8 Figures and where they are measured
=====================================

The main figures are listed below with the specification's target, the value
derived in this plan and the run that measures it. The four-state reset
simulation and the scan shift simulation of the placed netlist have run; the
skew report waits for the routed database.

=========================== ======================== ============================ ==========================================
Figure                      Target                   Derived here                 Measured by
=========================== ======================== ============================ ==========================================
Compare throughput          400 M compares/s         400.0 (section 6.4)          test=workload, FIGURE mcompares_per_s
Flag latency                8 core cycles at most    6, 7 with a bubble           test=divergence, FIGURE flag_latency_cycles
Core utilization            52%                      51.9% (section 4.1)          scripts/check_floorplan.py, runs/
Region utilization          65% before the tree      section 4.3                  placement runs in runs/
SRAM read slack             0 ns or more             about 2.0 ns                 sign-off setup at the slow corner
Transmit window             0.4 ns each side         0.08 ns and 0.19 ns margin   sign-off output timing, ``make skew-report``
core_clk tree               2.7 ns, 0.6 ns skew      not derived                  ``make skew-report``
rx_clkN trees               1.2 ns, 0.2 and 0.5 ns   not derived                  ``make skew-report``
Static IR drop              3% per rail              not derived                  sign-off power grid check
Cells                       about 32,000             about 28,000                 synthesis, runs/
=========================== ======================== ============================ ==========================================

9 Revision B
============

In release 1.1 ctl_hwdata fed the LAG range check, which drove ctl_hresp and
ctl_hreadyout in the same hclk cycle. That path from port to port carried the
block's worst setup slack, and chip integration would have had to budget it on
both sides of the block. Revision B registers the check. A 32-bit write to
LAG0, LAG1 or LAG2 gets one wait state, at whose end a single refusal bit is
registered from the pair's enable and the range of ctl_hwdata, and the
response of the second data-phase cycle is driven from that bit. One bit is
enough, because only a CTRL write or hrst_n changes the enable, and no CTRL
write completes inside the LAG write's data phase. Byte and halfword writes to
the LAG registers keep their immediate ERROR. The behaviour is stated in the
Goldeye-LSI Interface Specification, sections 11.3 and 11.4. No module but
``ctl_regs`` changed.

The shift SDC of release 1.1 held a false path from the control port's inputs
to its outputs. Once the check is registered that exception matches nothing,
so it is gone. ``make no-path`` finds no timing path from a control-port
input to a control-port output in either mode with every exception dropped.

Release 1.2 carried revision B as an ECO on the routed database of release
1.1 (commit 95865a4, run records ``runs/r10_revision_b.rst`` and
``runs/r11_release.rst``). From release 2.0 it is part of the RTL, the
testbench and the shift SDC, and the block is placed and routed from that
source.

10 Power recovery
=================

10.1 Where the power goes
-------------------------

Power is the sign-off figure on the sustained workload (test=workload) at the
typical corner and 133.3 MHz. The nine SRAMs are written and read in every
enabled cycle as the delay line requires, at 33.4 pJ a write and 26.0 pJ a
read, and no change below touches them. The goal of release 2.0 is therefore
set on the rest, ``power_mw - macro_power_mw``, at least 10% below the folded
baseline, with ``power_mw`` below release 1.2's 156.0 mW.

The per-instance power of the folded baseline (run R15) and of release 2.0
(run R16), summed by cell role with ``scripts/power_breakdown.py``, is given
below. Both are sign-off figures.

============================ ======= ======= ====== ======= ======= =======
Cell role                    R15                    R16
---------------------------- ---------------------- -----------------------
\                            Cells   mW      Share  Cells   mW      Change
============================ ======= ======= ====== ======= ======= =======
SRAMs                        9       68.52   44.2%  9       68.52   0.00
tree buffers                 3560    21.05   13.6%  3735    16.73   -4.32
trunk and express lines      77      2.40    1.5%   96      3.05    +0.65
clock gates and muxes        100     0.40    0.3%   105     0.42    +0.02
flip-flops and latches       10948   40.71   26.3%  10948   38.69   -2.02
synthesis buffers            2404    0.99    0.6%   2409    1.02    +0.03
repair buffers               5468    11.57   7.5%   5532    12.29   +0.72
hold buffers                 1510    1.30    0.8%   1578    1.36    +0.06
port buffers                 1567    1.64    1.1%   1587    1.62    -0.02
logic                        24310   6.48    4.2%   24386   6.59    +0.11
fill, ties and diodes        143100  0.00    0.0%   142761  0.00    0.00
Total                                155.06                 150.27  -4.79
Total without the SRAMs              86.55                  81.76   -4.79
============================ ======= ======= ====== ======= ======= =======

Synthesis is flat, so logic and repair buffers keep no unit in their names.
The script counts each such cell to the unit of the registers that its
outputs reach, which puts every wire and buffer of a path on the unit it
feeds.

The table below gives the same power by unit.

============================ ======= ======= ====== ======= =======
Unit                         R15                    R16
---------------------------- ---------------------- ---------------
\                            Cells   mW      Share  Cells   mW
============================ ======= ======= ====== ======= =======
pair_dline                   8174    85.99   55.5%  8275    84.77
dma_pipe                     1959    13.92   9.0%   1966    13.97
link_eb                      8293    12.76   8.2%   8263    12.39
pair_cmpq                    8383    8.20    5.3%   8473    8.30
mc_port                      2532    6.32    4.1%   2640    6.07
link_tx                      4081    4.75    3.1%   4108    4.95
pair_cmp                     7166    4.52    2.9%   7019    4.34
ctl_regs                     3471    4.21    2.7%   3480    3.04
pair_rec                     772     3.80    2.5%   762     3.48
xbar                         2772    3.75    2.4%   2768    3.50
link_rx                      798     2.78    1.8%   847     2.83
xbar_arb                     1221    2.12    1.4%   1391    0.84
clocks and resets            167     1.71    1.1%   163     1.63
top                          160     0.22    0.1%   226     0.14
pair_enable                  4       0.02    0.0%   4       0.02
============================ ======= ======= ====== ======= =======

Measured per flip-flop, a register on core_clk's free-running tree that holds
its value draws 5.75 uW, one on hclk 2.9 uW, and one behind an entry's clock
gate about 1.0 uW. A tree buffer sg13g2_buf_8 draws 10.3 uW of internal power
at full clock rate and loads its driver with 8.6 fF, against 5.1 uW and 3.7 fF
for sg13g2_buf_4 (typical Liberty).

10.2 Levers
-----------

Each lever is listed with the share it acts on, its saving measured on the
built tree (run R13, ``scripts/power_estimate.tcl`` on the clock-tree
database with the workload's activity, against the baseline's clock-tree
database at 152.75 mW), and its hazards. No lever goes in without such a
figure. The saving needed is 10% of the baseline's power outside the SRAMs,
8.65 mW against R15's 86.55 mW. The last column gives the change at sign-off
between R15 and R16, by the cell roles of section 10.1.

===================================== ================== ============== ============== ==============================================
Lever                                 Share acted on     On the tree    At sign-off    Hazards
===================================== ================== ============== ============== ==============================================
1. Tree buffer sizes                  tree buffers,      -4.36 mW       -4.32 mW       core_clk insertion and skew with the SRAM
                                      21.05 mW                                         clock pins, clock slew, tap balance
2. Clock gates on idle banks          flip-flops,        -1.59 mW net   -2.02 mW,      enable timing at both corners, reset values,
                                      40.71 mW                          express lines  scan, new gate taps and express lines
                                                                        +0.65 mW
3. Repair on routed parasitics        repair buffers,    not a lever    --             setup and hold after routing
                                      11.57 mW
4. Sizing down after routing          buffers above      not taken      --             setup after routing, hold at the fast
                                      size 1                                           corner, slew and capacitance limits
5. Data activity                      none found         0              --             every port, record field and replayed word
                                                                                       keeps its value
===================================== ================== ============== ============== ==============================================

Lever 1. The tree builder used sg13g2_buf_8 and sg13g2_buf_16 at every level
and for each leaf cluster of at most 8 flip-flops within 150 um. Such a
cluster loads its buffer with about 8 x 2.9 fF of clock pins and 30 fF of
wire, which sg13g2_buf_4 drives with a transition near 0.1 ns at the slow
corner, inside the clock slew limit. The register taps' trees run at the full
clock rate and are the earliest, so each of their buffers with a load of
60 fF or less takes sg13g2_buf_4 after the tree is built, and the tap balance
makes up the delay. At 60 fF sg13g2_buf_4 is about 0.05 ns slower than
sg13g2_buf_8 and its delay changes little with the load, so the spread inside
a tap stays. Heavier buffers keep their cell. The gate taps' trees set the
latest arrival and keep their cells, as do the trunk, the express lines, the
tap delays, the transmit and capture branches, the tx_clkN gates and the echo
cells. Trials that also slowed the gate taps' trees, swapped every register
tree buffer, or used sg13g2_buf_2 as the tap delay missed the skew limit with
the SRAM clock pins on the built tree (0.636 to 0.718 ns against 0.6 ns).

Lever 2. About 6,300 flip-flops are already gated per entry. Three more banks
hold their value in most cycles and load through an enable: the slot tables
(192 flip-flops, loaded at a commit, which can only fall in a wrap cycle), the
ECC counters (96, counting ECC events) and the crossbar's write-data
registers (3 x 32, loaded in the last cycle of an address phase, 12% of
cycles in the workload). Each gets a ``cg_cell`` whose enable is a superset of
the bank's load condition, from core_clk registers only: the wrap cycle or
the synchronous reset, any ECC event, and the address phase or the
synchronous reset. The bank's own load logic stays, so every value is
unchanged cycle for cycle, and a register with a synchronous reset gets its
clock in reset. The control port's hclk banks are not gated, because their
gate branches would sit about 0.6 ns behind the hclk registers that drive the
port's outputs. The status and event copies load every cycle and have no
enable. The recorder, the DMA pipeline, the delay line's data path and the
transmit and capture registers are not candidates. On the built tree the
three banks save 2.04 mW of flip-flop power, and the two gate taps that the
ECC and crossbar gates need cost 0.58 mW of express lines. The slot tables'
gate joins an existing gate tap.

Lever 3. The repair after the tree inserts about 140 setup buffers and the
repair on the routed database about 40 more. The 5,300 buffers of placement
serve the fanout, slew and capacitance limits on long nets, and most of their
9.2 mW is the switching of those wires, which the nets draw with or without a
buffer. No correlation of the repair with the routed wires reaches more than
a few tenths of a milliwatt, so this lever is not used.

Lever 4. A scripted stage after the fix stage took cells on paths with more
than 0.20 ns of setup slack to the smallest size that kept it (the tool's
power recovery), held the clock and transmit cells, gave a resized cell on
the worst path its size back, repaired hold and routed the changed nets
again. On release 1.1's fixed database (run R13h) it resized 817 cells,
mostly placement and detour buffers, and the setup slack fell from +0.119 ns
to +0.059 ns on the estimate and to -0.100 ns once routed, because the
resized cells' nets were timed on the placement estimate. The stage was taken
out. A second attempt must time each resized net on its extracted wires, or
put a change back when the routed slack falls.

Lever 5. No register was found whose value the specification leaves free.
HRDATA outside a read is specified as 0 and is replayed, HWDATA is compared
in the cycle after a BUSY write, and the DMA buses are opaque and clocked
every cycle.

10.3 Judging a lever
--------------------

``scripts/power_estimate.tcl`` times a placed or clocked database at the
typical corner with estimated wires and the activity of a sign-off run. No
clock pin takes activity by name. Every buffer or inverter that a later stage
adds, and every clock pin, takes the activity of the pin that drives it, and
a clock gate's output switches at its clock's rate times the share of time
its enable is high, so a tree below a gate switches as its gate does. A clock
buffer that cannot be traced stops the script. Where the database comes from
another synthesis than the activity, only registers and ports are named, the
tool propagates the rest, only flip-flops, gates, tree and trunk are judged,
and the share of a new gate's enable is given from the workload's registers
(the wrap cycle 1/32, ECC events 0, the address phases 0.118, 0.130 and
0.126). On release 1.2's routed database the script gives within 2.1 mW of
sign-off's total.

10.4 Result
-----------

Release 2.0 (run R16) draws 150.27 mW at sign-off, 81.76 mW without the
SRAMs, against the baseline's 155.06 and 86.55 mW (run R15). The goal of
``power_mw`` below 156.0 mW is met. The goal of at most 77.89 mW without the
SRAMs is missed by 3.87 mW: the saving is 4.79 mW, or 5.5%. Three different
levers were tried (the register trees' buffers, clock gates on idle banks and
sizing after routing), and the third lost setup on its trial, so the goal
stays open in ``signoff/pending`` with its figure.

What is left lies mostly in registers that are not candidates for gating
(lever 2): about 4,650 flip-flops outside the entry gates, at about 5.75 uW
each on core_clk's tree, which is some 26 mW, in the recorder, the DMA
pipeline, the delay line's data path and the link registers. The placement
buffers of long nets draw 12.3 mW, most of it in the switching of the wires
they drive. A further saving of that size needs a change that the
specification allows in what those registers load, or shorter nets across the
DMA channel.

11 Release 2.1: spare cells and revision C
==========================================

Release 2.1 keeps the function of release 2.0 at every port and adds what a
late fix in metal alone needs: spare cells in the base layers and a revision
field that metal can set. Revision C is the first change made that way
(section 11.6). The behaviour of both is stated in the Goldeye-LSI Interface
Specification, section 11.4.

11.1 Spare groups
-----------------

Spares stand in groups. The cells of a group are listed below with their area
by the slow Liberty. Every input is tied, at most 8 inputs a tie cell, and
every output of a gate is open.

================================= ===== ============ ================================
Cell                              Count Area (um2)   Tied inputs
================================= ===== ============ ================================
sg13g2_sdfrbpq_1 (scan flip-flop) 2     127.01       D low, RESET_B high
sg13g2_nand2_1                    2     14.52        4
sg13g2_nor2_1                     2     14.52        4
sg13g2_inv_1                      2     10.89        2
sg13g2_a21oi_1                    1     9.07         3
sg13g2_mux2_1                     1     18.14        3
sg13g2_buf_4                      1     14.52        1
sg13g2_dlygate4sd3_1              1     16.33        1
sg13g2_tiehi, sg13g2_tielo        3     21.77        --
Full group                        15    246.76       22
Gate-only group (no flip-flops)   13    119.75       18
================================= ===== ============ ================================

Eight full groups stand where a fix is most likely: two beside the control
port's registers (their flip-flops on hclk) and two beside each pair's compare
and flag registers (on core_clk). Gate-only groups stand on a regular grid
over the core at the pitch of section 11.3. ``flow/spares.tcl`` builds them
after global placement, each in the free row space found by query nearest its
point, away from macros, keep-outs and other spares. The cells are placed
firm, so that legalization moves the logic around them, and their names
(``spare_<group>_<cell>``) are kept by every later stage. The script writes
``spares.list``, one line a cell with its place and the intended net of each
pin, and ``make spare-check`` compares the final database with it.

Gates and tie cells are dont-touch from the start. The placement's tie fanout
repair and the tie sharing of the tree and repair stages skip them and the
revision field by name, since they would otherwise delete or share their
ties. The spare flip-flops are ordinary sinks: the script hangs each on the
clock net of the nearest register of its point, the tree builder takes it as
a sink of the nearest leaf, and the chain stitching puts it on a scan chain,
so each is a timed endpoint and a used one is already on a chain. They become
dont-touch right after the tree is built, because the tree builder stops on a
dont-touch flip-flop. The release's wires can block an open output's
access, which metal alone cannot free. The revision field's open tie outputs
are therefore covered on Metal2 by an obstruction of their own, which the
ECO takes off the outputs it wires. A gate's output pin spans its inputs'
access points, so a gate gets none (R18), and the ECO passes over a spare
whose pin the wires block (section 11.5).

11.2 Revision field
-------------------

ID[7:0] comes from ``rtl/rev_field.sv``, in which each bit has a tie-high and
a tie-low cell side by side, and only the cell of the bit's value drives it.
Both cells of a bit stay through synthesis under the same names whatever the
value, and the spare script places each pair beside the read data register of
its bit. A revision moves a bit from one cell to the other in metal. Release
2.1 reads 0x4C534901 and revision C 0x4C534902 (bits 0 and 1 change).

11.3 Room for the spares
------------------------

Utilization is cell and macro area over the 3,834,067 um2 core, at most 52%,
on release 2.0's outline. Release 2.0 (R16) left 2,182 um2, which the eight
full groups alone (1,974 um2) would take. The room comes from cells that the
routed timing does not need, taken out by the recover stage between the
repair and fix stages (``flow/recover.tcl``), in this order:

1. Sizing down. Each cell with slack is tried one size smaller with
   ``replace_cell``, which keeps its nets' extracted wires, and kept where the
   slack through it stays above its floor (0.20 ns of setup, the flow's
   0.07 ns hold margin, 0.22 ns at SRAM data inputs), the design's worst
   slacks do not fall and its nets meet their limits. A second pass tries
   the cells of the first one size further down. After the reroute a cell
   that the routed wires take below its floor is put back to its first size.
2. The tree stage's hold cells. A cell is taken where the hold slack at its
   endpoints, less its own delay and less what other cells taken in the same
   round use on those endpoints, stays above the hold margin, and its path
   has 0.5 ns of setup for the joined wire, which is not timed until it is
   routed.
3. Part-full tie cells. The tree stage shares tie cells in 50 um bins, at
   most 8 loads a tie, and leaves a part-full tie in most bins. Such a tie
   hands its loads to the nearest tie of its kind within 60 um that has room
   for them, and is taken out. In R24b that took 347 ties out (2,518 um2).
4. Setup repair buffers were not taken. A buffer taken out joins two nets,
   and the one-net placement estimate of this OpenROAD build stops with a
   segmentation fault, so the joined net can only be timed without a wire.
   The trial of R17a lost up to 2.3 ns of setup that way.

On R16's database (run R17b) the stage freed the area below, and the fix stage
put 16 hold cells and 12 shift-mode limit buffers back.

======================================= ======= ============= =====================
Lever                                   Cells   Area (um2)    Route loss, setup
======================================= ======= ============= =====================
Sizing down (1,401 tried and kept)      1,259   6,800         0.19 ns at the 90th
                                                              percentile
Tree-stage hold cells (434 with room)   95      1,586         none; hold 0.016 ns
Setup repair buffers                    0       --            not timed (above)
After the fix stage                     --      7,419 net     --
======================================= ======= ============= =====================

R17b ends at 51.750%, with 9,601 um2 under 52%, setup +0.079 ns and hold
+0.057 ns, 149.86 mW in all and 81.35 mW without the SRAMs. Most of the tree
stage's hold cells are still needed on the routed wires: only 95 of 1,222 had
room.

A trial with a 400 um grid (R17c, 28 groups, 4,369 um2) ended at 1,125,329
um2 of cells, only 196 um2 above R16, because its synthesis with the revision
field came out 92 cells smaller. Taking that trial as the base, the recover
stage's 7,419 um2 off, and a grid of pitch p, the grid's pitch follows:

========== ====== ============== ================ ==================
Pitch (um) Groups Spares (um2)   Estimate         Under 52% (um2)
========== ====== ============== ================ ==================
400        28     4,369          51.755%          9,405
300        43     6,165          51.802%          7,609
250        64     8,680          51.867%          5,094
200        88     11,554         51.942%          2,220
========== ====== ============== ================ ==================

The grid's pitch is 250 um, the finest that keeps more than the 4,200 um2 by
which the cells other than spares differed between R16 and R17c.

11.4 Revision C
---------------

Each flag register gets a hold register and an OR ahead of it (flag <= event
or held, held <= event), so the flags stay driven directly by registers.
Synthesis merges release 2.1's flag_div register with the control port's
status event register of the same pair, since both load ev_div, so the
patched netlist needs six new flip-flops (flag_div of each pair and the hold
register of each flag_err) and an OR ahead of each of the six, which the spare
functions give as a nor2 and an inverter. ``eco/eco_map.py`` finds them by
comparing every register's next state and every output of the release's
netlist and the patched synthesis, by name, on 2,048 random vectors (256
uniform, the rest weighted towards 0 or 1 at a weight of each input's own),
and checks the edited netlist the same way. Equal values do not prove equal
functions: in R22e the map took a link's event net for pair 0's error event,
equal on every vector but without the decoder's uncorrectable error. A
release net therefore stands for a patched one only where it also reads the
same registers, and the check compares the registers read by every edited
next state and output as well as its values.

11.5 Metal-only ECO
-------------------

``eco/eco_stage.tcl`` works on release 2.1's routed database. Each new
flip-flop and gate goes on the nearest free spare of its function, found by
query (a dont-touch cell whose inputs hang on ties and whose output is open,
or a spare flip-flop whose D hangs on a tie). The spare flip-flop keeps its
clock, scan data and scan enable, and takes its twin register's reset. The
two revision bits move to their other tie. No cell is added, removed, moved
or resized, and fill, ties and diodes stay.

A spare pin that reads a release net may read a buffer copy of it instead,
the same signal a little later. The stage takes a copy in three cases: a
repair buffer whose only load the edit moved away (a flag register's old next
state) would drive nothing, which sign-off counted as removed cells in R22e, so it
takes the nearest new load of its tree; a copy whose driver stands nearer the
pin than the net's own driver takes the pin (in R24b pair 2's flag_err cone
stands 950 um from its register, and a spare beside the register that read
the cone's own net hung that wire on one NAND gate: 2.3 ns of transition, an
antenna violation and -1.45 ns of setup); and a net at the library's fanout
limit of 8, such as a reset branch given a spare flip-flop, passes the new
load to the nearest copy below 8.

The router moves neighbouring wires and clock trunks even when they are fixed
or dont-touch, so the changed nets are routed in a scratch session read from
the DEF, in which every clock net and every unchanged signal net is special
wiring. Their wires are copied back into the database, and the stage fails
if a route violation is left or if any cell, or the wiring of any unchanged
net, differs from the release, except that a held net named in a route
violation may be routed again with the same pins. No diode can be added, so
antennas are repaired by layer changes alone. Where a violation is left, the
edit is made again from the release database, seven times at most: a held
net in a route violation is routed again with the changed nets; a violation
among nets that are all routed already, or an antenna violation on a used
spare's net, passes over the used spare beside it; and a held net routed
again that breaks the antenna rule keeps its release wire from then on.

The sign-off configuration ``lsi_eco2`` holds the same locked limits, a
[frozen] table whose start is release 2.1's routed database and which keeps
base layers, ports, pins, pin order and outline, goals of 0 cells added,
removed, moved and resized, and the patched RTL's synthesis as the netlist to
prove the ECO against.
