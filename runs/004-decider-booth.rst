004: rqd_decider with Booth multipliers
=======================================

Yosys maps a plain ``*`` to an array multiplier when ABC and the adder map are off, and the
score products of run 003 were 33 cells deep. We synthesised the decider once more with
``SYNTH_ARGS = -noabc -booth`` (variant ``booth``, on the outline of run 005), everything
else unchanged.

=============================== =========== ===========
figure                          run 005     run 004
                                (plain)     (Booth)
=============================== =========== ===========
synthesis area (um2)            3,221       3,437
setup WNS, slow (ps)            -225.3      -224.9
products, worst (ps)            -161.2      -207.3
setup TNS, slow (ps)            -18,990.8   -19,545.9
utilisation                     56.4%       59.1%
cells (without taps)            31,166      33,139
=============================== =========== ===========

Booth encoding made the products 46 ps slower and the block 7% larger, so we kept the plain
mapping. The products need a register inside them, as run 003 says.
