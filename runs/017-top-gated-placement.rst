017: rqd_top placed on the write-gated netlist
=============================================

Run 016 replaced the hold multiplexers of the top's storage by 80 write clock gates. We
synthesised and placed the top again with ``make top-place`` on the same floorplan as run
012 (251.91 um square, placed partition views), with the six root gates still placed in a
row north of the decider and the write gates left to the placer.

=============================== =========== ===========
figure                          run 012     run 017
=============================== =========== ===========
top cells, placed               37,776      25,592
cell area (um2)                 5,089.0     3,950.2
setup WNS, slow (ps)            -3.4        -0.8
setup TNS, slow (ps)            -40.7       -2.9
hold WNS, fast, ideal (ps)      +0.3        +5.5
utilisation outside partitions  31.2%       24.2%
SLVT share                      18.5%       11.9%
=============================== =========== ===========

The worst path now ends at a FIFO word behind its write gate::

  Startpoint: g_lane_path[3].u_slice.channel_pointer[0]$_SDFFE_PN0P_
  Endpoint: g_lane_path[3].u_slice.g_entry[5].word[5]$_DFF_P_
                                -0.8   slack (VIOLATED)

With ideal clocks the gate's delay is not yet in this path, so the tree built on this
netlist must keep the write gates' branches no later than the slice's own registers. The
logic sits north of the decider and along its sides, next to the partitions' pins, and the
south part of the centre column holds little beyond the ring. The clock tree of runs 013 to
015 was not rebuilt on this netlist.
