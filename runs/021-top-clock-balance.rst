021: rqd_top with balanced clock trees, a new grid connection and the supply pieces
==================================================================================

Run 020 left the top's registers spread over 109 ps at SS, the M5-to-M8 via stacks of the
grid breaking M6's width rule and V7's enclosure, the trunk at double width (M6.W.3), and
5.08% of static drop. This run keeps run 020's netlist and floorplan and changes the grid,
the trunk rule, the clock tree's padding and the ECO. The partitions are those of runs 104
and 019.

Grid and drop
-------------

The M5-to-M8 stacks now have seven rows of cuts (pads 522 nm tall, 11 nm of M7 beyond the
last cut). The drop analysis loads a partition's current at the middle of each supply pin
shape, and about 27 of run 020's 35.6 mV lay across the 3 um of lane strap between that
point and the nearest stack. The final database adds to each partition strap abutting
pieces of one rail pitch (0.54 um). A trial of the sign-off's drop script on run 020's
database with these pieces read 0.34% in place of 5.08% (our own run of the analysis, not a
sign-off result). pdngen lays a via stack on every piece, so the pieces are added after the
grid.

Clock tree
----------

After the tree builder, delay buffers bring every group of a tree (a leaf buffer's
registers, a write gate's words) up to the tree's latest, then each tree up to the latest
tree. On the first try a buffer that drives registers beside further buffers was delayed
for its registers and delayed the groups below it twice (free tree 360 to 490 ps); such
registers now get a buffer of their own::

    [INFO FLW-0973] clock: clk_tap_top groups from 357.0 to 376.1 ps after balancing
    [INFO FLW-0973] clock: clk_tap_write groups from 457.1 to 482.6 ps after balancing
    [INFO FLW-0973] clock: clk_tap_free groups from 299.4 to 321.7 ps after balancing

=============================== ========== ==========
after the tree (estimate, SS)   run 020    run 021
=============================== ========== ==========
top registers (ps)              445-519    455-498
top skew (ps)                   73.9       42.5
setup after repair (ps)         +12.9      +11.1
hold after repair, FF (ps)      +5.4       +6.7
=============================== ========== ==========

Before repair the write gates' gating check read -92 ps, because the arbiter's enables come
from the lanes' update outputs through about ten gates. The repair after the tree won it
back.

Routing and ECO
---------------

Global route ended without overflow (12.58% of the resources) and detailed routing with no
violation. With extracted parasitics the routed top read -6.9 ps of setup at SS and
-11.3 ps of hold at FF, with the taps at 211 to 221 ps and the top's registers 57 ps after
the partitions' (467.0 against 409.6 ps, mean at SS).

The first ECO (``ECO_GATING_DEFICIT=60``) put two buffers ahead of each partition's tap,
which took the write gates' check to -37.9 ps before repair, and routed every signal net
again::

    [INFO FLW-0977] eco: clock, 2 buffers ahead of each of 5 taps; top registers at 467.0 ps,
    partitions' at 445.1 ps; write gates' check -2.4 ps before -37.9 ps after

Its final reports read -85.0 ps of setup at SS, on a lane update path into the arbiter's
output register through an OA211 that the re-route left driving 29.9 fF, and -23.8 ps of
hold at FF on word-to-word scan paths between write gates that saw the clock 61 ps apart
at FF. The taps ended 21.5 ps apart and the top's registers spread from 440 to 526 ps at
SS. The delay buffers balance the groups at SS; at FF a chain of small buffers shrinks more
than a long branch, so skew returns there.

A second ECO round on that database evened the taps out (21.5 to 15.7 ps, three buffers)
and inserted 946 more hold buffers, then stayed in the incremental global route's maze
routing for over an hour, once with the clock nets' wires kept and once with every wire
destroyed. Both were stopped, so the top's final database is the first ECO's. An ECO run in
the main build also failed when its script was edited while it ran (OpenROAD reads the
script as it goes).

Clock, area and sign-off
------------------------

On the final database with its SPEF (``make top-tap-report``, ``make figures-clock``,
``make figures``; estimates):

=============================== ======== ======== ========
figure                          SS       TT       FF
=============================== ======== ======== ========
partition tap spread (ps)       21.5     14.5     10.4
top registers (ps)              440-526  320-404
core skew, all levels (ps)      92.6     91.3     91.1
latest register (ps)            526.4    404.2    334.8
=============================== ======== ======== ========

Hold buffers take 9.48% of the top's cell area (6,608 buffers) and SLVT cells 10.49%.

``signoff run signoff/rqd_top.toml`` on that database (not recorded)::

    FAIL  slack        setup/func/SS: -0.084981 ns, u_lane1/upd_valid to u_arbiter.out_data[93]$_DFFE_PP_/D;
                       87 of 12832 endpoints miss; hold/func/FF: -0.023801 ns, 352 of 12828 endpoints miss
    OPEN  electrical   slew/func/SS: 4 pins over; worst _40405_/E 0.3475 ns (at most 0.32)
    FAIL  macros       lef/rqd_lane: 2 differences from the LEF that the layout was made with: pin VSS, pin VDD
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row rqd_top:ir: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row rqd_top:clocks: remove the row
    PASS  lvs          7 of 7 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row rqd_top:drc: remove the row
    FAIL  record       hold_slack_ns: -0.023801, recorded as 0.007289; setup_slack_ns: -0.084981,
                       recorded as 0.019058
    SIGNOFF FAIL rqd_top (not signed off): 23 passed; failed: macros, ir, drc, slack, clocks,
    record; open: electrical

The drop (0.41% on VDD and 0.36% on VSS, against 5.08% in run 020), every clock item (port
skew among them) and DRC in the 136 windows checked (no M6.W.2, V7.M7.EN.1 or M6.W.3 marker
left) now pass. Their checks failed only on the pending rows of run 020, which are removed.
The record check compares with run 020's recorded figures, which this run's timing misses. The macro check compares the hand-off LEFs with the
masters in the final database, which carry the supply pieces. Handing off the LEFs with the
pieces, while the top's grid is still built on whole straps, would settle it, and was not
done.

With the pending rows brought up to date, ``signoff run --only
ir,clocks,macros,slack,electrical,record`` on the same database gives ir and clocks PASS and
the other four OPEN on their listed rows (SIGNOFF PARTIAL). The full verdict stays not
signed off.
