Sensa-RQD design review
=======================

The plan was read against the requirements before design work began, by failure class (ordinary operation, limits and errors and mode changes, and budgets), and again later in a second round of concrete cases. Each row gives the failing case, its severity, the fix taken into the specification, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``).

First round
-----------

==== ================================================================ ========== ================================================================ ===============================================
id   failing case                                                     severity   fix                                                              covered by
==== ================================================================ ========== ================================================================ ===============================================
R1   With a registered ready in the top and again in the lane, a      high       Every handshake between levels uses credits, with buffers of at  ``test=stall``
     busy lane sends three updates after the decider runs out of                 least the round trip (four entries).
     credits, into two skid entries, and one is lost.
R2   An add one cycle after our join was stamped with the old epoch,  high       The record and the aggregate are read and written together, and  ``test=sequences``; Murphi pipeline model
     so its later cancel was counted as ahead of us.                             epochs are 12 bits per (slot, side) in registers.
R3   A coalesced update sent cycles after its flag had no source for  high       The quote state of each (slot, side) is held in registers beside ``test=sequences`` (delayed send)
     our level, queue ahead and size, since the SRAM read port is                the ladder.
     busy every cycle.
R4   A gate enable registered beside the gate opened one edge late,   high       Enables are built from next state, registered at the common leaf ``test=wake``
     so the first message after a quiet spell was lost or late.                  latency and held four cycles after their last cause.
R5   A crossbar slice that wrote one channel a cycle lost a message   high       Each slice writes all of a cycle's messages for its lane into a  ``test=burst``
     on every two-channel collision.                                             16-entry FIFO in rotating channel order, with a counted drop.
R6   When our quote was filled or deleted, the update carried size 0  medium     A (slot, side) without a quote sends nothing, and updates and    ``test=sequences`` (reprice sequence)
     and the decider sent a cancel that could hit the new order.                 actions carry the quote epoch.
R7   A clear counter that runs during reset stays X from an unknown   medium     The counter is reset to zero and runs from the release of reset; ``test=resets``, ``test=cold``;
     start, so the first access after reset read X.                              the lane is not ready until the clear ends.                      four-state reset simulation
R8   A fixed initial credit count was wrong after a reset of the core medium     The decider leaves reset with no credits, order entry grants its ``test=resets``
     alone with actions outstanding.                                             free slots, and a grant beyond 16 saturates and sets a flag.
R9   A lane of 80 x 110 um at 54% could not hold its registers.       medium     Outlines are sized from the first synthesis, the ladder holds    lane placement (runs/)
                                                                                 compressed totals, and utilisation is measured on the final
                                                                                 database.
R10  The 516 feed signals could not run along a 12 um west channel.   medium     Feed pins are spread along the west edge on M6, routed over the  top placement (runs/)
                                                                                 west lanes, and registered in the centre column.
R11  The locked cell counts are twice the estimates, so a level may   none       Not taken. Counts are estimates and the locked value is a        cell counts (runs/)
     synthesise to three times its estimate unnoticed.                           ceiling. The planned size is held by the measured counts against
                                                                                 about 112,000 in total.
==== ================================================================ ========== ================================================================ ===============================================

Second round
------------

==== ================================================================ ========== ================================================================ ===============================================
id   failing case                                                     severity   fix                                                              covered by
==== ================================================================ ========== ================================================================ ===============================================
S1   Update credits returned to a lane whose clock gate had closed    high       A lane is busy while any update credit is outstanding, and the   ``test=stall``
     after a long action-credit stall were lost, and the lane never              top gate stays open while a decider credit is outstanding.
     sent again.
S2   Fixed price slots gave wrong candidates and edges once the       high       A ladder origin per (slot, side), set by an origin message and   ``test=sequences`` (origin change)
     market moved, since nothing said where the ladder started.                  carried in every update; the decider ranks levels from it.
S3   Action credits granted while the core left reset were lost for   high       The first counted grant is the one sampled at E0+3, and order    ``test=resets``
     good, and a mid-traffic reset left order entry's count wrong.               entry cancels its grants at every reset.
S4   After one dropped feed message a lane kept deciding from a wrong high       A drop resets the lane, raises ``feed_resync`` and refuses its   ``test=burst``
     book, and only a full reset repaired it.                                    messages until the book builder sends a sync message.
S5   Two legal orders could overflow a 20-bit level total, with no    medium     The book builder keeps level totals below 2^20, and an add that  ``test=sequences`` (overflow)
     defined result.                                                             would overflow is rejected and counted.
S6   Port delays had no stated clock reference, and the action output medium     Port delays count from the mean clock arrival at our registers,  sign-off timing (port budgets)
     missed if they were counted from the ``clk`` port.                          and integration clocks the book builder and order entry to the
                                                                                 latency that the hand-off reports.
==== ================================================================ ========== ================================================================ ===============================================

Outline change
--------------

The outlines were cut to the planned utilisation after RTL freeze (the lane 202 steps of 0.432 um wide, the decider 394 rows tall, the top 245.16 um square). The change was read against the floorplan scripts case by case before any run.

==== ================================================================ ========== ================================================================ ===============================================
id   failing case                                                     severity   fix                                                              covered by
==== ================================================================ ========== ================================================================ ===============================================
O1   At 201 steps (86.832 um) the SRAM channels round down to 221     high       The lane is 202 steps wide, with channels of 223 sites (12.042   lane floorplan (run 106)
     sites, and the middle pair lands 34 nm into record1 with no                 um) and pairs 20 and 94 nm apart. The floorplan script stops
     legal site between them.                                                    (FLW-0914) when a pair would overlap its neighbour.
O2   A square side off the row grid (245.184 um) left the top's       high       The side is 245.16 um (908 rows). ``track_row`` takes the        top floorplan (run 028)
     ``track_row`` no legal row for the south lanes, and it returned             nearest legal row up or down from the height asked for and stops
     0.0 unchecked. A flipped lane at y = 0 puts its M4 pins 36 nm               with an error when there is none, so the south lanes stand at
     past a multiple of 48 nm, between the top's tracks (about 157               1.08 um.
     pins a south lane, where run 014 lost access on three).
O3   Each SRAM has 210 signal pins on its side edge, so a pair puts   medium     The channels lose 1.03 um against run 105's (13.068 um). Pin     lane global route (run 106)
     420 into one channel, which narrows with the lane.                          access and congestion are read at placement and global route
                                                                                 before detailed routing.
==== ================================================================ ========== ================================================================ ===============================================

Release 1.1
-----------

The signed-off design (commit ca2751f) was read again before its first named release, against the interface specification's reset and ring rules and against the scan test's timing. Three findings were taken into release 1.1. Each fix is an ECO on the released routed databases (eco/), so the released RTL and flow still rebuild those databases.

==== ================================================================ ========== ================================================================ ===============================================
id   failing case                                                     severity   fix                                                              covered by
==== ================================================================ ========== ================================================================ ===============================================
P1   While ``rst_n`` was low, the ring's configuration node took      high       The node takes a write only while its link reset is high and     ``test=resets`` (its ring write scenario, also
     table writes with done set, and they never reached the decider.             passes every other write on with done 0, for the host to send    ``test=ring_reset`` alone); sign-off's fault
     The same held after ``rst_n`` rose, until the ring's link reset             again (interface specification, Reset). One OR2 on the routed    ``ring_write_unfixed``; ``frozen`` and
     rose, while the decider already ran.                                        top, beside the node's take gate.                                ``equiv`` on the patched top (run 037)
P2   Both sign-off modes held ``scan_en`` by case analysis and the    medium     In shift, ``scan_en`` is an input with the port budget against   sign-off timing in shift at every level; flat
     flow false-pathed it, so no run timed it into the scan flops' SE            both clocks at every level and in flat timing, and func holds it timing in shift; the partitions' ECO runs (run
     pins, the root gates' test enables or the ring's registers.                 at 0. A scan enable ECO on each routed partition adds the port   037) and the top's (run 038)
     Timed, it missed hold in both partitions (-34.2 ps in the lane              buffer and repairs hold in shift, and the top's ECO repairs hold
     at SS) and at the top (-22.8 ps), and the partitions' port had              in shift with four buffers.
     no buffer.
P3   The partitions' timing views were written under the flow's false medium     The views are written with ``scan_en`` free, and the hand-off    hand-off view check and its self-test
     path on ``scan_en``, so they carried no arc from it.                        fails on a view without setup and hold arcs from ``scan_en`` to
                                                                                 ``clk``.
==== ================================================================ ========== ================================================================ ===============================================

The release run of release 1.1 (run 039: ``make signoff`` from a clean checkout of commit 6841c4f) ran every test and check in the last column again, on the levels that it built and patched itself, and gave SIGNOFF PASS at every level.
