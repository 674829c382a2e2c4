001: first placement of rqd_lane
================================

The first pass of ``rqd_lane`` from RTL to detailed placement, on a 90.288 x 120.96 um
outline with the six SRAMs in three facing pairs along the north edge. It ran with
``make lane-place`` at four threads. Setup was repaired at both corners after global
placement, and the figures below are the func mode as sign-off reads it (``scan_en`` held
at 0), with ideal clocks, 5% OCV, 30 ps of setup uncertainty and estimated wires. Every path
through an SRAM rests on its typical view, derated by 10%, and is an estimate.

Port budgets
------------

Every lane port is registered on both sides of the boundary, so each crossing is a top
register, M6/M7 wire and a lane register. We give each side half of the cycle. Delays
count from the mean clock arrival at the registers (``at_mean_arrival clk``).

============================== ======== ======== ========= =========
ports                          mode     input    input     output
                                        max (ps) min (ps)  max/min
============================== ======== ======== ========= =========
all but ``clk``                func     485      30        485 / 0
all but ``clk``                shift    4000     0         4000 / 0
============================== ======== ======== ========= =========

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 4 fF.

SLVT share
----------

With ``ASAP7_USE_VT = LVT RVT SLVT`` throughout, ABC put SLVT in 11,568 of 29,057 cells
(39.8%), above the 28% allowed. ABC maps for delay and finds SLVT cells at the same area as
their LVT twins, so it takes them freely. We now exclude ``*_ASAP7_75t_SL`` in synthesis
only. The resizer may still use SLVT where a path needs it, and placed SLVT fell to 1.5%.

Power grid
----------

The first grid had 0.12 um M4 straps, and pdngen stopped on the rails next to them::

    [WARNING PDN-0178] Remaining channel (0.4320, 27.8010) - (89.8560, 29.1690) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

A rail within about 0.5 um of a strap of the other net has no room for its stacked via to
M5. Centring each strap on a rail of its own net, and placing 0.12 um straps between two
rails, both failed the same way. M4 straps of minimum width (0.024 um), midway between two
rails, pass.

Results
-------

=============================== ===========
figure                          value
=============================== ===========
setup WNS, slow (ps)            +1.2
setup TNS, slow (ps)            0.0
hold WNS, fast, ideal (ps)      +0.7
core area (um2)                 10,623.6
standard cells (um2)            3,473.6
taps (um2)                      54.4
SRAMs (um2)                     1,685.4
utilisation                     49.1%
cells (without taps)            25,202
LVT / RVT / SLVT                10,942 / 13,872 / 388
scan flops, two chains          3,856 (1,928 each)
global placement overflow       0.099
=============================== ===========

The worst path runs from the record forward select through the update rules to the
aggregate SRAM's write data, and the clear mux in front of the SRAM is its last gate::

    u_rmw/record_from_older$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)        63.6
    u_rmw/u_rules/_1891_/Y (OAI21x1_ASAP7_75t_R)                     553.5
    _425_/Y (AND2x2_ASAP7_75t_R)                                     885.7
    g_aggregate[0].u_sram/u_macro/wdata_in[5] (fakeregfile_128x64)   888.5
    library setup time                                               -50.0
    slack (MET)                                                        1.2

Before repair the worst endpoint was an ``SE`` pin at -597.7 ps, because the flow times
``scan_en`` at the func period with a 485 ps budget. Repair buffered that net and closed
it. The outline left the placed utilisation about five points below what the final
database needs, so run 002 shrinks it.
