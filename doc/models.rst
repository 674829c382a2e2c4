Lane models
===========

The lane reads an order record and a level aggregate, changes them and writes them back three edges later, while a new message enters every cycle. We check its rules in two Murphi models, which ``make model`` generates with rumur, compiles with ``cc -O2 -mcx16`` and runs with 4 threads. The models sit in ``model/murphi`` and their output goes to ``build/model``.

Message model
-------------

``lane_messages.m`` applies      one message at a time to the book of one slot and one side: three record handles, two levels, a level total that must stay below 4 (standing for 2^20) and a 2-bit epoch (standing for the 12-bit one). Every message type reaches the lane in every state, with every handle, level and quantity 0 to 3. A message that the interface rejects is applied through the same write enables as an accepted one, and the model checks that it changed nothing. Two fields that the hardware does not hold keep the true order of arrival: whether a record arrived after our current quote joined, and how many of our joins on its side it has rested through.

The model checks these properties:

* every level total equals the sum of remaining sizes of the valid records at that level;
* a valid quote has exactly one valid own record, at its level and epoch, whose remaining size equals our size, and without a valid quote there is no own record and queue ahead and our size are 0;
* queue ahead equals the sum of remaining sizes of the other records that truly arrived before our quote joined at its level;
* the epoch scheme misreads a record exactly when the condition in `Epoch wrap`_ holds;
* a set change flag always has a valid quote behind it;
* no value leaves its range (Murphi stops on any out-of-range assignment);
* from every state the book can drain to empty (a liveness property, which also rules out deadlock).

Assertions inside the message rules make a state that does not expect a message an error: an own record that does not match the quote, our size falling below our record, and queue ahead clamped at 0.

Pipeline model
--------------

``lane_pipeline.m`` runs the lane one clock edge per rule, with a new message or a bubble at every edge and no stall. A message in the input register is read from both SRAMs at the next edge, captured in the data registers at the edge after, and computed through the forwarding muxes and written back at the third edge, when the quote and ladder registers also change. A read of a word at the edge at which that word is written returns X, and the mux must never pass such a value on. The two forwarding registers hold the last two write-backs, newest first, and a bubble or a rejected message shifts in an empty entry. The record memory has two words (handles) and the aggregate memory two words (levels of one slot and side).

A sequential reference applies the same messages in order at each message's write-back edge, and after every edge the records, totals, ladder and quote must equal it. The constant ``FORWARD_DEPTH`` selects one or two forwarding stages.

Results
-------

All figures come from ``make model`` on 4 threads, except the last row, which was run once by hand before the model was cut down.

=============================== ============================= ========== ========== ==================================
run                             settings                      states     time       result
=============================== ============================= ========== ========== ==================================
``lane_messages``               as written                    39,488     22 s       no error found
``lane_messages_exact``         no rest limit, no queue check 175,648    95 s       no error found
``lane_messages_wrap``          no rest limit                 13,911     2 s        ``queue ahead`` fails, as expected
``lane_pipeline``               as written                    3,890,232  69 s       no error found
``lane_pipeline_one_forward``   ``FORWARD_DEPTH`` 1           2,933      under 1 s  undefined total used, as expected
``lane_pipeline``               quantities 1 and 2            42,072,710 1,324 s    no error found
=============================== ============================= ========== ========== ==================================

``make model`` takes about 3.5 minutes in all. It fails when a passing run does not print that no error was found, and when a failing variant does not stop on its own counterexample.

What the models leave out
-------------------------

The second slot and side are left out of both models. Their state is disjoint, and a message whose slot or side differs from its record's is a plain rejection, the same as a wrong level. The pipeline model sends quantity 1 only, so a remove never leaves a record partly filled, and it has no reduce (the same path as execute), no origin message (which writes no memory) and no zero quantities. With quantities 1 and 2 it passed in 22 minutes, which is over the limit for ``make model``. The change flag and the update sender are in the message model only, so the order of a write-back and an update pick at one edge is not modelled. Reset and the SRAM clear are not modelled.

Rules the models fixed
----------------------

The models needed the following rules. The interface specification states them, except where a rule below says the lane differs.

#. The quote rules are tried in order and the first that matches applies. Our own record has its behind flag clear, so by the definition of ahead it would otherwise also count as ahead of itself.
#. The own bit of a message is read only on an add. Execute, reduce and delete use the record's own flag, and a delete ignores its quantity.
#. When the quote becomes invalid, its epoch is kept and its level has no meaning. The next own add increments the kept epoch.
#. An add by others takes the current epoch also while the quote is invalid, with its behind flag clear.
#. In the model the aggregate word holds only the level total, and queue ahead, our size, the epoch and the quote's valid bit live in the quote registers, which are written at the write-back edge and read by the next compute step directly, so they need no forwarding. The lane also keeps queue ahead and our size in the aggregate word, forwarded like the total, and the quote registers hold a copy. The model does not cover that copy.
#. In the model a rejected message writes neither memory nor any register, and its forwarding entry is empty. The lane instead writes both words back unchanged and forwards them, which gives the same contents. An origin message writes only the origin register.
#. Forwarding compares the record handle and the aggregate address (slot, side, level) separately, and the newer of two matching entries wins. The forwarding registers shift at every edge, bubbles included, because the hazard depends on the distance in cycles and not on the number of messages.
#. Two forwarding stages are needed and enough. A message reads stale data when the message one ahead writes its word, and X when the message two ahead does. The write of the message three ahead lands at the edge before the read.
#. The clamp of queue ahead at 0 is never used while the book builder keeps its rules. A misread makes queue ahead too large, never too small.

Epoch wrap
----------

A record is misread if and only if all of these hold: it arrived while our quote rested at its level (its behind flag is set), it has rested through a nonzero multiple of 2^12 of our joins on its side, and our quote is now at its level again. It is then taken as behind us while it is truly ahead, so when it leaves, queue ahead stays too high by its size. A record whose behind flag is clear is never misread. ``lane_messages_exact`` proves this condition over the whole state space with the rest limit removed. The specification's limit on resting orders is stated for orders that arrived behind our quote.

Test cases from the counterexamples
-----------------------------------

Both cases use lane 0, slot 0, bid side, on one channel with no other traffic, so that the lane receives one message a cycle.

**One forwarding stage.** The model found this case at cycle level. The third message reads the total of level 0 at the same edge at which the first writes it.

===== =============================================== =========================================
cycle message at the lane input                       expected
===== =============================================== =========================================
0     add, own, handle 1, level 0, quantity 1         accepted, queue ahead 0, our size 1
1     add, handle 1, level 0, quantity 1              rejected (handle live), ``unexpected``
2     execute, handle 0, level 0, quantity 1          rejected (no record), ``unexpected``
===== =============================================== =========================================

Expected outcome: exactly two ``unexpected`` pulses, the total of level 0 stays 1, and every update carries level 0, queue ahead 0, our size 1 with no unknown bit. A visible variant for the testbench: cycle 0 an add of handle 1 at level 1 with quantity 100, cycle 1 an add of handle 2 at level 0 with quantity 50, cycle 2 an own add of handle 3 at level 1 with quantity 10. The update must carry level 1, queue ahead 100, our size 10 and the level 1 total code of 110. Updates are not seen at the top's ports, so the testbench checks the first three through the action's score and the total through a rejoin at level 0, where level 1 is the first candidate (the sequences run).

**Epoch wrap.** This case checks the boundary of the rest limit with the 12-bit epoch. Every message is one cycle after the one before, and N is the number of rejoins.

===== ======================================================= =========================================
step  messages                                                expected
===== ======================================================= =========================================
1     add, handle 1, level 0, quantity 1                      total 1
2     add, own, handle 2, level 0, quantity 1                 queue ahead 1, epoch e+1
3     add, handle 0, level 0, quantity 1                      behind our quote, total 3
4     execute, handle 2, level 0, quantity 1                  quote gone, no update
5     N times: own add of handle 2 at level 0, quantity 1,    each join sets queue ahead 2
      then an execute of it, then a last own add of handle 2
6     execute, handle 0, level 0, quantity 1                  see below
===== ======================================================= =========================================

With N = 4,094 (4,095 joins since handle 0 arrived), step 6 must leave queue ahead at 1. With N = 4,095 (4,096 joins) the book builder has broken its rule, and the lane leaves queue ahead at 2, which is the documented misread.
