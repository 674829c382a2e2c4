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
