.. ===========================================================================
.. integration.rst : chip integration notes for lsi
.. ===========================================================================

=================================
Goldeye-LSI Integration Notes
=================================

1 Design
========

``lsi`` is a hard block of IHP SG13G2, hardened flat, with a core of about
2,120 by 1,696 um and nine SRAM macros inside. It sits between three main cores
and the shared flash, SRAM and peripheral bridge, and it is the far end of the
three checker links. The DMA's read and write buses pass through it from north
to south. Its ports, registers and behaviour are stated in the Goldeye-LSI
Interface Specification, and its implementation in the Goldeye-LSI Design Plan.
These notes give what the block needs from the chip around it and what it gives
the chip.

2 Clocks
========

The block takes three kinds of clock and drives one. The chip must provide
them as listed below.

========== ============== ===================================================================
Clock      Frequency      What the chip provides
========== ============== ===================================================================
core_clk   133.3 MHz      The main clock, from the MCU clock unit. 25 MHz in scan shift.
hclk       66.7 MHz       Synchronous to core_clk at 1:2, with every rising edge on a
                          core_clk rising edge at the block's pins
rx_clkN    133.3 MHz      Forwarded by checker core N with its request. Same frequency as
                          core_clk, any phase, stable once link N is up
tx_clkN    133.3 MHz      Output. rx_clkN echoed with the responses, low while link N is down
========== ============== ===================================================================

Paths between hclk and core_clk are timed inside the block as synchronous, with
their edges aligned at the pins. The block's timing holds no allowance for skew
between the two pins, so the chip must deliver both from one source and balance
them to each other at the block's edge. The port timing model does not show
these internal paths, so chip-level timing cannot catch a skew between them.

Every reset is released on the second rising edge of its own clock, so each
clock must run while its reset is released. A phase step of rx_clkN after link
start moves the departure of the responses by the step, and a drift of more
than one entry is reported as a TX_DRIFT fault.

3 Resets and start-up
=====================

Each of core_rst_n, hrst_n and rx_rst_nN is asserted asynchronously and may be
driven alone. What each reset does, and what every port shows during it and
after it, is in the Goldeye-LSI Interface Specification, section 3. The DMA
buses are never reset and keep their two-cycle latency through every reset.

The targets are not in core_rst_n, so a transfer that the arbiter granted in
the cycle in which core_rst_n falls is still issued and completed. Its write
data are sampled at the first core_clk edge after the fall. A main core that
shares core_rst_n must therefore hold HWDATA until that edge, or core_rst_n
must reach the main cores at least one core_clk cycle after it reaches this
block. Otherwise the target can be written with the core's reset value.

At power-up the resets are released and the pairs started in the order below.

1. Hold every reset low and start core_clk, hclk and every rx_clkN.
2. Release core_rst_n and hrst_n, in either order.
3. Program each pair's lag and the slot tables over the control port (section 6).
4. Release rx_rst_nN once rx_clkN is stable. The link measures the phase between
   rx_clkN and core_clk once, when both of its sides are out of reset.
5. Set CTRL.PAIR_EN[N]. The trace of pair N starts in the first enabled cycle.
6. Let main core N issue its first transfer. The main core must keep HTRANS
   IDLE until the pair is enabled, because compare starts at the first
   address phase of the trace that is not IDLE, and the checker marks its own
   first such request with the start-of-trace bit. Both must be the same bus
   event.

A reset of link N while pair N is enabled stops the pair's compare, sets
LINK_STATUSN.RESET and pulses flag_err[N]. Replay resumes when the link is up,
but software must disable and enable the pair to start a new trace. A core reset
keeps the configuration registers, so a pair whose enable bit is 1 starts a new
trace in the first cycle after the reset ends. An hclk reset disables every
pair and returns every lag to 16.

4 Port budgets
==============

The budgets below are the specification's limits. The outside part is the time
given to the chip, as the input or output delay of each port. The inside part is
what is left to the block after the register's setup or its clock-to-Q with 5%
OCV, and the setup uncertainty of 0.2 ns. It is derived at the slow corner, not
measured.

================= ========== ============ ============== ============== ============================
Interface         Clock      Reference    Outside in     Outside out    Inside (derived)
================= ========== ============ ============== ============== ============================
Main core N       core_clk   mean arrival 3.4 ns         3.4 ns         3.56 ns in, 3.41 ns out
Flags             core_clk   mean arrival                3.0 ns         3.81 ns out
Targets           core_clk   mean arrival 3.75 ns        3.75 ns        3.21 ns in, 3.06 ns out
DMA               core_clk   mean arrival 4.0 ns         4.0 ns         2.96 ns in, 2.81 ns out
Control port      hclk       mean arrival 6.0 ns         6.0 ns         8.46 ns in, 8.31 ns out
Checker request   rx_clkN    pin          valid 2.2 ns                  2.67 ns setup, 0.89 ns hold
                                          each side
Checker response  tx_clkN    pin                         within 0.4 ns  0.08 ns and 0.19 ns margin
Scan and test     core_clk   mean arrival 50% of 40 ns   50% of 40 ns   about 19.5 ns
================= ========== ============ ============== ============== ============================

Budgets against the mean arrival count from the mean core_clk or hclk arrival
at the block's registers, which is up to 2.7 ns after the clock pin. The chip's
clock tree must therefore be balanced to the block's insertion, which the port
timing model gives for each corner. The minimum input and output delay is 0 ns
on every port of these interfaces, so an input must not change before the mean
clock arrival. The checker-link budgets are held at the block's pins. Every
input is timed as driven by sg13g2_buf_4, and every output loads 10 fF, in both
modes. test_mode is static.

5 Checker links
===============

The checker's turnaround is the number of rx_clkN cycles from the edge on which
response t departs to the edge on which request t is captured. It holds the
checker's own input and output registers and the flights across the die in both
directions. It must be between 1 and 6, as stated in the Goldeye-LSI Interface
Specification, section 9.4. The compare queue's depth against this round trip
is derived in the Goldeye-LSI Design Plan, section 6.1.

The response of cycle t departs on the rx_clkN edge that follows core_clk edge
t + L by the link's phase (Goldeye-LSI Interface Specification, section 7.2).
The 2.2 ns window applies to every request bit at the block's pins, so any skew
between the lanes and rx_clkN across the die is paid from the checker's side of
the window. The chip must route each link's lanes and its clock as one matched
group. Inside the block the rx_clkN spread is held within 0.2 ns across a lane
and 0.5 ns across a link.

6 Programming
=============

6.1 Lag
-------

LAGN holds the lag of pair N in core cycles, from 16 to 240, and is 16 after an
hclk reset. It is set at boot to the pair's lag. It can be written only while
the pair is disabled. A write while the pair is enabled, or of a value outside
16 to 240, gets an ERROR response and changes nothing. To change the lag,
software clears CTRL.PAIR_EN[N], writes LAGN and sets the enable again, which
starts a new trace. The checker core must restart with it.

6.2 Slot tables and guard slots
-------------------------------

A grant in slot s puts the transfer's address phase at the target in slot s + 1
and its data phase from slot s + 2. With W wait states, the target is ready
again in slot s + 2 + W. Another core's request that falls in slots s + 1 to
s + 1 + W is delayed and sets its target's OVERRUN bit. Each change of owner in
the table of target k must therefore be preceded by at least 1 + W\ :sub:`k`
guard slots (entry 3), where W\ :sub:`k` is the most wait states that target k
inserts. A two-cycle ERROR response counts as one wait state. Within its own run
of slots a core gets at most one transfer in every 2 + W\ :sub:`k` slots.

The reset table gives each core every fourth slot with one guard slot after core
2 only, so it sets OVERRUN whenever two cores use one target in adjacent slots.
Software must program each table for its target before the pairs are enabled.

An example for a target with three wait states is given below. It has four
guard slots before each change of owner.

========= ========== ===========================================================
Slots     Owner      Register values
========= ========== ===========================================================
0 to 6    core 0     SLOTk_LO = 0x557FC000
7 to 10   guard
11 to 17  core 1     SLOTk_HI = 0xFFAAAFF5
18 to 21  guard
22 to 27  core 2
28 to 31  guard
========= ========== ===========================================================

A table is changed by writing SLOTk_LO and SLOTk_HI and then writing 1 to bit k
of SLOT_COMMIT. The active table takes the whole shadow table at the next wrap
of the slot counter that is at least two cycles later. Until then a write to
that shadow table gets an ERROR response and changes nothing, so software reads
SLOT_COMMIT until bit k is 0 before it writes the table again.

6.3 Pair enable
---------------

A pair is enabled by setting its bit of CTRL.PAIR_EN after its lag, its link and
the slot tables are set up, in the order of section 3. Disabling a pair stops
its compare and empties its queue. The four responses already in the transmit
buffer still depart, and every later response is idle.

7 Test mode and scan
====================

With test_mode 1 every domain runs on core_clk, and the block has eight scan
chains from scan_in[i] to scan_out[i]. Shift runs at 25 MHz with scan_en 1. In
test mode every reset synchronizer passes its reset pin directly, so the tester
must hold core_rst_n, hrst_n and every rx_rst_nN high during shift. hclk and
rx_clkN are not used in test mode. The DMA pipeline's registers are in the
chains, so the DMA buses do not pass through the block while scan_en is 1. In
functional operation test_mode and scan_en must be 0. Each chain holds about
1,270 flip-flops, as derived in the Goldeye-LSI Design Plan, section 5.6. The
exact lengths come with the netlist.

8 Power
=======

The block has one supply, VDD and VSS at 1.2 V nominal. The macros' VDD! and
VDDARRAY! are both joined to VDD inside the block. The supply pins are the
block's upright TopMetal1 straps, and their positions are in the abstract. The
block uses no TopMetal2, so the chip's horizontal TopMetal2 straps run across it
and connect to the TopMetal1 pins.

The block's static IR drop is held to 3% of the supply on each rail, measured
from its TopMetal1 pins. The drop of the chip's grid up to those pins adds to
it, so the chip's own grid must stay within the chip's total budget less the
block's 3%. The block's supply current for this analysis comes from the
sign-off power analysis on the workload's activity (160.9 mW, with a drop of
0.34% on the worst rail in run R04).

9 Hand-off views
================

The views are built from the final routed database in ``build/lsi/`` and are
never committed. They are listed below with the make target that builds them.
They were last built in run R04 from a design that is not signed off.

======================= ============================================== ==============================
View                    File                                           Make target
======================= ============================================== ==============================
Layout                  build/lsi/6_final.gds                          ``make gds``
Abstract                build/lsi/views/lsi.lef                        ``make views``
Port timing model       build/lsi/views/lsi_{slow,typ,fast}.lib        ``make views``
Netlist with scan       build/lsi/views/lsi.v                          ``make views``
Parasitics              build/lsi/views/lsi.spef                       ``make views``
Constraints             constraints/lsi_func.sdc, lsi_shift.sdc        committed
Skew report             build/lsi/reports/skew/                        ``make skew-report``
======================= ============================================== ==============================

The port timing model holds the block's port arcs and its clock insertion at
each corner. It does not hold the block's internal crossings, which are closed
inside the block under the clock relations of section 2.
