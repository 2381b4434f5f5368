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

**Release 1.1 (tag `v1.1`). Signed off.** The run R08d is the flow of
commit c064e9e in one build folder: `make route` from an empty folder at
0059104, whose stage inputs c064e9e leaves unchanged, then `make signoff` at
c064e9e, which redid the stages from the fix stage on. The sign-off with
`--record` on that database gave:

    SIGNOFF PASS lsi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks pass on the same database: the skew report on the
routed database at both corners, the scan shift through every chain, the
four-state reset simulation, the target-port cone and the hand-off views. The
layout picture and every figure below come from R08d.

## Targets and results

The table gives each target of the specification against R08d's figure, from
the sign-off and the project's own scripts (records in `runs/`).

| Target | Limit | Measured (R08d) | Result |
|---|---|---|---|
| Throughput | at least 400 M compares/s | 400.0 | pass |
| Divergence flag latency | at most 8 core cycles | 6 | pass |
| Cells (estimate 32,000) | ceiling 64,000 | 35,365 logic cells, 41,027 synthesized with buffers, 10,927 flip-flops | pass |
| Die area (outline at 52%) | at most 3.92 mm2 | 3.9195 mm2 (2,210.88 by 1,772.82 um) | pass |
| Setup, func, slow / fast | 0 ns | +0.049 ns (ctl_hwdata to ctl_hresp; +0.107 ns between registers) / +0.153 ns | pass |
| Hold, func, slow / fast | 0 ns | +0.074 / +0.064 ns | pass |
| Hold, shift, slow / fast | 0 ns | +0.074 / +0.064 ns | pass |
| Output hold, shift, slow / fast | 0 ns | +0.440 / +0.096 ns | pass |
| tx_data against tx_clkN, slow | within 0.4 ns | -0.169 to +0.034 ns | pass |
| tx_data against tx_clkN, fast | within 0.4 ns | -0.072 to +0.017 ns | pass |
| Transmit setup side, 1.05 D - 0.95 C, slow | at most 0.2 ns | 0.182, 0.149, 0.142 ns (links 0 to 2) | pass |
| Transmit hold side, 0.95 D - 1.05 C, slow | at least -0.35 ns | -0.218, -0.247, -0.316 ns (links 0 to 2) | pass |
| rx_clkN insertion, slow / fast | 1.2 ns | 0.967, 0.914, 0.949 / 0.410, 0.389, 0.401 ns | pass |
| rx_clkN spread, worst lane, slow | 0.2 ns | 0.035, 0.028, 0.025 ns | pass |
| rx_clkN spread, worst lane, fast | 0.2 ns | 0.015, 0.013, 0.011 ns | pass |
| rx_clkN spread per link, slow / fast | 0.5 ns | at most 0.044 / 0.019 ns | pass |
| Port register skew (sign-off), slow | 0.5 ns | 0.227 ns (core_clk), link registers listed as clocked apart | pass |
| core_clk insertion, slow / fast | 2.7 ns | 2.570 / 1.241 ns | pass |
| core_clk skew with the SRAM clock pins, slow / fast | 0.6 ns | 0.505 / 0.327 ns (flip-flops alone 0.476 / 0.237 ns) | pass |
| SRAM clock lead on its DOUT registers, slow | 0.3 +/- 0.15 ns | 0.214 to 0.356 ns (fast: at least 0.041 ns) | pass |
| Utilization | 52% | 51.890% | pass |
| Static IR drop per rail | 3% | 0.19% VDD, 0.13% VSS | pass |
| Power (typical, sustained workload) | recorded | 156.3 mW | recorded |
| Slew, capacitance, fanout | Liberty limits | 0 over (worst SRAM output 57.87 fF of 64) | pass |
| Clock slew, typical | 150 ps | 89.0 ps | pass |
| Reset and data crossings | synchronizer rules | pass | pass |
| DRC (main rules), LVS, antennas | clean | pass, pass, pass | pass |
| Line and branch coverage | 90% | 100% and 99.2% | pass |
| Mutants caught | 85% and 70% | 30 of 30, 19 of 20 | pass |
| Scan shift through 8 chains | no mismatch | 10,927 flip-flops, 11,193 bits, 0 mismatches | pass |
| Four-state reset simulation | no unknown control output | RTL and netlist pass | pass |
| Target ports loaded only from edge-timed registers | no asynchronous reset in the cone | pass | pass |
| Hand-off views against the block | LEF pins and size, Liberty within 2 ps / 10 ps | 1,728 ports, 0 misses; 7,179 figures a corner, worst 5.9 ps on outputs | pass |

The SRAM figures rest on the kit's SRAM Liberty views at all three corners;
the fast SRAM view is at -55 C against the cells' -40 C. The transmit window
and the per-lane figures are the project's skew report (`make skew-report`),
without OCV except where the setup and hold sides apply it.

## Closed and open

Every target above is met in R08d, and `signoff/pending` is empty. Closed in
R08, each open in R07:

- setup at the slow corner (-0.134 ns in R07, +0.049 ns in R08d) by the fix
  stage, which sizes the gates of the worst path on the extracted wires, so a
  sized gate keeps the wire that it drives;
- core_clk skew with the SRAM clock pins (0.811 to 0.505 ns at the slow
  corner), the fix stage putting delay cells on the clock branch of a macro
  that leads its DOUT registers by more than 0.40 ns;
- the SRAM output loads, each DOUT wire above 92% of the macro's 64 fF getting
  a buffer at its pin, and every driver above 98% of its limit, read corner by
  corner, getting one beside it;
- link 2's transmit setup side (0.201 to 0.142 ns), trimmed on the echoed
  clock;
- utilization (52.008% to 51.890%), the core 6 sites wider inside the die-area
  goal;
- the port register skew of the links, whose capture and transmit registers
  are listed in `signoff/lsi.toml` as clocked apart for pin timing.

Closed in R07: the reset crossings, shift-mode hold and output hold, core_clk
insertion on a trunk along the channels, the clock slew, the cross-die enable
of pair 2, and EB_DEPTH 7.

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
  it, and the ports can make neither.
- The transmit start-up can settle one period late when rx_clkN's edge lies
  inside the sampling register's aperture; no one-time measurement removes
  that window (review finding SR-2).
- A transfer granted in the cycle in which core_rst_n falls completes with the
  HWDATA that the main core drives at the next edge, so a core that resets
  HWDATA at once needs the reset order of the integration notes.
- The repair stage's estimates cannot see the detours of the nets that it
  rebuffers, and the global-route source stops on the routed database
  (RSZ-0074). Its first round lost 0.562 ns to routing in R08 (R07: 0.632 ns)
  and its second 0.156 ns, which left -0.036 ns for the fix stage to close.
  Its limit test reads `report_check_types -violators`, which in a session
  with two corners lists none of the slow corner's misses. The fix stage reads
  the worst pins of each corner instead.
- The fix stage times tx_clkN at its output buffer's pin, because the timer
  keeps the arrival at the port that defines the clock from before an edit.
  The short wire to the port is left out.
- The echo cell is a coarse step. The smallest cell adds about 0.1 ns on
  routed wires where 0.075 ns would centre link 2's window, so its hold side
  keeps less room than its setup side (figures in the table).
- The skew report after the tree times estimated wires and is printed, not
  judged. In R08 it read a transmit setup side of 0.211 ns on link 2 at the
  slow corner, where the routed database reads 0.142 ns.
- R08d was built stage by stage in one folder while the fix stage changed
  (route at 0059104, the fix stage and later at c064e9e), each stage redone
  when its inputs' content changed. No rebuild from an empty folder at
  c064e9e has been run.
- Zero-delay simulation cannot show a register resolving in its aperture, so
  the late start-up, the elastic-buffer bubble and the overflowing phases of
  turnarounds 7 and 8 are not reached by the bench.
- The control port's LAG value check drives `ctl_hresp` and `ctl_hreadyout`
  from `ctl_hwdata` within the cycle. It is the block's worst setup path in
  R08d, with 0.049 ns of slack at the slow corner (R07: 0.360 ns).
- The timing models carry late clock-to-output only, assume ideal input
  edges, and give tx_clkN a combinational arc from rx_clkN. The delivered SDC
  files source the sign-off command's `sdc.tcl` for the mean clock arrival,
  which the chip team needs beside them.
- The scan shift simulation checks shifting only, without delays.

## Hand-off views

`make views` writes the views of the routed database into `build/lsi/views/`,
and `make views-check` holds the abstract and the timing models against the
block. In R08d they are:

| View | Path under `build/lsi/views/` |
|---|---|
| GDS | `lsi.gds` |
| LEF abstract | `lsi.lef` |
| Liberty port timing model, slow, typical, fast | `lsi_slow.lib`, `lsi_typ.lib`, `lsi_fast.lib` |
| Gate netlist | `lsi.v` |
| SPEF per corner | `lsi_slow.spef`, `lsi_typ.spef`, `lsi_fast.spef` |
| SDC of func and shift | `lsi_func.sdc`, `lsi_shift.sdc` |
| Skew report, slow and fast (`make skew-report`) | `lsi_skew.txt` |

A short excerpt of R08's skew report stands in `runs/r08_fix_stage.rst`.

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
| `make skew-report` | Clock insertion and skew, lane and link spread, transmit window of every bit, slow and fast; writes the hand-off skew report |
| `make early` | Early sign-off of the placed database |
| `make eco`, `fix` | Repair on the routed database, then the last fixes measured on its extracted wires |
| `make final`, `gds`, `views`, `picture` | Final database, GDS, hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) and the layout picture |
| `make views-check` | The abstract's pins and size against the database, each timing model against the block's own timing |
| `make signoff` | Rebuild to GDS and the views, the whole sign-off, then xcheck, tgt-cone, scan-sim, skew-report and views-check |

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
