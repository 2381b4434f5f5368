.. ===========================================================================
.. r05_review_eco.rst : review fixes, repair after routing, sign-off
.. ===========================================================================

R05 Review fixes, repair on the routed database and whole sign-off
==================================================================

Two RTL changes of the second review (findings SR-1 and SR-4 of the review
table) changed the netlist, so every stage was rebuilt from synthesis. The
flow gained a repair stage on the routed database (``flow/eco.tcl``, stage
``5_3_eco``), shared tie cells and a clock tree with fewer root delay buffers.
The run was made twice.

R05a, commit e7f9be5
--------------------

The repair stage ran two rounds on the extracted routed design. Each round
buffers drivers over their limits on the routed wires, repairs design, setup
and hold with every other cell locked, and routes the changed nets again. Its
log shows how much each round lost between the estimate that repair sees and
the routed wires:

::

  routed, extracted            setup -1.363 ns, hold -0.736 ns
  round 1, hold repair         setup -0.049 ns, hold 0.070 ns
  round 1, routed              setup -0.776 ns, hold -0.076 ns
  round 2, hold repair         setup 0.052 ns, hold 0.070 ns
  round 2, routed              setup -0.449 ns, hold 0.056 ns

The flow's final report then read -0.449 ns of setup at the slow corner
(TNS -17.1 ns) and met hold in functional mode at both corners. Every failing
setup path ran from the control port's lag register of pair 2
(``u_ctl_regs.lag_q``) across the die into the tag check of pair 2's delay
line, with 1.6 ns spent on one long net. Shift-mode hold read -0.277 ns at
slow and -0.147 ns at fast, on the pointer crossings into the rx_clk domains
and on scan inputs of link registers, which the functional repair does not
see.

Two fixes went into the next run. ``pair_dline`` copies the lag into a
register beside the delay line, which is safe because LAG changes only while
the pair is disabled and an enable lands at least one hclk cycle after a LAG
write (the bench is unchanged and passes). The repair stage adds the routing
loss of its first round to the setup margin of its second.

R05, commit 433364a and the finishing fix
-----------------------------------------

Every stage was rebuilt from synthesis with the lag register and the adaptive
margin. The repair stage ran its two rounds:

::

  routed, extracted            setup -1.564 ns, hold -0.798 ns
  round 1, routed              setup -1.100 ns, hold -0.004 ns
  round 1 lost 0.604 ns of setup to routing, next margin 0.654 ns
  round 2, routed              setup -0.573 ns, hold 0.058 ns

Round 2 left one net without a wire (a new rebuffer net of three pins), which
the incremental global router had given no guide, and ``finish.tcl`` stopped
on it. ``finish.tcl`` now gives such a net a guide over its pins on Metal1 to
Metal3 and routes it, which ended with no violation. The flow's final report
then read as follows (slow and fast corners, setup and hold apart):

::

  func   slow   setup  worst   -0.548  tns     -1.514
  func   slow   hold   worst    0.149  tns      0.000
  func   fast   setup  worst    0.155  tns      0.000
  func   fast   hold   worst    0.058  tns      0.000
  shift  slow   hold   worst   -0.213  tns     -4.913
  shift  fast   hold   worst   -0.194  tns     -8.560

The lag paths are gone. The twelve failing setup endpoints are the target read
data from the south pins into ``mc_port``'s read-data register at the east
edge (tgt2_hrdata into main-core port 0, -0.548 ns) and the pair enable of pair
2 from the control port into the compare queue's clock gates. Both cross the
die in one cycle. Shift-mode hold is not repaired by the stage, which judges
the functional mode only.

``signoff run signoff/lsi.toml --record`` on this database gave:

::

  SIGNOFF FAIL lsi (not signed off): 25 passed; failed: crossings, slack;
  open: clocks, electrical

Hold in functional mode now passes at every corner, the slew misses are gone
and one capacitance pin is left (602.9 fF against 600). A new failure is in
crossings: the synchronous reset copy added to ``rst_sync`` for SR-1 samples
stage 1 beside stage 2, which the synchronizer rule forbids, and hrst_n's
stage 1 also feeds a scan lockup latch. The copy must sample stage 2 (it then
releases one cycle later, which the specification and bench must follow) or a
synchronizer of its own. The project's own checks on the same database:
``make xcheck`` passes, ``make tgt-cone`` passes, and ``make skew-report``
misses core_clk insertion (3.332 ns at slow, 2.713 ns after the tree), skew
(1.003 ns slow, 0.685 ns fast), the least SRAM clock lead (0.311 ns) and
utilization (52.23%).

============================= ================ ================
Figure                        R04              R05
============================= ================ ================
Setup WNS, func, slow         -1.032 ns        -0.548 ns
Setup TNS, func, slow         -35.18 ns        -1.514 ns
Hold WNS, func, slow / fast   -0.194 / -0.171  +0.149 / +0.058
Hold WNS, shift, slow         -0.194 ns        -0.213 ns
Slew, capacitance misses      48, 37           0, 1
Clock slew, typical           164.5 ps         182.1 ps
core_clk insertion, skew      3.194, 0.764     3.332, 1.003
Utilization                   53.3%            52.23%
Power, workload               160.9 mW         162.7 mW
DRC, LVS, antenna             pass             pass
============================= ================ ================

``make scan-sim`` on the same database flushed all eight chains with no
mismatch (10,678 flip-flops, 10,962 bits compared). ``make views`` was not
rerun on R05 before this record was written.
