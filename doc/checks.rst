Checks beside the sign-off
==========================

The sign-off command leaves some targets to the project. Two short simulations show that no control output is unknown once reset has acted and that every scan chain shifts, a flat run times the whole hierarchy, and short scripts measure area, threshold, power and clock figures. The two simulations run under Icarus Verilog and write to ``build/checks``.

Four-state reset simulation
---------------------------

``make xreset`` simulates ``rqd_top`` from a state in which every register and every SRAM word is X. Both clocks run (``clk`` at 969.7 ps, ``ring_clk`` at 8 ns). Both resets and every functional input stay X until the resets fall, so no register can lose its X through a quiet input before the reset. Both resets then fall together 1 ns after a ``ring_clk`` edge and are held low for 16 ns, the minimum length, which spans two ``ring_clk`` edges. They are released between clock edges, the inputs go to 0 at the release, and the feed stays quiet until E0+135.

Every control output must be 0 or 1 from the release of its reset. Each is sampled just before every rising edge of its clock, as a register at that edge would take it, from E0 on in the ``clk`` domain and from RE0 on in the ``ring_clk`` domain (interface specification, Reset). No edge falls between the release and E0 or RE0, so the first sample also covers that time.

========================================================================= ========
signal                                                                    clock
========================================================================= ========
``feed_resync[3:0]``, ``act_valid``                                       ``clk``
``ring_out_valid``                                                        ``ring_clk``
lane ``ready``, ``busy``, ``upd_valid``, ``unexpected``                   ``clk``
decider ``upd_credit``, ``act_valid``, ``busy``, ``credit_error``         ``clk``
========================================================================= ========

A reset that spans one ring edge is too short. The ring's valid registers take their reset from the reset register behind the synchroniser, which goes low only at the first ring edge of a reset, so they clear at the second. After a single edge, ``ring_out_valid`` is still X when the ring master samples it at RE0, and the configuration node's write request can carry X into the core after the core's own reset has ended.

After the quiet phase the testbench grants 16 action credits, sends three messages on each channel (an add by others, our own add and an execute, each to a different lane) and three ring frames (a configuration write, a status read and a read below 0x80). The checks stay on through this traffic, and the run fails unless at least one action and one ring frame come out, so the traffic cannot pass unseen. The testbench prints a table of X samples per signal and ends with ``XRESET PASS`` or ``XRESET FAIL``.

The simulation runs twice:

* on the RTL, as a word-level Yosys netlist (``read_slang``, then ``proc``, ``memory`` and ``opt`` without mapping to gates), with the SRAM model and the clock gate as RTL;
* on the synthesised netlists of the top, the lane and the decider with the kit's ASAP7 cell models, renamed to their RVT twins because the kit ships behavioural models for RVT only. Where ``build/rqd_decider`` holds no netlist, the decider's word-level netlist stands in.

The RTL goes through Yosys because Icarus 13 rejects a variable index into an array of packed arrays (for example ``feed_data[index][FEED_LANE_LSB +: 2]`` in ``rqd_crossbar_slice``, a similar select in ``rqd_top``, and the constant function of ``rqd_decider_evaluate``). The word-level netlist keeps every process as written, so its X behaviour is close to the RTL's, but a ``case`` or ``if`` becomes a multiplexer, which passes X from its select where the RTL would pick a branch.

``make xreset-selftest`` runs the RTL view twice and expects each run to fail on the signal named here. The first removes the reset of ``resync_wait`` from a copy of ``rqd_replay_control`` and must find ``feed_resync[0]`` X at E0. The second holds both resets low for 10 ns, one ring edge (``XRESET_RESET_LOW=10000``, in ps), and must find ``ring_out_valid`` X at RE0.

Scan shift simulation
---------------------

``make scan-shift LEVEL=rqd_lane`` writes the level's netlist from ``build/LEVEL/placed.odb`` and shifts every chain at 100 MHz with ``scan_en`` high (``NETLIST=...`` takes a given netlist instead). A script traces each chain in the netlist itself, from ``scan_in[k]`` through the ``SI`` and ``QN`` pins of the SDFH flops and any buffers or inverters between them, to ``scan_out[k]``. Every SDFH stage inverts, so the expected polarity is the parity of the stages and inverters. It fails on a chain that stops, forks or loops, and on a scan output with more than one driver.

The testbench then drives a pseudo-random pattern into every chain for the longest chain's length plus 8 cycles. A chain of length L must give X at its output for the first L cycles, while the flops still hold their unknown start state, and then the pattern delayed by exactly L cycles with the expected polarity. At the top, chains 0 to 9 enter the partitions and are checked at their own level. Chains 10, 11 and 12 must trace at the top.

``make scan-selftest`` takes the lane's netlist twice, once with the ``SI`` of one flop tied low (the trace finds the break) and once with its ``SE`` tied low (only the shift finds it, because the flop then takes its functional input), and expects both to fail.

What these checks leave out
---------------------------

Neither check models timing: the cell models run with zero delay, so a race between the gated and ungated clock branches is not seen. The reset simulation covers one reset of both domains together from an all-X start, not each reset alone or a reset in mid-traffic, which the top-level testbench covers. Its run ``test=cold`` starts both domains from Verilator's random register contents (``+verilator+rand+reset+2`` with the seed in the run's plusargs) and holds each reset alone, and then both together, low for exactly 16 ns, the least length. A second run of it with ``+first=both`` and another seed puts both resets together first, so that they too are released from the random contents. Verilator has no X, so an unreset register shows there as a wrong value against the reference model. The reset simulation checks control outputs only, not data. The scan simulation does not check capture, the clock gates under ``scan_en`` beyond their being open, or the order of flops in a chain.

Results
-------

The scan runs below shift the final routed netlists (``6_final.v``) of each level, given with ``NETLIST=``. The top's was that of run 020 before its timing ECO, which changed buffers and sizes only.

============================================ ========= ============================================
run                                          time      result
============================================ ========= ============================================
``xreset``, RTL (word-level)                 10 s      pass, 7,436 samples, 8 actions, 3 frames
``xreset``, netlists of all three levels     42 s      pass, 7,436 samples, 8 actions, 3 frames
``xreset-selftest``                          17 s      both runs fail as expected
``scan-shift LEVEL=rqd_lane``                32 s      pass, chains 0 and 1 of 1,928 flops each
``scan-shift LEVEL=rqd_decider``             20 s      pass, chains 0 and 1 of 1,024 flops each
``scan-shift LEVEL=rqd_top``                 60 s      pass, chains 10 and 11 of 2,943 flops, 12 of 322
``scan-selftest``                            37 s      both copies fail as expected
============================================ ========= ============================================

The netlist run of ``xreset`` used the synthesis netlists of the top, the lane and the decider, and passes with the released top and with the top of the patched RTL. In the mutated copy, ``feed_resync`` was X from E0 on, the lanes' ``busy`` and ``unexpected`` turned X at E0+158 and E0+160 during the traffic, and no action came out. With the resets held for 10 ns, the RTL view found ``ring_out_valid`` X at RE0 alone. The netlist view found the same, and in addition the decider's ``cfg_valid`` was X from E0+4 to E0+6. The decider's four control outputs and ``act_valid`` then turned X at E0+138, when the first action credits arrived, and the lanes' ``busy`` at E0+168 to E0+170. In the self-test with ``SI`` tied low, the trace stops after 920 flops of the lane's chain 1; with ``SE`` tied low, the chain traces but the shift fails.

Chains 10 and 11 of the top hold an odd number of flops, so they invert. An earlier placed top failed the check because its stitching left port buffers driving the ports' old nets, which the written Verilog showed as two drivers on ``scan_out[10]`` to ``scan_out[12]``. Every top placed since (runs 017 and 020) passes, with each scan output driven by one buffer, but the cause of the earlier fault was not traced further. The lane's stitching now gives a chain's output a buffer of its own wherever the port has none.

Flat timing across levels
-------------------------

The sign-off times the top with the partitions' Liberty models, so it leaves out the paths inside them and sees each crossing between levels through a model. ``make flat-timing`` times the whole design flat in OpenSTA (``sta``) instead. It reads the top's final netlist and each partition's, links all five partition instances as logic, reads each level's SPEF (a partition's with ``read_spef -path`` for each of its instances) and then the top's SDC. Each corner (slow, fast) and mode (``func``, ``shift``) gets a session of its own. The sessions run one at a time, because a session of the whole design takes about 6 GB.

Inputs
~~~~~~

``FLAT_SOURCE`` selects where the netlists and SPEF files come from:

=============== ============================================= ===============================================================
source          netlist                                       parasitics
=============== ============================================= ===============================================================
``signoff``     ``build/signoff/LEVEL/layout/final.v``        ``build/signoff/LEVEL/parasitics/SS.spef``, ``FF.spef``
``flow``        the flow's ``6_final.v``                      the flow's ``6_final.spef`` at both corners
``handoff``     ``build/handoff/LEVEL/LEVEL.v``               ``build/handoff/LEVEL/LEVEL_CORNER.spef``
=============== ============================================= ===============================================================

``signoff`` is the default. ``FLAT_NETLIST_LEVEL`` and ``FLAT_SPEF_LEVEL_CORNER`` (for example ``FLAT_SPEF_rqd_top_slow``) name a single file instead. ``FLAT_TOP=rqd_lane`` times a lane alone against its own SDC, which is how the script was compared with the lane's sign-off.

Each session reads the standard cells of its corner and the SRAM's typical view. The sequential libraries are read from a copy in which the clock gate's falling arc carries no condition, since a gate held open by ``scan_en`` would otherwise pass no rising edge in the timer and leave the shift mode's registers untimed. The sign-off reads the libraries the same way. The clock tree is taken as built, clocks are propagated and the analysis is on-chip variation. The SRAM's 10% derate is set in the partition's SDC, which a flat run does not read, so the script sets it again. The top's port budgets then count from the mean clock arrival over every register of the flat design, the partitions' registers and SRAMs included, while the top's sign-off counts only its own registers.

Results and limits
~~~~~~~~~~~~~~~~~~

The run prints one row for each session: worst setup slack, total negative setup slack, worst hold slack, timed endpoints, failing setup and hold endpoints, the share of cells that drive a loaded net without parasitics, registers without a clock, and the worst setup and hold slack of the paths from ``scan_en`` (``-`` where it has none, as in ``func``). The worst ``scan_en`` path of each clock goes to ``scan_enable.rpt``. It ends with ``FLAT TIMING PASS`` or ``FLAT TIMING FAIL``, and it fails on:

* a session that stops, for a netlist or SPEF that cannot be read, a top that does not link without black boxes, or a partition instance that is not linked as its partition's logic;
* a negative setup or hold slack;
* more than 0.1% of the cells (``FLAT_UNANNOTATED_LIMIT``) driving a loaded net without parasitics;
* a register without a clock, or no timed endpoint at all;
* a ``shift`` session in which ``scan_en`` has no timed setup or hold path.

In shift mode the tester lowers ``scan_en`` for each capture and raises it again between shift cycles, so the SDC times it like any other input there, and the flat run reads the top's SDC. A session in which it stays constant would leave every path from it untimed, as all sessions did before commit c02b8cb.

Drivers without a load, such as unused SRAM outputs and the tree's dummy loads, have no parasitics and are not counted. The worst ten setup and hold paths of each session are written to ``setup.rpt`` and ``hold.rpt`` under ``build/checks/flat/TOP/CORNER_MODE/``, beside ``unannotated.txt``, and the table to ``summary.txt``.

A net that crosses a partition's edge has a piece in the partition's SPEF and a piece in the top's, and the flat session keeps only one of them: on run 033's databases the lane's output buffer ``u_lane1/output626`` drove 7.1 fF in the flat session, the top's piece of its net alone, while the lane's own piece (from the buffer to the pin) was left out. Where that piece is long (11.0 fF on the lane's ``upd_data[21]``), the flat session reads the lane's output earlier than it is, which is pessimistic for hold and optimistic for setup on those paths. The sign-off of the top reads the whole net, the partition's piece inside the timing view's arcs. On run 033's databases, a session that timed the top as sign-off does, with the partitions' views as now written (measured clock-to-output tables, see the timing views in the integration notes), read -6.3 ps on the worst hold path into the arbiter, and the flat session -8.0 ps. This has not been mended in the script.

The partitions' SDC files hold no path exception, so the top's SDC alone constrains the flat design. A partition that gains one must have it repeated for the flat run. The SRAM paths rest on the typical view and are estimates.

``make flat-timing-selftest`` runs the lane alone on three faulty inputs, and each run must fail for its own reason. In the first the fast corner's SPEF is missing. In the second the first scan flop of a copy of the lane's netlist (``busy``) has its clock pin left open, which leaves every slack positive and is found only as a register without a clock. In the third a copy of the lane's SDC (``FLAT_SDC``) holds ``scan_en`` at 1, so that the shift sessions have no path from it.

Runs so far
~~~~~~~~~~~

Run 036 (``make signoff`` from a clean checkout of ca2751f) timed the whole design flat on the final databases of all three levels with the flow's SPEF:

======== ======== ============= ============ ========== ============= ============
corner   mode     setup         hold         endpoints  failing setup failing hold
======== ======== ============= ============ ========== ============= ============
slow     func     2.5 ps        21.3 ps      51,829     0             0
slow     shift    5,422.8 ps    21.3 ps      51,829     0             0
fast     func     191.1 ps      1.2 ps       51,829     0             0
fast     shift    5,611.4 ps    1.2 ps       51,829     0             0
======== ======== ============= ============ ========== ============= ============

No loaded net lacked parasitics and every register had a clock (``FLAT TIMING PASS``). Both self-tests failed for their own reasons in the same run. The margins are thin; the worst hold is the lane's own path, which reads +1.2 ps at FF alone too. The shift sessions of this run held ``scan_en`` at 1 and timed no path from it.

With ``scan_en`` timed in shift, the lane alone on run 036's databases and the flow's SPEF (``FLAT_TOP=rqd_lane FLAT_SOURCE=flow``, about 30 s a session) gave:

======== ======== ============= ============ ========== ============= ============ ============= ============
corner   mode     setup         hold         endpoints  failing setup failing hold ``scan_en``   ``scan_en``
                                                                                   setup         hold
======== ======== ============= ============ ========== ============= ============ ============= ============
slow     func     19.4 ps       27.4 ps      8,726      0             0            none          none
slow     shift    4,947.7 ps    -33.9 ps     12,582     0             1            4,947.7 ps    -33.9 ps
fast     func     293.8 ps      1.2 ps       8,726      0             0            none          none
fast     shift    5,346.8 ps    -21.7 ps     12,582     0             15           5,346.8 ps    -21.7 ps
======== ======== ============= ============ ========== ============= ============ ============= ============

The whole design on the same partitions and the top rebuilt from commit 5130a36 (``FLAT_SOURCE=flow``, about 2.5 minutes a session) gave the ``func`` rows of run 036 to the tenth of a picosecond, and in shift:

======== ======== ============= ============ ========== ============= ============ ============= ============
corner   mode     setup         hold         endpoints  failing setup failing hold ``scan_en``   ``scan_en``
                                                                                   setup         hold
======== ======== ============= ============ ========== ============= ============ ============= ============
slow     shift    2,041.0 ps    -9.4 ps      75,595     0             22           2,041.0 ps    -9.4 ps
fast     shift    3,623.7 ps    -18.3 ps     75,595     0             73           3,623.7 ps    -18.3 ps
======== ======== ============= ============ ========== ============= ============ ============= ============

Every failing path runs from ``scan_en`` into the FIFO words of crossbar slice 0, as in the top's sign-off. The partitions' own near-pin flops pass here, because the top's buffer chains bring ``scan_en`` to their pins 652 ps or more after its own pin at FF (lanes 0 and 1; 1.1 to 1.3 ns for the decider and lanes 2 and 3).

The lane alone fails on its hold from ``scan_en``, the same miss as in its sign-off (integration notes, section Scan). The 3,856 endpoints that shift gains are the scan flops' ``SE`` pins. All three self-tests failed for their own reasons on the same databases, the third with ``scan_en has no timed setup or hold path in shift`` in both shift sessions.

Earlier, the whole design was timed flat on the sign-off outputs of all three levels (lane run 104, decider run 019, top run 020 after its ECO), about 75 s a session:

======== ======== ============= ============ ========== ============= ============
corner   mode     setup         hold         endpoints  failing setup failing hold
======== ======== ============= ============ ========== ============= ============
slow     func     7.1 ps        21.9 ps      51,838     0             0
slow     shift    5,477.2 ps    21.9 ps      51,838     0             0
fast     func     227.9 ps      -5.2 ps      51,838     0             52
fast     shift    5,700.6 ps    -5.2 ps      51,838     0             52
======== ======== ============= ============ ========== ============= ============

No loaded net lacked parasitics and every register had a clock. The 52 hold misses all run from the lanes' ``u_sender/upd_data`` registers into the top's write-gated arbiter words, which see the clock after the partitions' registers. The top's sign-off reads the lanes' Liberty models and passes hold on the same crossing, so only the flat run finds them. The check fails, and the miss is listed.

The lane alone (``FLAT_TOP=rqd_lane``) on the sign-off's outputs of the routed lane, about 15 s a session. The figures match the lane's own sign-off to within 0.3 ps, and the same run on the lane's hand-off netlist and SPEF (``FLAT_SOURCE=handoff``) gave the same table:

======== ======== ============= ============ ========== ========== ====================
corner   mode     setup         hold         endpoints  failing    sign-off setup, hold
======== ======== ============= ============ ========== ========== ====================
slow     func     11.9 ps       27.8 ps      8,721      0          11.9 ps, 27.8 ps
slow     shift    5,686.4 ps    27.8 ps      8,721      0          5,686.7 ps, 27.8 ps
fast     func     303.6 ps      1.3 ps       8,721      0          303.7 ps, 1.3 ps
fast     shift    5,818.9 ps    1.3 ps       8,721      0          5,819.0 ps, 1.3 ps
======== ======== ============= ============ ========== ========== ====================

No loaded net lacked parasitics and every register had a clock. The lane's paths through its SRAMs rest on the typical view, so these figures are estimates.

``flat-timing-selftest`` failed both runs as expected. Without the fast SPEF both fast sessions stopped at ``cannot read parasitics`` while the slow ones passed. With the open clock pin every session reported ``1 registers without a clock``, although every slack stayed positive. A session of the top given an empty file for the decider's netlist stopped at ``rqd_top does not link``.

To try the run across the hierarchy, the top's clock-tree database was written out by ``handoff-top`` with placement estimates as its SPEF and timed flat with the routed lanes and decider (``FLAT_SOURCE=handoff``, the top's netlist and SPEF named by ``FLAT_NETLIST_rqd_top`` and ``FLAT_SPEF_rqd_top_CORNER``). All five instances linked as logic, the 168,840 cells had 7 partly annotated drivers (0.004%), and each session took about 75 s. This top holds the netlist from before the write clock gates, its tree was built on the clock views, and its wires are estimates, so the figures below show what the check finds and are no result of the design:

======== ======== ============= ================= ============ ==================
corner   mode     setup         failing setup     hold         failing hold
======== ======== ============= ================= ============ ==================
slow     func     -137.0 ps     3,477             12.4 ps      0
slow     shift    5,397.0 ps    0                 12.4 ps      0
fast     func     238.0 ps      0                 -63.4 ps     364
fast     shift    5,683.6 ps    0                 -63.4 ps     364
======== ======== ============= ================= ============ ==================

The worst setup paths stay inside the top (crossbar slice 2, from ``channel_pointer[0]`` into its FIFO and replay registers). The worst hold paths cross a level: from ``u_lane0/u_sender/upd_data`` into the top's ``u_arbiter.buffer[0]``, whose clock arrives 139 ps after the lane register's at FF (383.3 ps against 244.5 ps). This crossing is the first thing to look at once the top is routed.

On the top's placed database, which has no clock tree, the run linked and annotated in the same way, but the unbuffered clock net left every slack meaningless.

Area, threshold, power and clock figures
----------------------------------------

Several targets of the specification are not measured by the sign-off command, so short scripts in ``checks/figures`` measure them. Each prints its figure beside the limit with PASS or FAIL, and exits with an error when a figure fails or cannot be measured: a missing or unreadable database, a report line or window that cannot be parsed, or too few pins with a simulated activity.

Utilisation, hold buffers and SLVT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make figures LEVEL=rqd_lane`` reads the level's final database (``FIGURES_ODB=...`` takes another) and sorts every instance by its master. Fill, decap (``DECAP*``) and tap cells (``TAPCELL*``) are left out of all three figures.

============== ========================================================== ===================================
figure         definition                                                 limit
============== ========================================================== ===================================
utilisation    standard-cell and macro area over core area                54% lane, 60% decider, none at top
hold buffers   area of the instances named ``hold`` and a number, over    under 10% at each level
               the standard-cell area
SLVT           cells whose master ends in ``_ASAP7_75t_SL``, over the     at most 28% at each level
               standard cells
============== ========================================================== ===================================

OpenROAD names every buffer that its hold repair inserts ``hold`` followed by a number, and the script goes by that name. Hold repair is complete only once a database is routed, so on a database without routing the hold figure fails, and so does the utilisation of a level that has a limit. For the top the placed database is the default; ``make signoff`` names each level's final database. Its utilisation counts the partitions as macros and is printed for information only.

``make figures-selftest`` first runs the script on a copy of the lane that passes, then spoils three further copies: the core is cut down until the cells fill 65% of it, cells are renamed as hold buffers until they hold 12% of the area, and RVT and LVT cells are swapped for their SLVT twins until 35% of the cells are SLVT. Each copy must fail on its own figure, and a missing database must fail as well.

Idle power
~~~~~~~~~~

``make figures-power`` compares the standard-cell power of the whole top with the feed quiet against its power under the sustained workload. The limit is 15%. The activity comes from the testbench itself, run on the netlists of all three levels:

#. Each level's netlist is written from its database (``FIGURES_TOP_ODB``, ``FIGURES_LANE_ODB``, ``FIGURES_DECIDER_ODB``) without fill, decap and tap cells. The cells are zero-delay models that Yosys builds from the kit's typical Liberty files. We do not use the kit's own Verilog models, because they exist for RVT only and take their inputs through the delayed signals of timing checks, which Verilator ignores. The clock-gating cells are written by hand, since Yosys cannot read their state table.
#. The testbench is built with Verilator on these netlists, and the runs ``test=workload`` and ``test=idle`` must pass on them. Each run is made twice. The first finds the window that the testbench reports (``FIGURE workload_start_ns`` and ``workload_end_ns``, or the ``idle`` pair, 2,000 cycles each). The second dumps every net of the three netlists from the window's start and must report the same window.
#. ``vcd_activity.py`` counts the toggles and the time at 1 of every net bit within the window, for the top and for each of the five partition instances.
#. ``power.tcl`` loads each level's database with the typical libraries of all three thresholds and its SPEF (``FIGURES_LANE_SPEF``, ``FIGURES_DECIDER_SPEF``, ``FIGURES_TOP_SPEF``), or placement estimates where none is given. Every standard-cell pin gets the activity of its net, and the figure is the total power less the macro and pad groups. Each lane copy and the decider get the activity of their own instance. The SRAMs are not counted, and neither are the partitions in the top's own figure, whose power comes from their own databases.

A level fails when fewer than 95% of its standard-cell pins get an activity from the dump. The whole figure takes about eight minutes, most of it in building the testbench.

The self-test holds the six root clock gates open in a copy of the top's database, by tying their test enable to a tie-high net, and runs the whole figure on it. The partitions then stay clocked while the feed is quiet, and the figure must fail on the limit itself, not on some other error.

The figure is an estimate. The simulation has zero delay, so glitches are not counted. The top is taken from its placed database, which has no clock tree and only estimated parasitics, so the top's own power leaves out its tree in both runs. The partitions use their routed databases with extracted parasitics.

Clock across levels
~~~~~~~~~~~~~~~~~~~

The clock targets cover every register of the chip, counted from the ``clk`` port: the arrivals at every tap of the H-tree may spread by at most 20 ps, all registers of all levels by at most 100 ps (core skew), and none may see the clock later than 595 ps. The H-tree has eight taps, one at each partition's clock pin and three for the top logic (``clk_tap_top`` for its gated registers, ``clk_tap_write`` for the write gates and ``clk_tap_free`` for the registers that never stop). The top's tap report (``make top-tap-report``) gives the arrival at each partition's clock pin, at the pin that drives each of the top's tap nets, and the earliest and latest of the top's own registers at one corner, and fails when the eight taps spread by more than 20 ps. ``make figures-clock FIGURES_CORNER=slow`` adds each partition's own tree to its taps. ``partition_clock.tcl`` times the partition's final database with its SPEF, its own constraints in ``func`` mode and propagated clocks, and takes the earliest and latest late arrival at its register clock pins (SRAM clock pins excluded). The port's driving cell is dropped, so that the arrival counts from the pin, where the tap report ends. ``clock_levels.py`` then adds these to each tap and gives the three figures. ``FIGURES_TAP_LOG`` names another tap report.

The figures are estimates, because the tap report is made on the top's clock tree database with placement parasitics and the partitions' timing views, while the partitions' own arrivals come from their routed databases.

``make figures-clock-selftest`` (part of ``figures-selftest``) moves lane 0's tap 30 ps later, and in a second copy the free tap 30 ps earlier, in copies of the tap report and expects the tap spread to fail on each. It expects the same of the released top's tap report at SS, and it leaves the decider's arrivals out and expects the script to fail. ``make top-tap-selftest`` expects the tap report to fail on a copy of the top's clock tree with lane 0's branch buffer moved 60 um, and on the released routed top, whose write gates' tap comes 163.1 ps ahead of the earliest partition tap at SS (run 040).

Scan enable paths
~~~~~~~~~~~~~~~~~

``make figures-scan-enable LEVEL=rqd_lane FIGURES_CORNER=slow`` reads the level's final database and SPEF (``FIGURES_SCAN_ODB`` and ``FIGURES_SCAN_SPEF`` name others, such as sign-off's ``layout/final.odb`` and ``parasitics/SS.spef``), reads the level's SDC in shift mode (``FIGURES_SCAN_MODE``) and prints the worst setup and the worst hold path from ``scan_en`` for each pair of launch and capture clock. The top reads the partitions' timing views from ``build/handoff`` (``FIGURES_VIEWS``). Where the launch and the capture clock are the same, the row also gives the least time from an edge of ``scan_en`` at its pin to the next clock edge at the clock pin (setup), or from a clock edge to the next edge of ``scan_en`` (hold). The figure counts from the input delay's point, so the port's driving cell is part of it, and it holds the 5% derates and the uncertainty. The table goes to ``build/checks/figures/scan_enable/LEVEL_CORNER_MODE.txt``. The script fails when ``scan_en`` has no timed setup or hold path, and ``make figures-scan-enable-selftest`` runs it in ``func``, where ``scan_en`` is held at 0, and expects that failure.

Figure results
~~~~~~~~~~~~~~

The figures below were measured in run 036 (``make signoff`` from a clean checkout of ca2751f) on the final routed databases of the lane, the decider and the top, with the top's tap reports made on its final database and SPEF.

============== ===================== ============================================ ========
figure         database              measured                                     result
============== ===================== ============================================ ========
utilisation    lane                  53.71% (3,627.0 um2 cells, 1,685.4 um2       PASS
                                     SRAMs, 9,891.1 um2 core)
utilisation    decider               60.02% (2,918.5 um2 cells, 4,862.5 um2 core) PASS
utilisation    top                   84.10%, partitions counted as macros         no limit
hold buffers   lane                  0.84% (419 buffers, 30.5 um2)                PASS
hold buffers   decider               1.30% (520 buffers, 37.9 um2)                PASS
hold buffers   top                   1.68% (1,070 buffers, 80.4 um2)              PASS
SLVT           lane                  3.14% (827 of 26,377 cells)                  PASS
SLVT           decider               10.57% (2,414 of 22,840 cells)               PASS
SLVT           top                   13.42% (4,271 of 31,829 cells)               PASS
idle power     all three             2.69% of the workload's power (estimate)     PASS
tap spread     top, SS               177.2 ps over every tap (124.5 TT, 95.2 FF;  OPEN
                                     run 040; estimate)
core skew      all levels, SS        77.5 ps (51.3 TT, 53.1 FF; estimate)         PASS
insertion      all levels, SS        561.5 ps (estimate)                          PASS
============== ===================== ============================================ ========

Standard-cell power at the typical corner, over the 1,938 ns windows of the two runs:

============= =========== ========= ======== ========== ==============
instance      level       workload  idle     idle share pins annotated
============= =========== ========= ======== ========== ==============
``dut``       top         10.164 mW 1.696 mW 16.7%      100%
``u_lane0``   lane        12.630 mW 0.040 mW 0.3%       100%
``u_lane1``   lane        12.688 mW 0.040 mW 0.3%       100%
``u_lane2``   lane        12.669 mW 0.040 mW 0.3%       100%
``u_lane3``   lane        12.620 mW 0.041 mW 0.3%       100%
``u_decider`` decider     10.748 mW 0.067 mW 0.6%       100%
whole top                 71.520 mW 1.924 mW 2.7%
============= =========== ========= ======== ========== ==============

While the feed is quiet every partition's root gate stays closed, so the partitions draw leakage only. What is left is the top's own logic, which the root gates do not stop (the feed registers, the gate-enable registers, the reset and ring logic). Both runs pass on the netlists of all three levels. The top's hold buffers fell from 9.48% of its cell area in run 021 to 3.10% once the scan chains kept each clock group together (run 024), to 1.31% on the final outline (run 031), and to 1.68% with the hold round of the electrical ECO (run 036).

The top's own registers spread over 62.0 ps at SS (484.0 to 546.0 ps in run 036's tap report), within the 100 ps target; in run 021 the core skew failed at every corner (135.0 ps at SS).

=========================== ================================================================
self-test                   result
=========================== ================================================================
``figures-selftest`` area   each spoilt copy fails on its own figure, and a missing database
                            fails
``figures-selftest`` power  the six root gates held open give 68.18% and the figure fails
                            (run 036)
``figures-clock-selftest``  the released top's report (177.2 ps) and a lane tap 30 ps late
                            (207.2 ps) fail, the top logic's taps at the partitions' mean
                            pass the spread (14.2 ps), and the missing decider fails (run
                            040)
=========================== ================================================================
