037: ECOs for release 1.1 on a rebuild of the released databases
=================================================================

Run 037 rebuilt the released databases on a fresh machine, from a clone of commit 5130a36,
whose RTL, constraints and flow are those of ca2751f, with ``build/`` empty: both partitions
at four threads each, their views and budgets, and the top at eight threads through its
timing and electrical ECOs. On these databases the working tree then ran the ring write ECO
on the top and the scan enable ECO on each partition, and sign-off's checks on the results.
This is a working build, not the release run: ``make signoff`` of the release commit has not
been run.

Released databases
------------------

The rebuild repeats run 036. The partitions' func-mode sign-off figures (from sign-off runs on
the released databases with scan_en newly timed in shift, below) and the top's flow figures
equal run 036's:

=============================== ================= ================= =====================
figure                          rqd_lane          rqd_decider       rqd_top
=============================== ================= ================= =====================
setup, SS, func                 +19.4 ps          +27.6 ps          +12.7 ps
hold, FF, func                  +1.2 ps           +8.7 ps           +3.8 ps
cell area                       3,627.0 um2       2,918.5 um2
wire length                     163,233 um        71,655 um
=============================== ================= ================= =====================

The top's first detailed route read setup -11.4 ps at SS and hold +0.5 ps at FF extracted,
and its timing ECO put the top's registers at 510.4 ps and the partitions' at 508.0 ps (SS,
mean), as in run 036. The final netlist and DEF of each released level are recorded in
``eco/LEVEL.sha256``, and every ECO checks them before it starts.

Ring write in core reset
------------------------

The reset test of the bench now streams ring writes to the penalty register across seven
core resets, with ``rst_n`` falling 0.6 to 6.9 ns after a ring edge and held one, three or
five ring periods (``test=resets``, also ``test=ring_reset`` alone). On the released RTL it
fails with 21 misses; the first lines are::

    BENCH FAIL 29642.2 ns edge 30559: write 40:02b56b sampled at ring edge 201 (RF+1 of core
    reset 0, window RF to RF+2) came back with done 1
    BENCH FAIL 29642.2 ns edge 30559: write 40:02c016 sampled at ring edge 202 (RF+2 of core
    reset 0, window RF to RF+2) came back with done 1
    ...
    BENCH FAIL 20 errors, stopping

Of the 27 frames sampled inside the seven reset windows, 15 came back with done 1 and never
reached the decider. With the patch (``eco/ring_write_reset_rtl.patch``) the run passes:
3,397 write frames checked, all 27 frames in a window came back with done 0, the frame at
RC0+2 was taken after each reset, 353 penalty writes were delivered once (309 of them the
host's resends), and the penalty read 0 after every reset. Every other bench run passes on the
patched RTL. In CI, sign-off's ``faults`` check builds the released RTL with the new bench and
sees the bench fail (``ring_write_unfixed``).

Scan enable in shift
--------------------

With ``scan_en`` timed in shift, sign-off on the released partitions failed two items each:

=============================== ========================== ==========================
item                            rqd_lane                   rqd_decider
=============================== ========================== ==========================
hold, shift, SS / TT / FF       -34.2 / -26.7 / -21.7 ps   -17.1 / -14.6 / -11.6 ps
electrical, port buffers        ``scan_en`` unbuffered     ``scan_en`` unbuffered
=============================== ========================== ==========================

The port drove SE pins directly (3 loads in the lane, 14 in the decider), and the flow never
repaired scan_en's own paths, since its SDC false-paths them. The released partitions' views
also lacked every arc of ``scan_en``: the views written again from the released databases
differ from the released ones only by a setup and a hold arc on ``scan_en`` (lane at SS:
setup 727.4 / 761.5 ps, hold 170.7 / 190.7 ps, rise / fall).

The scan enable ECO (``flow/backend/eco_scan_enable.tcl``) puts a BUFx4 at the port and
repairs hold in shift with a 5 ps margin, on the extracted database:

=============================== ========================== ==========================
step                            rqd_lane                   rqd_decider
=============================== ========================== ==========================
before, shift hold SS / FF      -33.7 / -21.5 ps           -17.1 / -11.5 ps
port buffer                     +12.1 / -0.1 ps            +29.0 / +8.7 ps
hold repair                     2 buffers, +26.0 / +5.3 ps none
=============================== ========================== ==========================

One of the lane's two hold buffers sits between the port and its buffer. The other went into
the lane's thinnest functional hold path, the SRAM read address from ``in_message[31]``,
which read +1.2 ps at FF in both modes and is under the 5 ps margin; it now reads +7.9 ps.

Sign-off on the ECO'd partitions (``rqd_lane_eco.toml``, ``rqd_decider_eco.toml``):

=============================== ========================== ==========================
figure                          rqd_lane                   rqd_decider
=============================== ========================== ==========================
cells added, removed            3, 0                       1, 0
cells resized, moved            0, 0                       0, 0
nets routed again               27                         6
setup, SS, func / shift         +19.7 ps / +4,878.4 ps     +27.6 ps / +4,958.4 ps
hold, FF, func / shift          +7.9 ps / +5.8 ps          +8.7 ps / +3.9 ps
hold, SS, shift                 +26.9 ps                   +18.9 ps
=============================== ========================== ==========================

``frozen`` (ports, logic, placement, pins, pin order, outline, clock tree), ``equiv``,
``electrical`` and ``slack`` pass at both. Those runs also failed on the two pending rows of
each partition, which nothing failed under any more, and the rows are gone, and on
``record``, which compares with run 036's figures (2 exceptions and 16,418 timed endpoints in
the lane then, 1 and 20,274 with scan_en timed in shift).

Ring write ECO on the top
-------------------------

The ECO (``flow/rqd_top/eco_ring_write.tcl``) finds the node's take gate in the routed
netlist by structure: the done bit's D comes from a NAND2 of ``input_frame[32]`` and the
inverted take, which leads back through buffers to one OR5. That net reaches all 64 users of
take (the 31 held address and data registers' D logic, the done bit and the request's next
state). One OR2x2 of that net with the QN of ``u_reset_control.ring_link_reset_n`` goes
between the OR5 and its loads, in filler sites 0.43 um from it::

    eco: ring write, take low is _25614_ behind _47020_ (OR5x1_ASAP7_75t_SL), 64 users; link
    reset low is _00407_
    eco: ring write, new gate at (126.306, 37.530) um, 0.43 um from the take gate, in place of
    1 fillers
    eco: ring write, through the new gate: setup 7530.4 ps, hold 51.7 ps; worst setup 13.0 ps
    at SS, hold 3.8 ps at FF

Sign-off's checks on the result (``rqd_top_eco.toml``, ``--only``, without drc, lvs, gatesim
and the function checks; the latter pass in CI on the patched RTL with the fault):

=============================== ==========================================================
check                           result
=============================== ==========================================================
equiv, rtl                      pass: the patched netlist equals the patched RTL's synthesis
frozen                          pass: ports, placement, pins, pin order, outline, clock
                                tree; cells added 1, removed 0, resized 0, moved 0; nets
                                routed again 193
crossings                       pass in func and shift (the reset entry now covers shift)
slack, func                     setup +12.7 ps at SS, hold +3.8 ps at FF, as before the ECO
slack, shift                    fails only on the pending scan_en hold miss (-22.8 ps SS)
electrical, power, ir, grid     pass
routing, parasitics             fail: ``clk_trunk_u_lane3`` open, two M7 minimum-area
                                markers on it
clocks, sdc, constrained        pass
exceptions, levels              pass
goals                           the ECO's pass; the bench's have no figure in a run without
                                the bench
=============================== ==========================================================

The router did not keep to the three changed nets. On the first and on the last attempt the
wires of the same 295 nets changed (193 by sign-off's count), all of them far from the ring around lane 3 (lane 3's update
outputs, the clock nets of write gates 76 to 79, ``clk`` and ``clk_trunk_u_lane3``); its 0th
iteration reported two M6 spacing and three short markers there before repairing them, and
it left the trunk net open. Holding the trunk as special wiring (``route_hold.tcl``) stopped
the router after routing on DRT-0300 with the fillers in place, and with the fillers out
OpenROAD crashed on exit (free(): invalid pointer) after writing the database.

A last attempt gave every net whose pins lie more than 10 um from the changed nets its wire
as routed before the ECO (141 of them had been changed by the router). Sign-off then found no
open and no parasitic gap (parasitics pass), frozen, equiv, rtl, electrical and placement
passed again with func timing unchanged, and the routing check found one M4 short between
two of the given-back nets, ``net7505`` and ``net9178``, at (153.39, 97.88) um near lane 3.
The patched top is therefore not clean yet; that short, with a drc and lvs run, is the next
work on this ECO.

Other checks on the patched design: the four-state reset simulation passes on the patched
RTL and on the synthesised netlists with the patched top (``XRESET PASS``), and the scan
shift simulation traces the top's chains 10 to 12 (2,943, 2,943 and 322 flops) on the
patched top's netlist.

Scan enable at the top
----------------------

On the released top with the released partitions' views, sign-off's shift mode with
``scan_en`` timed misses hold on 75 FIFO words of crossbar slice 0, which see the clock
behind their write gates: -22.8 ps at SS, -17.1 at TT and -15.3 at FF. The ring write ECO does
not change these paths. Flat timing reads -9.4 and -18.3 ps on the same words. The top needs
hold repair of ``scan_en``'s paths, as the partitions' ECO gives theirs; this is pending.

Not run
-------

``make signoff`` of a release commit; at the top after the ECO, drc, lvs, gatesim and flat
timing across the ECO'd levels; the tap report, clock figures and idle power on the ECO'd
databases. ``runs/rqd_top_htree.png`` now shows the clock of the released top as rebuilt here
(trunk on M6 and M7, the trees below the taps, tap buffers in a colour of their own), in
place of the first outline's; the release run draws it again from its final database.
