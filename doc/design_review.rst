.. ===========================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ===========================================================================

=============================
Goldeye-LSI Design Review
=============================

1 Result
========

The Goldeye-LSI Design Plan was reviewed before design work, from the
requirements and the plan alone. Each finding was shown with a concrete failing
case, worked through step by step: area and pins against the floorplan, timing
budgets across boundaries and corners, the clock and power plans and the
design's own hazards. Nine findings were serious, seven minor and one was not
taken. The plan was then fixed, and every fix stands in the plan or in the
Goldeye-LSI Interface Specification.

A finding is serious when the design as planned would fail a requirement or a
limit, and minor when it would cost area or margin or leave a hazard that a rule
can close. The table below gives each finding with its failing case, the fix or
the reason for none, and the test or run that covers it. It names what covers a
finding and claims no result. An entry marked planned depends on a run or
script that has not been made yet.

2 Findings
==========

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - ``link_tx`` was a Gray-pointer FIFO. A word reached the tx pins two or
       three rx_clk cycles after it entered, depending on the unknown phase, and
       near the synchronizer's aperture successive words alternated. One missed
       cycle repeats a word, because the response has no idle code, and the
       checker slips and diverges.
     - serious
     - ``link_tx`` runs at a fixed latency. The phase is measured once at link
       start, the read pointer starts a fixed distance behind, every rx cycle
       reads with no empty check, and a drift beyond one entry is a TX_DRIFT
       fault. The delay line reads D_TX earlier (plan sections 2.1 and 2.2).
     - test=lag_phase (phases on both sides of the aperture, a phase step,
       departure against t + L at the tx pins), test=reset_link
   * - DR-2
     - ``mc_port`` registers both ways, so its input register held the address
       phase of cycle c-1 while its output register drove the response of cycle
       c. A read of A followed by B held during wait states gave the record
       {A, HREADY 0}, and every address change flagged a divergence.
     - serious
     - The record of cycle t is defined field by field, and ``pair_rec`` delays
       each field to the stage of the latest (plan section 2.1).
     - test=model_cases (back-to-back transfers with and without wait states,
       HWDATA in the first data-phase cycle, no divergence expected),
       test=workload
   * - DR-3
     - Records entered the compare queue from pair enable, while the checker's
       start-of-trace request belongs to the main core's first fetch. A gap of 5
       or more cycles between enable and the first fetch overflowed the queue at
       every boot, and a gap of 1 to 4 paired the wrong record.
     - serious
     - Both streams start at the first address phase of the trace that is not
       IDLE. Earlier records are replayed but not queued, and start of trace is
       honoured only in the start state with good parity (plan section 2.3).
     - ``make model`` (models/link_msg.m, models/link_pipe.m), test=start_turn
       (gaps of 0, 1, 5 and 30 cycles)
   * - DR-4
     - The beats of a core's INCR4 or WRAP4 burst reached the target about four
       cycles apart, with IDLE or other cores' transfers between them, which
       AHB-Lite forbids inside a fixed-length burst.
     - serious
     - The crossbar issues every beat as NONSEQ SINGLE with its own address, and
       the record keeps the core's own HTRANS and HBURST (plan section 2.4).
     - test=bursts_errors (bursts from each core to each target between other
       cores' slots, an AHB-Lite protocol checker on every target port)
   * - DR-5
     - A core_rst_n pulse during a wait-stated write to the shared SRAM cleared
       tgt1_htrans and tgt1_hwdata while the target's data phase was open. The
       DMA stages, held at zero, lost every word offered during the reset, and
       the DMA bus cannot refuse a word.
     - serious
     - A target port with an open data phase holds it until the target's HREADY
       and then drives IDLE. ``dma_pipe`` has no reset (plan section 3.3).
     - test=reset_core (a core reset in each phase of a wait-stated target write
       and read, and during continuous DMA traffic with every word checked),
       ``make xcheck``
   * - DR-6
     - With full scan the synchronized reset flip-flops are in the chains. A 0
       shifted into core_clk's ``rst_sync`` cleared about 7,000 flip-flops in
       mid-shift, and a clock gate without a test enable stopped its registers
       shifting.
     - serious
     - In test mode every ``rst_sync`` passes its raw reset pin, and every
       ``cg_cell`` is sg13g2_slgcp_1 with its test enable on scan_en (plan
       section 3.2).
     - ``make scan-sim``, 0101 and 0011 through every chain of the routed
       netlist (R04), scripts/check_floorplan.py (chain count)
   * - DR-7
     - A reflected Gray counter of 12 or 20 states changes three bits at its
       wrap, so at EB depths 6 and 10 the reader could see an occupancy of 14 in
       a 10-entry buffer and compare stale words.
     - serious
     - The pointers use a cyclic Gray sequence of 2 x EB_DEPTH codes taken
       symmetrically from a reflected code (plan section 3.4).
     - ``make gray-check`` (tests/gray/, every depth from 6 to 10), which fails on
       a plain reflected counter with ``make -C tests/gray check-plain``,
       and ``make model`` at EB_DEPTH 6, 8 and 10
   * - DR-8
     - With the transmit flip-flops at 1.2 ns of insertion, the data path was
       about 1.76 ns, and 5% OCV with no credit for common buffers took about
       0.18 ns of the 0.2 ns left on the setup side. The 0.5 ns link spread
       alone put a bit 0.44 ns late.
     - serious
     - The 36 transmit flip-flops and the tx_clkN gate share one short branch
       after ``clk_tmux`` at the pins, and the echoed clock is delayed to track
       clock-to-Q. The two-sided budget is derived in plan section 5.4.
     - Sign-off's output timing of tx_data against tx_clk at the slow and fast
       corners, ``make skew-report`` for every bit at both corners (R04)
   * - DR-9
     - The die was sized on 0.85 mm2 of cells, but the plan's own flip-flops,
       logic and trees reach about 1.0 mm2. A whole link in a 200 um strip was
       81 to 86% full before the tree. A 120 um DMA channel gave the 288 DMA
       wires 96% of its vertical tracks, and its north mouth was asked to hold
       4.5 times its area.
     - serious
     - The core is about 3.6 mm2 (3.81 mm2 once sized from the first
       synthesis), the DMA channel at least 240 um, units are
       redistributed by region under 65% before the tree, and north pins stand
       only at the openings (plan sections 4.1 to 4.4).
     - Floorplan and placement runs with region utilization and global route
       overflow in runs/ (R02 to R04), scripts/check_floorplan.py in CI
   * - DR-10
     - The SRAM input hold of 0.85 to 0.98 ns at the slow corner, against about
       0.37 ns of clock-to-Q on about 470 inputs, would take about 940 delay
       cells.
     - minor
     - The macros are clocked early on purpose, first by 0.8 ns and since SR-6
       by 0.3 ns, with hold repair covering the rest (plan section 5.2).
     - Post-tree timing at both corners in runs/ (R04), the SRAM clock lead in
       ``make skew-report``
   * - DR-11
     - A slot table rewritten in two writes could give one core all 32 slots
       between them, and a lag write while enabled would move the read point.
     - minor
     - Shadow tables are swapped in whole at the slot counter's wrap, and a lag
       write while the pair is enabled gets an ERROR response.
     - test=slots (tables and lag written in mid-traffic)
   * - DR-12
     - An upset on the start-of-trace bit could restart order matching in
       mid-trace, and a ``link_tx`` reset to zeros sends bad parity.
     - minor
     - Start of trace is honoured only in the start state with good parity, a
       request with a parity error is compared in order and flagged, and the
       response's reset value has good parity.
     - test=parity (every lane, the start-of-trace lane included), tx parity
       during and after each reset in test=reset_core, test=reset_ctl and
       test=reset_link, ``make xcheck``
   * - DR-13
     - The block's own share of the round trip fills about half of the 16
       queue entries, which leaves a bounded share for the checker.
     - minor
     - The specification allows the checker a turnaround of at most 6 cycles
       (plan section 6.1).
     - test=start_turn (turnarounds of 1 and 6, 7 to 10 at phases of 0.05
       and 7.45 ns, where 9 and 10 must raise OVERRUN), ``make model``
   * - DR-14
     - The ceiling is exactly 400.0 M compares/s, so a counting window one cycle
       off prints 399.
     - minor
     - The counting rule over whole core cycles after all three pairs compare
       (plan section 6.4).
     - test=workload (FIGURE mcompares_per_s)
   * - DR-15
     - The plan's SRAM read budget was loose arithmetic.
     - minor
     - The budget is derived term by term (plan section 5.1).
     - Sign-off's setup report at the slow corner on the routed design (R04)
   * - DR-16
     - One EB entry is about 500 cells over the three links, so the depth alone
       may not reach the size of 32,000 cells.
     - minor
     - No change to the plan. The count at the first synthesis decides, and if
       it stays far off, the planned size is corrected, never padded or cut
       (plan section 7).
     - Cell count of the first synthesis in runs/ (R01)
   * - DR-17
     - The cells limit of 64,000 was read as a relaxed size, twice the estimate.
     - not taken
     - The limit is a ceiling on the synthesized netlist, and synthesis settings
       alone move a count by half. The planned size of about 32,000 is held by
       the project's own cell count and the EB_DEPTH rule.
     - Cell count in runs/ (R01) and in the README

3 Second review
===============

A second reading of the plan and the requirements gave the six cases below.
Each held for the plan as written. The table gives the case, the state of the
design when it was checked, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Outcome
     - Fix or reason
     - Covered by
   * - SR-1
     - A target is not in core_rst_n, while the asynchronous reset cleared
       registers that decide a target port's load between clock edges. The
       target ports themselves take no asynchronous reset and hold an address
       phase already driven, so that part of the case was already handled. But
       the grant was decoded from the arbiter's counter and tables and from the
       ``mc_port`` request state, all of which the pin cleared at once. A reset
       falling just before the grant edge could load part of a new address
       into a port that then drove NONSEQ, and zero-delay simulation and static
       timing both miss it.
     - fixed
     - The ``mc_port`` request state, the arbiter and the target ports take a
       synchronous copy of core_rst_n from ``rst_sync``, so every register that
       loads a target port changes only on core_clk edges. A grant made in the
       cycle of the fall completes, none follows. The control port's enables,
       shadow tables and commits take a synchronous copy of hrst_n likewise.
       The rule for a main core's HWDATA is in the integration notes. The
       copy first sampled the synchronizer's first stage, which the sign-off's
       reset-crossing rule forbids (R05). It now samples stage 2, so the logic
       behind it releases one edge after the rest of its domain (specification
       section 3), and the scan chains put every first stage directly ahead of
       its own second stage.
     - ``make tgt-cone`` (no register within one cycle of a target port has an
       asynchronous reset; fails on the earlier RTL with nine such registers),
       test=reset_core (twenty core resets falling mid-cycle or 0.3 ns before
       an edge, in the grant cycle, a slot wait, the address phase and the data
       phase with and without wait states, every target transfer checked whole)
   * - SR-2
     - The transmit start-up decides the departure edge once, through a
       synchronizer. With rx_clkN's edge inside the sampling register's
       aperture, two link resets at one phase can settle one period apart.
     - still open
     - The departure edge must step by one period somewhere as the phase goes
       round the cycle, so any measurement made once has such a window. A
       measurement on both core_clk edges moves the window but cannot remove
       it. The specification now gives the edge for every phase and the width
       of the window (section 7.2), and tx_clkN starts with the same response
       either way. The window stays as a listed weakness.
     - test=reset_link (link 0 at a phase of 0.05 ns and link 2 at 7.45 ns,
       each reset alone three times, every word on its edge). Zero-delay
       simulation cannot show a register resolving inside its aperture.
   * - SR-3
     - After a reset of the checker's side alone, words written before the
       core side reads would stay in the elastic buffer and add two cycles to
       the flag latency and the queue occupancy.
     - already handled
     - The rx side writes only once it has seen the core side out of reset,
       so the buffer starts empty after a reset of either side alone
       (specification section 9.4). Note that rx_rst_nN resets both sides of
       the link, which release within one period of each other.
     - test=reset_link (checker requests from its first allowed edge after
       its own reset, flag latency 6 cycles after it as after a reset of both
       sides, and core_clk stopped for 12 periods across the release so that
       the core side leaves reset well after the rx side; a buffer that
       writes before seeing the core side fails it)
   * - SR-4
     - With a shadow copied at every wrap and no commit, a wrap between the two
       writes of a table made a half-written table active.
     - already handled, hole fixed
     - Tables are copied only at the first wrap after SLOT_COMMIT. A shadow
       write while its commit was still pending could still change the table
       that lands, so such a write now gets an ERROR response and changes
       nothing (specification section 5.1).
     - test=slots (every grant checked against the expected active table, the
       half-written table, refused writes while a commit is pending, a write
       after the pending bit clears, hrst_n during a pending commit and during
       a shadow write)
   * - SR-5
     - hrst_n pulsed alone while the three main cores run traffic, in
       particular while a slot-table commit is pending, must leave every grant
       on one whole table, the old active table or the committed one.
     - already handled
     - The active tables are in the core_clk domain and keep their values
       through hrst_n. The shadow tables and pending commits take the
       synchronous copy of hrst_n, so a reset that falls around a wrap either
       lets the commit land whole at that wrap or clears it before any copy
       (specification sections 3 and 5.1).
     - test=reset_ctl (hrst_n alone under traffic at a random point and
       around a pending commit's wrap, every grant checked against a whole
       table)
   * - SR-6
     - The core_clk skew limit of 0.6 ns counts every core_clk sink, the SRAM
       clock pins included, so the deliberate SRAM lead of 0.8 ns alone broke
       it.
     - fixed
     - The lead is 0.3 ns against about 0.3 ns of register spread, so that
       lead and spread together stay within 0.6 ns at both corners. Hold
       repair covers the rest of the SRAM input hold, about one delay cell a
       switching input (plan section 5.2). The skew report now counts the
       SRAM clock pins in the skew figure.
     - ``make skew-report`` (core_clk skew with the SRAM clock pins, slow and
       fast, on the routed database), sign-off's hold at both corners

4 Review of revision B
======================

Revision B registers the control port's LAG check (plan section 9), which
changes the block's behaviour at its ports. Its plan was therefore reviewed in
the same way before the ECO work, from the requirements, the plan and the
Goldeye-LSI Interface Specification of release 1.1. The three findings below
are fixed in plan section 9 and in the specification, section 11.3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - RB-1
     - The shift SDC declares a false path from the control port's inputs to
       its outputs, which in release 1.1 matches ctl_hwdata to ctl_hresp and
       ctl_hreadyout through the LAG check. Once the check is registered, no
       control-port input reaches a control-port output, the exception matches
       nothing and sign-off's exception check fails revision B. Kept, it would
       also hide revision B's own no-path target in shift.
     - serious
     - The shift SDC drops the exception (in release 1.2 a patch on a copy,
       from release 2.0 in the source). The functional SDC is unchanged. The
       no-path target is checked in both modes with no exception in force.
     - Sign-off's exceptions check and the setup and hold slack in shift,
       ``make no-path``, which fails on release 1.1's database
   * - RB-2
     - The scan chains may differ by at most two flip-flops. Two new
       flip-flops stitched into the nearest chain beside ``ctl_regs`` can put
       it three above the shortest, and the nearest link can be the first
       stage of a reset synchronizer, which may feed only its own second stage.
     - minor
     - A single refusal flip-flop, because the enable cannot change between
       the two data-phase cycles. Synthesis codes the response phases one-hot,
       so the wait cycle brings a second flip-flop, the phase register's new
       bit. Each new flip-flop goes into a chain that stays within two of the
       others, at a link between two hclk registers that does not follow a
       synchronizer's first stage, and is clocked from an existing hclk leaf.
     - The ECO stage's test of the chain lengths (1,365 to 1,367 in R10 and
       R11), and from release 2.0 the scan stitching of the flow, and the scan
       shift simulation through every chain (``make scan-sim``)
   * - RB-3
     - A byte write of 0x20 to LAG0 gets an immediate ERROR in release 1.1.
       Read literally, a rule that every write to LAG0 to LAG2 gets one wait
       state would accept it after the wait.
     - minor
     - Only 32-bit writes to a mapped, word-aligned LAG address wait. Byte and
       halfword writes keep the immediate two-cycle ERROR with no wait state.
     - test=bursts_errors (byte and halfword writes to each LAG register)

5 Review of release 2.0
=======================

Release 2.0 takes revision B into the source and recovers power (plan section
10). Its plan was reviewed in the same way before the power work, once from the
requirements and the architecture plan (PR-1 to PR-4), and once more, before
any RTL change, from the requirements, the Goldeye-LSI Interface Specification
and plan section 10 with the measured power breakdown (PW-1 to PW-5). The
fixes stand in plan section 10.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - PR-1
     - Transfer A completes after three wait states while the core holds
       transfer B, so records t+1 to t+3 carry B's HADDR, which ``pair_cmp``
       compares whenever HTRANS is not IDLE. A recorder that loads its address
       only on acceptance records A's address there, and the next
       back-to-back transfer diverges. HWDATA is compared after a BUSY write,
       and HRDATA outside a read is 0 and replayed, so neither is free.
     - serious
     - The recorder is not a clock-gating candidate. A register holds its
       value only where the specification leaves it free, and no such
       register was found, so the data-activity lever is empty.
     - The locked testbench (back-to-back transfers with wait states, BUSY
       writes in the workload), run on every change
   * - PR-2
     - A gate tap is fed by an express line from the pin, which costs about
       1.5 pJ a cycle, as much as the clock pins of 50 to 60 idle flip-flops.
       A bank of 8 gated on a new tap loses power, and a south-band gate tap
       can become the latest tap.
     - serious
     - Clock levers are judged on the built tree with the workload's
       activity. A gate goes in only where its bank's saving exceeds the
       gate's and its branch's cost.
     - Run record R13 (power of the built tree before and after each clock
       lever, with the skew report at both corners)
   * - PR-3
     - The SRAMs draw about 71 mW of release 1.2's 156.0 mW and no lever
       touches them, so a flat 140 mW target asks about 14 mW of wires,
       sizing and tree alone.
     - serious
     - The goal is ``power_mw - macro_power_mw`` at least 10% below the
       folded baseline, with ``power_mw`` below 156.0 mW.
     - The goals in ``signoff/lsi.toml``, the baseline run and the release run
   * - PR-4
     - Links 0 and 2 keep 0.037 and 0.035 ns on the transmit window's hold
       side, and each extra nanosecond of the transmit registers' shared
       branch costs 0.1 ns of it with 5% OCV.
     - minor
     - The tree changes and the sizing stage leave the transmit and capture
       branches, the tx_clkN gates and the echo cells alone.
     - The skew report's transmit window at both corners
   * - PW-1
     - Release 1.2 draws 87.5 mW outside the SRAMs, so the goal needs 8.75 mW.
       A swap of a full-rate sg13g2_buf_8 for sg13g2_buf_4 saves 6.1 uW, so
       the plan's 4 to 6 mW for the tree needed more full-rate buffers than
       the tree has. The levers summed to 6.3 to 9.5 mW, enough only at the top
       of every range.
     - serious
     - Each lever is bounded from the per-instance table before any design
       work, and its saving is measured on the built tree before a full run.
       The goal is at risk and is stated so.
     - Run record R13 (tree and flip-flop figures of each trial) and the
       release run R16, which saved 4.79 mW of the 8.65 mW asked (goal
       listed as open in the sign-off's pending list)
   * - PW-2
     - An enable built only from core_clk registers must replace slot_pending
       (hclk registers) by a copy one core cycle late. With hrst_n falling so
       that the first hclk edge after the fall is one cycle before a wrap,
       today's logic copies nothing, and the late copy still commits.
     - serious
     - A gate's enable is a superset of its bank's load condition, taken from
       registers of the gated clock, and the bank's own load logic stays. The
       slot tables' clock runs in every wrap cycle and in reset, and the
       commit is still decided by slot_commit_now.
     - test=ctl_reset_traffic of the locked testbench (resets placed around a
       wrap), run on the gated RTL
   * - PW-3
     - About 250 hclk configuration registers behind a gate would sit about
       0.6 ns behind the plain hclk registers that drive the control port's
       outputs, against the 0.5 ns port-register skew limit, and ctl_hwdata
       would need hold repair.
     - serious
     - No hclk bank is gated. All of them together would save at most
       0.6 mW.
     - The skew report's hclk figures at both corners
   * - PW-4
     - A gated flip-flop keeps its name, so an estimate that takes activity by
       name gives its clock pin the ungated rate, and a new gate's enable has
       no activity, so the gate lever shows only its cost. After a new
       synthesis the logic's names land on other cells.
     - serious
     - ``scripts/power_estimate.tcl`` gives no clock pin activity by name,
       traces every tree buffer and gate from its driver, and fails on a clock
       buffer it cannot trace. With another synthesis it names only registers
       and ports and judges only the flip-flops, gates, tree and trunk, and a
       new gate's enable share is given from the workload's registers.
     - The estimate on R11's routed database against sign-off, and the
       failure seen on an untraced clock mux (run record R13)
   * - PW-5
     - The status and event copies of the control port load every core cycle
       with no enable, so no existing load condition defines a gate for them.
     - minor
     - They are not candidates.
     - Plan section 10.2

6 Review of release 2.1
=======================

Release 2.1 adds spare cells and a revision field to the base layers, and
revision C is a metal-only ECO on them (plan section 11). The plan was
reviewed from the requirements, the architecture plan and the routed
figures of release 2.0 before any change. Three findings were serious and one
minor. The fixes stand in plan section 11.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - SP-1
     - A group of the first plan is about 245 um2 with its delay cell and the
       three tie cells that its 22 tied inputs need at a fanout of 8. 108
       groups take 26,500 um2 (0.69% of the core), where R16 leaves 2,185 um2.
       The tree stage's hold cells are mostly cells that the repair stage
       would otherwise add after routing, so they give little.
     - serious
     - Eight full groups where fixes are likely, gate-only groups on a grid at
       the finest pitch that the measured room allows and never coarser than
       400 um. The recover stage frees the room first, and the pitch is
       derived from the routed utilization that it reaches (250 um).
     - Run record of the recover stage on R16 (R17b: cells, area, power and
       slacks before and after), the utilization of release 2.1's routed
       database
   * - SP-2
     - The placement's tie fanout repair deletes the revision field's ties
       and places new ones beside the read path. The tie sharing of the tree
       and repair stages reconnects every load but the first of eight in a
       bin, so a spare pin that is not first stops the stage (ODB-0370), and
       a dont-touch tie left without loads stops it too (ODB-0362). The tree
       builder stops on a dont-touch flip-flop.
     - serious
     - The tie handling of every stage skips the spare groups and the
       revision field by name. Gates and ties are dont-touch at once, and the
       spare flip-flops join the tree and the chains as ordinary sinks and
       become dont-touch after the tree is built.
     - ``make spare-check`` on release 2.1's routed database (every spare's
       place, ties and connections against the spare script's list), and ID
       read as 0x4C534901 by the locked testbench
   * - SP-3
     - The router also moves neighbouring wires and clock trunks, and fixed
       wires and dont-touch do not stop it. With 15 ps of room on core_clk's
       skew and no buffer allowed, a shifted leaf beside the flag registers
       fails the 0.6 ns limit. A whole reroute (R14c) fell to -2.241 ns of
       setup and -0.558 ns of hold.
     - serious
     - The changed nets are routed in a scratch session from the DEF with
       every clock net and unchanged signal net held as special wiring, and
       their wires are spliced into the patched database. The stage compares
       every other net's wiring with the release and fails on a difference.
     - lsi_eco2's frozen check, its sign-off timing and the skew report on
       the ECO's database
   * - SP-4
     - The floorplan check fails when the stitched flip-flops differ in
       number from the scan cells, and the chain stitching stops on a
       flip-flop clocked from no net.
     - minor
     - The spare flip-flops join the trees and the chains, and the floorplan
       check and the stitching count them.
     - The floorplan check and the scan shift simulation on both levels
