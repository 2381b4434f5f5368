.. ===========================================================================
.. r25_skew_revision_c.rst : SRAM clock skew and revision C on the repairs
.. ===========================================================================

R24d to R25 SRAM clock skew and revision C on the repairs' layout
=================================================================

R24b left two items of the port repairs' layout open: the own skew report's
core_clk skew with the SRAM clock pins (0.616 ns against 0.600 ns), and
revision C, whose ECO stage stopped on an antenna violation (R24c). R24d and
R24e are trials of the ECO stage on R24b's database, and R25 is the layout
with the mended fix and recover stages and both levels built on it.

The skew with the SRAM clock pins
---------------------------------

The fix stage puts delay cells on an SRAM's clock branch where the macro
stands more than 0.55 ns before the latest flip-flop, with 0.04 ns of
tolerance. It times the extracted wires at the slow corner's capacitance
(12% over nominal) and takes the 5% derate off the arrivals, where the skew
report reads the same wires at their nominal value. For pair 2's third SRAM
the two read differently on R24b's database (the fix stage's log after its
last round, then the skew report)::

    g_pair\[2\].u_pair_dline.g_macro\[2\].memory.macro: clock 2.185 ns, DOUT registers 2.534 ns, lead 0.350 ns, 0.586 ns before the latest flip-flop
    core_clk sinks with the 18 SRAM clock pins, 2.079 to 2.694 ns
    g_pair[2].u_pair_dline.g_macro[2].memory.macro     2.079   2.079   2.437   0.359

so the stage passed the macro at 0.586 ns, inside its 0.59 ns, while the
report judged 0.616 ns. Since 6dc8e66 the stage also runs
``scripts/skew_report.tcl`` at slow on each extracted database that it reads,
from the trace on ``read_extracted``, and sets each branch's delay from the
report's distance to the latest sink as well as from its own. A report that
is not written, did not read the extracted parasitics, or lacks a row of the
nine SRAMs stops the stage; a report on a missing parasitics file stopped the
trial session with an error, as it should.

The tie merge in a repeated run
-------------------------------

The recover stage of d4753a6's checkout on R24b's repair database (the first
R25 attempt, stopped in its fix stage) merged 348 part-full ties where R24b
had merged 347, from the same inputs. The merge ordered ties of equal load
count by their odb object handles, whose values change from run to run.
d4753a6 orders them by name. R25's recover stage, with that order, merged
348.

Revision C's ECO stage on R24b (R24d, R24e)
-------------------------------------------

R24d ran the stage of a working state that only lets a held neighbour with an
antenna violation keep its release wire. It went on from R24c's third
attempt (``ECO_ATTEMPT=3`` with R24c's passed-over spares and neighbours),
kept ``net7544`` in the fourth, passed over two more spares for an antenna
violation on pair 2's error spares, and ended in the fifth attempt with no
violation. Its timing failed::

    func   slow  worst setup   -1.453 ns, worst hold    0.099 ns

Eight spares of pair 2's groups had been passed over by then, so gate g10
(pair 2's flag_err hold OR) went to a grid spare 214 um from its cells and
pair 2's flag_err_held register to a spare 494 um away. The failing path
ends at pair 2's flag_err through that grid spare, with the release's NAND
gate ``_39530_`` driving 0.237 pF at a 2.3 ns transition.

The cause is in the release's placement: pair 2's flag_err next state
``_00234_`` is made at y = 1,671 um, and a buf_1 (``place8654``) carries it
950 um down to the register at y = 730 um, with a diode at the register. The
spares beside the register read ``_00234_`` itself, so the NAND gate drove a
new 950 um wire. In the first attempt that wire broke the antenna rule at
the spare flip-flop's D (cumulative ratio 244 against 200 on Metal4, read in
a trial of the first attempt), and the stage passed over the spares on it;
R24d's fourth attempt passed over two more of pair 2's error spares for
antenna violations. The antenna reports of R24c's and R24d's other attempts
were not kept.

b9b7694 changes three rules of the stage:

- a spare pin reads the buffer copy of its net whose driver stands nearest,
  below the fanout limit (pair 2's error spares then read ``net8647``, the
  release's wire to the register);
- a held net in a route violation is routed again, and the spare beside it is
  passed over only where every net of the violation is routed already;
- a held net routed again that breaks the antenna rule keeps its release wire
  from the next attempt on; the stage makes up to eight attempts.

R24e, that stage on R24b from the first attempt, took four attempts::

    attempt 1: 6 route violations (shorts of three spare outputs with held nets), 3 held nets routed again
    attempt 2: 0 route violations, antenna violation on net7544, which keeps its release wire
    attempt 3: 2 route violations with net7544, spare_pair1_err_inv0 passed over
    attempt 4: 0 route violations, 0 antenna violations
    frozen check: 193479 cells, 52632 unchanged nets compared (2 rerouted), 55 changed nets, 0 differences
    func   slow  worst setup    0.052 ns, worst hold    0.099 ns
    func   fast  worst setup    0.171 ns, worst hold    0.057 ns

The used spares stand 1.9 to 24.7 um from their cells. R24e was not signed
off; R25 carries the same stage. The message of b9b7694 names this run R24d
and the kept-wire trial by its figures; the names here are the runs table's.

R25
---

R25 is ``make final`` on copies of R24b's databases up to the repair stage
(``5_3_eco.odb``), whose inputs the later commits leave alone, in a checkout
of d4753a6 (the recover and fix stages), and ``make final gds`` again at
d02d1a3 once the first sign-off had failed (the final stage). GDS, views,
picture, the sign-off of ``lsi`` with ``--record``, the own checks, and
revision C's stage, views, sign-off with ``--record`` and own checks all ran
at d02d1a3.

The recover stage merged 348 ties, sized 1,190 cells down on the routed
wires (6,976 um2) and took the same 113 tree hold cells out; its second
round read +0.014 ns (R24b: -0.029 ns). The fix stage read the skew report
of the recovered database and gave three SRAM branches a buf_2 each (lines
of its log)::

    skew report of 5_4_recover.odb: core_clk sinks 2.060 to 2.686 ns
    g_pair\[0\].u_pair_dline.g_macro\[0\].memory.macro: clock 2.104 ns, DOUT registers 2.454 ns, lead 0.350 ns, 0.659 ns before the latest flip-flop (report 0.626 ns)
    g_pair\[0\].u_pair_dline.g_macro\[2\].memory.macro: clock 2.109 ns, DOUT registers 2.490 ns, lead 0.381 ns, 0.654 ns before the latest flip-flop (report 0.622 ns)
    g_pair\[2\].u_pair_dline.g_macro\[2\].memory.macro: clock 2.181 ns, DOUT registers 2.529 ns, lead 0.348 ns, 0.581 ns before the latest flip-flop (report 0.610 ns)
    round 1, routed              setup 0.071 ns, hold 0.024 ns, setup tns 0.000 ns
    skew report of 5_5_fix.1.odb: core_clk sinks 2.137 to 2.686 ns
    round 2, routed              setup 0.071 ns, hold 0.062 ns, setup tns 0.000 ns

On the placement estimate pair 2's third SRAM's buf_2 added 22 ps; routed,
it added 156 ps, which took the macro's lead on its DOUT registers from
0.348 to 0.192 ns in the stage's figures, and to 0.207 ns in the skew report
(at least 0.150 ns).

The first sign-off of R25 (final stage of d4753a6) failed one item::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst g_pair[0].u_pair_dline.g_macro[2].memory.macro/A_DIN[26] 0.6247 ns (at most 0.5952)
    SIGNOFF FAIL lsi (not signed off): 27 passed; failed: electrical; open: goals; ...

The net is a buf_2's (``place11597``) 650 um wire to the macro pin, 0.138 pF
in R25 against 0.109 pF in R24b; the fix stage's last functional limit check
had passed it, and its shift session, whose hold repair reroutes the nets of
moved cells, ran after that check. d02d1a3 runs the fix stage's limit repair
again in the final stage's session on the extracted wires. There it buffered
that one driver, setup repair sized one gate and hold repair added one
buffer::

    g_pair[0].u_pair_dline.g_macro[2].memory.macro/A_DIN[26]: 0.6247 against 0.5952 at slow
    1 drivers over a slew or load limit get a buffer
    repeaters, routed            setup 0.075 ns, hold 0.069 ns, setup tns 0.000 ns

Sign-off of R25's ``lsi``, with ``--record``, in the checkout of d02d1a3::

    PASS  electrical   19 of 19 items passed, 348 s
    PASS  slack        42 of 42 items passed, 349 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail logic_power_mw: 81.133 (at most 77.89) [open: ...]
    SIGNOFF OPEN lsi (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

============================== ============ ============ ============
Figure                         R23          R24b         R25
============================== ============ ============ ============
Setup, func slow (ns)          +0.043       +0.054       +0.075
Hold, fast (ns)                +0.071       +0.057       +0.072
Utilization                    52.008%      51.900%      51.904%
Power in all (mW)              150.84       149.63       149.65
Power without the SRAMs (mW)   82.34        81.11        81.13
core_clk skew, flip-flops (ns) 0.487        0.551        0.549
core_clk skew with SRAMs (ns)  0.560        0.616        0.549
SRAM clock lead, least (ns)    --           0.202        0.203
============================== ============ ============ ============

Power by role (``make power-breakdown``, R25): SRAMs 68.52 mW, tree buffers
16.87, trunk and express lines 2.93, clock gates 0.42, flip-flops 38.90,
repair buffers 11.21, hold buffers 1.37, port buffers 1.62, synthesis buffers
1.27, logic 6.54.

Own checks of R25 (``make -k own-release``): no-path (func and shift), xcheck
(RTL and netlist), tgt-cone, rdc, scan-sim (8 chains, 10,984 flip-flops, 0
mismatches), the skew report, views-check and spare-check (864 cells) pass.
The skew report at slow::

    core_clk sinks with the 18 SRAM clock pins, 2.137 to 2.686 ns
    core_clk insertion                               2.686  <=    2.700  ok
    core_clk skew, SRAM clock pins included          0.549  <=    0.600  ok
    core_clk skew of the flip-flops                  0.549  <=    0.600  ok
    SRAM clock early, least                          0.203  >=    0.150  ok
    SRAM clock early, most                           0.329  <=    0.450  ok
    utilization, %                                  51.904  <=   52.000  ok

Revision C on R25
-----------------

``make eco2`` at d02d1a3 on R25's database took the same four attempts as
R24e::

    attempt 1: 0 spares beside the violations are passed over: 
    attempt 1: 3 held nets beside the violations are routed again: net12601 {g_mc\[0\].u_mc_port.rec_haddr\[6\]$_DFF_P_.Q} net7544
    attempt 2: 1 rerouted nets with an antenna violation keep their release wire: net7544
    attempt 3: 1 spares beside the violations are passed over: spare_pair1_err_inv0
    route DRC of the changed nets: 0
    antenna violations on the changed nets: 0 pins
    frozen check: 193477 cells, 52640 unchanged nets compared (2 rerouted), 55 changed nets, 0 differences
    func   slow  worst setup    0.075 ns, worst hold    0.099 ns
    func   fast  worst setup    0.171 ns, worst hold    0.068 ns

Its eight copies: pair 0's and pair 2's flag_err spares read ``net8653`` and
``net8647``, the release's wires to the two flag_err registers; pair 2's two
spare flip-flops take their reset from the nearer copy ``net8784``; and pair
0's two spare flip-flops take theirs from copies below the fanout limit.

Sign-off of ``lsi_eco2``, with ``--record``, in the checkout of d02d1a3::

    PASS  frozen       5 of 5 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 612 s
    SIGNOFF PASS lsi_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The [frozen] items read 0 changes of base layers, ports, pins, pin order and
outline. Setup +0.075 ns at slow, hold +0.068 ns at fast, 149.65 mW in all,
81.13 mW outside the SRAMs, utilization 51.904%.

``make -k eco2-own`` at d02d1a3 passed no-path, xcheck, tgt-cone, rdc (run on
revision C's patched copy for the first time), scan-sim, the skew report and
views-check, and failed spare-check with 19 misses::

    SPARE FAIL net eco2_spare_pair0_div_inv1 is not dont-touch
    ...
    SPARE FAIL revision net eco2_spare_pair0_div_inv1 drives no read logic, or drives a spare

Each names the output net of a spare that revision C uses, which the check
judged by the rules of tie cells (a dont-touch output net, and a net outside
the spare groups read by logic). 6028448 applies those rules to tie cells
only. With it the check passed on both levels, and failed, as it must, on
revision C's list with one used spare's output listed on another net, and on
a moved cell, an unreadable line and a missing list.
