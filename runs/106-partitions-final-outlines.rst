106: rqd_lane and rqd_decider (run 027) on their final outlines
===============================================================

The lane was 51.91% full in run 105 and the decider 59.50% in run 023, against targets of
54% and 60% to the whole percent. The lane is now 87.264 x 116.64 um (202 steps of 0.432
um, three steps narrower), and the decider 47.52 x 106.38 um (two rows shorter). The
sizing is derived in the specification's Floorplan section. Both were built from empty
folders with ``make lane-place lane-backend`` and ``make decider-place decider-backend``
at four threads, as ``make signoff`` builds them.

The lane's SRAM channels are 223 sites (12.042 um) wide, 1.03 um less than in run 105,
and the pairs stand 20 and 94 nm apart. The floorplan now stops (FLW-0914) when a pair
would overlap its neighbour, as it would at 201 steps. The narrower channels routed
without trouble::

    [INFO GRT-0096] Final congestion report:
    M2              210154         85264           40.57%             0 /  0 /  0
    M3              290889        129474           44.51%             0 /  0 /  0
    Total           937704        278045           29.65%             0 /  0 /  0

and the router reported no pin without an access point (DRT-0073) and 0 violations.

Slew at sign-off
----------------

The first lane build (106a) met timing but failed sign-off's electrical check::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 34 pins over; worst u_rmw/_6719_/A1 0.3482 ns (at most 0.32)
        fail slew/func/FF: 37 pins over; worst u_rmw/_6719_/A1 0.359 ns (at most 0.32)

The slew repair runs on the global route's estimate ahead of pin access
(``pre_global_route.tcl``), and the extracted slew on a few long fanout nets of the
read-modify-write logic came out up to 12% above that estimate, beyond the limit. The
repair now aims 20% under the limit (``repair_design -slew_margin 20``). In the second
build (106), from the same clock tree, it found three nets over that mark and put five
buffers on them.

Figures
-------

=============================== ============= ============= ============= =============
figure                          lane 105      lane 106a     lane 106      decider 027
=============================== ============= ============= ============= =============
outline (um)                    90.288 x      87.264 x      87.264 x      47.52 x
                                116.64        116.64        116.64        106.38
setup WNS, SS, after global     +18.4         -4.3          -24.3         -0.7
route (ps)
setup WNS, SS, func (ps)        +11.8         +16.4         +19.4         +27.6
hold WNS, FF (ps)               +3.9          +2.3          +1.2          +8.7
router violations               0             0             0             0
wire length (um)                163,102       163,320       163,232       71,654
insertion, SS mean (ps)         189.6         192.2         191.6         182.7
utilisation                     51.91%        53.70%        53.71%        60.02%
hold buffers, share of area     0.81%         0.84%         0.84%         1.30%
SLVT share                      3.59%         3.08%         3.14%         10.57%
=============================== ============= ============= ============= =============

Slack and insertion come from the flow's final reports (``6_func_slow.txt``,
``6_func_fast.txt``; the shift mode gives the same hold), utilisation, hold buffers and
SLVT from ``make figures``. The decider was built before the slew margin went in and
passes sign-off's electrical check without it; a rebuild gives it the margin too.

Sign-off, with ``--record``::

    SIGNOFF FAIL rqd_lane (not signed off): 27 passed; failed: electrical      (106a)
    SIGNOFF PASS rqd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record                                                            (106)
    SIGNOFF PASS rqd_decider: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, faults, record                                                    (027)

Both passing runs also pass the locked die-area goal (10,178 and 5,055 um2). The
figures of runs 106 and 027 are in ``runs/signoff.csv``.

Margin for flat analysis
------------------------

The lane keeps +1.2 ps of hold at FF alone, the decider +8.7 ps. Flat timing across
the levels read hold inside a block 4 to 6 ps worse than the block alone on other
designs, and it read the same +3.9 ps as the lane alone in run 026. The lane therefore
keeps less hold margin for a flat analysis than it did, and the flat check on the top
built from these partitions is what shows whether it holds.
