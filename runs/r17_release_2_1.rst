.. ===========================================================================
.. r17_release_2_1.rst : recover stage, spare cells and revision C
.. ===========================================================================

R17 and R18 Release 2.1 and revision C
======================================

R17a to R17d are trials of release 2.1's parts, each on release 2.0's flow
with one change: the recover stage on R16's database (R17a and R17b), the
spare groups on a 400 um grid through every stage (R17c) and the ECO stage on
R17c's routed database (R17d). R18 is the first run of release 2.1 with all
of them, from an empty build folder.

Recover stage
-------------

R17a took cells out by trial edits on the extracted wires. A buffer taken out
joins two nets, and the joined net lost its extracted parasitics, while the
one-net placement estimate of this OpenROAD build (est::estimate_parasitic_net)
stops with a segmentation fault. Every removal was therefore timed with no
wire, and every refused trial that was put back left its nets without a wire
too, which spoiled the trials after it. 1,663 edits (10,160 um2) looked free;
once rerouted, setup read -0.994 ns, with 258 setup and 19 limit misses::

    round 1, routed              setup -0.994 ns, hold 0.066 ns, setup tns -16.29 ns

R17b changes no connection during a trial. Sizing uses ``replace_cell``,
which keeps the nets' extracted wires, the tree stage's hold cells are judged
from their slack and delay without an edit and taken out in one batch, and
setup repair buffers are left. The stage stands between the repair and fix
stages, so the fix stage mends what it leaves::

    round 2, routed              setup -0.260 ns, hold 0.061 ns, setup tns -0.391 ns
    routed     sized  1259 cells,    6800.4 um2 freed
    routed     holds    95 cells,    1585.8 um2 freed

================================ ============ ============
Figure                           R16          R17b
================================ ============ ============
Cell area (um2, no fill)         1,125,133    1,117,714
Utilization                      51.943%      51.750%
Setup, func slow (ns)            +0.084       +0.079
Hold, func fast (ns)             +0.070       +0.057
Power in all (mW)                150.27       149.86
Power without the SRAMs (mW)     81.76        81.35
Sign-off                         OPEN, goals  OPEN, goals
================================ ============ ============

The setup floor of R17b was 0.15 ns, set before the loss was measured. The
measured route loss of a sized cell was 0.003 ns at the median, 0.19 ns at the
90th percentile and 0.56 ns at most, and 142 sized cells went back after the
reroute. The floor is 0.20 ns from R18 on. The fix stage put back 16 hold
cells and 12 buffers for shift-mode limits, where the sizing had checked the
functional limits only. The power saved is 0.41 mW.

Spare groups
------------

R17c built release 2.0's flow with the spare groups at a 400 um pitch (28
groups, 380 cells, 4,369 um2) and the revision field. Every stage ran clean:
100 spare and revision ties held through the tie fanout repair, 12,070 tie
cells shared to 2,064 with none of the spares', the 16 spare flip-flops on
leaf buffers of their trees, 0 overflow and 0 route violations, setup +0.020
and hold +0.053 ns in the final report. ``make spare-check``, ``scan-sim``
(8 chains, 10,945 flip-flops) and ``skew-report`` passed (core_clk skew 0.537
ns, insertion 2.643 ns). Sign-off was not run. The cells other than spares
came out 4,173 um2 smaller than R16's, with a synthesis 92 cells smaller.

ECO stage
---------

R17d ran revision C's ECO stage on R17c's routed database. The map found the
six new flip-flops and twelve gates, and every cell went on a spare of its
group, 2 to 21 um from the cells it connects. 56 nets changed. The scratch
route held 52,891 nets and left 12 violations: shorts where held wires crossed
the open output of a spare nor2 and of the revision field's unused tie, and
spacing at two other pins::

    violation type: Short
        srcs: net:_04214_ net:u_ctl_regs.revision\[1\]
        bbox = (2128.2200, 1543.3000) - (2128.4200, 1543.4350) on Layer Metal2

Metal alone cannot move the held wires. A used spare beside a violation is
now passed over and the edit made again; on R17d the second attempt passed
over three spares of pair 0's error group. The revision field's bit cannot
take another cell, so its free pin needs room kept in the base layers.

R18
---

R18 (commit adfb3f6) covered every open output, gates and revision ties, by a
Metal2 obstruction of the pin's size. Synthesis to global route ran clean (0
overflow, 848 obstructions), but detailed routing stood at 895 violations
after five passes, 850 of them Metal2 shorts, against 25 in R17c's third
pass. A gate's output pin spans most of the cell, so its obstruction covered
the input pins' access points, whose tie wires then had no legal way in::

    Viol/Layer      Metal2 Metal4
    Metal Spacing       43      0
    Short              850      2

R18 was stopped in detailed routing. From R19 on only the revision field's
open tie outputs, which are single small pins with no input beside them in
the cell, keep an obstruction.

R19
---

R19 is the first whole run of release 2.1, ``make signoff`` in a clean
checkout of aea477e with an empty build folder, started at the pinned thread
counts. The figures below were read while it ran. Its build folder was lost
with its machine before the fix stage, finish, the ECO stage and both levels'
sign-off had been read, so no sign-off line stands here.

================================ ================================
Stage                            Result
================================ ================================
Spares                           64 groups, 848 cells, 8,680 um2; 8 revision
                                 outputs kept free; 16 spare flip-flops in
                                 the 8 chains
Global route                     0 overflow; setup -1.570 ns, hold -0.770 ns
Detailed route                   0 violations
Repair stage                     round 2 routed: setup -0.213 ns, hold
                                 +0.069 ns; 52.128% (4,887 um2 over)
Recover stage                    1,116 cells sized down (5,253 um2) and 129
                                 tree hold cells out (2,143 um2) once
                                 routed, 72 put back; setup -0.096 ns, hold
                                 +0.067 ns; 51.944% (2,139 um2 under 52%)
================================ ================================

The margin under 52% after the recover stage is 2,139 um2, not the 5,094 um2
that plan section 11.3 estimated from R17c, because R19's repair stage came
out 52.128% with the spares in, about 3,000 um2 above the estimate's base.
The fix stage still adds its cells.
