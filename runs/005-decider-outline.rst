005: rqd_decider outline from the placed area
=============================================

Run 003 placed the decider at 73.5%, far above the 60% that the final database must show.
We sized the core from its placed area, as for the lane (run 002):

========================================== ============
term                                       um2
========================================== ============
standard cells after placement (run 003)   3,690
allowance for tree and repair, 8%          295
taps                                       36
total at the end                           4,021
core at 60%                                6,702
========================================== ============

The die is 60.048 x 114.48 um (139 sites of 0.432 um by 53 steps of 2.16 um), and the core
59.184 x 112.32 um (6,648 um2). The placed area of run 003 still holds repair on paths that
miss by up to 183 ps, so this outline is to be taken again once the RTL closes them. The
decider sits in the centre column between the west and east lanes, so its width counts
twice in the die: 90.3 + 12 + 60.0 + 12 + 90.3 um is 264.6 um for the die's width.

=============================== =========== ===========
figure                          run 003     run 005
=============================== =========== ===========
die (um)                        49.7 x 105.8 60.0 x 114.5
setup WNS, slow (ps)            -183.1      -225.3
setup TNS, slow (ps)            -12,501.4   -18,990.8
hold WNS, fast, ideal (ps)      +9.7        +10.1
utilisation                     73.5%       56.4%
cells (without taps)            30,835      31,166
SLVT share                      15.4%       15.5%
global placement overflow       0.099       0.099
=============================== =========== ===========

The same two path groups fail, by 40 ps more than in run 003 with the wider spread of the
cells. The RTL is unchanged between the runs, so the two figures show how far placement
alone moves these paths.

============================================ =========== ==========
from -> to                                   endpoints   worst (ps)
============================================ =========== ==========
``u_intake/waiting`` -> ``u_evaluate/candidate_unit``  57   -225.3
``u_intake/waiting`` -> ``u_evaluate/our_unit``        14   -217.8
``u_evaluate/size`` -> ``u_score/candidate_product``   76   -161.2
``u_evaluate/size`` -> ``u_score/our_product``         17   -143.6
============================================ =========== ==========
