011: top level, SLVT in repair
==============================

As run 010 with ``ASAP7_USE_VT = LVT RVT SLVT``, on the partitions' newer views (decider
now 60.048 x 114.48 um, so the channels beside it are 6.59 um). A pdngen failure came up on
the way and is recorded here too.

The power grid first stopped with::

  [WARNING PDN-0178] Remaining channel (0.0000, 249.4950) - (92.1600, 253.8090) on M5 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

The shorter lanes leave 4.32 um row strips at the north and south edges, and no M8 strap
crossed them, so their M5 straps joined nothing. The M8 and M9 straps now start at 0.5 um,
which puts a strap pair over each strip on a 253.8 um die.

Setup at the slow corner misses by 2.8 ps, with 16.7 ps of TNS. Our report script first
read no SLVT Liberty, so the SLVT cells had no arcs, their paths were not timed, and it
showed +72.6 ps. The figures here come from the corrected script, with every threshold
read (and the partition views of run 012, since the views of this run had been
replaced by then). ORFS's own repair, which had all thresholds loaded, ended at
+0.07 ps. The worst path is again the lane 1 drop counter. Global placement diverged
late and went back to a snapshot at an overflow of 0.192 instead of 0.10::

  [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.144096, HPWL increase: 36.636%.
  [WARNING GPL-0999] Revert to iter: 1207 overflow: 0.192 HPWL: 269707921

Detailed placement legalised the result without violations. SLVT cells are 6,997 of 37,080
(18.9%), LVT 10,765 and RVT 19,318.

=== ======== ========= ========= ========== ======
run WNS (ps) TNS (ps)  hold (ps) area (um2) cells
=== ======== ========= ========= ========== ======
010 -71.7    -68,445.3 +2.5      5,111.0    37,928
011 -2.8     -16.7     +0.2      5,032.1    37,080
=== ======== ========= ========= ========== ======

``signoff run --early`` on the placed database passed lock, placement (taps), exceptions,
constrained and sdc, with the partitions' Liberty views. Not run: clock tree, global
routing (no overflow figure), the grid and drop checks, and the shift mode's hold, which
waits for the tree. Timing rests on ideal clocks and on views of placed, not routed,
partitions, so every figure is an estimate.
