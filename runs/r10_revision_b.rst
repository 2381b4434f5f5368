.. ===========================================================================
.. r10_revision_b.rst : release run of revision B, the control-port ECO
.. ===========================================================================

R10 Revision B on the rebuilt release 1.1
=========================================

R10 is ``make signoff`` from a clean checkout of f17b9b0 with an empty build
folder. It rebuilds release 1.1 to GDS with the repeatable flow of R09,
signs it off as lsi, runs revision B's ECO on that routed database and signs
revision B off as lsi_eco1. R09b, a build of the same stage inputs in another
folder, gave the same databases byte for byte (``r09_repeatability.rst``),
and its revision B run was the rehearsal of R10's. R10's databases, netlists
and patch equal R09b's at every stage of both levels; their GDS files differ
only in the dates of the library and structure headers.

Release 1.1
-----------

The repair stage lost 0.346 and 0.198 ns of setup to routing in its two
rounds and left -0.084 ns on ctl_hwdata to ctl_hreadyout. The fix stage sized
six gates on that path and then found no single resize that helps:

::

    setup -0.084 -> -0.053 ns: place8041 sg13g2_buf_2 becomes sg13g2_buf_4
    setup -0.053 -> -0.016 ns: place8041 sg13g2_buf_4 becomes sg13g2_buf_8
    setup -0.016 -> -0.011 ns: place8241 sg13g2_buf_4 becomes sg13g2_buf_8
    setup -0.011 ns at ctl_hreadyout: no single resize helps
    ...
    setup 0.006 ns at ctl_hreadyout: no single resize helps
    round 2, routed              setup -0.024 ns, hold 0.063 ns, setup tns -0.024 ns

Sign-off agreed:

::

    FAIL  slack        41 of 42 items passed
          fail output_setup/func/slow_1p08V_125C: -0.024453 ns (at least 0), ctl_hwdata[7] to ctl_hreadyout
    SIGNOFF FAIL lsi (not signed off): 29 passed; failed: slack

The path runs from the input buffer of ctl_hwdata through the value check
(two nand4 gates and two buf_8 repair buffers of 0.22 ns each), the response
logic, two repair buffers in series (buf_1 and buf_2, 0.236 ns together,
driving 11 fF) and a nor2 that drives 48 fF of wire to the output buffer. An
attempt to take the two series buffers out in the fix stage (R10b, f07a645)
stopped inside the round's incremental global route:

::

    setup -0.011 ns at ctl_hreadyout: no single resize helps
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

It was taken back (dfced28). The miss stands in ``signoff/pending``, and with
that row the sign-off of lsi reads SIGNOFF OPEN. Revision B does not have the
path.

Revision B
----------

``eco/eco_patch.py`` on the release's netlist and the patched synthesis:

::

    check net net8035 replaced by \u_ctl_regs.refuse_q$_DFFE_PN0P_.Q at 1 pins
    registers compared 606 in the control port, 0 beyond it
    registers repatched 5, cells added 26, cells removed 7, registers added 2

The five repatched registers are phase_q[0], ready_q and write_q, and the two
new ones, refuse_q and phase_q[3] (synthesis codes the response phases
one-hot, so the wait cycle brings a state bit). The old value check stays and
now feeds refuse_q. ``eco/lsi_eco1.tcl`` placed the cells with every release
cell locked and routed the changed nets:

::

    u_ctl_regs.phase_q\[3\] clocked from clknet_leaf_41_hclk_int, 191.4 um from its driver
    u_ctl_regs.refuse_q clocked from clknet_leaf_41_hclk_int, 191.4 um from its driver
    u_ctl_regs.phase_q\[3\] stitched into chain 7 (1366 flip-flops) ahead of u_ctl_regs.index_q\[0\], detour 0.0 um
    u_ctl_regs.refuse_q stitched into chain 6 (1366 flip-flops) ahead of u_ctl_regs.w1c_data_q\[1\], detour 446.0 um
    chain lengths 1365 1366 1366 1366 1366 1366 1367 1367
    cells added 26, removed 7, resized 0, moved 0

The detailed route ended with 0 violations and antenna repair found none. The
fix stage, run from the patched copy, changed nothing (``0 gates resized for
setup``, ``0 cells new, moved or resized``).

============================ ================== ==================
Figure                       Release 1.1 (R10)  Revision B (R10)
============================ ================== ==================
Setup, func, slow            -0.024 ns          +0.130 ns
Setup between registers      +0.270 ns          +0.270 ns
Hold, func, fast             +0.063 ns          +0.063 ns
Control-port port-to-port    paths, both modes  none
Cells added / removed        --                 26 / 7
Cells resized / moved        --                 0 / 0
Nets rerouted                --                 90
Flip-flops                   10,927             10,929
Utilization                  51.907%            51.913%
Power                        156.5 mW           156.0 mW
Sign-off                     FAIL (slack)       SIGNOFF PASS, 31 passed
============================ ================== ==================

Sign-off of revision B, with its frozen table:

::

    PASS  frozen       6 of 6 items passed
          note: placement: frozen.except allows 7 changes
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS lsi_eco1: 31 passed; not applicable: rebuilt, levels, faults

The own checks on revision B's database:

::

    NOPATH PASS func: no control-port path from input to output
    NOPATH PASS shift: no control-port path from input to output
    XCHECK PASS 38 outputs known in 30400 samples over 400 cycles
    CONE PASS 8 port registers, 29 registers one cycle behind, 0 with an asynchronous reset
    SCAN PASS 8 chains, 10929 flip-flops, 0101 and 0011 flushed, 11207 bits compared
    6_final slow: SKEW PASS at the slow corner
    6_final fast: SKEW PASS at the fast corner
    VIEWS LEF PASS: 1728 ports, 9 SRAMs, 0 misses
    VIEWS LIB PASS slow: 6923 figures compared, worst difference 0.0000 ns on checks and 0.0069 ns on outputs, 0 misses

The no-path check was seen to fail on release 1.1's database (R08d), with
its SDC files, in both modes:

::

    func   8 exceptions dropped, 52 inputs, 35 outputs, 200 paths
    NOPATH FAIL func: 200 control-port paths from input to output
    shift  1 exceptions dropped, 52 inputs, 35 outputs, 200 paths
    NOPATH FAIL shift: 200 control-port paths from input to output

It reports at most 100 paths an endpoint, all from ctl_hwdata to ctl_hresp
and ctl_hreadyout. The Liberty models of revision B give ctl_hresp and
ctl_hreadyout arcs from hclk only; release 1.1's had combinational arcs from
ctl_hwdata.

``eco/eco_patch.py`` was seen to stop on a bad input: given release 1.1's own
synthesis as the patched netlist, it finds no refusal register and exits with
an error. The floorplan and scan check (``scripts/check_floorplan.py``) reads a
placed database. At f17b9b0 revision B's own checks still ran it on the routed
database, where it follows no chain through the shift hold buffers and counts
fill, and it failed there in R10 (93.7% "utilization", chains that reach no
scan_out). It was dropped from revision B's checks in 186db5a; the chain
lengths are held by the ECO stage's spread test and the scan simulation. So
R10's ``make signoff`` ended with a failure from that check and from release
1.1's slack, and from nothing else.

Not checked: the strict antenna deck, and the kit's extra DRC rules, as for
release 1.1.
