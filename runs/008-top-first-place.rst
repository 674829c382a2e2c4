008: top level, first placement
===============================

The first pass of ``rqd_top`` through synthesis, floorplan, power grid and placement, with
estimated partition views (outlines and pin rows taken from the partitions' own pin
scripts, boundary timing guessed). All figures here are estimates for that reason, and
timing uses ideal clocks with placement parasitics. Area is the standard-cell area of the
top's own logic.

Synthesis gave 34,637 cells and 4,279 um2, of which 5,520 are registers and 3,267
buffers. That is above the 20,000 cells of the top's limits and well above the plan's
10,000 to 15,000. The crossbar FIFOs, the arbiter buffers and their write multiplexers make
up most of it. The flow mechanics worked: six ``ICGx2`` clock gates, 5,520 registers
swapped to ``SDFH``, chains of 2,599, 2,599 and 322 registers, partitions placed with
channels of 11.8 and 11.9 um.

Setup failed by 653 ps at the slow corner. The worst paths run from the crossbar's channel
pointer through the replay drop count into the 16-bit ``dropped`` counter, a ripple chain
of half adders from the kit's adder map::

  _63282_/CON (HAxp5_ASAP7_75t_L)   585.2
  ...                               (ten HAxp5 and INVx1 stages)
  _63283_/CON (HAxp5_ASAP7_75t_L)  1394.9
  g_lane_path[1].u_replay.dropped[2]$_SDFF_PN0_/D  1549.5   slack -653.0

Fix: leave the adder map empty so that ABC maps the adders for delay (run 009).

=== ======== ============ ========= ========== ======
run WNS (ps) TNS (ps)     hold (ps) area (um2) cells
=== ======== ============ ========= ========== ======
008 -653.0   -1,870,955.9 -3.9      4,976.0    36,936
=== ======== ============ ========= ========== ======

The hold figure is the ``scan_in[12]`` port straight into a scan input, with ideal clocks.
Not run: clock tree, routing, and any check of the grid beyond pdngen's own.
