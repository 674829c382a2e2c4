039: make signoff of release 1.1 from a clean checkout of 6841c4f
=================================================================

``make signoff`` ran as one command from a fresh clone of commit 6841c4f with an empty
``build/``, beside the locked limits so that sign-off's lock check compared, from 05:07 to
09:33 (15,990 s, 4 h 27 min; exit 0). Apart from two one-thread OpenROAD sessions of a
minute each that wrote DEFs of placed databases for the comparison below, nothing else ran
on the machine. It built the released levels from the released RTL and flow (both partitions at four threads each, their views one session
a corner, the top at eight threads through its timing and electrical ECOs), ran the scan
enable ECO on a copy of each partition and wrote their views and budgets again, signed off
both partitions with ``--record`` beside the top's build, ran the top's ECO (the patched RTL's
synthesis, the ring write's edit, the scan enable's hold repair and the checked route of the
changed nets) and wrote its views, signed off the top with ``--record`` beside the project's
own checks, and ended with flat timing.

A first attempt from a clean clone of fadee17 stopped 65 minutes in, when the released top's
build asked the views' rule for the ECO'd partitions, which a clean build does not have yet
(``No rule to make target 'build/rqd_lane/results/asap7/rqd_lane/eco/6_final.odb'``). The
rehearsal of run 038 had copied the released databases in and so never built the released
top through ``make signoff``. Commit 28d865a names the released partitions' databases in every
make that builds the released views and top, and commit 6841c4f moves the partitions' ECOs
and sign-off runs beside the top's build, which they do not need. 6841c4f is the second.

Timeline (stamps of the run's logs)::

    05:07  partitions from synthesis to GDS, side by side (four threads each)
    06:12  released partitions' views, one session a corner
    06:15  released top, placement to its electrical ECO (eight threads), beside:
             06:15 to 06:59  the partitions' scan enable ECOs, their views and budgets
             06:59 to 07:40  the partitions' sign-off runs, with --record
    08:18  the top's ECO (patched RTL's synthesis, ring write, scan enable, route, merge)
    08:29  the top's views
    08:35  the top's sign-off run (12 threads, to 09:00), beside the project's checks (to 09:20)
    09:20  flat timing in both modes and its self-tests, to 09:33

Verdicts
--------

::

    SIGNOFF PASS rqd_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqd_decider: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqd_top: 31 passed; not applicable: antenna, rebuilt, record

The lock check compared at every level: "0 of 3 locked files are missing or changed". Each
level was judged as its ECO made it (``signoff/NAME_eco.toml``), with ``frozen`` against the
released routed database and ``equiv`` against the synthesised netlist (the top's from the
patched RTL). ``--record`` wrote each level's figures into ``runs/signoff.csv`` of the clone,
which is committed with this record; ``record`` does not apply to a run that writes them.

Released databases
------------------

The released partitions and top rebuilt from the released RTL and flow have the netlists and
DEFs whose checksums ``eco/LEVEL.sha256`` holds (run 036's), and each ECO checked them before
it started. The released top was placed on views written by the current view script (with
``scan_en``'s arcs, which the flow's false path on ``scan_en`` leaves out of every repair); its
placed database gives the same DEF as run 037's, which was placed on the views of run 036,
and its final netlist and DEF equal run 036's. So the released base of release 1.1 is run
036's design, built again from committed files.

The ECOs
--------

Every ECO'd netlist and DEF equals the one of the working builds of runs 037 (partitions) and
038 (top), byte for byte. Sign-off's ``frozen`` check, against the released routed database:

=================== ======= ======= ======= ===== ================= ==========================
level               added   removed resized moved nets routed again what
=================== ======= ======= ======= ===== ================= ==========================
rqd_lane            3       0       0       0     27                port buffer on
                                                                    ``scan_en``, a delay
                                                                    buffer ahead of it, one
                                                                    hold buffer
rqd_decider         1       0       0       0     6                 port buffer on
                                                                    ``scan_en``
rqd_top             5       0       0       0     12                the ring write's OR2x2,
                                                                    four BUFx2 on
                                                                    ``scan_en``'s paths
=================== ======= ======= ======= ===== ================= ==========================

Ports, placement of every other cell, pins, outline and clock tree are unchanged at every
level. The top's ECO printed::

    eco: ring write, before: setup 13.0 ps at SS, hold 3.8 ps at FF
    eco: ring write, take low is _25614_ behind _47020_ (OR5x1_ASAP7_75t_SL), 64 users; link reset low is _00407_
    eco: ring write, new gate at (126.306, 37.530) um, 0.43 um from the take gate, in place of 1 fillers
    eco: scan enable, before: hold -22.6 ps at SS, -15.3 ps at FF, setup 2060.7 ps at SS (shift); 137 misses from scan_en (SS and FF)
    eco: scan enable, after hold repair with new nets estimated: hold 18.7 ps at SS, 5.4 ps at FF, setup 2012.1 ps at SS (shift)
    eco route check 1: 61 markers within (94.4 35.9 129.7 246.1) um, 2 of them on a routed net; 2 nets to route with them next
    eco route check 2: 59 markers within (94.4 33.5 129.7 246.1) um, 0 of them on a routed net; 0 nets to route with them next
    eco merge: wires of 12 nets written, 2 of them nets that the checks added, 2 of those with another length or shape count

(these ECO readings use the flow's own parasitics; the partitions' ECOs read -33.7 ps (lane)
and -17.1 ps (decider) at SS in shift before, and +26.0 and +29.0 ps after with new nets
estimated).

Sign-off's figures
------------------

=============================== ================= ================= =====================
figure                          rqd_lane          rqd_decider       rqd_top
=============================== ================= ================= =====================
setup, SS, func                 +19.7 ps          +27.6 ps          +12.7 ps
hold, FF, func                  +7.9 ps           +8.7 ps           +5.4 ps
hold, SS, func                  +27.6 ps          +29.0 ps          +18.6 ps
setup, SS, shift                +4,878.4 ps       +4,958.4 ps       +2,012.3 ps
hold, SS / FF, shift            +26.9 / +5.8 ps   +18.9 / +3.9 ps   +18.6 / +5.4 ps
clock skew, worst port skew     18.6 ps, 11.0 ps  8.6 ps, 5.0 ps    55.9 ps, 28.1 ps
mean clock arrival, SS          191.7 ps          182.8 ps          481.1 ps
clock slew, TT                  15.6 ps           15.9 ps           41.0 ps (at most 60)
static drop, VDD and VSS        0.36%, 0.37%      0.09%, 0.11%      0.99%, 0.33%
die area (goal, um2)            10,178 (10,200)   5,055 (5,090)     60,103 (60,500)
cells, cell area                26,380, 3,627.3   22,841, 2,918.6   31,834, 4,779.0 um2
wire length                     163,234 um        71,656 um         322,062 um
router violations, DRC, LVS     0, pass, pass     0, pass, pass     0, pass, pass
timed endpoints, exceptions     20,274, 1         10,444, 1         32,277, 7 (13,334
                                                                    excepted endpoints)
mutants killed                  100%              93.3%             96.7%
=============================== ================= ================= =====================

The top's worst port skew (28.1 ps) is in shift at SS against a limit of 500 ps; in func it
is 15.9 ps at FF against 48.5 ps. The static drop summed per rail with a lane under the top
is 1.35% (VDD) and 0.70% (VSS), against 3%.

Own checks
----------

Every check below ran in the same ``make signoff``, on the ECO'd levels, and every self-test
failed on its planted fault.

======================================= ==========================================================
check                                   result
======================================= ==========================================================
four-state reset                        XRESET PASS on the patched RTL and on the synthesised
                                        netlists of the three levels (the top's from the patched
                                        RTL); the self-test (one reset assignment taken out)
                                        fails
scan shift (three ECO'd netlists)       SCAN PASS: chains of 1,928 and 1,928 flops (lane), 1,024
                                        and 1,024 (decider), 2,943, 2,943 and 322 (top's own),
                                        each shifted with 0 errors; SI and SE tied low fail
utilisation, hold buffers, SLVT         lane 53.71%, 0.85%, 3.13%; decider 60.02%, 1.30%,
                                        10.57%; top 1.69% hold buffers, 13.42% SLVT; the area
                                        self-tests fail
tap report                              spread 14.2 / 10.7 / 9.2 ps at SS / TT / FF (estimate);
                                        a moved branch buffer reads 88.2 ps and fails
clock across levels                     tap spread 14.2 / 10.6 / 9.2 ps, core skew 77.6 / 51.2 /
                                        53.2 ps, latest register 561.6 ps at SS (estimates); a
                                        tap 30 ps late and a missing partition fail
idle power                              2.69% of the workload's (estimate); 68.18% with the root
                                        gates held open, which fails
``scan_en`` paths (figure script)       below; the script finds no ``scan_en`` path in func and
                                        fails there
hand-off views                          every view holds setup and hold arcs from ``scan_en`` to
                                        ``clk`` (and the top's to ``ring_clk``); a lane view
                                        without them fails
flat timing                             PASS (sign-off's netlists and SPEF): setup +2.2 ps at
                                        SS, hold +5.4 ps at FF, func and shift;
                                        51,829 endpoints in func, 75,595 in shift,
                                        every net annotated, 0 unclocked; ``scan_en``
                                        hold +41.3 ps SS, +6.3 ps FF; the three
                                        self-tests fail
======================================= ==========================================================

The tap report and the clock-across-levels script read the spread at TT from different
sessions (10.7 and 10.6 ps). The top's own registers spread from 484.0 to 546.0 ps at SS
(62.0 ps).

``scan_en`` in shift
--------------------

The worst path of each clock pair from the figure script (``make figures-scan-enable``), on
each level's final database with the flow's extraction. ``edge`` is how far from the
capturing clock edge at the level's pin ``scan_en`` may change: before the edge for setup,
after it for hold.

============ ======= ================= ========== ======================================
level        corner  check             slack      edge (ps)
============ ======= ================= ========== ======================================
rqd_lane     SS      setup clk         +4,878.4   915.8 before (``u_clear``)
rqd_lane     SS      hold clk          +26.9      150.6 after (``u_state/ladder[546]``)
rqd_lane     FF      hold clk          +5.8       99.2 after
rqd_decider  SS      setup clk         +4,958.4   845.3 before (``u_tables``)
rqd_decider  SS      hold clk          +18.9      150.5 after (``u_intake/entries[52]``)
rqd_decider  FF      hold clk          +3.9       99.0 after
rqd_top      SS      setup clk         +2,137.7   3,346.6 before (``u_lane3/scan_en``)
rqd_top      SS      setup ring_clk    +2,480.2   3,396.8 before (the ring's status node)
rqd_top      SS      hold clk          +28.2      418.2 after (slice 0's entry 13)
rqd_top      SS      hold ring_clk     +2,019.5   no limit (``scan_en`` takes 2.0 ns to
                                                  the ring's registers)
rqd_top      FF      hold clk          +9.3       257.8 after
============ ======= ================= ========== ======================================

The worst setup path of ``scan_en`` in the top's shift mode is from its ``clk`` delay into the
ring's status node (+2,012.3 ps at SS, the figure sign-off gives for shift setup).

Flat timing's worst setup path is ``feed0_valid`` into ``u_gate_control.hold[15]`` (as in runs
036 and 038), and its worst hold path is slice 0's ``held_data[40]`` into
``g_entry[0].word[40]`` at FF, the top's own worst hold path.

Not checked
-----------

The SRAM has only a typical Liberty view, so every timing figure through it, the lanes' views
and every top figure that uses them are estimates. The static drop holds every M9 strap at the
supply; the drop from the chip's bumps is not in it. The views' input setup and hold arcs are
the model's own and were not measured. The kit has no antenna rules, so sign-off's antenna
check does not apply at any level. The 59 markers that the router's own checker reads between
unchanged nets in the top's ECO area (run 038) were left as they are; sign-off's routing check
and DRC deck find none.
