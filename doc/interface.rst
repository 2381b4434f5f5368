.. ===========================================================================
.. interface.rst : ports, registers and behaviour of lsi
.. ===========================================================================

=====================================
Goldeye-LSI Interface Specification
=====================================

1 Design
========

``lsi`` is the lockstep interference isolator of a three-pair delayed-lockstep
MCU. Three main cores reach the shared flash, SRAM and peripheral bridge only
through it, each in its own arbitration slots. Every core_clk cycle the bus
activity of each enabled pair is recorded, held for the pair's lag L, replayed
to the checker core over its link, and compared with the request that the
checker returns over the same link. This document states what is seen at the
ports and registers. It is the reference from which the testbench and its
reference model are written.

The behaviour stated here is that of revision B, which releases 1.2, 2.0 and
2.1 implement. It differs from release 1.1 only in the control port's response
to a LAG write. Revision C, a metal-only change of release 2.1, differs from
revision B in the length of the flag pulses and in the ID register. Both
differences are listed in section 11.4.

Throughout, T is the core_clk period (7.5 ns) and "cycle t" is the core_clk
period from rising edge t, at time tT, to rising edge t+1. A value "registered
at the end of cycle t" is captured by rising edge t+1 and is visible during
cycle t+1. All ports of a
clock domain change only after the rising edge of that clock. Bit fields are
little-endian and numbers in hexadecimal carry an ``0x`` prefix.

1.1 Parameters
--------------

The following parameters are fixed for this release.

=============== ======= =====================================================
Parameter       Value   Meaning
=============== ======= =====================================================
EB_DEPTH        7       Elastic buffer entries per link (6 to 10 accepted)
CMPQ_DEPTH      16      Compare queue entries per pair
LAG_MIN         16      Smallest lag in core cycles
LAG_MAX         240     Largest lag in core cycles
TURN_MAX        6       Longest checker turnaround that is guaranteed
=============== ======= =====================================================

2 Ports
=======

The ports are grouped by interface in the table below. N is 0, 1 or 2.
Directions are seen from ``lsi``.

============================ ===== ====== ========== =========================================
Port                         Width Dir    Clock      Function
============================ ===== ====== ========== =========================================
core_clk                     1     in                Main clock, 133.3 MHz
hclk                         1     in                Control port clock, core_clk / 2, edge-aligned
core_rst_n                   1     in     async      core_clk domain reset, active low
hrst_n                       1     in     async      hclk domain reset, active low
rx_rst_nN                    1     in     async      Link N reset, active low
rx_clkN                      1     in                Checker N forwarded clock, 133.3 MHz
rx_dataN                     80    in     rx_clkN    Checker N request, four 20-bit lanes
rx_parN                      4     in     rx_clkN    Odd parity of each request lane
tx_clkN                      1     out               Echo of rx_clkN, forwarded with tx_dataN
tx_dataN                     36    out    tx_clkN    Replayed response, two 18-bit lanes
mcN_haddr                    32    in     core_clk   AHB-Lite address from main core N
mcN_htrans                   2     in     core_clk   Transfer type
mcN_hwrite                   1     in     core_clk   Write
mcN_hsize                    3     in     core_clk   Size
mcN_hburst                   3     in     core_clk   Burst type
mcN_hprot                    4     in     core_clk   Protection
mcN_hwdata                   32    in     core_clk   Write data
mcN_hrdata                   32    out    core_clk   Read data
mcN_hready                   1     out    core_clk   Transfer done (HREADYOUT of the slave)
mcN_hresp                    1     out    core_clk   Response, 1 for ERROR
flag_div                     3     out    core_clk   Divergence of pair N, one cycle per event
flag_err                     3     out    core_clk   Link or ECC fault of pair N, one cycle per event
tgtN_haddr                   32    out    core_clk   AHB-Lite address to target N
tgtN_htrans                  2     out    core_clk   Transfer type (IDLE or NONSEQ)
tgtN_hwrite                  1     out    core_clk   Write
tgtN_hsize                   3     out    core_clk   Size
tgtN_hburst                  3     out    core_clk   Burst type, always SINGLE
tgtN_hprot                   4     out    core_clk   Protection
tgtN_hwdata                  32    out    core_clk   Write data
tgtN_hrdata                  32    in     core_clk   Read data
tgtN_hready                  1     in     core_clk   Target ready
tgtN_hresp                   1     in     core_clk   Target response
dma_wr_i                     144   in     core_clk   DMA write bus, north
dma_wr_o                     144   out    core_clk   DMA write bus, south
dma_rd_i                     144   in     core_clk   DMA read bus, south
dma_rd_o                     144   out    core_clk   DMA read bus, north
ctl_hsel                     1     in     hclk       Control port select
ctl_haddr                    12    in     hclk       Control port address
ctl_htrans                   2     in     hclk       Transfer type
ctl_hwrite                   1     in     hclk       Write
ctl_hsize                    3     in     hclk       Size, 32-bit accesses only
ctl_hwdata                   32    in     hclk       Write data
ctl_hready                   1     in     hclk       HREADY of the control bus
ctl_hreadyout                1     out    hclk       Transfer done
ctl_hrdata                   32    out    hclk       Read data
ctl_hresp                    1     out    hclk       Response, 1 for ERROR
ctl_irq                      1     out    hclk       Interrupt, active high
test_mode                    1     in     static     Scan test mode
scan_en                      1     in     core_clk   Scan shift enable
scan_in                      8     in     core_clk   Scan chain inputs
scan_out                     8     out    core_clk   Scan chain outputs
============================ ===== ====== ========== =========================================

In functional operation test_mode and scan_en are 0. scan_out is then not
defined, and scan_in is not read.

3 Clocks and resets
===================

core_clk and hclk are synchronous, and every rising edge of hclk coincides with
a rising edge of core_clk. Each rx_clkN has the frequency of core_clk and a
phase that is unknown, so it is treated as asynchronous. tx_clkN is rx_clkN
passed through a clock gate. It runs while link N is up (section 9.4) and is
held low otherwise.

Each domain has its own reset. Every reset is asserted asynchronously and
released on the second rising edge of its own clock after the pin rises. A
domain is "in reset" from the fall of its pin to that release. The table below
gives what each reset alone does. The other domains keep running.

============ =================================================================
Reset        Effect while asserted, and after release
============ =================================================================
core_rst_n   mcN_hready, mcN_hresp and mcN_hrdata are 0, and no transfer is
             accepted. The arbiter and the target ports take the reset at the
             first core_clk edge after the pin falls (see below). A target
             port in an address phase, or whose data phase is open, keeps
             address, control and write data until tgtN_hready is 1, and then
             drives IDLE. A free target port drives 0 on tgtN_haddr,
             tgtN_hwrite, tgtN_hsize, tgtN_hprot and tgtN_hwdata from the
             second core_clk edge after the fall until its next address phase.
             A port that is busy at that edge does the same from the edge
             that ends its data phase, if that edge is no later than the third
             after the pin rises.
             The slot counter, active slot tables, delay lines, compare
             queues, flags, counters and sticky status return to their reset
             values. Both sides of every link are held in reset, so rx requests
             are ignored, tx_clkN is low from the end of any high phase under
             way at the fall, and tx_dataN holds its reset value.
             dma_pipe is not reset and keeps its two-cycle latency.
             Configuration registers of the control port keep their values.
             After release, mcN_hready rises at the next rising edge (the third
             after the pin rises), and a pair whose enable bit is 1 starts a
             new trace in the second cycle out of reset (section 7.1).
hrst_n       ctl_hreadyout, ctl_hresp, ctl_hrdata and ctl_irq are 0, and no
             transfer is accepted. All configuration registers return to their
             reset values at the second hclk edge after the pin falls, so every
             pair is disabled from that edge (section 7.4) and the
             shadow slot tables and pending commits are cleared. The active
             slot tables, counters and sticky status (core_clk domain) keep
             their values, and an ECC injection that waits for the next trace
             is kept with its bits (section 7.3). After release, ctl_hreadyout
             rises at the next hclk rising edge. A master must not start a
             transfer to the control port before ctl_hreadyout has risen after
             the release. A transfer accepted on that edge completes with
             OKAY, returns 0 and has no effect.
rx_rst_nN    Link N only. Its capture and elastic buffer are held in reset, so
             requests are ignored, tx_clkN is low from the end of any high
             phase under way at the fall, and tx_dataN holds its reset
             value. Pair N's compare stops and its queue is emptied. Recording
             and the main-core port of pair N are not affected. When the link
             is up again, replay resumes with its normal alignment, but
             compares of pair N stay off until the pair is disabled and enabled
             again. If pair N is enabled when the reset is asserted,
             LINK_STATUSN.RESET is set and flag_err[N] pulses once. A pair
             that is enabled while its link is in reset raises no RESET and
             records as usual. Its queue is held empty until the core side of
             the link leaves reset and then fills as usual, and its compare
             starts at the checker's first start-of-trace request with good
             parity. If that request never comes, the queue overflows
             (OVERRUN).
============ =================================================================

A FIFO that spans two domains is held in reset while either side's reset is
asserted. Each side learns of the other side's reset through a synchronizer.

The targets are not in this block's reset, so every register that loads a
target port changes only on core_clk edges. The mcN request state, the slot
arbiter and the target ports take a synchronous copy of core_rst_n, which is 0
from the first core_clk edge after the pin falls and 1 from the third edge
after the pin rises, one edge after the rest of the domain is released. A grant made in the cycle in
which the pin falls is registered, its address phase is driven in the next
cycle and the transfer completes at the target. From that edge on, nothing is
granted, and one edge later the slot counter and the active tables hold their
reset values. The write data of that last transfer are mcN_hwdata as sampled
at the first edge after the pin falls, so a main core must keep HWDATA valid
until that edge when it shares core_rst_n. Likewise the control port's transfer
state, its configuration registers, shadow tables and pending commits, and the
clear of a W1C write towards the core_clk domain take a synchronous copy of
hrst_n, which is 0 from the first hclk edge after the pin falls and 1 from the
third hclk edge after the pin rises. They hold their reset values from the
second edge after the fall, and a write in the first transfer accepted after
ctl_hreadyout rises is taken as usual. A W1C write that completed before the fall clears its bits.
No commit is offered to the arbiter after the first edge. A control-port write
whose data phase ends on that edge is lost, because the bus side is in reset
from the fall, and it has no effect in the core_clk domain. A single register
decides on which hclk edge the fall is seen, so a fall close to an edge can be
seen one edge late. Every hclk edge counted above from the fall then comes one
edge later, but a write is never taken in part.

4 Main-core ports
=================

Each mcN port is an AHB-Lite slave. Its inputs are registered at every rising
edge, and its outputs come from registers.

4.1 Address map
---------------

The target is decoded from HADDR[31:28] as shown below.

============= ============ =======================================
HADDR[31:28]  Target       Port
============= ============ =======================================
0x0           Flash        tgt0
0x2           SRAM         tgt1
0x4           Bridge       tgt2
other         none         ERROR response from mcN itself
============= ============ =======================================

4.2 Transfers
-------------

A transfer is accepted when mcN_htrans is NONSEQ or SEQ in a cycle in which
mcN_hready is 1. IDLE and BUSY get a zero-wait OKAY. An accepted transfer to a
mapped target is presented to the slot arbiter in the next cycle. Once the
arbiter grants it (section 5), the target port drives its address phase for one
cycle and its data phase follows. When the target's data phase completes
(tgtN_hready 1), HRDATA and HRESP are registered and driven on mcN_hrdata and
mcN_hresp with mcN_hready 1 in the next cycle. During every earlier cycle of
the data phase mcN_hready is 0. With a zero-wait target and an immediate grant,
a transfer accepted at the end of cycle t completes in cycle t+4 (three wait
states). HWDATA is taken from the core in the first data-phase cycle and must be
held until mcN_hready is 1, as AHB-Lite requires.

A two-cycle ERROR from a target is passed to the core as a two-cycle ERROR one
cycle later. An unmapped transfer gets a two-cycle ERROR in the two cycles
after it is accepted (mcN_hready 0 with mcN_hresp 1, then both 1). An unmapped
read has mcN_hrdata 0.

mcN_hrdata is 0 in every cycle except the last cycle of a read data phase.
HMASTLOCK is not supported. Each beat of a burst is an independent transfer.

5 Slot arbiter and target ports
===============================

5.1 Slot tables
---------------

One 5-bit slot counter counts every core cycle from 0 to 31 and wraps. It is 0
in the first two cycles after core reset, because it takes the synchronous copy
of core_rst_n (section 3), and 1 in the third. Each target k has an active table of 32
entries of 2 bits. Entry s names the core (0, 1 or 2) that owns slot s at that
target, or 3 for a guard slot with no owner. At reset every odd entry and entry
30 of every table are guard slots, and even entry s below 30 names core
(s / 2) mod 3: each core owns 5 slots of each target (core 0 slots 0, 6, 12, 18
and 24, core 1 slots 2, 8, 14, 20 and 26, core 2 slots 4, 10, 16, 22 and 28),
and every owned slot follows a guard slot. These tables meet the rule of section
5.2 for a target with no wait state: a transfer to it that is accepted at the end
of cycle t is granted by the end of cycle t+8 and completes by cycle t+11,
whatever the other cores request.

Each table has a shadow copy in the control port (section 11). Writing 1 to
bit k of SLOT_COMMIT marks table k pending. At the first wrap of the counter
(31 to 0) that comes at least two core cycles after the write's data phase, the
active table takes the whole shadow table, and the pending bit clears at the
first hclk edge after that wrap edge. While
the pending bit of table k is 1, a write to SLOTk_LO or SLOTk_HI gets an ERROR
response and changes nothing, so the table that lands is exactly the committed
one. Software writes both words, then SLOT_COMMIT, and waits for the pending bit
to clear before it writes the table again. A table is therefore never used half
written. A core reset returns the active tables to
their reset value and keeps a pending commit, which lands at the first wrap
after the reset. A commit is pending for this rule until its wrap edge: when
core_rst_n falls before that edge, in the wrap cycle or earlier, the pending bit
stays 1 through the reset, and the table lands whole at the first wrap after the
reset. When it falls after the wrap edge, the table has landed and the pending
bit clears as usual.

5.2 Grant
---------

In cycle c, with slot counter value s, a request from core n to target k is
granted when entry s of table k names n and target k is ready. The grant is
registered at the end of cycle c, and tgtK drives the transfer's address phase
in cycle c+1. Target k is ready in cycle c unless it drives an address phase in
cycle c or has an open data phase with tgtK_hready 0 in cycle c. A request that
is not granted waits, with the core's data phase extended, for a later slot.

If the owner of slot s at target k has a request waiting for target k and the
target is not ready because of another core's transfer, the grant is delayed and
OVERRUN bit k is set. A grant in cycle c makes target k not ready in cycles c+1
to c+1+w, where w is the number of wait states of that transfer, so a slot that
comes less than w+2 slots after another core's slot can be lost each time that
core is granted, and while that core issues back-to-back transfers the wait has
no bound. A core's requests to target k are granted within one round of the
counter, whatever the other cores request, when at least one entry s of table k
names the core and each of the w+1 entries before it (counted modulo 32) is a
guard slot or names the same core, with w the largest number of wait states of
target k. For a target with no wait state that is one guard slot before an owned
slot.

5.3 Target port
---------------

Each beat is issued with tgtK_htrans NONSEQ and tgtK_hburst SINGLE, with the
core's HADDR, HWRITE, HSIZE and HPROT. tgtK_hwdata holds the write data during
the whole data phase. Outside address phases tgtK_htrans is IDLE and the other
outputs hold their last values, except in a core reset (section 3).

6 Record
========

The record of cycle t of pair N holds what main core N drove and saw in that
cycle. It has 80 bits, laid out as below.

========= ====== ==================================================================
Bits      Field  Content
========= ====== ==================================================================
31:0      haddr  mcN_haddr driven in cycle t
33:32     htrans mcN_htrans driven in cycle t
34        hwrite mcN_hwrite driven in cycle t
37:35     hsize  mcN_hsize driven in cycle t
40:38     hburst mcN_hburst driven in cycle t
44:41     hprot  mcN_hprot driven in cycle t
76:45     data   mcN_hwdata in cycle t if t is a write data-phase cycle, else mcN_hrdata in cycle t
77        hready mcN_hready in cycle t
78        hresp  mcN_hresp in cycle t
79        grant  1 if the transfer accepted at the end of cycle t was granted at the end of cycle t+1
========= ====== ==================================================================

Whether cycle t is a write data-phase cycle is decided when the record is made,
from the records of the trace: cycle t is a write data-phase cycle when an
earlier record of the trace has HREADY 1 and HTRANS not IDLE, the latest such
record has HWRITE 1, and no record after it and before t has HREADY 1. The first
cycle of a trace is therefore never a write data-phase cycle. The decision is
stored with the record (section 7.3), so the replay and compare of a record
depend on that record's codeword alone.

7 Delay line and replay
=======================

7.1 Trace
---------

Pair N is enabled in core cycle t when CTRL.PAIR_EN[N] was 1 in cycle t-1 and
the core_clk domain was out of reset in cycles t-1 and t. The enable is
registered beside the pair, so a write to CTRL that sets or clears the bit at
core_clk edge e takes effect in cycle e+1, one cycle after the register reads
back the new value. A trace starts in the first cycle t0 in which the pair is
enabled. The
record of every cycle t of the trace, t0 included, is written to the delay line.

7.2 Replay
----------

The response of cycle t is replayed on tx_dataN in core cycle t+L, where L is
LAGN. Exactly, for a phase p of rx_clkN after core_clk (the delay from a core_clk
rising edge to the next rx_clkN rising edge, with 0 < p < T), the response of
cycle t launches on the rx_clkN rising edge at time (t+L)T + p and is held for
one rx_clkN period. The link's start-up (section 9.4) decides the edge once,
by sampling a core_clk register with an rx_clkN register. Its aperture lies at
the phase p_a at which the two registers' clock arrivals and clock-to-Q delay
cancel, which is 0 in zero-delay simulation and is given for the layout in the
skew report (about 1.0 to 2.5 ns over the corners). Away from p_a every start-up
settles on this edge. Only when p lies inside the sampling register's aperture
around p_a, its setup and hold window widened by the clocks' jitter (some tens
of picoseconds), can a start-up settle on the edge one period later, so two link
resets at that phase can give latencies one period apart. The latency is then
fixed until link N resets again, and tx_clkN starts one period later with the
same first response, so the stream counted from the first tx_clkN edge is the
same. No phase measurement made once can remove this window, because the
departure edge must step by one period somewhere as p goes round the cycle.

The replayed response of cycle t is HRDATA, HREADY and HRESP of the record of
cycle t, with HRDATA 0 when t is a write data-phase cycle. A cycle t before t0,
or in which the pair was disabled, is replayed as idle: HRDATA 0, HREADY 1,
HRESP 0.

A response enters the transmit buffer four cycles before it departs. When a
pair is disabled in cycle d, every response that enters from cycle d on is
idle, so every response that departs from cycle d+4 on is idle. The four
responses that depart in cycles d to d+3 are replayed as usual, at the trace's
lag. This holds also when hrst_n returns LAGN to 16 at the edge that clears
CTRL.PAIR_EN[N].

7.3 ECC
-------

Each record is stored as a 96-bit SEC-DED codeword. Codeword bits 79:0 are the
record, 86:80 bits 6:0 of the write address, 87 the record's write data-phase
bit (section 6) and 95:88 the check bits. The check bits cover bits 87:0 and
bit 7 of the write address, which is not stored. On readback a single-bit error
is corrected, ECC_COUNTN.CE is incremented and STATUS.ECC_CE[N] is set. A double
error, or an address that is not the expected one after correction, is
uncorrectable. The response is then replayed from the uncorrected record bits,
with the record's own uncorrected write data-phase bit, ECC_COUNTN.UE is
incremented, STATUS.ECC_UE[N] is set and flag_err[N] pulses once. The compare
takes the same uncorrected record, and a difference in a compared field is a
divergence as usual. Every other record is replayed and compared as recorded.

ECC_INJ (section 11) inverts one or two codeword bits of exactly one record of
the selected pair, written within four core cycles after the write's data phase
while the pair is enabled. If the pair is disabled the injection waits for the
next trace. A waiting injection is dropped by core_rst_n and kept, with its
bits, by hrst_n.

7.4 Lag
-------

LAGN holds L, from 16 to 240, with reset value 16. A write while pair N is
enabled, or of a value outside 16 to 240, gets an ERROR response and changes
nothing. The cycles of a LAG write are given in section 11.3.

8 Checker link formats
======================

8.1 Request
-----------

The checker sends one request on every rx_clkN rising edge, in four lanes.
Lane k is rx_dataN[20k+19:20k], and rx_parN[k] makes the 21 bits of lane k and
its parity bit odd. The request fields are listed below.

========= ======= ========================================================
Bits      Field   Content
========= ======= ========================================================
31:0      haddr   Checker's HADDR in its cycle
63:32     hwdata  Checker's HWDATA in its cycle
65:64     htrans  HTRANS
66        hwrite  HWRITE
69:67     hsize   HSIZE
72:70     hburst  HBURST
76:73     hprot   HPROT
77        sot     Start of trace, set on the checker's first non-IDLE request
79:78     --      Reserved, 0, not compared
========= ======= ========================================================

The start-of-trace bit lies in lane 3.

8.2 Response
------------

The 34-bit response {HRESP, HREADY, HRDATA} is sent in two 18-bit lanes as
below. Each lane has one odd-parity bit.

============= ==========================================
tx_dataN bits Content
============= ==========================================
16:0          HRDATA[16:0]
17            Odd parity of tx_dataN[16:0]
32:18         HRDATA[31:17]
33            HREADY
34            HRESP
35            Odd parity of tx_dataN[34:18]
============= ==========================================

The reset value is the idle response with good parity, 0x200020000.

9 Compare
=========

9.1 Start of trace
------------------

Both streams start at the same bus event, the first record of the trace whose
HTRANS is not IDLE (BUSY counts as not IDLE here, in the queue and in the write
data-phase rule). Records from that one on are pushed into the pair's compare
queue as they are replayed, one each cycle. Earlier records are replayed but
not queued. On the request side, requests are discarded until one arrives with
sot 1 and good parity on all four lanes. That request and every later one are
compared in order. The sot bit is not read after the start.

9.2 Compared fields
-------------------

Each compared request is taken with the record at the head of the queue, which
is then removed. The fields are compared as follows.

================================ ===================================== ===========
Fields                           Compared when                         Class
================================ ===================================== ===========
htrans                           always                                control
hwrite, hsize, hburst, hprot     record's htrans is not IDLE           control
haddr                            record's htrans is not IDLE           address
hwdata against record data       record's cycle is a write data phase  data
================================ ===================================== ===========

A difference in any compared field is a divergence. flag_div[N] is 1 for one
cycle, STATUS.DIV[N] is set, and DIV_CAUSEN records the classes that differed.
CMP_COUNTN counts every compare. A request that is taken with its record in the
last enabled cycle is compared, counted and flagged as usual. No request is
taken from the first disabled cycle on, or once rx_rst_nN has fallen.

9.3 Link faults
---------------

Each event below is a link fault of pair N. PARITY, UNDERRUN and OVERRUN are
raised only while the pair is enabled and its compare has not been stopped by a
link reset. Requests in other cycles are discarded with no fault. EB_OVERFLOW
and TX_DRIFT are raised whenever the link is out of reset, whether or not the
pair is enabled. flag_err[N] is 1 for one cycle per cycle with one or more
events, and the matching LINK_STATUSN bit and STATUS.LINK_ERR[N] are set. An
ECC error is not a link fault. It sets STATUS.ECC_CE[N] or STATUS.ECC_UE[N] and
no LINK_ERR bit (section 7.3).

================ =================================================================
Bit              Event
================ =================================================================
PARITY           A request with a parity error on any lane. It is still compared
                 in order if the compare has started.
UNDERRUN         A request to compare finds the queue empty. It is not compared.
                 A start-of-trace request that finds the queue empty is not
                 taken as the start, and a later one can still start the compare.
OVERRUN          A record is pushed into a full queue. It is dropped.
EB_OVERFLOW      A request arrives while the elastic buffer is full. It is dropped.
TX_DRIFT         The transmit pointer distance moved by more than one entry
                 (latency below).
RESET            Link N was reset while the pair was enabled.
================ =================================================================

After a link fault the compare goes on in order. Software disables and enables
the pair to start a new trace.

9.4 Link start-up and latency
-----------------------------

When both sides of link N are out of reset, the transmit buffer measures the
phase between core_clk and rx_clkN once and starts reading a fixed distance
behind its write pointer, so that the latency of section 7.2 holds. tx_clkN
starts running on the rx_clkN edge that launches the first response after the
start-up, which is the response that entered in the first core cycle after the
core side left reset. The elastic buffer takes requests once its rx side has
seen the core side out of reset, so requests on the first three or four rx_clkN
edges after a reset are ignored. The buffer therefore starts empty after a
reset of either side alone, and the flag latency and queue occupancy are the
same as after a reset of both.
A phase step of rx_clkN moves the departure time by the step and does not skip or
repeat a word. A drift of more than one entry is a TX_DRIFT fault. The
transmit side sees the drift on the second rx_clkN edge after the pointer
moves, and its event passes a two-stage synchronizer into core_clk. For a pause
of rx_clkN of two or more periods, flag_err[N] and LINK_STATUSN.TX_DRIFT
therefore rise on the fifth core_clk edge after the first rx_clkN edge that
ends the pause, or on the sixth when the synchronizer resolves late.

The checker's turnaround is the number of rx_clkN cycles from the edge on which
response t departs to the edge on which request t is captured. It must be
between 1 and 6. A record waits in the queue for the turnaround plus 8 cycles,
one more if the start-up settled on the later edge and one more for an
elastic-buffer bubble, so the queue never overflows at a turnaround of 6. At 7
or 8 it can overflow, depending on the phase, and from 9 on it always
overflows. Each overflow is a link fault.

A new trace must not meet requests of the previous one. After a disable, a pair
stays disabled for at least 16 core cycles (8 hclk cycles) before it is enabled
again. After a core reset the lag of at least 16 cycles gives the same for
turnarounds up to 6. Software enables a pair while both of its cores issue IDLE,
and restarts the checker core for every new trace.

A request captured at rx_clkN edge E0 is compared, and flag_div of a
divergence rises, within 7 core cycles of E0 (6 without an elastic-buffer
bubble). The specification's limit is 8.

10 DMA pipeline
===============

dma_wr_o equals dma_wr_i two core_clk cycles earlier, and dma_rd_o equals
dma_rd_i two cycles earlier, in functional operation and in every reset. The buses
are not interpreted.

11 Control port
===============

11.1 Protocol
-------------

The control port is an AHB-Lite slave on hclk. A transfer is accepted when
ctl_hsel, ctl_hready and ctl_htrans[1] are 1. Only 32-bit accesses to
word-aligned addresses are supported, and other sizes get an ERROR response.
Reads and writes complete with no wait state, with two exceptions. A 32-bit
write to LAG0, LAG1 or LAG2 gets one wait state (section 11.3). A read that
directly follows a completed write gets one wait state and returns the
register's value after the write, and a read that follows a refused write gets
none. A write to a read-only register is ignored, completes with OKAY and
counts as completed. Every write that is answered with ERROR counts as refused.
An ERROR response takes two cycles. Unmapped addresses get an ERROR response.
ctl_irq is 1 while any STATUS bit is set whose IRQ_EN bit is 1.

Every control-port output depends on registers alone, so no control-port input
reaches a control-port output in the same hclk cycle.

11.2 Register map
-----------------

The registers are listed below. Registers marked "core" are in the core_clk
domain and follow core_rst_n. The others follow hrst_n.

====== ============== ==== ====== ============ ================================================
Offset Name           Type Domain Reset        Fields
====== ============== ==== ====== ============ ================================================
0x000  ID             RO   hclk   0x4C534901   [31:8] block identifier 0x4C5349, [7:0] revision (section 11.4)
0x004  CTRL           RW   hclk   0x0          [2:0] PAIR_EN
0x008  STATUS         W1C  core   0x0          [2:0] DIV, [5:3] LINK_ERR, [8:6] ECC_CE,
                                               [11:9] ECC_UE, [14:12] OVERRUN per target
0x00C  IRQ_EN         RW   hclk   0x0          Same layout as STATUS
0x010  LAG0           RW   hclk   0x10         [7:0] lag of pair 0
0x014  LAG1           RW   hclk   0x10         [7:0] lag of pair 1
0x018  LAG2           RW   hclk   0x10         [7:0] lag of pair 2
0x020  SLOT_COMMIT    RW   hclk   0x0          [2:0] write 1 to commit table k; reads pending
0x024  SLOT_COUNT     RO   core   0x0          [4:0] slot counter
0x030  ECC_INJ        RW   hclk   0x0          [6:0] BIT_A, [14:8] BIT_B, [16] DOUBLE,
                                               [21:20] PAIR; a write with [31] 1 injects
0x040  DIV_CAUSE0     W1C  core   0x0          [0] address, [1] control, [2] data
0x044  DIV_CAUSE1     W1C  core   0x0          As DIV_CAUSE0
0x048  DIV_CAUSE2     W1C  core   0x0          As DIV_CAUSE0
0x050  LINK_STATUS0   W1C  core   0x0          [0] PARITY, [1] UNDERRUN, [2] OVERRUN,
                                               [3] EB_OVERFLOW, [4] TX_DRIFT, [5] RESET
0x054  LINK_STATUS1   W1C  core   0x0          As LINK_STATUS0
0x058  LINK_STATUS2   W1C  core   0x0          As LINK_STATUS0
0x060  ECC_COUNT0     RO   core   0x0          [15:0] CE, [31:16] UE, each saturating
0x064  ECC_COUNT1     RO   core   0x0          As ECC_COUNT0
0x068  ECC_COUNT2     RO   core   0x0          As ECC_COUNT0
0x070  CMP_COUNT0     RO   core   0x0          [31:0] compares of pair 0, wrapping
0x074  CMP_COUNT1     RO   core   0x0          As CMP_COUNT0
0x078  CMP_COUNT2     RO   core   0x0          As CMP_COUNT0
0x100  SLOT0_LO       RW   hclk   0xDCEDCEDC   Shadow table 0, entries 15:0, entry s at [2s+1:2s]
0x104  SLOT0_HI       RW   hclk   0xFEDCEDCE   Shadow table 0, entries 31:16
0x108  SLOT1_LO       RW   hclk   0xDCEDCEDC   Shadow table 1, entries 15:0
0x10C  SLOT1_HI       RW   hclk   0xFEDCEDCE   Shadow table 1, entries 31:16
0x110  SLOT2_LO       RW   hclk   0xDCEDCEDC   Shadow table 2, entries 15:0
0x114  SLOT2_HI       RW   hclk   0xFEDCEDCE   Shadow table 2, entries 31:16
====== ============== ==== ====== ============ ================================================

Bits outside the listed fields read 0 and ignore writes, except that a LAG
write is checked on all 32 bits (section 11.3). ECC_INJ[31] also reads 0. A W1C
bit that is written with 1 in the same cycle as an event sets it stays set.
Writing 0 to a SLOT_COMMIT bit has no effect on its pending bit. An ECC_INJ bit
number above 95 or a PAIR of 3 inverts nothing, and DOUBLE with BIT_A equal to
BIT_B inverts one bit. Core-domain registers read as their reset values while
core_clk's domain is in reset.

11.3 LAG writes
---------------

A 32-bit write to LAG0, LAG1 or LAG2 at its word-aligned address gets exactly
one wait state, in which the write is checked. The write is refused when the
pair's enable bit CTRL.PAIR_EN[N] is 1 in the first data-phase cycle, or when
the 32-bit ctl_hwdata value is outside 16 to 240. The check is registered at the
end of the first data-phase cycle, and the cycles of the data phase are as
below.

================== ============= ========= =========================================
Data-phase cycle   ctl_hreadyout ctl_hresp Effect
================== ============= ========= =========================================
1                  0             0         Wait state. The refusal is registered at
                                           its end.
2, accepted        1             0         LAGN takes ctl_hwdata[7:0] at its end.
2, refused         0             1         First ERROR cycle. Nothing changes.
3, refused         1             1         Second ERROR cycle.
================== ============= ========= =========================================

The master holds ctl_hwdata through the whole data phase, as AHB-Lite
requires, so the value checked is the value written. The enable cannot change
between cycles 1 and 2, because only a CTRL write or hrst_n changes it and no
CTRL write completes inside the LAG write's data phase. The next transfer can
be accepted at the end of cycle 2 after an accepted write, and at the end of
cycle 3 after a refused one.

Byte and halfword writes to LAG0 to LAG2 get the two-cycle ERROR response of
section 11.1 at once, with no wait state, and change nothing. Misaligned and
unmapped addresses likewise get it at once.

11.4 Revisions
--------------

Revision B is the behaviour of this document. Release 1.2 carried it as an
ECO on the routed database of release 1.1, and releases 2.0 and 2.1 implement
it in the RTL. Revision C is carried as a metal-only ECO on the routed
database of release 2.1. The revisions are listed in the table below with the
value of ID[7:0], which identifies them.

========= =============== ==================================================== ========
Revision  Releases        Behaviour                                            ID[7:0]
========= =============== ==================================================== ========
A         1.1             LAG write decided in its only data-phase cycle       0x01
B         1.2, 2.0, 2.1   LAG write with one wait state, refusal registered    0x01
C         2.1 revision C  As B, and each flag held for two core_clk cycles     0x02
========= =============== ==================================================== ========

In release 2.1 each bit of ID[7:0] is driven by a cell that a change of metal
alone can set to 0 or 1, so that a metal-only revision reads its own value.
ID[31:8] reads 0x4C5349 in every revision.

Release 1.1 decided a LAG write in its only data-phase cycle, from ctl_hwdata
and the enable in that cycle, so ctl_hwdata reached ctl_hresp and
ctl_hreadyout within one hclk cycle. The differences between the two are
listed below.

============================= ============================================ ============================================
Item                          Release 1.1                                  Revision B
============================= ============================================ ============================================
32-bit LAG write              No wait state. The first data-phase cycle    One wait state. The refusal is registered,
                              completes the write or is the first ERROR    and the second cycle completes the write or
                              cycle                                        is the first ERROR cycle (section 11.3)
Byte or halfword LAG write    Two-cycle ERROR at once, no wait state       Unchanged
Port-to-port timing path      ctl_hwdata to ctl_hresp and ctl_hreadyout    None. No control-port input reaches a
                              in one hclk cycle                            control-port output in the same cycle
Shift-mode exception          False path from the control port's inputs    None. The exception would match no path
                              to its outputs                               and is dropped
============================= ============================================ ============================================

Revision C lengthens the flag pulses, so that a fault collection unit that
samples on hclk (core_clk / 2, edge-aligned) sees every event at one hclk
edge at least. Each of flag_div[N] and flag_err[N] is 1 in every core_clk cycle
in which revision B sets it to 1 and in the cycle after it. The rise is
unchanged, so the flag latency of section 14 is unchanged, and flags of events
in consecutive cycles form one pulse that ends one cycle after the last
event. The differences from revision B are listed below.

============================= ============================================ ============================================
Item                          Revision B                                   Revision C
============================= ============================================ ============================================
flag_div[N], flag_err[N]      1 for one cycle per cycle with an event      1 in each cycle with an event and in the
                                                                           cycle after it
Events in consecutive cycles  One pulse, one cycle per event               One pulse, one cycle longer than in B
core_rst_n asserted           Flags 0 from the fall                        Flags 0 from the fall, and a pending second
                                                                           cycle is dropped
rx_rst_nN asserted            flag_err[N] pulses once for one cycle if     flag_err[N] pulses once for two cycles if
                              pair N is enabled                            pair N is enabled
ID                            0x4C534901                                   0x4C534902
============================= ============================================ ============================================

hrst_n does not affect the flags in either revision. STATUS, DIV_CAUSEN, the
counters, ctl_irq and every other port behave as in revision B.

12 Where requests meet
======================

Requests that can meet on one address or resource, and the outcome of each, are
listed below.

================================================ ============================================================
Case                                             Outcome
================================================ ============================================================
Write and read address of one delay line          They never meet. The read address trails the write address
                                                  by L minus the pipeline depth, at least 5 and at most 240.
Two cores request one target in one cycle         Only the owner of the slot can be granted. The other waits.
Slot owner arrives while another core's data      Grant delayed until the target is ready in a slot of the
phase at that target is open                      owner. OVERRUN bit of the target is set.
Two targets granted in one cycle                  Allowed. Each target has its own table.
Shadow table written during traffic               No effect until SLOT_COMMIT and the next wrap.
SLOT_COMMIT within two cycles of a wrap           Takes effect at the following wrap.
LAG written while the pair is enabled             One wait state, then a two-cycle ERROR response. No
                                                  change (section 11.3).
LAG write directly followed by a CTRL write       The CTRL write's address phase is held through the wait
                                                  state and accepted at the end of the LAG write's second
                                                  cycle. The LAG write is checked against the enable before
                                                  the CTRL write, which lands one hclk cycle later.
CTRL write directly followed by a LAG write       The CTRL write lands at the edge that accepts the LAG
                                                  write's address, so the LAG write is checked against the
                                                  new enable. A LAG write to a pair just enabled is refused.
Read directly after a LAG write                   One wait state, and the new value is returned. After a
                                                  refused LAG write, no wait state and the old value.
hrst_n asserted in a LAG write's wait state       The transfer ends as in any hrst_n (section 3). The write
                                                  is lost, and LAGN holds its reset value 0x10 from the
                                                  second hclk edge after the fall.
CTRL disables a pair during traffic               From the second cycle after the write's data phase, responses
                                                  are idle, compares stop and the queue is emptied (section 7.1).
Address phase in the cycle in which core_rst_n    Not accepted.
falls
Grant in the cycle in which core_rst_n falls      Issued in the next cycle and completed at the target.
                                                  Nothing is granted after it until the reset ends.
Shadow table written while its commit is pending  ERROR response, no change (section 5.1).
W1C clear and a new event in one cycle            The bit stays set.
Read directly after a write to the same register  One wait state. The read returns the register's value
                                                  after the write.
Request with sot 1 and bad parity in start state  Not taken as start. PARITY fault.
Request with sot 1 after the start                Compared as usual, sot ignored.
Request with sot 1 before any record is queued    UNDERRUN fault if its parity is good. Not compared, not
                                                  taken as the start.
================================================ ============================================================

13 Test mode
============

With test_mode 1, hclk's and every rx_clkN's domain is clocked from core_clk,
each reset synchronizer passes its reset pin directly, and every clock gate is
enabled while scan_en is 1. The block then has eight scan chains from scan_in[i]
to scan_out[i]. Functional behaviour is not defined in test mode.

14 Figures for verification
===========================

Throughput is counted over a window of whole core cycles that starts once all
three pairs compare, as compares x 1000 / (cycles x period in ns). With every
pair comparing in every cycle the figure is 400 M compares/s. The flag latency
is counted in core cycles from the rx_clkN edge that captures the divergent
request to the core_clk edge on which flag_div rises.
