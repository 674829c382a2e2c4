014: top level, global route of the clock tree
==============================================

The flow's global route stage on the database of run 013 stopped in pin access, before
routing anything::

  [ERROR DRT-0073] No access point for u_decider/act_credit (rqd_decider).
  [ERROR DRT-0073] No access point for u_lane2/busy (rqd_lane).
  [ERROR DRT-0073] No access point for u_lane3/busy (rqd_lane).

The placed database of run 012 gives the same three errors, so they come from the
partitions' pins and not from the tree. To see where the tree goes, we route the database
once more outside the stage (global route without pin access, the platform's 0.25
adjustment on M2 to M7, ten congestion iterations). It took 53 s and ended with 48 edges of
overflow, 47 of them on M6, at 13.8% use of the routing resources. Where the overflow lies
was not looked at.

The trunk from the gates to the branch buffers stays on M6 and M7, apart from the via
stacks at its pins, and the four lane branches have guides of equal length to within one
gcell::

  trunk u_lane_gate0.gated_clk: guides M1 1.1, M2 1.1, M3 1.1, M4 1.1, M5 1.1, M6 30.8, M7 55.9 um
  trunk u_lane_gate1.gated_clk: guides M1 1.1, M2 1.1, M3 1.1, M4 1.1, M5 1.1, M6 31.9, M7 56.4 um
  trunk decider_clk: guides M1 1.1, M2 1.1, M3 1.1, M4 1.1, M5 1.1, M6 47.9, M7 60.4 um
  trunk clk_tap_u_lane0: guides M3 33.1, M4 0.6, M2 9.7, M1 0.6 um

Two things do not hold yet. The decider's branch took about 20 um more M6 than the lanes'
branches, although its two ends are as far apart. And the last segment from each branch
buffer to its partition's clock pin (about 37 um) went to M2 to M4. The router keeps the
clock layer range only for clock nets that drive no register, and it counts a partition's
clock pin as a register's. A buffer at each partition pin would make that segment a trunk
net as well, at one more buffer delay in every partition tap (the spread is not affected).

=== ================= ======== ============ ======
run stage             overflow area (um2)   cells
=== ================= ======== ============ ======
013 clock tree                 5,332.8      39,737
014 global route      48       5,332.8      39,737
=== ================= ======== ============ ======

Not run: repair after global routing, timing with global-route parasitics, and detailed
routing. Run 015 adds the tap buffers.
