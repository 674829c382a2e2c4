Reset and scan simulations
==========================

Two short simulations cover what the sign-off command does not: that no control output is unknown once reset has acted, and that every scan chain shifts. Both run under Icarus Verilog and write to ``build/checks``.

Four-state reset simulation
---------------------------

``make xreset`` simulates ``rqd_top`` from a state in which every register and every SRAM word is X. Both clocks run (``clk`` at 969.7 ps, ``ring_clk`` at 8 ns), both resets are held low together for 8 ns, the minimum length, and are released between clock edges. The feed then stays quiet until E0+135. From the edge given in the interface specification (section Reset) on, every control output is sampled mid-cycle and must be 0 or 1:

================================================================= ==========
signal                                                            known from
================================================================= ==========
``feed_resync[3:0]``, ``act_valid``                               E0+3
``ring_out_valid`` (sampled on ``ring_clk``)                      RE0+2
lane ``busy``, ``upd_valid``, ``unexpected``                      E0+4
decider ``upd_credit``, ``act_valid``, ``busy``, ``credit_error`` E0+4
lane ``ready``                                                    E0+132
================================================================= ==========

After the quiet phase the testbench grants 16 action credits, sends three messages on each channel (an add by others, our own add and an execute, each to a different lane) and three ring frames (a configuration write, a status read and a read below 0x80). The checks stay on through this traffic, and the run fails unless at least one action and one ring frame come out, so the traffic cannot pass unseen. The testbench prints a table of X samples per signal and ends with ``XRESET PASS`` or ``XRESET FAIL``.

The simulation runs twice:

* on the RTL, as a word-level Yosys netlist (``read_slang``, then ``proc``, ``memory`` and ``opt`` without mapping to gates), with the SRAM model and the clock gate as RTL;
* on the synthesised netlists of the top and the lane with the kit's ASAP7 cell models, renamed to their RVT twins because the kit ships behavioural models for RVT only. The decider has no netlist yet, so its word-level netlist stands in until one appears under ``build/rqd_decider``.

The RTL goes through Yosys because Icarus 13 rejects a variable index into an array of packed arrays (for example ``feed_data[index][FEED_LANE_LSB +: 2]`` in ``rqd_crossbar_slice``, a similar select in ``rqd_top``, and the constant function of ``rqd_decider_evaluate``). The word-level netlist keeps every process as written, so its X behaviour is close to the RTL's, but a ``case`` or ``if`` becomes a multiplexer, which passes X from its select where the RTL would pick a branch.

``make xreset-selftest`` removes the reset of ``resync_wait`` from a copy of ``rqd_replay_control`` and expects the check to fail.

Scan shift simulation
---------------------

``make scan-shift LEVEL=rqd_lane`` writes the level's netlist from ``build/LEVEL/placed.odb`` and shifts every chain at 100 MHz with ``scan_en`` high (``NETLIST=...`` takes a given netlist instead). A script traces each chain in the netlist itself, from ``scan_in[k]`` through the ``SI`` and ``QN`` pins of the SDFH flops and any buffers or inverters between them, to ``scan_out[k]``. Every SDFH stage inverts, so the expected polarity is the parity of the stages and inverters. It fails on a chain that stops, forks or loops, and on a scan output with more than one driver.

The testbench then drives a pseudo-random pattern into every chain for the longest chain's length plus 8 cycles. A chain of length L must give X at its output for the first L cycles, while the flops still hold their unknown start state, and then the pattern delayed by exactly L cycles with the expected polarity. At the top, chains 0 to 9 enter the partitions and are checked at their own level. Chains 10, 11 and 12 must trace at the top.

``make scan-selftest`` takes the lane's netlist twice, once with the ``SI`` of one flop tied low (the trace finds the break) and once with its ``SE`` tied low (only the shift finds it, because the flop then takes its functional input), and expects both to fail.

What these checks leave out
---------------------------

Neither check models timing: the cell models run with zero delay, so a race between the gated and ungated clock branches is not seen. The reset simulation covers one reset of both domains together from an all-X start, not each reset alone or a reset in mid-traffic, which the top-level testbench covers. It checks control outputs only, not data. The scan simulation does not check capture, the clock gates under ``scan_en`` beyond their being open, or the order of flops in a chain.

Results
-------

============================================ ========= ===========================================
run                                          time      result
============================================ ========= ===========================================
``xreset``, RTL (word-level)                 7 s       pass, 6,676 samples, 8 actions, 3 frames
``xreset``, netlists                         18 s      pass, 6,676 samples, 8 actions, 3 frames
``xreset-selftest``                          8 s       fails as expected
``scan-shift LEVEL=rqd_lane``                32 s      pass, chains 0 and 1 of 1,928 flops each
``scan-shift LEVEL=rqd_top``                 57 s      fails, see below
``scan-selftest``                            37 s      both copies fail as expected
============================================ ========= ===========================================

The netlist run of ``xreset`` used the top's and the lane's synthesis netlists and the decider's word-level stand-in. In the mutated copy, ``feed_resync`` was X from E0+3 on, the lanes' ``busy`` and ``unexpected`` turned X during the traffic and no action came out.

The top's placed netlist fails the scan check although its chains are sound. The stitching moved each of ``scan_out[10]`` to ``scan_out[12]`` onto the net of its chain's last flop but left the port buffers (``output381`` to ``output383``) in place, driving nets that still carry the port names. The written Verilog therefore has two drivers on each of these outputs:

.. code-block:: text

   scan: scan_out[10] has 2 drivers: output381, assign from \scan_out[10]12498
   scan: scan_out[12] has 2 drivers: output383, assign from _01196_
   scan: chain 10 gives x at cycle 2599, expected 0

With those three buffer outputs renamed in a copy, the top's chains trace and shift without error: chains 10 and 11 hold 2,599 flops each (odd, so inverted) and chain 12 holds 322. The fix belongs in the top's stitching, which should remove the port buffer or drive its input.
