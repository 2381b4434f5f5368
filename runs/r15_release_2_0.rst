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

R15, the baseline
-----------------

R15a ran the baseline on the first flow change only and was stopped in its
fix stage once R16a showed the shift limit miss. R15 ran again from the
repair stage with commit c57085b (the baseline's copy of 4c9bab7) and reached
sign-off with every check passing but the record check, whose recorded
figures were still release 1.2's (12 exceptions against 13, the control
port's false path of release 1.1's shift constraints):

::

    FAIL  record       17 of 18 items passed, 0 s
            fail exceptions: 12, recorded as 13 (within 0.02)
    SIGNOFF FAIL lsi (not signed off): 29 passed; failed: record

Every own check passed on R15 (no-path, xcheck, tgt-cone, scan-sim,
skew-report, views-check). R15's figures, against which release 2.0 is
judged: power 155.06 mW, SRAMs
68.52 mW, 86.55 mW without them; setup +0.055 ns and hold +0.064 ns;
utilization 51.851%. The power figure was first read from a sign-off run of
the power check alone on the same database (``--only power``), which gave
the same 155.06 mW.

R16, release 2.0
----------------

R16b ran the candidate from the repair stage on commit 4c9bab7. The shift
session repaired 36 capacitance and 2 slew misses with 2 buffers and one
resize, and sign-off failed on the record check alone (power, exceptions and
excepted endpoints). ``signoff run --record`` on the same database renewed
``runs/signoff.csv`` (commit bf15716, with the power goals of commit
6ec08b0):

::

    FAIL  goals
            fail logic_power_mw: 81.756 (at most 77.89) [open: ...]
    SIGNOFF OPEN lsi (not signed off): 28 passed; open: goals

The release run R16 is ``make signoff`` in a clean clone of bf15716, on the
build folder in which R16b had built every stage from an empty folder at
4c9bab7. The flow's inputs are the same at both commits, so no stage was
redone by their content stamps, and the run made the sign-off and every own
check:

::

    SIGNOFF OPEN lsi (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    NOPATH PASS func: no control-port path from input to output
    XCHECK PASS 38 outputs known in 30400 samples over 400 cycles
    CONE PASS 10 port registers, 29 registers one cycle behind, 0 with an asynchronous reset
    SCAN PASS 8 chains, 10929 flip-flops, 0101 and 0011 flushed, 11207 bits compared
    6_final slow: SKEW PASS at the slow corner
    6_final fast: SKEW PASS at the fast corner
    VIEWS LEF PASS: 1728 ports, 9 SRAMs, 0 misses
    sign-off 0, own checks 0

============================== ============ ============ ============
Figure                         R11 (1.2)    R15          R16 (2.0)
============================== ============ ============ ============
Power                          156.04 mW    155.06 mW    150.27 mW
Power without the SRAMs        87.53 mW     86.55 mW     81.76 mW
Setup, func, slow              +0.130 ns    +0.055 ns    +0.084 ns
Hold, worst scenario           +0.063 ns    +0.064 ns    +0.070 ns
Utilization                    51.913%      51.851%      51.943%
Hold cells                     1,419        1,510        1,578
Synthesized cells              41,055       41,055       41,115
============================== ============ ============ ============

The R11 power column is release 1.2's revision B as summed by
``scripts/power_breakdown.py``. The breakdown by cell role and unit is in
``doc/plan.rst``, section 10.1.

Not checked
-----------

The strict antenna deck and the kit's extra DRC rules were not run. Whether
the estimate change of the tree stage keeps hold closed on another
placement was seen on two databases only (R15 and R16). The power goal
outside the SRAMs is open (``signoff/pending``).
