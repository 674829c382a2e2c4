018: rqd_decider through clock tree, routing and GDS
===================================================

The lane's back-end hooks were made generic (``make decider-cts decider-route
decider-final``) and run on the placed decider of run 007 at four threads. The decider has
no SRAM, so the pre-tree step holds no clock pin off the tree.

=============================== ==============
figure (extracted parasitics)   run 018
=============================== ==============
setup WNS, SS, func (ps)        -33.2
hold WNS, FF (ps)               +8.9
insertion delay, mean, SS/TT/FF 149.6 / 110.5 / 88.7 ps
clock skew, SS (ps)             11.8
router violations               0
utilisation, final              61.5%
cells (no taps or fill)         23,450
SLVT share                      19.5%
=============================== ==============

Utilisation, SLVT share and cell count were counted on ``6_final.odb`` with fill, decap and
taps left out. The setup miss is of the same kind as at placement (run 007), in the 20 x 8
products. The decider's own insertion delay is 42 ps below the lane's 191.5 ps at SS, so its
tree must be padded to the common target. Sign-off was not run on the decider.
