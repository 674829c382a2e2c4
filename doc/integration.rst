Sensa-RQD integration notes
===========================

Sensa-RQD sits between the book builder, whose four feed channels enter on the west edge, and order entry, which takes the actions on the east edge. The management ring enters on the south edge, and the clock, reset and scan ports on the north edge. This page gives what the chip around the block must provide and what it can rely on. The ports and cycle rules are in the interface page (Sensa-RQD interface). Figures marked as estimates rest on the SRAM's typical-only Liberty view or on a partition's timing model. Every figure on this page comes from release run 031 unless another run is named.

Outline and placement
---------------------

``rqd_top`` is 245.16 x 245.16 um (60,103 um2), 908 rows of 0.27 um. It holds five hardened instances:

============= ================ =========== ===================== =====================
instance      view             orientation origin (um)           size (um)
============= ================ =========== ===================== =====================
``u_lane0``   ``rqd_lane``     R0          0, 127.44             87.264 x 116.64
``u_lane1``   ``rqd_lane``     MY          157.896, 127.44       87.264 x 116.64
``u_lane2``   ``rqd_lane``     MX          0, 1.08               87.264 x 116.64
``u_lane3``   ``rqd_lane``     R180        157.896, 1.08         87.264 x 116.64
``u_decider`` ``rqd_decider``  R0          98.82, 69.12          47.52 x 106.38
============= ================ =========== ===================== =====================

The block uses every routing layer up to M9. Its signals route on M2 to M7 and its supplies on M1, M2, M5, M8 and M9, so the chip routes no signal across it.

Pins
----

Every signal pin sits on a track centre at the die edge, and each group is spread evenly over its stretch of edge. Positions are pin centres along the edge, from the south-west corner.

================================================= ===== ===== ===== ===================================
pins                                              edge  layer count span (um)
================================================= ===== ===== ===== ===================================
``feed0_valid``, ``feed0_data[127:0]``            west  M6    129   y 183.70 to 243.15
``feed1_valid``, ``feed1_data[127:0]``            west  M6    129   y 123.73 to 183.25
``feed2_valid``, ``feed2_data[127:0]``            west  M6    129   y 63.82 to 123.28
``feed3_valid``, ``feed3_data[127:0]``            west  M6    129   y 3.86 to 63.31
``feed_resync[3:0]``                              west  M6    4     y 2.00 to 3.41
``act_credit``, ``act_valid``, ``act_data[95:0]`` east  M6    98    y 116.30 to 128.85
``ring_clk``, ``ring_rst_n``, ``ring_in_*``       south M5    37    x 105.32 to 122.84
``ring_out_*``                                    south M5    35    x 123.32 to 139.88
``clk``                                           north M7    1     x 122.58
``rst_n``, ``scan_en``, ``scan_in[12:0]``         north M5    15    x 106.19 to 120.59
``scan_out[12:0]``                                north M5    13    x 124.57 to 137.05
``VDD``                                           top   M9    23    straps 1.6 um wide, x 2.9 to 240.5
``VSS``                                           top   M9    22    straps 1.6 um wide, x 11.3 to 238.1
================================================= ===== ===== ===== ===================================

The M9 straps of each net stand 10.8 um apart, VDD and VSS alternating.

Within a feed channel the valid pin is the northmost and the data bits follow in order. The pin placement is ``flow/rqd_top/floorplan.tcl``, and the hand-off LEF holds every pin's shape.

Clocks
------

``clk`` must be the 1.03125 GHz core clock (969.697 ps), the feed line rate divided by 25. ``ring_clk`` runs at 125 MHz from any source, since every crossing between the two is synchronised, but both clocks must run while a reset is held (`Resets`_). In scan shift both run at 100 MHz from the tester.

Every port delay of the block counts from the mean arrival of ``clk`` at the top's own registers, not from the ``clk`` pin. The book builder must launch the feed, and order entry must capture the actions and launch ``act_credit``, with registers that see the clock at that mean arrival. Chip-level timing sets it as the latency of those registers' clock at each corner:

====== ================= ================== ====================== =======================
corner ``clk`` mean (ps) ``clk`` range (ps) ``ring_clk`` mean (ps) ``ring_clk`` range (ps)
====== ================= ================== ====================== =======================
SS     481.0             452.9 to 508.8     114.2                  112.4 to 117.3
TT     357.7             334.5 to 379.8     82.9                   81.1 to 85.4
FF     286.8             266.1 to 312.2     65.8                   64.1 to 68.1
====== ================= ================== ====================== =======================

The arrivals count from the clock pin and are measured over the top's own registers (5890 on ``clk``, 326 on ``ring_clk``) on the routed database with extracted parasitics (run 036).

Each partition's registers see the clock through its own tree behind its tap. The H-tree (``flow/rqd_top/htree.tcl``) balances the partitions' five taps to each other, and the top logic's three taps lead them, the write gates' tap most (specification, Clock tree). The tap report gives these arrivals:

==================== ===== ===== =====
tap (arrival in ps)  SS    TT    FF
==================== ===== ===== =====
``u_decider``        341.0 240.9 184.5
``u_lane0``          354.1 250.1 192.1
``u_lane1``          347.9 245.1 186.7
``u_lane2``          350.7 247.4 190.1
``u_lane3``          340.0 239.4 182.9
``clk_tap_top``      292.2 208.5 160.4
``clk_tap_write``    176.9 125.6 96.8
``clk_tap_free``     295.3 211.2 162.5
spread, every tap    177.2 124.5 95.2
==================== ===== ===== =====

The figures are run 040's, on the released top's final database, whose clock tree the ECO leaves as it is. The tap spread misses its 20 ps target at every corner. The tap report is an estimate: it reads the partitions' own trees from their routed databases and the top's trunk from its extracted layout.

With that latency in place the budgets outside the block are:

============= ========= ======== ================================================
port          max       min      outside the block
============= ========= ======== ================================================
``feed*``     390 ps    0        book builder's clock-to-output and wire
``act*``      485 ps    0        order entry's setup and wire; ``act_credit`` too
``ring*``     3.2 ns    0        40% of the ring period
others        40%       0        ``rst_n``, ``scan*``
============= ========= ======== ================================================

The constraints of each mode are ``rqd_top_func.sdc`` and ``rqd_top_shift.sdc`` in the hand-off. Each port delay there names the register whose arrival is nearest the mean (``-reference_pin``).

Resets
------

``rst_n`` resets every ``clk`` register and ``ring_rst_n`` every ``ring_clk`` register. Either may be asserted at any time, alone or together with the other. Each reset must be held low for at least two ``ring_clk`` periods (16 ns), with both clocks running, which covers every synchroniser and handshake it must clear. Each reset clears a two-stage synchroniser in its own domain at once and reaches the domain's registers through a reset register, so ``act_valid`` can still be high after the first two ``clk`` edges after ``rst_n`` falls, and ``ring_out_valid`` after the first ``ring_clk`` edge after ``ring_rst_n`` falls. With E0 the first ``clk`` edge at which the synchroniser samples ``rst_n`` high:

=============== ==============================================================
edge            event
=============== ==============================================================
E0+3            the first ``act_credit`` that is counted; earlier ones are ignored
E0+3 to E0+132  feed messages other than sync messages are dropped and counted
E0+4 to E0+131  the lanes clear their SRAMs, one word a cycle
E0+133          the first feed message that is accepted
=============== ==============================================================

Feed messages captured before E0+3 are lost without a count. With RE0 the first ``ring_clk`` edge at which the ring's synchroniser samples ``ring_rst_n`` high, the first frame carried is the one sampled at RE0+5. The chip cannot see E0, which is the first or the second ``clk`` edge after ``rst_n`` rises, nor RE0, which is the first or the second ``ring_clk`` edge after ``ring_rst_n`` rises. The sections below therefore count from the rise of each reset.

The testbench pulses each reset in mid-traffic, and from random register contents releases each alone and both together at the minimum length and checks an access in the first cycle after each (``test=resets`` and ``test=cold``).

Order entry
-----------

Order entry grants action credits, one per cycle with ``act_credit`` high, up to 16 outstanding. It must take every ``rst_n`` low as cancelling all its grants, and grant its free slots again from the fifth ``clk`` edge after ``rst_n`` rises. It ignores ``act_valid`` while ``rst_n`` is low.

An action carries the epoch of the quote that it names, and order entry must discard an action whose epoch is not the current one of its (instrument, side). The epoch of a quote is the number of own adds accepted on its (instrument, side) since the last core reset or the last overflow of its lane, modulo 4,096. Order entry keeps the same count and restarts it when ``rst_n`` falls and when the lane's ``feed_resync`` bit rises, which the chip must signal to order entry. A replayed own add counts as a join.

Book builder
------------

* The book builder sends from the 135th ``clk`` edge after ``rst_n`` rises.
* Each instrument is a 6-bit index, whose bits 5:4 select the lane. Handles are assigned within a lane.
* Messages for one lane that must be applied in a given order go on one channel or in different cycles, unless the book builder follows the crossbar's round-robin pointer from 0 after each core reset (interface specification, Crossbar).
* Quantities must be scaled per instrument so that every level total stays below 2^20. An add that would overflow is rejected and counted.
* Orders that arrived behind our quote must not rest through 4,096 of our joins on their side.
* The ladder origin of each (instrument, side) is set with an origin message whenever the price ladder moves.
* When ``feed_resync`` bit N rises, a lane's FIFO has overflowed and its book is lost. The book builder must send a sync message (type 7) addressed to that lane once ``feed_resync`` has been high for at least 160 cycles (four cycles of lane reset and the 128-cycle clear, with margin), and then replay the lane's resting orders. Messages for the lane before the sync are dropped.

Ring master
-----------

The ring master sends 34-bit frames with ``done`` clear, from the seventh ``ring_clk`` edge after ``ring_rst_n`` rises, and reads them back three ``ring_clk`` cycles later. It ignores ``ring_out`` while ``ring_rst_n`` is low. A write that comes back with ``done`` clear was not taken and must be sent again. Status reads are answered from a copy that is at most 16 ring cycles old.

A core reset clears the decider's tables, so the ring master must write them again after every core reset. While the core is in reset, and up to two ring edges after the ring's synchroniser sees ``rst_n`` high (RC0+1 in the interface specification, Reset), the configuration node passes writes on with done 0, and the ring master sends each such write again, as it does for a write refused while another is in progress.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V. Its supply pins are the M9 straps over the whole die:

========= =================================================================
layer     top grid
========= =================================================================
M1, M2    rails on every row, 0.018 um wide, 0.54 um pitch
M5        straps 0.12 um wide, 5.4 um pitch
M8        straps 1.6 um wide, 10.8 um pitch for each net
M9        straps 1.6 um wide, 10.8 um pitch for each net; the supply pins
========= =================================================================

M5 reaches M8 through stacks of at most seven rows of cuts, over the top logic and over each partition's M5 supply straps. The chip's grid must contact every M9 strap along its length. The drop figures below hold each M9 strap at the supply, as sign-off feeds a net over its block pins on their highest layer, so the drop from the chip's bumps down to M9 comes on top of them and is the chip's to budget.

======================= ===== ===== =====
level                   VDD   VSS   limit
======================= ===== ===== =====
``rqd_lane``            0.36% 0.37% 1%
``rqd_decider``         0.09% 0.11% 1%
``rqd_top``             0.99% 0.33% 2%
``rqd_lane`` and top    1.35% 0.70% 3%
``rqd_decider`` and top 1.08% 0.44% 3%
======================= ===== ===== =====

Each level's drop is sign-off's static analysis of that level at the typical corner. A partition's worst point and the top's need not lie above each other, so the sums are an upper bound.

Each SRAM draws 4 mW in the analysis. The limit of 3% per rail is shared as 1% inside a partition and 2% in the top, because the drops add.

Scan
----

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. The flop counts come from the scan shift simulation on the final netlists, which traces each chain:

===== ============= ============ ===== ========
chain registers of  clock        flops inverted
===== ============= ============ ===== ========
0     ``u_lane0``   ``clk``      1,928 no
1     ``u_lane0``   ``clk``      1,928 no
2     ``u_lane1``   ``clk``      1,928 no
3     ``u_lane1``   ``clk``      1,928 no
4     ``u_lane2``   ``clk``      1,928 no
5     ``u_lane2``   ``clk``      1,928 no
6     ``u_lane3``   ``clk``      1,928 no
7     ``u_lane3``   ``clk``      1,928 no
8     ``u_decider`` ``clk``      1,024 no
9     ``u_decider`` ``clk``      1,024 no
10    top logic     ``clk``      2,943 yes
11    top logic     ``clk``      2,943 yes
12    top logic     ``ring_clk`` 322   no
===== ============= ============ ===== ========

In shift mode both clocks run at 100 MHz. ``scan_en`` is high while the chains shift, and the tester lowers it for each capture and raises it again afterwards. Every root clock gate is open while ``scan_en`` is high. The lane chains pass through the partitions and the top chains through the top's own registers. ASAP7's scan flop has only an inverted output, so a chain with an odd number of inverting stages comes out inverted, as the table says.

Since ``scan_en`` changes between shift and capture, the shift mode times it like any other input, with the same budget: it may change from 0 to 4 ns (40% of the period) after the clock's mean arrival at the level's registers. At the top it is timed against ``ring_clk`` as well as ``clk``, because it also reaches the ring's registers. The measured paths give the least time from an edge of ``scan_en`` to the next rising edge of the clock (setup) and from a clock edge to the next edge of ``scan_en`` (hold), both at the level's pins, with the 5% derates and the uncertainty included (``make figures-scan-enable``):

=============== ============ ====== ============= ============ ============== ==============
level           clock        corner setup (ps)    hold (ps)    setup slack    hold slack
=============== ============ ====== ============= ============ ============== ==============
``rqd_lane``    ``clk``      SS     915.8         150.6        4,878.4 ps     26.9 ps
``rqd_lane``    ``clk``      FF     563.6         99.2         5,315.3 ps     5.8 ps
``rqd_decider`` ``clk``      SS     845.3         150.5        4,958.4 ps     18.9 ps
``rqd_decider`` ``clk``      FF     505.1         99.0         5,376.2 ps     3.9 ps
``rqd_top``     ``clk``      SS     3,346.6       418.2        2,137.7 ps     28.2 ps
``rqd_top``     ``clk``      FF     2,057.6       257.8        3,636.0 ps     9.3 ps
``rqd_top``     ``ring_clk`` SS     3,396.8       -1,914.0     2,480.2 ps     2,019.5 ps
``rqd_top``     ``ring_clk`` FF     1,994.5       -1,196.6     3,934.9 ps     1,257.8 ps
=============== ============ ====== ============= ============ ============== ==============

Each level's figures come from its final database after its ECO, with the flow's extraction (the partitions' in run 037, the top's, on the partitions' views after their ECO, in run 038; the release run of release 1.1, run 039, gave the same figures). For the lane at SS, ``scan_en`` must change at least 915.8 ps before a rising edge at its ``clk`` pin and at least 150.6 ps after one. At the top these are the tester's figures at the chip's pins: at SS, an edge of ``scan_en`` must come at least 418.2 ps after a rising edge of ``clk`` and at least 3,346.6 ps before the next one, and at least 3,396.8 ps before the next rising edge of ``ring_clk``. The ring's registers set no hold limit on it, because ``scan_en`` takes 2.0 ns at SS to reach them. A tester that moves ``scan_en`` half a period after edges that both clocks share meets every figure with more than 1.6 ns to spare.

The worst setup paths end at ``u_clear/clear_address[6]`` (lane), ``u_tables/adverse_table[67]`` (decider) and the ``scan_en`` pin of ``u_lane3`` (top, with the lane's own setup arc), at the ends of the buffer chains; at the top ``scan_en`` takes 2.8 ns at SS to reach ``u_lane3``. On ``ring_clk`` the worst setup path ends at ``u_ring.u_status_node.out_frame[29]``. The worst hold paths end at ``u_state/ladder[546]`` and ``u_intake/entries[52]``, the ``SE`` pins nearest the partitions' ports, and at the top at ``g_lane_path[0].u_slice.g_entry[13].word[39]``.

The released partitions missed hold from ``scan_en`` against this budget, by 34.2 ps (lane) and 17.1 ps (decider) at SS in sign-off, and failed sign-off's electrical check on the port, which had no buffer. Their ``scan_en`` port drove ``SE`` pins directly, and the flow leaves ``scan_en``'s paths out of its repair, so neither was found before it was timed in shift. The scan enable ECO on each routed partition adds a buffer at the port and repairs hold in shift (Sensa-RQD design review, Release 1.1).

The released top missed hold from ``scan_en`` as well, by 22.8 ps at SS and 15.3 ps at FF, on the 75 FIFO words of crossbar slice 0. These see the clock behind their write gates, later than the mean arrival that the budget counts from, and ``scan_en`` reached them 71 ps after its pin; flat timing read -9.4 and -18.3 ps on the same words. The top's ECO repairs hold of ``scan_en``'s paths in shift: two buffers between the port and its port buffer delay every path from the pin by about 30 ps, and a third takes 11 ``SE`` pins of slice 0's entry 9 off the port buffer's net (run 038). Flat timing across the ECO'd levels now reads +41.3 ps at SS and +6.3 ps at FF on ``scan_en``'s paths.

Partition budgets
-----------------

Each partition is timed against budgets at its ports, counted from the mean arrival of ``clk`` at its own registers. ``make budgets`` writes them from the partition's constraints of both modes, one row for each port and mode, with the register that the delays refer to:

=============== ========= ======== ============== ============== =====
partition       mode      ports    inputs         outputs        rows
                                   max, min (ps)  max, min (ps)
=============== ========= ======== ============== ============== =====
``rqd_lane``    func      47 in,   485, 30        485, 0         156
                          109 out
``rqd_lane``    shift              4,000, 0       4,000, 0       156
``rqd_decider`` func      143 in,  485, 30        485, 0         245
                          102 out
``rqd_decider`` shift              4,000, 0       4,000, 0       245
=============== ========= ======== ============== ============== =====

Every port of a partition is registered inside it, and the top registers every signal on its side of the boundary, so each budget is half the period for the wire and the other level's register. The minimum input delay of 30 ps stands below the top's fastest clock-to-output at FF. The top itself is timed on the partitions' timing models, and flat timing across the levels with every netlist and SPEF reads the same boundary paths without the models (``make flat-timing``).

Hand-off views
--------------

``make handoff`` writes the views of every level into ``build/handoff/LEVEL/`` from that level's routed database after its ECO (``build/LEVEL/results/asap7/LEVEL/eco/6_final.odb``), and ``make handoff-lane``, ``handoff-decider`` and ``handoff-top`` write one level each. Every file of a level comes from the same database, and the top's from the database that sign-off judged. Each Liberty view, SDC and clock arrival file is written by OpenROAD in a session of its own, and the sessions' logs are kept in ``logs/``. The sizes are those of run 036, apart from the Liberty views and the partitions' shift constraints, which were written again from the released databases once ``scan_en`` was timed in shift, before the partitions' ECOs.

=========================== ============== ===================================================== ============ =============== ===========
file                        corner or mode contents                                              lane (bytes) decider (bytes) top (bytes)
=========================== ============== ===================================================== ============ =============== ===========
``LEVEL.gds``               all            GDS of the level, partitions' GDS included at the top 41,108,988   28,477,222      121,014,536
``LEVEL.lef``               all            abstract: pins, obstructions and supply pins          326,687      191,133         1,003,275
``LEVEL.v``                 all            netlist without fill, tap and decap cells             4,242,745    4,218,370       4,184,902
``LEVEL.pg.v``              all            netlist with supply pins                              5,034,277    4,903,612       5,139,964
``LEVEL_slow.lib``          SS             timing model                                          147,963      194,656         327,977
``LEVEL_typical.lib``       TT             timing model                                          147,710      194,279         327,693
``LEVEL_fast.lib``          FF             timing model                                          147,561      194,161         327,458
``LEVEL_slow.spef``         SS             extracted parasitics                                  48,930,848   28,444,617      60,085,293
``LEVEL_typical.spef``      TT             extracted parasitics                                  48,930,848   28,444,617      60,085,293
``LEVEL_fast.spef``         FF             extracted parasitics                                  48,930,848   28,444,617      60,085,293
``LEVEL_func.sdc``          func           constraints                                           62,578       104,863         342,522
``LEVEL_shift.sdc``         shift          constraints                                           62,647       104,925         343,174
``LEVEL_budgets.txt``       both           port budgets (partitions)                             29,708       48,088
``LEVEL_clock_slow.txt``    SS             clock arrival at the top's registers                                               284
``LEVEL_clock_typical.txt`` TT             clock arrival at the top's registers                                               298
``LEVEL_clock_fast.txt``    FF             clock arrival at the top's registers                                               295
``LEVEL_taps.txt``          all            tap report                                                                         3,798
=========================== ============== ===================================================== ============ =============== ===========

Every timing figure through an SRAM rests on its typical-only Liberty view, derated by 10%, so the lane's Liberty views and every top view that uses them (the top's Liberty, its tap report and its constraints' reference arrivals) are estimates. The SPEF files of a level are the same at every corner, since ASAP7 has one set of extraction rules.

Timing models
~~~~~~~~~~~~~

A Liberty view is written in a session that has loaded the standard cells of its own corner and nothing else. With several corners loaded, ``write_timing_model`` gives every view the slow corner's clock-to-output, which would hide hold misses at the top. The SRAM has only a typical view. The lane reads the flow's copy of it renamed for the corner (``build/platform/fakeregfile_128x64_CORNER.lib``), so every arc of the lane that passes through an SRAM is an estimate.

The session extracts the routed layout with ``extract_parasitics`` and the platform's ``rcx_patterns.rules``, writes the SPEF and reads it back. ASAP7 has one set of extraction rules, so the three SPEF files of a level are the same. For the lane they match the flow's ``6_final.spef`` line for line apart from the date in the header.

The model is written from a copy of the level's SDC without ``set_driving_cell``, because ``write_timing_model`` would add the input driver's delay to every arc. The copy is read in a mode of its own, ``view``, which is ``func`` with ``scan_en`` free and timed, so that the model holds the arcs of both modes. With no mode set, the flow's false path on ``scan_en`` would leave out its setup and hold arcs, which the top needs in shift mode, and in ``func`` the case analysis would remove them. The views of run 036 and earlier were written with no mode set and have no arc on ``scan_en``. Clocks are propagated, so each arc contains the partition's own insertion delay. The SDC's derates do not enter the model (a lane model written without them was identical), and the top's 5% applies to the model's arcs as to any cell's. The copy of the SDC is kept in ``logs/``.

Every view must hold a setup and a hold arc from ``scan_en`` to ``clk``, and the top's view to ``ring_clk`` as well. The hand-off checks each view as it is written, prints the arcs to ``logs/CORNER_arcs.txt`` and fails, removing the view, where one is missing. ``make handoff-selftest`` takes these arcs out of a copy of the lane's slow view and expects the check to fail. The partitions' arcs, written from the released databases (run 036's and run 037's, which are equal) and from the same partitions after their scan enable ECO (run 037), are (rise and fall, in ps):

=============== ====== ============== ============== ============== ==============
partition       corner setup          hold           setup, ECO     hold, ECO
=============== ====== ============== ============== ============== ==============
``rqd_lane``    SS     727.4, 761.5   170.7, 190.7   800.1, 842.1   112.0, 114.8
``rqd_lane``    TT     538.8, 570.0   129.5, 140.6   588.3, 622.8   87.8, 93.3
``rqd_lane``    FF     438.2, 466.0   108.6, 111.2   474.4, 503.6   72.2, 79.2
``rqd_decider`` SS     644.3, 672.2   177.6, 196.2   732.4, 757.8   120.8, 132.9
``rqd_decider`` TT     471.7, 496.0   133.0, 144.6   528.2, 552.3   94.9, 103.7
``rqd_decider`` FF     379.6, 402.0   110.6, 113.8   419.1, 442.0   78.0, 84.9
=============== ====== ============== ============== ============== ==============

A hold arc of 114.8 ps means that ``scan_en`` must stay unchanged for that long after a rising edge at the partition's ``clk`` pin. The setup arcs are long because ``scan_en`` reaches the scan flops through chains of buffers, each driving about 20 ``SE`` pins and the next buffer (17 deep in the lane and 16 in the decider, 940 and 894 ps at SS from the pin to the last flop in shift-mode sign-off). Before the ECO the hold arcs were long because some flops hung on the pin's own net (one in the lane and 10 in the decider), so ``scan_en`` reached them within 9 ps (lane) and 26 ps (decider) at SS. The ECO's port buffer, and in the lane one delay buffer ahead of it, delay every path from the pin: at SS the hold arcs fall by 57 to 76 ps and the setup arcs grow by 73 to 88 ps.

Every output pin of a written model is given 0 fF. ``write_timing_model`` indexes an output's arcs by the load outside the level, with the level's own wire to the pin already inside the arc (``rqd_lane`` alone at FF reads 176.7 ps to ``upd_data[21]`` with 4 fF on the port, and its table at 4 fF 176.6 ps), and it also gives the pin a capacitance (11.0 fF there) that the timer adds to the net's load at the top. The top then counted the lane's wire twice on every output arc: on release run 031's databases the top read hold from ``u_lane3/upd_data[21]`` into the arbiter at +7.0 ps, flat timing at -13.9 ps, and the same top with the pins at 0 fF at -11.1 ps. Input pins keep their capacitance, which is the load that a driver at the top sees.

The clock-to-output tables are measured in the same session and written over the model's. The model's single arc lies near the level's late arrival or above it: for ``upd_data[13]`` at FF and 7.1 fF its table reads 219.9 ps, where the lane alone without derates reads 206.8 ps early and 214.3 ps late, so a top with those views read hold from the lane 11.5 ps better than flat timing did (run 033). For each output, each edge and each load of the table, the session sets the load, reads the parasitics again (the timer keeps them as reduced with the loads of the moment they were read, so a load set afterwards changes nothing), and takes the arrival from the clock and the slew at the pin, without derates: the early ones in the fast view, which the top's hold reads, and the late ones in the slow and typical views, which its setup reads. The top's own 5% derate then applies to these arcs as flat timing applies it to each cell. The fast view therefore reads setup with early arcs and the slow view hold with late ones; flat timing stays the check for both. The setup and hold arcs of the inputs are the model's own and are not measured.

The views are written with the transition that the top gives each partition's clock pin, since an ideal edge makes the partition's first clock buffer faster than it is behind the top's tap (21.4 against 24.7 ps at FF in a lane): 24, 16.5 and 12.5 ps at a lane's pin and 12.7, 8.4 and 6.3 ps at the decider's (SS, TT, FF), read at those pins in run 033. A chip that gives these pins a slower edge sees the partitions' clock-to-output later than the views say. The top's own view is written with an ideal edge at ``clk`` and ``ring_clk``.

The top's views are written with the partitions' hand-off Liberty of the same corner (``TOP_HANDOFF_VIEWS``), so they are estimates as well. The clock arrival files are written the same way, one session a corner, from the top's routed database and its extracted parasitics; they list the mean, earliest and latest arrival over the top's own registers and the register nearest the mean. The tap report is ``make top-tap-report`` on the same database.

Constraints and budgets
~~~~~~~~~~~~~~~~~~~~~~~

``LEVEL_func.sdc`` and ``LEVEL_shift.sdc`` are written by ``write_sdc``, one session a mode, at the slow corner with the extracted parasitics and the clock tree marked as built. Each port delay then names the register whose clock arrival is nearest the mean (``-reference_pin``), as the sign-off reads it. These files keep ``set_driving_cell``. The SRAM's library is written as ``*``, so that they can be read with any corner's copy.

``make budgets`` turns the two SDC files of each partition into ``LEVEL_budgets.txt``, with one row for each port and mode: direction, maximum and minimum delay in ps, clock and reference pin. The table is not written if a port other than the clock lacks a maximum or a minimum delay in either mode. Two rows of the lane's:

.. code-block:: text

   port             direction mode    max_ps   min_ps clock  reference
   msg_data[0]      input     func     485.0     30.0 clk    u_state/ladder[939]$_SDFFE_PN0P_/CLK
   msg_data[0]      input     shift   4000.0      0.0 clk    u_state/ladder[939]$_SDFFE_PN0P_/CLK

Settings
~~~~~~~~

========================== ===========================================================================
variable                   default and use
========================== ===========================================================================
``LANE_HANDOFF_ODB``       ``build/rqd_lane/results/asap7/rqd_lane/base/6_final.odb``
``DECIDER_HANDOFF_ODB``    the decider's ``6_final.odb``
``TOP_HANDOFF_ODB``        the top's ``6_final.odb``
``TOP_HANDOFF_VIEWS``      ``build/handoff``, where the top's sessions find the partitions' Liberty
``HANDOFF``                ``build/handoff``, the output folder
``HANDOFF_EXTRACTION``     ``rcx``; ``placement`` writes placement estimates as the SPEF of a level
                           that is not routed, to try the targets, and such views are no hand-off
========================== ===========================================================================

The GDS is copied from beside the named database, so a level's target fails on a database that has none. Naming another database or extraction writes the views again, even from a file older than they are. The sessions use two threads each, and ``make -j2`` runs two at a time (under 1 GB each for a partition).



Open items
----------

* Release 1.0 (run 031) carries views that counted each output's wire twice and gave one late clock-to-output arc, so chip-level timing on them reads a lane's outputs 10 to 20 ps late, which is optimistic for hold, and a ``clk`` pin 32 nm wide in its LEF. The views and the LEF of run 036 (commit ca2751f) are mended: the pin is 160 nm wide, and the views measure the clock-to-output arcs (Hand-off views above). Their input setup and hold arcs are the model's own and are not measured.
* The drop figures hold every M9 strap at the supply. The chip's drop from its bumps down to M9 adds to them.
* Every figure through an SRAM rests on its typical-only Liberty view.
* After the ECOs the lane keeps +5.8 ps of hold at FF alone (+7.9 ps in func), the decider +3.9 ps (+8.7 ps in func) and the top +5.4 ps; flat timing across the ECO'd levels keeps +2.2 ps of setup at SS and +5.4 ps of hold at FF (runs 037 and 038, and the same in release 1.1's run 039; the released design: +1.2, +8.7 and +3.8 ps alone, +2.5 and +1.2 ps flat, run 036).
* The released levels, with ``scan_en`` timed in shift, miss hold from it (by up to 34.2 ps in the lane at SS), and the partitions fail sign-off's port buffer check on it; release 1.1's ECOs mend both (Scan above).
