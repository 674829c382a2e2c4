101: rqd_lane from placement to GDS, and its first sign-off
===========================================================

This run took the placed lane of run 002 (variant ``base``) through the clock tree, routing,
filler cells and GDS with ``make lane-cts lane-route lane-final``, at four threads. The whole
sign-off (``signoff run signoff/rqd_lane.toml``) then ran once on the result. The verdict
was FAIL on setup by 8.3 ps, on shift-mode hold by 15.6 ps, on two scan ports without a
buffer, and on the missing row of the sign-off record.

Clock tree
----------

The tree is built from ``clk`` with ``BUFx12_ASAP7_75t_L`` only, and the builder estimates
clock wires with M5's resistance (``set_wire_rc -clock -layer M5``). It made an H-tree of five
levels over 3,856 flops with 391 buffers.

The builder would put the twelve SRAM clock pins on a macro tree of their own. We take
them off the clock net before the tree and hang them on the register tree after it. Our
first attempt joined each SRAM to the leaf net nearest its pins. One leaf then carried the
clock pins of three SRAMs (six pins of 25 fF) and up to 37 um of extra wire, and the SRAMs
on it were clocked about 100 ps after the flops around them::

    g_record\[0\].u_sram/u_macro/rclk 211.8 356.6      (min fast, max slow, ps)
    setup skew 190.1 ps, g_record[0].u_sram/u_macro/rclk to u_rmw/record_data[9]

Each SRAM now gets a ``BUFx12`` of its own beside its pins, driven from the net above the
nearest leaf buffer, so it sits at leaf depth like the flops. The SRAMs then arrive with the
latest flops rather than 100 ps after them (251 to 255 ps, max slow), and the hold buffers
after the tree fell from 538 to 338.

After the tree the SDC is read again with ``::clock_tree_built`` set, so the port delays
count from the mean arrival, and setup and hold are repaired at both corners
(``HOLD_SLACK_MARGIN`` 10 ps) before detailed placement.

Insertion delay
---------------

The figures are from the routed database with extracted parasitics, one session per corner.
Each register's arrival is taken midway between its early and late value, which removes
the 5% derates. The six SRAMs are the latest sinks at every corner.

======== ========== ============== ============ ============= ===============
corner   mean (ps)  earliest (ps)  latest (ps)  spread (ps)   SRAMs (ps)
======== ========== ============== ============ ============= ===============
SS       191.5      180.0          222.2        42.2          212.5 to 222.2
TT       141.2      132.1          164.4        32.3          156.6 to 164.4
FF       113.2      105.2          132.2        26.9          125.3 to 132.2
======== ========== ============== ============ ============= ===============

Sign-off measured the same mean arrival (``clock_arrival_clk_func_SS_ns=0.1914``, TT
0.1412, FF 0.1132), a clock skew of 18.8 ps, a port skew of 11.2 ps and a clock slew of
15.9 ps. The common insertion-delay target of the partitions can therefore be set from
191.5 ps at SS. The decider's own tree will have to be padded to that figure.

Routing
-------

Global routing on M2 to M5 finished without overflow (28.5% of the derated resources used,
M2 39%, M3 43%). Detailed routing took 26 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 0.

The flow SDC times ``scan_en`` at the func period because it leaves the enable free. After
global route the repair therefore stopped on the scan-enable tree::

    final |  10 | 314 | 42 | 33 | 15 | +0.2% | -28.850 | ... | 139 | u_rmw/older_record\[20\]$_DFFE_PP_/SE
    [WARNING RSZ-0062] Unable to repair all setup violations.

The func mode as sign-off reads it (``scan_en`` at 0) was then at -6.4 ps on
``u_sender/flags[15]`` (TNS -56.1 ps). Detailed routing moved the worst path to the SRAM write
data, where it stayed at -8.3 ps.

Results
-------

Slack below is the func mode at SS for setup and at FF for hold, except where noted.

=============================== ============== ============== ===============
figure                          after tree     global route   final
=============================== ============== ============== ===============
setup WNS, SS (ps)              0.0 (1)        -6.4           -8.3
setup TNS, SS (ps)              0.0 (1)        -56.1          -24.0
hold WNS, FF (ps)               +10.0          +10.1          +2.1
hold WNS, shift mode (ps)                                     -15.6
overflow                                       0              0
router violations                                             0
cells (no taps or fill)         26,253         26,350         26,350
cell area (um2)                 3,610.2        3,626.6        3,626.6
hold buffers                    338            366            366
hold-buffer share of cell area  0.68%          0.74%          0.74%
utilisation                     52.2%          52.4%          52.4%
=============================== ============== ============== ===============

(1) The flow SDC with ``scan_en`` free, which includes every func path.

Sign-off
--------

``SIGNOFF FAIL rqd_lane (not signed off): 25 passed; failed: slack, electrical, record``.

============ ======================================================================================
check        result
============ ======================================================================================
slack        ``setup/func/SS: -0.008347 ns``, ``u_rmw/aggregate_from_older`` to
             ``g_record[3].u_sram/u_macro/wdata_in[19]``, 9 of 8,100 endpoints, -0.024 ns in all
slack        ``hold/shift/SS: -0.015255 ns``, TT -0.013889 ns, FF -0.015559 ns, ``rst_n`` to
             ``reset_n$_DFF_P_/D``, 2 to 3 endpoints
electrical   ``port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_out[0]``
record       ``runs/signoff.csv has no row for rqd_lane``
============ ======================================================================================

Every other check passed: timing in the func mode at TT and FF, clocks, sdc, constrained,
exceptions, parasitics, corners, routing (0 violations), drc (0, with 11,700 markers in the
13 rules that stock blocks also break, on 36 of 120 windows), lvs, grid, ir (0.35%, 2.4 mV),
power (40.1 mW, 35.9 mW of it the SRAMs' stated 4 mW each), placement (52.4%), macros,
equiv, rtl, structure, crossings, gatesim, bench, coverage and mutants (96.7%). Antenna is
not applicable, since ASAP7 has no antenna rules.

The setup misses are paths from the forwarding flops through the rule logic into the SRAM
write data, where the SRAM's 50 ps setup time and the 10% derate on its typical view leave
the least room. The stock repair after global route never reached them, as it ran out on
the ``SE`` pins, which only the flow SDC times at 970 ps.

The shift-mode hold miss comes from the input hold budget. The shift mode gives every input
a minimum delay of 0, but the flow SDC has the func mode's 30 ps, so no repair saw the
``rst_n`` path. Its capture flop is also 30 ps after the flop at the mean arrival.

``scan_in[0]`` drives an ``SI`` pin directly, and ``scan_out[0]`` shares the net of a flop
output that also feeds the sender's logic. The chain stitching connects a port straight to
the chain where the port has no buffer, which is the case for chain 0 only.

The record check needs a sign-off run with ``--record`` and its row committed, which this
run did not do.
