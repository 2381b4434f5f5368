.. ===========================================================================
.. r26_insertion.rst : core_clk insertion at the slow corner's capacitance
.. ===========================================================================

R26 core_clk insertion at the slow corner's capacitance
=======================================================

Until 71b0603 the own skew report read the flow's nominal extraction at every
corner, where sign-off's extraction and the flow's own timing take the
capacitance 1.12 times nominal at slow and 0.88 times at fast. Read at the
corner's capacitance, R25's database missed the insertion limit::

    R25, nominal wires    core_clk insertion    2.686  <=    2.700  ok
    R25, 1.12 x C         core_clk insertion    2.761  <=    2.700  MISS
                          core_clk skew, SRAM clock pins included    0.570  <=    0.600  ok

Every other figure of the report passed at both corners on the same
database. R26 is R25's layout with the report and the fix stage mended.

Cause
-----

The tap balance sets each tap's mean arrival on estimated wires. Once routed,
four taps stood well after the block's mean of 2.472 ns (the chains were read
on R25's database at slow, 1.12 x C)::

    tap                       flip-flops   mean    latest   delay buffers
    clock_tap2_8_registers       215       2.555   2.761    3
    clock_tap0_5_gates          1248       2.694   2.758    6
    clock_tap1_7_registers       116       2.531   2.710    6
    clock_tap0_4_registers       340       2.654   2.704   10

The latest flip-flops of taps 2_8 and 1_7 are main core 1's read-data
registers, which hang 0.2 ns after their tap by design. Gate tap 0_5 holds
pair 0's compare-queue entries and sat 0.22 ns after the mean.

Fix
---

71b0603 changes two things:

- ``scripts/skew_report.tcl`` reads the nominal SPEF through
  ``read_extracted`` at the corner's scale, and prints the scale in its
  header;
- the fix stage takes a delay buffer out of the balance chain of any tap
  whose latest flip-flop passes 2.65 ns, one at a time, and keeps it out only
  where the tap's latest arrival falls, the skew stays within 0.55 ns and every
  SRAM's DOUT registers stay 0.19 ns behind its clock. Only buffers between
  the tap's root and the first net that feeds another branch are candidates.

The fix stage's stamp now includes the skew report, which the stage runs.

Run
---

R26 is ``make final gds`` at 71b0603 on a copy of R25's build folder, which
reran the recover, fix and final stages, then sign-off with ``--record``,
views, picture and the own checks of ``lsi``, and revision C's ECO stage,
views, sign-off and own checks. The recover stage, whose inputs differ from
R25's only in fix-stage code that it does not run, merged 348 tie cells as in
R25, and its log matched R25's line for line apart from elapsed times. The fix stage's first round::

    core_clk flip-flops 2.191 to 2.762 ns, 6 taps past 2.650 ns, 5 of them with a delay buffer to take out
    clock_tap2_8_registers: tap_delay227 taken out, latest flip-flop 2.762 -> 2.633 ns, skew 0.568 ns, least SRAM lead 0.202 ns
    clock_tap0_5_gates: tap_delay64 taken out, latest flip-flop 2.758 -> 2.584 ns, skew 0.522 ns, least SRAM lead 0.202 ns
    clock_tap1_7_registers: tap_delay149 taken out, latest flip-flop 2.713 -> 2.586 ns, skew 0.518 ns, least SRAM lead 0.202 ns
    clock_tap0_4_registers: tap_delay47 taken out, latest flip-flop 2.708 -> 2.563 ns, skew 0.495 ns, least SRAM lead 0.202 ns
    clock_tap1_8_registers: tap_delay152 taken out, latest flip-flop 2.675 -> 2.545 ns, skew 0.495 ns, least SRAM lead 0.202 ns
    round 1, routed              setup 0.075 ns, hold 0.066 ns, setup tns 0.000 ns
    core_clk flip-flops 2.190 to 2.685 ns, 1 taps past 2.650 ns, 0 of them with a delay buffer to take out

The tap left past 2.65 ns is ``clock_tap1_5_registers`` (latest 2.685 ns),
whose root shares its input net with ``sram_clock_4``, so none of its delay
buffers is a candidate.

Result
------

The table gives the skew report of 71b0603 (slow and fast at the corner's
capacitance) on each run's final database, and sign-off's figures.

======================================== ========== ========== ========
Figure                                   R25        R26        Limit
======================================== ========== ========== ========
core_clk insertion, slow                 2.761      2.685      2.7
core_clk skew with the SRAM pins, slow   0.570      0.505      0.6
core_clk skew of the flip-flops, slow    0.570      0.495      0.6
core_clk mean arrival, slow              2.472      2.430      --
SRAM clock lead, slow                    0.192 to   0.201 to   0.15 to
                                         0.338      0.348      0.45
core_clk insertion, fast                 1.222      1.170      2.7
core_clk skew with the SRAM pins, fast   0.292      0.240      0.6
Setup, slow / typical / fast (ns)        +0.075 /   +0.075 /   0
                                         +0.151 /   +0.155 /
                                         +0.171     +0.174
Hold, slow / fast (ns)                   +0.099 /   +0.099 /   0
                                         +0.072     +0.075
Power without the SRAMs (mW)             81.13      81.09      77.89
======================================== ========== ========== ========

The sign-off lines::

    SIGNOFF OPEN lsi (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lsi_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

``make -k own-release`` and ``make -k eco2-own`` passed in full at 71b0603.
The skew report at the tree stage, on estimated wires and not judged, gave
the same four misses as in R25 (skew with the SRAM pins 0.768 ns and the
three transmit setup sides).

Revision C's ECO stage ended in its fourth attempt, as on R25. The first
attempt routed three held neighbours again, in the second ``net7544`` kept
its release wire after an antenna violation, and the third passed over
``spare_pair1_err_inv0``. The frozen check compared 52,636 unchanged nets
with 0 differences, and its timing was::

    func   slow  worst setup    0.075 ns, worst hold    0.099 ns
    func   fast  worst setup    0.174 ns, worst hold    0.075 ns

Not done
--------

Only the final databases were read at the corner's capacitance. The runs
before R26 in ``runs/README.rst`` keep the skew figures that their report
gave on nominal wires. The tap balance of the clock tree stage is unchanged,
so a new placement can land other taps late, and the fix stage then has only
whole delay buffers to take out (about 0.13 ns each at slow). No removal was
refused in R26. A probe session on R25's recover database with the SRAM lead
floor raised to 0.5 ns refused and put back all five, after which the latest
flip-flop read 2.754 ns against 2.762 ns before, because the put-back nets
are timed without wires until the round's route.
