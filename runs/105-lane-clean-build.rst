105: rqd_lane and the decider (run 023) from a clean build, repairs before pin access
======================================================================================

From a clean build, the lane's incremental global route after the stock repair crashed in
pin access (OpenROAD signal 11, twice; run 022). Every repair that moves or resizes cells
now runs on a global route of its own ahead of the flow's pin access
(``flow/backend/pre_global_route.tcl``, with ``SKIP_INCREMENTAL_REPAIR=1``): setup with
``scan_en`` held at 0, hold with every input's minimum delay at 0 as in the shift mode,
slew and capacitance, then detailed placement. After the final route only threshold and
pin swaps remain (``post_global_route.tcl``). Both partitions were built with
``make signoff-lane-build`` and ``make signoff-decider-build`` from empty folders, as
``make signoff`` does.

=============================== ============= ============= ============= =============
figure                          lane 104      lane 105      decider 019   decider 023
=============================== ============= ============= ============= =============
setup WNS, SS, after global     +15.4         +18.4         (not kept)    +1.7
route (ps)
setup WNS, SS, func (ps)        +7.1          +11.8         +36.0         +26.9
hold WNS, FF (ps)               +4.8          +3.9          +8.3          +8.5
router violations               0             0             0             0
wire length (um)                (not kept)    163,102       71,949        71,687
insertion, SS mean (ps)         190.5         189.6         185.4         183.9
utilisation                     51.83%        51.91%        59.58%        59.50%
hold buffers, share of area     0.77%         0.81%         1.36%         1.29%
SLVT share                      4.57%         3.59%         9.02%         8.85%
=============================== ============= ============= ============= =============

Slack and insertion come from the flow's final reports at each corner
(``6_func_slow.txt``, ``6_func_fast.txt``; shift mode gives the same hold), utilisation,
hold buffers and SLVT from ``make figures``. The decider's setup was 1.7 ps at global
route and 26.9 ps once extracted.

Sign-off, with ``--record`` (figures in ``runs/signoff.csv``)::

    SIGNOFF PASS rqd_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults, record
    SIGNOFF PASS rqd_decider: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, goals, faults, record

The lane's power at the typical corner with the workload's activity is 40.1 mW, SRAMs
included, and the decider's 4.43 mW. The scan shift check passes on both final netlists
(``make scan-shift``). The lane's hold slack at FF (3.9 ps) is below the 4 to 6 ps by which
flat timing across levels can read worse than a block alone; flat timing at the top shows
whether that margin holds.
