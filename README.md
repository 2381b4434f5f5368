<!-- ========================================================================
     README.md : Goldeye-LSI lockstep interference isolator
     ======================================================================== -->

# Goldeye-LSI

`lsi` is the lockstep interference isolator of a three-pair delayed-lockstep
MCU, hardened flat in IHP SG13G2 at 133.3 MHz (7.5 ns). Each main core reaches
the shared flash, SRAM and peripheral bridge only through its AHB-Lite port,
a slot arbiter and a 3x3 crossbar, and only in its own slots. Every cycle the
bus activity of each pair is recorded into an ECC-protected delay line of
three two-port SRAMs, replayed at the pair's lag to the checker core over a
forwarded-clock link, and compared with the request that the checker returns.
Divergences and link faults leave on `flag_div` and `flag_err`.

![Layout of lsi](doc/layout.png)

The picture shows R26's routed block: the nine SRAMs in blue, the spare groups in green,
the standard-cell rows in light beige, darker where logic stands, and the
routing dimmed. The core_clk trunk is drawn in red, with the spine down the
DMA channel, a rib along each band's channel, the express lines and the taps,
each buffer marked by a square.

**The block on main is release 2.1 with six port repairs, laid out in R26
and not signed off: `lsi` is SIGNOFF OPEN on the power goal outside the
SRAMs alone, pending since release 2.0 (81.09 mW against 77.89 mW), and
`lsi_eco2`, revision C built on it by a metal-only ECO, is SIGNOFF PASS.
Every own check of both levels passes.** Release 2.1 adds spare cells and a metal-programmable revision
field to the base layers, and revision C, a metal-only change on them that
holds each flag for two core_clk cycles, is its own sign-off level `lsi_eco2`
(`doc/plan.rst`, section 11; `doc/interface.rst`, section 11.4). The port
repairs change the RTL and the specification where the block broke its own
rules at the ports:

| Repair | Behaviour now | Specification | Test |
|---|---|---|---|
| Reset slot tables | A guard slot before every owned slot, each core owning 5 slots of each target (SLOTk_LO 0xDCEDCEDC, SLOTk_HI 0xFEDCEDCE). A transfer to a zero-wait target accepted at the end of cycle t completes by cycle t+11 whatever the other cores do; with entry s = s mod 4 a core reading back to back starved the next core | 5.1, 5.2, 11.2 | `slot_starve` |
| Slot-table commit across a core reset | A commit pending as core_rst_n falls before its wrap edge stays pending and lands whole at the first wrap after the reset; the pending bit clears at the first hclk edge after the wrap edge | 5.1 | `commit_reset` |
| Write data-phase bit of each record | Stored in codeword bit 87 with its record (address bit 7 enters the check bits only), so an uncorrectable record changes its own response and compare only | 6, 7.3 | `ecc_neighbours` |
| W1C clear before hrst_n | The W1C strobe takes the synchronous copy of hrst_n, so a clear that completed before the fall takes effect | 3 | `w1c_reset` |
| Trace start after an uncorrectable record | The delay line notes the address of the trace's first non-IDLE record as the core drove it, and the compare queue starts at that address, so a double error in one record can neither start the queue early nor skip its start | 7.3, 9.1 | `ecc_start` |
| hrst_n into the core_clk domain | The control port's transfer state takes the synchronous copy of hrst_n, and a write on the first hclk edge after the fall is taken whole and kept from the core_clk domain, so no write is taken in part | 3 | `make rdc` |

Each test fails on the RTL before its repair (bd19d86 for the first four,
19cd057 for the last two) and passes after it, with every earlier test (CI of
abf43d1, `.ci/run` with an empty HOME on a fresh clone: 9 steps passed, bench
19 of 19, lines 100%, branches 99.3%, mutants 100%). The layout runs are in
`runs/r20_port_defects.rst`, `runs/r24_layout_repairs.rst`,
`runs/r25_skew_revision_c.rst` and `runs/r26_insertion.rst`.

What else stands on main for release 2.1:

- 64 spare groups (`flow/spares.tcl`): eight full groups at the control
  port and the flag registers and 56 gate-only groups on a 250 um grid, 848
  cells and 8,680 um2, with their own check (`make spare-check`);
- the revision field behind `rtl/rev_field.sv`, reading 0x4C534901;
- the recover stage between the repair and fix stages, which sizes cells
  down in two passes, takes tree hold cells out and merges part-full tie
  cells on the routed wires;
- revision C's RTL and testbench patches (`eco/`), the ECO stage onto spares
  with a scratch route, `signoff/lsi_eco2.toml`, and own checks and views on
  both levels; CI runs revision C's bench.

The layout of this state is R26 (`runs/r26_insertion.rst`): a copy of R25's
build folder, on which `make final gds` at 71b0603 redid the recover, fix and
final stages, followed at 71b0603 by the GDS, views, picture, the sign-off of
`lsi` with `--record` and `make -k own-release`, then revision C's ECO stage
(`make eco2`), its GDS and views, the sign-off of `lsi_eco2` with `--record`
and `make -k eco2-own`. R25's build folder held copies of R24b's databases up
to the repair stage (`runs/r24_layout_repairs.rst`), whose inputs the later
commits leave alone.

The sign-off lines:

    SIGNOFF OPEN lsi (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lsi_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The goal left open is the power outside the SRAMs, which has stood in
`signoff/pending` since release 2.0. R26 draws 81.09 mW there (R25 81.13 mW,
R24b 81.11 mW, R23 82.34 mW, release 2.0 81.76 mW).

| Figure (R26, lsi) | Limit | Measured | Result |
|---|---|---|---|
| Setup, func, slow / typical / fast | 0 ns | +0.075 / +0.155 / +0.174 ns | pass |
| Hold, func and shift, slow / fast | 0 ns | +0.099 / +0.075 ns | pass |
| Throughput, flag latency | 400 M compares/s, 8 cycles | 400.0, 6 | pass |
| Cells (estimate 32,000) | ceiling 64,000 | 35,398 logic cells, 41,168 synthesized, 10,968 registers | pass |
| Utilization | at most 52% | 51.903% | pass |
| Power (typical, sustained workload) | below 156.0 mW | 149.60 mW | pass |
| Power without the SRAMs | at most 77.89 mW | 81.09 mW | open, pending |
| core_clk skew of the flip-flops, slow (own skew report) | 0.6 ns | 0.495 ns | pass |
| core_clk skew with the SRAM clock pins, slow (own skew report) | 0.6 ns | 0.505 ns | pass |
| core_clk insertion, slow (own skew report) | 2.7 ns | 2.685 ns | pass |
| SRAM clock lead on its DOUT registers, slow (own skew report) | 0.15 to 0.45 ns | 0.201 to 0.348 ns | pass |
| Static IR drop | 3% | 0.168% (2.02 mV) | pass |
| Bench, coverage, mutants, gate-level simulation | as the targets below | 19 of 19 runs, lines 100%, branches 99.3%, mutants 100% | pass |
| DRC, LVS, antennas, crossings, equivalence | clean | pass | pass |

Every own check of R26's `lsi` passes (`make -k own-release`): no-path
(func and shift), xcheck (RTL and netlist), tgt-cone, rdc, scan-sim (8
chains, 10,984 flip-flops, 0 mismatches), the skew report at slow and fast,
views-check (LEF, Liberty within 1.6 ps, SDC port slacks within 0.000001 ns)
and spare-check (864 cells). The skew report reads the extraction at the
corner's capacitance since 71b0603, which showed R25's insertion at 2.761 ns.
R26's fix stage took a delay buffer out of five late taps, which brought it
to 2.685 ns and the skew with the SRAM clock pins to 0.505 ns. Power by role
(`make power-breakdown`): SRAMs 68.52 mW, tree buffers 16.84, trunk and
express lines 2.94, clock gates 0.42, flip-flops 38.90, repair buffers 11.21,
hold buffers 1.36, port buffers 1.62, synthesis buffers 1.27, logic 6.54.
The recording runs wrote R26's figures of both levels to `runs/signoff.csv`.
The figures of the sections below this one are release 2.0's (R16), except
where a row names R23, R24b, R25 or R26.

Revision C on R26 (`make eco2`, `runs/r26_insertion.rst`): the ECO stage
ended in its fourth attempt with no route or antenna violation, as on R25.
Its spares stand 1.9 to 24.7 um from their cells. Over its attempts three
held nets were routed again, one of them kept its release wire and one spare
was passed over, and the frozen check found no other cell or wire changed.
Sign-off's [frozen] table found 0 changes of base layers, ports, pins, pin
order and outline. Setup is +0.075 ns at slow and hold +0.075 ns at fast, and
the power is 149.60 mW in all. Every own check of `lsi_eco2` passes
(`make -k eco2-own` at 71b0603): no-path, xcheck, tgt-cone, rdc, scan-sim,
the skew report, views-check and spare-check.

**Release 2.0 (R16) is not signed off: every check and own script passes
except the power goal outside the SRAMs, which stands open.** Release 2.0 takes revision B into
the RTL, the testbench and the shift SDC, and recovers power with lighter
buffers in the register taps' clock trees and clock gates on three idle
banks. It draws 150.27 mW against the folded baseline's 155.06 mW (R15), and
81.76 mW without the SRAMs against 86.55 mW. That is 5.5% less, where the goal
asks for 10% (at most 77.89 mW), so the goal stands in `signoff/pending`
after three levers (`doc/plan.rst`, section 10.4). The sign-off line of the
release run, `make signoff` at bf15716:

    SIGNOFF OPEN lsi (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The last signed-off release is 1.2 (revision B), commit 95865a4, run R11:

    SIGNOFF PASS lsi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lsi_eco1: 31 passed; not applicable: rebuilt, levels, faults

| Release | Commit | Run | Verdict | Rebuild |
|---|---|---|---|---|
| 1.0 | 063851b (run at 1b077f0) | R07 | not signed off (SIGNOFF OPEN lsi) | `git checkout 1b077f0`, then `make signoff` |
| 1.1 | f1597bc | R08d, built stage by stage | SIGNOFF PASS lsi; signed off again when rebuilt by 95865a4 (R11) | `git checkout 95865a4`, then `make signoff` (builds 1.1 as lsi first) |
| 1.2 (revision B), first run | f17b9b0 | R10, clean checkout | SIGNOFF PASS lsi_eco1; release 1.1 under it SIGNOFF FAIL lsi (setup -0.024 ns) | -- |
| 1.2 (revision B) | 95865a4 | R11, clean checkout | SIGNOFF PASS lsi_eco1 and SIGNOFF PASS lsi | `git checkout 95865a4`, then `make signoff` |
| 2.0 baseline | baseline2 branch, e922e04 and c57085b | R15 | folded source with release 1.2's settings, the reference of the power goal | `git checkout baseline2`, then `make signoff` |
| 2.0 | bf15716 | R16, `make signoff` in a clean checkout on R16b's build folder, whose stages were built from empty at 4c9bab7 with the same flow inputs | SIGNOFF OPEN lsi (power goal pending), every own check passes | `git checkout bf15716`, then `make signoff` |
| 2.1 with the port repairs, not released | 3451d59 | R22, `make signoff` on R21's build folder (stages to the repair stage built from empty at 2d0421e), recover stage onwards redone | SIGNOFF FAIL lsi (slack -0.253 ns, record); revision C's ECO stage stopped (1 route violation); R22e at 78c2bbd on the same folder built lsi_eco2: SIGNOFF FAIL lsi_eco2 (wrong edit of pair 0's flag_err, slack, fanout) | `git checkout 78c2bbd`, then `make signoff` |
| 2.1 with the port repairs, not released | 4b58db1 (run at a6f2f01, final stage at 49b5eb7) | R23, `make signoff` from an empty folder | SIGNOFF OPEN lsi (power goal pending), utilization 52.008% (own skew report); lsi_eco2 not built: its ECO stage stopped after four attempts (revision bit 1 spacing, one antenna violation) | `git checkout 4b58db1`, then `make signoff` |
| 2.1 with six port repairs, not released | 9615916 | R24b, `make final` on copies of R24's databases to the power grid, then GDS, views, sign-off and own checks | SIGNOFF OPEN lsi (power goal pending, 81.11 mW), own skew report misses 0.616 ns of skew with the SRAM clock pins; lsi_eco2 not built: its ECO stage stops on one antenna violation (R24c) | `git checkout 9615916`, then `make signoff` |
| 2.1 with six port repairs, not released | d02d1a3 (recover and fix stages at d4753a6, revision C's own checks at 6028448) | R25, `make final` on copies of R24b's databases to the repair stage, then GDS, views, sign-off and own checks of both levels | SIGNOFF OPEN lsi (power goal pending, 81.13 mW); SIGNOFF PASS lsi_eco2; every own check of both levels passes | `git checkout 6028448`, then `make signoff` |
| 2.1 with six port repairs, not released | 71b0603 | R26, `make final` on a copy of R25's build folder (recover, fix and final stages redone), then GDS, views, sign-off and own checks of both levels | SIGNOFF OPEN lsi (power goal pending, 81.09 mW); SIGNOFF PASS lsi_eco2; every own check of both levels passes, the skew report at the corner's capacitance | `git checkout 71b0603`, then `make signoff` |

A rebuild of 95865a4 in a checkout that also holds today's locked testbench
differs from it in sign-off's lock check only, because the lock now holds
revision B's testbench, which 95865a4 keeps as a patch. That is expected.

## Targets and results

The table gives each target of the specification against release 2.0's
figure in R16, from the sign-off and the project's own scripts (records in
`runs/`).

| Target | Limit | Measured (R16, release 2.0) | Result |
|---|---|---|---|
| Throughput | at least 400 M compares/s | 400.0 | pass |
| Divergence flag latency | at most 8 core cycles | 6 | pass |
| Cells (estimate 32,000) | ceiling 64,000 | 35,420 logic cells, 41,115 synthesized with buffers, 10,929 flip-flops | pass |
| Die area (outline at 52%) | at most 3.92 mm2 | 3.9195 mm2 (2,210.88 by 1,772.82 um) | pass |
| Setup, func, slow / fast | 0 ns | +0.084 ns (read_pointer to ev_cause_ctrl in pair 2) / +0.175 ns | pass |
| Hold, func, slow / fast | 0 ns | +0.100 / +0.070 ns | pass |
| Hold, shift, slow / fast | 0 ns | +0.116 / +0.071 ns | pass |
| Output hold, shift, slow / fast | 0 ns | +0.262 / +0.087 ns | pass |
| Control-port input to output paths, func and shift, no exception | none | none | pass |
| tx_data against tx_clkN, slow | within 0.4 ns | -0.160 to -0.010 ns | pass |
| tx_data against tx_clkN, fast | within 0.4 ns | -0.066 to -0.006 ns | pass |
| Transmit setup side, 1.05 D - 0.95 C, slow | at most 0.2 ns | 0.118, 0.106, 0.147 ns (links 0 to 2) | pass |
| Transmit hold side, 0.95 D - 1.05 C, slow | at least -0.35 ns | -0.309, -0.309, -0.264 ns (links 0 to 2) | pass |
| rx_clkN insertion of the capture registers, slow / fast | 1.2 ns | 0.932, 0.933, 0.974 / 0.394, 0.397, 0.415 ns | pass |
| rx_clkN spread, worst lane, slow / fast | 0.2 ns | 0.026, 0.022, 0.011 / 0.011, 0.011, 0.006 ns | pass |
| rx_clkN spread per link, slow | 0.5 ns | at most 0.027 ns | pass |
| Port register skew (sign-off), slow | 0.5 ns | 0.337 ns (core_clk), 0.032 ns (hclk), link registers listed as clocked apart | pass |
| core_clk insertion, slow / fast | 2.7 ns | 2.656 / 1.187 ns | pass |
| core_clk skew with the SRAM clock pins, slow / fast | 0.6 ns | 0.585 / 0.251 ns (flip-flops alone 0.585 / 0.222 ns) | pass |
| SRAM clock lead on its DOUT registers, slow | 0.3 +/- 0.15 ns | 0.198 to 0.335 ns (fast: at least 0.085 ns) | pass |
| Utilization | 52% | 51.943% | pass |
| Static IR drop | 3% | 0.158% (1.89 mV) | pass |
| Power (typical, sustained workload) | below 156.0 mW | 150.27 mW | pass |
| Power without the SRAMs | at most 90% of R15's 86.55 mW, 77.89 mW | 81.76 mW (5.5% below R15) | open, pending |
| Slew, capacitance, fanout | Liberty limits | 0 over | pass |
| Clock slew, typical | 150 ps | 90.0 ps | pass |
| Reset and data crossings | synchronizer rules | pass | pass |
| DRC (main rules), LVS, antennas | clean | pass, pass, pass | pass |
| Line and branch coverage | 90% | 100% and 99.3% | pass |
| Mutants caught | 85% and 70% | 100% and 95% (control) | pass |
| Scan shift through 8 chains | no mismatch | 10,929 flip-flops in chains of 1,366 to 1,367, 11,207 bits, 0 mismatches | pass |
| Four-state reset simulation | no unknown control output | RTL and netlist pass | pass |
| Target ports loaded only from edge-timed registers | no asynchronous reset in the cone | pass | pass |
| Hand-off views against the block | LEF pins and size, Liberty within 2 ps / 10 ps, SDC port slacks within 1 ps | 1,728 ports, 0 misses; worst 1.8 ps on checks, 0.8 ps on outputs; SDC within 0.000004 ns | pass |

The rx_clkN row counts the 84 capture registers of each link, which the
specification's front-end figures are about. The other rx_clkN registers
(elastic-buffer entries, pointer synchronizers and the transmit registers) are
given for information in the integration notes. The SRAM figures rest on the kit's SRAM Liberty views at
all three corners; the fast SRAM view is at -55 C against the cells' -40 C.
The transmit window and the per-lane figures are the project's skew report
(`make skew-report`), without OCV except where the setup and hold sides apply
it. The core_clk skew with the SRAM clock pins keeps 15 ps of room at the
slow corner. These skew figures were read on nominal wire capacitance at
every corner, as the skew report did until 71b0603.

## Revision B

A 32-bit write to LAG0, LAG1 or LAG2 takes one wait state, at whose end one
refusal bit is registered (the pair's enable, or a value outside 16 to 240).
The second data-phase cycle completes the write or starts the two-cycle ERROR
response. Byte and halfword writes keep the immediate ERROR. The behaviour is
specified in `doc/interface.rst` (sections 11.3 and 11.4), and the plan and
its review are in `doc/plan.rst` (section 9) and `doc/design_review.rst`
(RB-1 to RB-3). Release 1.2 carried it as patches and a scripted ECO on
release 1.1's routed database (`runs/r10_revision_b.rst`,
`runs/r11_release.rst`); from release 2.0 it is in the source.

## Power of release 2.0

The plan, the breakdown and the levers are in `doc/plan.rst` (section 10),
its review in `doc/design_review.rst` (PR-1 to PR-4, PW-1 to PW-5). The table
gives the sign-off power on the sustained workload at the typical corner,
summed by cell role with `make power-breakdown`.

| Component, mW | 1.2 (R11, revision B) | Baseline (R15) | 2.0 (R16) | Change from R15 |
|---|---|---|---|---|
| SRAMs | 68.51 | 68.52 | 68.52 | 0.00 |
| Tree buffers | 21.59 | 21.05 | 16.73 | -4.32 |
| Trunk and express lines | 2.56 | 2.40 | 3.05 | +0.65 |
| Clock gates and muxes | 0.40 | 0.40 | 0.42 | +0.02 |
| Flip-flops and latches | 40.90 | 40.71 | 38.69 | -2.02 |
| Repair, hold, port and synthesis buffers | 15.50 | 15.50 | 16.29 | +0.79 |
| Logic | 6.58 | 6.48 | 6.59 | +0.11 |
| Total | 156.04 | 155.06 | 150.27 | -4.79 |
| Total without the SRAMs | 87.53 | 86.55 | 81.76 | -4.79 (5.5%) |

The baseline R15 is the folded source with release 1.2's settings (branch
`baseline2`) on the same flow as R16. The R11 column is release 1.2's
breakdown, summed by the same script. The sizing stage after routing lost
setup on its trial and is out of the flow (R13h).

## Closed and open

Closed in R15 and R16 (`runs/r15_release_2_0.rst`):

- the folded source's flow: the repair stage stopped in R12 on 479 endpoints
  below its hold margin. Hold repair after the tree left the transmit paths
  in and stopped early, and its estimate was hopeful on express-fed registers
  (clock wires estimated on Metal2 and Metal3 values, routed on Metal4 and
  Metal5) and at the SRAM data inputs (hold time rising with the routed
  edge). With those mended, R15 and R16 route through every stage, and the
  repair stage's first round repaired 95 and 86 endpoints;
- limits of nets that only shift judges: R16a failed sign-off on one
  reset-path net of 368 fF against 300 fF in shift, and the repair stage's
  shift session now repairs limits;
- the power goal of 156.0 mW in all, and 4.79 mW saved outside the SRAMs;
- the hand-off views of release 2.0, with the fixes of its review (standalone
  SDC per mode and corner, early and late Liberty arcs, the dimmed picture).

Open:

- the power goal outside the SRAMs, 81.76 mW against 77.89 mW, listed in
  `signoff/pending` with its figure (`doc/plan.rst`, section 10.4);
- the clock gates' enables are supersets of their banks' load conditions, so
  a mutant that holds an enable at 1 changes only the power and no test can
  catch it; none was drawn in the mutant runs;
- setup repair on the routed database removes no buffer (commit 82d2e73),
  because a removal stopped R12's first round with GRT-0703. The fix stage
  closes what the repair stage leaves (R16: -0.262 ns after the repair stage,
  +0.084 ns at sign-off);
- the clock tree stage repairs hold to 0.10 ns on a changed estimate, which
  put 1,204 (R15) and 1,222 (R16) delay cells in after the tree, against 176
  in R12. They cost about 0.3% of utilization, and 1.36 mW in R16 for every
  hold cell of the block.

Closed in release 2.1 with the port repairs (`runs/r20_port_defects.rst`,
`runs/r24_layout_repairs.rst`, `runs/r25_skew_revision_c.rst`,
`runs/r26_insertion.rst`):

- setup at the slow corner: -0.253 ns in R22 on tgt2_hready to main core 0's
  hrdata_q, +0.043 ns in R23, +0.054 ns in R24b and +0.075 ns in R25 and R26;
- utilization: 52.008% in R23, 51.900% in R24b, 51.904% in R25 and 51.903% in R26, with the
  recover stage's second sizing pass and tie merge;
- core_clk skew of the flip-flops: 0.658 ns in R22, 0.487 ns in R23, 0.551
  ns in R24b and 0.549 ns in R25 on nominal wires, and 0.495 ns in R26 at the
  slow corner's capacitance;
- core_clk skew with the SRAM clock pins: 0.616 ns in R24b against 0.600 ns
  in the own skew report, 0.549 ns in R25, where the fix stage takes the
  report's own figures for the SRAM clock branches, and 0.505 ns in R26;
- core_clk insertion at the slow corner's capacitance: the skew report read
  nominal wires until 71b0603, and read at 1.12 times nominal, as sign-off
  extracts, R25's latest flip-flop arrived at 2.761 ns against 2.7 ns. The
  fix stage now takes delay buffers out of late taps' balance chains, and R26
  reads 2.685 ns (`runs/r26_insertion.rst`);
- revision C's ECO stage on the repairs' layout: R24c stopped on an antenna
  violation of a held neighbour that it had routed again, and a trial that let
  such a neighbour keep its release wire ended with -1.453 ns of setup through
  a spare 214 um from its cells (R24d). With spare pins reading the nearest
  buffer copy of their net, held nets routed again in place of passing over
  spares, and the kept wire, the stage ended in its fourth attempt on R24b
  (R24e) and on R25;
- a run-to-run difference of the recover stage's tie merge (347 and 348 ties
  from the same inputs), whose order followed odb's object handles;
- a slew miss left by the fix stage's shift session: R25's first sign-off
  (R25a) failed its electrical group on pair 0's third SRAM's A_DIN[26], 0.625
  ns against 0.595 ns, and the final stage now repeats the fix stage's limit
  repair on the extracted wires.

Open in release 2.1 with the port repairs (`runs/r26_insertion.rst`):

- the power goal outside the SRAMs, 81.09 mW in R26 against 77.89 mW,
  pending since release 2.0;
- setup repair buffers are not taken out after routing except by the fix
  stage's trials: a joined net can only be timed without a wire, because the
  one-net estimate of this OpenROAD build stops with a segmentation fault
  (R17a lost up to 2.3 ns that way);
- only 95 to 129 of the tree stage's hold cells have room on the routed wires,
  so that stage still puts in most of the block's hold cells;
- the recover stage's sizing checks the functional limits only;
- the spare map's own check compares values on 2,048 random vectors and the
  registers that each edited next state reads; it failed as it should on a
  map without the registers-read rule (pair 0's flag_err and pair 2's), but
  it proves nothing, so sign-off's equivalence stays the judge.

Known weaknesses:

- The compare queue holds a record one cycle longer than the pipeline model,
  so the design's turnaround limits are one lower than the model's (7 and 8
  can overflow, 9 always does). TURN_MAX of 6 holds in both. The testbench
  finds no overflow at 7 and 8 at the two phases it runs, and two older cases
  still require no fault at turnarounds 8 and 7, more than the specification
  fixes.
- The address check of `pair_dline` is reached only by a read from the
  wrong SRAM entry or three bit errors in one codeword, and the ports can make
  neither, so a mutant that holds it at 1 survived release 2.0's draw (the
  draw of today's RTL, 30 mutants, has none there). In revision B's bench every drawn mutant
  of `ctl_regs` is caught; one drawn outside the release run (`ue_count_q[15]`
  held at 0) survives, because it needs 32,768 uncorrectable errors.
- The transmit start-up can settle one period late when rx_clkN's edge lies
  inside the sampling register's aperture; no one-time measurement removes
  that window (review finding SR-2).
- A transfer granted in the cycle in which core_rst_n falls completes with the
  HWDATA that the main core drives at the next edge, so a core that resets
  HWDATA at once needs the reset order of the integration notes.
- The repair stage's estimates cannot see the detours of the nets that it
  rebuffers. In R16 its rounds lost 0.548 and 0.520 ns of setup to routing,
  and the fix stage closed what was left by sizing and by taking setup repair
  buffers out; it inserts no buffer for setup. Its limit test reads
  `report_check_types -violators`, which in a session with two corners lists
  none of the slow corner's misses; the fix stage reads the worst pins of each
  corner instead.
- A fix-stage trial that is put back leaves its nets timed on placement
  estimates until the round's route (R11: hold -0.009 ns before the round's
  hold repair mended it), and its buffers routed again.
- The fix stage times tx_clkN at its output buffer's pin, because the timer
  keeps the arrival at the port that defines the clock from before an edit.
- The echo cell is a coarse step, so link 0's and link 2's transmit hold
  sides keep less room than their setup sides (figures in the table).
- The skew report after the tree times estimated wires and is printed, not
  judged.
- Zero-delay simulation cannot show a register resolving in its aperture, so
  the late start-up, the elastic-buffer bubble and the overflowing phases of
  turnarounds 7 and 8 are not reached by the bench.
- The timing models give tx_clkN a combinational arc from rx_clkN, and their
  figures are nominal at each corner, so the chip applies its own derates.
  Early and late clock-to-output arcs stand in two files a corner.
- The output delays of the delivered SDC files name a register clock pin of
  the netlist as reference, so they are read with `lsi.v`, not with the
  timing model alone. The sign-off reports only each endpoint's worst path,
  so 98 to 119 of the 1,728 ports have no sign-off slack to compare with
  (R16).
- The new views were read by OpenSTA only.
- The scan shift simulation checks shifting only, without delays.
- Revision C's bench tells events apart at the pins, so two events exactly
  one cycle apart would read as three; no case makes them. Writing it showed
  two weaknesses of the locked bench: its model times the responses in
  flight at a disable by the LAG value after hrst_n has reset it (the new
  hrst_n cases set every lag to 16 first), and the commit watcher of
  reset_ctl failed on release 2.1's RTL once new cases shifted its random
  stream, so they stand at the end of their runs; the cause is not found.
- Whether the tools repeat at another thread count than the pinned one was
  not checked.
- The final stage's repeater session looks only at nets of failing paths,
  with more than 0.15 ns of routed wire delay over 600 um or more, and judges
  its buffer on the placement estimate until the changed nets are routed and
  extracted again. It was tried on two databases of R23 (the repair stage's,
  as a trial, and the fix stage's in the run) and split one net in each.
- The recover stage's tie merge reaches 60 um and its second sizing pass
  one more size down; both were tried on R23's repair database only before
  the run that uses them.
- The bench has no case of a CTRL, ECC_INJ, W1C or SLOT_COMMIT write whose
  data phase ends on the first hclk edge after hrst_n falls, which the
  control port's transfer state now takes whole and keeps from the core_clk
  domain. Zero-delay simulation places the fall before that edge, and the
  mutant runs drew no mutant there.
- `make rdc` follows clocks only through the kit's clock-gate and clock-mux
  cells.
- The repair stage of R24 stopped on GRT-0232: the incremental global route
  of its first round's changed nets refused the congestion. The flow has no
  fallback for it; R24b, without the read-data gates at their registers, did
  not meet it.
- Revision C's ECO stage routes the held neighbours of a route violation
  again, which gives them new layers; one that then breaks the antenna rule
  keeps its release wire, and a later violation beside it passes over the
  spare. Its rules of b9b7694 ran on R24b's, R25's and R26's databases only, and each
  attempt starts the edit again from the release database.
- The fix stage shortens a late tap by whole delay buffers of its balance
  chain (about 0.13 ns each at slow), and by none where the net ahead of the
  tap's root also feeds an SRAM clock branch. That is why R26's latest
  flip-flop, in tap 1_5, stands only 15 ps inside the insertion limit. The
  tree stage still balances the taps on estimated wires. R26 refused no
  removal. In a probe session on R25's recover database with the SRAM lead
  floor raised to 0.5 ns, all five removals were refused and put back, and
  the put-back nets were then timed without wires until a route (latest
  flip-flop 2.754 ns against 2.762 ns before), as for the other trials.
- The fix stage's shift session repairs hold after the stage's last
  functional limit check, and the nets that it reroutes are checked again
  only in the final stage's session (R25: one SRAM data input over its slew
  limit there, buffered).
- Until d4753a6 the recover stage's tie merge took ties of equal load count
  in the order of odb's object handles, which change from run to run. The
  flow's other sorts were read and order by names, places or figures. R26
  ran R25's recover stage again on the same database, and its log matched
  R25's line for line apart from elapsed times (the databases were not
  compared). Beyond that and the ECO stage's third attempt on R24b (R24c and
  R24d gave the same violation), no stage was run twice on the same inputs to
  compare.
- One hclk register decides on which edge an hrst_n fall is seen, so a
  control-port write near the fall is taken whole or lost whole. This holds
  while the control port's inputs stay timed on hclk through the fall. A
  master that clears HWDATA asynchronously on hrst_n can still cut a write
  that completes on the edge just before a fall that is seen one edge late.
- The reset slot tables meet the bounded-wait rule of specification 5.2 for
  targets with no wait state only; a target with wait states needs tables
  written for them.
- The commit tests hold core_rst_n low for two core edges or more, since the
  link monitor can miss a shorter reset. A fall exactly on the wrap edge, and
  a SLOT_COMMIT write between a wrap edge and the clear of the pending bit,
  are not run.
- On the RTL before the repairs, the combined runs of slot_starve and
  commit_reset fail first on the model's reset-table check; each test's own
  failures there were read in runs of that test alone. Each new test shares a
  bench run with an older one, because sign-off allows twelve bench runs.

## Hand-off views

`make views` writes the views of the routed block into `build/lsi/views/`,
and `make views-check` holds them against the block and against a sign-off
run of the same database (`build/signoff/lsi`). The views were built and
checked on release 2.0's routed database (R16), and again on R22's, R23's, R25's and R26's (both levels), where views-check passed in full.

| View | Path under `build/lsi/views/` |
|---|---|
| GDS | `lsi.gds` |
| LEF abstract | `lsi.lef` |
| Liberty port timing model, late and early, slow, typical, fast | `lsi_slow.lib`, `lsi_slow_early.lib`, `lsi_typ.lib`, `lsi_typ_early.lib`, `lsi_fast.lib`, `lsi_fast_early.lib` |
| Gate netlist | `lsi.v` |
| SPEF per corner | `lsi_slow.spef`, `lsi_typ.spef`, `lsi_fast.spef` |
| SDC of func and shift for each corner, standard SDC that sources nothing | `lsi_func_slow.sdc` to `lsi_shift_fast.sdc` |
| Skew report, slow and fast (`make skew-report`) | `lsi_skew.txt` |

The Liberty models give setup and hold at every input and early and late
clock-to-output at every output, as tables over input transition and output
load (5 by 5 and 5 by 6), written in one session for each corner. The late
and early models are two files a corner, read as the maximum and minimum
library, because OpenSTA keeps one arc of a kind for each pin pair. In the
delivered SDC files each input delay carries the mean clock arrival as a
number for its corner, and each output delay names a register clock pin of
`lsi.v` as its reference, so they are read with the netlist and SPEF. On
R16's database the check read each SDC with only the delivered netlist, SPEF
and the kit's Liberty and Verilog and matched sign-off's slack of every
compared endpoint within 0.000004 ns in func and shift at all three corners
(1,609 to 1,630 ports), and the models matched the block within 1.8 ps on
checks and 0.8 ps on outputs (13,738 figures a corner). On R11's database
the check failed as it should on an SDC input delay raised by 5 ps (79
misses) and on a model with one early arc removed.

## Tools

| Tool | Version | Use |
|---|---|---|
| signoff (installed command) | 1.6d | The project's sign-off; only SIGNOFF PASS is signed off |
| Yosys with read_slang | 0.69 | Synthesis |
| OpenROAD | 26Q2 | Floorplan to GDS, timing |
| Verilator | 5.046 | Testbench (through signoff) |
| Icarus Verilog | 13.0 | Gray, reset and scan shift checks |
| KLayout | 0.30.8 | GDS and the layout picture |
| Rumur (Debian package rumur) | 2025.02.02 | `make model`, outside CI |
| IHP SG13G2 PDK | 0.3.0 | Cells, SRAM macros, technology |

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutants checks,
revision C's lock, design and bench checks on its patched copy, the
Gray pointer check, the target-port cone check, the flow through placement,
the early sign-off of the placed database and the floorplan check, and ends
with a count of passed and failed steps. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route` | Flow stages, each redone when its inputs' content changes |
| `make eco`, `fix` | Repair on the routed database, then the last fixes measured on its extracted wires |
| `make final`, `gds`, `picture` | Final database, GDS and the layout picture |
| `make views` | Hand-off views of release 2.1 and of revision C |
| `make bench` | Sign-off's lock, design and bench checks |
| `make model` | Murphi models of the link protocol (outside CI) |
| `make gray-check` | Exhaustive check of the elastic-buffer pointer code |
| `make xcheck` | Four-state reset simulation, RTL and synthesized netlist |
| `make tgt-cone` | No register within one cycle of a target port has an asynchronous reset |
| `make rdc` | No register cleared by hrst_n reaches, through logic or registers on its synchronous copy, a register that hrst_n does not reset |
| `make no-path` | Timing paths from control-port inputs to outputs, func and shift, every exception dropped |
| `make scan-sim` | Scan shift through all eight chains |
| `make skew-report` | Clock insertion and skew, lane and link spread, transmit window of every bit, slow and fast; writes the hand-off skew report |
| `make views-check` | The abstract's pins and size against the database, each timing model against the block's own timing |
| `make power-breakdown` | Sign-off's per-instance power summed by unit and by cell role |
| `make power-estimate POWER_STAGE=4_cts` | Workload power of a placed or clocked database on a sign-off run's activity, by cell role |
| `make early` | Early sign-off of the placed database |
| `make eco2-src`, `eco2-synth` | Revision C's patched copy in `build/lsi_eco2/src` and its synthesis |
| `make eco2`, `eco2-gds` | Revision C's ECO stage on release 2.1's routed database, and its GDS |
| `make eco2-bench` | Sign-off's lock, design and bench checks of revision C |
| `make eco2-own` | Every own check on revision C's database, sources and netlist |
| `make signoff` | Both levels to GDS and views, their sign-off on 8 cores and every own check of each |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench and reference model |
| `models/` | Murphi models |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/`, `tests/` | The project's own checks |
| `eco/` | Revision C's RTL patch, its make targets and design file generator |
| `signoff/` | Sign-off configurations of lsi and lsi_eco2, locked limits, pending items |
| `doc/` | Specification, plan, review table, integration notes |
| `runs/` | Table of runs and their records |
