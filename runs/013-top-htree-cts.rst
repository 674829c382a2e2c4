013: top level, scripted H-tree and clock tree
=============================================

This run takes the placed top of run 012 through its clock tree. The H-tree script runs
ahead of the tree builder. It finds the six root gates by master and name, puts a root
buffer beside them just north of the decider, and places one branch buffer per partition
in the channels beside the decider, halfway between the north and south lane pins. Gates
and branch buffers are moved along x until every branch has the same two lengths, 83.35
um from gate to buffer and 37.45 to 37.48 um from buffer to clock pin. The trunk nets get
a double-width, double-spacing rule and the clock layer range M6 to M7. The top's
registers hang on two taps (4,659 behind ``u_top_gate`` and 543 on the free clock), and
the builder gets only those two nets and ``ring_clk``.

Three faults came up on the way. The first tree listed only the two taps, so the 326
ring registers kept an unbuffered clock net, and the partition views were those of the
placed partitions, whose clock pins carry their whole clock nets (2,082 fF in a lane,
947 fF in the decider). Setup stood at -296.4 ps before repair. The partitions now get
views of their own trees for the top's clock work: the lane from its post-CTS database, and
the decider from an estimate of its tree with the lane's settings, since it has none yet.
Those views carry the partition's insertion delay in every arc and a clock pin of 7.8 fF
(lane) and 12.9 fF (decider).

Second, the gated tree came out much deeper than the free one::

  [INFO CTS-0012]     Minimum number of buffers in the clock path: 5.
  [INFO CTS-0013]     Maximum number of buffers in the clock path: 6.
  ...
  [INFO CTS-0012]     Minimum number of buffers in the clock path: 3.

which left 176 ps of skew between the top's registers at the slow corner. The post-CTS
hook now adds buffers ahead of the free tap until the mean insertion delays of the two
trees match::

  [INFO FLW-0952] clock: 6 buffers ahead of the free tap, free tree 396.9 ps, gated tree 393.0 ps at the slow corner

Third, the repaired database failed ``check_placement`` (DPL-0006, site alignment) on the
six gates, because the script centred them on the site grid instead of aligning their
edges. It now snaps the lower-left corner.

Setup repair in the flow's mode (``scan_en`` free) stopped at -105.5 ps. Every one of the
4,690 remaining endpoints is a scan enable pin. The input delay of ``scan_en`` now counts
from the mean register arrival (385 ps), while the one-period bound from ``clk`` to
``ring_clk`` ignores the capture latency, so the ring's scan enable paths lose that 385
ps::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_ring.input_frame[29]$_DFF_P_
  Path Group: path delay
         -105.5   slack (VIOLATED)

In the functional mode (``scan_en`` at 0) the worst path runs from ``u_lane1/upd_valid``
into the arbiter's update buffer at -80.3 ps. The lane's clock reaches its registers 45
ps later than the common target, so its outputs leave late. Hold repair added 898 buffers.

=============================== ============ ============ ============
figure                          SS           TT           FF
=============================== ============ ============ ============
partition tap arrival           245.6-251.0  172.1-176.7  132.3-136.5
partition tap spread            5.4          4.6          4.2
top insertion delay (mean)      393.9        290.3        232.1
top skew                        79.6         68.5         63.5
lane tree, needed               143.0        113.6        95.6
lane tree, own                  188.2        143.5        117.5
gating check, worst slack       298.0        488.1        594.7
setup, ``func``                 -80.3        +124.6       +192.9
hold, ``func``                  +20.6        +14.7        +7.0
=============================== ============ ============ ============

All figures are in ps. The common target is the mean insertion delay of the top's
registers, and the lanes' own trees overshoot it by 22 to 45 ps, so the lanes and the top
together span 354 to 458 ps at the slow corner (104 ps, over the 100 ps limit). The
decider's own tree is not built, and its figures rest on the estimated view.

=== ======== ============ ========= ========== ======
run WNS (ps) TNS (ps)     hold (ps) area (um2) cells
=== ======== ============ ========= ========== ======
012 -3.4     -40.7        +0.3      5,089.0    37,776
013 -105.5   -157,198.6   +7.0      5,332.8    39,737
=== ======== ============ ========= ========== ======

Run 012 used ideal clocks and run 013 propagated ones, and its WNS and TNS are those of the
flow's mode. Cells and area include the builder's 561 buffers and 462 dummy loads, the
14 buffers of the trunk and free tap, and the hold buffers. The tap report passes at all three corners, and it fails as it must on a copy
of the tree with the branch buffer of ``u_lane0`` moved 60 um west (spread 95.1 ps).

Not run or not closed: the scan enable constraint into the ring, the lanes' trees against
the common target, the decider's own tree, routing, and shift-mode timing. Every timing
figure rests on placement parasitics with clock wires estimated on M5, and on partition
views taken before routing, so every figure is an estimate.
