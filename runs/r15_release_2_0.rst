.. ===========================================================================
.. r15_release_2_0.rst : folded baseline and release 2.0
.. ===========================================================================

R15 and R16 Baseline and release 2.0
====================================

R15 is the folded baseline (revision B in the source, release 1.2's
settings, branch ``baseline2``) and R16 the release 2.0 candidate (levers 1
and 2, main). Both ran from synthesis on the flow of commit 4c9bab7, which
takes two flow changes over R12: hold repair after the tree on an estimate
nearer the routed wires, and limit repair in the repair stage's shift
session. Every power saving of release 2.0 is counted against R15.

Cause of R12's stop
-------------------

R12's routed database had 479 endpoints below the repair stage's hold margin
of 0.07 ns, and the incremental route could not take their delay cells. A
comparison of R12's clock-tree database (placement estimates) with its
routed, extracted database, endpoint by endpoint, gave three causes:

- Hold repair after the tree stopped early. The transmit paths, whose misses
  of up to 0.7 ns no repair may mend, were left in that session, and the
  repair ended at its worst endpoint with most others untouched. The repair
  stage already leaves these paths out.
- The express lines and the trunk reached their taps 0.1 to 0.2 ns sooner once
  routed at the fast corner. Estimated with the platform's clock wire values,
  they read as Metal2 and Metal3, while the router takes them mostly on
  Metal4 and Metal5. Scan paths from an express-fed register into a
  spine-fed one lost 0.18 ns of hold (median), the DMA input stage 0.12 ns.
- An SRAM data input's library hold time grows as its edge sharpens. At
  macro 0 of pair 1 the transition at A_DIN[30] fell from 0.321 ns estimated
  to 0.152 ns routed, and the hold time rose from 0.762 to 0.919 ns. The
  worst SRAM input lost 0.274 ns between the two databases.

With Metal4's values for the clock wires in the estimate, the median losses
fell to 0.04 to 0.08 ns. The tree stage now leaves the transmit paths out,
and repairs hold with clock wires on Metal4's values, 0.20 ns of hold
uncertainty at the SRAM clock pins and a margin of 0.10 ns, then restores the
estimate (commits dea4b9b, 5821e9e).

========================================== ================= =================
After the tree and routing                 R12 (baseline)    R15 (baseline)
========================================== ================= =================
Hold cells inserted after the tree         176               1,204
Utilization after the tree                 51.24%            51.52%
Routed hold, transmit paths left out       -0.299 ns         -0.047 ns
Endpoints in the repair stage's hold pass  479               95
Repair stage, first round                  stopped (GRT)     routed
========================================== ================= =================

R16a
----

The candidate's first full run reached sign-off in 1 h 34 min from an empty
build folder:

::

    FAIL  electrical   17 of 19 items passed
          fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _56986_/X 368.2 fF (at most 300)
          fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst _56986_/X 331.4 fF (at most 300)
    FAIL  record       15 of 18 items passed
    SIGNOFF FAIL lsi (not signed off): 28 passed; failed: electrical, record

The net drives the reset path of a compare queue's read pointer. In func it is
held constant by case analysis and its limit is not judged, so the functional
rounds' limit repair passed over it. The repair stage's shift session now
repairs limits before its hold repair (commit 4c9bab7). The record check
failed on the figures that release 2.0 moves (power 150.26 mW against
156.45 mW recorded, and 12 exceptions against 13, since revision B's shift
constraints dropped the control port's false path). Every other check passed: setup +0.080 ns
(func, slow), hold +0.069 ns (func, fast), utilization 51.940%.
