.. ===========================================================================
.. r20_port_defects.rst : layout of the port-defect repairs
.. ===========================================================================

R20 to R22 Layout of the port-defect repairs
=============================================

The repaired RTL (commit 973ca36) changes the reset slot tables, the commit
handshake of the slot tables, the codeword of the delay line and the W1C
strobe's reset, with release 2.1's spares and flow. R20 is ``make signoff`` at
973ca36 from an empty build folder, run beside the testbench work, so its
bench still held the model of the old tables. R21 is ``make signoff`` at
2d0421e (the testbench and model of the repairs) from an empty build folder.
Its synthesis netlist and its databases to the repair stage are identical to
R20's byte for byte (1_synth.v, 3_place, 4_cts, 5_route, 5_3_eco), so it was
stopped in the recover stage once R20 had shown the misses below. R22 is
``make signoff`` at 3451d59 on a copy of R21's build folder, from the recover
stage on, with the fix stage and ECO stage changes that R20 called for.

R20
---

Synthesis gave 40,836 cells (35,146 logic cells, 10,932 registers). Global
route had no overflow, at -1.517 ns of setup, and detailed route ended with 0
violations. The repair stage left -0.374 ns, the recover stage sized 1,030
cells down (4,855 um2) and took 126 tree hold cells out (2,061 um2), and the
fix stage ended at -0.252 ns. Utilization is 51.932%. Sign-off::

    FAIL  slack        41 of 42 items passed, 166 s
            fail setup/func/slow_1p08V_125C: -0.8761 ns (at least 0), u_core_rst_sync.sync_reg/Q to u_xbar_arb.table_q[2][41]/D; 114 of 22449 endpoints miss, by 23.42 ns in all
    OPEN  goals        4 of 5 items passed, 0 s
            fail logic_power_mw: 80.149 (at most 77.89) [open: ...]
    SIGNOFF FAIL lsi (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, slack, record; open: goals; not applicable: frozen, rebuilt, levels, faults

The bench, coverage, mutants and gatesim failures are the old model's reset
tables (0xE4E4E4E4 expected), which 2d0421e replaces. Power is 148.65 mW, and
80.15 mW outside the SRAMs. Three misses follow.

Setup into the slot tables. The arbiter's reset copy now also qualifies the
commit, so it reaches each table bit's load through the commit logic and not
only through the reset mux. The shift session of the fix stage repairs limits
that only shift judges, and its repair_design put three sg13g2_buf_1 on that
net (fanout29916 to fanout29918), one of them at 1.47 ns on 290 fF. That
session times shift only, so the functional miss was first seen at sign-off::

    8    0.29    1.83    1.47    4.93 ^ fanout29918/X (sg13g2_buf_1)
    6    0.03    0.54    0.93    5.86 v _57149_/Y (sg13g2_inv_1)
    ...
                                 -0.88   slack (VIOLATED)

Setup from tgt2_hready to main core 0's hrdata_q. The tree stage's setup
repair had strung 13 rebuffer cells in series, all within 15 um, on this path
(rebuffer27942 to rebuffer27975, in 4_cts already). The path crosses the die
twice: from the pin at the bottom edge to the select logic beside main core
0's port, down again to the target's read-data gates and back up to hrdata_q.
The fix stage took the run out, with the joined net timed without a wire (the
known weakness of the trial), and lost 0.221 ns of it to the route::

    setup -0.342 -> -0.305 ns: repair buffers rebuffer27975, ..., rebuffer27942 taken out
    round 1, routed              setup -0.257 ns, hold 0.053 ns, setup tns -3.260 ns
    setup -0.249 ns at g_mc[0].u_mc_port.hrdata_q[13]/D: no larger size and no repair buffer run taken out helps

core_clk skew. The skew report reads 0.658 ns for the flip-flops at the slow
corner, against 0.6 ns, from u_xbar.hwdata_q (1.934 ns) to the DOUT registers
and u_dma_pipe.rd_stage2_q (2.591 ns). After the tree the estimate was 0.344
ns (2.139 to 2.482 ns), and the repair stage's routed database already reads
1.946 to 2.596 ns, so the routed wires of the tree, not a later stage, make
the spread. Release 2.0 routed to 0.585 ns.

The ECO stage of revision C mapped the change onto spares, and its first
attempt left 3 route violations, passing over spare_pair0_div_inv1. The second
left one, a Metal2 spacing violation between a held wire and
spare_pair0_err_tie_high0_net, and the stage stopped because no used spare had
a pin on the violation's nets. A used spare's inputs leave its group's tie
net, whose wire is then routed again.

Every other own check passed on R20's database: no-path in func and shift,
xcheck on RTL and netlist, tgt-cone, scan-sim (8 chains, 10,948 flip-flops),
views-check (LEF, Liberty at three corners, SDC in both modes) and
spare-check (864 cells as listed).

Fix-stage trials
----------------

Two trials ran the fix stage alone on a copy of R20's recover database. With
the repair stage's setup repair added behind the fix stage's own moves, the
first round reached +0.052 ns before its route and -0.202 ns after it. The
second round's repair then stopped with RSZ-0074 on a net whose antenna diode
had been put in after routing. With antenna nets and the feed nets of runs
taken out held untouched, the first round read +0.024 ns before its route and
-0.233 ns after it, and the second round's repair stopped with RSZ-0074 again,
on a net that the first round had changed (net27207). The repair therefore
runs in the first round only (3451d59). Neither trial reached a positive
routed slack on the hrdata_q path, because every trial on it is timed before
its joined nets are routed.

R22
---

R22 ran from the recover stage on with three changes: the shift session's
limit-repair buffers take sg13g2_buf_8 (0e20ef9), the fix stage's first round
repairs setup and the stage has three rounds (52e2721, 3451d59), and the ECO
stage passes over a group's used spares when its tie net breaks a rule
(3451d59).

The recover stage gave R20's figures again (1,030 cells sized, 126 hold cells
out). In the fix stage the first round's setup repair took the worst path
from -0.037 to +0.024 ns before the route, and the route lost 0.257 ns of it;
the second and third rounds found no size that helped::

    round 1, setup repair, 825 nets held setup 0.024 ns, hold 0.005 ns, setup tns 0.000 ns
    round 1, routed              setup -0.233 ns, hold 0.054 ns, setup tns -2.507 ns
    round 3, routed              setup -0.245 ns, hold 0.055 ns, setup tns -2.743 ns
    shift, 10 buffers of the limit repair take sg13g2_buf_8

The slot tables' path went from -0.876 to +0.39 ns. Sign-off of lsi::

    FAIL  slack        41 of 42 items passed, 214 s
            fail setup/func/slow_1p08V_125C: -0.25281 ns (at least 0), tgt2_hready to g_mc[0].u_mc_port.hrdata_q[13]/D; 23 of 22449 endpoints miss, by 2.895 ns in all
    FAIL  record       17 of 19 items passed, 0 s
    SIGNOFF FAIL lsi (not signed off): 27 passed; failed: slack, record; open: goals; not applicable: frozen, rebuilt, levels, faults

================================ ============ ============ ============
Figure                           R16 (2.0)    R20          R22
================================ ============ ============ ============
Setup, func slow (ns)            +0.084       -0.876       -0.253
Hold, fast (ns)                  +0.070       +0.054       +0.056
Utilization                      51.943%      51.932%      51.935%
Power in all (mW)                150.27       148.65       148.66
Power without the SRAMs (mW)     81.76        80.15        80.15
core_clk skew, flip-flops (ns)   0.585        0.658        0.658
================================ ============ ============ ============

The record check fails because ``runs/signoff.csv`` holds release 2.0's
figures; no run of this state has been recorded, since it is not a release.

Own checks of R22: no-path, xcheck, tgt-cone, scan-sim (8 chains of 1,368 to
1,369 flip-flops, 0 mismatches), views-check and spare-check pass; the skew
report fails as in R20 (0.658 ns).

Revision C's ECO stage on R22's database passed over spare_pair0_div_inv1 and
spare_pair0_err_flop0 after the first attempt (3 violations), then
spare_pair0_err_nor1 and spare_pair0_err_nor0, and stopped after the third
with the violation of R20 at the same place::

    violation type: Metal Spacing
        srcs: net:g_mc\[0\].u_mc_port.rec_hsize\[0\]$_DFF_P_.Q net:spare_pair0_err_tie_high0_net
        bbox = (2073.2200, 1359.6050) - (2073.4000, 1359.6400) on Layer Metal2

Any used spare of group pair0_err leaves that group's tie net, so its wire is
routed again whichever of them is passed over. lsi_eco2 was not built, and
its sign-off and own checks were not run.

R22e
----

``make eco2-signoff`` at 78c2bbd on R22's build folder, where a violation on a
spare group's tie net passes over every used spare of that group. Attempts 1
and 2 passed over the used spares of groups pair0_div and pair0_err, attempt 3
spare_pair1_div_inv0, and attempt 4 routed clean::

    route DRC of the changed nets: 0
    frozen check: 194110 cells, 52670 unchanged nets compared, 54 changed nets, 0 differences
    SIGNOFF FAIL lsi_eco2 (not signed off): 24 passed; failed: gatesim, equiv, rtl, slack, electrical, goals, record; not applicable: rebuilt, levels, faults

The edit is wrong at pair 0's error flag::

    fail registers: 1 of 10941 registers' next states differ from the synthesised netlist: g_pair[0].u_pair_cmp.flag_err
    fail final/test=ecc,ecc_neighbours: ... cycle 518: flag_div 000 flag_err 001, expected 000 000
    fail cells_removed: 2 (at most 0)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst place8613/X 9 (at most 8), place8617/X 9 (at most 8)

Pair 0's error logic went to spare_grid5_7 (inverter g1 185 um from its
cells), and the spare map's own random-vector check passed the edit. The
cause of the wrong next state and of the two removed cells was not found in
this run.

R22f
----

The ECO scripts of f21a557 (spare map by registers read, buffer copies for
dead buffers and full nets) on a copy of R22's build folder. The map now takes
``_00060_`` for pair 0's error event, where R22e had taken the link event
``u_ctl_regs.status_event[3]``, which lacks the decoder's uncorrectable error.
The stage routed clean on its fourth attempt; 0 differences in the frozen
check, 4 loads moved to buffer copies::

    SIGNOFF FAIL lsi_eco2 (not signed off): 27 passed; failed: antenna, slack, goals, record; not applicable: rebuilt, levels, faults

Equivalence, the rtl check, the gate-level bench and the electrical limits
passed. Two misses were the stage's own:

- antenna: net ``_00225_`` reached a Metal2 ratio of 373 at
  ``spare_pair2_err_flop1/D``. The scratch session's antenna loop had ended
  on its round count, and the edit never read that report.
- goals, cells removed 2: the two revision ties that the edit freed kept
  their output on no net, and sign-off counts such a cell as removed.

a6f2f01 makes the scratch session's last antenna report stand, passes over
the used spares at its violating pins, and gives each freed tie an open net
of its own.

R23a and R23b
-------------

Trials of f21a557's tree and placement changes, on working states:

- R23a: the read-data gates set at their registers. At the tree, setup repair
  left six sg13g2_buf_1 in series after main core 0's load select (0.78 ns);
  with series repair buffers taken out, the tree stage's estimate of the
  read-data paths was +0.06 ns and its worst path -0.19 ns (ev_cause_data).
- R23b: R22's placement with f21a557's tree stage. Taking the series repair
  buffers out took the tree stage's worst path from -0.929 to -0.054 ns before
  hold repair, -0.189 ns after it; at global route, -1.052 ns (tns -21.5 ns),
  the read-data paths -0.442 ns (tgt1_hready to main core 0's hrdata_q[8]).
  Stopped at global route.

R23d
----

``make signoff`` from an empty folder on a working state: a6f2f01 without the
section of ``flow/place.tcl`` that sets the read-data gates at their
registers, beside R23 on the same machine, stopped in the recover stage. Both built the same netlist; their
placements differ only by those gates. The repair stage's figures::

                                 R23 (a6f2f01)   R23d (working)
    global route, estimated      -2.278 ns       -1.639 ns
    routed, extracted            -2.736 ns       -1.135 ns
    repair stage, round 2 routed -0.237 ns       -0.506 ns

At R23d's repair stage the worst paths were main core 0's hresp_q (-0.52 ns),
hrdata_q[8] (-0.43 ns) and state_q[0] (-0.42 ns), all from the targets'
hready; the repair stage's setup repair reached only -0.667 ns in its first
round, where R23's reached +0.004 ns. The gates set at their registers stay.

R23
---

``make signoff`` from an empty build folder at a6f2f01. The checkout moved to
49b5eb7 while the fix stage ran, before the final stage began: 49b5eb7 changes
only ``flow/finish.tcl``, which no earlier stage reads, so every stage ran on
the inputs that a checkout of 49b5eb7 gives. 4b58db1 adds ``flow/eco.tcl`` to
the final stage's inputs and changes no result. The first attempt of this run
was lost with the machine at its repair stage; its stages up to detailed
route were the same.

Read data and tree. Placement set 191, 200 and 197 read-data gates at main
cores 0 to 2's hrdata_q registers. The tree stage's setup repair reached
+0.054 ns before hold repair and left no series run of its buffers to take
out; its hold repair put 1,109 delay cells in. The repair stage ran twice: the
make that drove it was stopped in its shift session, and the stage, redone
from the routed database, gave the same figures. Setup by stage (flow's own reading, both
corners, transmit paths left out from the repair stage on)::

    tree stage                    setup -0.189 ns, tns -0.228 ns
    global route (estimate)       setup -2.278 ns, tns -177.8 ns, 0 overflow
    detailed route                0 violations, 0 antenna violations
    repair, routed, extracted     setup -2.736 ns
    repair, round 1 routed        setup -0.378 ns (96 drivers over limits buffered)
    repair, round 2 routed        setup -0.237 ns
    recover                       624 cells sized down, 118 tree hold cells out
    fix, rounds 1 to 3 routed     setup -0.085, -0.056, -0.057 ns
    final, repeater, routed       setup +0.043 ns, hold +0.070 ns

The path left by the fix stage was tgt2_hready to main core 0's hrdata_q[31]:
a placement buffer (sg13g2_buf_16) drove 0.519 pF along about 1 mm to the
load select's nand2, 0.854 ns from its output to the nand2's output. The
final stage's repeater session found that wire at 0.463 ns over 1,059 um and
put one sg13g2_buf_8 half way::

    fixed, extracted             setup -0.089 ns, hold 0.070 ns, setup tns -0.869 ns
    wire net7873: 0.463 ns over 1059 um, repeater at (1924.8 820.3) for 2 loads
    repeaters, setup repair      setup 0.058 ns, hold 0.070 ns, setup tns 0.000 ns
    repeaters, routed            setup 0.043 ns, hold 0.070 ns, setup tns 0.000 ns

Sign-off of lsi in the run, and the recording run on the same database with
R22's setup row taken out of ``signoff/pending``::

    FAIL  slack        42 of 43 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row lsi:slack:setup/func/slow_1p08V_125C: remove the row
    OPEN  goals        4 of 5 items passed
            fail logic_power_mw: 82.341 (at most 77.89)
    FAIL  record       17 of 19 items passed
    SIGNOFF FAIL lsi (not signed off): 27 passed; failed: slack, record; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN lsi (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

================================ ============ ============ ============
Figure                           R16 (2.0)    R22          R23
================================ ============ ============ ============
Setup, func slow (ns)            +0.084       -0.253       +0.043
Hold, fast (ns)                  +0.070       +0.056       +0.071
Utilization                      51.943%      51.935%      52.008%
Power in all (mW)                150.27       148.66       150.84
Power without the SRAMs (mW)     81.76        80.15        82.34
core_clk skew, flip-flops (ns)   0.585        0.658        0.487
core_clk skew with SRAMs (ns)    0.585        --           0.560
================================ ============ ============ ============

Power by role (``make power-breakdown``, R23): SRAMs 68.50 mW, tree buffers
16.35, trunk and express lines 2.77, clock gates 0.42, flip-flops 38.63,
repair buffers 13.23, hold buffers 1.27, port buffers 1.58, synthesis buffers
1.63, logic 6.46. R22's breakdown by role was not made, so the 2.19 mW
against R22 is not assigned to roles; against R16 the buffers other than the
tree's rose by 1.42 mW.

Own checks of R23: no-path (func and shift), xcheck (RTL and netlist),
tgt-cone, scan-sim (8 chains of 1,368 to 1,369 flip-flops, 0 mismatches)
pass. The skew report passes every clock figure (core_clk skew of the
flip-flops 0.487 ns against 0.658 ns in R22, with the SRAM clock pins 0.560
ns, insertion 2.598 ns, SRAM leads 0.161 to 0.382 ns) and fails on
utilization, 52.008% against 52%. Views-check (LEF 1,728 ports, Liberty
13,738 figures a corner within 1.8 ps, SDC of both modes at three corners
within 0.000002 ns) and spare-check (864 cells) pass.

Revision C on R23's database (``make eco2-signoff`` within the run): the
spare map and patched synthesis as in R22f. Each attempt of the ECO stage
took about 21 minutes::

    route DRC of the changed nets: 24
    antenna violations on the changed nets: 1 pins
    attempt 1: 6 spares beside the violations are passed over: spare_pair1_div_flop1 spare_pair2_err_inv0 spare_pair1_err_inv0 spare_pair0_err_flop0 spare_pair0_err_inv0 spare_pair0_err_nor1
    route DRC of the changed nets: 16
    attempt 2: 6 spares beside the violations are passed over: spare_pair1_err_flop1 spare_pair1_div_flop0 spare_pair1_div_inv0 spare_pair0_err_flop1 spare_pair0_err_inv1 spare_pair0_err_nor0
    route DRC of the changed nets: 8
    attempt 3: 2 spares beside the violations are passed over: spare_pair1_err_flop0 spare_control0_flop1
    route DRC of the changed nets: 4
    Error: eco_stage.tcl, 832 4 routing violations and 1 antenna violations on the changed nets

The four violations left are one Metal2 spacing between
``u_ctl_regs.revision[1]``, whose bit moves to its other tie, and net
``_05773_``; the revision bit takes no spare, so passing spares over cannot
clear it. The antenna violation stood on the wire from pair 1's new flag_div
register to its output buffer output12897 (attempt 1: partial ratio 229.5
against 200), on whichever spare flip-flop took it. lsi_eco2 was not built,
and its sign-off and own checks were not run. ``make signoff`` ended::

    release 2.1: sign-off 1, own checks 2; revision C: 2
