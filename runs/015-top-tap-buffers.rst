015: top level, tap buffers at the partition pins
=================================================

Run 014 left the last 37 um of every partition branch on M2 to M4, because the global
router counts a partition's clock pin as a register's and keeps the clock layers only for
nets that drive none. The H-tree script now puts a tap buffer just outside each partition's
clock pin, 1.6 um off the partition edge so that it clears the 1.08 um halo, which has no
rows (a first try at 0.5 um failed ``check_placement`` with DPL-0004 on the decider's tap
buffer). The segment from the branch buffer to the tap buffer is then a trunk net. The
top's gated branch gets a branch buffer beside its gate, so that its tap sees the same
three stages as a partition's. The free tree now needs seven buffers ahead of its tap::

  [INFO FLW-0952] clock: 7 buffers ahead of the free tap, free tree 415.6 ps, gated tree 416.4 ps at the slow corner

The global route check (as in run 014) now keeps every trunk segment on M6 and M7 apart
from the via stacks at its pins, and it ended without overflow::

  trunk u_lane_gate0.gated_clk: guides M1 1.1, M2 1.1, M3 1.1, M4 1.1, M5 1.1, M6 30.8, M7 55.9 um
  trunk decider_clk: guides M1 1.1, M2 1.1, M3 1.1, M4 1.1, M5 1.1, M6 32.5, M7 56.4 um
  trunk clk_trunk_u_lane0: guides M1 1.1, M2 1.1, M3 1.1, M4 1.1, M5 1.1, M6 8.6, M7 32.5 um
  trunk clk_trunk_u_lane2: guides M1 1.1, M2 1.1, M3 1.1, M4 1.1, M5 1.1, M6 19.4, M7 34.8 um
  Total          3826505        528656           13.82%             0 /  0 /  0

The guides of the gate-to-branch trunks agree to within one gcell (1.08 um). Those of the
branch-to-tap segments do not: the route to ``u_lane2`` takes about 13 um more than the
other lanes. The placed lengths are 83.34 to 83.36 um and 36.09 to 36.11 um.

Tap report, all figures in ps:

=============================== ============ ============ ============
figure                          SS           TT           FF
=============================== ============ ============ ============
partition tap arrival           269.2-272.6  188.2-190.2  143.6-144.7
partition tap spread            3.4          1.9          1.1
top insertion delay (mean)      417.4        307.6        245.8
top skew                        79.6         68.5         63.5
lane tree, needed               144.8        117.4        101.1
lane tree, own                  188.2        143.5        117.5
decider tree, needed            148.2        119.4        102.2
gating check, worst slack       275.1        471.8        582.3
setup, ``func``                 -80.6        +117.6       +221.3
hold, ``func``                  +18.2        +12.6        +7.1
=============================== ============ ============ ============

The worst gating check is that of ``u_lane_gate2``: its enable register is clocked at the
leaf and its output crosses to the root through one ``INVx1``. The worst functional setup
path is still ``u_lane1/upd_valid`` into the arbiter, since the lanes' own trees stay 16 to
43 ps over the common target. The decider's own tree is not built.

In the flow's mode the worst setup slack is -127.1 ps at the slow corner (TNS -166,945.7
ps), again on the scan enable paths into the ring, and hold is +5.7 ps at the fast corner
after 911 hold buffers.

=== ======== ============ ========= ========== ======
run WNS (ps) TNS (ps)     hold (ps) area (um2) cells
=== ======== ============ ========= ========== ======
013 -105.5   -157,198.6   +7.0      5,332.8    39,737
015 -127.1   -166,945.7   +5.7      5,335.1    39,758
=== ======== ============ ========= ========== ======

The tap report fails as it must on a copy with the branch buffer of ``u_lane0`` moved 60 um
west (spread 86.7 ps). The picture of the tree (``runs/rqd_top_htree.png``) comes from this
run's global route check. It shows the trunk in green and the nets between buffers of the
top's trees in magenta, with the leaf nets left out.

Not run or not closed: the flow's own global route stage (DRT-0073, as in run 014), repair
and timing after global routing, detailed routing, the scan enable constraint into the
ring, the lanes' trees against the common target, and the decider's own tree. All timing
rests on placement parasitics with clock wires estimated on M5 and on partition views
taken before routing (the decider's from an estimated tree), so every figure is an
estimate.
