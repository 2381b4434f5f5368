.. ===========================================================================
.. r01_synth_size.rst : first synthesis and the elastic-buffer depth
.. ===========================================================================

R01 First synthesis and EB_DEPTH
================================

The first synthesis of the full design was run at each elastic-buffer depth
with the flow's own synthesis script (``flow/synth.tcl``, ABC mapped for delay
at 7.5 ns against the slow Liberty), from commit ``ac3db82`` with only
``EB_DEPTH`` changed in a copy of ``rtl/lsi_pkg.sv``. Counts are taken from
``1_synth.counts``. Buffers are the ones that ABC inserts, which the placer
removes and repairs again.

The counts are shown below.

========= ========= ======== ============== ===========
EB_DEPTH  Cells     Buffers  Without buffer Flip-flops
========= ========= ======== ============== ===========
6         40,135    5,658    34,477         10,652
8         40,873    5,690    35,183         11,144
10        43,400    5,982    37,418         11,660
========= ========= ======== ============== ===========

A plain area mapping of the same RTL (``abc`` without a delay target) gave
26,273 cells at depth 8 and 26,374 at depth 10, so the mapping moves the count
by more than the whole depth range does.

Decision
--------

``EB_DEPTH`` is set to 6, the depth whose count lies nearest the planned 32,000
cells. Even there the count is 8% over the estimate, so the planned size is
corrected to about 34,500 cells without buffers rather than cutting function.
The pipeline model shows that depth 6 keeps no margin for a phase step in which
both pointer crossings resolve late, which raises EB_OVERFLOW (doc/models.rst,
section 6). That weakness is listed in the README.
