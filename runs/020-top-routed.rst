020: rqd_top clocked, routed and repaired on its routed database
================================================================

The top was synthesised again with the crossbar slices' held writes (27,921 cells), placed
on the floorplan of run 017 with the partitions moved onto rows where their M4 pins meet
the top's M4 tracks, and taken through the H-tree, the clock tree, routing and GDS with the
routed partitions' hand-off views (lane run 104, decider run 019).

Clock tree
----------

Three attempts on the way showed why the write gates need care. With their gated nets in
the builder's list, the builder balanced each word with the other registers, so each gate
saw the clock about 130 ps early and its enable, straight from the slice's classification,
missed the gating check::

  Endpoint: g_lane_path[0].u_slice.g_entry[2].u_write_gate.u_icg
                               -129.8   slack (VIOLATED)

Held off the tree and joined to the leaf nets after it, the gates met their checks, but
the words then came 160 ps after the other registers, far beyond the 100 ps of core skew.
The slices now register their pushes and write them a cycle later, and the write gates
hang on a tap of their own. The builder balances none of the three trees (free, gated and
write gates) against another, so delay buffers go in ahead of each tap until its mean
arrival meets the partitions' tap arrival plus the common 190 ps (derated)::

  [INFO FLW-0952] clock: 7 buffers ahead of clk_tap_top_buffer, mean arrival 471.2 ps against 468.8 ps at the slow corner
  [INFO FLW-0952] clock: 3 buffers ahead of clk_tap_write_buffer, mean arrival 476.2 ps against 468.8 ps at the slow corner
  [INFO FLW-0952] clock: 10 buffers ahead of clk_tap_free_buffer, mean arrival 467.8 ps against 468.8 ps at the slow corner

Repair after the tree inserted 5,498 hold buffers, most of them on the words' data inputs,
whose clocks spread more widely than the registers that feed them.

Routing
-------

Global route ended without overflow (12.78% of the resources used) after the root gates
were released from dont_touch, which had stopped ``repair_design`` (RSZ-3006). No partition
pin lacked access, which run 014 had seen on three pins off the top's tracks. Detailed
routing took 36 minutes at four threads and ended with no violation.

Final database and ECO
----------------------

The flow's final reports, one corner a session with the sign-off constraints, read -20.7 ps
of setup at SS (``act_credit`` into the gate control, whose registers sit early in the free
tree) and -3.7 ps of hold at FF. The first sign-off run on that database also found the
clock trunk's 35 cells without supply connections (``global_connect`` passes over
dont_touch cells), 28 slew misses, 176 unlisted crossings between the ring and the core,
and 340 unread feed inputs. The crossings and the reserved feed bits are now listed in the
top's configuration, and the trunk cells are connected.

``make top-eco`` then repaired the routed database with its SPEF loaded: slew first (3
cells resized, 3 buffers), then setup (11 cells resized, 5 pin swaps) and hold (100
buffers). Routing only the 758 nets on changed cells stopped on a pin of an untouched word
(DRT-1231), so every signal net was routed again on the new guides, which took about 30
minutes at four threads and ended with no violation. The "after" line of its log reads
placement estimates and is no result; the final report's extraction gives the figures
below.

=============================== ============= =============
figure                          before ECO    after ECO
=============================== ============= =============
setup WNS, SS, func (ps)        -20.7         +19.1
hold WNS, FF, func (ps)         -3.7          +7.3
hold WNS, FF, shift (ps)                      +8.4
hold buffers, share of area     9.45%         9.58%
SLVT share                      10.16%        10.13%
cells (no fill or taps)         35,815        35,918
=============================== ============= =============

The shift-mode reports of the flow count only 869 clock sinks, because OpenSTA passes no
rising edge through a clock gate whose SE pin is held at 1. Sign-off times those registers.

Clock, power and flat timing
----------------------------

``make top-tap-report`` on the final database with its SPEF and the partitions' routed
trees:

========================== ======== ======== ========
figure                     SS       TT       FF
========================== ======== ======== ========
partition tap spread (ps)  12.7     8.4      5.8
top registers (ps)         427-536  308-407  239-332
top skew (ps)              108.8    98.9     92.6
core skew, all levels (ps) 135.0    117.4    106.3
latest register (ps)       536.3    406.6    331.5
========================== ======== ======== ========

The core skew across levels (``make figures-clock``, an estimate) misses the 100 ps target
at every corner: the top's own registers spread over 109 ps at SS, the write-gated words
latest, and the partitions' registers come 45 to 54 ps before the top's mean. Idle power
(``make figures-power`` with the final top and its SPEF) is 2.84% of the workload's, 2.0
against 70.8 mW (an estimate).

Flat timing (``make flat-timing`` on the sign-off outputs of all three levels) gives +7.1 ps
of setup at SS and -5.2 ps of hold at FF on 52 endpoints, all from the lanes'
``u_sender/upd_data`` registers into the top's write-gated arbiter words.

Sign-off
--------

``signoff run signoff/rqd_top.toml --record`` on the final database, after both partitions'
runs had passed (the levels check reads them)::

    FAIL  electrical   slew/func/SS: 42 pins over; worst hold13970/A 0.6005 ns (at most 0.32)
    FAIL  ir           drop/VDD: 5.0803 % (at most 2), 35.6 mV at u_lane3
    FAIL  clocks       port_skew/func/SS/clk: 0.063572 ns (at most 0.048485),
                       u_arbiter.g_buffer[2].g_entry[2].word[86]$_DFF_P_/CLK
    FAIL  drc          rule/M6.W.2: 436, rule/V7.M7.EN.1: 89, rule/M6.W.3: 8 markers
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF OPEN rqd_top (not signed off): 25 passed; open: ir, drc, clocks, electrical

Each open item stands in ``signoff/pending`` with its figure. The drop and the DRC markers
both come from the grid: the partitions' M5 supply pins reach the M8 straps only through
stacked vias where the straps cross them, and those stacks land 1.6 um pads on M6 and M7,
over M6's width limit of 640 nm. The M6.W.3 markers come from the clock trunk's
double-width rule. Each needs a new grid or trunk rule and a rerun of the top, which was not
done. The ECO's hold buffers were placed on placement estimates, and the full re-route left
42 of their pins over the slew limit.

