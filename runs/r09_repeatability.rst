.. ===========================================================================
.. r09_repeatability.rst : two builds of one commit, first differing stage
.. ===========================================================================

R09 Repeatability of the release flow
=====================================

A clean-checkout rebuild of release 1.1 (f1597bc) signed off, but did not
repeat R08d. Its worst setup path (ctl_hwdata to ctl_hresp) read +0.013 ns
where R08d read +0.049 ns, the repair stage lost 0.473 and 0.091 ns in its
two rounds (R08d 0.505 and 0.036 ns), and the fix stage ended one round at
-0.026 ns before routing brought it to +0.013 ns.

Diagnosis
---------

R09a rebuilt f1597bc from an empty folder (threads pinned at 4, detailed
routing at 8, as the settings give) and its databases were compared byte for
byte with R08d's folder, whose stage inputs are the same:

======================== ================================
Stage                    R09a against R08d
======================== ================================
1_synth.v                identical
2_1_floorplan to 2_5_pdn identical
3_1_place_gp, 3_place    identical
4_cts                    differs (same size, 28,600,818 B)
5_1_groute, 5_route      differ
======================== ================================

DEF written from the two 4_cts databases differs in two lines, both nets of
the hand-built rx branches: the same pins, in another order.

::

    < - rx_branch1_leaf5_net ( ...cap_data_reg\[46\] CLK ) ( ...cap_data_reg\[45\] CLK ) ( ...cap_data_reg\[30\] CLK ) ...
    > - rx_branch1_leaf5_net ( ...cap_data_reg\[46\] CLK ) ( ...cap_data_reg\[30\] CLK ) ( ...cap_data_reg\[45\] CLK ) ...

The cause is the project's. ``flow/cts.tcl`` collected each link's capture
registers and then applied ``lsort -unique`` to the list of odb handles. A
handle is a pointer, so that order changes from run to run. The branch builder
sorts the pins by row, which is a stable sort, and pins in one row kept the
pointer order, so they joined their leaf net in another order. The SRAM
readers' mean arrival was summed in the same kind of order. Every later
stage starts from a different net and drifts: the router, the extractor and
the repair steps all walk a net's pins in order.

Fix
---

ab39571 orders both lists by the pins' names (``by_name`` in
``flow/cts.tcl``). No other script sorts handles; the remaining ``lsort``
calls sort names or numbers.

Result
------

R09b and R09c built ab39571 in two folders side by side, from a copy of
R09a's folder up to 3_place (whose stage inputs ab39571 leaves unchanged, as
the content stamps show), so that both redid the stages from the clock tree
on.

============ ===================================================
Database     R09b against R09c
============ ===================================================
4_cts        identical
5_1_groute   differs in 3,359 bytes; DEF and route guides equal
5_route      identical
5_3_eco      identical
5_4_fix      identical
6_final      identical, and its DEF and netlist
============ ===================================================

The global-route database differs only inside odb's own records, with its
DEF and guides equal, and every later database is identical again. R09b's
release sign-off read -0.024 ns on ctl_hwdata to ctl_hreadyout, the path that
revision B removes (``r10_revision_b.rst``).

Not checked: whether the tools repeat at another thread count, which the
settings pin.
