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

**Status: not signed off.** The whole design is built from a clean checkout
to GDS by `make signoff`. In its last run (R05, commit 433364a with the
finishing fix of the commit after it) the sign-off gave SIGNOFF FAIL with 25
checks passed, DRC and LVS among them; crossings and slack failed, and clocks
and electrical stand open in `signoff/pending`, with the misses of the
project's own skew report.

**RTL freeze.** The RTL was frozen at R04 and changed since for three
reasons, each from a review or a report: the second review's cases SR-1 and
SR-4 (the target ports now load only from registers that change on clock
edges, and a shadow slot table with a commit pending refuses writes; see
`doc/design_review.rst`, section 3) and a lag register beside each delay line,
which removes the longest wire of run R05a. The figures for the outline come
from R05: 34,741 logic cells (40,372 synthesized cells with ABC's buffers),
10,678 flip-flops, 866,400 um2 of macro area, in a core of 2,179.2 by
1,746.36 um. A later RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that produced it (run records in `runs/`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 400 M compares/s | 400.0 | R05 bench test=workload, 433364a |
| Divergence flag latency | at most 8 core cycles | 6 | R05 bench test=divergence, 433364a |
| Cells (estimate 32,000) | ceiling 64,000 | 34,741 logic cells | R05, 433364a |
| Setup, func, slow / fast, extracted | 0 ns | -0.548 / +0.155 ns | R05, 433364a |
| Hold, func, slow / fast | 0 ns | +0.149 / +0.058 ns | R05 flow report, 433364a |
| Hold, shift, slow / typ / fast | 0 ns | -0.213 / -0.145 / -0.120 ns | R05, 433364a |
| Output hold, shift (tx_data) | 0 ns | -0.105 ns slow, -0.194 ns fast | R05, 433364a |
| core_clk insertion and skew (own report, slow, routed) | 2.7 ns, 0.6 ns | 3.332 ns, 1.003 ns (2.713 ns after the tree) | R05 make skew-report, 433364a |
| Utilization | 52% | 52.23% | R05 make skew-report, 433364a |
| Static IR drop per rail, power | 3%, (recorded) | pass, 162.7 mW | R05, 433364a |
| Antenna, DRC (main rules), LVS | clean | pass, pass, pass | R05, 433364a |
| Slew, capacitance | Liberty limits | 0 slew, 1 capacitance pin over (602.9 fF) | R05, 433364a |
| Clock slew, typical | 150 ps | 182.1 ps on one pin | R05, 433364a |
| Line and branch coverage | 90% | 100% and 99.2% | R05, 433364a |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | R05, 433364a |
| Reset crossings | synchronizer rules | core_rst_n and hrst_n fail (stage 1 feeds the synchronous copy) | R05, 433364a |
| Target ports loaded only from edge-timed registers | no asynchronous reset in the cone | pass | make tgt-cone, 433364a |
| Scan shift through 8 chains | no mismatch | pass, 10,678 flip-flops | R05 make scan-sim, 433364a |
| Four-state reset simulation | no unknown control output | pass, RTL and netlist | R05 make xcheck, 433364a |

The skew figures rest on the kit's SRAM Liberty views at all three corners;
the fast SRAM view is at -55 C against the cells' -40 C.

## Closed and open

Closed: the interface specification, the plan and the review table in `doc/`;
the Murphi models of the link and replay protocol (`make model`); the RTL of
every unit at full size; the self-checking testbench and reference model with
twelve runs, coverage and mutants; the constraints of both modes; the flow
from synthesis to GDS and the hand-off views (`make views`); gate simulation,
equivalence, crossings, structure, placement, grid, routing, antennas, power,
IR drop, DRC and LVS in the sign-off; the project's own reset, scan shift and
skew checks.

Open, each in `signoff/pending`: setup at the slow corner on two classes of
paths that cross the die in one cycle (target read data into `mc_port`, and
pair 2's enable into its compare-queue clock gates); hold in shift mode and
the shift-mode output hold of tx_data, which the repair stage does not judge;
the reset-crossing rule broken by the synchronous reset copy in `rst_sync`,
which samples stage 1 beside stage 2 (it must sample stage 2 or a synchronizer
of its own); one clock pin at 182 ps of slew and one net at 602.9 fF;
core_clk insertion and skew and the SRAM clock lead on the routed database;
utilization 52.23%. Run records are in `runs/` (R05 for the latest).

The DRC ran the kit's main rules; the extra rules are left out as a release
run leaves them out above 10,000 cells (`signoff/lsi.toml`).

Known weaknesses:

- EB_DEPTH is 6, the depth nearest the planned cell count, and the pipeline
  model shows no margin at 6 for a phase step in which both pointer crossings
  resolve late; that case raises EB_OVERFLOW (doc/models.rst, section 6).
- Four mutants survive that no test written from the specification reaches:
  a single-error column that covers only an unreplayed, uncompared bit
  (`ecc_dec`), an elastic-buffer entry written only after an overflow
  (`link_eb`), the address-tag check that two injected bits can never reach
  (`pair_dline`), and a one-cycle delay of the TX_DRIFT flag, whose latency the
  specification does not state (`link_tx`).
- The transmit buffer's start-up aperture moves with the clock-tree insertion
  difference between core_clk and rx_clkN; the skew report gives it per link.
- The turnaround limits of 8 and 9 depend on the phase and are not tested.
- The control port's LAG value check drives `ctl_hresp` from `ctl_hwdata`
  within the cycle and leaves little margin.
- The transmit start-up can settle one period late when rx_clkN's edge lies
  inside the sampling register's aperture; no one-time measurement removes
  that window (review finding SR-2, still open).
- A transfer granted in the cycle in which core_rst_n falls completes with
  the HWDATA that the main core drives at the next edge, so a core that resets
  HWDATA at once needs the reset order of the integration notes.
- The repair stage leaves the tx_data paths out of its two-corner session and
  repairs the functional mode only; its routed result still lost 0.43 to
  0.60 ns against its estimate in each round.
- The bench's checker-reset case cannot catch an elastic buffer that writes
  before seeing the core side, because both sides of a link release together.
- The scan shift simulation checks shifting only, without delays.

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

It runs the sign-off's lock, design, bench, coverage and mutants checks, the
Gray pointer check, the target-port cone check, the flow through placement, the early sign-off of the
placed database and the floorplan check, and ends with a count of passed and
failed steps. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | Flow stages, each redone when its inputs' content changes |
| `make bench` | Sign-off's lock, design and bench checks |
| `make model` | Murphi models of the link protocol (outside CI) |
| `make gray-check` | Exhaustive check of the elastic-buffer pointer code |
| `make xcheck` | Four-state reset simulation, RTL and synthesized netlist |
| `make tgt-cone` | No register within one cycle of a target port has an asynchronous reset |
| `make scan-sim` | Scan shift through all eight chains |
| `make skew-report` | Clock insertion, skew, lane spread and transmit window |
| `make early` | Early sign-off of the placed database |
| `make eco`, `final`, `gds`, `views`, `picture` | Routed database, GDS, hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) and the layout picture |
| `make signoff` | Rebuild to GDS, the whole sign-off, then xcheck, scan-sim and skew-report |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench and reference model |
| `models/` | Murphi models |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/`, `tests/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `doc/` | Specification, plan, review table, integration notes |
| `runs/` | Table of runs and their records |
