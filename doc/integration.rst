.. ===========================================================================
.. integration.rst : chip integration notes for lsi
.. ===========================================================================

=============================
Goldeye-LSI Integration Notes
=============================

1 Design
========

``lsi`` is a hard block of IHP SG13G2, hardened flat with nine SRAM macros
inside, on a die of 2,210.88 by 1,772.82 um (R16). It sits between the three
main cores and the shared flash, SRAM and peripheral bridge, and it is the far
end of the three checker links. The checker links stand on the west edge, the
main-core ports and flags on the east, the target ports on the south, and the
control port, clocks, resets and test pins on the north. The DMA's buses pass
through from north to south. Behaviour at the ports and registers is stated in
the Goldeye-LSI Interface Specification.

These notes describe release 2.0 (R16). It is built from the RTL with
revision B's behaviour, in which the control port's LAG value check is
registered, and it keeps the ports, behaviour and clocks of release 1.2.
Release 1.2 differs from release 1.1 only in the control port's answer to a
LAG write, as listed in the Goldeye-LSI Interface Specification, section 11.4.
Release 2.0 draws less power, because the register taps' clock trees use
lighter buffers and three register banks are clock-gated while idle (the slot
tables, the ECC counters and the crossbar's write data).

The project's own checks passed on R16's database: the control port's no-path
check in both modes, the skew report at both corners, the scan shift
simulation, the four-state reset simulation, the target-port cone and the
views check. A figure marked with a run comes from that run. The views of
section 8 were rebuilt and checked on R16's database.

2 Clocks
========

The block takes three kinds of clock and drives one, as listed below.

========== ===== ========== ===================================================
Clock      Dir   Frequency  Relation at the pins
========== ===== ========== ===================================================
core_clk   in    133.3 MHz  Main clock, 25 MHz in scan shift
hclk       in    66.7 MHz   core_clk divided by two, every rising edge on a
                            rising edge of core_clk
rx_clkN    in    133.3 MHz  Forwarded by checker N, the frequency of core_clk
                            with an unknown phase
tx_clkN    out   133.3 MHz  rx_clkN echoed with tx_dataN, low while link N is
                            down
========== ===== ========== ===================================================

Paths between hclk and core_clk are timed inside the block as synchronous. The
constraints define both clocks on their pins with the same zero edge, and the
only allowance between them is the uncertainty of every path, 0.2 ns for setup
and 0.05 ns for hold, jitter included. A skew in either direction shortens hold
one way, so the chip must derive both clocks from one source and keep their
skew and jitter at the block's pins within 0.05 ns. The port timing model has
no arc between the two clocks, so chip-level timing cannot catch this skew. In
R16 every path between hclk and core_clk met setup and hold at both corners.

The phase of rx_clkN must be stable once link N is up. A phase step moves the
departure of the responses by the step, and a drift of more than one transmit
entry is a TX_DRIFT fault.

In scan shift test_mode and scan_en are 1, every domain runs on core_clk
through the block's test clock muxes, and tx_clkN echoes core_clk. The eight
chains run from scan_in[i] to scan_out[i] through 1,366 to 1,367 flip-flops
each, 10,929 in all (R16). Every reset synchronizer then passes its pin
directly, so the tester holds every reset pin high, and the DMA buses do not
pass through the block. Only the functional and shift modes are timed.

The insertion from each clock pin, measured on the routed database (R26) with
the corner's wire capacitance, is given below. The skew report handed over
with the block gives the same figures for each corner, and the port timing
model carries a minimum and a maximum clock-tree delay for each clock and
corner.

=============================== ======================= =======================
Clock and registers             Slow (1.08 V, 125 C)    Fast (1.32 V, -40 C)
=============================== ======================= =======================
core_clk, flip-flops            2.191 to 2.685 ns,      0.977 to 1.170 ns,
                                mean 2.430 ns           mean 1.059 ns
hclk, flip-flops                mean 2.528 ns           mean 1.036 ns
rx_clkN, capture registers only 0.928 to 1.021 ns       0.363 to 0.395 ns
=============================== ======================= =======================

The rx_clkN row holds only the 84 capture registers of each link, because the
specification's insertion and spread figures for rx_clk apply to the receive
front end. The other rx_clkN registers of a link (elastic-buffer entries,
pointer synchronizers and the transmit registers, 646 per link) sit deeper in
the tree. Their insertion is given below for information.

==== ============================ ============================
Link Slow (1.08 V, 125 C)         Fast (1.32 V, -40 C)
==== ============================ ============================
0    0.911 to 1.545 ns,           0.354 to 0.617 ns,
     mean 1.472 ns                mean 0.584 ns
1    0.882 to 1.520 ns,           0.345 to 0.605 ns,
     mean 1.442 ns                mean 0.574 ns
2    0.947 to 1.580 ns,           0.366 to 0.626 ns,
     mean 1.510 ns                mean 0.596 ns
==== ============================ ============================

3 Resets and start-up
=====================

Each domain has its own active-low reset, asserted asynchronously and released
on the second rising edge of its own clock after the pin rises, so that clock
must run at the release. Each reset may be driven alone while the other domains
run on. The table below summarizes what each one does, and the Goldeye-LSI
Interface Specification, section 3, gives every port's value.

=========== =================================================================
Reset       While asserted, and after release
=========== =================================================================
core_rst_n  The main-core ports accept nothing, both sides of every link are
            held and tx_clkN is low. Delay lines, queues, flags, status and
            the slot tables are cleared, and the configuration is kept.
            mcN_hready rises on the third edge after the pin rises, and an
            enabled pair starts a new trace in the second cycle out of reset.
hrst_n      The control port accepts nothing. From the second hclk edge after
            the fall every pair is disabled, every lag is 16 and the shadow
            tables are cleared. ctl_hreadyout rises on the hclk edge after the
            release. A master must not start a transfer to the control port
            before then (Interface Specification, section 3).
rx_rst_nN   Both sides of link N are held, tx_clkN is low and pair N's compare
            stops, while recording and the main-core port go on. After the
            release replay resumes, and compare waits until the pair is
            disabled and enabled again.
=========== =================================================================

The targets are outside the block's reset. The mcN request state, the slot
arbiter and the target ports therefore take a synchronous copy of core_rst_n,
asserted on the first core_clk edge after the pin falls and released on the
third edge after it rises, one edge after the rest of the domain. A transfer
granted in the cycle of the fall still completes at the target, and none
follows. The control port's configuration takes a copy of hrst_n that behaves
the same on hclk. The DMA pipeline has no reset and keeps its two-cycle latency
through every reset.

The write data of that last transfer are the main core's HWDATA at the first
core_clk edge after the fall. A main core that shares core_rst_n must hold
HWDATA until that edge, or the chip must deliver core_rst_n to the main cores
at least one core_clk cycle after it reaches this block. Otherwise the target
can be written with the core's reset value.

At power-up the resets are released and the pairs started in the order below.

1. Hold every reset low and start core_clk, hclk and every rx_clkN.
2. Release core_rst_n and hrst_n, in either order, and once ctl_hreadyout has
   risen, program each pair's lag and the slot tables over the control port.
3. Release rx_rst_nN once rx_clkN is stable. The link measures its phase once,
   when both of its sides are out of reset.
4. Set CTRL.PAIR_EN[N] while both cores of pair N issue IDLE. A bit set at
   core_clk edge e enables the pair one core cycle later, in cycle e+1, where
   its trace starts.
5. Start main core N and checker N. Compare begins at the first address phase
   that is not IDLE, which the checker marks with its start-of-trace bit.

4 Port budgets
==============

The budgets below are the time given to the chip outside the block, as the
constraints of each mode apply them. A budget against the mean counts from the
mean clock arrival at the block's registers (section 2), and one against the
pin from the clock at the block's pin.

================== ========= ======= ============================ ===========================
Interface          Clock     Against Input delay                  Output delay
================== ========= ======= ============================ ===========================
Main core N        core_clk  mean    0 to 3.4 ns                  0 to 3.4 ns
Flags              core_clk  mean                                 0 to 3.0 ns
Targets            core_clk  mean    0 to 3.75 ns                 0 to 3.75 ns
DMA                core_clk  mean    0 to 4.0 ns                  0 to 4.0 ns
Control port       hclk      mean    0 to 6.0 ns                  0 to 6.0 ns
Test pins          core_clk  mean    0 to 3.75 ns                 0 to 3.75 ns
Checker request    rx_clkN   pin     valid 2.2 ns each side
Checker response   tx_clkN   pin                                  within 0.4 ns of the edge
Every port, shift  core_clk  mean    0 to 20 ns                   0 to 20 ns
Resets             none              at most 7.5 ns to the
                                     synchronizer
================== ========= ======= ============================ ===========================

The minimum delay of 0 ns means that an input holds its value until the mean
clock arrival and that an output changes no earlier than it. Every input is
timed as driven by sg13g2_buf_4 and every output as loading 10 fF, in both
modes, so the chip drives each input at least that strongly and places the
first load of each output close to its pin. test_mode is static. The
delivered constraints apply these budgets at each corner (section 8.1).

Each control-port output depends on registers alone. No control-port input
reaches a control-port output in the same hclk cycle, and the chip budgets no
path from port to port at the control port. In R16 the no-path check found
none in the functional or the shift mode. Release 1.1 has such a path, from
ctl_hwdata through its LAG value check to ctl_hresp and ctl_hreadyout, with
0.119 ns of setup slack at the slow corner in R11 (-0.024 ns in R10, before
the fix stage took repair buffers off it). Both slacks were measured in the
runs of release 1.2.

A 32-bit write to LAG0, LAG1 or LAG2 always gets one wait state, in which the
value is checked (Goldeye-LSI Interface Specification, section 11.3). Other
control-port transfers keep the timing of release 1.1.

5 Checker links
===============

Checker N sends one 80-bit request on every rising edge of rx_clkN, in four
20-bit lanes with one odd-parity bit each. Every bit must be valid from 2.2 ns
before to 2.2 ns after the edge at the block's pins, so skew between the lanes
and rx_clkN across the die is paid from the checker's side of the window. The
chip routes each link's lanes and its clock as one matched group. Inside the
block the capture clock reached every register of a link within 0.027 ns (R16,
slow corner).

Each 36-bit response leaves on a rising edge of tx_clkN, edge-aligned, and every
tx_dataN bit changes within 0.4 ns of that edge at the pins. A word is
therefore valid for 6.7 ns, and the checker samples it on the falling edge of
tx_clkN that follows, or on a rising edge that it delays by about half a
period. In R16 every bit changed between 0.160 ns and 0.010 ns before its edge
at the slow corner and between 0.066 ns and 0.006 ns before it at the fast
corner, without OCV. While link N is down, tx_clkN is low and tx_dataN
holds the idle response with good parity (0x200020000). When a reset takes the
link down, tx_clkN is low from the end of any high phase under way at the fall.
Note that tx_clkN is the checker's own clock returned after two die crossings,
so the checker needs its own crossing from tx_clkN into its core.

The checker's turnaround is the number of rx_clkN cycles from the edge on which
response t departs to the edge on which request t is captured. It holds the
checker's registers and both die crossings, and it must be between 1 and 6.
At 7 or 8 the compare queue can overflow, depending on the phase, and from 9
on it always does, each time as a link fault. The testbench runs 7 to 10 at
two phases, where 7 and 8 gave no fault.

6 Transmit start-up aperture
============================

The response of cycle t leaves on the rx_clkN edge at (t+L)T + p, where p is
the delay from a core_clk rising edge to the next rx_clkN rising edge. The
transmit buffer chooses this edge once at each link start, by sampling a
core_clk register with an rx_clkN register. When p lies inside that register's
setup and hold window around the phase p_a, widened by jitter, the sample can
resolve either way and the start-up can settle one period later. Two link
resets at one phase can therefore give latencies one period apart, each fixed
until link N resets again. No measurement made once removes this window, since
the departure edge must step by one period somewhere as p goes round the cycle.

In the late case tx_clkN also starts one period later, with the same first
response. A checker that counts responses from the first tx_clkN edge after
link start sees the same stream either way, while one that counts from its own
reset or from a fixed number of rx_clkN edges can be one word off. The record
waits one cycle longer in the compare queue, which still keeps a spare entry at
a turnaround of 6.

p_a moves with the insertion difference between core_clk and rx_clkN, so it
differs by link and corner as shown below.

========== ========================== ==========================
Link       p_a, slow corner           p_a, fast corner
========== ========================== ==========================
0          2.309 to 2.462 ns (R16)    1.001 to 1.080 ns (R16)
1          1.858 to 2.432 ns (R16)    0.843 to 1.066 ns (R16)
2          2.208 to 2.380 ns (R16)    1.047 to 1.126 ns (R16)
========== ========================== ==========================

7 Power
=======

The block has one supply, VDD and VSS at 1.2 V nominal, and joins the macros'
VDD! and VDDARRAY! to VDD inside. Its supply pins are vertical TopMetal1 straps
of 2.2 um over the full die height, fed from the Metal5 straps over the macros
and the Metal1 rails. VSS and VDD alternate every 37.8 um, so each net repeats
at a pitch of 75.6 um. The first VSS strap is centred 47.88 um and the first
VDD strap 85.68 um from the die's west edge, 29 VSS and 28 VDD straps in all
(R05). The abstract blocks Metal1 to Metal5 over the whole outline and
carries the TopMetal1 straps as its supply pins.
TopMetal2 over the block is the chip's, and the chip's horizontal TopMetal2
straps cross every TopMetal1 strap and connect to it.

The block's static IR drop is held to 3% of the supply per rail, measured from
ideal supplies at its straps. The chip's grid up to the straps adds its own
drop. The table below gives the block's share as measured and what is left for
the chip's grid where the chip's budget is 3% per rail from its pads to every
cell.

======== ============ ============================ ============================
Rail     Block limit  Block's drop                 Left for the chip's grid
======== ============ ============================ ============================
VDD      3%           0.16%, 1.89 mV (R16)         2.84% (R16)
VSS      3%           0.15%, 1.78 mV (R16)         2.85% (R16)
======== ============ ============================ ============================

The drop was computed at the typical corner for 150.3 mW (R16), about 125 mA,
with the activity of the sustained workload from a simulation without cell
delays, so glitch power is left out.

8 Hand-off views
================

``make views`` writes the views below from the routed database into
``build/lsi/views/``. Each timing view exists once for each corner (slow,
typ and fast).

=============================== ==============================================
View                            Files
=============================== ==============================================
Layout and abstract             ``lsi.gds``, ``lsi.lef``
Gate netlist                    ``lsi.v``
Parasitics                      ``lsi_CORNER.spef``
Port timing model, late         ``lsi_CORNER.lib``
Port timing model, early        ``lsi_CORNER_early.lib``
Constraints                     ``lsi_MODE_CORNER.sdc``, for func and shift
Skew report                     ``lsi_skew.txt``
=============================== ==============================================

8.1 Constraints
---------------

Each SDC file holds one mode at one corner in plain SDC and reads on its own
with ``lsi.v`` and the corner's SPEF. It sources no other file. The budgets of
section 4 count from the mean clock arrival at the block's registers, which
differs by corner, so each corner has its own file. The arrival is taken at a
reference register, the one whose arrival lies nearest the mean of its clock.
An input delay holds the budget plus that register's late clock arrival in its
``-max`` value and its early clock arrival in its ``-min`` value. An output
delay names the register as ``-reference_pin``, because the check of an output
against that pin takes back the pessimism on the clock path that the launching
register shares with the reference register, which no single number can carry.
The header of each file gives the reference register of every clock with its
early, late and mean arrival. The clocks are propagated, and the derates,
drive and load are those of sign-off.

Read this way with the kit's Liberty, each file gives every port the slack
that the block's sign-off reported for the same mode and corner, within 1 ps.
The views check holds the func and shift files of every corner to that,
endpoint by endpoint. Sign-off reports the worst path of each endpoint,
so a port has a figure where one of its paths is the worst at some endpoint.
The table gives the check on the routed database of R16.

===== ====== ================== ==========================================
Mode  Corner Ports with a slack Largest difference from sign-off
===== ====== ================== ==========================================
func  slow   1,627 of 1,726     0.000002 ns (49,038 paths at 48,684 ends)
func  typ    1,628 of 1,726     0.000001 ns (49,038 paths at 48,684 ends)
func  fast   1,630 of 1,726     0.000002 ns (49,038 paths at 48,684 ends)
shift slow   1,609 of 1,726     0.000004 ns (48,752 paths)
shift typ    1,614 of 1,726     0.000001 ns (48,752 paths)
shift fast   1,620 of 1,726     0.000001 ns (48,752 paths)
===== ====== ================== ==========================================

8.2 Port timing model
---------------------

The model of a corner is a pair of Liberty files with the same pins, input
checks and clock insertion, to be read as the late (``-max``) and the early
(``-min``) library of that corner. The late file gives each output the latest
arrival from its clock, and the early file the earliest, so hold at the
block's outputs is checked at the fast corner against the early file. The two
cannot share a file, because OpenSTA keeps one timing group per pin pair and
kind and drops a second one without a warning. The arcs are listed below.

=============== =========================================== ==============================
Arc             Pins                                        Table axes
=============== =========================================== ==============================
Setup, hold     every data input against its clock          input and clock transition,
                                                            5 by 5
Clock to output every data output from its clock            clock transition and load,
                                                            5 by 6
Combinational   tx_clkN from rx_clkN                        clock transition and load,
                                                            5 by 6
Clock tree path core_clk, hclk and rx_clkN, minimum and      clock transition, 5
                maximum
=============== =========================================== ==============================

The transitions run from 0.01 to 0.4 ns and the loads from 1 fF to 0.3 pF,
with 10 fF among them. Every figure is nominal at the corner, without derates
or uncertainty, which the chip applies itself, and without the driving cell of
the constraints. Each corner is written in an OpenROAD session of its own.
The tables of the input checks come from write_timing_model, run once for each
pair of input and clock transitions on the axes, since it writes scalar checks
at the transitions in force. The output tables are measured on the block at
each clock transition and load, since write_timing_model gives late tables over
load alone. The views check holds both files of every corner to the block's
own timing at an input transition of 0.07 ns and a load of 10 fF, and it
compares 13,738 figures at each corner. The table below gives the largest
errors for the routed database of R16.

====== ================================== ==================================
Corner Outputs, late and early            Setup and hold checks
====== ================================== ==================================
slow   0.7 ps                             1.8 ps
typ    0.8 ps                             1.7 ps
fast   0.7 ps                             1.4 ps
====== ================================== ==================================

In R11 the early and the late arc differed by more than 1 ps at 146 of the 769
outputs, most at ctl_hresp and ctl_hreadyout (0.73 and 0.55 ns at the fast
corner), whose registers reach the pin by paths of different length. These
figures are release 1.2's.

9 Known weaknesses
==================

The weaknesses below touch integration.

- The transmit start-up aperture of section 6 stays open (Goldeye-LSI Design
  Review, section 3).
- A transfer granted as core_rst_n falls takes the next edge's HWDATA (section 3).
- The target inputs keep the least room. At the slow corner tgt2_hready into
  the read-data register of main-core port 0 (g_mc[0].u_mc_port.hrdata_q[20])
  has 0.221 ns of setup slack (R16), the least of the endpoints whose worst
  path starts at a port.
- core_clk insertion is 2.685 ns and the skew with the SRAM pins 0.505 ns at
  the slow corner (R26), inside the specification's 2.7 ns and 0.6 ns. The
  SRAM clocks lead their DOUT registers by 0.201 to 0.348 ns. The chip
  balances to the port timing model.
- hclk's mean arrival is 0.098 ns after core_clk's at the slow corner and
  0.023 ns before it at the fast corner (R26).
- Only rising edges of tx_clkN are timed. Its duty cycle is that of rx_clkN
  passed through a clock gate and an echo cell, and it is not measured.
- Shift mode meets hold with 0.116 ns of slack at the slow corner and
  0.071 ns at the fast corner (R16). The scan shift simulation runs without
  delays.
