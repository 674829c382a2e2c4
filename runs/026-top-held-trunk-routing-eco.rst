026: rqd_top with the trunk held while named nets are routed again
===================================================================

Flow at commit 885a9dc: a routing ECO (``eco_nets.tcl``) that routes named nets again while
every other trunk net (non-default rule) is held (``route_hold.tcl``), run in two rounds as
the last stage of ``top-backend`` (``make top-eco-rounds``), on run 025's final database
(after its electrical round). The rounds were run as ``make top-eco-nets ECO_NETS=...``,
one after the other, on a copy of that database; the first round's script was commit
5aefc2b's, which differs from 885a9dc's only in comments and one log message.

Why the trunk is held
---------------------

Run 025's final database had two M6 spacing markers that sign-off's routing check found
and the router of the electrical round had not reported: ``clk_root`` beside
``decider_clk``, and ``clk_trunk_u_lane2`` beside ``u_lane_gate2.gated_clk``, each pair
160 nm wires on neighbouring tracks, 32 nm apart (the layer's table asks 72 nm for wires
over 33 nm wide). Routing those four nets again with nothing held had cleared them, but
the router also rewired seven other trunk nets (a DEF comparison of the two databases
names eleven changed nets, nine of them trunk); ``u_lane_gate3.gated_clk`` lost a 15 um
stretch of M6 to M4 and ``u_lane3``'s tap moved 47 ps. The router moves its neighbours'
wires whatever their wire type.

``route_hold.tcl`` reads each held net's wire through the wire decoder, creates the same
shapes as special wiring of that net (patches from a DEF of the block, which the Tcl
binding cannot give), detaches the wire and its route guides, and marks the net special;
after the router it removes the special wiring and attaches the same wire and guides again.
A round trip over all 14 trunk nets of run 025's database gave back every shape and guide
unchanged (checked shape by shape in a script run by hand).

The router's own check (``drt::check_drc``) over the die of run 025's database reports 161
markers, none of them the two M6 markers that sign-off found, and among them "Rect Only"
markers on trunk jogs that sign-off does not report. So that check cannot pick the nets;
they come from sign-off's routing report.

Tries
-----

================================ ========= ========= ============ ==============================
round (nets routed again)        setup SS  hold FF   tap spread   result
                                                     SS/TT/FF
================================ ========= ========= ============ ==============================
``u_lane_gate3.gated_clk`` alone not read  not read  17.6 / 13.2  held trunk test: only that net
(a "Rect Only" marker; 4                             / 10.9 ps    changed in the database
threads)
``decider_clk``,                 +16.6 ps  +6.4 ps   16.9 / 12.7  sign-off: routing fails on one
``u_lane_gate2.gated_clk``                           / 10.4 ps    M3 corner-spacing marker,
(4 threads, commit 5aefc2b)                                       ``clk_root`` and ``net8318``;
                                                                  both M6 markers gone; DRC, LVS
                                                                  and the rest pass
``decider_clk``,                 +16.6 ps  +6.4 ps   18.0 / 13.4  not signed off (the first
``clk_trunk_u_lane2``                                / 10.9 ps    pair's spread is smaller)
(4 threads)
first pair, with the router's    +16.6 ps  +6.3 ps   16.4 / 12.3  sign-off: routing and LVS fail
check over the die before and                        / 10.0 ps    (8 shorts against ``clk_root``,
after the round in one session                                    ``decider_clk`` left beside it);
(8 threads, commit 7a12bcd)                                       the check after the round, in
                                                                  the same session, saw none
first pair again (8 threads,     not read  not read  not read     the same 18 nets changed as with
commit 5aefc2b)                                                   4 threads
then ``net8318`` (8 threads)     +16.6 ps  +6.3 ps   17.8 / 13.3  five signal nets changed, no
                                                     / 10.8 ps    trunk net; this run's final
                                                                  database
================================ ========= ========= ============ ==============================

Setup and hold are the flow's final reports with extracted parasitics (func mode); shift
hold is +9.7 ps in the final database. The tap figures are ``make top-tap-report`` on each
database (estimates). In the try with the router's check, the check before the hold left
the router with the trunk as it stood before the hold: it laid signal wires over
``clk_root``'s held shapes near the root buffer (ten shorts in the router's check from a new
session), and the same check after the round reported none of them. That check was taken
out again (commit 885a9dc).

Held shapes are not kept to every rule by the router: the first pair's round moved
``net8318`` into a corner-spacing marker against ``clk_root``'s M3 stub (9 by 8 nm at the
corner), which a check in a new session shows and the router did not report. The second
round, on that net alone, mended it.

Sign-off and figures
--------------------

``signoff run signoff/rqd_top.toml --record`` on the final database, with the row of run
025's two markers taken out of ``signoff/pending`` (a first full run had failed only on
that row, "nothing fails under the pending row", and was stopped in its DRC)::

    SIGNOFF PASS rqd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

with setup +16.6 ps at SS, hold +6.3 ps at FF, and the routing check, DRC (2,600 s on seven
threads), LVS, IR, macros and every clock item passing. All three levels now give SIGNOFF
PASS; ``signoff/pending`` is empty.

Own figures on the final database (``make top-tap-report``, ``make figures-clock`` at each
corner; estimates):

=============================== ========== ========== ==========
figure                          SS         TT         FF
=============================== ========== ========== ==========
partition tap spread (ps)       17.8       13.3       10.8
core skew, all levels (ps)      85.5       68.8       61.6
latest register (ps)            543.0      406.0      326.9
=============================== ========== ========== ==========

Flat timing across both levels (``make flat-timing`` on the sign-off outputs): setup
+11.8 ps at SS, hold +3.9 ps at FF in func and shift, 51,797 endpoints, every loaded net
annotated (FLAT TIMING PASS); its self-test failed on both planted faults as it must.
``make figures`` on the final database: hold buffers 3.10% of the cell area (2,028
buffers), SLVT 12.14% of 31,950 cells, as in run 025; the scan shift check passes on the
final netlist (``make scan-shift LEVEL=rqd_top``).

make signoff from a clean checkout
----------------------------------

``make signoff`` from a fresh clone of commit 7806f1c, with ``build/`` empty, started at
01:16 and ran every stage as one command: the partitions' placement and back end (lane to
02:19, decider to 01:54, side by side), their hand-off views and budgets, the top's
placement (02:30) and back end (05:07: clock tree, routing, timing and electrical ECO),
the partitions' sign-off runs beside the top's build, the top's hand-off views, the top's
sign-off run on eight threads (05:11 to 05:51) and the project's own checks. Results:

* ``rqd_lane``: SIGNOFF PASS (26 passed), setup +11.8 ps, hold +3.9 ps, as run 105;
* ``rqd_decider``: SIGNOFF PASS (25 passed), setup +26.9 ps, hold +8.5 ps, as run 023;
* ``rqd_top``: SIGNOFF OPEN (27 passed; open: routing, the two listed M6 markers), setup
  +16.6 ps, hold +6.4 ps. Its final DEF and netlist are the same files as run 025's
  (checksums), so the routing ECO rounds of this run, run on a copy of run 025's database,
  start from what the committed flow makes.

It ended at 06:47 with exit status 0 (5 h 32 min). Its own checks on those databases:
four-state reset PASS on the RTL and the netlists; scan shift PASS on all three final
netlists; utilisation 51.91% (lane) and 59.50% (decider); hold buffers 0.81%, 1.29% and
3.10%; SLVT 3.59%, 8.85% and 12.14%; tap spread 16.6 / 12.3 / 10.1 ps and core skew 85.6 /
69.3 / 61.6 ps at SS / TT / FF, latest register 543.0 ps at SS, idle power 2.88%
(estimates); flat timing PASS, setup +11.8 ps at SS and hold +3.9 ps at FF, 51,797
endpoints. Every self-test failed on its planted fault as it must. These are run 025's
figures to the tenth of a picosecond.
