033 to 035: the partitions' timing views against flat timing
=============================================================

Release run 031 left two misses at the top: sign-off's routing check found three Rect Only
markers at the ``clk`` pin, and flat timing across the levels failed hold at FF by 13.9 ps
on the lanes' outputs into the arbiter's write-gated words, where the top's sign-off, which
reads the lanes through their timing views, gave +3.9 ps. Run 032 (the wider ``clk`` pin)
had stopped in the electrical ECO. These runs find the cause of the difference in the
views, and build the top again on each step.

Electrical ECO stop of run 032
------------------------------

The round took each pin over the slew limit in turn and swapped the buffer driving it for
the next larger one. Its six pins over the limit were all on one scan-enable net (60
loads, ``net8281``): the first pin's swap (BUFx6f to BUFx10, worst load 299.3 ps) already
brought the net under the 304 ps mark, the second pin swapped it again (BUFx12, 291.5 ps),
and the third found no larger buffer and stopped the round (FLW-0969), although its own
slew was by then under the mark. The note in run 031's record, that such a net needs its
loads split, was wrong. The round now takes each net once, leaves it when an earlier swap
has already brought it under, and checks again until no pin is over (at most three
passes). On a copy of run 032's database it swapped the one buffer (BUFx6f to BUFx10,
299.3 ps), found nothing over in its second pass, and routed with 0 violations.

The view's output capacitance
-----------------------------

On run 031's databases, the top timed as sign-off does read hold from
``u_lane3/upd_data[21]`` into ``u_arbiter.g_buffer[3].g_entry[1].word[21]`` at +7.0 ps,
and flat timing at -13.9 ps. The arrival differed by 20.8 ps, all of it behind the lane's
clock pin: the lane's arc read 177.2 ps with 13.2 fF on the pin, where the top's piece of
the net holds 2.3 fF. The view gives each output pin a capacitance, 11.0 fF for
``upd_data[21]``, which is the lane's own wire from its output buffer to the pin; the timer
adds it to the load at the top, while ``write_timing_model`` indexes the arc by the load
outside the level and has the wire inside the arc already (the lane alone at FF, 4 fF on the
pin, reads 176.7 ps; the table at 4 fF reads 176.6 ps). With the views' output pins set to
0 fF, the same top read -11.1 ps on that path. The views are written so since commit
7d7b661.

Run 033: the top on views without output capacitance
----------------------------------------------------

The top built again in the working build (eight threads, the partitions of runs 106 and
027, their views written again on commit 7d7b661). Flow figures at each stage:

=========================== ========= ========= ===================================
stage                       setup SS  hold FF   notes
=========================== ========= ========= ===================================
placement repair            +2.1 ps             ideal clocks
clock tree repair           +17.2 ps  +2.0 ps
global route repair         +13.4 ps  +3.0 ps
first detailed route,       -15.5 ps  -15.8 ps  0 router violations
extracted
timing ECO, extracted       +2.2 ps   +1.1 ps   488 new or resized cells
electrical ECO              +2.2 ps   +1.1 ps   nothing over the slew limit; taps 10.4 ps
                                                apart, left as they are
=========================== ========= ========= ===================================

``signoff run signoff/rqd_top.toml`` (without ``--record``) on that database::

    SIGNOFF FAIL rqd_top (not signed off): 28 passed; failed: routing, record

The routing check found nothing, and failed only because ``signoff/pending`` still held the
row for the three markers ("nothing fails under the pending row ...: remove the row"); the
160 nm ``clk`` pin removed them. ``record`` compared the wire length with run 031's recorded
figure (330,770 against 322,094 um). Setup +2.2 ps at SS (``u_lane1/upd_valid`` to
``u_arbiter.out_data[70]``), hold +1.1 ps at FF (``u_lane1/upd_data[44]`` into the arbiter),
drop 0.75%, clock skew 70.1 ps, port skew 10.5 ps.

Flat timing on the flow's results (``FLAT_SOURCE=flow``) failed: setup -0.2 ps at SS on the
same path as sign-off's worst, hold -8.0 ps at FF (102 endpoints, func and shift), from
``u_lane1/u_sender/upd_data[13]`` into the arbiter's words.

The view's single arc
---------------------

On that path the top read the lane's arc as 206.5 ps from its clock pin (derated by the
early 5%, 217.4 ps before), while flat timing read 196.2 ps through the same cells. The lane
alone without derates, 7.1 fF on the pin, reads 206.8 ps early and 214.3 ps late to
``upd_data[13]``; the view's table reads 219.9 ps there. ``write_timing_model`` writes one
arc per edge, near or above the late arrival, and the top's hold then reads it with the
early derate. Two more differences were found on the way:

* The view is written with an ideal edge at the clock pin, while the top's tap gives the
  lanes' pins 23.6 to 24.2 ps at SS, 16.4 to 17.1 at TT and 12.1 to 13.4 at FF (the
  decider's 12.7, 8.4 and 6.5); a lane's first clock buffer read 21.4 ps at FF alone and
  24.7 ps behind the tap.
* The timer keeps parasitics as reduced with the loads of the moment they were read: a load
  set afterwards changed no arrival (179.7 ps to ``upd_data[21]`` at 1.44 and at 11.52 fF;
  175.8 and 190.9 ps once the SPEF was read again).

The views are now written with the clock pin's transition, and their clock-to-output tables
measured in the writing session at each load of the table, with the SPEF read again after
each load and no derates: early arrivals and slews in the fast view, late ones in the slow
and typical views (commit 8eef386). Timed as sign-off does on run 033's database with these
views, the hold path above read -6.3 ps (flat -8.0 ps), and setup into
``u_arbiter.out_data[70]`` -4.9 ps at SS (flat -0.2 ps): the views now lean to the safe side
on setup, and the remaining 1.7 ps on hold is flat timing's own: a net that crosses a
partition's edge keeps only the top's piece in the flat session (``u_lane1/output626``
drove 7.1 fF there, the top's piece alone). The lane's piece of that net is 0.04 fF, so
most of the 11.5 ps came from the arc.

The timing ECO repairs hold on placement estimates for what it changes and left +1.1 ps
extracted. The electrical ECO now ends with a hold pass on the extracted database: loads
under 5 ps of hold at FF get one delay buffer for each net where every such load has 40 ps
of setup at SS (commit 11ab5a2). On a copy of run 032's database it put in 7 buffers, hold
read +5.0 ps at FF with the new nets estimated, and the round routed with 0 violations.

Run 034: make signoff from a clean checkout of 7d7b661
-------------------------------------------------------

``make signoff`` ran as one command from a fresh clone of commit 7d7b661 with an empty
``build/``, from 22:03 to 02:46 (4 h 43 min, beside the working build's runs on the same
cores; exit 2, "failed: rqd_top top run checks"). It was started before run 033 had shown
the two misses below, so that the run would end within the session.

::

    SIGNOFF PASS rqd_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record
    SIGNOFF PASS rqd_decider: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
    levels, faults, record
    SIGNOFF FAIL rqd_top (not signed off): 27 passed; failed: routing; not applicable: lock,
    frozen, antenna, rebuilt, faults, record
    FAIL  routing      6 of 7 items passed, 503 s
            fail pending/rules/Rect_Only/M7: nothing fails under the pending row
            rqd_top:routing:rules/Rect_Only/M7: remove the row

The top's only failing item is the stale row in ``signoff/pending``: its routing, DRC, LVS,
slack and every other item pass. The top's flow figures, sign-off figures and flat timing
are those of run 033 to the tenth of a picosecond (setup +2.2 ps at SS, hold +1.1 ps at FF,
drop VDD 0.75% and VSS 0.34%, 31,712 cells, 330,765 um of wire, 0 router violations), so the
top repeats exactly from a clean build at eight threads. The partitions' netlists are those
of runs 106 and 027.

======================================= ==========================================================
check                                   result
======================================= ==========================================================
four-state reset (RTL, three netlists)  PASS; self-test fails on its planted fault
scan shift (three final netlists)       PASS; chains of 1,928 (lane), 1,024 (decider), 2,943 and
                                        322 (top) flops; both self-tests fail as planted
utilisation                             53.71% lane, 60.02% decider
hold buffers                            0.84% lane, 1.30% decider, 1.74% top
SLVT                                    3.14% lane, 10.57% decider, 12.15% top
tap report                              spread 10.4 / 6.4 / 4.5 ps at SS / TT / FF (estimate)
clock across levels                     core skew 74.3 / 81.6 / 85.7 ps at SS / TT / FF, latest
                                        register 548.3 ps at SS (estimate)
idle power                              2.68% of the workload's (estimate); 68.16% with the root
                                        gates held open (self-test)
flat timing                             **FAIL**: setup -0.2 ps at SS (func), hold -8.0 ps at FF
                                        (func and shift, 102 endpoints); 51,826 endpoints, every
                                        net annotated
======================================= ==========================================================

Run 035: the top on measured views
----------------------------------

The top built again in the working build on the views of commit 8eef386 (eight threads),
with the electrical ECO of commit 11ab5a2 and the mends below. Flow figures:

=========================== ========= ========= ===================================
stage                       setup SS  hold FF   notes
=========================== ========= ========= ===================================
clock tree repair           +15.4 ps  +4.1 ps
global route repair         -4.6 ps   +4.6 ps   one endpoint, u_lane1 into
                                                ``u_arbiter.out_data[70]``
first detailed route,       -11.4 ps  +0.5 ps   0 router violations
extracted
timing ECO, extracted       +15.4 ps  +4.8 ps   227 new or resized cells
=========================== ========= ========= ===================================

Its first electrical round evened the taps (16.8 ps apart at SS, one delay stage out of
``u_lane2``'s row, 12.6 ps expected), put in 8 hold buffers (hold +5.2 ps at FF with the new
nets estimated), and then stopped in detailed routing on a pin that the router found
without access::

    [ERROR DRT-1231] Pin u_arbiter.g_buffer\[2\].g_entry\[2\].word\[21\]$_DFF_P_/D does not have access point

The round now keeps a free site on each side of its hold buffers, and, should the router
stop so again, takes the wires out around the pins it names and routes again (at most three
times). The second try with padding on every BUFx2_ASAP7_75t_R failed the placement check
(684 existing buffers abut their neighbours), so the padding is on the new buffers alone.

With that, the round routed its 27 nets (10 of them trunk nets beside the changed ones,
under the trunk's 160 nm spacing) to 0 violations. Final figures of the flow, extracted:
setup +12.7 ps at SS, hold +3.8 ps at FF.

``signoff run signoff/rqd_top.toml`` (without ``--record``) on that database, with the
partitions' views of commit 8eef386::

    SIGNOFF PASS rqd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================== ===========================
figure                         rqd_top, run 035
============================== ===========================
setup, SS, func                +12.7 ps (shift +5,433.0 ps)
hold, FF, func and shift       +3.8 ps (SS +18.6 ps)
clock skew, port skew          55.9 ps, 15.9 ps
static drop, VDD and VSS       0.99%, 0.33% (at most 2%)
cells, cell area               31,829, 4,778.6 um2
wire length, router violations 322,051 um, 0
DRC, LVS                       pass, pass
============================== ===========================

The worst setup path is now ``feed0_valid`` into ``u_gate_control.hold[15]`` and the worst
hold path inside the top's own slices (``g_lane_path[2].u_slice``), no longer a lane's
output. Own checks on that database:

======================================= ==========================================================
check                                   result
======================================= ==========================================================
flat timing (flow's SPEF)               PASS: setup +2.5 ps at SS, hold +1.2 ps at FF, func and
                                        shift, 51,829 endpoints, every net annotated
tap report                              spread 14.2 / 10.7 / 9.2 ps at SS / TT / FF (estimate)
hold buffers, SLVT                      1.68%, 13.42% of the top's cells
======================================= ==========================================================

Flat setup (+2.5 ps) now reads 10.2 ps under the top's sign-off, where the views lean to the
safe side (the flat session drops the lanes' piece of each crossing net), and flat hold
(+1.2 ps) 2.6 ps under it. The partitions keep +1.2 ps (lane) and +8.7 ps (decider) of hold
at FF alone, and their inside paths read the same flat, so they keep no margin for flat
analysis beyond that; the top's last round keeps 5 ps on its own reading for the crossing
paths.

Run 035 is a build in the working tree and no ``make signoff``: the design is signed off
only when one ``make signoff`` from a clean checkout of one commit gives these verdicts at
every level. Reset, scan, idle power and the clock-across-levels figures were not run on
run 035's database.
