019: rqd_decider with carry-save products, signed off
====================================================

Run 018 missed by 33.2 ps after routing, in the 20 x 8 products of stage F+10::

  Startpoint: u_evaluate/adverse_value[19]$_DFF_P_
  Endpoint: u_score/adverse_product[0][26]$_DFF_P_
                               -33.2   slack (VIOLATED)

Yosys maps a plain ``*`` to a chain of eight adders, and ABC turns each of them into a
ripple of majority cells, so the path was 30 cells deep. The products now come from
``rqd_decider_multiply``, which reduces the eight partial products to two rows with four
levels of carry-save adders and adds them once. The 28 x 8 product of stage F+11 is left as
it was, since it passed by 30 ps in run 018. The function checks pass at all three levels
with the new module (lock, design, bench, coverage, mutants).

The back end is that of run 018, with one addition: after the tree, buffers go in between
the clock pin and the tree's root until the mean insertion delay at SS reaches the common
target of 190 ps (``flow/backend/clock_padding.tcl``)::

  [INFO FLW-0934] clock: pad buffer 0, mean insertion at SS 169.7 -> 178.5 ps
  [INFO FLW-0934] clock: pad buffer 1, mean insertion at SS 178.5 -> 200.8 ps

============================== ==================== =====================
figure                         run 018              run 019
============================== ==================== =====================
synthesis area (um2)           2,524                2,551
setup WNS, SS, placed (ps)     -29.2                -4.7
setup WNS, SS, after tree (ps) -45.2                -1.1
setup WNS, SS, routed (ps)     -33.2                +33.1
hold WNS, FF, routed (ps)      +8.9                 +9.1
insertion, SS / TT / FF (ps)   149.6 / 110.5 / 88.7 183.1 / 137.0 / 111.0
clock skew, SS (ps)            11.8                 11.2
hold buffers, share of area    1.27%                1.34%
============================== ==================== =====================

The worst routed path now ends in the score stage (``u_score/score[25]``, +33.1 ps). The
insertion figures are the mean of early and late arrival at every register, from the
final report of each corner.

``signoff run signoff/rqd_decider.toml`` first failed only on the pending row of run 018's
slack miss, which no longer failed, and on the missing record. With the row removed,
``--record`` gave::

    SIGNOFF PASS rqd_decider: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, goals, faults, record

Its power figure is 4.45 mW at the typical corner with the workload's activity.

The utilisation script then gave 60.34% against the 60% limit, so the decider's outline
grew by four rows to 47.52 x 106.92 um (core 4,887.7 um2), and the decider was placed and
routed again with the flow-mode ``scan_en`` false path of run 104. That second pass is the
one signed off and recorded:

=============================== ===============
figure                          second pass
=============================== ===============
setup WNS, SS, routed (ps)      +36.0
hold WNS, FF, routed (ps)       +8.3
insertion, SS / TT / FF (ps)    185.4 / 138.7 / 112.3
utilisation                     59.58%
hold buffers, share of area     1.36%
SLVT share                      9.02%
=============================== ===============

    SIGNOFF PASS rqd_decider: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, goals, faults, record
