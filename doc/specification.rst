Sensa-RQD specification
=======================

Sensa-RQD tracks where our resting quotes stand in the exchange queues and decides, for every change at a quoted level, whether to keep the quote, cancel it or reprice it to another level. Four order-feed channels enter on the west edge. A crossbar sends each message by instrument to one of four lanes. Each lane keeps the order records and level aggregates of its 16 instruments in six SRAMs and reports every change of a quoted (instrument, side) to one decider, which sends a 96-bit action to order entry on the east edge. The block is built in ASAP7 as two hardened partitions, ``rqd_lane`` (four copies) and ``rqd_decider`` (one), under the top level ``rqd_top``, with the core clock at 1.03125 GHz.

What is seen at the ports, the formats, the message rules and the exact cycles are in the interface page (Sensa-RQD interface). This page explains the design, its floorplan and clocking, and derives the main sizes and margins.

Levels
------

============== ================= ======== ============================== =========================
level          module            copies   memories                       clocks
============== ================= ======== ============================== =========================
top            ``rqd_top``       1        none                           ``clk``, ``ring_clk``
lane           ``rqd_lane``      4        six ``fakeregfile_128x64``     ``clk`` (gated tap)
decider        ``rqd_decider``   1        none                           ``clk`` (gated tap)
============== ================= ======== ============================== =========================

The decider's size is set by ``CANDIDATES``, the number of reprice levels scored beside our own for each update (2 to 6 accepted). It is 2 in this build, the value that brings the total nearest to the planned 112,000 cells (see Cell counts). The measured counts of each level are kept with the runs.

Data flow
---------

A message is registered by the top's feed register in the centre column, passes the crossbar slice of its lane and is registered again at the lane's input. The lane reads the order record (named by the message's handle) and the level aggregate (named by slot, side and level) in the same cycle, applies the message in one read-modify-write step, and writes both words back together. The quote, the ladder origin and the eight compressed level totals of each (slot, side) are kept in registers beside the SRAMs, because the SRAM read port is taken by a message in every cycle and the update must be assembled at any time. A changed quote is flagged, and the flags are sent round-robin while the lane holds a credit. The top's arbiter picks one update a cycle from the four lanes and sends it to the decider, which scores our level and the candidates side by side and drives the action.

Without contention a message takes 14 edges from the feed register to the action register, against a limit of 15 (interface page, Latency). Every partition port is registered on both sides of the boundary, so no combinational path crosses a partition edge and the long corner-to-centre wires get a whole cycle.

Credits
~~~~~~~

A ready signal would pass two registers on its way back, so every handshake between levels uses credits. A buffer that must not lose throughput holds at least the credit round trip. For a lane the trip is four edges: the lane sends at edge k, the top forwards the update and returns the credit at k+1, the lane registers the credit at k+2 and may spend it again for k+3. Four credits and four buffer entries per lane therefore keep one busy lane at one update per cycle. The arbiter-to-decider loop has the same shape and the same depth.

Order entry grants action credits. The decider takes an update into its pipeline only with a credit in hand, so an action always has a slot at order entry, and the decider's input buffer absorbs the updates that the arbiter has already sent.

Lane
~~~~

The six SRAMs hold 512 order records (four SRAMs selected by handle bits 8:7) and 256 level aggregates (two SRAMs selected by slot bit 3, 16 slots x 2 sides x 8 levels). A record holds valid, slot, side, level, remaining size, our own flag, and its position relative to our quote: the side's quote epoch at its arrival and a flag that our quote rested at its level then. An aggregate holds total size, queue ahead and our size, 20 bits each. We hold at most one quote per (slot, side), so queue ahead and our size are zero at every other level.

The level update is the timing-critical loop. The SRAM data is registered, passes a forwarding mux, then a 20-bit subtract and compare, and the results are written back at the next edge. A message that follows another to the same word reads stale data (one cycle behind) or X (two cycles behind, since the read meets the write edge), so the results of the two previous messages are forwarded by address for both memories. A third message reads the SRAM after the write and needs no forwarding.

Each join of our quote increments the side's 12-bit epoch, so a rejoin never rewrites the records that were resting. A record is ahead of our quote unless it arrived while this same quote rested at its level. The epoch wraps after 4,096 joins.

After reset every record and aggregate reads as empty. A counter that reset sets to zero writes all 128 words of the six SRAMs in 128 cycles from the release of the lane's reset, so the clear works from an unknown start state. The lane holds ``ready`` low until then, and the top drops and counts the lane's messages meanwhile.

Decider
~~~~~~~

For each update the decider scores our level and ``CANDIDATES`` other levels, the ones nearest to ours in the ladder order that the origin gives. A level's unit value is its edge times the fill factor looked up from its queue, less its adverse-selection cost, and the score is our size times that value (less a reprice penalty for a candidate). The decision is cancel when no score is positive, keep when our level is best within a hysteresis, and reprice otherwise. The tables are written over the ring.

The pipeline is five stages after the input register: the table lookups, two product stages, the best candidate, and the decision with the action register. A score is size x (edge x fill - adverse x 256), which is computed as (size x fill) x edge - (size x adverse) x 256, so that each product stage holds only multiplies by 8-bit table values. A single 20 x 18-bit product did not fit one cycle at SS. All candidates are evaluated side by side, so the decider takes one update per cycle for every value of ``CANDIDATES``.

Top logic
~~~~~~~~~

The crossbar has one slice per lane. A slice writes every message of the cycle for its lane (up to four) into a 16-entry FIFO in a rotating channel order, and the lane drains one a cycle. A burst beyond the FIFO depth drops a message. The book behind that lane is then wrong, so the top resets the lane, raises ``feed_resync`` and drops its messages until the book builder marks the start of a replay with a sync message. The arbiter has a four-entry update buffer per lane, bypassed when empty, and a round-robin pick into one output register.

The ring is a chain of register nodes on ``ring_clk`` in the south part of the centre column. Configuration writes reach the decider by a four-phase request-acknowledge handshake with held data. Status reaches the ring by a snapshot handshake that repeats without pause, so a read is answered at once from a copy that is at most 16 ring cycles old.

Cell counts
-----------

The counts below are those of the flow's synthesis at the slow corner, buffers included. Every level came out well above the plan's estimate, because the lane's quote and ladder registers and the top's FIFOs are registers without enables in ASAP7, and each stored bit pays a multiplexer and often an inverter beside its flop. ``CANDIDATES`` was set to 2, its lowest accepted value, to come nearest the planned total.

=========== ========== ========== ===========================================
level       planned    measured   run
=========== ========== ========== ===========================================
lane        20,000     29,062     001 (each of four copies)
decider     22,000     20,847     019 (20,652 with plain products, run 007)
top         10,000     27,921     020 (25,018 before the held writes, run 016)
total       112,000    165,016
=========== ========== ========== ===========================================

Clocks and resets
-----------------

============= ============ ============ ============ ===============================================
clock         port         ``func``     ``shift``    derivation
============= ============ ============ ============ ===============================================
``clk``       ``clk``      969.697 ps   10 ns        25.78125 Gb/s feed line rate divided by 25
``ring_clk``  ``ring_clk`` 8 ns         10 ns        125 MHz management ring
============= ============ ============ ============ ===============================================

The two clocks are asynchronous in both modes. Every crossing goes through a two-stage synchroniser (``rqd_sync``) or is held data qualified by one, and each is bounded in the constraints by a maximum delay of one ``clk`` period without clock latency. Scan flops in ASAP7 have no asynchronous reset, so every register except the reset synchronisers uses a synchronous reset. Each reset clears a two-stage synchroniser in its own domain asynchronously and is released by it, and a reset register behind the synchroniser drives the domain's synchronous resets. Registers therefore clear at the second edge after a reset falls, or the third in a partition, which registers its reset on entry. Each reset is synchronised into the other domain as well to return the handshakes to idle.

Clock tree
~~~~~~~~~~

A scripted H-tree on M6 and M7 carries ``clk`` from the die centre to a tap at each lane's clock pin (four points symmetric about the centre), one at the decider and three for the top logic beside the root: ``clk_tap_top`` for its gated registers, ``clk_tap_write`` for the write gates and ``clk_tap_free`` for the registers that never stop. The clock port enters at the north edge and reaches the root beside the decider. Each partition builds its own tree from its clock pin to a common insertion-delay target of 190 ps at SS (the lane's unpadded tree), so that the lanes (with SRAMs) and the decider (without) reach their registers at the same time. Buffers between the clock pin and the tree's root pad the decider to the target.

The tree builder balances none of the top's three trees (free, gated and write gates) against another, and not the write gates' branches among themselves, so we add delay buffers after it. Each group of a tree (a leaf buffer's registers, or a write gate's words) is brought up to the latest group of its tree, each tree up to the latest tree, and the partitions' taps up to the top. For the taps, each partition's own tree is measured on its routed database, and the taps' arrival is estimated with the trunk's own wire (M6 across and M7 up and down, with the resistance divided by the trunk rule's widening of five). With the M5 wire of the trees below the taps, a lane's tap read 346 ps at SS on run 025's tree against 320 ps extracted once routed, and 313 ps with the trunk's wire; the top's own trees read within 2% of extraction. On the routed database the timing ECO compares the mean arrival of the top's registers with the mean of the partitions' registers (each tap's arrival plus the mean of the partition's own tree, measured on its routed database), both as late arrivals at SS with the constraints' 5% derate, and adds one delay stage ahead of each tap of the earlier level for every stage of difference, where the two differ by more than 6 ps. In the released top's build it read 490.7 ps for the top's registers and 504.0 ps for the partitions', added one stage ahead of each of the top logic's taps, and then read 510.4 and 508.0 ps. The electrical ECO and the final extraction move them apart again. On the final database the top's registers average 515.8 ps at SS, and each partition's registers come 1.3 to 15.4 ps later than that at SS and 3.8 to 13.0 ps earlier at FF (the tap report's own-tree difference, run 040). Delay ahead of the partitions' taps comes off the write gates' gating check, because their enables come from the lanes, so the ECO lets that check fall at most 60 ps below zero before its setup repair. The buffers balance the trees at SS only. A chain of small buffers shrinks more at FF than a long branch, so some skew returns at FF (run 021). The timing ECO routes every signal net again on its guides, and the trunk's nets with them under their non-default rule (66 markers on M6 and M7 in run 024, where the trunk was kept at the old spacing). An electrical ECO round follows on the extracted database: it resizes the buffer behind each pin over the slew limit, evens out the partitions' taps by whole delay stages (taken out of a tap's row of delay buffers or added to it) where they stand more than 8 ps apart and a stage brings them closer, and routes again only the nets that it changed and the trunk's nets whose pins come within 5 um of them. In run 024 that round routed the whole trunk again after the taps had been balanced, and a lane's tap came 20 to 30 ps later at SS; in run 025 the taps stand 16.6 ps apart at SS after both rounds. Sign-off's routing check found two pairs of trunk wires 32 nm apart on M6 after that round in run 025. The router reads a trunk wire that is already routed at the layer's own width of 32 nm, not at the rule's 160 nm, so a trunk net routed again beside a kept one came 64 nm closer than it saw. The electrical round therefore gives the trunk nets that it routes 160 nm of spacing, which leaves at least the 72 nm that the layers' table asks beside a wide wire. The rule itself keeps twice the minimum, because at 160 nm the global router could not fit the branches north of the decider and took the rule off them one net at a time (run 030).

=========================== ========== =============================================
figure                      target     why
=========================== ========== =============================================
tap arrival spread          20 ps      the taps must look alike to flat timing
core skew, all levels       100 ps     about 10% of the period
insertion delay             595 ps     port budgets count from the mean arrival
=========================== ========== =============================================

The clock gates sit at the root, one per lane, one for the decider and one for the top logic that can stop (crossbar slices and arbiter). A gate enable must open the gate for the very edge that first needs it. It is therefore computed from next state (for a lane, a message in the feed registers addressed to it) and registered by an ordinary flop at the common leaf latency, and held four cycles after its last cause. The enable flop is clocked at the leaf, about 500 ps after the root edge, and the gate's latch needs the enable before the next root edge, so the gating check has about 970 - 500 - 100 = 370 ps for the flop's output and the wire to the root. A gate stays open while a credit is outstanding toward its partition, so that no returning credit meets a stopped clock. Every gate is open while ``scan_en`` is high.

Apart from these six root gates, each entry of a crossbar FIFO and of an update buffer is written through a clock gate of its own (80 gates). ASAP7 has no flop with an enable, so a plain register file would pay a hold multiplexer for each of its 4,272 stored bits, and the top's own logic would exceed its cell ceiling (35,895 cells against 30,000). These write gates hang on a tap of their own beside the top logic's tap, with a tree below each gate, so that the words they clock see the clock with the other registers. A gate therefore sees the clock about 100 ps ahead of its words, and its enable must settle that much earlier than a register's input. The write gates' tap leads every other tap for the same reason. On the final database it sees the clock at 176.9 ps at SS, against 292.2 to 354.1 ps at the other seven, so the eight taps spread over 177.2 ps and miss the 20 ps target (run 040). Its words see the clock 341 ps below it on average. Moved within 20 ps of the partitions' taps, the tap would put them near 675 ps, past the 595 ps insertion limit, so both targets can hold only with write gates' trees at least 80 ps shallower than the present ones, which needs a new clock tree for the top. The arbiter's enables come almost straight from the lanes' registers. A crossbar slice's pushes come from a long classification, so the slice registers the pushes of a cycle and writes them one cycle later, and reads an entry from those registers until its word is written.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the block's registers, not from the ``clk`` port (the sign-off's ``at_mean_arrival``). So the insertion delay is not spent from the budgets below. The book builder and order entry must be clocked so that their registers see the clock at the same time as ours, which integration checks in chip-level timing with the latency that the hand-off reports.

================= ========= ========= ==============================================================
ports             max       min       remaining inside the block at 969.697 ps, 30 ps uncertainty
================= ========= ========= ==============================================================
``feed*``         390 ps    0         550 ps for the pin, about 130 um of M6 and M7 and a register
``act*``          485 ps    0         455 ps for clock-to-output and about 90 um to the east pins
``ring*``         3.2 ns    0         40% of the 8 ns ring period
others            40%       0         40% of the clock's period
================= ========= ========= ==============================================================

Each partition port is registered on both sides, so each crossing between levels is a top register, an M6/M7 wire and a partition register. The period is split evenly:

=================== ========= ========= ==========================================
partition port      max       min       reason
=================== ========= ========= ==========================================
inputs              485 ps    30 ps     half the period outside; the top's fastest
                                        clock-to-output at FF is above 30 ps
outputs             485 ps    0         half the period outside
scan (shift mode)   40%       0         shift at 100 MHz
=================== ========= ========= ==========================================

Floorplan
---------

The top outline is square, with the lanes at the corners and the decider at the centre. ``u_lane0`` sits at the north-west in R0 and the others are mirrored (MY at the north-east, MX at the south-west, R180 at the south-east), so that every lane's pins lie on its inner edges, near the die centre. The decider sits in the column between the west and east lanes. Every channel between partitions is at most 12 um wide.

The centre column above and below the decider holds the top logic: the feed registers, the crossbar slices, the arbiter beside the lanes' update pins, the root clock gates just north of the decider and the ring in the south part. The 516 feed pins are spread along the west edge on M6 and run over the west lanes on M6 and M7 to the centre column, because a 12 um channel has about 440 horizontal tracks on M4 and M6 together, fewer than the 516 feed signals and the partition buses need. The actions leave by the east channel.

A slice classifies the cycle's messages from the feed registers through its pointers into its held registers in one cycle, about 850 ps of cells at SS, so that path leaves no room for wire. The feed registers and each slice's pointers and write flags are therefore held on a grid north of the root gates during global placement and set free after it; the slice's FIFO words and output register spread from there towards the lane's message pins, since each of their paths has a whole cycle. No cell can stand on a lane, so each feed port's buffer is moved to the column east of the west lanes at its pin's height after global placement, and the placement buffers behind it are taken out for the resizer to place again (runs 028 to 030 give the tries).

Partitions route on M1 to M5, with signal pins on M4 at their inner edges and supply pins on M5. The top owns M6 and M7 for the clock tree and the partition buses, and M8 and M9 for power, which reaches each partition's M5 pins through stacked vias.

Inside a lane the six SRAMs are placed by script, pins facing the logic and flush with the outer edges, so that no short row is cut off beside a macro. The fixed-outline floorplanning of the reference thesis (Chapter 3, predictive rating with fixed-outline constraints) may be used to choose among arrangements. The outlines are sized from the first synthesis (the sizing is kept with the runs):

=========== ============== ===========================================================
level       utilisation    definition
=========== ============== ===========================================================
lane        54%            standard-cell and macro area over core area, final database
decider     60%            standard-cell area over core area, final database
=========== ============== ===========================================================

Fill and decap cells are not counted, and a target holds to the whole percent (53.5% to under 54.5% in a lane). The six SRAMs take 6 x 8.36 x 33.6 = 1,685 um2 of each lane.

The outlines follow from the areas at RTL freeze. A lane's cells and SRAMs took 5,314 um2 (run 105), which fills 54% of a 9,841 um2 core. The lane keeps its height of 116.64 um, set by the SRAM row and the logic below it, and loses width, so that the top, whose side is set by its width, shrinks with it. At 202 steps of 0.432 um the lane is 87.264 um wide and its core 86.4 x 114.48 um (9,891 um2, 53.7%). The three SRAM channels then take 223 sites (12.042 um) each; at 201 steps they would round to 221 sites and the middle pair would overlap its west neighbour by 34 nm. The decider's 2,908 um2 of cells (run 023) fill 59.8% of a 46.656 x 104.22 um core, 394 rows in a 47.52 um outline. Across the top, two lanes, the decider and two channels of 11.556 um make 245.16 um, 908 rows, and the die is square. The south lanes stand on the first row above the south edge where their flipped pins meet the top's M4 tracks (1.08 um), and the north lanes keep the same margin, which leaves 9.72 um between them.

=========== ==================== ============ ==========================
level       outline (um)         area (um2)   die-area goal (um2)
=========== ==================== ============ ==========================
lane        87.264 x 116.64      10,178.5     10,200
decider     47.52 x 106.38       5,055.2      5,090
top         245.16 x 245.16      60,103.4     60,500
=========== ==================== ============ ==========================

Power
-----

Each partition has M1 rails, M4 and M5 straps and M5 supply pins. The top has M1 and M2 rails, M5 straps and an M8 and M9 mesh, whose M9 straps are its supply pins. The chip's grid meets the block there, and the drop analysis feeds each supply over those pins, which holds every M9 strap at the supply along its length; the drop from the chip's bumps down to M9 is the chip's. The static drop limit of 3% per rail is shared out between the levels, since their drops add: 1% inside a partition and 2% in the top. Each SRAM draws 4 mW.

A stacked via from M5 to M8 has seven rows of cuts. A full stack under a 1.6 um strap left pads 1.5 um tall on M6, beyond the 640 nm width limit, and its end cuts on the edge of the M7 pad. The drop analysis loads a partition's current at the middle of each of its supply pin shapes, while the rows draw it all along each strap. Each partition's hand-off LEF therefore gives every strap also as abutting pieces of one rail pitch (0.54 um), which cover exactly the strap and leave the layout unchanged, and the top is built on that LEF. The top's grid came out the same with and without the pieces. On run 020's database a trial of the same analysis with these pieces gave 0.34% in place of 5.08%.

The idle standard-cell power with the feed quiet must stay at or below 15% of the power of the sustained workload. With every gate closed, only the feed registers (loaded on valid alone), the gate-enable registers, the reset and ring logic and the clock tree down to the root gates still see the clock.

Modes
-----

=========== ========================================================================
mode        setting
=========== ========================================================================
``func``    ``scan_en`` 0, ``clk`` at 969.697 ps, ``ring_clk`` at 8 ns
``shift``   both clocks at 100 MHz from the tester, ``scan_en`` timed as an input
=========== ========================================================================

The tester holds ``scan_en`` high while the chains shift and lowers it for each capture, so the shift mode times its paths, to every scan flop, to the root gates' test enable and to the ring's registers, against both clocks.

There are 13 scan chains (interface page, Scan). Chains never mix clocks, never leave their level, and never end on a synchroniser's first stage; the reset synchronisers are not scanned. At the top, registers on one clock net (a write gate's words, or the free registers) follow each other in a chain, so that shift paths cross between clock branches only where a chain passes from one group to the next; stitched by placement alone, word-to-word shift paths between write gates missed hold at FF by up to 23.8 ps (run 021).

Timing corners
--------------

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and hold at SS and at FF, with 30 ps of setup and 8 ps of hold uncertainty. The SRAM has only a typical Liberty view, which is derated by 10%. Every figure that passes through an SRAM rests on that view and is an estimate.
