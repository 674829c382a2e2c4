007: rqd_decider with a fifth stage and two candidates
=====================================================

Run 005 missed by 225 ps on two path groups, the lookup stage (buffer select, queue code,
fill lookup and the 8 x 8 edge product in one cycle) and the 20 x 18-bit score product.
We gave the decider one more stage and split the product as
size x (edge x fill - adverse x 256) = (size x fill) x edge - (size x adverse) x 256,
so the stages now hold the lookups, two 20 x 8 products, a 28 x 8 product with the
subtract, the best candidate, and the action. The action moves from F+12 to F+13, 14 edges
from feed to action against the limit of 15.

The first synthesis counts were far above the plan: 29,062 cells for a lane, 27,321 for the
decider with four candidates, and about 34,600 for the top's own logic (all with buffers).
The plan sets ``CANDIDATES`` from the first synthesis to bring the total nearest 112,000, and
every count is above it, so we set it to 2, its lowest accepted value. The decider then
synthesised to 20,652 cells (2,524 um2), and we sized its outline for 60% at the end:
47.52 x 105.84 um (110 sites by 49 rows), core 46.66 x 103.68 um (4,837 um2).

=============================== ============= ==============
figure                          run 005       run 007
=============================== ============= ==============
candidates                      4             2
die (um)                        60.0 x 114.5  47.5 x 105.8
setup WNS, slow (ps)            -225.3        -29.2
setup TNS, slow (ps)            -18,990.8     -255.5
hold WNS, fast, ideal (ps)      +10.1         +12.7
utilisation                     56.4%         59.2%
cells (without taps)            31,166        22,209
SLVT share                      15.5%         11.6%
=============================== ============= ==============

The worst paths now end in the 20 x 8 products of stage F+10::

  Startpoint: u_evaluate/adverse_value[18]$_DFF_P_
  Endpoint: u_score/adverse_product[0][26]$_DFF_P_
                               -29.2   slack (VIOLATED)
  Startpoint: u_evaluate/size[0]$_DFF_P_
  Endpoint: u_score/fill_product[0][82]$_DFF_P_
                               -25.7   slack (VIOLATED)

This is within the 5% of the period (-48 ps) that placement is held to, with repair after
the clock tree still to come. Utilisation at placement is 59.2%, so the tree and hold
buffers will take the final figure somewhat above 60%. The clock tree and routing were not
run.
