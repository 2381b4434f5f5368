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

**Release 1.2 (revision B). Signed off as lsi_eco1, on release 1.1 signed
off as lsi.** Release 1.2 is a functional ECO on release 1.1's routed
database that registers the control port's LAG check, so that no
control-port input reaches a control-port output in the same cycle. The
release run R11 is `make signoff` from a clean checkout of commit 95865a4
with an empty `build/` (later commits change no stage input and no sign-off
configuration, as the content stamps show). It rebuilt release 1.1 to GDS,
signed it off as lsi, ran the ECO and signed revision B off as lsi_eco1:

    SIGNOFF PASS lsi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lsi_eco1: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks pass on both databases: on revision B the no-path
check in func and shift, the skew report at both corners, the scan shift
through every chain, the four-state reset simulation, the target-port cone
and the hand-off views; on release 1.1 the same without the no-path check,
which release 1.1 fails by design. The layout picture and every figure below
are revision B's in R11 (`runs/r11_release.rst`).

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 063851b (run at 1b077f0) | R07 | not signed off (SIGNOFF OPEN lsi after the pending list was brought up to date) |
| 1.1 | f1597bc | R08d, built stage by stage | SIGNOFF PASS lsi. Rebuilds did not repeat R08d (R09), in the repeatable flow (R10) release 1.1 missed setup by 0.024 ns; rebuilt with the fix stage of 95865a4 it signs off again (R11, under release 1.2) |
| 1.2 (revision B), first run | f17b9b0 | R10, clean checkout | SIGNOFF PASS lsi_eco1; release 1.1 under it SIGNOFF FAIL lsi (setup -0.024 ns) |
| 1.2 (revision B) | 95865a4 | R11, clean checkout | SIGNOFF PASS lsi_eco1 and SIGNOFF PASS lsi |

## Targets and results

The table gives each target of the specification against revision B's figure
in R11, from the sign-off and the project's own scripts (records in `runs/`).

| Target | Limit | Measured (R11, revision B) | Result |
|---|---|---|---|
| Throughput | at least 400 M compares/s | 400.0 | pass |
| Divergence flag latency | at most 8 core cycles | 6 | pass |
| Cells (estimate 32,000) | ceiling 64,000 | 35,339 logic cells, 41,055 synthesized with buffers, 10,929 flip-flops | pass |
| Die area (outline at 52%) | at most 3.92 mm2 | 3.9195 mm2 (2,210.88 by 1,772.82 um) | pass |
| Setup, func, slow / fast | 0 ns | +0.130 ns (tx_data1[17]; +0.270 ns between registers) / +0.163 ns | pass |
| Hold, func, slow / fast | 0 ns | +0.082 / +0.063 ns | pass |
| Hold, shift, slow / fast | 0 ns | +0.082 / +0.063 ns | pass |
| Output hold, shift, slow / fast | 0 ns | +0.420 / +0.134 ns | pass |
| Control-port input to output paths, func and shift, no exception | none | none (release 1.1: paths from ctl_hwdata to ctl_hresp and ctl_hreadyout in both modes) | pass |
| tx_data against tx_clkN, slow | within 0.4 ns | -0.169 to -0.001 ns | pass |
| tx_data against tx_clkN, fast | within 0.4 ns | -0.072 to +0.005 ns | pass |
| Transmit setup side, 1.05 D - 0.95 C, slow | at most 0.2 ns | 0.090, 0.146, 0.125 ns (links 0 to 2) | pass |
| Transmit hold side, 0.95 D - 1.05 C, slow | at least -0.35 ns | -0.313, -0.249, -0.315 ns (links 0 to 2) | pass |
| rx_clkN insertion of the capture registers, slow / fast | 1.2 ns | 0.958, 0.936, 0.928 / 0.405, 0.399, 0.392 ns | pass |
| rx_clkN spread, worst lane, slow / fast | 0.2 ns | 0.031, 0.029, 0.015 / 0.013, 0.013, 0.007 ns | pass |
| rx_clkN spread per link, slow / fast | 0.5 ns | at most 0.043 / 0.019 ns | pass |
| Port register skew (sign-off), slow | 0.5 ns | 0.163 ns (core_clk), 0.050 ns (hclk), link registers listed as clocked apart | pass |
| core_clk insertion, slow / fast | 2.7 ns | 2.526 / 1.161 ns | pass |
| core_clk skew with the SRAM clock pins, slow / fast | 0.6 ns | 0.507 / 0.249 ns (flip-flops alone 0.435 / 0.180 ns) | pass |
| SRAM clock lead on its DOUT registers, slow | 0.3 +/- 0.15 ns | 0.225 to 0.372 ns (fast: at least 0.069 ns) | pass |
| Utilization | 52% | 51.913% | pass |
| Static IR drop per rail | 3% | 0.18% VDD, 0.16% VSS | pass |
| Power (typical, sustained workload) | recorded | 156.0 mW | recorded |
| Slew, capacitance, fanout | Liberty limits | 0 over (worst SRAM output 58.21 fF of 64) | pass |
| Clock slew, typical | 150 ps | 87.8 ps | pass |
| Reset and data crossings | synchronizer rules | pass | pass |
| DRC (main rules), LVS, antennas | clean | pass, pass, pass | pass |
| Line and branch coverage | 90% | 100% and 99.3% | pass |
| Mutants caught | 85% and 70% | 30 of 30, 19 of 20 | pass |
| Scan shift through 8 chains | no mismatch | 10,929 flip-flops in chains of 1,365 to 1,367, 11,207 bits, 0 mismatches | pass |
| Four-state reset simulation | no unknown control output | RTL and netlist pass | pass |
| Target ports loaded only from edge-timed registers | no asynchronous reset in the cone | pass | pass |
| Hand-off views against the block | LEF pins and size, Liberty within 2 ps / 10 ps | 1,728 ports, 0 misses; 6,923 figures a corner, worst 6.9 ps on outputs | pass |
| ECO: cells added, removed, resized, moved; nets rerouted | recorded | 27 (24 gates, 2 flip-flops, 1 hold buffer of the fix stage), 7, 0, 0; 87 | recorded |

The rx_clkN row counts the 84 capture registers of each link, which the
specification's front-end figures are about. The other rx_clkN registers
(elastic-buffer entries, pointer synchronizers and the transmit registers) are
given for information in the integration notes. The SRAM figures rest on the kit's SRAM Liberty views at
all three corners; the fast SRAM view is at -55 C against the cells' -40 C.
The transmit window and the per-lane figures are the project's skew report
(`make skew-report`), without OCV except where the setup and hold sides apply
it.

## Revision B

A 32-bit write to LAG0, LAG1 or LAG2 now takes one wait state, at whose end
one refusal bit is registered (the pair's enable, or a value outside 16 to
240). The second data-phase cycle completes the write or starts the two-cycle
ERROR response. Byte and halfword writes keep the immediate ERROR. The
behaviour is specified in `doc/interface.rst` (sections 11.3 and 11.4), and
the plan and its review are in `doc/plan.rst` (section 9) and
`doc/design_review.rst` (RB-1 to RB-3).

Release 1.1's RTL, testbench and constraints are unchanged, and make still
rebuilds its database. Its flow took two fixes after f1597bc, both found by
rebuilding it: the clock-tree script orders pins by name, so that two builds
give the same database (`runs/r09_repeatability.rst`), and the fix stage can
take a run of setup repair buffers out of the worst path, which the rebuilt
release needed on its LAG path (`runs/r11_release.rst`). The change is three
patches in `eco/` that make applies to a copy under `build/lsi_eco1/src`
(`ctl_regs`, the testbench, and the shift SDC without its control-port false
path), and a scripted ECO stage on the routed database:

1. `eco/eco_patch.py` computes the netlist patch from the release's netlist
   and the patched RTL's synthesis, by simulation on shared random vectors:
   the old check's result is found as the one net that every path from
   ctl_hwdata to the outputs passes through, and the registers whose next
   state differs get their synthesized cones, cut at nets of equal function.
   It checks its own result by simulation and stops on any difference; the
   proof is sign-off's equivalence check against the patched synthesis.
2. `eco/lsi_eco1.tcl` applies it to the routed database, places the 24 gates
   and 2 flip-flops (the refusal bit, and the one-hot phase register's new
   bit) in free sites with every release cell locked, clocks them from an
   hclk leaf with room, stitches them into chains that stay within two
   flip-flops of each other, and routes the changed nets.
3. The release's own fix and final stages, run from the copy, repair on the
   extracted wires and write revision B's database, which `signoff/lsi_eco1.toml`
   holds to release 1.1 with a [frozen] table (ports, pins, pin order, outline
   and placement, the 7 removed cells excepted with their roles).

The run records are `runs/r10_revision_b.rst` (first run) and
`runs/r11_release.rst` (release run).

## Closed and open

Closed in R11:

- release 1.1 as rebuilt by the repeatable flow signs off again: its LAG
  paths (ctl_hwdata to ctl_hreadyout, -0.024 ns in R10, and to ctl_hresp)
  read +0.119 ns at worst (to ctl_hresp), after the fix stage took two runs
  of setup repair buffers off them (`runs/r11_release.rst`);
- both levels from one clean checkout, in one `make signoff`.

Closed in R10:

- the port-to-port path of the control port, by revision B (no path in func
  or shift with every exception dropped; the check fails on release 1.1);
- the flow's repeatability: two builds of one commit gave identical
  databases from synthesis to GDS once the clock-tree script stopped ordering
  pins by odb handle (`runs/r09_repeatability.rst`);
- the committed Python byte-code, now ignored.

Open: nothing in `signoff/pending`. The weaknesses below stand.

The DRC ran the kit's main rules; the extra rules are left out as a release
run leaves them out above 10,000 cells (`signoff/lsi.toml`). The tx_data
multicycle paths of `constraints/lsi_func.sdc` (same-edge setup and hold
against the echoed clock) are held by the skew report's window of every bit
at both corners.

Known weaknesses:

- The compare queue holds a record one cycle longer than the pipeline model,
  so the design's turnaround limits are one lower than the model's (7 and 8
  can overflow, 9 always does). TURN_MAX of 6 holds in both. The testbench
  finds no overflow at 7 and 8 at the two phases it runs, and two older cases
  still require no fault at turnarounds 8 and 7, more than the specification
  fixes.
- One mutant survives: the address-tag check of `pair_dline` held at 1. Only
  a read from the wrong SRAM entry or three bit errors in one codeword reach
  it, and the ports can make neither. In revision B's bench every drawn mutant
  of `ctl_regs` is caught; one drawn outside the release run (`ue_count_q[15]`
  held at 0) survives, because it needs 32,768 uncorrectable errors.
- The transmit start-up can settle one period late when rx_clkN's edge lies
  inside the sampling register's aperture; no one-time measurement removes
  that window (review finding SR-2).
- A transfer granted in the cycle in which core_rst_n falls completes with the
  HWDATA that the main core drives at the next edge, so a core that resets
  HWDATA at once needs the reset order of the integration notes.
- The repair stage's estimates cannot see the detours of the nets that it
  rebuffers. In R11 its rounds lost 0.346 and 0.198 ns of setup to routing,
  as in R10, and the fix stage closes what is left by sizing and by taking
  setup repair buffers out; it inserts no buffer for setup. Its limit test
  reads `report_check_types -violators`, which in a session with two corners
  lists none of the slow corner's misses; the fix stage reads the worst pins
  of each corner instead.
- A fix-stage trial that is put back leaves its nets timed on placement
  estimates until the round's route (R11: hold -0.009 ns before the round's
  hold repair mended it), and its buffers routed again.
- Release 1.1's LAG paths keep 0.119 ns at the slow corner (R11, to
  ctl_hresp), the least of its paths; revision B does not have them.
- revision B's refusal flip-flop sits 446 um of scan wire away from its chain
  neighbours, because the nearer hclk links lie in chains that are already
  one flip-flop longer. Its clock comes from a leaf 191 um away, the nearest
  with room for a ninth sink. Both pass shift and functional timing.
- The fix stage times tx_clkN at its output buffer's pin, because the timer
  keeps the arrival at the port that defines the clock from before an edit.
- The echo cell is a coarse step, so link 0's and link 2's transmit hold
  sides keep less room than their setup sides (figures in the table).
- The skew report after the tree times estimated wires and is printed, not
  judged.
- Zero-delay simulation cannot show a register resolving in its aperture, so
  the late start-up, the elastic-buffer bubble and the overflowing phases of
  turnarounds 7 and 8 are not reached by the bench.
- The timing models carry late clock-to-output only, assume ideal input
  edges, and give tx_clkN a combinational arc from rx_clkN. The delivered SDC
  files source the sign-off command's `sdc.tcl` for the mean clock arrival,
  which the chip team needs beside them.
- The scan shift simulation checks shifting only, without delays.
- Whether the tools repeat at another thread count than the pinned one was
  not checked.

## Hand-off views

`make views` writes revision B's views of its routed database into
`build/lsi_eco1/views/`, and `make views-check-eco` holds the abstract and the
timing models against that block. The control port's input-to-output arcs are
gone from the Liberty models.

| View | Path under `build/lsi_eco1/views/` |
|---|---|
| GDS | `lsi.gds` |
| LEF abstract | `lsi.lef` |
| Liberty port timing model, slow, typical, fast | `lsi_slow.lib`, `lsi_typ.lib`, `lsi_fast.lib` |
| Gate netlist | `lsi.v` |
| SPEF per corner | `lsi_slow.spef`, `lsi_typ.spef`, `lsi_fast.spef` |
| SDC of func and shift (revision B's copies) | `lsi_func.sdc`, `lsi_shift.sdc` |
| Skew report, slow and fast (`make skew-report-eco`) | `lsi_skew.txt` |

Release 1.1's views are built by `make views-release` into
`build/lsi/views/`.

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
| GNU patch | 2.8 | Applies revision B's patches to the copy |
| IHP SG13G2 PDK | 0.3.0 | Cells, SRAM macros, technology |

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutants checks of
release 1.1, applies revision B's patches and runs revision B's lock, design
and bench checks, then the Gray pointer check, the target-port cone check,
the flow through placement, the early sign-off of the placed database and the
floorplan check, and ends with a count of passed and failed steps. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | Flow stages, each redone when its inputs' content changes |
| `make bench` | Sign-off's lock, design and bench checks |
| `make model` | Murphi models of the link protocol (outside CI) |
| `make gray-check` | Exhaustive check of the elastic-buffer pointer code |
| `make xcheck` | Four-state reset simulation, RTL and synthesized netlist |
| `make tgt-cone` | No register within one cycle of a target port has an asynchronous reset |
| `make scan-sim` | Scan shift through all eight chains |
| `make skew-report` | Clock insertion and skew, lane and link spread, transmit window of every bit, slow and fast; writes the hand-off skew report |
| `make early` | Early sign-off of the placed database |
| `make eco`, `fix` | Repair on the routed database, then the last fixes measured on its extracted wires |
| `make final`, `gds`, `views-release`, `eco-picture` | Release 1.1's final database, GDS and views, and the layout picture of revision B |
| `make views-check` | The abstract's pins and size against the database, each timing model against the block's own timing |
| `make eco-src`, `eco-synth` | Revision B's patched copy under `build/lsi_eco1/src` and its synthesis |
| `make eco1`, `eco1-gds`, `views` | Revision B's ECO stage, fix and final stages, GDS and hand-off views |
| `make no-path` | Timing paths from control-port inputs to outputs, func and shift, every exception dropped |
| `make eco-own` | The own checks on revision B: no-path, xcheck, tgt-cone, scan-sim, skew-report, views-check |
| `make eco-signoff` | Revision B's sign-off (`signoff/lsi_eco1.toml`) and its own checks |
| `make signoff` | Release 1.1 rebuilt to GDS; its sign-off (8 cores) and own checks run beside revision B's ECO stages, then revision B's sign-off and own checks; logs of the first side in `build/signoff-logs/` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench and reference model |
| `models/` | Murphi models |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/`, `tests/` | The project's own checks |
| `eco/` | Revision B's patches, patch generator and ECO stage |
| `signoff/` | Sign-off configurations of lsi and lsi_eco1, locked limits, pending items |
| `doc/` | Specification, plan, review table, integration notes |
| `runs/` | Table of runs and their records |
