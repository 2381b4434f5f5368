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

**Status: not signed off.** The trial netlist is complete at full size and
placed on the planned floorplan; the layout below placement is open. See
"Closed and open" below.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that produced it (run records in `runs/`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 400 M compares/s | 400.0 | bench test=workload, f369fd9 |
| Divergence flag latency | at most 8 core cycles | 6 | bench test=divergence, f369fd9 |
| Cells (estimate 32,000) | ceiling 64,000 | 34,477 without buffers, 40,135 with | R01, ac3db82 |
| Placed WNS, slow corner (trial floor -0.375 ns) | -0.375 ns | -0.298 ns core_clk; -0.455 ns with the transmit window on ideal clocks | R02, dcdba58 |
| Utilization | 52% | 48.0% placed | R02, dcdba58 |
| Global route overflow | 0 | 0 (scratch route of R02) | R02, dcdba58 |
| Core outline | 1.25 to 1 | 2,179.2 x 1,746.4 um | R02, dcdba58 |
| Line and branch coverage | 90% | 100% and 99.2% | signoff coverage, f369fd9 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | signoff mutants, f369fd9 |
| Setup and hold, both modes, slow and fast, extracted | 0 ns | not measured yet | open |
| core_clk insertion and skew | 2.7 ns, 0.6 ns | not measured yet | open |
| rx_clk insertion, lane and link spread | 1.2, 0.2, 0.5 ns | not measured yet | open |
| Transmit window of every tx bit | +/-0.4 ns | not measured yet | open |
| Static IR drop per rail | 3% | not measured yet | open |
| DRC and LVS | clean | not run yet | open |

## Closed and open

Closed: the interface specification, the plan and the review table in `doc/`;
the Murphi models of the link and replay protocol (`make model`); the RTL of
every unit at full size; the self-checking testbench and reference model with
twelve runs, coverage and mutants; the constraints of both modes; the flow
through placement with its scan chains; the project's own reset, scan shift
and skew checks.

Open: clock trees, routing, the GDS, the hand-off views and a whole sign-off
run. The items that fail stand in `signoff/pending`.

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
  within the cycle.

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
| `make signoff` | Every level to GDS, then the whole sign-off |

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
