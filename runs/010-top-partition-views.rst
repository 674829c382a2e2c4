010: top level, partition views and LVT
=======================================

Both partitions now had placed databases, so the top switched to their own views:
``write_abstract_lef`` and ``write_timing_model`` at the slow, fast and typical corners,
one corner a session, from their functional SDC without ``set_driving_cell``. The views
come from placed, not routed, partitions with ideal clocks, so the figures remain
estimates. The lane outline had become 90.288 x 116.64 um, which leaves 4.32 um row
strips between the lanes and the north and south die edges.

Three changes to the flow: ``ASAP7_USE_VT = LVT RVT`` (flops and buffers LVT),
``PLACE_DENSITY`` 0.65 instead of 0.55, and ORFS's post-placement repair
(``3_6_place_repair_timing``) after detailed placement.

Setup improved to -71.7 ps with 2,516 failing endpoints. The worst path is again the
lane 1 drop counter, now limited by logic depth alone: 24 cells from the feed register
through the crossbar's accept and rank logic, the drop count and the saturating add::

  u_feed0.feed_data[40]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)   52.0
  _51601_/Y (MAJx2_ASAP7_75t_L)                           631.1
  _51607_/Y (OR5x1_ASAP7_75t_L)                           816.0
  g_lane_path[1].u_replay.dropped[7]$_SDFF_PN0_/D         975.8   slack -71.7

=== ======== ========== ========= ========== ======
run WNS (ps) TNS (ps)   hold (ps) area (um2) cells
=== ======== ========== ========= ========== ======
009 -175.1   -507,372.4 +5.5      5,134.3    38,358
010 -71.7    -68,445.3  +2.5      5,111.0    37,928
=== ======== ========== ========= ========== ======

Fix: allow SLVT in repair (run 011). A register between the slice's drop count and the
replay counter would remove the path itself, since the status copy may be up to 16 ring
cycles old, but that is an RTL change.
