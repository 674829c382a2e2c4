028 to 030: rqd_top on its 245.16 um outline, placement and global route
=========================================================================

The first builds of the top on its final outline, on the hand-off views of lane run 106
and decider run 027, at six threads (``make top-place top-backend TOP_VIEWS=build/handoff
TOP_CORES=6``). Each try was stopped once its cause was read, and the fixes went into the
next.

Pins fixed (028)
----------------

In every earlier top run the I/O placer had moved the top's pins, because ORFS drops
``FOOTPRINT_TCL`` in its placement stage and the floorplan placed them only PLACED. With
the pins FIRM where the floorplan puts them (feed on the west edge on M6), each channel's
feed registers followed their pins along the west edge, channel 2's into the channel
between the west lanes. After the tree setup missed by 44.7 ps at SS (TNS -5,158 ps) on
the crossbar paths to the far slices.

Feed registers held (029)
-------------------------

``pre_global_place.tcl`` held the 176 feed registers on a grid north of the root gates
during global placement. The crossbar slices then spread between those registers and their
lanes' message pins, and each slice's pointers went with its FIFO towards the lane (slice
2's ``fifo_count`` at x 55 um in the channel between the west lanes, 70 um from the feed
registers):

================================ ============================ ============================
step                             029                          030
================================ ============================ ============================
after buffering (3_4), start     -225.9 ps, 995 endpoints     -109.1 ps, 398 endpoints
after buffering, end             -27.4 ps after 1,808 resizes +1.1 ps after 16 resizes
placement repair (3_6), end      +0.05 ps                     +0.01 ps
clock tree repair, end           stopped at -48 to -54 ps     +7.6 ps SS, hold +6.5 ps FF
                                 after 910 passes
================================ ============================ ============================

The worst path of 029 after global placement began at slice 3's ``channel_pointer``, whose
buffered net (26 loads, 32.7 fF) alone took 91 ps, and ran through 21 cells into
``held_data``. The classification of a slice is about 850 ps of cells at SS when its
registers sit together, so it leaves no room for wire.

Slice control held (030)
------------------------

Each slice's pointers, write flags and ``msg_valid`` (112 registers) are now held beside
the feed registers too. The slices' FIFO words and output registers still spread towards
the lanes, where each of their paths has a whole cycle. The table above gives the result.

After the tree the worst path moved to the feed inputs (``u_feed0.feed_data[3]``, -9.3 ps
during repair). Its net ran from the pin at the north-west corner to the port buffer at
x 88 um, then to a placement buffer at (4.0, 125.8) um in the channel between the west
lanes, and then to the feed register at (111, 191) um: global placement had put both
buffers on lane 0 beside the pin, and legalising had moved them to the nearest free rows.

Global route (030)
------------------

With the trunk rule at 160 nm spacing, the global router found the branches north of the
decider over capacity (usage 404 against 22 in the cells along y = 174.4 um on the nets of
``u_lane_gate1`` and ``u_lane_gate3``), and after 29 extra passes took the rule off a trunk
net::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_lane_gate1.gated_clk

The run was stopped there. The rule is back at twice the minimum spacing, and the
electrical ECO widens it to 160 nm only for the trunk nets that it routes beside kept ones
(``eco_electrical.tcl``). On 030's clock tree with the narrower rule the global route
ended after 11 extra passes without overflow::

    M6              680591         62779            9.22%             0 /  0 /  0
    M7             1107163         65624            5.93%             0 /  0 /  0
    Total          3466885        552553           15.94%             0 /  0 /  0

The repair after it then stopped in legalising::

    [INFO DPL-0035]  wire9138
    [ERROR DPL-0036] Detailed placement failed.

A long-wire buffer of the slew repair stood more than 27 um (the legaliser's reach) from
any free row, on the wire of a feed net across a lane.

Feed port buffers (031)
-----------------------

``post_global_place.tcl`` now moves each feed port's buffer to the column east of the west
lanes at its pin's height, removes the placement buffers that global placement had put
behind it (177), and marks the port buffer and the net across the lane dont_touch, so that
no repair puts a cell on a lane. A first version removed the 177 buffers with
``remove_buffers`` and their names, which removed every buffer of the design (7,641), so
they are now taken out one by one. A version with only the net dont_touch stopped in
placement repair, which tried to copy a port buffer onto its dont_touch net (ODB-0373).

Not checked
-----------

None of 028 to 030 was routed, so none was signed off.
