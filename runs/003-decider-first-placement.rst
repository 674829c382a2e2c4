003: first placement of rqd_decider
===================================

The first pass of ``rqd_decider`` (``CANDIDATES`` = 4) to detailed placement, on the
planned 49.68 x 105.84 um outline, with the same settings, budgets and checks as the lane
(run 001). Updates enter on the west edge, actions and configuration on the east edge.

=============================== ===========
figure                          value
=============================== ===========
setup WNS, slow (ps)            -183.1
setup TNS, slow (ps)            -12,501.4
hold WNS, fast, ideal (ps)      +9.7
core area (um2)                 5,061.2
standard cells (um2)            3,690.3
utilisation                     73.5%
cells (without taps)            30,835
LVT / RVT / SLVT                13,268 / 12,826 / 4,741 (15.4%)
scan flops, two chains          1,913 (957 and 956)
=============================== ===========

Synthesis gave 27,321 cells and 3,221 um2, against an estimate of 22,000 cells. The score
products alone take 10,503 cells.

Failing paths
-------------

Every failing endpoint falls into two groups:

========================================= =========== ==========
from -> to                                endpoints   worst (ps)
========================================= =========== ==========
``u_intake/waiting`` -> ``u_evaluate/*_unit``   68    -183.1
``u_evaluate/size`` -> ``u_score/*_product``    75    -114.7
========================================= =========== ==========

The first runs from the buffer select in the intake through the queue code, the fill table
lookup and the 8 x 8 edge product into the unit registers, all in one cycle::

    u_intake/waiting$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)               64.9
    u_evaluate/u_ahead_code/_90_/Y (OR5x2_ASAP7_75t_SL)               331.1
    u_evaluate/u_our_unit/_1811_/Y (OR4x2_ASAP7_75t_SL)               617.9
    u_evaluate/u_our_unit/_3015_/Y (OAI22x1_ASAP7_75t_SL)            1054.1
                                                                     1087.5   data arrival time
                                                                     -183.1   slack (VIOLATED)

The second is the 21 x 18 signed product of size and unit, 33 cells deep::

    u_evaluate/size[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)                 72.7
    u_score/_19587_/Y (XNOR2x1_ASAP7_75t_SL)                         1064.2
                                                                     -161.2   slack (VIOLATED)

(that line is from run 005). Repair already spent SLVT and buffers on both, so neither is a
matter of placement. Each needs a register inside it in the RTL: the select, code and table
lookup ahead of the edge product, and the product split into partial products that the
select stage adds. Run 004 tried a Booth multiplier instead.
