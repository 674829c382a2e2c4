025: rqd_top with the trunk routed in the timing ECO and the taps checked after the last round
==============================================================================================

Flow at commit e6a8d52 with the ECO changes of this run's commit, on the partitions that
``make signoff`` built from a clean checkout. Changes from run 024:

* the timing ECO (``eco.tcl``) routes the trunk's nets (non-default rule) again together
  with every signal net, so that the trunk gets its own spacing where the signal wires are
  new, as in the first detailed route; in run 024 it kept the trunk's wires, sign-off then
  found 66 spacing markers beside them, and the electrical round routed the whole trunk
  again after the taps had been balanced (``u_lane3``'s tap 20 to 30 ps later);
* the electrical round (``eco_electrical.tcl``) routes again only the trunk's nets whose
  pins' box comes within 5 um of a net that it changed, and evens out the partitions' taps
  on the extracted trunk by whole delay stages where they stand more than
  ``ECO_TAP_SPREAD`` (8 ps) apart and a stage brings them closer;
* the back-end stages run one after another (below).

make signoff
------------

The first ``make signoff`` from a clean checkout (commit b694a20) stopped after 59 minutes
in the lane's final stage: ``lane-backend`` named its three stages as prerequisites, and
under the job server of ``make -j2`` the final stage started beside the router and read
``5_route.odb`` before it had been written (ORD-0007). The decider finished. The stages now
run one after another in sub-makes (commit e6a8d52).

A second ``make signoff`` from a clean checkout of commit e6a8d52 rebuilt both partitions,
their hand-off views, the top's placement and its clock tree in 103 minutes, and was
stopped at the top's global route to leave room for this run in the session. Its
databases were compared with the first attempt's by checksum: the partitions' final
netlists, the lane's hand-off LEF and slow Liberty, and the top's ``placed.odb`` and
``cts.odb`` are the same file for file. This run continued from the first attempt's
partitions (the lane's final stage run alone with ``make lane-final``) through the same
make targets; up to the timing ECO its figures equal run 024's (the ECO's log reads
-19.0 ps setup and -13.9 ps hold before repair, as there). The partitions' sign-off runs
on these databases give the figures of runs 105 and 023 to the tenth of a picosecond.

``make signoff`` now also runs the partitions' sign-off runs beside the top's build, and
the top's on eight threads. That recipe has not been run to its end.

Flow
----

=================================== ========== ========== ==============================
stage (flow's own reports)          setup SS   hold FF    other
=================================== ========== ========== ==============================
detailed route, extracted           -19.0 ps   -13.9 ps   as run 024
timing ECO, extracted               +16.6 ps   +6.4 ps    67 cells, 30,982 nets routed
                                                          again (trunk included); shift
                                                          hold +9.7 ps; 0 violations
electrical ECO, extracted           +16.6 ps   +6.4 ps    1 buffer resized (BUFx2 to
                                                          BUFx3), 9 nets routed again, 7
                                                          of them trunk; 0 violations
=================================== ========== ========== ==============================

The electrical round found the taps 15.2 ps apart at SS with the trunk as the timing ECO
had routed it; its stage (the mean delay of the buffers right ahead of the taps, 48.0 ps)
could bring them no closer, so it left them. The setup lost in run 024's electrical round
(+19.2 to +2.8 ps) is not lost here.

Sign-off and figures
--------------------

``signoff run signoff/rqd_top.toml --record`` on the electrical round's database, run in
full with the two markers below listed in ``signoff/pending``::

    SIGNOFF OPEN rqd_top (not signed off): 27 passed; open: routing; not applicable: lock, frozen, antenna, rebuilt, faults, record

with setup +16.6 ps at SS, hold +6.4 ps at FF, DRC and LVS passing. A first run on the
same database, stopped in its DRC for the attempt below, had given the same items. The
routing check found two M6 spacing markers, between ``clk_root`` and
``decider_clk`` and between ``clk_trunk_u_lane2`` and ``u_lane_gate2.gated_clk``, all four
trunk nets under the non-default rule. The router of the electrical round had reported no
violation. Setup, hold, electrical, IR, LVS, DRC, macros and every clock item passed.

Routing those four nets again together (``make top-eco-nets``, the script run from a
working copy) ended with no router violation, but ``u_lane3``'s tap came 47 ps earlier
(261.2 against 308.2 ps at SS in the flow's report) and hold at FF fell to -0.1 ps. The
cause was not found in the session. That database was set aside, and the electrical
round's database is run 025's final one, with the two markers listed in
``signoff/pending``.

Own figures on the final database (``make top-tap-report``, ``make figures-clock`` at each
corner, ``make figures``, ``make figures-power``, ``make scan-shift``; estimates):

=============================== ========== ========== ==========
figure                          SS         TT         FF
=============================== ========== ========== ==========
partition tap spread (ps)       16.6       12.3       10.1
core skew, all levels (ps)      85.6       69.3       61.6
latest register (ps)            543.0      406.0      326.5
=============================== ========== ========== ==========

Hold buffers take 3.10% of the top's cell area (2,028 buffers), SLVT cells 12.14% of
31,950, idle power 2.88% of the chip's standard-cell power with the workload's. The scan
shift check passes on the final netlists of all three levels, the four-state reset check
on the synthesised netlists, and every self-test fails on its planted fault as it must.

Flat timing across both levels (``make flat-timing``, each level's sign-off netlist and
extracted parasitics, one session a corner and mode): setup +11.8 ps at SS, hold +3.9 ps at
FF in func and shift, 51,797 endpoints, every loaded net annotated (FLAT TIMING PASS); its
self-test failed as it must.
