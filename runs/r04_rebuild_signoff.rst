.. ===========================================================================
.. r04_rebuild_signoff.rst : clean rebuild to GDS and whole sign-off
.. ===========================================================================

R04 Rebuild from synthesis and whole sign-off
=============================================

``make final gds views`` rebuilt every stage from the committed scripts of
commit ``351735a``, from synthesis with whole bus ports to the GDS, in 37
minutes. ``signoff run signoff/lsi.toml --record`` then ran every check in
eight minutes, and the project's own checks ran on the same database.

::

  SIGNOFF FAIL lsi (not signed off): 26 passed; failed: slack, clocks,
  electrical; not applicable: frozen, rebuilt, levels, faults, record

Compared with R03, gate simulation, power and IR drop now run and pass, since
the netlist's ports are the RTL's, and the antenna check passes after three
rounds of antenna repair. DRC (main rules) and LVS pass with no marker.

Diagnosis
---------

- setup, slow corner, -1.032 ns: ``tgt0_hrdata[29]`` to
  ``g_mc[1].u_mc_port.hrdata_q[29]``, 144 endpoints. The target read data
  crosses from the south pins to the east strip of band 1 behind its 3.75 ns
  budget, on nets that no repair saw after routing. The flow's own report read
  +0.089 ns on the same database, because it takes the port budget against the
  ideal clock; the sign-off's budget counts from the mean clock arrival.
- hold, -0.194 ns slow and -0.171 ns fast: scan inputs (SCD) of compare-queue
  entries fed by their neighbours, and other short paths. No hold repair ran
  after routing, and shift-mode hold is not repaired yet.
- electrical: 48 slew and 37 capacitance misses at the slow corner;
  clocks: 164.5 ps of clock slew on four registers at the typical corner.
- own skew report at the slow corner: core_clk insertion 3.194 ns (limit 2.7)
  and skew 0.764 ns (limit 0.6), the latest SRAM clock 1.111 ns early (aim
  0.8 +/- 0.2), utilization 53.3% (52%). The rx_clk trees (0.91 to 0.96 ns,
  spread at most 0.038 ns) and the transmit window of all 108 bits at both
  corners pass.

The next run is a scripted ECO on this routed database: repair_design and
repair_timing with setup and hold at both corners, then incremental routing,
and a clock tree rebuilt without the root delay buffers.

The figures of the run are listed below, beside R03.

============================= ================ ================
Figure                        R03              R04
============================= ================ ================
Setup WNS, func, slow         -3.157 ns        -1.032 ns
Setup WNS, func, fast         0.148 ns         0.153 ns
Hold WNS, func, slow / fast   -0.453 / -0.221  -0.194 / -0.171
Antenna nets                  75               0
Router violations, DRC        0, 0             0, 0
LVS                           pass             pass
IR drop, worst rail           not run          0.34%
Power, workload               not run          160.9 mW
Placed cells                  60,328           59,864
Cell area, macro area (um2)   1,168,381, --    1,161,555, 866,400
Utilization                   53.5%            53.3%
Scan shift, 8 chains          --               pass (make scan-sim)
Reset four-state simulation   --               pass (make xcheck)
============================= ================ ================
