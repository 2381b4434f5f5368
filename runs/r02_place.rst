.. ===========================================================================
.. r02_place.rst : trial netlist placed on the planned floorplan
.. ===========================================================================

R02 Trial netlist placed at 7.5 ns
==================================

The full design (EB_DEPTH 6, commit ``dcdba58``) was taken through synthesis,
floorplan, macro and pin placement, scan replacement and stitching, power grid
and placement with ``make place`` at 4 threads. The die is 2,199.36 by
1,769.04 um, sized from this synthesis: 943,800 um2 of cells with scan
flip-flops, 17.5% for trees and repair, and 866,400 um2 of macros, over 0.52.

Placement settled only after two changes. Exclusive regions for the units made
the legalizer fail (``[ERROR DPL-0036] Detailed placement failed``), and
regions placed among the macros made the global placer diverge
(``[ERROR GPL-0304] RePlAce diverged at initial iteration``). Each unit's
flip-flops are now set out on a grid in their region and held during global
placement, which keeps the bands of the plan without fences.

The per-scenario summary of the run is shown below (typical is dropped with
its reason printed).

::

  stage 3_place: 8 scenarios required of 12
    dropped   *      typ    *      typical is the power and drop corner; timing is judged at slow and fast
    func   slow   setup  worst   -0.455  tns    -42.473
    func   slow   hold   worst   -0.666  tns   -109.783
    func   fast   setup  worst   -0.071  tns     -4.291
    func   fast   hold   worst   -0.270  tns    -42.789
    shift  slow   setup  worst   12.199  tns      0.000
    shift  slow   hold   worst   -0.666  tns   -109.795

Diagnosis
---------

The 108 worst endpoints are tx_dataN against the forwarded tx_clkN, at -0.40
to -0.455 ns. With ideal clocks the forwarded clock has no latency, so these
paths show clock-to-Q and the port buffer against a 0.2 ns window, and can
only be judged after the clock tree builds the shared transmit branch. The
worst core_clk path is -0.298 ns, from the compare queue's read pointer
through the 16:1 head multiplexer and the compare to the divergence cause
register, driven through a chain of small buffers that repair_design built.
The next are tgt1_hready into the crossbar's write-data registers (-0.178 ns)
and the slot counter through the table to the target address (-0.142 ns).
Hold misses are the SRAM inputs with ideal clocks, which the early macro
clock of the plan removes after the tree.

The core_clk paths meet the trial netlist's floor of -0.375 ns without an RTL
change; repair_timing has not run at this stage. A scratch global route of
this placement gave no overflow at 30.1% track usage. Region use is within
the 65% ceiling except the transmit blocks (70 to 75%), the control region
(65.1%) and the north end of the DMA channel (72%).

Before and after
----------------

============================= ========= ========
Figure                        R02a      R02
============================= ========= ========
EB_DEPTH                      10        6
Cells without buffers         37,418    34,477
Flip-flops                    11,660    10,652
Placed WNS, all paths (ns)    -0.509    -0.455
============================= ========= ========

Not checked at this stage: clock trees, routing, parasitics, the transmit
window with real clocks.
