Sensa-RQD integration notes
===========================

Sensa-RQD sits between the book builder (four feed channels on the west edge) and order entry (the action link on the east edge), with the management ring on the south edge. This page lists what the chip around it must provide. The ports and cycle rules are in the interface page (Sensa-RQD interface).

Clocks
------

``clk`` must be the 1.03125 GHz core clock, the feed line rate divided by 25. ``ring_clk`` runs at 125 MHz from any source, since every crossing is synchronised. In scan shift both run at 100 MHz from the tester.

Every port delay of the block counts from the mean arrival of ``clk`` at the block's own registers, not from the ``clk`` pin. The book builder must launch the feed, and order entry must capture the actions and launch ``act_credit``, with registers that see the clock at that same mean arrival. Integration sets this in chip-level timing with the insertion delay that the hand-off reports for each corner (the target is 595 ps at most), and checks it there. With that latency in place the budgets are:

============= ========= ======== ================================================
port          max       min      outside the block
============= ========= ======== ================================================
``feed*``     390 ps    0        book builder's clock-to-output and wire
``act*``      485 ps    0        order entry's setup and wire; ``act_credit`` too
``ring*``     3.2 ns    0        40% of the ring period
others        40%       0        ``rst_n``, ``scan*``
============= ========= ======== ================================================

Resets
------

``rst_n`` and ``ring_rst_n`` may be asserted at any time and must stay low for at least 8 ns. The block synchronises both. After ``rst_n`` rises the lanes clear their SRAMs, and feed messages are dropped and counted until the edge E0+133 given in the interface page. A core reset also clears the decider's tables, so the ring master must write them again after every core reset.

Order entry
-----------

Order entry grants action credits, one per cycle with ``act_credit`` high, up to 16 outstanding. It must take every ``rst_n`` low as cancelling all its grants and grant its free slots again from E0+3. An action carries the epoch of the quote that it names. Order entry must discard an action whose epoch is not the current one of its (instrument, side).

Book builder
------------

* Each instrument is a 6-bit index, whose bits 5:4 select the lane. Handles are assigned within a lane.
* Quantities must be scaled per instrument so that every level total stays below 2^20. An add that would overflow is rejected and counted.
* Orders that arrived behind our quote must not rest through 4,096 of our joins on their side.
* The ladder origin of each (instrument, side) is set with an origin message whenever the price ladder moves.
* When ``feed_resync`` bit N rises, a lane's FIFO has overflowed and its book is lost. The book builder must send a sync message (type 7) addressed to that lane once ``feed_resync`` has been high for at least 160 cycles (four cycles of lane reset and the 128-cycle clear, with margin), and then replay the lane's resting orders. Messages for the lane before the sync are dropped.

Ring master
-----------

The ring master sends 34-bit frames with ``done`` clear and reads them back three ``ring_clk`` cycles later. A write that comes back with ``done`` clear was not taken and must be sent again. Status reads are answered from a copy that is at most 16 ring cycles old.

Power and scan
--------------

The static drop limit of 3% per rail is shared as 2% in the top and 1% in each partition. Each SRAM draws 4 mW. The 13 scan chains are listed in the interface page. In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz.

Hand-off views
--------------

``make handoff`` writes the views of every level into ``build/handoff/LEVEL/`` from that level's routed database (``build/LEVEL/results/asap7/LEVEL/base/6_final.odb``), and ``make handoff-lane``, ``handoff-decider`` and ``handoff-top`` write one level each. Every file of a level comes from the same database. Each Liberty view and each SDC is written by OpenROAD in a session of its own, and the sessions' logs are kept in ``logs/``.

============================ ==========================================================================
file                         contents
============================ ==========================================================================
``LEVEL.gds``                the flow's ``6_final.gds`` from beside the database
``LEVEL.lef``                abstract, from ``write_abstract_lef -bloat_occupied_layers``
``LEVEL.v``                  netlist without fill, tap and decap cells
``LEVEL.pg.v``               the same netlist with supply pins, for LVS
``LEVEL_CORNER.lib``         timing model at ``slow``, ``typical`` and ``fast``
``LEVEL_CORNER.spef``        parasitics extracted from the routed layout, one file for each corner
``LEVEL_MODE.sdc``           constraints of ``func`` and ``shift`` as the timer holds them
``LEVEL_budgets.txt``        port budgets of a partition in both modes (``make budgets``)
============================ ==========================================================================

Timing models
~~~~~~~~~~~~~

A Liberty view is written in a session that has loaded the standard cells of its own corner and nothing else. With several corners loaded, ``write_timing_model`` gives every view the slow corner's clock-to-output, which would hide hold misses at the top. The SRAM has only a typical view. The lane reads the flow's copy of it renamed for the corner (``build/platform/fakeregfile_128x64_CORNER.lib``), so every arc of the lane that passes through an SRAM is an estimate.

The session extracts the routed layout with ``extract_parasitics`` and the platform's ``rcx_patterns.rules``, writes the SPEF and reads it back. ASAP7 has one set of extraction rules, so the three SPEF files of a level are the same. For the lane they match the flow's ``6_final.spef`` line for line apart from the date in the header.

The model is written from a copy of the level's SDC without ``set_driving_cell``, because ``write_timing_model`` would add the input driver's delay to every arc. The copy is read with no mode set, so ``scan_en`` stays free and the model holds the arcs of both modes. In ``func`` the case analysis would remove the setup and hold arcs of ``scan_en``, which the top needs in shift mode. Clocks are propagated, so each arc contains the partition's own insertion delay. The SDC's derates do not enter the model (a lane model written without them was identical), and the top's 5% applies to the model's arcs as to any cell's. The copy of the SDC is kept in ``logs/``.

The corners come out distinct, for example in the lane's views (the larger of rise and fall, 1.44 fF on the output):

========== ============================ ===================== ====================
corner     ``upd_valid`` clock to Q     ``msg_valid`` setup   ``msg_valid`` hold
========== ============================ ===================== ====================
slow       331.7 ps                     74.1 ps               91.4 ps
typical    237.4 ps                     39.3 ps               74.9 ps
fast       184.5 ps                     24.8 ps               68.5 ps
========== ============================ ===================== ====================

The top's views are written with the partitions' hand-off Liberty of the same corner (``TOP_HANDOFF_VIEWS``), so they are estimates as well.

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

Views written so far
~~~~~~~~~~~~~~~~~~~~

The lane's and the decider's views were written from their routed databases (kept as copies in ``build/handoff/inputs``). With two sessions at a time both took 1.5 minutes. The budget tables hold 312 rows for the lane and 490 for the decider. Every partition input reads 485 ps (maximum) and 30 ps (minimum) in ``func`` and 4,000 ps and 0 in ``shift``. Every output reads 485 ps and 0 in ``func`` and 4,000 ps and 0 in ``shift``.

The top is not yet routed, and its hand-off has not been written. Its targets were tried on the top's clock-tree database, which holds the netlist from before the write clock gates, with ``HANDOFF_EXTRACTION=placement`` and ``HANDOFF=build/handoff/trial``. Every file but the GDS was written, and ``handoff-top`` stopped at the missing ``6_final.gds``, as it must.
