.. ===========================================================================
.. r08_fix_stage.rst : wider core, fix stage on extracted wires, link offsets
.. ===========================================================================

R08 Wider core and a fix stage on extracted wires
=================================================

R08 answers the misses that R07 left (``signoff/pending`` at f421c95):
setup -0.134 ns on one endpoint, one SRAM output at 65.85 fF, rx_clk0's port
register skew of 0.507 ns, and in the skew report core_clk's skew with the
SRAM pins (0.811 ns), the SRAM lead (0.671 ns), link 2's transmit setup side
(0.201 ns) and utilization (52.008%). It is one build folder taken through
three versions of the last stage; the stages before it were built once.

Diagnosis
---------

Read on R07's database before any change:

- The setup endpoint, tgt2_hready into ``u_xbar.hwdata_q[2][12]``: an
  sg13g2_a21oi_1 drives 116 fF of routed wire at 1.49 ns of slew. With the
  wire's extracted parasitics kept, the same gate one size up gives +0.493 ns
  on that path; the repair stage had judged the net by its placement estimate.
- The port skew of rx_clk0: sign-off's mean is that of all 733 rx_clk0
  registers, most of them elastic-buffer entries at 1.52 to 1.56 ns. The 84
  capture and 36 transmit registers sit on the short branches of the plan
  (0.92 to 0.97 ns) for the rx_clk insertion limit and the transmit window.
  Their ports are timed against the pins (``against = "pin"`` in the limits).
- The SRAM lead: g_pair[1]'s first macro hangs on a tap chosen on estimated
  wires; after the tree it read 0.300 ns at slow and -0.024 ns at fast, and on
  the extracted wires 0.671 ns at slow.
- The transmit setup side of link 2: bit 17 has an inverter between its
  flip-flop and its output buffer, 0.06 ns behind the link's other bits. Every
  size of that inverter with every size of the buffer (20 trials on the
  extracted wires) leaves it at 0.229 ns or more.
- Utilization: the core at 4,558 sites held 1,124,993 um2 of cells at 52.008%.

Changes
-------

- Core 6 sites wider (0059104): 2,190.72 by 1,750.14 um, die 3.9195 mm2
  inside the 3.92 mm2 goal.
- Fix stage ``5_4_fix`` (c15e58e, then 79a9e47, 6e42fc3, f844d5d, 3e99751):
  ``flow/fix.tcl`` run by ``flow/eco.tcl`` with ECO_KIND=fix after the repair
  stage. Each round times the routed database on its extracted parasitics at
  slow and fast, puts delay cells on an SRAM clock branch that leads its DOUT
  registers by more than 0.40 ns or stands more than 0.55 ns ahead of the
  latest flip-flop, buffers SRAM outputs above 92% of 64 fF and any driver
  over its limits, trims a link's echoed clock whose transmit sides pass 0.19
  or -0.34 ns, and sizes the gates of the worst setup path one trial at a
  time. Hold is repaired after, the changed nets are routed again and the
  round is extracted and timed before the next.
- ``signoff/lsi.toml`` lists the capture and transmit registers of the
  pin-timed link ports under ``[[timing.offset]]`` with the reason above.
- The skew report judges the routed database; the report after the tree
  (estimated wires) is printed and not judged.

Runs
----

``make route`` ran from an empty build folder at 0059104 (41 minutes to the
routed database, 41,027 cells as R07). ``make signoff`` then ran at each fix
version in turn on the same folder, or on a copy of it, and each redid only
the stages whose inputs changed.

The repair stage (c15e58e) lost 0.562 ns in its first round (R07: 0.632) and
0.156 ns in its second (R07: 0.455):

::

  round 1, setup repair        setup 0.057 ns, hold -0.174 ns, setup tns 0.000 ns
  round 1, routed              setup -0.505 ns, hold 0.057 ns, setup tns -6.177 ns
  round 2, setup repair        setup 0.120 ns, hold 0.057 ns, setup tns 0.000 ns
  round 2, routed              setup -0.036 ns, hold 0.062 ns, setup tns -0.038 ns
  shift, hold repair           setup 10.200 ns, hold 0.070 ns, setup tns 0.000 ns

First fix version (c15e58e, stopped after its second round): the late bit of
link 2 read a setup side of 0.230 ns, and stronger cells on its path made it
worse (0.241 ns, then 0.250 ns routed), since they load the flip-flop. The
stage was stopped and the trim moved to the echoed clock.

R08 (79a9e47): one sg13g2_buf_2 ahead of tx_clk2's output buffer, estimated
at a setup side of 0.159 ns and a hold side of -0.314 ns, read 0.125 and
-0.351 ns on the routed wires (the cell adds 0.113 ns routed against 0.077 ns
estimated), and the stage's end test looked at the setup side alone. Setup
closed in the stage's first round, 0.019 ns estimated and 0.043 ns routed:

::

  setup -0.036 -> 0.011 ns: place8041 sg13g2_buf_4 becomes sg13g2_buf_8
  setup 0.011 -> 0.019 ns: output13199 sg13g2_buf_2 becomes sg13g2_buf_4
  round 1, routed              setup 0.043 ns, hold 0.064 ns, setup tns 0.000 ns

Sign-off: ``SIGNOFF FAIL lsi (not signed off): 27 passed; failed: slack,
record; open: electrical``. slack failed only on its stale pending row (setup
passes, +0.043 ns); record on the two figures that moved (setup slack, and
excepted endpoints 1,086 to 1,088, since the scan chains, stitched by place,
now pass one more register across rx_clk1 and one more behind a reset port);
electrical on g_pair[1]'s third macro's B_DOUT[16] at 64.86 fF. The limit
report of the stage's two-corner session had listed none, while the net's own
load read 64.86 fF, as at sign-off. The skew report passed on the routed
database at both corners.

R08b (6e42fc3): a later round resizes the echo cell on its extracted wires
with each drive of the output buffer, and both sides are held to marks of
0.19 and -0.34 ns. The second round kept sg13g2_buf_2 with an sg13g2_buf_8
output buffer: 0.151 and -0.323 ns routed. Sign-off as R08 (the same
B_DOUT[16]); the skew report passed at both corners:

::

    core_clk insertion                               2.570  <=    2.700  ok
    core_clk skew, SRAM clock pins included          0.505  <=    0.600  ok
    core_clk skew of the flip-flops                  0.476  <=    0.600  ok
    SRAM clock early, least                          0.212  >=    0.150  ok
    SRAM clock early, most                           0.356  <=    0.450  ok
    tx_data2 setup side 1.05 D - 0.95 C              0.143  <=    0.200  ok
    tx_data2 hold side 0.95 D - 1.05 C              -0.314  >=   -0.350  ok
    utilization, %                                  51.887  <=   52.000  ok

R08c (3e99751) reads each SRAM output's load from its net. Five stood above
92% of the limit (60.16 to 64.86 fF), and each got an sg13g2_buf_4 at its pin.
Setup read +0.050 ns after routing. Sign-off then found a new capacitance miss,
place10334/X at 600.8 fF against 600 fF:

::

  SIGNOFF FAIL lsi (not signed off): 27 passed; failed: slack, record; open: electrical

In a session with two corners, ``report_check_types -violators`` lists none of
the slow corner's misses, while the worst pins of each corner are listed with
their slack. The stage's limit test had relied on the first. The repair stage
relies on it too, which is why R07's SRAM output was left.

R08d (c064e9e) reads the 200 worst pins of each corner and buffers every
driver above 98% of its limit. On R08c's database this finds place10334/X,
u_dma_pipe.rd_stage2_q[21]/Q (300.4 fF of 300) and
g_mc[0].u_mc_port.rec_hwdata[14]/Q (298.3 fF).

The stage's first round found four drivers (place12366/X at 305.1 fF of
300, and the three above) and the five SRAM outputs, and setup read +0.048 ns
after routing. Link 2's echoed clock ended at sg13g2_buf_2 with an
sg13g2_buf_8 output buffer, as in R08b. ``signoff run signoff/lsi.toml
--record`` on the database, with ``signoff/pending`` emptied, gave:

::

  SIGNOFF PASS lsi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``make signoff`` on the same folder, with the new ``runs/signoff.csv``,
gave ``SIGNOFF PASS lsi: 30 passed`` with xcheck, tgt-cone, scan-sim,
skew-report and views-check passing. The report after the tree still reads a
transmit setup side of 0.211 ns on link 2 at slow on estimated wires, printed
and not judged.

Before and after
----------------

The table compares R07 with R08d, at the slow corner unless noted.

============================================== ============ ============
Figure                                         R07          R08d
============================================== ============ ============
Setup, func (worst path)                       -0.134 ns    +0.049 ns
Hold, func and shift, fast                     +0.070 ns    +0.064 ns
Worst capacitance against its limit            65.85 of 64  57.87 of 64
Port register skew, worst link clock           0.507 ns     listed apart
core_clk skew with the SRAM clock pins         0.811 ns     0.505 ns
SRAM clock lead, least to most                 0.244-0.671  0.214-0.356
Transmit setup side, link 2                    0.201 ns     0.142 ns
Transmit hold side, link 2                     -0.235 ns    -0.316 ns
LAG check path, ctl_hwdata to ctl_hresp        +0.360 ns    +0.049 ns
Utilization                                    52.008%      51.890%
Die area                                       3.9144 mm2   3.9195 mm2
Power, typical                                 156.2 mW     156.3 mW
============================================== ============ ============

Not run: a rebuild of c064e9e from an empty build folder. R08d's stages up to
the routed database come from 0059104, whose stage inputs c064e9e leaves as
they were, and the runs of this flow have not always repeated exactly (R06).
The LAG check path lost 0.311 ns of its margin in the wider core and is now
the block's worst setup path.
