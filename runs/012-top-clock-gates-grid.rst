012: top level, clock gates, edge rows and scan ends
====================================================

This run places the six root clock gates in a row just north of the decider (set after
global placement, made legal by detailed placement), and fixes two faults that the checks
of an intermediate run found on the flow of run 011.

First, ``check_power_grid`` failed on VSS::

  [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (253.800um, 0.009um), layer: M1.
  [ERROR PSM-0069] Check connectivity failed on VSS.

The bottom row's rail lay on the die edge, where pdngen had dropped its vias (PDN-0195),
and twelve tap and end cells on that row had no ground. Moving the core in by two rows
instead made pdngen fail on the thin strips between the lanes and the edges (PDN-0179),
so the floorplan script now removes the rows of those strips and of the edges.

Second, the chain ends were wrong. Port buffers added by the placer sat between the
ports and the chains, and the stitch after placement moved the ports past them, which
left a first synchroniser stage driving an idle output buffer::

  u_ring.u_status_node.u_ack_sync.first_stage$_DFF_P_ -> u_ring.u_config_node.out_frame[26]$_DFF_P_/SI output383/A

The synchroniser's second stage is named ``data_out`` after synthesis, so pairing by name
missed it. The stitch now finds the second stage through the first stage's output, keeps
the port buffers, and removes buffers that drive nothing. Every first stage now feeds its
own second stage only, through its D input and its scan input.

The decider's outline changed meanwhile to 47.52 x 105.84 um, which made the west channel
12.85 um on the 253.8 um die, and the floorplan script stopped on it. The die is now
251.91 um square (933 rows): two lanes of 90.288 um, the decider and two channels of 11.9
um. The middle channel is 11.61 um.

=== ======== ======== ========= ========== ======
run WNS (ps) TNS (ps) hold (ps) area (um2) cells
=== ======== ======== ========= ========== ======
011 -2.8     -16.7    +0.2      5,032.1    37,080
012 -3.4     -40.7    +0.3      5,089.0    37,776
=== ======== ======== ========= ========== ======

The placer's port and repair buffers had 10,468 supply pins on no net, since ORFS joins
them only in its final report, while ``check_power_grid`` passed (a pin on no net is no
shape of it). The hooks after global placement, buffering and the last repair now run
``global_connect``. Placement run again from global placement gave the same figures and
no supply pin left open.

Setup misses by 3.4 ps at the slow corner, again on the lane 1 drop counter, with
40.7 ps of TNS. The path runs from ``resync_wait`` of lane 1 through the slice's accept
logic and drop count into ``dropped``, 21 cells deep. SLVT cells are 7,007 of 37,776 (18.5%). Both supply nets pass
``check_power_grid``, and ``signoff run --early`` on the placed database passes lock,
placement, exceptions, constrained and sdc. Not run: clock tree, routing, shift-mode hold
and the drop analysis. All timing uses ideal clocks and views of placed partitions.
