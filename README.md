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
to GDS by `make signoff`. In its last run (R04, commit 351735a) the sign-off
gave SIGNOFF FAIL with 26 checks passed, DRC and LVS among them, and slack,
clocks and electrical failing; these stand in `signoff/pending` with the
misses of the project's own skew report.

**RTL freeze.** The RTL is frozen at this release. The figures for the
outline come from R04: 34,475 logic cells (40,135 synthesized cells with ABC's
buffers), 10,652 flip-flops, 1,161,555 um2 of placed cell area and 866,400 um2
of macro area, in a core of 2,179.2 by 1,746.36 um. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that produced it (run records in `runs/`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 400 M compares/s | 400.0 | R04 bench test=workload, 351735a |
| Divergence flag latency | at most 8 core cycles | 6 | R04 bench test=divergence, 351735a |
| Cells (estimate 32,000) | ceiling 64,000 | 34,475 logic cells | R04, 351735a |
| Setup, func, slow / fast, extracted | 0 ns | -1.032 / +0.153 ns | R04, 351735a |
| Hold, func, slow / fast | 0 ns | -0.194 / -0.171 ns | R04, 351735a |
| Setup and hold, shift | 0 ns | setup +11.6 ns; hold -0.194 ns | R04, 351735a |
| core_clk insertion and skew (own report, slow) | 2.7 ns, 0.6 ns | 3.194 ns, 0.764 ns | R04 make skew-report, 351735a |
| rx_clk insertion, lane and link spread (slow) | 1.2, 0.2, 0.5 ns | 0.96, 0.036, 0.038 ns | R04 make skew-report, 351735a |
| Transmit window of every tx bit, both corners | +/-0.4 ns | all 108 bits inside | R04 make skew-report, 351735a |
| Utilization | 52% | 53.3% | R04, 351735a |
| Static IR drop per rail | 3% | 0.34% | R04, 351735a |
| Antenna, DRC (main rules), LVS | clean | 0, 0, pass | R04, 351735a |
| Slew, capacitance | Liberty limits | 48 and 37 pins over at slow | R04, 351735a |
| Line and branch coverage | 90% | 100% and 99.2% | R04, 351735a |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | R04, 351735a |
| Scan shift through 8 chains | no mismatch | pass, 10,652 flip-flops | R04 make scan-sim, 351735a |
| Four-state reset simulation | no unknown control output | pass, RTL and netlist | R04 make xcheck, 351735a |
| Power on the workload | (recorded) | 160.9 mW | R04, 351735a |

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

Open, each in `signoff/pending`: setup at the slow corner on the target read
data, hold in both modes (no hold repair after routing yet), slew and
capacitance on nets routed after repair, clock slew on four registers,
core_clk insertion and skew, the latest SRAM clock lead and utilization. The
next run is a scripted ECO on the routed database (runs/r04).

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
  within the cycle; it meets its budget in R04 but leaves little margin.
- The flow's own timing report takes port budgets against the ideal clock
  and read +0.089 ns where the sign-off read -1.032 ns (runs/r04).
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
Gray pointer check, the flow through placement, the early sign-off of the
placed database and the floorplan check, and ends with a count of passed and
failed steps. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | Flow stages, each redone when its inputs' content changes |
| `make bench` | Sign-off's lock, design and bench checks |
| `make model` | Murphi models of the link protocol (outside CI) |
| `make gray-check` | Exhaustive check of the elastic-buffer pointer code |
| `make xcheck` | Four-state reset simulation, RTL and synthesized netlist |
| `make scan-sim` | Scan shift through all eight chains |
| `make skew-report` | Clock insertion, skew, lane spread and transmit window |
| `make early` | Early sign-off of the placed database |
| `make final`, `gds`, `views`, `picture` | Routed database, GDS, hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) and the layout picture |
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
