031: release run, make signoff from a clean checkout of e56b94a
================================================================

``make signoff`` ran as one command from a fresh clone of commit e56b94a with an empty
``build/``, from 17:09 to 21:18 (4 h 9 min, exit 2, "failed: rqd_top top run checks"). It rebuilt both partitions at
four threads each, their hand-off views and budgets, the top at eight threads through
placement, clock tree, routing, GDS, the timing ECO and the electrical ECO, the top's hand-off
views, the sign-off command at every level with ``--record``, and the project's own checks.

The lane's and the decider's final netlists are byte for byte those of runs 106 and 027, and
their sign-off figures are the same. The lock check had nothing to compare in the clone's
location; ``signoff lock`` in the working repository reported ``LOCK PASS`` (0 of 3 locked
files missing or changed).

Verdicts
--------

::

    SIGNOFF PASS rqd_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record
    SIGNOFF PASS rqd_decider: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
    levels, faults, record
    SIGNOFF FAIL rqd_top (not signed off): 27 passed; failed: routing; not applicable: lock,
    frozen, antenna, rebuilt, faults, record

Top level
---------

The top's placement and clock tree are those of run 030 with the feed port buffers moved
(runs 028 to 030). The flow's figures at each stage:

=========================== ========= ========= ===================================
stage                       setup SS  hold FF   notes
=========================== ========= ========= ===================================
placement repair            +0.6 ps             ideal clocks
clock tree repair           +14.1 ps  +3.7 ps
global route repair         +15.5 ps  +6.6 ps   0 overflow
first detailed route,       +5.2 ps   +0.3 ps   3 router violations (Rect Only, M7,
extracted                                       at the ``clk`` pin)
timing ECO, extracted       +6.7 ps   +3.9 ps   partition taps 5.9 ps apart before,
                                                1 delay buffer ahead of each top tap
electrical ECO              +6.7 ps   +3.9 ps   nothing over the slew limit; taps 4.4 ps
                                                apart, left as they are
=========================== ========= ========= ===================================

The detailed router ended every round with three Rect Only markers on M7 at the ``clk``
pin (122.56, 245.04 um), where the trunk's 160 nm wire meets the 32 nm pin, and sign-off's
routing check reports them too. The pin is now as wide as the trunk's wire (commit 5474c47).
The same top built on that commit (run 032, six threads, in the working build, on the
same partition views) ended its first detailed route and the timing ECO's route with 0
router violations (setup +4.1 ps at SS and hold +0.3 ps at FF, extracted, after the timing
ECO). Its electrical ECO then stopped::

    [INFO FLW-0970] eco: electrical, place8282 BUFx10_ASAP7_75t_L to BUFx12_ASAP7_75t_L, worst load slew 291.5 ps
    [ERROR FLW-0969] eco: electrical, no buffer brings g_lane_path[2].u_slice.g_entry[0].word[0]$_DFF_P_/SE under 304 ps

Run 032 therefore has no final database and was not signed off. (The reading first given
here, that such a net needs its loads split, was wrong: the round had swapped the same
net's driver twice for two of its pins and then stopped on a third pin that was already
under the mark; see runs 033 to 035.)

Sign-off's routing check on the final database::

    FAIL  routing      5 of 6 items passed, 446 s
        fail rules/Rect_Only/M7: 3 in .../routing/violations.txt: clk at 122.560 244.980 um,
        clk at 122.576 244.996 um, clk at 122.592 244.980 um

Every other item passed, among them slack (36 items), electrical, clocks, DRC (125 of 625
windows), LVS, IR and the die-area goal. The top's figures from sign-off:

============================== ===========================
figure                         rqd_top, run 031
============================== ===========================
setup, SS, func                +6.7 ps (shift +5,433.9 ps)
hold, FF, func and shift       +3.9 ps (SS +18.1 ps)
mean clock arrival, SS/TT/FF   465.1 / 343.7 / 274.2 ps
clock skew, port skew          66.2 ps, 10.3 ps
static drop, VDD and VSS       1.10%, 0.32% (at most 2%)
die area                       60,103 um2 (at most 60,500)
cells, cell area               31,552, 4,757.0 um2
wire length, router violations 322,094 um, 3
============================== ===========================

The top's VDD drop rose from 0.41% (run 026) to 1.10%, at a clock buffer of the free tap in
the west channel beside the decider (97.2, 169.3 um).

Own checks
----------

======================================= ==========================================================
check                                   result
======================================= ==========================================================
four-state reset (RTL, three netlists)  PASS; self-test fails on its planted fault
scan shift (three final netlists)       PASS; chains of 1,928 (lane), 1,024 (decider), 2,943 and
                                        322 (top) flops; both self-tests fail as planted
utilisation                             53.71% lane, 60.02% decider
hold buffers                            0.84% lane, 1.30% decider, 1.31% top
SLVT                                    3.14% lane, 10.57% decider, 12.90% top
tap report                              spread 4.4 / 2.6 / 2.3 ps at SS / TT / FF (estimate)
clock across levels                     core skew 71.0 / 70.4 / 73.6 ps, latest register 533.7 ps
                                        at SS (estimate)
idle power                              2.71% of the workload's (estimate); 68.21% with the root
                                        gates held open (self-test)
flat timing                             **FAIL**: hold -13.9 ps at FF, func and shift, 153
                                        endpoints; setup +6.7 ps at SS; 51,838 endpoints, every net
                                        annotated
======================================= ==========================================================

The flat hold misses run from the lanes' ``upd_data`` registers into the arbiter's
write-gated words (worst ``u_lane3/u_sender/upd_data[21]`` to
``u_arbiter.g_buffer[3].g_entry[1].word[21]``). Flat, the lane's register sees the clock
at 243.0 ps at FF and the word at 331.4 ps, behind its write gate. The top's sign-off,
which reads the lane through its timing model, gives +3.9 ps on the same paths, so the
model and the flat netlist differ by about 18 ps there. The cause was not looked into in
this run; the hold repair of the top must reach such paths with the flat arrival, or the
lane must keep that margin at its outputs.

Not checked
-----------

The SRAM has only a typical Liberty view, so every timing figure through it, the lane's
views and every top figure that uses them are estimates.
