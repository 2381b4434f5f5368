.. ===========================================================================
.. r03_first_signoff.rst : first whole sign-off of a routed lsi
.. ===========================================================================

R03 First whole sign-off of a routed database
=============================================

The first routed database came from a working state of the clock-tree and
routing scripts (placement from commit ``f369fd9``), taken through the clock
trees, repair, global and detailed routing, fill and GDS. Detailed routing
ended with no violation:

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.

The whole sign-off ran on it, from a copy of ``signoff/lsi.toml`` that names
that database, in ten minutes. It is the first run in which every class of
violation is known. The verdict line and the checks that failed are shown
below.

::

  SIGNOFF FAIL full_f (not signed off): 22 passed; failed: gatesim, antenna,
  power, ir, slack, clocks, electrical, record

Passed: lock, design, bench, coverage, mutants, size, structure, equiv, rtl,
crossings, placement, macros, grid, routing, parasitics, corners, sdc,
constrained, exceptions, drc, lvs and goals.

Diagnosis
---------

- gatesim, power and ir could not run: ``the final netlist lacks the RTL's
  ports rx_data0, rx_par0, tx_data0 ...``. Synthesis split the bus ports into
  escaped single bits (``splitnets -ports``), and the database kept those
  names. Synthesis now keeps bus ports (commit ``339f16c``); the flow must be
  rerun from synthesis.
- antenna: 75 nets on Metal4 over the ratio of 200, the worst at 608.6.
  One round of antenna repair after global routing was not enough.
- slack: setup at the slow corner -3.157 ns from ``u_xbar_arb.grant_q`` to
  ``u_xbar.hsize_q``, 321 endpoints; recovery -0.658 ns on the core reset's
  fanout. Both paths run through nets that repair never saw after routing
  (electrical: 265 pins over the slew limit, 123 over the capacitance limit;
  an ``sg13g2_inv_1`` drives 389 fF with a 2.44 ns slew). Hold misses of
  -0.453 ns at the slow corner are on scan inputs (SCD) of the DOUT and write
  registers at the macros, fed from other units' registers.
- output_setup: ``ctl_hwdata`` to ``ctl_hresp`` -0.782 ns, the combinational
  LAG value check named in the README.
- clocks: clock slew 240 ps at the typical corner on four DOUT registers,
  against 150 ps.
- record: no ``runs/signoff.csv`` yet.

The figures of the run are listed below.

============================= ==================
Figure                        R03
============================= ==================
Setup WNS, func, slow         -3.157 ns
Setup WNS, func, fast         0.148 ns
Hold WNS, func, slow / fast   -0.453 / -0.221 ns
core_clk latency, slow        2.80 ns (limit 2.7)
Clock skew (sign-off figure)  1.49 ns
Router violations, DRC        0, 0
LVS                           pass
Placed cells                  60,328
Utilization                   53.5%
Wire length                   6.06 m
============================= ==================
