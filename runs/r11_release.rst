.. ===========================================================================
.. r11_release.rst : fix stage takes repair buffer runs out; release run
.. ===========================================================================

R11 Release 1.1 and revision B signed off from one clean checkout
=================================================================

In R10 the repeatable flow rebuilt release 1.1 with a setup miss of
0.024 ns on ctl_hwdata to ctl_hreadyout, the LAG path that revision B
removes. R11a found a fix stage that closes it, and R11 is the release run:
``make signoff`` from a clean checkout of 95865a4 with an empty build
folder.

R11a The fix stage on the LAG path
----------------------------------

A build of the release's stages up to the repair stage (5_3_eco) in a
scratch folder gave R10's figures on the way (repair rounds losing 0.346 and
0.198 ns to routing, -0.084 ns left on ctl_hwdata to ctl_hreadyout). The
path, read on that repaired database at the slow corner:

::

    _57171_/Y (sg13g2_nand4_1)     0.865 ns   54 fF, slew 0.994 ns
    place8241/X (sg13g2_buf_4)     0.274 ns
    place8041/X (sg13g2_buf_2)     0.222 ns
    _57234_/Y (sg13g2_nor2_2)      0.137 ns   the LAG decision, two loads:
      rebuffer28446 (buf_1) -> rebuffer28422 (buf_2) -> _58401_ -> ctl_hreadyout
      rebuffer29725 (buf_1) -> _35256_ -> _42420_ -> ctl_hresp

The two ports share the decision net, and each branch carries setup repair
buffers in series that drive a few femtofarads. Taking one branch's buffers
out moves their loads onto the decision net and slows the other branch, so
a trial must time both ports, which the worst slack does.

``flow/fix.tcl`` now tries each gate of the worst path at every larger size
of its family (before: one size up), and where no size helps, tries each run
of setup repair buffers in series on the path (``rebuffer*``, ``split*``;
hold, limit, port, clock and placement buffers keep their reasons) taken out.
The edit is made through the database inside the round's incremental global
route: each load moves to the net ahead of the run and the buffers and their
nets are removed, so that the router sees every pin change. R10b's
``remove_buffers`` had stopped the incremental route with GRT-0703. A trial
that does not give a better worst slack, or brings more drivers near their
slew or load limits, is put back as it was.

The stage on that repaired database:

::

    setup -0.084 -> -0.016 ns: place8041 sg13g2_buf_2 becomes sg13g2_buf_8
    setup -0.016 -> -0.011 ns: place8241 sg13g2_buf_4 becomes sg13g2_buf_8
    setup -0.011 ns, -0.011 ns with rebuffer28446, rebuffer28422 taken out, 0 drivers near limits: kept
    setup -0.011 ns at ctl_hreadyout: no larger size and no repair buffer run taken out helps
    round 1, routed              setup -0.011 ns, hold 0.056 ns, setup tns -0.018 ns
    setup -0.011 -> -0.006 ns: _30495_ sg13g2_nand2_1 becomes sg13g2_nand2_2
    setup -0.006 -> 0.003 ns: output13199 sg13g2_buf_2 becomes sg13g2_buf_4
    setup 0.003 -> 0.006 ns: _57170_ sg13g2_inv_4 becomes sg13g2_inv_8
    setup 0.006 -> 0.030 ns: repair buffers rebuffer28446, rebuffer28422 taken out
    setup 0.030 -> 0.038 ns: rebuffer29725 sg13g2_buf_1 becomes sg13g2_buf_2
    setup 0.038 -> 0.040 ns: output13200 sg13g2_buf_2 becomes sg13g2_buf_8
    setup 0.040 -> 0.146 ns: repair buffers rebuffer29725 taken out
    round 2, routed              setup 0.119 ns, hold 0.063 ns, setup tns 0.000 ns
    left after the round: 0 SRAM clock pins, 0 SRAM outputs, 0 links' transmit sides, 0 limit misses

In round 1 the trial gained on ctl_hreadyout and lost as much on ctl_hresp,
so it was put back. The put-back nets are timed on placement estimates until
the round's route, and hold read -0.009 ns before the round's hold repair
mended it. Round 2, with ctl_hresp's side sized first, kept both runs. The
routed round lost 0.027 ns against its estimate.

R11 Release run
---------------

``make signoff`` from a clean checkout of 95865a4 with an empty build folder.
It rebuilt release 1.1 to GDS, ran its sign-off (8 cores) and own checks
beside revision B's stages, then revision B's sign-off and own checks.

R11's databases equal those of the scratch build behind R11a (its release
stages, continued to 6_final and through revision B's stages) at every
stage of both levels, and so do the final netlists and DEF. As in R09, the
global-route database 5_1_groute differs inside odb's own records, and the
detailed route after it is identical again. The GDS files differ in their
header dates.

Release 1.1
~~~~~~~~~~~

The repair stage gave R10's figures (rounds losing 0.346 and 0.198 ns to
routing, -0.084 ns left), and the fix stage R11a's, to +0.119 ns routed.
Sign-off's worst setup path is now ctl_hwdata[7] to ctl_hresp, the other
branch of the LAG decision, at +0.119 ns.

::

    PASS  slack        42 of 42 items passed, 283 s
    SIGNOFF PASS lsi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    XCHECK PASS 38 outputs known in 30400 samples over 400 cycles       (RTL and netlist)
    CONE PASS 8 port registers, 29 registers one cycle behind, 0 with an asynchronous reset
    SCAN PASS 8 chains, 10927 flip-flops, 0101 and 0011 flushed, 11193 bits compared
    6_final slow: SKEW PASS at the slow corner
    6_final fast: SKEW PASS at the fast corner
    VIEWS LEF PASS: 1728 ports, 9 SRAMs, 0 misses
    VIEWS LIB PASS slow: 7179 figures compared, worst difference 0.0000 ns on checks and 0.0069 ns on outputs, 0 misses

Revision B
~~~~~~~~~~

``eco/eco_patch.py`` and ``eco/lsi_eco1.tcl`` found the same patch and the
same places as in R10: the old check's net net8035 replaced by refuse_q,
26 cells added (24 gates, refuse_q and phase_q[3]), the same 7 removed,
refuse_q and phase_q[3] clocked from clknet_leaf_41_hclk_int and stitched
into chains 6 and 7 (chains of 1,365 to 1,367), detailed route with 0
violations, no antenna violation. The release's fix stage, run from the
patched copy, sized nothing and put one hold buffer at an SRAM data input
(g_pair[2] macro 1, A_DIN[3]), where hold read 0.063 ns against its 0.07 ns
margin; the routed hold stayed 0.063 ns. Sign-off counts that buffer among
the cells added.

============================ ================== ==================
Figure                       Release 1.1 (R11)  Revision B (R11)
============================ ================== ==================
Setup, func, slow            +0.119 ns          +0.130 ns
Worst setup path             ctl_hwdata[7] to   tx_data1[17]
                             ctl_hresp
Hold, func, fast             +0.063 ns          +0.063 ns
Control-port port-to-port    paths, both modes  none
Cells added / removed        --                 27 / 7
Cells moved                  --                 0
Nets rerouted                --                 87
Flip-flops                   10,927             10,929
Power                        156.5 mW           156.0 mW
Sign-off                     SIGNOFF PASS       SIGNOFF PASS
============================ ================== ==================

::

    PASS  equiv        6 of 6 items passed, 119 s
    PASS  slack        42 of 42 items passed, 137 s
    PASS  frozen       6 of 6 items passed, 224 s
    PASS  goals        3 of 3 items passed, 0 s
            note: cells_added = 27, with no bound
            note: cells_removed = 7, with no bound
            note: cells_moved = 0, with no bound
            note: nets_rerouted = 87, with no bound
    SIGNOFF PASS lsi_eco1: 31 passed; not applicable: rebuilt, levels, faults

Own checks
~~~~~~~~~~

Revision B's own checks in R11:

::

    NOPATH PASS func: no control-port path from input to output
    NOPATH PASS shift: no control-port path from input to output
    XCHECK PASS 38 outputs known in 30400 samples over 400 cycles       (RTL and netlist)
    CONE PASS 8 port registers, 29 registers one cycle behind, 0 with an asynchronous reset
    SCAN PASS 8 chains, 10929 flip-flops, 0101 and 0011 flushed, 11207 bits compared
    6_final slow: SKEW PASS at the slow corner
    6_final fast: SKEW PASS at the fast corner
    VIEWS LEF PASS: 1728 ports, 9 SRAMs, 0 misses
    VIEWS LIB PASS slow: 6923 figures compared, worst difference 0.0000 ns on checks and 0.0069 ns on outputs, 0 misses

``make signoff`` ended with exit status 0 after 3 h 14 min:

::

    release 1.1 sign-off 0, own checks 0; revision B stages 0, sign-off and own checks 0

Revision B's skew report in R11 equals the scratch build's but for the
database path in its header, and its figures equal R10's, which the README's
targets table and the integration notes give, now marked R11. The layout
picture was drawn from R11's GDS of revision B (``make eco-picture``).
``runs/signoff.csv`` holds figures recorded by ``signoff run --record`` on
the scratch build's databases, which are byte-identical to R11's.

Not checked: the strict antenna deck, the kit's extra DRC rules, and whether
the tools repeat at another thread count than the pinned one.
