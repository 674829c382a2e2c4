Sensa-RQD interface
===================

This page gives what is seen at the ports and registers of ``rqd_top``, ``rqd_lane`` and ``rqd_decider``, cycle by cycle. The testbench and the reference model are written from it. Times are rising edges of ``clk`` unless ``ring_clk`` is named. All bit fields are little-endian, with bit 0 the least significant.

Top level
---------

Ports
~~~~~

==================== ====== ===== =============================================================
port                 dir    width meaning
==================== ====== ===== =============================================================
``clk``              in     1     core clock, 969.697 ps
``rst_n``            in     1     core reset, active low, asynchronous to ``clk``
``feed0_valid`` ..   in     1     a message on channel N in this cycle; there is no back-pressure
``feed3_valid``
``feed0_data`` ..    in     128   feed message (`Feed message`_)
``feed3_data``
``feed_resync``      out    4     bit N high while lane N waits for a replay (`Overflow and replay`_)
``act_valid``        out    1     an action in this cycle
``act_data``         out    96    action (`Action`_)
``act_credit``       in     1     order entry grants one action slot in this cycle
``ring_clk``         in     1     ring clock, 125 MHz, asynchronous to ``clk``
``ring_rst_n``       in     1     ring reset, active low, asynchronous to ``ring_clk``
``ring_in_valid``    in     1     a ring frame in this ``ring_clk`` cycle
``ring_in_data``     in     34    ring frame (`Ring`_)
``ring_out_valid``   out    1     a ring frame leaves in this ``ring_clk`` cycle
``ring_out_data``    out    34    ring frame
``scan_en``          in     1     scan shift enable; 0 in functional operation
``scan_in``          in     13    scan chain inputs
``scan_out``         out    13    scan chain outputs
==================== ====== ===== =============================================================

Every input is sampled by a register at the top's edge, and every output comes from a register, so the block has no combinational path from an input to an output.

Feed message
~~~~~~~~~~~~

=========== ======== ================================================================
bits        field    meaning
=========== ======== ================================================================
19:0        quantity shares; an add's size, an execute's or reduce's amount
28:20       handle   order record within the lane, assigned by the book builder
31:29       level    price slot 0 to 7 of the (instrument, side); fixed for an order's life
32          side     0 bid, 1 ask
38:33       instr    instrument; bits 38:37 (instrument bits 5:4) select the lane, 36:33 the slot
41:39       type     0 add, 1 execute, 2 reduce, 3 delete, 4 origin, 5 and 6 reserved, 7 sync
42          own      the order is ours
127:43      --       book builder's own fields (price, sequence, timestamp); not read
=========== ======== ================================================================

Messages of one channel are applied in arrival order. Messages of different channels that reach one lane in one cycle are applied in the crossbar's round-robin order (`Crossbar`_). Messages for one lane that must be applied in a given order go on one channel or in different cycles, unless the book builder follows the slice's round-robin pointer from 0 after each core reset.

The book builder must scale quantities per instrument so that the sum of all resting sizes at one level stays below 2^20. An add that would take a level's total past 1,048,575 is rejected as unexpected.

Message rules
~~~~~~~~~~~~~

A lane keeps, for each of its 16 slots and two sides, a quote (valid, level, queue ahead, our size, epoch), a ladder origin and eight level totals. Each of its 512 records holds valid, slot, side, level, remaining size, own flag, the epoch of its side at its arrival, and a flag that says our quote rested at its level then (behind). A record other than our own is **ahead** of our quote when the quote is valid, the record's level equals the quote's level, and it is not the case that the record's behind flag is set with its epoch equal to the quote's epoch.

The message is applied to the record named by its handle and the aggregate of (slot, side, level).

================ ================================================================= ==============================================
type             accepted when                                                     effect
================ ================================================================= ==============================================
add              record not valid, quantity > 0, total + quantity < 2^20, and for   record := valid, slot, side, level, quantity,
                 an own add no valid quote on the (slot, side)                       own, behind and epoch as below;
                                                                                     total += quantity
own add          as add                                                              epoch += 1; quote := valid at level, queue
                                                                                     ahead = total before the add, our size =
                                                                                     quantity; the record takes the new epoch,
                                                                                     behind 0
other add        as add                                                              record epoch := current epoch; behind := quote
                                                                                     valid and quote level = level
execute, reduce  record valid, its slot, side and level equal the message's,        remaining -= quantity (record invalid at 0);
                 0 < quantity <= remaining                                           total -= quantity; see quote rules
delete           record valid, its slot, side and level equal the message's         as execute with quantity := remaining
origin           always                                                              origin := level; no record or aggregate change
5, 6             never                                                               none
================ ================================================================= ==============================================

The own bit is read on an add only, and a delete ignores its quantity. A quote that becomes invalid keeps its epoch, and its level then has no meaning. An add by others while there is no quote takes the current epoch with behind clear.

Quote rules for execute, reduce and delete, with ``q`` the amount removed, tried in this order:

* An own record whose level and epoch equal the valid quote's: our size -= q. When our size reaches 0 the quote becomes invalid and its queue ahead and our size read 0.
* A record that is ahead: queue ahead := queue ahead - q, or 0 when q is larger.
* Any other record: the quote is unchanged.

A message that is not accepted changes nothing and pulses the lane's ``unexpected`` output after edge F+5, which the top counts (`Status registers`_). A sync message (type 7) is taken by the top and never reaches the lane (`Overflow and replay`_).

The epoch is 12 bits per (slot, side) and wraps from 4095 to 0. Quote epochs and ladder origins reset to 0 with the lane, after a core reset and after an overflow. A record is misread exactly when its behind flag is set, it has rested through a nonzero multiple of 4,096 of our joins on its side, and our quote is back at its level. Queue ahead then stays too high by the record's size when it leaves. The book builder therefore keeps no order that arrived behind our quote resting through 4,096 of our joins on its side.

Change flags and updates
~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted message sets the change flag of its (slot, side) if the quote is valid after the message, and clears it otherwise. A lane sends the flagged (slot, sides) round-robin, one per cycle while it holds an update credit, starting after the last one sent (index slot x 2 + side). An update carries the state of the (slot, side) at the start of the cycle in which it is picked. A flag that is set again in the cycle in which its entry is sent stays set, so the last state of every quote reaches the decider. A (slot, side) without a valid quote sends nothing.

Update (lane to top, 103 bits; top to decider, 105 bits):

========= ============ ==============================================================
bits      field        meaning
========= ============ ==============================================================
3:0       slot         slot within the lane
4         side         0 bid, 1 ask
16:5      epoch        quote epoch
19:17     level        our level
39:20     ahead        queue ahead of our quote
59:40     size         our size
62:60     origin       ladder origin of the (slot, side)
102:63    totals       level L's total, compressed, at bits 63+5L+4 : 63+5L
104:103   lane         lane number (top to decider only)
========= ============ ==============================================================

Totals are compressed to a 5-bit code: ``code(q) = q`` for q < 2, else ``min(31, 2b - 2 + q[b-2])`` with b the bit length of q. Codes 2 to 31 cover one half-octave each, and 31 covers every total of 49,152 and more.

Decider
~~~~~~~

For an update, the relative position of level l is ``rel(l) = (l - origin) mod 8``. The candidates are the ``CANDIDATES`` levels other than our level whose relative positions lie nearest to ours, taken in order of distance, the lower relative position first at equal distance. ``CANDIDATES`` is 2 in this build.

For each level evaluated, with s the side:

* queue: queue ahead for our level, the update's total code for a candidate (our order would join at the back);
* ``unit = edge[s][rel] * fill[code(queue)] - adverse[s][rel] * 256`` (signed);
* our level: ``score = size * unit``; a candidate: ``score = size * unit - penalty``.

Scores are exact 38-bit signed values. The best candidate is the one with the highest score, the earlier one at a tie. The decision is:

* cancel, when neither our level's score nor the best candidate's is above 0;
* keep, when our level's score is above 0 and our score + hysteresis >= best candidate's score;
* reprice to the best candidate otherwise.

Action
~~~~~~

======== ========== ==================================================================
bits     field      meaning
======== ========== ==================================================================
95:94    kind       0 keep, 1 cancel, 2 reprice
93:88    instr      instrument (lane x 16 + slot)
87       side       0 bid, 1 ask
86:75    epoch      the update's quote epoch
74:72    level      our level
71:69    target     reprice level; our level for keep and cancel
68:49    size       our size
48:11    score      the chosen score: ours for keep and cancel, the best candidate's for reprice
10:0     sequence   action count modulo 2048, from 0 after reset
======== ========== ==================================================================

Order entry discards an action whose epoch is not the one of its quote for that (instrument, side). The epoch of a quote is the number of own adds accepted on its (instrument, side) since the last core reset or the last overflow of its lane, modulo 4,096. Order entry keeps the same count and restarts it when ``rst_n`` falls and when the lane's ``feed_resync`` bit rises, which the chip must signal to order entry. A replayed own add counts as a join.

Action credits
~~~~~~~~~~~~~~

The decider leaves every core reset with no action credits. Each cycle in which ``act_credit`` is high grants one. The decider spends one for each update that it takes into its pipeline, so it never makes an action without a slot. It holds at most 16; a grant beyond 16 is not counted and sets the sticky credit-error flag (status register 0x88). Order entry must hold at most 16 grants outstanding, take every ``rst_n`` low as cancelling all of its grants, and grant its free slots afresh. A grant sampled at edge E0+3 or later (`Reset`_) is counted, and earlier ones are ignored.

Configuration
~~~~~~~~~~~~~

The decider's tables are written over the ring (addresses 0x00 to 0x7F). They reset to 0 with the core and must be written again after every core reset.

============= ============ ===== ==================================================
address       register     bits  meaning
============= ============ ===== ==================================================
0x00 + r      edge         8     edge of relative position r, bid side, in ticks
0x08 + r      edge         8     ask side
0x10 + r      adverse      8     adverse-selection cost, bid side
0x18 + r      adverse      8     ask side
0x20 + c      fill         8     fill factor of queue code c, in 1/256
0x40          penalty      24    reprice penalty, in score units
0x41          hysteresis   24    keep hysteresis, in score units
============= ============ ===== ==================================================

Writes to other addresses below 0x80 are accepted and ignored. A table entry changes at the edge where the decider takes the write. An update reads every table, the penalty and the hysteresis once, at its lookup stage (F+9), so an update whose lookup register loads after that edge uses the new values and an earlier one the old values.

Crossbar
~~~~~~~~

Each lane has one crossbar slice with a 16-entry FIFO and an output register that drives the lane's ``msg_valid`` and ``msg_data``. In each cycle a slice takes every message of the feed registers addressed to its lane, up to four, ordered by channel starting at its round-robin pointer (pointer, pointer+1, and so on, modulo 4). The pointer advances by one in every cycle in which at least one message is addressed to the lane, whether it is kept, dropped or a sync message. Each slice's pointer resets to 0 with the core only. The oldest message (FIFO first, then this cycle's in order) goes to the output register, the others into the FIFO. A message that finds the FIFO full is dropped, counted, and starts a replay (`Overflow and replay`_). So up to 16 messages can wait, and a burst of four channels to one lane loses nothing for five cycles and drops from the sixth.

Compact message (top to lane, 41 bits):

====== ======== =========
bits   field    feed bits
====== ======== =========
19:0   quantity 19:0
28:20  handle   28:20
31:29  level    31:29
32     side     32
36:33  slot     36:33
39:37  type     41:39
40     own      42
====== ======== =========

Arbiter
~~~~~~~

The top holds a four-entry update buffer for each lane and returns one ``upd_credit`` pulse to a lane for each update that leaves its buffer. A lane starts with four credits. The arbiter picks one update a cycle, round-robin over the lanes starting after the last lane picked, into its output register when it holds a decider credit. It starts with four, spends one a pick, and regains one for each ``upd_credit`` pulse from the decider, which returns one for each update that it takes from its own four-entry input buffer. An update that arrives at an empty buffer may be picked in the same cycle.

Latency
~~~~~~~

Without contention a message captured by a feed register at edge F drives its action at ``act_valid`` after edge F+13, also after an idle period with every clock gate closed, with F+1 the crossbar output, F+2 the lane's input register, F+3 the SRAM read, F+4 the data registers, F+5 the write-back, F+6 the lane's update register, F+7 the arbiter output, F+8 the decider's input register, F+9 the table lookups, F+10 and F+11 the products and scores, F+12 the best candidate, and F+13 the action register. The limit is F+14 (15 edges).

Overflow and replay
~~~~~~~~~~~~~~~~~~~

When a slice drops a message on a full FIFO, the lane's book is no longer right. The top then, at once:

* sets the lane's sticky overflow flag and its ``feed_resync`` bit;
* empties the slice and the lane's update buffer;
* holds the lane in reset for four cycles, after which the lane clears its SRAMs as after a core reset;
* drops and counts every further message for the lane.

Messages already waiting in the slice are discarded without a count. A rejected message that is still in the lane when the lane is reset may or may not be counted. Updates that the arbiter picks up to the edge after which ``feed_resync`` rises still reach the decider. The lane's later updates are discarded and return no credit, since the lane's reset restores its credits. The book builder replays the lane's book after sending a sync message (type 7) addressed to the lane. The first sync message that arrives once the lane has been through its clear and is ready again ends the replay wait: ``feed_resync`` falls and the messages after it are accepted. A sync message at any other time is discarded without a count.

Ring
~~~~

The ring moves 34-bit frames on ``ring_clk``. A frame sampled on ``ring_in`` at ring edge R leaves on ``ring_out`` after ring edge R+3, in order, having passed the configuration node and the status node.

====== ======= ====================================================
bits   field   meaning
====== ======= ====================================================
23:0   data    write data, or read data on the way back
31:24  address register address
32     done    0 on entry; set by the node that carried the frame out
33     write   1 write, 0 read
====== ======= ====================================================

The configuration node takes a write to 0x00 to 0x7F when it is idle and the core is out of reset as the ring sees it (`Reset`_), sets done and passes the write to the decider by a request-acknowledge handshake. While a write is in progress, or while the core is in reset, it passes further writes on with done 0, and the host sends them again. A write is in the decider at most 12 ``ring_clk`` cycles after it was taken, unless ``rst_n`` falls in between. The status node answers reads of 0x80 to 0xFF with done set and the register in data (0 for an unused address). Reads below 0x80 and writes at 0x80 and above come back with done 0 and unchanged.

Status registers
~~~~~~~~~~~~~~~~

The status node holds a copy of the core's status that is at most 16 ``ring_clk`` cycles old.

=========== ===== ================================================================
address     bits  meaning
=========== ===== ================================================================
0x80 + 2N   15:0  lane N dropped messages, saturating at 65,535
            16    lane N overflow flag, sticky
            17    lane N waiting for a replay (``feed_resync`` bit N)
            18    lane N ready (the top's sample, high from E0+133)
0x81 + 2N   15:0  lane N unexpected messages, saturating at 65,535
0x88        0     decider credit-error flag, sticky
=========== ===== ================================================================

Counters and flags clear with the core reset only.

Reset
~~~~~

``rst_n`` resets every ``clk`` register, both partitions included, and ``ring_rst_n`` every ``ring_clk`` register. Each reset clears a two-stage synchroniser in its own domain at once, and the synchroniser's output reaches the domain's registers through a reset register. Each is also synchronised into the other domain, where it returns that side of every ring-to-core handshake to idle: a configuration write in progress across a reset of either domain is delivered once or lost, never twice (the decider's tables reset with the core anyway). Neither reset changes the other domain's registers beyond that.

Each reset must be held low for at least two ``ring_clk`` periods (16 ns), with both clocks running. ``act_valid`` can still be high after the first two ``clk`` edges after ``rst_n`` falls, and ``ring_out_valid`` after the first ``ring_clk`` edge after ``ring_rst_n`` falls. Order entry ignores ``act_valid`` while ``rst_n`` is low, and the ring master ignores ``ring_out`` while ``ring_rst_n`` is low.

With E0 the first ``clk`` edge at which the synchroniser samples ``rst_n`` high:

======== ==============================================================
edge     event
======== ==============================================================
E0+1     synchroniser output high
E0+2     top reset register high; top logic runs from E0+3
E0+3     partition reset registers high; partitions run from E0+4
E0+4     lanes write word 0 of all six SRAMs with zero
E0+131   lanes write word 127; the clear ends
E0+132   lanes' ``ready`` rises
E0+133   top samples ``ready``; a message captured by a feed register at this edge is the first one accepted
======== ==============================================================

A message other than a sync message that is captured from E0+3 to E0+132 is dropped and counted. Earlier ones are lost without a count. With RE0 the first ``ring_clk`` edge at which the ring's synchroniser samples ``ring_rst_n`` high, a frame sampled on ``ring_in`` before ring edge RE0+5 is lost, and frames from RE0+5 on are carried. The status copy reads 0 after a reset of either domain until its next refresh.

Since E0 is the first or the second ``clk`` edge after ``rst_n`` rises, order entry grants from the fifth such edge (`Action credits`_) and the book builder sends from the 135th. The ring master sends from the seventh ``ring_clk`` edge after ``ring_rst_n`` rises.

The configuration node sees the core's reset through its own synchroniser on ``ring_clk``. Let RF be the first ``ring_clk`` edge after ``rst_n`` falls, and RC0 the first ``ring_clk`` edge at which that synchroniser samples ``rst_n`` high again. A write frame sampled on ``ring_in`` at RF or later, up to RC0+1, passes with done 0 and is not delivered, so the host sends it again. From RC0+2 on, writes are taken as usual. By then the core has left its reset, since RC0+2 comes at least two ``ring_clk`` periods after ``rst_n`` rises and the core runs from E0+3. A write taken before RF is either delivered before the core's reset or lost with it, and it never reaches the decider after the reset. Its done bit therefore says nothing about the tables after the reset, which read 0 until they are written again.

Ordering where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================ ==================================================================
case                                             outcome
================================================ ==================================================================
back-to-back messages to one record or level     applied in order; each sees the result of the one before
                                                 (forwarding from the two previous messages)
two to four channels to one lane in one cycle    applied in the slice's round-robin channel order
a message and an update of the same (slot, side) the update carries the state before the message; the flag
in one cycle                                     stays set and a later update carries the state after it
four lanes with updates in one cycle             round-robin over lanes, one per cycle
a configuration write while updates flow         a free order: an update uses the old or the new value,
                                                 per the edge at which the decider takes the write
ring read of a counter while it counts           the value of the last snapshot
a grant beyond 16 credits                        not counted; credit-error flag set
================================================ ==================================================================

Lane
----

=============== ==== ===== ===================================================================
port            dir  width meaning
=============== ==== ===== ===================================================================
``clk``         in   1     core clock (from the top's gated tap)
``rst_n``       in   1     synchronous reset, active low, registered on entry
``msg_valid``   in   1     compact message valid
``msg_data``    in   41    compact message
``upd_valid``   out  1     update valid
``upd_data``    out  103   update
``upd_credit``  in   1     one update credit returned
``ready``       out  1     high once the SRAM clear after reset has ended
``busy``        out  1     the lane needs its clock: reset, clear, a message in flight, a set
                           change flag, an update credit outstanding or an update being sent
``unexpected``  out  1     one pulse for each message that was not accepted
``scan_en``     in   1     scan shift enable
``scan_in``     in   2     scan chain inputs
``scan_out``    out  2     scan chain outputs
=============== ==== ===== ===================================================================

Every input is registered on entry and every output comes from a register.

Decider
-------

================= ==== ===== ===================================================================
port              dir  width meaning
================= ==== ===== ===================================================================
``clk``           in   1     core clock (from the top's gated tap)
``rst_n``         in   1     synchronous reset, active low, registered on entry
``upd_valid``     in   1     update valid
``upd_data``      in   105   update with lane number
``upd_credit``    out  1     one update taken from the input buffer
``cfg_valid``     in   1     configuration write
``cfg_addr``      in   7     configuration address
``cfg_data``      in   24    configuration data
``act_valid``     out  1     action valid
``act_data``      out  96    action
``act_credit``    in   1     one action credit granted
``busy``          out  1     the decider needs its clock: reset, a buffered update, the pipeline
``credit_error``  out  1     sticky: a grant beyond 16 credits
``scan_en``       in   1     scan shift enable
``scan_in``       in   2     scan chain inputs
``scan_out``      out  2     scan chain outputs
================= ==== ===== ===================================================================

Every input is registered on entry and every output comes from a register.

A write sampled on ``cfg_valid`` at edge W changes its table at W+1. The first ``act_credit`` counted is the one sampled at the edge after the edge that first samples ``rst_n`` high.

Scan
----

Thirteen chains: lane N uses ``scan_in[2N+1:2N]``, the decider 9:8, top logic on ``clk`` 11:10, and the ring's registers 12. In shift mode both clocks run at 100 MHz and ``scan_en`` is 1 while the chains shift, and 0 for each capture. Chains are inserted after synthesis, each level on its own; in the RTL the partitions' ``scan_out`` are 0.
