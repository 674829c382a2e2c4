036: make signoff from a clean checkout of ca2751f
==================================================

``make signoff`` ran as one command from a fresh clone of commit ca2751f with an empty
``build/``, from 03:55 to 08:26 (16,268 s, 4 h 31 min; exit 0). Nothing else ran on the
machine apart from one run of ``.ci/run`` at the lowest priority in its first seven
minutes. It rebuilt both partitions at four threads each, their hand-off views (one session
a corner) and budgets, the top at eight threads through placement, H-tree and clock tree,
routing, GDS, the timing ECO and the electrical ECO, the top's hand-off views, the sign-off
command at every level with ``--record``, and the project's own checks.

Verdicts
--------

::

    SIGNOFF PASS rqd_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record
    SIGNOFF PASS rqd_decider: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS rqd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults,
    record

The lock check had nothing to compare in the clone's location ("there is no ../shared/lock,
so nothing was compared" in its words, with the path it looks for); ``signoff lock`` in the
working repository at the same commit reported ``LOCK PASS`` (0 of 3 locked files missing or
changed). ``--record`` wrote the sign-off figures of the three levels into
``runs/signoff.csv`` of the clone, which is committed with this record.

The partitions' final netlists are byte for byte those of runs 106 and 027 (and of run 034),
and their hand-off views byte for byte those written for run 035. The top's flow figures and
sign-off figures are those of run 035 to the tenth of a picosecond (31,829 cells,
322,051 um of wire), so run 035's top repeats from a clean build at eight threads.

Top level
---------

=========================== ========= ========= ===================================
stage                       setup SS  hold FF   notes
=========================== ========= ========= ===================================
first detailed route,       -11.4 ps  +0.5 ps   0 router violations; shift hold -2.7 ps
extracted
timing ECO, extracted       +15.4 ps  +4.8 ps
electrical ECO              +12.7 ps  +3.8 ps   0 drivers swapped; one delay stage out of
                                                ``u_lane2``'s row (taps 16.8 to 12.6 ps
                                                apart at SS, estimated); 8 hold buffers;
                                                27 nets routed again (10 trunk nets)
=========================== ========= ========= ===================================

Sign-off's figures at the three levels (``report.json`` of each level):

=============================== ================= ================= =====================
figure                          rqd_lane          rqd_decider       rqd_top
=============================== ================= ================= =====================
setup, SS, func                 +19.4 ps          +27.6 ps          +12.7 ps
hold, FF, func and shift        +1.2 ps           +8.7 ps           +3.8 ps
hold, SS                        +27.4 ps          +29.0 ps          +18.6 ps
clock skew, worst port skew     18.5 ps, 7.3 ps   8.6 ps, 3.4 ps    55.9 ps, 15.9 ps
mean clock arrival, SS          191.6 ps          182.7 ps          481.0 ps
clock slew, TT                  15.6 ps           15.9 ps           41.0 ps (at most 60)
worst data slew (limit 320 ps)  passes            passes            313.8 ps at SS
static drop, VDD and VSS        0.36%, 0.37%      0.09%, 0.11%      0.99%, 0.33%
die area (goal, um2)            10,178 (10,200)   5,055 (5,090)     60,103 (60,500)
cells, cell area                26,377, 3,627.0   22,840, 2,918.5   31,829, 4,778.6 um2
wire length                     163,233 um        71,655 um         322,051 um
router violations, DRC, LVS     0, pass, pass     0, pass, pass     0, pass, pass
=============================== ================= ================= =====================

The worst setup path of the top is ``feed0_valid`` into ``u_gate_control.hold[15]``, and its
worst hold path lies inside the top's own slices
(``g_lane_path[2].u_slice.held_data[50]`` into ``g_entry[1].word[9]``). The static drop
summed per rail with a lane under the top is 1.35% (VDD) and 0.70% (VSS), against 3%. The
top's worst drop is at a clock buffer of the free tap in the west channel beside the
decider (97.2, 169.3 um). The top's clock arrival files give 481.0 / 357.7 / 286.8 ps at
SS / TT / FF for ``clk`` and 114.2 / 82.9 / 65.8 ps for ``ring_clk``.

Own checks
----------

======================================= ==========================================================
check                                   result
======================================= ==========================================================
four-state reset (RTL, three netlists)  PASS; self-test fails on its planted fault
scan shift (three final netlists)       PASS; chains of 1,928 (lane), 1,024 (decider), 2,943 and
                                        322 (top) flops; both self-tests fail as planted
utilisation                             53.71% lane, 60.02% decider (top 84.10%, no limit)
hold buffers                            0.84% lane, 1.30% decider, 1.68% top
SLVT                                    3.14% lane, 10.57% decider, 13.42% top
tap report                              spread 14.2 / 10.7 / 9.2 ps at SS / TT / FF (estimate)
clock across levels                     tap spread 14.1 / 10.7 / 9.2 ps, core skew 77.5 / 51.3 /
                                        53.1 ps at SS / TT / FF, latest register 561.5 ps at SS
                                        (``u_lane0``; estimate); the late-tap self-test reads
                                        44.1 ps and fails, the missing partition fails
idle power                              2.69% of the workload's (estimate); 68.18% with the root
                                        gates held open (self-test)
flat timing (flow's SPEF)               PASS: setup +2.5 ps at SS, hold +1.2 ps at FF, func and
                                        shift, 51,829 endpoints, every net annotated, 0
                                        unclocked; both self-tests fail as planted
======================================= ==========================================================

The top's own registers spread from 484.0 to 546.0 ps at SS in its tap report (62.0 ps).

Margins
-------

Flat timing keeps +2.5 ps of setup and +1.2 ps of hold. Its worst hold is the lane's own
(+1.2 ps at FF alone, the same path flat), so the lane keeps no margin for flat analysis
beyond that figure; the decider keeps +8.7 ps, and the top's last hold round keeps 5 ps on
its own reading of the paths that cross a partition's edge. Flat setup reads 10.2 ps under
the top's sign-off on the same path (``feed0_valid`` into ``u_gate_control.hold[15]``), and
the whole difference is the input delay's reference: flat timing counts the 390 ps from the
clock arrival at ``u_lane1/u_state/entry[634]`` (525.9 ps at SS), the top's sign-off from
``g_lane_path[3].u_slice.g_entry[13].word[26]`` (515.7 ps); the data path from the port to
the register reads 434.5 ps in both. The flat session keeps only the top's piece of a net that crosses a partition's edge
(checks notes, Flat timing across levels).

Not checked
-----------

The SRAM has only a typical Liberty view, so every timing figure through it, the lane's
views and every top figure that uses them are estimates. The static drop holds every M9
strap at the supply; the drop from the chip's bumps is not in it. The views' input setup and
hold arcs are the model's own and were not measured. The kit has no antenna rules, so
sign-off's antenna check does not apply at any level.
