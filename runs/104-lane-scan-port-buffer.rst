104: rqd_lane with a buffered scan output and a quiet scan enable
================================================================

Run 103 left one miss, ``scan_out[0]`` on a net that also fed the sender with no port
buffer. The scan stitching now gives a chain's output port a buffer of its own wherever
the port has none, and the lane was placed again and taken through the back end.

The first pass (``make lane-place lane-backend``) reached the same timing as run 103 but
failed sign-off's slew check on the scan enable::

    fail slew/func/SS: 79 pins over; worst in_valid$_SDFF_PN0_/SE 0.5728 ns (at most 0.32)

The flow SDC left ``scan_en`` free, so the stock repair after global route timed its paths
at the functional period (-35.1 ps at SE pins) and reworked its buffer tree, and one
``BUFx16f`` was left driving 107 SE pins. Neither sign-off mode times ``scan_en``, which
both hold constant, so the flow mode now makes it a false path (at every level), and a
``repair_design`` pass closes the hook after global route. The second pass rebuilt the lane
from the same placement (``make lane-backend``).

=============================== ============= ============= =============
figure                          run 103       104, first    104, second
=============================== ============= ============= =============
setup WNS, SS, func (ps)        +11.9         +4.4          +7.1
hold WNS, FF, func (ps)         +1.3          +4.4          +6.0
hold WNS, FF, shift (ps)        +1.3          +3.7          +4.8
insertion, SS mean (ps)         191.5         189.6         190.5
slew misses at sign-off         0             79            0
utilisation                     52.4%         51.87%        51.83%
hold buffers, share of area     0.74%         0.79%         0.77%
SLVT share                      4.7%          3.44%         4.57%
=============================== ============= ============= =============

Utilisation, hold buffers and SLVT come from ``make figures LEVEL=rqd_lane``. The clock
padding of run 019 added no buffer in the lane (mean insertion 214.9 ps at SS with
placement parasitics, above the 190 ps target).

``signoff run signoff/rqd_lane.toml --record`` on the second pass failed only on the pending
row of run 103's port-buffer miss, which no longer failed. With that row removed, the
plain run gave::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS rqd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults

Power at the typical corner with the workload's activity is 40.1 mW, SRAMs included.
