038: the top's ECO with the scan enable's hold repair and a held route
=======================================================================

Working build on the databases of run 037 (the released partitions and top as rebuilt there,
the partitions after their scan enable ECO and their views written again). ``make eco-top``
ran the top's ECO as committed with this record, and sign-off judged the result with
``signoff/rqd_top_eco.toml`` (all checks, ten threads, without ``--record``). This is not the
release run: ``make signoff`` of a release commit has not been run.

What the ECO does now
---------------------

The top's ECO is one stage of five OpenROAD sessions, each starting from the files of the one
before (``flow/eco.mk``, ``eco-top``):

1. ``eco_ring_write.tcl``: the ring write's edit of run 037 (one OR2x2 between the take gate
   and its 64 users, in filler sites 0.43 um from it); it now only edits, places and names
   the three nets whose pins changed.
2. ``eco_scan_enable_top.tcl``: hold repair of ``scan_en``'s paths in shift with a margin of
   5 ps, every other cell locked; it fails if a hold miss in shift starts elsewhere than
   ``scan_en``. It writes the edited database and a DEF of it, with the changed nets'
   wires taken out.
3. ``eco_route.tcl``, in rounds of two scratch sessions read from that DEF: a route of the
   changed nets with every other routed net held as special wiring, and a check of the
   result by the router's own checker with no net held.
4. ``eco_merge.tcl``: the routed nets' wires written into the edited database through the
   wire encoder (``eco_wires.tcl``); fillers and supplies again.

The hold repair before the edit read -22.6 ps at SS and -15.3 ps at FF in shift (137
endpoints from ``scan_en`` over both corners) and added four BUFx2 cells::

    eco: scan enable, hold9980 (BUFx2_ASAP7_75t_R) drives 1: _28854_/A
    eco: scan enable, hold9979 (BUFx2_ASAP7_75t_R) drives 1: hold9977/A
    eco: scan enable, hold9978 (BUFx2_ASAP7_75t_R) drives 11: g_lane_path\[0\].u_slice.g_entry\[9\].word\[38\]$_DFF_P_/SE, ...
    eco: scan enable, hold9977 (BUFx2_ASAP7_75t_R) drives 1: input230/A
    eco: scan enable, 4 cells added, 10 nets to route again; 0 misses left from scan_en with new nets estimated

Two of them stand between the ``scan_en`` port and its port buffer ``input230``, so every
path from the port is about 30 ps later; one takes 11 ``SE`` pins of slice 0's entry 9 off
the port buffer's net. The fourth, ``hold9980``, is on a func path: the repair's 5 ps margin
also takes the path from ``_04241_`` through ``_28854_`` into slice 2's ``held_data[50]``,
which had +3.8 ps at FF in both modes.

The held route
--------------

Routed alone with every other net held, as the ECO rules for a routed block advise, the ten
changed nets needed three router iterations and ended with no marker of the router's. Sign-off
of that result (the first attempt of this run) passed every check but routing, DRC and
record: its routing check and the DRC deck found one corner-to-corner spacing of 18.2 nm
against 20 nm on M2 (``_00407_``, the link reset's net, beside ``clknet_leaf_23_ring_clk``) and
one on M3 (``net229``, the port buffer's net, beside ``clknet_2_3__leaf_clk_write_15``), each
between a small patch that the router put on a changed net and a held clock net's shape. The
router keeps spacing to held (special) shapes but not the corner spacing rule. A second
attempt that routed the held nets within 0.2 um (356 nets) or 0.05 um (110) of the changed
nets' wires as ordinary nets showed the converse: the router then reported 113 (56) markers
between those nets' released wires and held shapes, mostly end-of-line keep-out, where
sign-off finds none, moved those nets to clear them and left one metal spacing marker that it
could not clear. Both attempts were dropped. ``detailed_route -clean_patches`` kept the same
patches.

The route now goes in rounds. Each round routes the changed nets and the nets added so far
with every other net held, and then checks every net as routed, none held and without
non-default rules (as sign-off reads them), with the router's checker (``drt::check_drc``)
over the routed nets' area and 1 um round it. A net that a marker names beside a routed net
is routed with them in the next round::

    eco route: 32139 nets held, 10 changed nets and 0 more to route
    eco route check 1: 61 markers within (94.4 35.9 129.7 246.1) um, 2 of them on a routed net; 2 nets to route with them next
    eco route: 32137 nets held, 10 changed nets and 2 more to route
    eco route check 2: 59 markers within (94.4 33.5 129.7 246.1) um, 0 of them on a routed net; 0 nets to route with them next
    eco merge: wires of 12 nets written, 2 of them nets that the checks added, 2 of those with another length or shape count

The first check named exactly the two corner spacings that sign-off had found; the second
round routed the two clock nets with the changed nets and the check found none on a routed
net. The 59 other markers lie between unchanged nets in the released wiring (end-of-line
keep-out, corner spacing, metal spacing and minimum width in the router's reading); sign-off's
routing check and the DRC deck find none of them, in the released top (runs 036 and 037) or
here. The checker's area spans the port buffer's net from the north edge down to slice 0.

Sign-off of the patched top
---------------------------

``signoff run signoff/rqd_top_eco.toml -j 10``::

    SIGNOFF FAIL rqd_top (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

``record`` compares with run 036's row of ``runs/signoff.csv`` and fails on the figures that
timing ``scan_en`` in shift changes: 7 exceptions (8 recorded), 13,334 excepted endpoints
(736) and 32,277 timed endpoints (25,978). Every other check passes, with drc, lvs, gatesim,
mutants and faults among them.

=============================== ==========================================================
figure                          patched top
=============================== ==========================================================
frozen                          ports, placement, pins, pin order, outline, clock tree
                                unchanged; cells added 5, removed 0, resized 0, moved 0;
                                nets routed again 12
setup, func                     +12.7 ps SS, +127.0 ps TT, +186.2 ps FF
hold, func                      +18.6 ps SS, +14.4 ps TT, +5.4 ps FF (slice 0's
                                ``held_data[40]`` into ``g_entry[0].word[40]``)
setup, shift                    +2,012.3 ps SS (``scan_en`` into the ring's status node)
hold, shift                     +18.6 ps SS, +5.4 ps FF (the same paths as in func)
electrical                      0 pins over; worst slew 313.9 ps against 320 ps on a
                                ``SE`` pin of slice 2 at SS, as before the ECO
routing, drc, lvs               0 violations; DRC deck 0 judged markers; LVS passes
ir                              VDD 0.99%, VSS 0.33%
clocks                          port skew 12.5 ps (clk, func, SS); clock slew 41.0 ps
wire length                     322,062 um
=============================== ==========================================================

Before the ECO the top read +12.7 ps setup at SS and +3.8 ps hold at FF in func, and missed
hold in shift by 22.8 ps at SS (run 037). The ECO leaves func setup as it was and lifts func
hold at FF to +5.4 ps through ``hold9980``.

Other checks on this build
--------------------------

The top's hand-off views were written again from the patched top (``make handoff-top``), and
then ``make signoff-scan signoff-figures signoff-handoff`` and ``make signoff-flat`` ran on the
ECO'd levels, as ``make signoff`` runs them; every check passed and every self-test failed on
its planted fault (both makes exit 0). The four-state reset check was not run again: its
inputs (the patched RTL and the synthesised netlists) are those of run 037, where it passed.

======================================= ====================================================
check                                   result
======================================= ====================================================
scan shift                              every chain of the three ECO'd netlists traced and
                                        shifted: two of 1,928 flops (lane), two of 1,024
                                        (decider), 2,943, 2,943 and 322 (top's own)
flat timing (sign-off's netlists and    PASS: setup +2.2 ps at SS, hold +5.4 ps at FF, func
SPEF)                                   and shift, 51,829 endpoints in func and 75,595 in
                                        shift, every net annotated; ``scan_en`` +41.3 ps
                                        hold at SS, +6.3 ps at FF
utilisation, hold buffers, SLVT         lane 53.71%, 0.85%, 3.13%; decider 60.02%, 1.30%,
                                        10.57%; top 1.69% hold buffers, 13.42% SLVT
tap report, clock across levels         taps 14.2 / 10.6 / 9.2 ps (SS / TT / FF); core skew
                                        77.6 / 51.2 / 53.2 ps; latest register 561.6 ps at
                                        SS (estimates)
idle power                              2.69% of the workload's (estimate)
``scan_en`` at the top (figure script)  at SS, an edge at least 418.2 ps after a ``clk``
                                        edge and 3,346.6 ps before the next, and 3,396.8 ps
                                        before the next ``ring_clk`` edge; hold slack
                                        +28.2 ps SS, +9.3 ps FF
======================================= ====================================================

Flat setup is 0.3 ps below run 036's (+2.5 ps) on the same path, ``feed0_valid`` into
``u_gate_control.hold[15]``; flat hold rose from +1.2 ps, since the lane's scan enable ECO put
a hold buffer into the lane's thinnest path (run 037). The worst flat hold is now slice 0's
``held_data[40]`` into ``g_entry[0].word[40]`` at FF, the top's own worst hold path.

The later steps of ``make signoff`` from a clean clone
------------------------------------------------------

A fresh clone of commit 63bc8c0 got copies of the working build's released databases (both
partitions, the top and the released partitions' views, run 037's) and nothing else, and then
ran the steps of ``make signoff`` that follow the released base, as its recipe gives them:
``signoff-partition-ecos``, then ``signoff-top-eco`` beside ``signoff-partition-runs``, then
``signoff-top-run`` beside ``signoff-layout-checks``, then ``signoff-flat``. They took 8,091 s
(2 h 15 min; the partitions' ECOs ran one after the other here, beside nothing), every step
exited 0 and no check was listed as failed::

    SIGNOFF PASS rqd_lane: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqd_decider: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqd_top: 30 passed; not applicable: lock, antenna, rebuilt, record

The ECO'd netlists and DEFs of all three levels equal the working build's byte for byte, the
top's route took the same two rounds, and the own checks (reset, scan shift, figures, tap
report, clock across levels, idle power, hand-off, flat timing) gave the figures above, each
self-test failing as planted. ``lock`` had nothing to compare in that clone's location, and
``record`` does not apply to a run with ``--record``. This does not replace the release run:
its released base was copied in, not built.

Not run
-------

``make signoff`` of a release commit from a clean checkout, which names release 1.1. The
partitions' sign-off runs of run 037 and this run's top were made without ``--record``, so
``runs/signoff.csv`` still holds run 036's figures.
