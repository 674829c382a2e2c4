040: the tap spread over every tap, and the new resets checks on release 1.1
============================================================================

The tap report and the clock-across-levels script took the 20 ps tap spread over the five
partition taps only. The requirements' H-tree has a tap at each partition and the top
logic's taps as well, and ours has three of those (``clk_tap_top``, ``clk_tap_write`` and
``clk_tap_free``). Both scripts now take the spread over all eight taps (commit d390900).
In the same commit the resets run checks every field of the first actions after each core
reset against empty tables, the testbench holds its resets for the new least length of
16 ns, and the four-state reset check holds both resets for 16 ns and wants every control
output known from E0 and RE0 (commits f911051 and 1b620c9).

``make signoff`` ran from a fresh clone of 9a627c9 with an empty ``build/`` and the locked
limits beside it, from 17:45 to 22:17 (4 h 32 min), and exited 0 with no check listed as failed. At 19:14 the clone's checkout was moved to d390900,
before the partitions' sign-off runs, the top's ECO and every own check. The steps that had
run by then (both partitions to GDS, their released views, the top's placement and the
partitions' scan enable ECOs) use no file that differs between the two commits. So this is
release 1.1's design built from committed files and judged with the new checks. It is not a
release run.

Released databases
------------------

Each rebuilt released level has the netlist and DEF whose checksums ``eco/`` holds::

    rqd_lane     6_final.v: OK   6_final.def: OK
    rqd_decider  6_final.v: OK   6_final.def: OK
    rqd_top      6_final.v: OK   6_final.def: OK

The ECOs printed the lines of run 039 (ring write, scan enable with 137 misses before and
none after, the same four buffers) and their sign-off figures equal run 039's.

Tap spread over every tap
-------------------------

The tap report on the released top's final database with its SPEF, one corner a session
(and the same figures on the ECO'd top in the own checks, whose clock tree the ECO leaves as
it is)::

    tap                 arrival     to add   own tree difference
    u_decider             341.0      174.8      189.1      +14.3
    u_lane0               354.1      161.7      177.1      +15.4
    u_lane1               347.9      167.9      177.1       +9.2
    u_lane2               350.7      165.1      177.1      +12.0
    u_lane3               340.0      175.8      177.1       +1.3
    clk_tap_top           292.2                 512.0 (mean of its tree)
    clk_tap_write         176.9                 517.9 (mean of its tree)
    clk_tap_free          295.3                 506.6 (mean of its tree)

    tap spread 177.2 ps over 8 taps (limit 20 ps)
    top registers on clk: 5890, insertion delay 484.0 to 546.0 ps, mean 515.8 ps, skew 62.0 ps

==================== ======== ======== ========
spread               SS       TT       FF
==================== ======== ======== ========
partition taps       14.2     10.7     9.2
every tap            177.2    124.5    95.2
==================== ======== ======== ========

(the partition taps' row from run 039, on the same databases). The gated and free taps lead
the partitions' by 45 to 62 ps at SS, and the write gates' tap by 163 to 177 ps. The words
behind the write gates need the deepest tree of the top (tap, tree to the 80 gates, gate,
tree to the words), and the flow puts delay ahead of the other two taps to bring their
registers to the same mean. Below its tap the write gates' tree averages 341 ps at SS. A
delay that takes that tap to 334.1 ps, the least arrival within 20 ps of ``u_lane0``, would
put its words near 675 ps on average, past the 595 ps insertion limit, which the top's
latest register now meets at 546.0 ps. No ECO on this tree meets both, so none was made. A
chain of delay buffers behind each of the top logic's three tap buffers was written and set
aside before it ran, once the write gates' tap was measured. The target is listed as missed
in ``signoff/pending`` (``figures:tap_spread``), with which both scripts report it as OPEN;
without the row both fail on it.

The specification's sentence on the two levels' mean arrivals now gives what the timing ECO
measures. In the released top's build it printed::

    [INFO FLW-0976] eco: clock, top registers at 490.7 ps, partitions' at 504.0 ps (SS, mean)
    [INFO FLW-0977] eco: clock, 1 buffers ahead of each of 3 taps; top registers at 510.4 ps,
    partitions' at 508.0 ps; write gates' check 29.0 ps before 45.9 ps after

On the final database the top's registers average 515.8 ps at SS and each partition's
registers come 1.3 to 15.4 ps later (the tap report's difference column); at FF they come
3.8 to 13.0 ps earlier. A lane's registers at 354.1 + 191.7 ps mix two bases: 191.7 ps is
sign-off's mean arrival inside the lane with the port's driving cell, where the tap report
counts the lane's own tree from its pin (177.1 ps).

Verdicts
--------

::

    SIGNOFF PASS rqd_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqd_decider: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqd_top: 31 passed; not applicable: antenna, rebuilt, record

Setup, hold, skew, drop and area equal run 039's at every level. With the new bench the
decider's mutants rose from 93.3% to 96.7% caught; its survivors are 6 and 98, and the
top's (ECO configuration) 22, 91, 99 and 103, as the testbench's list of survivors gives them.

Resets run
----------

Before, the quotes that the resets run judged after a core reset never read the entry that
the last write before the reset had set, so a decider that wrote it again after the reset
passed. The bench now writes the bid side's adverse cost at relative position 2 (address
0x12, 77) just before each checked core reset, and the first four actions after it must
equal, field by field, what the reference model decides with every table at 0. Sign-off's
mutant bench of this run, run with ``+test=resets``:

=================================== ========== ==================================================
bench and mutant                    BENCH FAIL first failure
=================================== ========== ==================================================
decider, no mutant                  0          (BENCH PASS)
decider 99, ``cfg_write`` resets 1  21         first action 0 after a core reset ... score
                                               -13798400 ..., expected ... score 0 ... with every
                                               table at 0
top (ECO configuration), no mutant  0          (BENCH PASS)
top 24, ``cfg_write`` inverted      21         the penalty reads 028014 at the first lookup after
                                               core reset 0, expected 0
=================================== ========== ==================================================

Top mutant 24 is the old list's 23, renumbered by the draw. In the top's ECO configuration
the ring write's probe catches it before the new check runs; in the released configuration
(``signoff/rqd_top.toml``, not part of ``make signoff``) it survived before the change and is
caught after it.

Own checks
----------

======================================= ==========================================================
check                                   result
======================================= ==========================================================
four-state reset, 16 ns                 XRESET PASS on the patched RTL and on the netlists, every
                                        control output known from E0 and RE0; the self-test's
                                        design without ``resync_wait``'s reset and its 10 ns reset
                                        (one ``ring_clk`` edge, ``ring_out_valid`` X at RE0) fail
scan shift                              SCAN PASS on the three ECO'd netlists; SI and SE tied low
                                        fail
tap report                              OPEN at SS, TT and FF (177.2 / 124.5 / 95.2 ps, listed);
                                        the moved branch buffer (267.5 ps) and the released top
                                        without the row (177.2 ps) fail
clock across levels                     tap spread OPEN (177.2 / 124.5 / 95.3 ps), core skew
                                        77.6 / 51.2 / 53.2 ps, latest register 561.6 ps at SS;
                                        the released top's report and a lane tap 30 ps late
                                        (207.2 ps) fail, the top's taps at the partitions' mean
                                        pass the spread (14.2 ps), a missing partition fails
utilisation, hold buffers, SLVT, power  as in run 039 (idle power 2.69%; 68.18% with the root
                                        gates open, which fails)
``scan_en`` paths, hand-off views       as in run 039; func gives no ``scan_en`` path and fails,
                                        a lane view without the arcs fails
flat timing                             PASS: setup +2.2 ps at SS, hold +5.4 ps at FF, func and
                                        shift, 51,829 / 75,595 endpoints, every net annotated;
                                        ``scan_en`` hold +41.3 ps SS, +6.3 ps FF; the three
                                        self-tests fail
======================================= ==========================================================

Not run in this record: a ``make signoff`` of one commit from start to end, since the design
is that of release 1.1 and no layout changed.
