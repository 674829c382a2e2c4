024: rqd_top on the partitions of runs 105 and 023, with chains by clock group, taps from measured trees and a two-round ECO
===========================================================================================================================

The top was built with ``make top-place``, ``make top-cts``, ``make top-route top-final``
and ``make top-eco`` on the hand-off views of the lane (run 105) and the decider (run
023), both rebuilt from a clean build, then with the electrical ECO round that
``make top-eco-electrical`` now runs. Changes from run 021:

* scan chains take the registers of one clock net in a row (``scan.tcl``, 82 groups on
  ``clk``), so that shift paths cross between clock branches only from group to group;
* the clock tree's last step aligns the partitions' taps with each partition's tree as
  measured on its routed database (lane 176.2 ps, decider 190.4 ps at SS), with the taps'
  placement estimate scaled by 0.86 (extracted against estimated arrival at a lane's tap in
  run 021);
* the partitions' hand-off LEFs carry the supply pieces, and the top is built on them (the
  grid came out the same as without them);
* the timing ECO locks unchanged cells while it legalises, and counts the nets that gained
  or lost a pin; an electrical round follows it.

Flow
----

=================================== ========== ========== ============
stage (flow's own reports)          setup SS   hold FF    other
=================================== ========== ========== ============
clock tree, after repair (estimate) +13.9 ps   +5.1 ps    write gates' check -215.7 ps before repair
global route (estimate)             +14.9 ps   -27.8 ps   TNS -58.6 ps (run 021: -4691 ps); 0 overflow
detailed route, extracted           -19.0 ps   -13.9 ps   0 router violations, 288,894 um
timing ECO, extracted               +19.2 ps   +6.0 ps    67 cells changed, every signal net routed again
electrical ECO, extracted           +2.8 ps    +6.0 ps    1 buffer resized, 16 nets routed again
=================================== ========== ========== ============

Shift-mode hold after the last round is +9.7 ps at FF. Before the ECO the setup miss was a
slice's read pointer through a BUFx5 driving 76 loads (slew 362 ps), and the hold misses
two word-to-word shift paths at the boundary of two write gates' groups (71 ps of clock
apart at FF).

On the routed database the partitions' registers came 27 ps after the top's (489.4
against 462.3 ps, mean at SS): the scaled estimate over-corrected. The timing ECO put one
buffer ahead of each of the top's three taps (top 482.0, partitions 497.3 ps) and two
ahead of the earliest partition taps (spread 14.9 to 12.3 ps); the write gates' check
stayed positive (25.9 to 23.1 ps).

ECO attempts
------------

Routing only the nets of changed cells, and of the cells beside them, did not work. On run
021's database and on this one the router stopped at a pin of an untouched cell without an
access point (DRT-1231: a word register's SE, SI or D pin, whose net and neighbours had
not changed), once per run of the router; run again with that net's wires removed, it left
380 (run 021's database) and 1,472 (this run) shorts and spacing markers that it could not
clear in 64 iterations. That database was set aside. The timing ECO now routes every
signal net again on its guides and keeps the clock nets of unchanged cells.

``signoff run signoff/rqd_top.toml`` on the timing ECO's database passed every check but
three: slew at one pin (``_47183_/A``, 353.2 ps against 320, a 53 um net behind a
``BUFx2``), 66 router markers on M6 and M7 between the trunk's wires (non-default rule,
twice the spacing), which the ECO had kept, and signal wires that it had routed beside
them, and the pending rows of run 021 that no longer failed. The electrical round
(``eco_electrical.tcl``) resizes the driver of each pin over the slew limit on the
extracted database (``BUFx2`` to ``BUFx3``, 298.8 ps) and routes the trunk's nets again
under their own rule; the router ended with no violation. ``repair_design`` found nothing
there, since it sees no parasitics from a SPEF (EST-0027). The trunk's new wires cost
16.4 ps of setup at SS.

Sign-off and figures
--------------------

``signoff run signoff/rqd_top.toml --record`` on the final database (after the electrical
round)::

    SIGNOFF PASS rqd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +2.8 ps at SS, hold +6.0 ps at FF, static drop 0.41%, 0 router violations and
DRC, LVS, macros (the hand-off LEFs with their supply pieces) and every clock item passing.

Own figures on the final database (``make top-tap-report``, ``make figures-clock``,
``make figures``, ``make figures-power``; estimates):

=============================== ========== ========== ==========
figure                          SS         TT         FF
=============================== ========== ========== ==========
partition tap spread (ps)       34.6       24.2       19.5
  before the electrical round   16.2       11.3       8.4
core skew, all levels (ps)      101.2      68.8       61.7
  before the electrical round   85.6       68.8       61.7
latest register (ps)            558.9      406.4      328.0
=============================== ========== ========== ==========

Hold buffers take 3.10% of the top's cell area (2,028 buffers; 9.48% in run 021), SLVT
cells 12.14% of 31,950, idle power 2.88% of the chip's standard-cell power with the
workload's. The scan shift check passes on the top's final netlist. The tap spread and core
skew miss at SS because the electrical round routed the trunk's nets again and
``u_lane3``'s tap came 20 to 30 ps later; evening the taps out after that round is not yet
done.

Flat timing across both levels (``make flat-timing``, each level's sign-off netlist and
extracted parasitics, one session a corner and mode): setup +4.0 ps at SS, hold +3.9 ps at
FF in func and shift, 51,797 endpoints, every loaded net annotated (FLAT TIMING PASS). The
flat timing check's self-test fails, as it must, without the fast corner's parasitics and with one register's clock pin left open.
