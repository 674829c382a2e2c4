002: rqd_lane outline from the placed area
==========================================

We sized the lane from run 001 so that the final database lands near 54% utilisation
(standard cells, taps and SRAMs over the core). The tree, hold buffers and repair after the
tree still have to come, and we allow 8% of the placed standard-cell area for them:

========================================== ============
term                                       um2
========================================== ============
standard cells after placement (run 001)   3,474
allowance for tree and repair, 8%          278
taps                                       54
six SRAMs, 8.36 x 33.6 um                  1,685
total at the end                           5,491
core at 54%                                10,169
========================================== ============

The width stays at 90.288 um (209 x 0.432 um, on the site and M4 grids), which the SRAM row
needs: six macros and three channels of 13.07 um. The height comes from the area and is
rounded to 2.16 um (8 rows, 45 M4 tracks), giving a die of 90.288 x 116.64 um and a core of
89.424 x 114.48 um (10,237 um2) inside 0.432 um and 1.08 um margins. The final estimate is
then 5,491 / 10,237 = 53.6%.

The SRAM rows stay as in run 001. Each channel keeps 10.9 um of rows between the 1.08 um
halos, and every row segment ends in a tap, so no cell is far from one.

Results
-------

=============================== =========== ===========
figure                          run 001     run 002
=============================== =========== ===========
die (um)                        90.3 x 121.0 90.3 x 116.6
setup WNS, slow (ps)            +1.2        +1.7
setup TNS, slow (ps)            0.0         0.0
hold WNS, fast, ideal (ps)      +0.7        +1.2
utilisation                     49.1%       50.9%
cells (without taps)            25,202      25,215
SLVT share                      1.5%        1.6%
global placement overflow       0.099       0.100
routing congestion estimate     1.12        1.13
=============================== =========== ===========

Repair stops at zero slack, so the register side of the lane is a wall of near-critical
endpoints: 1,543 endpoints lie within 30 ps, 1,476 of them the update entries
(``u_state/entry``) written from the rule result. The worst path is the aggregate forward
select into them::

    Startpoint: u_rmw/aggregate_from_older$_SDFF_PN0_
    Endpoint: u_state/entry[347]$_SDFFE_PN0P_
                                 913.7   data arrival time
                                   1.7   slack (MET)

The placer's congestion estimate stayed above 1.0 (``Routability finished. Reverting to
minimal observed routing congestion, could not reach target.``), so global routing on M2 to
M5 is the next risk. Neither the tree nor routing was run here.
