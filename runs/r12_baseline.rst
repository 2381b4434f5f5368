.. ===========================================================================
.. r12_baseline.rst : folded source through release 1.2's flow
.. ===========================================================================

R12 Folded baseline
===================

Release 2.0 starts from revision B in the source (commit 0c51679): the RTL,
testbench and shift SDC that revision B signed off in R11, built from
synthesis with release 1.2's flow and settings. Every power saving of release
2.0 is to be counted against this run. The run did not reach sign-off: the
repair stage on the routed database stopped three times, each time on a
different tool error, and the baseline figure is still missing.

Stages that completed
---------------------

``make signoff`` in a clean clone of 0c51679 with an empty build folder.
Synthesis gave the same netlist as revision B's synthesis in R11, byte for
byte (41,055 cells, 35,344 without buffers, 10,929 flip-flops), so R11's
workload activity names every cell of the baseline.

========================= ================================== ==================================
Stage                     R12 (folded, new placement)        R11 release 1.1 (for comparison)
========================= ================================== ==================================
Placement, worst setup    -0.452 ns (floor -0.375 ns)        -0.468 ns
Regions over 65%          transmit0 to 2, link1, link2,      transmit1, transmit2, link1,
                          control                            link2, control
Clock tree, hold buffers  176                                2
Global route              0 overflow, 7.20 m of wire         0 overflow
Detailed route            0 violations                       0 violations
Routed, func slow         setup -0.641 ns, hold -0.299 ns    setup -2.633 ns, hold -0.177 ns
Routed, func fast         setup +0.139 ns, hold -0.068 ns    --
========================= ================================== ==================================

The routed figures are the flow's report of 5_route (``reports/5_route``)
and the repair stage's first lines. The worst hold paths at the slow corner
end at the SRAM write inputs (g_pair[1].u_pair_dline.wr_data_q[30] to
macro 0's A_DIN, -0.299 ns), then at the elastic-buffer entries and the
transmit outputs. The SRAM write input hold is expected to need about one
delay cell a switching input (plan section 5.2). 487 hold cells stood in the
database after the clock tree, against 547 in R11's release 1.1 database
after its tree, and revision B's routed database ended with 1,419.

Repair stage attempts
---------------------

============ ============ ====================================================== ===================================
Attempt      Commit       Where it stopped                                       Change made for the next attempt
============ ============ ====================================================== ===================================
R12a         0c51679      round 1, first setup repair iteration, GRT-0703 (no    setup repair keeps every buffer
                          routing segment at a pin position)                     (82d2e73)
R12b         82d2e73      round 1, incremental global route after 477 hold       the incremental global route may
                          buffers, GRT-0232 (congestion too high)                end congested (31bb98d)
R12c         31bb98d      round 1, detailed route, DRT-0352 (input route guides  every signal net routed again where
                          are congested)                                         a round adds more than 200 cells
R12d         (working)    round 1, detailed route after a global route of every  every net routed again with the
                          signal net that ended congested, DRT-0352              route stage's layer adjustments,
                                                                                 antennas repaired on the global
                                                                                 route (a426dc4 on main, 6ef5d49
                                                                                 on the baseline's commit)
R12e         6ef5d49      round 1, antenna repair on the congested global        taken out again (36cb753); then the
                          route, still in maze routing after at least 25         whole block routed again after the
                          minutes, stopped                                       first round (f2ec972, fe53c6f)
R12f         da2a4a4      round 2, EST-0104 (inconsistent parasitics state),     taken out (0e2479d)
                          after round 1 routed to 0 violations and 0 antennas
                          with setup -3.160 ns and hold -0.457 ns
============ ============ ====================================================== ===================================

R12a. Release 1.2's R10b had met the same error with remove_buffers. Setup
repair on the routed database removed a buffer in its first iteration, and
the incremental global route found no segment at the moved pin.

R12b, R12c. Without buffer removal the first round's setup repair reached
-0.409 ns (from -0.638 ns), where R11's first round had reached +0.050 ns.
Hold repair then inserted 477 delay cells (R11: 3) for the -0.299 ns at the
SRAM write inputs and the neighbouring paths, and the incremental route could
not take them: the global router stopped on its overflow, and once allowed
to end congested, the detailed router refused its guides. R12d, a trial on
R12's routed database, removed the wires of every signal net (48,507) once
the round had added 578 cells, and routed them all again: the global route
still ended congested and the detailed router refused its guides, although
the same placement without those cells had routed with no overflow and no
violation.

Cause, as far as read
---------------------

The placement and tree of the folded source are no worse than release 1.1's
by the stage reports above. After routing, the hold at the SRAM write inputs
is 0.12 ns worse than R11's and needs hundreds of delay cells in the
channels beside the macros, which only a full route can take. The clock
tree's hold repair works on placement-estimated wires to a margin of
0.05 ns, so on these paths the estimate was about 0.35 ns more hopeful
than the routed wires. A trial script that read the routed database's arrivals
after ``extract_parasitics`` without writing and reading the SPEF gave the
trunk 0.4 to 0.9 ns less delay than the estimate, and R11's routed database
the same, although R11's sign-off skew report measured the routed insertion
at 2.53 ns. That method is therefore wrong, and its figures were not used.

R14, the candidate with both power levers
-----------------------------------------

The release candidate (levers 1 and 2, commits d1157ee and 7748ed4, with the
sizing stage that was later taken out) was built from synthesis beside the
baseline. Its lighter register trees changed the routed hold picture: after
routing the functional hold was -0.155 ns at the slow corner (baseline
-0.299 ns), the first round's hold repair inserted 89 delay cells (baseline
477), and setup repair left one endpoint at -0.401 ns. The 733 new, moved or
resized cells still made the round route every signal net again (the R12d
rule, run as R14a): the global route ended congested, the detailed route
converged to 0 violations, and the stop moved to the antenna pass, whose
second detailed route refused the congested guides (DRT-0352). With the
route stage's layer adjustments and antennas repaired on the global route
(R14b) the antenna repair's global route did not finish, as in R12e, and the
run was stopped. R14c routed the whole block again after the first round
as the route stage does (whole global route with the route stage's layer
adjustments, antenna repair allowed to leave the few overflowing edges at the
south pins, whole detailed route). It reached 0 routing violations and 0
antenna violations, but with the clock nets routed again the setup slack fell
to -2.241 ns and hold to -0.558 ns, and the second round stopped with
EST-0104. The baseline (R12f) did the same at -3.160 and -0.457 ns. No
database of the candidate passed the repair stage, so its power after routing
is not known.

The baseline's attempts after R12c ran from commits on 82d2e73 that carry
only the repair stage's trials, so that no power lever enters them. The
branch ``baseline`` holds the last of them (af6f52a, da2a4a4); 6ef5d49 was
replaced by af6f52a.

Open
----

- The baseline figure of ``power_mw - macro_power_mw`` does not exist, so the
  goals of release 2.0 cannot be written beside it. Release 1.2's R11 breakdown
  stands in the plan until it does.
- The repair stage needs the SRAM write inputs' hold delay cells inserted
  before detailed routing, where the router can place their wires, on a
  margin that covers the difference between the tree's estimate and the
  routed wires for those paths. That is a change of the flow and is to be
  made and judged at global route before the baseline runs again. Routing
  the whole block again routes cleanly once antenna repair may leave the few
  overflowing edges (R12f, R14c), but it must keep the clock nets' wires, or
  the tree's timing is lost.

Outcome
-------

The causes were found by comparing R12's clock-tree and routed databases
endpoint by endpoint, and the tree stage's hold repair was mended. The
baseline then reached sign-off as R15 (``runs/r15_release_2_0.rst``).
